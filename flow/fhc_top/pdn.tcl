# ============================================================================
# pdn.tcl
# Top power grid from M1 to the M9 bump straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M8 and M9 carry power only, as pairs of 1.8 um straps every 5.8 um: the
# deck allows 2 um at most, and 1 um of spacing beside a wide strap. With
# pairs of 1.6 um straps every 12.5 um (M9) and 10.8 um (M8), the north band
# dropped 4.6%. Every bump pad (16 um, VDD and VSS each on a 50 um pitch)
# covers two straps or more of its own net and feeds them along its width.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.1   -pitch 5.8  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.1   -pitch 5.8  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 via array breaks the V6 spacing rule of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 via array leaves cuts off the GDS grid
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

# ============================================================================
# Macro grids
# ============================================================================

# Partitions bring their M5 straps as pins, reached from the M6 straps above
define_pdn_grid -name partitions -macro -cells fhc_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAM supply pins are M4 bars, crossed by M5 straps over each macro
set sram_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
