#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Lockstep case of an exemption that ends before the start
# ============================================================================

"""Writes the case exempt_bound into this folder from the reference model.

The run late_port plays it after the case exempt_taken, on the basis that
the case late_port has loaded, without a reset.

Run from anywhere: python3 tests/cases/exempt_bound/make_case.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import make_cases  # noqa: E402

EARLY_PORT = 2
LEAD_LINES = 30
OFFSET     = 42


def build(rng):
    case = make_cases.new_case(
        "exempt_bound",
        "Four symbols of 2 PRBs, played after the case exempt_taken without "
        "a reset, with LOCK.timeout = 64. Symbols start 320 rx cycles (800 "
        "ns) apart, and every port sends in the same rx cycle. Port 2 is "
        "reset for 60 rx cycles (150 ns) between symbols 0 and 1, and it "
        "sends symbol 1, and only that symbol, 30 rx cycles (75 ns) "
        "early. It discards its flag of symbol 1 and is exempt for 64 "
        "cycles, which end before the other ports' flags arrive. The start "
        "of symbol 1 then waits for port 2, which has no flag, times it out "
        "and counts it late. Port 2 discards its flag of symbol 2 and takes "
        "part from symbol 3 on.")
    case["notes"].append(
        "A lockstep whose exemption lasts 80 cycles (LOCK.timeout with bit 4 "
        "set) still holds port 2 exempt when the other ports' flags arrive. "
        "The start of symbol 1 then goes without waiting, no port is counted "
        "late, and port 2 takes part from symbol 2 on, so LATE_COUNT and "
        "the beats of symbol 2 do not hold.")
    case.update(prbs=2, subband_prbs=2, timeout=64, basis=False)
    start = make_cases.send_sync(case, rng, [OFFSET] * 8) + OFFSET

    for symbol, lead in enumerate((0, LEAD_LINES, 0, 0)):
        signal = make_cases.traffic_signal(rng, 2)
        for port in range(8):
            early = lead if port == EARLY_PORT else 0
            make_cases.send_symbol(case, port, start + 320 * symbol - early,
                                   signal)

    # Port 2's vectors wait in its FIFO for the other ports' vectors, so its
    # reset comes 40 rx cycles after the end of their symbol 0.
    reset = start + 24 * make_cases.VECTOR_LINES + 40
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    make_cases.event(case, reset, make_cases.PORT_RESET + EARLY_PORT, 60)
    return case


def main():
    make_cases.write_own_case(build(np.random.default_rng(908)), __file__)


if __name__ == "__main__":
    main()
