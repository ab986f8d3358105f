#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of one level from its database
# ============================================================================
#
# Usage: scripts/scan_shift.sh fhc_port PORT_DATABASE
#        scripts/scan_shift.sh fhc_top TOP_DATABASE PORT_DATABASE
# Output goes to build/scan_sim/LEVEL, or to SCAN_SIM_OUT if set.
# Exit status 1 on any failure, 2 when the simulation cannot run.

set -uo pipefail

usage() {
  echo "usage: $0 fhc_port PORT_DATABASE | fhc_top TOP_DATABASE PORT_DATABASE" >&2
  exit 2
}

level=${1:-}
database=${2:-}
case $level in
  fhc_port) [[ $# -eq 2 ]] || usage ;;
  fhc_top)  [[ $# -eq 3 ]] || usage; partition_database=$3 ;;
  *)        usage ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${SCAN_SIM_OUT:-$root/build/scan_sim/$level}")
python=${PYTHON:-python3}
threads=4
status=0

cannot_run() {
  echo "scan shift cannot run: $1" >&2
  exit 2
}

[[ -n ${FLOW_HOME:-} ]] || cannot_run "FLOW_HOME is not set"
for file in "$database" ${partition_database:-}; do
  [[ -f $file ]] || cannot_run "no database $file"
done
simulator=${SCAN_SIMULATOR:-verilator}
for tool in openroad yosys "$python" "${simulator/icarus/iverilog}"; do
  command -v "$tool" >/dev/null || cannot_run "$tool not found"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ============================================================================
# Netlists
# ============================================================================

export_netlist() {
  SCAN_DATABASE=$1 SCAN_NETLIST=$2 openroad -exit -no_splash -threads 1 \
    "$root/scripts/scan_shift.tcl" > "$2.log" 2>&1 || cannot_run "netlist from $1, see $2.log"
}

export_netlist "$database" "$out/$level.v"

# ============================================================================
# Cell models
# ============================================================================

# Functional models of every cell that the flow may use, read from the
# slow-corner Liberty. The clock gates have none there and get scan_icg.
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in LVT RVT SLVT; do
  for file in "$library_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz \
              "$library_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [[ -f $file ]] || cannot_run "no Liberty file $file"
    read_commands+="read_liberty -ignore_miss_func -overwrite $file; "
  done
done
yosys -q -p "$read_commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || cannot_run "cell models, see $out/cells.log"

# ============================================================================
# Chain trace
# ============================================================================

sources=("$root/tb/scan/scan_shift_tb.sv" "$root/tb/scan/scan_icg.sv" "$out/cells.v" "$out/extra_cells.v")
if [[ $level == fhc_top ]]; then
  # The partitions are replaced by a model of their chains, with the
  # lengths and inversions traced in the partition's own netlist. The
  # partition's netlist itself (SCAN_PARTITIONS=netlist) takes about three
  # times as long to build and nine times as long to run.
  mkdir -p "$out/partition"
  export_netlist "$partition_database" "$out/partition/fhc_port.v"
  "$python" "$root/scripts/scan_shift.py" trace --level fhc_port --netlist "$out/partition/fhc_port.v" \
    --library "$out/cells.v" --source "$partition_database" --out "$out/partition" > "$out/partition/trace.log"
  case $? in
    0) ;;
    1) echo "partition chains are broken, see $out/partition/trace.log"; status=1 ;;
    *) cat "$out/partition/trace.log"; exit 2 ;;
  esac
  partition=(--partition-chains "$out/partition/chains.json" --partition-netlist "$out/partition/fhc_port.v")
  if [[ ${SCAN_PARTITIONS:-model} == netlist ]]; then
    sources+=("$out/partition/fhc_port.v" "$root"/tb/models/*.v)
  else
    sources+=("$root/tb/scan/scan_chain_model.sv" "$out/block_model.sv" "$root"/tb/models/*.v)
  fi
  for file in "$root"/tb/models/*.v; do
    partition+=(--library "$file")
  done
fi

"$python" "$root/scripts/scan_shift.py" trace --level "$level" --netlist "$out/$level.v" \
  --library "$out/cells.v" ${partition[@]+"${partition[@]}"} --source "$database${partition_database:+ with $partition_database}" \
  --out "$out" | tee "$out/trace.log"
case ${PIPESTATUS[0]} in
  0) ;;
  1) status=1 ;;
  *) exit 2 ;;
esac
sources+=("$out/$level.v")

# ============================================================================
# Simulation
# ============================================================================

# Verilator is two-state, so each run starts from a random state and the
# run is repeated from a second one. A chain that holds an unknown gives a
# wrong stream in one of them. SCAN_SIMULATOR=icarus runs once in four
# states instead, about ten times slower.
mkdir -p "$out/obj"
case $simulator in
  verilator)
    seeds="1 2"
    verilator --binary --timing -j $threads --threads 1 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" -o scan_sim \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" > "$out/build.log" 2>&1 \
      || cannot_run "simulation build, see $out/build.log"
    ;;
  icarus)
    seeds="1"
    iverilog -g2012 -s scan_shift_tb -I"$out" -o "$out/obj/scan_sim.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || cannot_run "simulation build, see $out/build.log"
    ;;
  *)
    cannot_run "unknown simulator $simulator"
    ;;
esac

for seed in $seeds; do
  run="$out/seed$seed"
  mkdir -p "$run"
  cp "$out/chains.json" "$run/"
  if [[ $simulator == verilator ]]; then
    command=("$out/obj/scan_sim" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2)
  else
    command=(vvp -n "$out/obj/scan_sim.vvp" +seed=$seed)
  fi
  (cd "$run" && timeout 1800 "${command[@]}" > sim.log 2>&1) || cannot_run "simulation $seed, see $run/sim.log"
  echo "Run $seed of $simulator"
  "$python" "$root/scripts/scan_shift.py" check --out "$run"
  case $? in
    0) ;;
    1) status=1 ;;
    *) exit 2 ;;
  esac
done

echo "scan shift of $level: $(( $(date +%s) - start )) s, exit status $status"
exit $status
