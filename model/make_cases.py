#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Testbench cases from the reference model
# ============================================================================

"""Writes the testbench cases into tests/cases/<case>/.

Event codes of events.hex (rx-cycle index, code, argument):

    1N  port N reset: feN_rst_n low for arg rx cycles of port N
    20  core reset: rst_core_n low for arg core cycles
    21  config reset: rst_cfg_n low for arg core cycles
    30  framer stall: m_axis_tready low for arg core cycles
    40  register write: CTRL = arg
    41  register write: CMD = arg
    50  symbol strobe: sym_strobe high for one core cycle

The index of a port reset counts rx cycles of that port, every other index
those of port 0.
"""

import argparse
import pathlib
import textwrap

import numpy as np

import fhc_model
import jacobi
import lockstep

# ----------------------------------------------------------------------------
# Timing of the scenarios
# ----------------------------------------------------------------------------

LINE_NS        = 2.5
VECTOR_LINES   = 4
LEAD_LINES     = 40
SYNC_GAP_LINES = 120
TAIL_LINES     = 40
LATENCY        = 12
CTRL_DELAY     = 16
TRIALS         = 16
JITTER         = 5
DRIFT          = 0.002
UNCHECKED      = 0xFFFFFFFF
FILL_LIMIT     = 13
UPDATE_END     = 40 + 268
COPY_LEAD      = 160
COPY_CYCLES    = 400
UPDATE_HOLD    = 100
SWAP_DELAY     = 400
ENABLE_DELAY   = 1100

PORT_RESET   = 0x10
CORE_RESET   = 0x20
FRAMER_STALL = 0x30
CTRL_WRITE   = 0x40
CMD_WRITE    = 0x41
SYM_STROBE   = 0x50

EVENT_NAMES = [
    ("1N", "port N reset, feN_rst_n low for arg rx cycles of port N"),
    ("20", "core reset, rst_core_n low for arg core cycles"),
    ("21", "config reset, rst_cfg_n low for arg core cycles"),
    ("30", "m_axis_tready low for arg core cycles"),
    ("40", "AXI4-Lite write of arg to CTRL"),
    ("41", "AXI4-Lite write of arg to CMD"),
    ("50", "sym_strobe high for one core cycle"),
]

# Register addresses
CTRL    = 0x004
CARRIER = 0x008
SCALE   = 0x00C
COV     = 0x010
LOCK    = 0x014
JACOBI  = 0x018
CMD     = 0x01C
MEM_SEL   = 0x100
MEM_ADDR  = 0x104
MEM_WDATA = 0x108
MEM_CMD   = 0x128

ENABLE     = 0x1
COV_ENABLE = 0x2
CMD_SWAP         = 0x1
CMD_JACOBI_START = 0x2
CMD_COV_CLEAR    = 0x4
MEM_WRITE        = 0x2

# Check modes of meta word 15
IN_ORDER       = 0
BY_KEY         = 1


# ----------------------------------------------------------------------------
# Signals and basis
# ----------------------------------------------------------------------------

def beam(antennas, index, phase=0.0):
    return np.exp(1j * (2 * np.pi * antennas * index / 32 + phase))


def traffic_signal(rng, prbs, subband_prbs=2):
    """Samples [RE, antenna] of three users, with a level per PRB.

    Users sit on the beams of the streams of their subband. Levels run from
    a few LSB to beyond saturation, so that every exponent and the
    saturation flag occur.
    """
    res = prbs * fhc_model.PRB_RES
    antennas = np.arange(32)
    signal = np.zeros((res, 32), dtype=complex)
    loud = rng.integers(prbs)
    for prb in range(prbs):
        level = 14000.0 if prb == loud else 10 ** rng.uniform(1.5, 3.9)
        rows = slice(12 * prb, 12 * prb + 12)
        for user, gain in enumerate((1.0, 0.5, 0.25)):
            subband = fhc_model.subband_of(prb, subband_prbs)
            steer = beam(antennas, 4 * rng.integers(8) + subband,
                         rng.uniform(0, 2 * np.pi))
            data = np.exp(1j * np.pi / 2 * (rng.integers(4, size=12) + 0.5))
            signal[rows] += level * gain * np.outer(data, steer)
        noise = level / 40 + 3
        signal[rows] += noise * (rng.standard_normal((12, 32))
                                 + 1j * rng.standard_normal((12, 32)))
    return quantize(signal)


def steady_signal(rng, prbs, level):
    """Samples of one weak user on a fixed beam with a little noise."""
    res = prbs * fhc_model.PRB_RES
    steer = beam(np.arange(32), 5, 0.7)
    data = np.exp(1j * np.pi / 2 * (rng.integers(4, size=res) + 0.5))
    signal = level * np.outer(data, steer)
    signal += 6 * (rng.standard_normal((res, 32))
                   + 1j * rng.standard_normal((res, 32)))
    return quantize(signal)


def quantize(signal):
    x_i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    x_q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return x_i, x_q


def traffic_basis(rng):
    """DFT beams, beam 4 s + b for stream s of subband b, unit-norm columns."""
    weights = np.zeros((8, 32, 8, 2), dtype=np.int64)
    antennas = np.arange(32)
    for subband in range(8):
        for stream in range(8):
            column = 362 * beam(antennas, 4 * stream + subband)
            column += (rng.integers(-16, 17, 32)
                       + 1j * rng.integers(-16, 17, 32))
            weights[subband, :, stream, 0] = np.clip(np.round(column.real),
                                                     -2048, 2047)
            weights[subband, :, stream, 1] = np.clip(np.round(column.imag),
                                                     -2048, 2047)
    return fhc_model.basis_from_weights(weights)


