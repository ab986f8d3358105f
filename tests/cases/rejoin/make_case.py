#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of ports that rejoin after a discarded flag
# ============================================================================

"""Writes the case rejoin into this folder from the reference model.

The run late_port plays it after its own case, on the basis that the case
late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/rejoin/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 3, 2, 1, 0, 2, 3]
CLOSE_LINES  = 108
OPEN_LINES   = 220
SHORT_PORT   = 3
SHORT_SYMBOL = 1
RESET_PORT   = 2
RESET_SYMBOL = 5
RESET_DELAY  = 20
RESET_LINES  = 60
LEADS        = {5: 12, 6: 6, 7: 9}


def build(rng):
    case = make_cases.new_case(
        "rejoin",
        "Eight symbols of 2 PRBs, played after the case late_port without a "
        "reset. Every port joins at symbol 0. Symbols 0 to 4 start 108 rx "
        "cycles apart, 12 rx cycles after the end of the one before. Port 3 "
        "sends symbol 1 with 23 vectors, so the lockstep finds its "
        "symbol-start flag of symbol 2 at RE 23 of symbol 1 and discards it "
        "(mismatch). The start of symbol 2 does not wait for port 3, which "
        "discards symbol 2 and joins at symbol 3. Symbols 4 to 7 start 220 "
        "rx cycles apart. Port 2 is reset for 60 rx cycles (150 ns) after "
        "symbol 4 and then sends each symbol 3 to 9 rx cycles before the "
        "first of the other ports, so it discards its flag of symbol 5 "
        "while no symbol is active and none is pending. The start of symbol "
        "5 does not wait for it, and it joins at symbol 6. No port is "
        "counted late.")
    case.update(prbs=2, subband_prbs=2)
    case["basis"] = False
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    line = make_cases.send_sync(case, rng, OFFSETS)

    for symbol in range(8):
        signal = make_cases.traffic_signal(rng, 2)
        offsets = list(OFFSETS)
        offsets[RESET_PORT] -= LEADS.get(symbol, 0)
        for port in range(8):
            part = signal
            if port == SHORT_PORT and symbol == SHORT_SYMBOL:
                part = (signal[0][:-1], signal[1][:-1])
            end = make_cases.send_symbol(case, port, line + offsets[port], part)
            if port == RESET_PORT and symbol == RESET_SYMBOL - 1:
                make_cases.event(case, end + RESET_DELAY,
                                 make_cases.PORT_RESET + RESET_PORT,
                                 RESET_LINES)
        line += OPEN_LINES if symbol >= RESET_SYMBOL - 1 else CLOSE_LINES

    case["notes"].append(
        "A lockstep that waits at the next symbol start for a port whose "
        "flag it has discarded times port 3 out at the start of symbol 2, "
        "and port 2 at the start of symbol 5 and of every later symbol, "
        "since port 2 discards each of its flags before the other ports "
        "send theirs. LATE_COUNT is then above 0, and the expected beats "
        "do not hold.")
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(903)), __file__)


if __name__ == "__main__":
    main()
