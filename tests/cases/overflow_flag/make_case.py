#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Port FIFO cases played after the workload
# ============================================================================

"""Writes the cases overflow_flag, reset_flag and workload_taps.

The first two are played by the run workload after its own traffic, on the
basis that the workload has loaded, without a reset. workload_taps holds
the covariance that the workload's taps leave.

Run from anywhere: python3 tests/cases/overflow_flag/make_case.py
"""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import fhc_model   # noqa: E402
import make_cases  # noqa: E402

OFFSETS      = [0, 1, 3, 2, 1, 0, 2, 3]
PERIOD_LINES = 120
STALLED_PORT = 2
STALL_RE     = 8
SPACING      = 20

# ----------------------------------------------------------------------------
# Expected results with an overflow
# ----------------------------------------------------------------------------

def settle_with_overflow(case, received):
    """make_cases.settle without its bar on overflows and FIFO fill.

    The overflows must be the same in every timing trial, so that PORT_ERR
    can be checked exactly.
    """
    rng = np.random.default_rng(7)
    nominal = make_cases.run_lockstep(case, received, rng, 0)
    for _ in range(make_cases.TRIALS):
        trial = make_cases.run_lockstep(case, received, rng, make_cases.JITTER)
        shape = [(s["number"], s["aborted"]) for s in nominal["symbols"]]
        other = [(s["number"], s["aborted"]) for s in trial["symbols"]]
        assert shape == other, f"{case['name']}: symbols depend on timing"
        for a, b in zip(nominal["symbols"], trial["symbols"]):
            for re, (used_a, used_b) in enumerate(zip(a["used"], b["used"])):
                for port in range(8):
                    assert (make_cases.contribution(received, port, used_a[port])
                            == make_cases.contribution(received, port, used_b[port])), \
                        f"{case['name']}: RE {re} depends on timing"
            if a["aborted"] and len(b["used"]) > len(a["used"]):
                a["used"] = b["used"]
        for key in ("late", "mismatch", "overflow"):
            assert trial[key] == nominal[key], f"{case['name']}: {key} depends on timing"
    return nominal


def write(case, basis):
    make_cases.settle = settle_with_overflow
    outcome = make_cases.write_case(CASES, case, basis)
    folder = CASES / case["name"]

    # PORT_ERR with the overflows, which meta_words leaves out
    meta = [int(word, 16) for word in (folder / "meta.hex").read_text().split()]
    for port, count in enumerate(outcome["result"]["overflow"]):
        meta[7 + port] |= count
    make_cases.write_lines(folder / "meta.hex", meta, 8)

    about = folder / "about.txt"
    about.write_text(about.read_text().replace(
        "Written by model/make_cases.py",
        "Written by tests/cases/overflow_flag/make_case.py"))
    return outcome


def start(case, rng):
    case["basis"] = False
    make_cases.base_setup(case)
    make_cases.event(case, 0, make_cases.CTRL_WRITE, make_cases.ENABLE)
    make_cases.event(case, 0, make_cases.SYM_STROBE)
    return make_cases.send_sync(case, rng, OFFSETS)


# ----------------------------------------------------------------------------
# Overflow of a symbol start
# ----------------------------------------------------------------------------

def build_overflow(rng):
    case = make_cases.new_case(
        "overflow_flag",
        "Five symbols of 2 PRBs, played after the workload without a reset. "
        "Every port joins at symbol 0. In symbol 1 port 2 stops after RE 7 "
        "and stays silent through symbol 2. The lockstep waits for it with "
        "LOCK.timeout = 400, so the other FIFOs fill with REs 8 to 23, and "
        "the symbol-start vector of symbol 2 finds them full. It is lost and "
        "counted as an overflow, and its port becomes absent. Vectors 1 to "
        "23 of symbol 2 follow 20 rx cycles after it, so no second vector "
        "is lost. Port 2 is made absent by the time-out. Without the flag of "
        "symbol 2, every port discards symbol 3 and joins at symbol 4. One "
        "frame bit on a falling edge before symbol 0 gives each port one "
        "alignment error.")
    case.update(prbs=2, subband_prbs=2, timeout=400)
    line = start(case, rng)
    for port in range(8):
        fhc_model.place_frame_error(case["ports"][port],
                                    make_cases.LEAD_LINES + 60 + OFFSETS[port])

    make_cases.send_burst(case, line, OFFSETS, make_cases.traffic_signal(rng, 2))
    line += PERIOD_LINES

    signal = make_cases.traffic_signal(rng, 2)
    for port in range(8):
        if port == STALLED_PORT:
            head = (signal[0][:STALL_RE], signal[1][:STALL_RE])
            make_cases.send_symbol(case, port, line + OFFSETS[port], head)
        else:
            make_cases.send_symbol(case, port, line + OFFSETS[port], signal)
    line += PERIOD_LINES

    signal = make_cases.traffic_signal(rng, 2)
    for port in range(8):
        if port == STALLED_PORT:
            continue
        flag = (signal[0][:1], signal[1][:1])
        rest = (signal[0][1:], signal[1][1:])
        make_cases.send_symbol(case, port, line + OFFSETS[port], flag)
        make_cases.send_symbol(case, port, line + OFFSETS[port] + SPACING, rest, ())
    line += PERIOD_LINES

    for _ in range(2):
        make_cases.send_burst(case, line, OFFSETS, make_cases.traffic_signal(rng, 2))
        line += PERIOD_LINES

    case["notes"].append(
        "A FIFO that stores the vector which finds it full, or loses it "
        "without counting it, lets its port see the flag of symbol 2 and "
        "join at symbol 3, which the expected beats do not hold. PORT_ERR "
        "of every port but port 2 holds one overflow.")
    return case


