#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of a stray flag at a lagging port
# ============================================================================

"""Writes the case stray_flag_lagging into this folder from the model.

The run late_port plays it after the case leading_port_reset, on the basis
that the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/stray_flag_lagging/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

OFFSETS      = [0, 1, 0, 2, 0, 1, 0, 1]
LAGGING_PORT = 4
LAG          = 38
SYMBOL_LINES = 99
SYMBOLS      = 8
STRAY_SYMBOL = 3
STRAY_RE     = 10
RES          = 12


def build(rng):
    case = make_cases.new_case(
        "stray_flag_lagging",
        "Eight symbols of 1 PRB, played after the case leading_port_reset "
        "without a reset, with LOCK.timeout = 121. Symbols start 99 rx "
        "cycles (247.5 ns) apart. Port 4 sends every symbol 38 rx cycles "
        "(95 ns) after the other ports, which send within 2 rx cycles of "
        "one another, so every start waits for port 4. Port 4 sets the "
        "symbol-start flag on RE 10 of symbol 3. The lockstep discards that "
        "vector (mismatch) about 100 cycles after the start of symbol 3, so "
        "port 4 stays exempt for as long, and the start of symbol 4, about "
        "157 cycles after that of symbol 3, leaves it out. Port 4's flag of "
        "symbol 4 reaches its head about 90 cycles after that start, within "
        "LOCK.timeout and before half the 248 cycles between the starts of "
        "symbols 2 and 3, so port 4 is counted late, discards symbol 4 and "
        "takes part from symbol 5 on. No FIFO overflows.")
    case["notes"].append(
        "A lockstep that closes the late window at half the last start "
        "spacing alone, 78 cycles here, does not count port 4 late. Its "
        "flag of symbol 4 then waits at its head, the time-out starts a "
        "symbol with port 4 alone and counts the other ports late, and the "
        "started symbols no longer hold one front-end symbol of every port. "
        "The generator checks that every started symbol takes one "
        "front-end symbol of every port in it, and that port 4 takes part "
        "in every RE from symbol 5 on.")
    case.update(prbs=1, subband_prbs=2, timeout=121, basis=False)
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    offsets = list(OFFSETS)
    offsets[LAGGING_PORT] += LAG
    line = make_cases.send_sync(case, rng, offsets)

    for symbol in range(SYMBOLS):
        signal = make_cases.traffic_signal(rng, 1)
        for port in range(8):
            flags = (0,)
            if port == LAGGING_PORT and symbol == STRAY_SYMBOL:
                flags = (0, STRAY_RE)
            make_cases.send_symbol(case, port, line + offsets[port], signal,
                                   flags, tag=symbol)
        line += SYMBOL_LINES
    return case


def main():
    case = build(np.random.default_rng(914))
    outcome = make_cases.write_own_case(case, __file__)
    result = outcome["result"]
    taken = [[sum(1 for used in s["used"] if used[port] >= 0)
              for port in range(8)] for s in result["symbols"]]
    lagging = [row[LAGGING_PORT] for row in taken]
    others = [row[port] for row in taken for port in range(8)
              if port != LAGGING_PORT]

    # Port 4 discards symbol 4 as a late port or takes part in it
    assert len(taken) == SYMBOLS, f"{len(taken)} symbols started"
    assert lagging[:STRAY_SYMBOL] == [RES] * STRAY_SYMBOL
    assert lagging[STRAY_SYMBOL] == STRAY_RE, f"port 4 takes part {lagging}"
    assert lagging[STRAY_SYMBOL + 1] in (0, RES), f"port 4 {lagging}"
    rest = SYMBOLS - STRAY_SYMBOL - 2
    assert lagging[STRAY_SYMBOL + 2:] == [RES] * rest, \
        f"port 4 takes part {lagging}"
    assert others == [RES] * len(others), "another port misses an RE"
    assert result["late"] == int(lagging[STRAY_SYMBOL + 1] == 0)
    assert result["mismatch"] == 1 and not any(result["overflow"])
    assert not case["counts"], f"counts depend on timing: {case['counts']}"


if __name__ == "__main__":
    main()
