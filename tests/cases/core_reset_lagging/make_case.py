#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a lagging port after a core reset
# ============================================================================

"""Writes the case core_reset_lagging into this folder from the model.

The run late_port plays it after the case reenable_lagging, on the basis
that the case late_port has loaded, without a reset before its own.

Run from anywhere: python3 tests/cases/core_reset_lagging/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 0, 1, 2, 0, 1, 0]
LAGGING_PORT = 1
LAG          = 24
RESET_LINE   = 90
RESET_CYCLES = 100
QUIET_LINES  = 40
SYMBOL_LINES = 80
SYMBOLS      = 6
RES          = 12


def build(rng):
    case = make_cases.new_case(
        "core_reset_lagging",
        "Six symbols of 1 PRB, played after the case reenable_lagging, "
        "with LOCK.timeout = 150. CTRL.enable is set, every port sends its "
        "lone flagged vector, and a core reset of 100 core cycles follows "
        "while the ports are idle. Symbols start 80 rx cycles (200 ns) "
        "apart. Port 1 sends every symbol 24 rx cycles (60 ns) after the "
        "other ports, which send within 2 rx cycles of one another. Every "
        "port is ABSENT after the reset and discards its flag of symbol 0. "
        "The first of these discards takes the place of the last start, so "
        "port 1, which discards its flag about 60 cycles later, is exempt "
        "for only as long. The start of symbol 1 waits for port 1, and "
        "every port takes part from symbol 1 on. No port is counted late "
        "and no FIFO overflows. The reset clears the symbol count, so "
        "symbols 1 to 5 go out numbered 0 to 4.")
    case["notes"].append(
        "A lockstep that exempts every port for LOCK.timeout cycles after "
        "its first discard following a core reset still holds port 1 "
        "exempt at the start of symbol 1, which leaves it out. Port 1's "
        "flag of symbol 1 then reaches its head within LOCK.timeout of that "
        "start, so port 1 is counted late, discards symbol 1 and takes part "
        "from symbol 2, with LATE_COUNT 1. The generator checks that every "
        "started symbol takes one front-end symbol of every port in it, and "
        "that every port takes part in every RE from symbol 1 on.")
    case.update(prbs=1, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    offsets = list(OFFSETS)
    offsets[LAGGING_PORT] += LAG
    line = make_cases.send_sync(case, rng, offsets) + QUIET_LINES
    make_cases.event(case, RESET_LINE, make_cases.CORE_RESET, RESET_CYCLES)

    for symbol in range(SYMBOLS):
        signal = make_cases.traffic_signal(rng, 1)
        for port in range(8):
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   tag=symbol)
        line += SYMBOL_LINES
    return case


def main():
    case = build(np.random.default_rng(915))
    outcome = make_cases.write_own_case(case, __file__)
    result = outcome["result"]
    taken = [[sum(1 for used in s["used"] if used[port] >= 0)
              for port in range(8)] for s in result["symbols"]]

    # Symbol 0 is discarded by every port, so the first start is symbol 1
    assert taken == [[RES] * 8] * (SYMBOLS - 1), f"ports take part {taken}"
    assert result["late"] == 0 and result["mismatch"] == 0
    assert not any(result["overflow"])
    assert not case["counts"], f"counts depend on timing: {case['counts']}"


if __name__ == "__main__":
    main()
