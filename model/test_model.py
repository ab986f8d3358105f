# ============================================================================
# test_model.py
# Self-checks of the reference model arithmetic
# ============================================================================

import math
import random

import numpy as np
import pytest

import fhc_model as model
import lockstep


def random_vector(rng, limit=32768):
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit))
            for _ in range(4)]


# ----------------------------------------------------------------------------
# Port lanes
# ----------------------------------------------------------------------------

def test_bit_time_order_and_frame_lane():
    samples = [(1, 2), (3, 4), (5, 6), (-1, -32768)]
    times = model.vector_bit_times(samples, sof=True)
    assert [d for _, d in times] == [1, 2, 3, 4, 5, 6, 0xFFFF, 0x8000]
    assert [f for f, _ in times] == [1, 1, 0, 0, 0, 0, 0, 0]
    times = model.vector_bit_times(samples, sof=False)
    assert [f for f, _ in times] == [1, 0, 0, 0, 0, 0, 0, 0]


def test_line_word_layout():
    lines = model.vector_lines([(0x1234, 0x5678)] + [(0, 0)] * 3, sof=True)
    assert lines[0] == (1 << 33) | (0x1234 << 17) | (1 << 16) | 0x5678
    assert lines[1:] == [0, 0, 0]


def test_lanes_round_trip():
    rng = random.Random(1)
    lines = [0] * 200
    sent = []
    for n, start in enumerate((3, 7, 11, 40, 44, 101)):
        samples = random_vector(rng)
        model.place_vector(lines, start, samples, n % 3 == 0)
        sent.append((start, samples, int(n % 3 == 0)))
    received, errors = model.receive_lines(lines)
    assert received == sent
    assert errors == 0


def test_alignment_errors():
    rng = random.Random(2)
    lines = [0] * 40
    first = random_vector(rng)
    second = random_vector(rng)
    model.place_vector(lines, 0, first, False)
    model.place_vector(lines, 4, second, False)
    model.place_frame_error(lines, 20)
    lines[1] |= 1 << 16
    received, errors = model.receive_lines(lines)
    assert errors == 2
    assert received == [(4, second, 0)]


# ----------------------------------------------------------------------------
# Basis and weights
# ----------------------------------------------------------------------------

