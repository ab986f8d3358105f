#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a leading port reset between close symbols
# ============================================================================

"""Writes the case leading_port_reset into this folder from the reference model.

The run late_port plays it after the case left_out_window, on the basis that
the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/leading_port_reset/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 0, 1, 0, 0, 0, 1]
EARLY_PORT   = 6
LEADS        = [20, 24, 16, 14, 18, 18, 22, 26, 15, 21]
GAPS         = [57, 56, 58, 58, 57, 56, 57, 58, 56]
RESET_SYMBOL = 3
RESET_DELAY  = 2
RESET_LINES  = 42
LOST_FROM    = 5


def build(rng):
    case = make_cases.new_case(
        "leading_port_reset",
        "Ten symbols of 1 PRB, played after the case left_out_window without "
        "a reset, with LOCK.timeout = 150. Symbols start 56 to 58 rx cycles "
        "(140 to 145 ns) apart, so 8 to 10 rx cycles are idle between them. "
        "Port 6 sends every symbol 14 to 26 rx cycles (35 to 65 ns) before "
        "the other ports, which send within 1 rx cycle of one another. Port "
        "6 is reset for 42 rx cycles (105 ns) from 2 rx cycles (5 ns) into "
        "its symbol 3, so it leaves symbol 2 early and is absent from "
        "symbols 3 and 4. It sends zero samples from RE 5 of its symbol 2, "
        "because the reset clears those vectors from its FIFO after a "
        "number of REs that depends on the report latencies. It discards "
        "its flag of symbol 4 as an ABSENT port about 100 cycles after the "
        "start of symbol 3, so it is exempt for as long, and the start of "
        "symbol 4, about 45 cycles later, leaves it out. Its flag of symbol "
        "5 reaches its head about 95 cycles after that start, while symbol 4 "
        "runs and within LOCK.timeout, but after half the 145 or so cycles "
        "between the starts of symbols 3 and 4, so port 6 is not late. It "
        "waits for the start of symbol 5 and takes part from symbol 5 on. "
        "No port is counted late and no FIFO overflows.")
    case["notes"].append(
        "A lockstep that closes the late window of a left-out port only at "
        "LOCK.timeout counts port 6 late when its flag of symbol 5 arrives. "
        "Port 6 then discards that symbol, is left out of the start of "
        "symbol 5 in the same way, and misses every symbol from 3 on, with "
        "LATE_COUNT 5. The generator checks that every started symbol takes "
        "one front-end symbol of every port in it, and that port 6 takes "
        "part in every RE from symbol 5 on.")
    case.update(prbs=1, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    sync = [offset + LEADS[0] for offset in OFFSETS]
    sync[EARLY_PORT] = 0
    line = make_cases.send_sync(case, rng, sync) + LEADS[0]

    for symbol, lead in enumerate(LEADS):
        signal = make_cases.traffic_signal(rng, 1)
        offsets = list(OFFSETS)
        offsets[EARLY_PORT] = -lead

        # Port 6's vectors of symbol 2 wait in its FIFO for the other
        # ports, and the reset clears them after a number of REs that
        # depends on the report latencies, so those vectors carry zero
        # samples.
        if symbol == RESET_SYMBOL - 1:
            for part in signal:
                part[LOST_FROM:, 4 * EARLY_PORT:4 * EARLY_PORT + 4] = 0
        for port in range(8):
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   tag=symbol)
        if symbol == RESET_SYMBOL:
            make_cases.event(case, line - lead + RESET_DELAY,
                             make_cases.PORT_RESET + EARLY_PORT, RESET_LINES)
        if symbol < len(GAPS):
            line += GAPS[symbol]
    return case


def main():
    outcome = make_cases.write_own_case(build(np.random.default_rng(913)),
                                        __file__)
    result = outcome["result"]
    taken = [sum(1 for used in s["used"] if used[EARLY_PORT] >= 0)
             for s in result["symbols"]]
    assert taken[3:] == [0, 0] + [12] * 5, f"port 6 takes part {taken}"
    assert result["late"] == 0 and not any(result["overflow"])


if __name__ == "__main__":
    main()