def correlated_covariance(rng):
    """Upper-triangle entries of eight users and noise.

    User 0 reaches every antenna with the same power and dominates the
    trace, the case in which rotations gather the most power.
    """
    powers = (20000, 3000, 1500, 900, 600, 400, 250, 160)
    noise = 120
    matrix = noise * np.eye(32, dtype=complex)
    for user, power in enumerate(powers):
        if user == 0:
            steer = np.exp(1j * rng.uniform(0, 2 * np.pi, 32))
        else:
            steer = rng.standard_normal(32) + 1j * rng.standard_normal(32)
            steer *= np.sqrt(32) / np.linalg.norm(steer)
        matrix += power * np.outer(steer, steer.conj())

    # Scale the largest diagonal entry to full scale, because an entry above
    # 32,767 would wrap in its 16-bit part when written to the banks.
    matrix *= min(1.0, 32767 / matrix.diagonal().real.max())
    entries = []
    for i, j in fhc_model.entry_pairs():
        value = matrix[i, j]
        entries.append((int(round(value.real)), int(round(value.imag))))
    return entries


def sparse_covariance(rng):
    """Upper-triangle entries with most rows and columns zero.

    Seven antennas carry seven users, so their eigenvalues rank in no
    particular index order, and antenna 2 ends above antenna 1, so the
    third value sorted moves the second down. Antennas 0 and 12 form a block of their own
    whose larger new diagonal entry exceeds 16 bits and saturates, which
    makes antenna 0 the first in rank. The block is not positive
    semi-definite (a_12,12 is negative), which is the only way to reach
    that saturation with the trace below 16,384. Every pivot that touches
    a zero row is skipped.
    """
    antennas = [1, 2, 6, 11, 17, 22, 30]
    powers = (2400, 1700, 1100, 700, 450, 300, 200)
    matrix = np.zeros((32, 32), dtype=complex)
    for power in powers:
        steer = rng.standard_normal(7) + 1j * rng.standard_normal(7)
        steer /= np.linalg.norm(steer)
        matrix[np.ix_(antennas, antennas)] += power * np.outer(steer,
                                                               steer.conj())
    for antenna in antennas:
        matrix[antenna, antenna] += 60
    matrix[0, 0] = 32000
    matrix[12, 12] = -30000
    matrix[0, 12] = 20000 + 1500j
    matrix[12, 0] = 20000 - 1500j
    entries = []
    for i, j in fhc_model.entry_pairs():
        value = matrix[i, j]
        entries.append((int(round(value.real)), int(round(value.imag))))
    return entries


# ----------------------------------------------------------------------------
# Scenario construction
# ----------------------------------------------------------------------------

def new_case(name, description, lines=None):
    return {"name": name, "description": description, "lines": lines,
            "ports": [[0] * (lines or 8000) for _ in range(8)], "events": [],
            "setup": [], "prbs": 8, "subband_prbs": 2, "out_shift": 4,
            "timeout": 64, "cov_shift": 6, "decimation": 0,
            "check": IN_ORDER, "counts": {},
            "notes": [], "jacobi": 0, "sweeps": 1, "banks": True,
            "copy_skips": set(), "basis": True,
            "tags": [[] for _ in range(8)]}


def send_symbol(case, port, line, signal, flags=(0,), tag=None):
    """Send a symbol's vectors back to back from a line on; returns the end.

    A tag names the front-end symbol that the vectors belong to, and every
    run of the lockstep is then checked against it (check_whole_symbols).
    """
    x_i, x_q = signal
    lanes = slice(4 * port, 4 * port + 4)
    for re in range(x_i.shape[0]):
        samples = list(zip(x_i[re, lanes].tolist(), x_q[re, lanes].tolist()))
        fhc_model.place_vector(case["ports"][port], line + 4 * re, samples,
                               re in flags)
    if tag is not None:
        case["tags"][port].append((line, tag))
    return line + 4 * x_i.shape[0]


def send_sync(case, rng, offsets):
    """One flagged vector per port, which the ports discard on joining."""
    x_i = rng.integers(-2000, 2000, (1, 32))
    x_q = rng.integers(-2000, 2000, (1, 32))
    for port in range(8):
        send_symbol(case, port, LEAD_LINES + offsets[port], (x_i, x_q))
    return LEAD_LINES + VECTOR_LINES + SYNC_GAP_LINES


def send_burst(case, line, offsets, signal, flags=None):
    for port in range(8):
        send_symbol(case, port, line + offsets[port], signal,
                    (flags or {}).get(port, (0,)))
    return line + VECTOR_LINES * signal[0].shape[0]


def event(case, line, code, arg=0):
    case["events"].append((line, code, arg))


