#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a stray symbol-start flag
# ============================================================================

"""Writes the case stray_flag into this folder from the reference model.

The run late_port plays it after the case rejoin, on the basis that the
case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/stray_flag/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 2, 6, 3, 1, 5, 4, 2]
SYMBOLS      = 7
SYMBOL_LINES = 496
STRAY_PORT   = 3
STRAY_SYMBOL = 3
STRAY_RE     = 17


def build(rng):
    case = make_cases.new_case(
        "stray_flag",
        "Seven symbols of 2 PRBs, played after the case rejoin without a "
        "reset. Symbols start 496 rx cycles (1.24 us) apart, and the eight "
        "ports send each symbol within 6 rx cycles (15 ns) of one another, "
        "port 3 among them. Port 3 sets the symbol-start flag on RE 17 of "
        "symbol 3. The lockstep discards that vector (mismatch) and the "
        "rest of port 3's symbol 3. Port 3 is waited for again at the start "
        "of symbol 4, which comes long after LOCK.timeout, and it takes "
        "part from symbol 4 on. No port is counted late and no FIFO "
        "overflows.")
    case.update(prbs=2, subband_prbs=2)
    case["basis"] = False
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    line = make_cases.send_sync(case, rng, OFFSETS)

    for symbol in range(SYMBOLS):
        signal = make_cases.traffic_signal(rng, 2)
        for port in range(8):
            flags = (0,)
            if port == STRAY_PORT and symbol == STRAY_SYMBOL:
                flags = (0, STRAY_RE)
            make_cases.send_symbol(case, port, line + OFFSETS[port], signal,
                                   flags)
        line += SYMBOL_LINES

    case["notes"].append(
        "A lockstep that keeps port 3 exempt from the start of symbol 4, "
        "because fewer than CARRIER.prbs x 6 of its vectors follow the "
        "stray flag, does not take port 3 at that start. Its flag of "
        "symbol 4 then stays at the head of its FIFO while the symbol "
        "runs, the FIFO overflows, and port 3 misses symbols 4 and 5. "
        "PORT_ERR 3 then counts overflows and the expected beats do not "
        "hold.")
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(904)), __file__)


if __name__ == "__main__":
    main()
