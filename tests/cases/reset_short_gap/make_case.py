#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a port reset between close symbols
# ============================================================================

"""Writes the case reset_short_gap into this folder from the reference model.

The run late_port plays it after the case exempt_bound, on the basis that
the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/reset_short_gap/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 0, 1, 0, 0, 1, 0]
LATE_PORT    = 2
LAGS         = [5, 8, 4, 6, 7, 4, 8, 5, 6, 7]
GAPS         = [57, 56, 58, 56, 57, 58, 56, 57, 58]
RESET_SYMBOL = 3
RESET_DELAY  = 2
RESET_LINES  = 40


def build(rng):
    case = make_cases.new_case(
        "reset_short_gap",
        "Ten symbols of 1 PRB, played after the case exempt_bound without a "
        "reset, with LOCK.timeout = 150. Symbols start 56 to 58 rx cycles "
        "(140 to 145 ns) apart, so 8 to 10 rx cycles are idle between them. "
        "Port 2 sends every symbol 4 to 8 rx cycles (10 to 20 ns) after the "
        "other ports, which send within 1 rx cycle of one another. Port 2 is "
        "reset for 40 rx cycles (100 ns) from 2 rx cycles (5 ns) into its "
        "symbol 3, which cuts its flagged vector, so it is absent from "
        "symbols 3 and 4. It discards its flag of symbol 4 while that symbol "
        "runs, 10 to 20 cycles after its start, so its exemption lasts only "
        "as long, and the start of symbol 5 waits for it. Port 2 takes part "
        "from symbol 5 on, in the same symbol as the other ports. No port is "
        "counted late and no FIFO overflows.")
    case["notes"].append(
        "A lockstep that keeps port 2 exempt for LOCK.timeout cycles after "
        "the discard starts symbol 5 without it. Port 2's flag of symbol 5 "
        "then waits at its head through symbol 5, the start of symbol 6 "
        "takes it with the other ports' symbol 6, and every later symbol "
        "sums port 2's previous symbol. After the last symbol port 2 starts "
        "a symbol alone and the other seven ports are counted late. The "
        "generator checks that every started symbol takes one front-end "
        "symbol of every port in it.")
    case.update(prbs=1, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    sync = list(OFFSETS)
    sync[LATE_PORT] = LAGS[0]
    line = make_cases.send_sync(case, rng, sync)

    for symbol, lag in enumerate(LAGS):
        signal = make_cases.traffic_signal(rng, 1)
        offsets = list(OFFSETS)
        offsets[LATE_PORT] = lag

        # With the longest report latencies of the timing trials the reset
        # can catch port 2's last two vectors of symbol 2 before they are
        # reported, so those vectors carry zero samples.
        if symbol == RESET_SYMBOL - 1:
            for part in signal:
                part[-2:, 4 * LATE_PORT:4 * LATE_PORT + 4] = 0
        for port in range(8):
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   tag=symbol)
        if symbol == RESET_SYMBOL:
            make_cases.event(case, line + lag + RESET_DELAY,
                             make_cases.PORT_RESET + LATE_PORT, RESET_LINES)
        if symbol < len(GAPS):
            line += GAPS[symbol]
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(909)), __file__)


if __name__ == "__main__":
    main()
