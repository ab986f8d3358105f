#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a lone flag before a late symbol
# ============================================================================

"""Writes the case lone_flag_late into this folder from the reference model.

The run late_port plays it after the case stray_flag_short_gap, on the
basis that the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/lone_flag_late/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 28, 2, 1, 3, 1, 0, 2]
SYMBOLS      = 4
SYMBOL_LINES = 320
LONE_LINE    = 6
REJOIN_LINE  = 36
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
            make_cases.send_symbol(case, RESET_PORT, line + LONE_LINE, lone,
                                   tag="lone")
            offsets[RESET_PORT] = REJOIN_LINE
        for port in range(8):
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   tag=symbol)

        # Port 5's vectors wait in its FIFO for port 1's, so its reset
        # follows the end of port 1's symbol.
        if symbol == RESET_SYMBOL - 1:
            end = line + make_cases.VECTOR_LINES * len(signal[0])
            make_cases.event(case, end + max(OFFSETS) + RESET_DELAY,
                             make_cases.PORT_RESET + RESET_PORT, RESET_LINES)
        line += SYMBOL_LINES


def build(rng):
    case = make_cases.new_case(
        "lone_flag_late",
        "Four symbols of 2 PRBs, played after the case stray_flag_short_gap "
        "without a reset, with LOCK.timeout = 150. Symbols start 320 rx "
        "cycles (800 ns) apart. Port 1 sends every symbol 28 rx cycles (70 "
        "ns) after port 0, and the other ports send within 3 rx cycles of "
        "port 0. Port 5 is reset for 60 rx cycles (150 ns) between symbols "
        "1 and 2. It then sends a lone flagged vector 6 rx cycles after port "
        "0's flag of symbol 2, and its own symbol 2 from rx cycle 36 on, 8 "
        "rx cycles after port 1. Port 5 discards the lone flag, which makes "
        "it exempt from the start of symbol 2, and that start, made when "
        "port 1's flag arrives, leaves it out. Its flag of symbol 2 then "
        "reaches its head within LOCK.timeout cycles of the start, so port "
        "5 is counted late, discards symbol 2 and takes part from symbol 3 "
        "on. No FIFO overflows.")
    case["notes"].append(
        "A lockstep that does not count a port late for a start that left "
        "it out while exempt keeps port 5's flag of symbol 2 at the head of "
        "its FIFO while the symbol runs, and the FIFO overflows. Port 5 "
        "then misses symbols 2 and 3, PORT_ERR 5 counts two overflows in "
        "place of a late arrival, and LATE_COUNT reads 0.")
    case.update(prbs=2, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    send_symbols(case, rng, make_cases.send_sync(case, rng, OFFSETS))
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(911)), __file__)


if __name__ == "__main__":
    main()