# ----------------------------------------------------------------------------
# Core reset over a symbol start
# ----------------------------------------------------------------------------

RESET_RE     = 18
RESET_CYCLES = 250


def build_reset(rng):
    case = make_cases.new_case(
        "reset_flag",
        "Five symbols of 2 PRBs, played after the case overflow_flag without "
        "a reset. Every port joins at symbol 0. A core reset alone of 250 "
        "core cycles starts at RE 18 of symbol 1 and ends 52 rx cycles after "
        "the symbol-start vectors of symbol 2, which no FIFO may accept. "
        "Every port discards symbol 2, whose flag it never sees, and symbol "
        "3, whose flag it discards, and joins at symbol 4, numbered 0.")
    case.update(prbs=2, subband_prbs=2)
    line = start(case, rng)
    for index in range(5):
        make_cases.send_burst(case, line, OFFSETS, make_cases.traffic_signal(rng, 2))
        if index == 1:
            make_cases.event(case, line + 4 * RESET_RE, make_cases.CORE_RESET,
                             RESET_CYCLES)
        line += PERIOD_LINES
    case["check"] = make_cases.BY_KEY
    case["counts"]["drop"] = None
    case["notes"].append(
        "Records of symbol 1 from some PRB on are missing or cut by the "
        "reset, so the bench checks records by key. A FIFO that keeps its "
        "write side running through the core reset reports the flag of "
        "symbol 2 afterwards, and its port joins at symbol 3.")
    return case


# ----------------------------------------------------------------------------
# Covariance of the workload's taps
# ----------------------------------------------------------------------------

def build_taps(basis):
    """The covariance after the case workload, rebuilt from its generator."""
    case = make_cases.case_workload(np.random.default_rng(100))
    make_cases.trim(case)
    for port in range(8):
        lines = (CASES / "workload" / f"port{port}.hex").read_text().split()
        assert [int(word, 16) for word in lines] == case["ports"][port], \
            "the workload case differs from its generator"
    outcome = make_cases.expected(case, basis)

    # Checked words: for every subband with a tap and every port, the word
    # with an entry of antenna 4p + 1 or 4p + 2 that changes the most when
    # the taps lose antennas 1 and 2 of every port
    received = [fhc_model.receive_lines(lines)[0] for lines in case["ports"]]
    cov = fhc_model.new_covariance()
    for symbol in outcome["result"]["symbols"]:
        x_i, x_q = make_cases.symbol_samples(symbol, received)
        for re, _, skipped in symbol["taps"]:
            assert not skipped
            subband = fhc_model.subband_of(re // fhc_model.PRB_RES, case["subband_prbs"])
            t_i = x_i[re].copy()
            t_q = x_q[re].copy()
            for port in range(8):
                t_i[4 * port + 1:4 * port + 3] = 0
                t_q[4 * port + 1:4 * port + 3] = 0
            fhc_model.cov_update(cov, subband, t_i, t_q, case["cov_shift"])
    words = fhc_model.cov_words(outcome["cov"])
    lost = fhc_model.cov_words(cov)
    tapped = [b for b in range(8) if any(words[264 * b:264 * b + 264])]
    checked = []
    for subband in tapped:
        good = outcome["cov"]["entries"][subband]
        bad = cov["entries"][subband]
        for port in range(8):
            antennas = (4 * port + 1, 4 * port + 2)
            change = {}
            for index, (i, j) in enumerate(fhc_model.entry_pairs()):
                if i in antennas or j in antennas:
                    change[index] = max(abs(good[index][0] - bad[index][0]),
                                        abs(good[index][1] - bad[index][1]))
            index = max(change, key=change.get)
            assert change[index] > 0, f"subband {subband} port {port} does not tell"
            if 264 * subband + index // 2 not in checked:
                checked.append(264 * subband + index // 2)

    folder = CASES / "workload_taps"
    folder.mkdir(exist_ok=True)
    make_cases.write_lines(folder / "cov.hex", words, 16)
    make_cases.write_lines(folder / "check.hex", checked + [0xFFFFFFFF], 8)
    (folder / "about.txt").write_text(
        "Case workload_taps\n\n"
        "Written by tests/cases/overflow_flag/make_case.py from the reference\n"
        "model.\n\n"
        "cov.hex holds the covariance words, in global order 264 b + m, that\n"
        "the six taps of the case workload leave. check.hex lists the words\n"
        "that the run workload reads back, ending with ffffffff: in each\n"
        f"subband with a tap ({', '.join(map(str, tapped))}) and for every port p, the word with an\n"
        "entry of antenna 4p + 1 or 4p + 2 that changes the most when the\n"
        "taps lose antennas 1 and 2 of every port.\n")
    return tapped


def main():
    basis = make_cases.traffic_basis(np.random.default_rng(1))
    for seed, build in ((901, build_overflow), (902, build_reset)):
        case = build(np.random.default_rng(seed))
        outcome = write(case, basis)
        result = outcome["result"]
        print(f"{case['name']:13s} beats {len(outcome['beats']):5d}  "
              f"symbols {[s['number'] for s in result['symbols']]}  "
              f"late {result['late']}  mismatch {result['mismatch']}  "
              f"overflow {result['overflow']}  align {outcome['align']}")
    print(f"workload_taps subbands {build_taps(basis)}")


if __name__ == "__main__":
    main()