def test_basis_row_layout():
    rng = random.Random(3)
    row = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
           for _ in range(8)]
    words = model.basis_row_words(row)
    for stream, (wi, wq) in enumerate(row):
        word = words[stream // 4]
        low = 24 * (stream % 4)
        assert model.signed(word >> low, 12) == wi
        assert model.signed(word >> (low + 12), 12) == wq
    assert words[0] >> 96 == 0 and words[1] >> 96 == 0
    assert model.basis_row_weights(words) == row


# ----------------------------------------------------------------------------
# Projection, scaling and BFP
# ----------------------------------------------------------------------------

def direct_sum(x, w, antennas):
    # floor of Re and Im of sum(conj(w) x) / 128 per port, then the port sum
    total = 0
    for port in range(len(antennas) // 4):
        acc = 0
        for a in antennas[4 * port:4 * port + 4]:
            acc += w[a].conjugate() * x[a]
        total += complex(math.floor(acc.real / 128),
                         math.floor(acc.imag / 128))
    return total


def test_partial_sums_match_complex_arithmetic():
    rng = np.random.default_rng(4)
    x_i = rng.integers(-32768, 32768, (50, 32))
    x_q = rng.integers(-32768, 32768, (50, 32))
    w_i = rng.integers(-2048, 2048, (32, 8))
    w_q = rng.integers(-2048, 2048, (32, 8))
    sum_i, sum_q = model.stream_sums(x_i, x_q, w_i, w_q)
    for re in range(50):
        x = x_i[re] + 1j * x_q[re]
        for stream in range(8):
            w = w_i[:, stream] + 1j * w_q[:, stream]
            expect = direct_sum(x, w, list(range(32)))
            assert sum_i[re, stream] == expect.real
            assert sum_q[re, stream] == expect.imag


def test_sum_widths_at_full_scale():
    x_i = np.full((1, 32), -32768)
    x_q = np.full((1, 32), -32768)
    w_i = np.full((32, 8), -2048)
    w_q = np.full((32, 8), 2047)
    ps_i, ps_q = model.partial_sums(x_i[:, :4], x_q[:, :4], w_i[:4], w_q[:4])
    assert -(1 << 23) <= ps_i.min() and ps_i.max() < (1 << 23)
    assert -(1 << 23) <= ps_q.min() and ps_q.max() < (1 << 23)
    sum_i, sum_q = model.stream_sums(x_i, x_q, w_i, w_q)
    assert -(1 << 26) <= min(sum_i.min(), sum_q.min())
    assert max(sum_i.max(), sum_q.max()) < (1 << 26)


def test_scale_and_saturation():
    sums = np.array([-(1 << 26), -524289, -524288, -17, 0, 17, 524287, 524288,
                     (1 << 26) - 1])
    values, saturated = model.scale(sums, 4)
    for s, v, f in zip(sums.tolist(), values.tolist(), saturated.tolist()):
        shifted = math.floor(s / 16)
        assert v == min(32767, max(-32768, shifted))
        assert f == (shifted != v)


def test_bfp_exponent_is_smallest_fit():
    rng = random.Random(5)
    for _ in range(500):
        scale_bits = rng.randrange(0, 16)
        values = [rng.randrange(-(1 << scale_bits), 1 << scale_bits)
                  for _ in range(24)]
        e = model.bfp_exponent(values)
        assert all(-256 <= v >> e <= 255 for v in values)
        assert e == 0 or not all(-256 <= v >> (e - 1) <= 255 for v in values)
        mantissas = model.bfp_mantissas(values, e)
        signed = [model.signed(m, 9) for m in mantissas]
        assert signed == [v >> e for v in values]
    assert model.bfp_exponent([-32768, 32767]) == 7


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def test_record_bytes():
    rng = random.Random(6)
    mantissas = [rng.randrange(512) for _ in range(24)]
    data = model.record_bytes(300, 261, 5, 6, mantissas)
    assert len(data) == 32
    header = int.from_bytes(data[0:4], "little")
    assert header & 0x1FF == 261
    assert header >> 9 & 7 == 5
    assert header >> 12 & 0xF == 0
    assert header >> 16 & 0xFF == 300 % 256
    assert header >> 24 == 0
    assert data[4] == 6
    bits = "".join(f"{b:08b}"[::-1] for b in data[5:])
    for n, m in enumerate(mantissas):
        assert int(bits[9 * n:9 * n + 9][::-1], 2) == m


def test_prb_beats():
    rng = np.random.default_rng(7)
    v_i = rng.integers(-32768, 32768, (12, 8))
    v_q = rng.integers(-300, 300, (12, 8))
    saturated = np.zeros((12, 8), dtype=bool)
    saturated[4, 3] = True
    beats = model.prb_beats(9, 0, v_i, v_q, saturated)
    assert len(beats) == 32
    for n, beat in enumerate(beats):
        stream = n // 4
        assert beat.tdest == stream
        assert beat.tlast == int(n % 4 == 3)
        assert beat.tuser & 1 == int(stream == 0)
        assert beat.tuser >> 1 == int(stream == 3)
    record = b"".join(b.tdata.to_bytes(8, "little") for b in beats[8:12])
    field = int.from_bytes(record[5:], "little")
    e = record[4]
    for re in range(12):
        assert model.signed(field >> (18 * re), 9) == v_i[re, 2] >> e
        assert model.signed(field >> (18 * re + 9), 9) == v_q[re, 2] >> e
    later = model.prb_beats(9, 1, v_i, v_q, np.zeros((12, 8), dtype=bool))
    assert all(b.tuser == 0 for b in later)
    word = model.beat_word(beats[3])
    assert word >> 68 == 1 and word >> 65 & 7 == 0 and word >> 64 & 1 == 1


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------

def test_entry_index_and_word_map():
    pairs = model.entry_pairs()
    assert len(pairs) == model.COV_ENTRIES
    assert [model.entry_index(i, j) for i, j in pairs] == list(range(528))
    locations = {model.word_location(g) for g in range(2112)}
    assert len(locations) == 2112
    assert max(address for _, address in locations) < 256
    for g in range(2108):
        assert model.word_location(g)[0] != model.word_location(g + 4)[0]


def test_cov_words_round_trip():
    rng = random.Random(8)
    cov = model.new_covariance()
    for b in range(8):
        cov["entries"][b] = [(rng.randrange(-32768, 32768),
                              rng.randrange(-32768, 32768))
                             for _ in range(528)]
    words = model.cov_words(cov)
    assert len(words) == 2112
    for b in range(8):
        subband = words[264 * b:264 * b + 264]
        assert model.cov_entries(subband) == cov["entries"][b]


def test_lfsr_is_maximal():
    for seed in model.LFSR_SEEDS:
        state = seed
        for step in range(1, 65536):
            state = model.lfsr_step(state)
            if state == seed:
                break
        assert step == 65535


def test_outer_entry_matches_complex_product():
    rng = random.Random(9)
    for _ in range(300):
        t_i = [rng.randrange(-2048, 2048) for _ in range(32)]
        t_q = [rng.randrange(-2048, 2048) for _ in range(32)]
        i, j = sorted(rng.sample(range(32), 2))
        if rng.random() < 0.2:
            i = j
        product = complex(t_i[i], t_q[i]) * complex(t_i[j], -t_q[j])
        expect = (model.saturate(math.floor(product.real / 256), 16),
                  model.saturate(math.floor(product.imag / 256), 16))
        assert model.outer_entry(t_i, t_q, i, j) == expect
    assert model.outer_entry([-2048], [-2048], 0, 0) == (32767, 0)


def test_update_lies_between_entry_and_product():
    rng = np.random.default_rng(10)
    cov = model.new_covariance()
    for shift in (0, 1, 4, 8, 15):
        for _ in range(4):
            x_i = rng.integers(-32768, 32768, 32)
            x_q = rng.integers(-32768, 32768, 32)
            before = list(cov["entries"][2])
            model.cov_update(cov, 2, x_i, x_q, shift)
            t_i = [int(v) >> 4 for v in x_i]
            t_q = [int(v) >> 4 for v in x_q]
            for n, (i, j) in enumerate(model.entry_pairs()):
                p = model.outer_entry(t_i, t_q, i, j)
                for part in range(2):
                    low, high = sorted((before[n][part], p[part]))
                    assert low <= cov["entries"][2][n][part] <= high
    assert all(e == (0, 0) for e in cov["entries"][1])


def test_lanes_draw_in_entry_order():
    cov = model.new_covariance()
    model.cov_update(cov, 0, [0] * 32, [0] * 32, 16)
    lanes = list(model.LFSR_SEEDS)
    for lane in range(2):
        for _ in range(2 * 264):
            lanes[lane] = model.lfsr_step(lanes[lane])
    assert cov["lfsr"] == lanes
    cov = model.new_covariance()
    model.cov_update(cov, 0, [0] * 32, [0] * 32, 4)
    state = model.LFSR_SEEDS[1]
    state = model.lfsr_step(state)
    d_i = state & 15
    state = model.lfsr_step(state)
    d_q = state & 15
    assert cov["entries"][0][1] == (d_i >> 4, d_q >> 4)


def test_dithered_average_converges():
    # A weak steady tap: outer-product diagonal of 100 LSB
    cov = model.new_covariance()
    x_i = [2560] * 32
    x_q = [0] * 32
    target = model.outer_entry([160] * 32, [0] * 32, 0, 0)[0]
    assert target == 100
    assert (target - 0) >> 8 == 0
    history = []
    for _ in range(1500):
        model.cov_update(cov, 0, x_i, x_q, 8)
        history.append(np.mean([e[0] for e in cov["entries"][0]]))
    expect_early = target * (1 - (1 - 2 ** -8) ** 100)
    assert abs(history[99] - expect_early) < 0.1 * expect_early
    assert abs(np.mean(history[-500:]) - target) < 1.5


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

def test_symbol_uses_subband_weights():
    rng = np.random.default_rng(11)
    weights = rng.integers(-2048, 2048, (8, 32, 8, 2))
    basis = model.basis_from_weights(weights)
    x_i = rng.integers(-3000, 3000, (48, 32))
    x_q = rng.integers(-3000, 3000, (48, 32))
    v_i, v_q, saturated = model.symbol_values(x_i, x_q, basis, 2, 5)
    for re in (0, 23, 24, 47):
        subband = re // 24
        for stream in range(8):
            w = (weights[subband, :, stream, 0]
                 + 1j * weights[subband, :, stream, 1])
            s = direct_sum(x_i[re] + 1j * x_q[re], w, list(range(32)))
            expect_i = min(32767, max(-32768, math.floor(s.real / 32)))
            assert v_i[re, stream] == expect_i
    beats = model.symbol_beats(4, x_i, x_q, basis, 2, 5)
    assert len(beats) == 4 * 32
    assert [b.tdata & 0x1FF for b in beats[::32]] == [0, 1, 2, 3]


def test_subband_of():
    assert [model.subband_of(n, 34) for n in (0, 33, 34, 237, 238, 272)] == \
        [0, 0, 1, 6, 7, 7]


# ----------------------------------------------------------------------------
# Lockstep
# ----------------------------------------------------------------------------

def burst(start, res, flags=(0,)):
    return [(start + 10 * r, start + 10 * r + 10, r in flags)
            for r in range(res)]


def scenario(symbol_starts, offsets, res=24, sync=100):
    ports = []
    for port in range(8):
        vectors = [(sync + offsets[port], sync + offsets[port] + 10, True)]
        for start in symbol_starts:
            vectors += burst(start + offsets[port], res)
        ports.append(vectors)
    return ports


def contributed(result):
    return [[sum(1 for used in s["used"] if used[p] >= 0) for p in range(8)]
            for s in result["symbols"]]


def test_ports_join_after_their_first_flag():
    ports = scenario([500, 1000], [0, 1, 2, 3, 4, 5, 6, 7])
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    assert contributed(result) == [[24] * 8, [24] * 8]
    assert [s["number"] for s in result["symbols"]] == [0, 1]
    first = result["symbols"][0]["used"]
    assert all(used == [r + 1] * 8 for r, used in enumerate(first))


def test_late_port_is_absent_for_one_symbol():
    offsets = [0] * 8
    ports = scenario([500, 1000, 1500], offsets)
    ports[5] = [(v[0] + 150 * (1000 <= v[0] < 1400), v[1] +
                 150 * (1000 <= v[0] < 1400), v[2]) for v in ports[5]]
    ports[2] = [(v[0] + 30 * (1000 <= v[0] < 1400), v[1] +
                 30 * (1000 <= v[0] < 1400), v[2]) for v in ports[2]]
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    counts = contributed(result)
    assert counts[1][5] == 0 and counts[1][2] == 24
    assert counts[0] == [24] * 8 and counts[2] == [24] * 8
    assert result["late"] == 1


def test_port_reset_rejoins_at_next_start_but_one():
    offsets = [0, 0, 0, 30, 0, 0, 0, 0]
    ports = scenario([500, 1000, 1500, 2000], offsets)
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)],
                          port_resets=[(3, 620, 720)])
    counts = contributed(result)
    assert [c[3] for c in counts] == [counts[0][3], 0, 24, 24]
    assert 0 < counts[0][3] < 24
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 3)


