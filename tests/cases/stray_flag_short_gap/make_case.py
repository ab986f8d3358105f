#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a stray flag before a close symbol
# ============================================================================

"""Writes the case stray_flag_short_gap into this folder from the model.

The run late_port plays it after the case reset_short_gap, on the basis
that the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/stray_flag_short_gap/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 0, 0, 1, 0, 1, 0]
STRAY_PORT   = 3
LAGS         = [4, 7, 2, 5, 8, 6, 3]
SYMBOL_LINES = 108
STRAY_SYMBOL = 3
STRAY_RE     = 16


def build(rng):
    case = make_cases.new_case(
        "stray_flag_short_gap",
        "Seven symbols of 2 PRBs, played after the case reset_short_gap "
        "without a reset, with LOCK.timeout = 150. Symbols start 108 rx "
        "cycles (270 ns) apart, so 12 rx cycles are idle between them. Port "
        "3 sends every symbol 2 to 8 rx cycles (5 to 20 ns) after the other "
        "ports, which send within 1 rx cycle of one another. Port 3 sets "
        "the symbol-start flag on RE 16 of symbol 3. The lockstep discards "
        "that vector (mismatch) about 160 cycles after the start of symbol "
        "3, so port 3 stays exempt for LOCK.timeout cycles, and the start "
        "of symbol 4 leaves it out. Its flag of symbol 4 reaches its head "
        "within LOCK.timeout cycles of that start, so port 3 is counted "
        "late, discards symbol 4 and takes part from symbol 5 on. No FIFO "
        "overflows.")
    case["notes"].append(
        "A lockstep that does not count a port late for a start that left "
        "it out while exempt keeps port 3's flag of symbol 4 at the head of "
        "its FIFO while the symbol runs. The FIFO overflows, port 3 misses "
        "symbols 4 and 5, and PORT_ERR 3 counts two overflows.")
    case.update(prbs=2, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    sync = list(OFFSETS)
    sync[STRAY_PORT] = LAGS[0]
    line = make_cases.send_sync(case, rng, sync)

    for symbol, lag in enumerate(LAGS):
        signal = make_cases.traffic_signal(rng, 2)
        offsets = list(OFFSETS)
        offsets[STRAY_PORT] = lag
        for port in range(8):
            flags = (0,)
            if port == STRAY_PORT and symbol == STRAY_SYMBOL:
                flags = (0, STRAY_RE)
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   flags, tag=symbol)
        line += SYMBOL_LINES
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(910)), __file__)


if __name__ == "__main__":
    main()
