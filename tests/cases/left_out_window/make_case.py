#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a left-out port's flag after the time-out
# ============================================================================

"""Writes the case left_out_window into this folder from the reference model.

The run late_port plays it after the case lone_flag_late, on the basis that
the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/left_out_window/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [24, 25, 24, 25, 24, 25, 0, 24]
EARLY_PORT   = 6
GAPS         = [108, 108, 108, 200, 108, 108]
RESET_SYMBOL = 4
RESET_DELAY  = 20
RESET_LINES  = 40


def build(rng):
    case = make_cases.new_case(
        "left_out_window",
        "Seven symbols of 2 PRBs, played after the case lone_flag_late "
        "without a reset, with LOCK.timeout = 100. Symbols start 108 rx "
        "cycles (270 ns) apart, so 12 rx cycles are idle between them, "
        "except for 200 rx cycles (500 ns) between symbols 3 and 4. Port 6 "
        "sends every symbol 24 rx cycles (60 ns) before the other ports, "
        "which send within 1 rx cycle of one another. Port 6 is reset for "
        "40 rx cycles (100 ns) between symbols 3 and 4. It discards its flag "
        "of symbol 4 as an ABSENT port about 440 cycles after the start of "
        "symbol 3, so it is exempt for LOCK.timeout cycles, and the start of "
        "symbol 4, about 60 cycles later, leaves it out. Its flag of symbol 5 "
        "reaches its head about 210 cycles after that start, while symbol 4 "
        "still runs but more than LOCK.timeout cycles after its start, so "
        "port 6 is not late. It waits for the start of symbol 5 and takes "
        "part from symbol 5 on. No port is counted late and no FIFO "
        "overflows.")
    case["notes"].append(
        "A lockstep that counts a port left out by a start late whenever its "
        "flag reaches its head while the symbol runs counts port 6 late when "
        "its flag of symbol 5 arrives. Port 6 then discards that flag, is "
        "left out of the start of symbol 5 in the same way, and so misses "
        "every symbol from 4 on, with LATE_COUNT rising by one a symbol.")
    case.update(prbs=2, subband_prbs=2, timeout=100, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    line = make_cases.send_sync(case, rng, OFFSETS)

    for symbol in range(len(GAPS) + 1):
        signal = make_cases.traffic_signal(rng, 2)
        ends = [make_cases.send_symbol(case, port, line + OFFSETS[port],
                                       signal, tag=symbol)
                for port in range(8)]

        # Port 6's vectors wait in its FIFO until the others arrive, so its
        # reset must follow the end of the other ports' symbol.
        if symbol == RESET_SYMBOL - 1:
            make_cases.event(case, max(ends) + RESET_DELAY,
                             make_cases.PORT_RESET + EARLY_PORT, RESET_LINES)
        if symbol < len(GAPS):
            line += GAPS[symbol]
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(912)), __file__)


if __name__ == "__main__":
    main()