def test_mismatch_leaves_until_next_symbol():
    ports = scenario([500, 1000], [0] * 8)
    ports[4][1 + 10] = (ports[4][11][0], ports[4][11][1], True)
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    assert contributed(result) == [[24, 24, 24, 24, 10, 24, 24, 24], [24] * 8]
    assert result["mismatch"] == 1


def test_port_ahead_after_reset_rejoins_at_next_start_but_one():
    ports = scenario([500, 940, 1380, 1820], [0] * 8)
    ports[2] = [(v[0] - 30 * (v[0] >= 900), v[1] - 30 * (v[0] >= 900), v[2])
                for v in ports[2]]
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)],
                          port_resets=[(2, 760, 850)])
    counts = contributed(result)
    assert [c[2] for c in counts] == [24, 0, 24, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 2)
    assert result["late"] == 0


def test_mismatch_flag_is_not_waited_for():
    ports = scenario([500, 780, 1060, 1340], [0] * 8)
    del ports[3][1 + 2 * 24 - 1]
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[3] for c in counts] == [24, 23, 0, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 3)
    assert result["mismatch"] == 1 and result["late"] == 0


def test_exemption_ends_lock_timeout_after_the_discard():
    offsets = [0, 0, 0, 0, 0, 20, 0, 0]
    ports = scenario([500, 1000, 1500], offsets)
    ports[5] = [(v[0] + 150 * (1000 <= v[0] < 1400), v[1] +
                 150 * (1000 <= v[0] < 1400), v[2]) for v in ports[5]]
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[5] for c in counts] == [24, 0, 24]
    assert result["late"] == 1


