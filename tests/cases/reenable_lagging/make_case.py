#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a lagging port after re-enabling
# ============================================================================

"""Writes the case reenable_lagging into this folder from the model.

The run late_port plays it after the case stray_flag_lagging, on the basis
that the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/reenable_lagging/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS        = [1, 0, 2, 0, 1, 0, 1, 0]
LAGGING_PORT   = 7
LAG            = 35
SYMBOL_LINES   = 88
SYMBOLS        = 12
DISABLE_SYMBOL = 4
DISABLE_DELAY  = 28
ZERO_FROM      = 2
ENABLE_SYMBOL  = 6
ENABLE_DELAY   = 20
CLEAR_LEAD     = 20
RES            = 12
CLEAR_COUNTS   = 0x8


def build(rng):
    case = make_cases.new_case(
        "reenable_lagging",
        "Twelve symbols of 1 PRB, played after the case stray_flag_lagging "
        "without a reset, with LOCK.timeout = 150. Symbols start 88 rx "
        "cycles (220 ns) apart. Port 7 sends every symbol 35 rx cycles "
        "(87.5 ns) after the other ports, which send within 2 rx cycles of "
        "one another, so every start waits for port 7. CTRL.enable is "
        "written 0 70 ns after port 7's flag of symbol 4, while that symbol "
        "runs, and written 1 again 50 ns after port 7's flag of symbol 6, "
        "with CMD.clear_counts written 50 ns before. Every port then "
        "discards its flag of symbol 7. The first of these discards takes "
        "the place of the last start, so port 7, which discards its flag "
        "about 87 cycles later, is exempt for only as long. The start of "
        "symbol 8 waits for port 7, and every port takes part from symbol "
        "8 on. No port is counted late and no FIFO overflows. No symbol "
        "starts while CTRL.enable is 0, and none for symbol 7, so symbols 8 "
        "to 11 go out numbered 5 to 8.")
    case["notes"].append(
        "Every port sends zero samples from RE 2 of symbol 4, because the "
        "RE that the write of 0 to CTRL.enable reaches first depends on the "
        "register and report latencies. The lockstep issues the rest of "
        "symbol 4 with no port present.")
    case["notes"].append(
        "A lockstep that keeps counting cycles from the start of symbol 4 "
        "while CTRL.enable is 0 exempts every port for LOCK.timeout cycles "
        "after its discard of symbol 7, so the start of symbol 8 leaves "
        "port 7 out. Port 7's flag of symbol 8 then reaches its head within "
        "LOCK.timeout of that start, so port 7 is counted late, discards "
        "symbol 8 and takes part from symbol 9, with LATE_COUNT 1. The "
        "generator checks that every started symbol takes one front-end "
        "symbol of every port in it, and that every port takes part in "
        "every RE from symbol 8 on.")
    case.update(prbs=1, subband_prbs=2, timeout=150, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    offsets = list(OFFSETS)
    offsets[LAGGING_PORT] += LAG
    line = make_cases.send_sync(case, rng, offsets)

    for symbol in range(SYMBOLS):
        signal = make_cases.traffic_signal(rng, 1)
        flag_line = line + offsets[LAGGING_PORT]
        if symbol == DISABLE_SYMBOL:
            for part in signal:
                part[ZERO_FROM:] = 0
            make_cases.event(case, flag_line + DISABLE_DELAY,
                             make_cases.CTRL_WRITE, 0)
        # Enable 50 ns after port 7's flag of symbol 6, so that the flag is
        # reported first even at the longest latencies of the timing trials.
        # At 20 ns port 7 discards that flag in some trials, and the
        # outcome depends on the timing.
        if symbol == ENABLE_SYMBOL:
            make_cases.event(case, flag_line + ENABLE_DELAY - CLEAR_LEAD,
                             make_cases.CMD_WRITE, CLEAR_COUNTS)
            make_cases.event(case, flag_line + ENABLE_DELAY,
                             make_cases.CTRL_WRITE, make_cases.ENABLE)
        for port in range(8):
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   tag=symbol)
        line += SYMBOL_LINES
    return case


def main():
    case = build(np.random.default_rng(916))
    outcome = make_cases.write_own_case(case, __file__)
    result = outcome["result"]
    taken = [[sum(1 for used in s["used"] if used[port] >= 0)
              for port in range(8)] for s in result["symbols"]]

    # Symbols 5 and 6 go while disabled and symbol 7 is discarded, so the
    # starts after symbol 4 are those of symbols 8 to 11
    enabled_again = SYMBOLS - ENABLE_SYMBOL - 2
    assert len(taken) == DISABLE_SYMBOL + 1 + enabled_again, \
        f"{len(taken)} symbols started"
    assert taken[:DISABLE_SYMBOL] == [[RES] * 8] * DISABLE_SYMBOL
    assert taken[DISABLE_SYMBOL + 1:] == [[RES] * 8] * enabled_again, \
        f"ports take part {taken}"
    assert result["late"] == 0 and result["mismatch"] == 0
    assert not any(result["overflow"])
    assert not case["counts"], f"counts depend on timing: {case['counts']}"


if __name__ == "__main__":
    main()
