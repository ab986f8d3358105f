#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a stray flag at the last port
# ============================================================================

"""Writes the case stray_flag_last into this folder from the reference model.

The run late_port plays it after the case stray_flag, on the basis that the
case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/stray_flag_last/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 2, 1, 3, 0, 2, 1, 3]
LAST_PORT    = 3
LAGS         = [2, 12, 5, 8, 3, 10, 6]
SYMBOL_LINES = 496
STRAY_SYMBOL = 3
STRAY_RE     = 21


def build(rng):
    case = make_cases.new_case(
        "stray_flag_last",
        "Seven symbols of 2 PRBs, played after the case stray_flag without "
        "a reset. Symbols start 496 rx cycles (1.24 us) apart. Ports 0 to 2 "
        "and 4 to 7 send each symbol within 3 rx cycles of one another, "
        "and port 3 follows the last of them by 2 to 12 rx cycles (5 to "
        "30 ns), a different lag in each symbol. Port 3 sets the "
        "symbol-start flag on RE 21 of symbol 3. The lockstep discards "
        "that vector (mismatch) and the rest of port 3's symbol 3. The "
        "start of symbol 4 waits for port 3, which takes part from symbol "
        "4 on. No port is counted late and no FIFO overflows.")
    case.update(prbs=2, subband_prbs=2)
    case["basis"] = False
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    line = make_cases.send_sync(case, rng, OFFSETS)

    for symbol in range(len(LAGS)):
        signal = make_cases.traffic_signal(rng, 2)
        offsets = list(OFFSETS)
        offsets[LAST_PORT] = max(OFFSETS) + LAGS[symbol]
        for port in range(8):
            flags = (0,)
            if port == LAST_PORT and symbol == STRAY_SYMBOL:
                flags = (0, STRAY_RE)
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   flags)
        line += SYMBOL_LINES

    case["notes"].append(
        "A lockstep that keeps port 3 exempt from the start of symbol 4, "
        "because fewer than CARRIER.prbs x 6 of its vectors follow the "
        "stray flag, starts symbol 4 as soon as the other seven ports have "
        "their flags, without port 3. Port 3's flag of symbol 4 then waits "
        "at the head of its FIFO while the symbol runs, the FIFO "
        "overflows, and port 3 misses symbols 4 and 5. PORT_ERR 3 then "
        "counts overflows and the expected beats do not hold.")
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(905)), __file__)


if __name__ == "__main__":
    main()