def test_stray_flag_among_ports_rejoins_at_next_symbol():
    starts = [500 + 1240 * n for n in range(6)]
    ports = scenario(starts, [0, 5, 15, 8, 3, 12, 10, 6])
    stray = ports[3][1 + 3 * 24 + 17]
    ports[3][1 + 3 * 24 + 17] = (stray[0], stray[1], True)
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[3] for c in counts] == [24, 24, 24, 17, 24, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 3)
    assert result["mismatch"] == 1 and result["late"] == 0
    assert not any(result["overflow"])


def test_stray_flag_at_last_port_rejoins_at_next_symbol():
    starts = [500 + 1240 * n for n in range(6)]
    lags = [5, 30, 12, 20, 4, 25]
    ports = scenario(starts, [0, 5, 2, 0, 8, 3, 6, 1])
    ports[3] = ports[3][:1] + [vector for start, lag in zip(starts, lags)
                               for vector in burst(start + 8 + lag, 24)]
    stray = ports[3][1 + 3 * 24 + 21]
    ports[3][1 + 3 * 24 + 21] = (stray[0], stray[1], True)
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[3] for c in counts] == [24, 24, 24, 21, 24, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 3)
    assert result["mismatch"] == 1 and result["late"] == 0
    assert not any(result["overflow"])


