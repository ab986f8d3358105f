#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of an early port after its reset
# ============================================================================

"""Writes the case early_port into this folder from the reference model.

The run late_port plays it after the case stray_flag_last, on the basis
that the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/early_port/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import make_cases  # noqa: E402

OFFSETS      = [48, 50, 49, 51, 48, 50, 48, 49]
EARLY_PORT   = 6
LEADS        = [32, 36, 30, 38, 34, 30, 36]
SYMBOL_LINES = 528
RESET_SYMBOL = 4
RESET_DELAY  = 20
RESET_LINES  = 60


def build(rng):
    case = make_cases.new_case(
        "early_port",
        "Seven symbols of 1 PRB, played after the case stray_flag_last "
        "without a reset, with LOCK.timeout = 150. Symbols start 528 rx "
        "cycles (1.32 us) apart. Port 6 sends every symbol 30 to 38 rx "
        "cycles (75 to 95 ns) before the first of the other ports, which "
        "send within 3 rx cycles of one another. Port 6 is reset for 60 rx "
        "cycles (150 ns) between symbols 3 and 4. It then discards its "
        "flag of symbol 4 while no symbol is active, and the start of "
        "symbol 4, which follows within LOCK.timeout, does not wait for "
        "it. Port 6 takes part from symbol 5 on. No port is counted late.")
    case.update(prbs=1, subband_prbs=2, timeout=150)
    case["basis"] = False
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    line = make_cases.send_sync(case, rng, OFFSETS)

    for symbol in range(len(LEADS)):
        signal = make_cases.traffic_signal(rng, 1)
        offsets = list(OFFSETS)
        offsets[EARLY_PORT] = min(OFFSETS) - LEADS[symbol]
        ends = [make_cases.send_symbol(case, port, line + offsets[port],
                                       signal) for port in range(8)]

        # Port 6's vectors wait in its FIFO until the others arrive, so its
        # reset must follow the end of the other ports' symbol.
        if symbol == RESET_SYMBOL - 1:
            make_cases.event(case, max(ends) + RESET_DELAY,
                             make_cases.PORT_RESET + EARLY_PORT, RESET_LINES)
        line += SYMBOL_LINES

    case["notes"].append(
        "A lockstep that ends the exemption once CARRIER.prbs x 6 vectors "
        "have been discarded after the flag ends it about 60 ns after port "
        "6 discards its flag, before the other ports send theirs. The start "
        "of symbol 4 then waits for port 6, times it out and counts it "
        "late, and the same happens at every later start, since port 6 "
        "discards each of its flags before the other ports send theirs. "
        "LATE_COUNT then rises by one a symbol, and the expected beats do "
        "not hold.")
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(906)), __file__)


if __name__ == "__main__":
    main()
