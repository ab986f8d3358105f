#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of an exempt port that a start takes
# ============================================================================

"""Writes the case exempt_taken into this folder from the reference model.

The run late_port plays it after the case early_port, on the basis that
the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/exempt_taken/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 28, 2, 1, 3, 1, 0, 2]
SYMBOLS      = 5
SYMBOL_LINES = 320
LONE_LINE    = 6
REJOIN_LINE  = LONE_LINE + 2 * make_cases.VECTOR_LINES
RESET_PORT   = 5
RESET_SYMBOL = 2
RESET_DELAY  = 40
RESET_LINES  = 60


def send_symbols(case, rng, line):
    for symbol in range(SYMBOLS):
        signal = make_cases.traffic_signal(rng, 2)
        offsets = list(OFFSETS)
        if symbol == RESET_SYMBOL:
            lone = (rng.integers(-2000, 2000, (1, 32)),
                    rng.integers(-2000, 2000, (1, 32)))
            make_cases.send_symbol(case, RESET_PORT, line + LONE_LINE, lone)
            offsets[RESET_PORT] = REJOIN_LINE
        end = make_cases.send_burst(case, line, offsets, signal)

        # Port 5's vectors wait in its FIFO for port 1's, so its reset
        # follows the end of port 1's symbol.
        if symbol == RESET_SYMBOL - 1:
            make_cases.event(case, end + max(OFFSETS) + RESET_DELAY,
                             make_cases.PORT_RESET + RESET_PORT, RESET_LINES)
        line += SYMBOL_LINES


def build(rng):
    case = make_cases.new_case(
        "exempt_taken",
        "Five symbols of 2 PRBs, played after the case early_port without a "
        "reset, with LOCK.timeout = 150. Symbols start 320 rx cycles (800 "
        "ns) apart. Port 1 sends every symbol 28 rx cycles (70 ns) after "
        "port 0, and the other ports send within 3 rx cycles of port 0. "
        "Port 5 is reset for 60 rx cycles (150 ns) between symbols 1 and 2. "
        "It then sends a lone flagged vector 6 rx cycles after port 0's "
        "flag of symbol 2, and its own symbol 2 from rx cycle 14 on. Port 5 "
        "discards the lone flag, which makes it exempt from the start of "
        "symbol 2, and its flag of symbol 2 reaches its head while the "
        "start waits for port 1. The start takes port 5, which takes part "
        "from symbol 2 on. No port is counted late and no FIFO overflows.")
    case["notes"].append(
        "A lockstep whose start takes only the ports that it waits for "
        "leaves port 5 out of symbol 2, although its flag is at its head. "
        "That flag then stays at the head of its FIFO while the symbol "
        "runs, the FIFO overflows, and port 5 misses symbols 2 and 3. "
        "PORT_ERR 5 then counts overflows and the expected beats do not "
        "hold.")
    case.update(prbs=2, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    send_symbols(case, rng, make_cases.send_sync(case, rng, OFFSETS))
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(907)), __file__)


if __name__ == "__main__":
    main()
