#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Basis swap requested during a Jacobi pass over traffic
# ============================================================================

"""Writes the case swap_pass into this folder from the reference model.

The run cov plays it after its own case, without a reset.

Run from anywhere: python3 tests/cases/swap_pass/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import fhc_model   # noqa: E402
import make_cases  # noqa: E402

OFFSETS       = [0, 1, 3, 2, 1, 0, 2, 3]
PRBS          = 40
SUBBAND_PRBS  = 5
SYMBOLS       = 2
GAP_LINES     = 40
START_LINE    = 200
SWAP_LINES    = 810
ENABLE_LINES  = 200
BASIS_MEMORY  = 17
MARKER        = 0x800800800800800800800800
MARKED_ROWS   = (0, 31)
PASS_SUBBANDS = 0x0FF


def covariance(subband):
    """Eight diagonal entries, ranked in an order of the subband's own."""
    entries = [(0, 0)] * fhc_model.COV_ENTRIES
    for j in range(8):
        antenna = 4 * j + subband % 4
        value = 1000 + 100 * ((3 * j + subband) % 8)
        entries[fhc_model.entry_index(antenna, antenna)] = (value, 0)
    return entries


def mark_rows(case):
    """Weights of -2,048 in rows 0 and 31 of every subband of both pairs.

    A pass with no sweeps writes only 0 and 2,047, so a marked row that the
    pass did not reach can be told from every row that it writes.
    """
    for i in range(4):
        case["setup"].append((make_cases.MEM_WDATA + 4 * i,
                              MARKER >> (32 * i) & 0xFFFFFFFF))
    for memory in range(BASIS_MEMORY, BASIS_MEMORY + 4):
        case["setup"].append((make_cases.MEM_SEL, memory))
        for subband in range(fhc_model.SUBBANDS):
            for row in MARKED_ROWS:
                case["setup"] += [(make_cases.MEM_ADDR, 32 * subband + row),
                                  (make_cases.MEM_CMD, make_cases.MEM_WRITE)]


def build(rng):
    case = make_cases.new_case(
        "swap_pass",
        f"Two symbols of {PRBS} PRBs in subbands of {SUBBAND_PRBS}, played "
        "after the case cov without a reset. The ports send zero samples, "
        "so no record depends on the basis. setup.hex clears the "
        "covariance, marks rows 0 and 31 of every subband in both basis "
        "pairs and writes eight diagonal entries of each subband through "
        "the memory window. A Jacobi pass over all eight subbands with no "
        f"sweeps starts at rx cycle {START_LINE}, and CMD.swap follows "
        f"{SWAP_LINES} rx cycles later, while the pass writes the rows of "
        "subband 2. The swap must take effect between two subbands, so "
        "the rows of each subband are all in one pair: the subbands "
        "written before the swap in the pair that is active after it, "
        "the others in the pair that is then shadow. CTRL.enable is "
        f"cleared {ENABLE_LINES} rx cycles after the last symbol.")
    case.update(prbs=PRBS, subband_prbs=SUBBAND_PRBS)
    case["basis"] = False
    make_cases.base_setup(case)
    case["setup"].append((make_cases.CMD, make_cases.CMD_COV_CLEAR))
    mark_rows(case)
    for subband in range(fhc_model.SUBBANDS):
        make_cases.write_subband(case, subband, covariance(subband),
                                 cleared=True)
    case["setup"].append((make_cases.JACOBI, PASS_SUBBANDS))

    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    make_cases.event(case, START_LINE, make_cases.CMD_WRITE,
                     make_cases.CMD_JACOBI_START)
    make_cases.event(case, START_LINE + SWAP_LINES, make_cases.CMD_WRITE,
                     make_cases.CMD_SWAP)
    line = make_cases.send_sync(case, rng, OFFSETS)
    res = PRBS * fhc_model.PRB_RES
    silence = (np.zeros((res, 32), dtype=np.int64),
               np.zeros((res, 32), dtype=np.int64))
    for _ in range(SYMBOLS):
        end = make_cases.send_burst(case, line, OFFSETS, silence)
        line = end + GAP_LINES
    make_cases.event(case, end + ENABLE_LINES, make_cases.CTRL_WRITE, 0)

    case["notes"].append(
        "JACOBI selects every subband with no sweeps. pass.hex gives the "
        "rows of the pass, the identity columns ranked by the copied "
        "diagonal, as basis.hex. The bench reads rows 0 and "
        "31 of each subband in both pairs, takes the pair in which both "
        "match as the subband's own, and compares the other 30 rows there. "
        "A swap that takes effect inside a subband leaves the marks of row "
        "0 in one pair and of row 31 in the other.")
    return case


def pass_rows():
    rows = [(0, 0)] * fhc_model.BASIS_ROWS
    for subband in range(fhc_model.SUBBANDS):
        for row, words in fhc_model.jacobi_rows(covariance(subband), subband,
                                                0).items():
            rows[row] = words
    return rows


def main():
    basis = make_cases.traffic_basis(np.random.default_rng(1))
    case = build(np.random.default_rng(904))
    outcome = make_cases.write_case(CASES, case, basis)
    folder = CASES / case["name"]
    make_cases.write_lines(folder / "pass.hex",
                           [w for row in pass_rows() for w in row], 32)
    about = folder / "about.txt"
    about.write_text(about.read_text().replace(
        "Written by model/make_cases.py",
        "Written by tests/cases/swap_pass/make_case.py"))
    result = outcome["result"]
    print(f"{case['name']} beats {len(outcome['beats'])}  "
          f"symbols {[s['number'] for s in result['symbols']]}  "
          f"late {result['late']}  mismatch {result['mismatch']}")


if __name__ == "__main__":
    main()