def test_early_port_after_reset_is_not_timed_out():
    starts = [500 + 1320 * n for n in range(7)]
    ports = scenario(starts, [0, 2, 1, 3, 0, 2, -90, 6], res=12)
    result = lockstep.run(ports, prbs=1, timeout=150, controls=[(10, 1)],
                          port_resets=[(6, starts[3] + 300, starts[3] + 450)])
    counts = contributed(result)
    assert [c[6] for c in counts] == [12, 12, 12, 12, 0, 12, 12]
    assert all(c[p] == 12 for c in counts for p in range(8) if p != 6)
    assert result["late"] == 0 and result["mismatch"] == 0


def test_start_takes_exempt_port_with_flag_at_head():
    starts = [500, 1300, 2100, 2900]
    ports = scenario(starts, [0, 70, 5, 2, 8, 3, 0, 5])
    ports[5] = (ports[5][:1 + 2 * 24] + [(2115, 2125, True)]
                + burst(2135, 24) + burst(2903, 24))
    result = lockstep.run(ports, prbs=2, timeout=150, controls=[(10, 1)],
                          port_resets=[(5, 1700, 1850)])
    assert contributed(result) == [[24] * 8] * 4
    assert result["late"] == 0 and not any(result["overflow"])


def test_early_port_beyond_lock_timeout_is_timed_out():
    starts = [500, 1000, 1500, 2000]
    ports = scenario(starts, [0] * 8)
    ports[2] = [(v[0] - 72 * (1000 <= v[0] < 1400),
                 v[1] - 72 * (1000 <= v[0] < 1400), v[2]) for v in ports[2]]
    result = lockstep.run(ports, prbs=2, timeout=64, controls=[(10, 1)],
                          port_resets=[(2, 780, 900)])
    counts = contributed(result)
    assert [c[2] for c in counts] == [24, 0, 0, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 2)
    assert result["late"] == 1 and result["mismatch"] == 0