def base_setup(case):
    case["setup"] += [
        (CARRIER, case["prbs"] | case["subband_prbs"] << 16),
        (SCALE, case["out_shift"]),
        (COV, case["cov_shift"] | case["decimation"] << 8),
        (LOCK, case["timeout"]),
    ]


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def lockstep_inputs(case, received, rng, jitter):
    # Each port has its own rx period and phase, as the ports are
    # asynchronous, so offsets between ports drift over a case
    if jitter:
        periods = [LINE_NS * (1 + rng.uniform(-DRIFT, DRIFT)) for _ in range(8)]
        phases = [rng.uniform(0, LINE_NS) for _ in range(8)]
    else:
        periods = [LINE_NS] * 8
        phases = [0.0] * 8
    ports = [[(phases[p] + periods[p] * start,
               phases[p] + periods[p] * (start + VECTOR_LINES), sof)
              for start, _, sof in received[p]] for p in range(8)]
    shift = (lambda: rng.uniform(-jitter, jitter)) if jitter else (lambda: 0)
    port_resets, core_resets, controls, strobes = [], [], [], []
    for line, code, arg in case["events"]:
        port = code & 7 if code & 0xF0 == PORT_RESET else 0
        time = phases[port] + periods[port] * line + shift()
        if code & 0xF0 == PORT_RESET:
            port_resets.append((port, time, time + periods[port] * arg))
        elif code == CORE_RESET:
            core_resets.append((time, time + arg))
        elif code == CTRL_WRITE:
            controls.append((time + CTRL_DELAY + shift(), arg))
        elif code == SYM_STROBE:
            strobes.append(time)
    if jitter:
        base = rng.integers(LATENCY // 2, 3 * LATENCY + 1)
        latency = [base + rng.integers(-jitter, jitter + 1) for _ in range(8)]
    else:
        latency = LATENCY
    return dict(ports=ports, latency=latency, port_resets=port_resets,
                core_resets=core_resets, controls=controls, strobes=strobes)


def run_lockstep(case, received, rng, jitter):
    inputs = lockstep_inputs(case, received, rng, jitter)
    return lockstep.run(prbs=case["prbs"], timeout=case["timeout"],
                        decimation=case["decimation"], **inputs)


def contribution(received, port, vid):
    """A port's vector for an RE, or None where it adds nothing."""
    if vid < 0 or not any(i or q for i, q in received[port][vid][1]):
        return None
    return vid


def settle(case, received):
    """Run the lockstep nominally and with other report latencies.

    Symbols, taps, counts and the content of every RE must not depend on
    the timing, except for the REs that a core reset cuts off. An aborted
    symbol keeps the REs of the run that issued the most of them. Where the
    case tags its sends, every run must keep the front-end symbols whole.
    """
    rng = np.random.default_rng(7)
    nominal = run_lockstep(case, received, rng, 0)
    check_whole_symbols(case, received, nominal)
    for _ in range(TRIALS):
        trial = run_lockstep(case, received, rng, JITTER)
        check_whole_symbols(case, received, trial)
        shape = [(s["number"], s["aborted"]) for s in nominal["symbols"]]
        other = [(s["number"], s["aborted"]) for s in trial["symbols"]]
        assert shape == other, f"{case['name']}: symbols depend on timing"
        for a, b in zip(nominal["symbols"], trial["symbols"]):
            taps_a = [(re, skipped) for re, _, skipped in a["taps"]]
            taps_b = [(re, skipped) for re, _, skipped in b["taps"]]
            common = min(len(taps_a), len(taps_b))
            assert taps_a[:common] == taps_b[:common], \
                f"{case['name']}: taps depend on timing"
            for re, (used_a, used_b) in enumerate(zip(a["used"], b["used"])):
                for port in range(8):
                    assert (contribution(received, port, used_a[port])
                            == contribution(received, port, used_b[port])), \
                        f"{case['name']}: RE {re} depends on timing"
            if a["aborted"] and len(b["used"]) > len(a["used"]):
                a["used"] = b["used"]
        for key in ("late", "mismatch", "skipped", "overflow"):
            if trial[key] != nominal[key]:
                case["counts"][key] = None
        assert max(trial["fill"]) <= FILL_LIMIT, \
            f"{case['name']}: port FIFO fills to {max(trial['fill'])}"
    assert not any(nominal["overflow"]), f"{case['name']}: overflow"
    return nominal


def check_whole_symbols(case, received, result):
    """Each started symbol takes one front-end symbol of every port in it.

    Runs where the case tags its sends. Every vector used at RE k must be
    vector k of a tagged send, and the sends used in one started symbol
    must all carry the same tag.
    """
    if not any(case["tags"]):
        return
    labels = []
    for port in range(8):
        sends = sorted(case["tags"][port], key=lambda send: send[0])
        label = []
        for line, _, _ in received[port]:
            begun = [send for send in sends if send[0] <= line]
            if not begun:
                label.append(None)
                continue
            first, tag = begun[-1]
            label.append((tag, sum(1 for start, _, _ in received[port]
                                   if first <= start < line)))
        labels.append(label)

    for number, symbol in enumerate(result["symbols"]):
        tags = set()
        for re, used in enumerate(symbol["used"]):
            for port, vid in enumerate(used):
                if vid < 0:
                    continue
                label = labels[port][vid]
                assert label is not None and label[1] == re, \
                    (f"{case['name']}: started symbol {number} RE {re} takes "
                     f"port {port}'s vector {label}")
                tags.add(label[0])
        assert len(tags) <= 1, \
            (f"{case['name']}: started symbol {number} mixes front-end "
             f"symbols {sorted(tags, key=str)}")


def symbol_samples(symbol, received):
    res = len(symbol["used"])
    x_i = np.zeros((res, 32), dtype=np.int64)
    x_q = np.zeros((res, 32), dtype=np.int64)
    for re, used in enumerate(symbol["used"]):
        for port, vid in enumerate(used):
            if vid < 0:
                continue
            for antenna, (i, q) in enumerate(received[port][vid][1]):
                x_i[re, 4 * port + antenna] = i
                x_q[re, 4 * port + antenna] = q
    return x_i, x_q


def expected(case, basis):
    received = []
    errors = []
    for lines in case["ports"]:
        vectors, count = fhc_model.receive_lines(lines)
        received.append(vectors)
        errors.append(count)
    nominal = settle(case, received)

    # Beats, and taps in time order
    beats = []
    cov = fhc_model.new_covariance()
    for index, symbol in enumerate(nominal["symbols"]):
        complete = len(symbol["used"]) // fhc_model.PRB_RES * fhc_model.PRB_RES
        x_i, x_q = symbol_samples(symbol, received)
        beats += fhc_model.symbol_beats(symbol["number"], x_i[:complete],
                                        x_q[:complete], basis,
                                        case["subband_prbs"],
                                        case["out_shift"])
        for re, _, skipped in symbol["taps"]:
            if not skipped and (index, re) not in case["copy_skips"]:
                subband = fhc_model.subband_of(re // fhc_model.PRB_RES,
                                               case["subband_prbs"])
                fhc_model.cov_update(cov, subband, x_i[re], x_q[re],
                                     case["cov_shift"])
    taps = sum(len(s["taps"]) for s in nominal["symbols"])
    skipped = nominal["skipped"] + len(case["copy_skips"])
    return {"beats": beats, "cov": cov, "result": nominal, "align": errors,
            "taps": taps, "skipped": skipped}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(rng):
    case = new_case("workload",
                    "All eight ports at the burst rate, one vector every 4 rx "
                    "cycles, for two symbols of 16 PRBs in subbands of 2 "
                    "PRBs. "
                    "Port 0 is the last port to deliver in symbol 0, 6 rx "
                    "cycles behind, and port 7 in symbol 1. The covariance "
                    "accumulator runs, as in normal operation, with a tap "
                    "every 64 REs.")
    case["prbs"] = 16
    base_setup(case)
    case["setup"].append((CMD, CMD_COV_CLEAR))
    event(case, 0, CTRL_WRITE, ENABLE | COV_ENABLE)
    first = [6, 0, 2, 1, 3, 0, 2, 1]
    second = [0, 2, 1, 3, 0, 2, 1, 6]
    line = send_sync(case, rng, first)
    end = send_burst(case, line, first, traffic_signal(rng, 16))
    send_burst(case, end + 56, second, traffic_signal(rng, 16))
    return case


def case_idle(rng):
    case = new_case("idle",
                    "Ports idle with every clock running and CTRL.enable "
                    "set, as in a downlink period. No beat is expected.",
                    1600)
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    return case


def case_reset_port(rng):
    case = new_case("reset_port",
                    "Port 3 is reset while idle before symbol 0 and again "
                    "at RE 45 of symbol 1, each time for 40 rx cycles, the "
                    "minimum of 100 ns. It is absent from symbol 0 and joins "
                    "at symbol 1. After the second reset it is absent from "
                    "the rest of symbol 1 and from symbol 2, and joins at "
                    "symbol 3. Its symbol-start flags come 18 rx cycles "
                    "after the other ports' flags, so that a discarded flag "
                    "never meets the start of the other ports' symbol.")
    offsets = [0, 1, 2, 22, 3, 4, 2, 1]
    case["timeout"] = 100
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    line = send_sync(case, rng, offsets)
    event(case, LEAD_LINES + 44, PORT_RESET + 3, 40)
    for symbol in range(4):
        signal = traffic_signal(rng, 8)
        if symbol == 1:
            # Port 3 sends zeros around the reset, where the last RE that
            # it contributes to depends on the pipeline timing
            for part in signal:
                part[28:60, 12:16] = 0
            event(case, line + offsets[3] + 4 * 45, PORT_RESET + 3, 40)
        send_burst(case, line, offsets, signal)
        line += 440
    case["counts"]["late"] = None
    case["notes"].append(
        "Port 3 sends zero samples for REs 28 to 59 of symbol 1, so the "
        "expected beats do not depend on which RE the reset reaches first. "
        "LATE_COUNT is not checked, since the lockstep may wait for port 3 "
        "before it learns of the reset.")
    return case


def case_reset_core(rng):
    case = new_case("reset_core",
                    "A core reset of 100 core cycles at RE 50 of symbol 0. "
                    "Every port is absent afterwards, discards symbol 1 and "
                    "joins at symbol 2, which is numbered 0 because the "
                    "reset clears the symbol count.")
    offsets = [0, 2, 1, 3, 0, 2, 1, 3]
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    line = send_sync(case, rng, offsets)
    for symbol in range(3):
        send_burst(case, line, offsets, traffic_signal(rng, 8))
        if symbol == 0:
            event(case, line + 4 * 50, CORE_RESET, 100)
        line += 440
    case["check"] = BY_KEY
    case["counts"]["drop"] = None
    case["notes"].append(
        "expect.hex holds the records of symbol 0 up to the last PRB that "
        "can be complete before the reset, then those of symbol 2. Records "
        "of symbol 0 from some PRB on are missing or cut by the reset, "
        "depending on the pipeline timing, so the bench checks records by "
        "key and allows records missing before the reset.")
    return case


def case_backpressure(rng):
    case = new_case("backpressure",
                    "Two symbols of 16 PRBs with m_axis_tready held low for "
                    "40 and 100 core cycles in symbol 0 and for 300 in "
                    "symbol 1.")
    case["prbs"] = 16
    offsets = [0, 2, 1, 3, 0, 2, 1, 3]
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    line = send_sync(case, rng, offsets)
    event(case, line + 4 * 12 * 3, FRAMER_STALL, 40)
    event(case, line + 4 * 12 * 9, FRAMER_STALL, 100)
    end = send_burst(case, line, offsets, traffic_signal(rng, 16))
    line = end + 56
    event(case, line + 4 * 12 * 5, FRAMER_STALL, 300)
    send_burst(case, line, offsets, traffic_signal(rng, 16))
    case["check"] = BY_KEY
    case["counts"]["drop"] = None
    case["notes"].append(
        "Which PRBs the drop rule removes depends on the pipeline timing, "
        "so expect.hex holds every record and the bench checks each record "
        "it receives by its header (symbol, PRB, stream). A PRB is either "
        "received whole or missing whole, and DROP_COUNT must equal the "
        "number of missing PRBs.")
    return case


def case_backlog(rng):
    case = new_case("backlog",
                    "Port 7 pauses for 200 rx cycles after RE 23 of symbol 0. "
                    "The lockstep waits LOCK.timeout = 96 cycles, makes port "
                    "7 absent (late) and drains the other FIFOs at one RE per "
                    "8 cycles. Symbol 1 follows after 8 rx cycles, so its "
                    "RE 0 tap arrives while the update of the RE 128 tap "
                    "runs and is skipped. Port 7 discards symbol 1 and joins "
                    "at symbol 2.")
    case.update(prbs=12, subband_prbs=3, timeout=96, cov_shift=3)
    offsets = [0, 1, 2, 3, 1, 2, 3, 0]
    base_setup(case)
    case["setup"].append((CMD, CMD_COV_CLEAR))
    event(case, 0, CTRL_WRITE, ENABLE | COV_ENABLE)
    line = send_sync(case, rng, offsets)
    signal = traffic_signal(rng, 12, 3)
    for port in range(7):
        send_symbol(case, port, line + offsets[port], signal)
    head = (signal[0][:24], signal[1][:24])
    rest = (signal[0][24:], signal[1][24:])
    send_symbol(case, 7, line + offsets[7], head)
    end7 = send_symbol(case, 7, line + offsets[7] + 96 + 200, rest, ())
    line += 4 * 144 + 8
    signal = traffic_signal(rng, 12, 3)
    for port in range(7):
        send_symbol(case, port, line + offsets[port], signal)
    end7 = send_symbol(case, 7, end7 + 8, signal)
    line = end7 + 8 - 16 - offsets[7]
    rejoin = list(offsets)
    rejoin[7] += 16
    send_burst(case, line, rejoin, traffic_signal(rng, 12, 3))
    case["cov_file"] = True
    return case


def case_late_port(rng):
    case = new_case("late_port",
                    "In symbol 1 port 6 starts 52 rx cycles (130 ns) after "
                    "the others, more than LOCK.timeout = 64 cycles, and "
                    "port 2 starts 12 rx cycles (30 ns) after them. The "
                    "lockstep waits for port 2, starts without port 6 and "
                    "counts it late; port 6 joins again at symbol 2. A "
                    "sym_strobe pulse in symbol 1 makes symbol 2 number 0.")
    offsets = [0, 2, 1, 3, 0, 2, 1, 3]
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    line = send_sync(case, rng, offsets)
    send_burst(case, line, offsets, traffic_signal(rng, 8))
    line += 440
    late = list(offsets)
    late[6] += 52
    late[2] += 12
    send_burst(case, line, late, traffic_signal(rng, 8))
    event(case, line + 200, SYM_STROBE)
    line += 384 + 80
    send_burst(case, line, offsets, traffic_signal(rng, 8))
    return case


def tap_times(case):
    """Nominal taps (symbol, RE, core cycle) of a case as built so far."""
    received = [fhc_model.receive_lines(lines)[0] for lines in case["ports"]]
    result = run_lockstep(case, received, None, 0)
    return [(index, re, time)
            for index, symbol in enumerate(result["symbols"])
            for re, time, skipped in symbol["taps"] if not skipped]


def case_cov(rng):
    case = new_case("cov",
                    "A weak steady user on beam 5, about 2,000 LSB per "
                    "antenna, for three symbols of 24 PRBs in one subband. "
                    "COV.shift k = 8 and a tap every 64 REs give 15 taps. "
                    "Every outer-product entry lies within +-256 LSB, "
                    "where the floor shift alone would hold the positive "
                    "entries at zero. With the dither the entries rise "
                    "towards the outer product, about 60 LSB on the "
                    "diagonal, by 14/256 of it on average.")
    case.update(prbs=24, subband_prbs=24, cov_shift=8, sweeps=0, banks=False,
                jacobi=1)
    offsets = [0, 1, 2, 3, 0, 1, 2, 3]
    base_setup(case)
    case["setup"] += [(CMD, CMD_COV_CLEAR), (JACOBI, case["jacobi"])]
    event(case, 0, CTRL_WRITE, ENABLE | COV_ENABLE)
    line = send_sync(case, rng, offsets)
    for _ in range(3):
        send_burst(case, line, offsets, steady_signal(rng, 24, 2000))
        line += 4 * 288 + 56

    # A pass whose copy takes the tap of RE 128 in symbol 1, and one that
    # starts while the update of the last tap runs and waits for it
    taps = tap_times(case)
    target = next(n for n, tap in enumerate(taps) if tap[:2] == (1, 128))
    time = taps[target][2]
    assert taps[target - 1][2] + UPDATE_END < time - COPY_LEAD
    assert time - COPY_LEAD + COPY_CYCLES < taps[target + 1][2]
    event(case, int((time - COPY_LEAD) / LINE_NS), CMD_WRITE, CMD_JACOBI_START)
    case["copy_skips"] = {taps[target][:2]}
    event(case, int((taps[-1][2] + UPDATE_HOLD) / LINE_NS), CMD_WRITE,
          CMD_JACOBI_START)

    # A swap requested after the last symbol stays pending, so the write of
    # that pass to the shadow basis waits until CTRL.enable falls
    event(case, int((taps[-1][2] + SWAP_DELAY) / LINE_NS), CMD_WRITE,
          CMD_SWAP)
    event(case, int((taps[-1][2] + ENABLE_DELAY) / LINE_NS), CTRL_WRITE,
          COV_ENABLE)
    case["cov_file"] = True
    case["notes"].append(
        "JACOBI selects subband 0 with no sweeps. A CMD.jacobi_start about "
        f"{COPY_LEAD} cycles before the tap of RE 128 of symbol 1 starts a "
        "copy that skips that tap, so TAP_SKIP_COUNT is 1 and cov.hex "
        "leaves the tap out. Another start about "
        f"{UPDATE_HOLD} cycles after the last tap finds its update running, "
        "and the copy waits for it. A CMD.swap after the last symbol stays "
        "pending, so that pass does not write the shadow basis until "
        "CTRL.enable is cleared, which lets the swap take effect. "
        "shadow.hex gives the rows of that pass, the identity columns "
        "ranked by the copied diagonal, in the pair that is shadow after "
        "the swap.")
    return case


def case_mismatch(rng):
    case = new_case("mismatch",
                    "Port 4 sends the symbol-start flag on RE 40 of symbol "
                    "1, leaves the lockstep (mismatch) and joins again at "
                    "symbol 2. Port 2 has a frame bit on a falling edge "
                    "while idle between symbols 0 and 1. Port 5 has a frame "
                    "bit on the falling edge of bit-time 3 of RE 50 of "
                    "symbol 2, so that vector is lost, its later vectors "
                    "move up one RE, and the lockstep makes it absent "
                    "(late) on the last RE.")
    offsets = [0, 2, 1, 3, 0, 2, 1, 3]
    base_setup(case)
    event(case, 0, CTRL_WRITE, ENABLE)
    line = send_sync(case, rng, offsets)
    for symbol in range(3):
        flags = {4: (0, 40)} if symbol == 1 else None
        end = send_burst(case, line, offsets, traffic_signal(rng, 8), flags)
        if symbol == 0:
            fhc_model.place_frame_error(case["ports"][2], end + 20)
        if symbol == 2:
            lines = case["ports"][5]
            lines[line + offsets[5] + 4 * 50 + 1] |= 1 << 16
        line += 440
    return case


def write_subband(case, subband, entries, cleared=False):
    """Window writes of one subband's covariance, bank by bank.

    After CMD.cov_clear only the words that are not zero are written.
    """
    words = fhc_model.cov_words({"entries": [entries] * 8})
    global_words = range(264 * subband, 264 * subband + 264)
    for bank in range(9):
        case["setup"].append((MEM_SEL, bank))
        for g in global_words:
            if fhc_model.word_location(g)[0] != bank:
                continue
            if cleared and words[g] == 0:
                continue
            case["setup"] += [
                (MEM_ADDR, fhc_model.word_location(g)[1]),
                (MEM_WDATA, words[g] & 0xFFFFFFFF),
                (MEM_WDATA + 4, words[g] >> 32),
                (MEM_CMD, MEM_WRITE),
            ]


def case_sweep(rng):
    subband = 5
    case = new_case("sweep",
                    "One Jacobi sweep of subband 5 from a covariance written "
                    "through the memory window: eight users, user 0 "
                    "reaching every antenna with the same power and "
                    "dominating the trace. The full sweep includes every "
                    "pivot pair with p = q mod 4. Ports idle.", 64)
    case["basis"] = False
    entries = correlated_covariance(rng)
    write_subband(case, subband, entries)
    case["setup"] += [(JACOBI, 1 << 8 | 1 << subband),
                      (CMD, CMD_JACOBI_START)]
    case["jacobi"] = 1 << subband
    case["sweep_entries"] = {subband: entries}
    case["notes"].append(
        "The bench waits for IRQ_STATUS.jacobi_done after setup.hex and "
        "reads the shadow pair (memories 19 and 20) through the memory "
        "window. Rows of subbands whose bit is clear in JACOBI.subbands "
        "are not written by the pass and are given as zero.")
    case["notes"].append(
        "work.hex and vectors.hex give the working-matrix and eigenvector "
        "banks after the pass (memories 9 to 16), 128 words per bank in "
        "bank order, with zero in the halves that the word map leaves "
        "unused.")
    return case


def case_sweep_sparse(rng):
    subband = 6
    case = new_case("sweep_sparse",
                    "One Jacobi sweep of subband 6 whose covariance has "
                    "zero rows and columns, so most rotations are skipped. "
                    "Seven antennas carry seven users, and antennas 0 and "
                    "12 form a block whose new diagonal entry saturates. "
                    "Played after the case sweep, without a reset. Ports "
                    "idle.", 64)
    case["basis"] = False
    entries = sparse_covariance(rng)
    case["setup"].append((CMD, CMD_COV_CLEAR))
    write_subband(case, subband, entries, cleared=True)
    case["setup"] += [(JACOBI, 1 << 8 | 1 << subband),
                      (CMD, CMD_JACOBI_START)]
    case["jacobi"] = 1 << subband
    case["sweep_entries"] = {subband: entries}
    case["notes"].append(
        "setup.hex clears the covariance with CMD.cov_clear and then "
        "writes only the words that are not zero. The bench waits for "
        "STATUS bit 18 to fall after the clear. It checks the shadow pair "
        "as in the case sweep, and the words of the working matrix that "
        "hold its diagonal.")
    case["notes"].append(
        "work.hex and vectors.hex give the working-matrix and eigenvector "
        "banks after the pass (memories 9 to 16), 128 words per bank in "
        "bank order, with zero in the halves that the word map leaves "
        "unused.")
    return case


CASES = [case_workload, case_idle, case_reset_port, case_reset_core,
         case_backpressure, case_backlog, case_late_port, case_cov,
         case_sweep, case_mismatch, case_sweep_sparse]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def meta_words(case, outcome):
    result = outcome["result"]
    counts = case["counts"]

    def count(key, value):
        return UNCHECKED if key in counts and counts[key] is None else value

    words = [
        len(outcome["beats"]),
        case["lines"],
        count("drop", 0),
        count("skipped", outcome["skipped"]),
        case["prbs"],
        count("late", result["late"]),
        count("mismatch", result["mismatch"]),
    ]
    words += [outcome["align"][port] << 16 for port in range(8)]
    words.append(case["check"])
    return words


ABOUT_FORMAT = """\
Files

The files are $readmemh hex, one word per line.

  setup.hex    AXI4-Lite writes before traffic: address (3 digits), data
               (8 digits), ending with address fff
  basis.hex    active basis for pair 0 (memories 17 and 18), rows 0 to 255,
               word A then word B, where the case sends traffic
  portN.hex    one line per rx cycle of port N, {frame_rise, data_rise[15:0],
               frame_fall, data_fall[15:0]}
  events.hex   rx-cycle index (8 digits), code (2 digits), argument
               (8 digits), ending with index ffffffff
  expect.hex   expected beats {tuser[1:0], tdest[2:0], tlast, tdata[63:0]};
               a single zero line when no beat is expected
  meta.hex     the words below
  cov.hex      expected covariance words in global order 264 b + m, where
               the case checks the covariance
  shadow.hex   expected shadow-basis rows after the Jacobi pass, as
               basis.hex, where the case runs it; only the rows of the
               subbands set in JACOBI.subbands are written by the pass

Event codes

EVENTS

Meta words (ffffffff: not checked)

  0        number of expected beats
  1        number of lines of each portN.hex
  2        DROP_COUNT
  3        TAP_SKIP_COUNT
  4        CARRIER.prbs
  5        LATE_COUNT
  6        MISMATCH_COUNT
  7 to 14  PORT_ERR 0 to 7
  15       check: 0 beats in order, 1 records by key

The bench loads basis.hex and performs setup.hex with CTRL.enable = 0,
then plays the port files and events from rx cycle 0. The index of a
port reset counts rx cycles of that port, every other index those of
port 0. The first vector of every port is a lone flagged vector, which the
port discards when it joins the lockstep.
"""


def about_text(case, outcome):
    events = "\n".join(f"  {code}  {text}" for code, text in EVENT_NAMES)
    if case.get("sweep_entries"):
        settings = (f"Settings: JACOBI.subbands 0x{case['jacobi']:02x}, "
                    "JACOBI.sweeps 1. setup.hex writes the covariance of "
                    "the subband through the memory window and then sets "
                    "CMD.jacobi_start.")
    else:
        settings = (f"Settings: CARRIER.prbs {case['prbs']}, "
                    f"CARRIER.subband_prbs {case['subband_prbs']}, "
                    f"SCALE.out_shift {case['out_shift']}, "
                    f"COV.shift {case['cov_shift']}, "
                    f"COV.decimation {case['decimation']}, "
                    f"LOCK.timeout {case['timeout']}.")
    parts = [
        f"Case {case['name']}",
        "",
        "Written by model/make_cases.py from the reference model.",
        "",
        textwrap.fill(case["description"], 76),
    ]
    for note in case["notes"]:
        parts += ["", textwrap.fill(note, 76)]
    summary = outcome["result"]
    numbers = [s["number"] for s in summary["symbols"]]
    aborted = [n for n, s in enumerate(summary["symbols"]) if s["aborted"]]
    started = (f"Symbols started: {len(numbers)}, numbered "
               f"{', '.join(map(str, numbers)) or 'none'}")
    if aborted:
        started += (f"; symbol {aborted[0]} in start order, counted from 0, "
                    "is aborted by the core reset")
    started += (f". Expected beats: {len(outcome['beats'])}. Taps: "
                f"{outcome['taps']}, skipped {outcome['skipped']}.")
    parts += ["", textwrap.fill(started, 76), "", textwrap.fill(settings, 76),
              "", ABOUT_FORMAT.replace("EVENTS", events)]
    return "\n".join(parts)


def pack_halves(word):
    """One bank word of 64 bits, zero in a half that the map leaves unused."""
    low, high = (half or 0 for half in word)
    return low | high << 32


def trim(case):
    """Cut the port files after the last vector and event."""
    if case["lines"] is None:
        busy = [n for lines in case["ports"] for n, w in enumerate(lines) if w]
        busy += [line for line, _, _ in case["events"]]
        case["lines"] = max(busy) + TAIL_LINES
    case["ports"] = [lines[:case["lines"]] for lines in case["ports"]]


def write_case(root, case, basis):
    trim(case)
    outcome = expected(case, basis)
    folder = root / case["name"]
    folder.mkdir(parents=True, exist_ok=True)

    setup = []
    for address, value in case["setup"]:
        setup += [f"{address:03x}", f"{value:08x}"]
    setup += ["fff", "00000000"]
    (folder / "setup.hex").write_text("\n".join(setup) + "\n")

    if case["basis"]:
        write_lines(folder / "basis.hex", [w for row in basis for w in row],
                    32)
    for port in range(8):
        write_lines(folder / f"port{port}.hex", case["ports"][port], 9)

    events = []
    for line, code, arg in sorted(case["events"]):
        events += [f"{line:08x}", f"{code:02x}", f"{arg:08x}"]
    events += ["ffffffff", "00", "00000000"]
    (folder / "events.hex").write_text("\n".join(events) + "\n")

    beats = [fhc_model.beat_word(b) for b in outcome["beats"]] or [0]
    write_lines(folder / "expect.hex", beats, 18)
    write_lines(folder / "meta.hex", meta_words(case, outcome), 8)

    if case.get("cov_file"):
        write_lines(folder / "cov.hex", fhc_model.cov_words(outcome["cov"]),
                    16)
    if case["jacobi"]:
        # A pass during traffic copies the covariance that the taps left
        sources = case.get("sweep_entries") or {
            subband: outcome["cov"]["entries"][subband]
            for subband in range(fhc_model.SUBBANDS)
            if case["jacobi"] >> subband & 1}
        rows = [(0, 0)] * fhc_model.BASIS_ROWS
        for subband, entries in sources.items():
            for row, words in fhc_model.jacobi_rows(entries, subband,
                                                    case["sweeps"]).items():
                rows[row] = words
        write_lines(folder / "shadow.hex",
                    [w for row in rows for w in row], 32)
    if case["jacobi"] and case["banks"]:
        subband, entries = next(iter(sources.items()))
        result = jacobi.solve(entries, case["sweeps"])
        for name, banks in (("work.hex", jacobi.matrix_banks(result.matrix)),
                            ("vectors.hex",
                             jacobi.vector_banks(result.vectors))):
            words = [pack_halves(word) for bank in banks for word in bank]
            write_lines(folder / name, words, 16)

    (folder / "about.txt").write_text(about_text(case, outcome))
    return outcome


def write_own_case(case, generator):
    """Write a case beside its own generator and print how it plays."""
    generator = pathlib.Path(generator).resolve()
    cases = generator.parent.parent
    basis = traffic_basis(np.random.default_rng(1))
    outcome = write_case(cases, case, basis)

    name = generator.relative_to(cases.parent.parent).as_posix()
    about = cases / case["name"] / "about.txt"
    about.write_text(about.read_text().replace(
        "Written by model/make_cases.py", f"Written by {name}"))

    result = outcome["result"]
    counts = [[sum(1 for used in s["used"] if used[p] >= 0) for p in range(8)]
              for s in result["symbols"]]
    print(f"{case['name']} beats {len(outcome['beats'])}  "
          f"symbols {[s['number'] for s in result['symbols']]}  "
          f"late {result['late']}  mismatch {result['mismatch']}  "
          f"fill {max(result['fill'])}")
    for number, row in enumerate(counts):
        print(f"  symbol {number}: REs per port {row}")
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent
                        / "tests" / "cases")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    basis = traffic_basis(np.random.default_rng(1))
    for number, build in enumerate(CASES):
        name = build.__name__[len("case_"):]
        if args.cases and name not in args.cases:
            continue
        case = build(np.random.default_rng(100 + number))
        outcome = write_case(args.out, case, basis)
        result = outcome["result"]
        print(f"{name:13s} beats {len(outcome['beats']):5d}  "
              f"symbols {[s['number'] for s in result['symbols']]}  "
              f"late {result['late']}  mismatch {result['mismatch']}  "
              f"taps {outcome['taps']} skipped {outcome['skipped']}  "
              f"fill {max(result['fill'])}")


if __name__ == "__main__":
    main()
