#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Jacobi case with late pivot entries and a saturating q side
# ============================================================================

"""Writes the case sweep_skip into this folder from the reference model.

Run from anywhere: python3 tests/cases/sweep_skip/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "model"))

import fhc_model   # noqa: E402
import jacobi      # noqa: E402
import make_cases  # noqa: E402

SUBBAND = 3

# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------

# Antennas 3 and 14 repeat the saturating block of the case sweep_sparse with
# the larger value at q, so that the new a_qq saturates upwards. Antennas 28,
# 29 and 31 form the block whose rotation (29, 31) follows the skip of
# (29, 30) while the apply of (28, 31) still has a_29,31 in flight.
BLOCKS = {
    (3, 3): -30000, (14, 14): 32000, (3, 14): 20000 + 1500j,
    (28, 28): 2600, (29, 29): 2200, (31, 31): 2400,
    (28, 29): 700 + 500j, (28, 31): 1100 - 400j, (29, 31): 300 + 900j,
}


def covariance():
    entries = []
    for i, j in fhc_model.entry_pairs():
        value = complex(BLOCKS.get((i, j), 0))
        entries.append((int(value.real), int(value.imag)))
    return entries


# ----------------------------------------------------------------------------
# Checks on the model
# ----------------------------------------------------------------------------

def solve_stale(entries):
    """One sweep in which pivot (29, 31) reads a_29,31 from before (28, 31)."""
    _, _, matrix = jacobi.copy(entries)
    vectors = [[(jacobi.UNITY if k == j else 0, 0) for j in range(32)]
               for k in range(32)]
    stale = None
    for p, q in jacobi.pivots():
        z = matrix[(p, q)]
        if (p, q) == (28, 31):
            stale = matrix[(29, 31)]
        if (p, q) == (29, 31):
            z = stale
        ang = jacobi.angles(matrix[(p, p)][0], matrix[(q, q)][0], *z)
        if not ang.skip:
            jacobi.rotate(matrix, vectors, p, q, ang)
    return [matrix[(i, i)][0] for i in range(32)]


def check(entries):
    result = jacobi.solve(entries, 1, keep_log=True)
    applied = {(p, q): not ang.skip for p, q, *_, ang in result.log}
    assert result.shift == 0
    assert applied[(28, 31)] and applied[(29, 31)] and not applied[(29, 30)]
    assert all(not applied[(p, q)] for p, q in applied
               if (p, q) not in ((3, 14), (28, 29), (28, 31), (29, 31)))
    # e >= 0 at (3, 14), so a_qq takes the larger value, which saturates
    assert result.eigenvalues[14] == 32767
    assert result.eigenvalues[3] == -32768
    assert solve_stale(entries) != result.eigenvalues
    return result


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def build():
    case = make_cases.new_case(
        "sweep_skip",
        "One Jacobi sweep of subband 3 with two blocks. Antennas 3 and 14 "
        "hold a block that is not positive semi-definite, with a_14,14 the "
        "larger, so that the new a_14,14 saturates at 32,767. Antennas 28, "
        "29 and 31 hold a block in which rotation (28, 31) is applied, "
        "(29, 30) is skipped and (29, 31) then reads a_29,31, which "
        "(28, 31) writes late in its apply. Played after the case "
        "sweep_sparse, without a reset. Ports idle.", 64)
    case["basis"] = False
    entries = covariance()
    check(entries)
    case["setup"].append((make_cases.CMD, make_cases.CMD_COV_CLEAR))
    make_cases.write_subband(case, SUBBAND, entries, cleared=True)
    case["setup"] += [(make_cases.JACOBI, 1 << 8 | 1 << SUBBAND),
                      (make_cases.CMD, make_cases.CMD_JACOBI_START)]
    case["jacobi"] = 1 << SUBBAND
    case["sweep_entries"] = {SUBBAND: entries}
    case["notes"].append(
        "setup.hex clears the covariance with CMD.cov_clear and then writes "
        "only the words that are not zero. The bench checks the shadow pair "
        "and the words of the working matrix that hold its diagonal. A pivot "
        "read of (29, 31) that does not wait for the writes of (28, 31) "
        "gives other eigenvalues, which the script checks on the model.")
    return case


def main():
    case = build()
    make_cases.write_case(HERE.parent, case, None)
    about = HERE / "about.txt"
    about.write_text(about.read_text().replace(
        "Written by model/make_cases.py",
        "Written by tests/cases/sweep_skip/make_case.py"))


if __name__ == "__main__":
    main()