def same_vectors(result):
    """Every RE of every symbol takes the same vector index at every port."""
    return all(len({vid for vid in used if vid >= 0}) <= 1
               for s in result["symbols"] for used in s["used"])


def test_exemption_ends_as_long_after_the_discard_as_the_last_start():
    starts = [500 + 145 * n for n in range(8)]
    ports = scenario(starts, [0, 0, 15, 0, 0, 0, 0, 0], res=12)
    result = lockstep.run(ports, prbs=1, timeout=150, controls=[(10, 1)],
                          port_resets=[(2, starts[3] + 20, starts[3] + 120)])
    counts = contributed(result)
    assert [c[2] for c in counts] == [12, 12, 12, 0, 0, 12, 12, 12]
    assert all(c[p] == 12 for c in counts for p in range(8) if p != 2)
    assert same_vectors(result)
    assert result["late"] == 0 and not any(result["overflow"])


def test_exempt_port_left_out_by_a_start_is_late_for_it():
    starts = [500 + 270 * n for n in range(7)]
    ports = scenario(starts, [0, 1, 0, 15, 1, 0, 1, 0])
    stray = ports[3][1 + 3 * 24 + 16]
    ports[3][1 + 3 * 24 + 16] = (stray[0], stray[1], True)
    result = lockstep.run(ports, prbs=2, timeout=150, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[3] for c in counts] == [24, 24, 24, 16, 0, 24, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 3)
    assert same_vectors(result)
    assert result["mismatch"] == 1 and result["late"] == 1
    assert not any(result["overflow"])


def test_lone_flag_after_reset_then_flag_after_start_is_late():
    starts = [500, 1300, 2100, 2900]
    ports = scenario(starts, [0, 70, 5, 2, 8, 3, 0, 5])
    ports[5] = (ports[5][:1 + 2 * 24] + [(2115, 2125, True)]
                + burst(2190, 24) + burst(2903, 24))
    result = lockstep.run(ports, prbs=2, timeout=150, controls=[(10, 1)],
                          port_resets=[(5, 1700, 1850)])
    counts = contributed(result)
    assert [c[5] for c in counts] == [24, 24, 0, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 5)
    assert result["late"] == 1 and not any(result["overflow"])


def test_left_out_port_flag_beyond_lock_timeout_is_not_late():
    starts = [500, 770, 1040, 1310, 1810, 2080, 2350]
    ports = scenario(starts, [0, 1, 0, 1, 0, 1, -60, 0])
    result = lockstep.run(ports, prbs=2, timeout=100, controls=[(10, 1)],
                          port_resets=[(6, 1600, 1700)])
    counts = contributed(result)
    assert [c[6] for c in counts] == [24, 24, 24, 24, 0, 24, 24]
    assert all(c[p] == 24 for c in counts for p in range(8) if p != 6)
    assert same_vectors(result)
    assert result["late"] == 0 and not any(result["overflow"])


def test_left_out_port_flag_beyond_half_the_start_spacing_is_not_late():
    starts = [500 + 143 * n for n in range(10)]
    ports = scenario(starts, [0, 1, 0, 1, 0, 0, -46, 0], res=12)
    reset = starts[3] - 46 + 5
    result = lockstep.run(ports, prbs=1, timeout=150, controls=[(10, 1)],
                          port_resets=[(6, reset, reset + 105)])
    counts = contributed(result)
    assert [c[6] for c in counts[:2]] == [12, 12] and 0 < counts[2][6] < 12
    assert [c[6] for c in counts[3:]] == [0, 0, 12, 12, 12, 12, 12]
    assert all(c[p] == 12 for c in counts for p in range(8) if p != 6)
    assert same_vectors(result)
    assert result["late"] == 0 and not any(result["overflow"])


def test_lagging_port_left_out_after_a_stray_flag_is_late():
    starts = [500 + 248 * n for n in range(8)]
    ports = scenario(starts, [0, 1, 0, 2, 94, 1, 0, 1], res=12)
    stray = ports[4][1 + 3 * 12 + 10]
    ports[4][1 + 3 * 12 + 10] = (stray[0], stray[1], True)
    result = lockstep.run(ports, prbs=1, timeout=121, controls=[(10, 1)])
    counts = contributed(result)
    assert [c[4] for c in counts] == [12, 12, 12, 10, 0, 12, 12, 12]
    assert all(c[p] == 12 for c in counts for p in range(8) if p != 4)
    assert same_vectors(result)
    assert result["mismatch"] == 1 and result["late"] == 1
    assert not any(result["overflow"])


def test_lagging_port_after_a_core_reset_is_waited_for():
    starts = [600 + 200 * n for n in range(6)]
    ports = scenario(starts, [0, 61, 0, 1, 2, 0, 1, 0], res=12)
    result = lockstep.run(ports, prbs=1, timeout=150, controls=[(10, 1)],
                          core_resets=[(300, 400)])
    assert contributed(result) == [[12] * 8] * 5
    assert same_vectors(result)
    assert result["late"] == 0


def test_lagging_port_after_enable_returns_is_waited_for():
    starts = [500 + 220 * n for n in range(12)]
    ports = scenario(starts, [1, 0, 2, 0, 1, 0, 1, 87], res=12)
    controls = [(10, 1), (starts[4] + 180, 0), (starts[6] + 150, 1)]
    result = lockstep.run(ports, prbs=1, timeout=150, controls=controls)
    counts = contributed(result)
    assert len(counts) == 9
    assert counts[:4] == [[12] * 8] * 4 and counts[5:] == [[12] * 8] * 4
    assert result["late"] == 0 and result["mismatch"] == 0


def test_disabled_lockstep_starts_nothing():
    ports = scenario([500], [0] * 8)
    result = lockstep.run(ports, prbs=2, timeout=64)
    assert result["symbols"] == []


# ----------------------------------------------------------------------------
# Jacobi output rows
# ----------------------------------------------------------------------------

def test_jacobi_rows_format():
    rng = np.random.default_rng(12)
    x = rng.standard_normal((32, 64)) + 1j * rng.standard_normal((32, 64))
    matrix = 40 * (x @ x.conj().T) / 64
    entries = [(int(round(matrix[i, j].real)), int(round(matrix[i, j].imag)))
               for i, j in model.entry_pairs()]
    rows = model.jacobi_rows(entries, 3, 1)
    assert sorted(rows) == list(range(96, 128))
    for words in rows.values():
        assert words[0] >> 96 == 0 and words[1] >> 96 == 0
    norm = sum(abs(complex(*model.basis_row_weights(rows[96 + k])[0])) ** 2
               for k in range(32))
    assert norm == pytest.approx(2048 ** 2, rel=0.02)
