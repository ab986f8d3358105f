# ============================================================================
# fhc_model.py
# Bit-accurate reference model of the fronthaul compressor
# ============================================================================

"""Bit-accurate model of the sample path, records, covariance and basis.

Vectors are lists of four (I, Q) pairs of 16-bit integers, antenna 0 first.
Antenna arrays are numpy int64 arrays with the array antenna (0 to 31) as
the last axis. A basis is a list of 256 rows, each a pair (word A, word B)
of 128-bit integers.
"""

from collections import namedtuple

import numpy as np

import jacobi

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PORTS           = 8
PORT_ANTENNAS   = 4
ANTENNAS        = 32
STREAMS         = 8
SUBBANDS        = 8
PRB_RES         = 12
PARTIAL_SHIFT   = 7
BASIS_ROWS      = 256
COV_ENTRIES     = 528
COV_WORDS       = 264
COV_BANKS       = 9
TAP_SHIFT       = 4
OUTER_SHIFT     = 8
LFSR_SEEDS      = (0xACE1, 0x1D0F)
LFSR_TAPS       = 0xB400


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """Clamp an integer to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# ----------------------------------------------------------------------------
# Port lanes
# ----------------------------------------------------------------------------

def vector_bit_times(samples, sof):
    """The 8 bit-times of a vector as (frame, data) pairs."""
    bit_times = []
    for antenna in range(PORT_ANTENNAS):
        for part in range(2):
            time = 2 * antenna + part
            frame = 1 if time == 0 else int(bool(sof)) if time == 1 else 0
            bit_times.append((frame, samples[antenna][part] & 0xFFFF))
    return bit_times


def line_word(rise, fall):
    """One rx cycle as the 34-bit word {frame_rise, data_rise, frame_fall,
    data_fall}."""
    return rise[0] << 33 | rise[1] << 17 | fall[0] << 16 | fall[1]


def line_edges(word):
    """The (frame, data) bit-times of a line's rising and falling edge."""
    rise = (word >> 33 & 1, word >> 17 & 0xFFFF)
    fall = (word >> 16 & 1, word & 0xFFFF)
    return rise, fall


def vector_lines(samples, sof):
    """The four rx-cycle words that carry one vector."""
    times = vector_bit_times(samples, sof)
    return [line_word(times[2 * n], times[2 * n + 1]) for n in range(4)]


def place_vector(lines, start, samples, sof):
    """Write a vector into a port's line list from rx cycle start on."""
    for n, word in enumerate(vector_lines(samples, sof)):
        assert lines[start + n] == 0, "vectors overlap"
        lines[start + n] = word


def place_frame_error(lines, cycle):
    """Set the frame bit on the falling edge of an idle rx cycle."""
    assert lines[cycle] == 0, "alignment error placed on a busy cycle"
    lines[cycle] = 1 << 16


def receive_lines(lines):
    """Receiver of the lanes: returns (vectors, alignment errors).

    Each vector is (first rx cycle, samples, sof). A frame bit on a
    rising edge always starts a vector, and one that cuts the current
    vector short also counts an error.
    """
    vectors = []
    errors = 0
    time = None
    bits = []
    start = 0
    sof = 0
    for cycle, word in enumerate(lines):
        for edge, (frame, data) in enumerate(line_edges(word)):
            if time is None:
                if frame and edge == 0:
                    time, bits, start = 0, [data], cycle
                elif frame:
                    errors += 1
                continue
            time += 1
            if time == 1:
                sof = frame
            elif frame:
                errors += 1
                time = None
                if edge == 0:
                    time, bits, start = 0, [data], cycle
                continue
            bits.append(data)
            if time == 7:
                samples = [(signed(bits[2 * a], 16),
                            signed(bits[2 * a + 1], 16))
                           for a in range(PORT_ANTENNAS)]
                vectors.append((start, samples, sof))
                time = None
    return vectors, errors


# ----------------------------------------------------------------------------
# Basis and weights
# ----------------------------------------------------------------------------

def pack_weight(weight):
    """A complex 12-bit weight (I, Q) as its 24-bit field, I low."""
    return (weight[0] & 0xFFF) | (weight[1] & 0xFFF) << 12


def unpack_weight(field):
    """The (I, Q) weight of a 24-bit field."""
    return signed(field, 12), signed(field >> 12, 12)


def basis_row_words(row):
    """Macro A and B words of a basis row from its 8 stream weights."""
    words = [0, 0]
    for stream, weight in enumerate(row):
        words[stream // 4] |= pack_weight(weight) << (24 * (stream % 4))
    return tuple(words)


def basis_row_weights(words):
    """The 8 stream weights of a basis row (word A, word B)."""
    return [unpack_weight(words[stream // 4] >> (24 * (stream % 4)))
            for stream in range(STREAMS)]


def basis_from_weights(weights):
    """Basis rows from an array [subband, antenna, stream, 2] of weights."""
    rows = []
    for subband in range(SUBBANDS):
        for antenna in range(ANTENNAS):
            row = [tuple(int(v) for v in weights[subband, antenna, stream])
                   for stream in range(STREAMS)]
            rows.append(basis_row_words(row))
    return rows


def subband_weights(basis, subband):
    """Weights of one subband as int64 arrays (w_i, w_q) [antenna, stream]."""
    w_i = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    w_q = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    for antenna in range(ANTENNAS):
        row = basis_row_weights(basis[32 * subband + antenna])
        for stream, (wi, wq) in enumerate(row):
            w_i[antenna, stream] = wi
            w_q[antenna, stream] = wq
    return w_i, w_q


# ----------------------------------------------------------------------------
# Projection and sums
# ----------------------------------------------------------------------------

def partial_sums(x_i, x_q, w_i, w_q):
    """One port's partial sums ps_i, ps_q [..., stream] from its 4 antennas."""
    real = x_i @ w_i + x_q @ w_q
    imag = x_q @ w_i - x_i @ w_q
    return real >> PARTIAL_SHIFT, imag >> PARTIAL_SHIFT


def stream_sums(x_i, x_q, w_i, w_q):
    """Sums of the eight ports' partial sums [..., stream], 27 bits."""
    sum_i = 0
    sum_q = 0
    for port in range(PORTS):
        lanes = slice(PORT_ANTENNAS * port, PORT_ANTENNAS * (port + 1))
        ps_i, ps_q = partial_sums(x_i[..., lanes], x_q[..., lanes],
                                  w_i[lanes], w_q[lanes])
        sum_i = sum_i + ps_i
        sum_q = sum_q + ps_q
    return sum_i, sum_q


def scale(sums, out_shift):
    """Scaled 16-bit values and the saturation flags of an array of sums."""
    shifted = np.asarray(sums, dtype=np.int64) >> out_shift
    values = np.clip(shifted, -32768, 32767)
    return values, values != shifted


# ----------------------------------------------------------------------------
# Block floating point and records
# ----------------------------------------------------------------------------

Beat = namedtuple("Beat", "tdata tlast tdest tuser")


def bfp_exponent(values):
    """Smallest exponent 0 to 7 that fits every value in 9 bits."""
    for exponent in range(8):
        if all(-256 <= (int(v) >> exponent) <= 255 for v in values):
            return exponent
    raise ValueError("value outside 16 bits")


def bfp_mantissas(values, exponent):
    """The 9-bit two's complement mantissas of the values."""
    return [(int(v) >> exponent) & 0x1FF for v in values]


def record_header(symbol, prb, stream):
    """The 32-bit record header."""
    return (prb & 0x1FF) | (stream & 7) << 9 | (symbol & 0xFF) << 16


def record_bytes(symbol, prb, stream, exponent, mantissas):
    """The 32 bytes of a record."""
    field = 0
    for n, mantissa in enumerate(mantissas):
        field |= (mantissa & 0x1FF) << (9 * n)
    value = record_header(symbol, prb, stream) | exponent << 32 | field << 40
    return value.to_bytes(32, "little")


def record_beats(symbol, prb, stream, values, saturated):
    """The 4 beats of the record of one stream of one PRB.

    values holds the 24 scaled values in mantissa order (RE r's I at 2r,
    its Q at 2r + 1).
    """
    exponent = bfp_exponent(values)
    data = record_bytes(symbol, prb, stream, exponent,
                        bfp_mantissas(values, exponent))
    user = int(prb == 0 and stream == 0) | int(bool(saturated)) << 1
    return [Beat(int.from_bytes(data[8 * n:8 * n + 8], "little"), int(n == 3),
                 stream, user) for n in range(4)]


def beat_word(beat):
    """A beat as the 70-bit word {tuser, tdest, tlast, tdata}."""
    return beat.tuser << 68 | beat.tdest << 65 | beat.tlast << 64 | beat.tdata


def prb_beats(symbol, prb, v_i, v_q, saturated):
    """The 32 beats of one PRB from its values [RE, stream] (12 REs)."""
    beats = []
    for stream in range(STREAMS):
        values = []
        for re in range(PRB_RES):
            values += [int(v_i[re, stream]), int(v_q[re, stream])]
        beats += record_beats(symbol, prb, stream, values,
                              bool(saturated[:, stream].any()))
    return beats


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

def subband_of(prb, subband_prbs):
    """The subband of a PRB."""
    return min(prb // subband_prbs, SUBBANDS - 1)


def symbol_values(x_i, x_q, basis, subband_prbs, out_shift):
    """Scaled values and saturation flags [RE, stream] of a symbol.

    x_i and x_q are [RE, antenna], with zeros for ports that did not
    contribute.
    """
    res = x_i.shape[0]
    v_i = np.zeros((res, STREAMS), dtype=np.int64)
    v_q = np.zeros((res, STREAMS), dtype=np.int64)
    saturated = np.zeros((res, STREAMS), dtype=bool)
    for subband in range(SUBBANDS):
        rows = [re for re in range(res)
                if subband_of(re // PRB_RES, subband_prbs) == subband]
        if not rows:
            continue
        w_i, w_q = subband_weights(basis, subband)
        sum_i, sum_q = stream_sums(x_i[rows], x_q[rows], w_i, w_q)
        v_i[rows], sat_i = scale(sum_i, out_shift)
        v_q[rows], sat_q = scale(sum_q, out_shift)
        saturated[rows] = sat_i | sat_q
    return v_i, v_q, saturated


def symbol_beats(number, x_i, x_q, basis, subband_prbs, out_shift):
    """Every beat of a symbol, PRB by PRB."""
    v_i, v_q, saturated = symbol_values(x_i, x_q, basis, subband_prbs,
                                        out_shift)
    beats = []
    for prb in range(x_i.shape[0] // PRB_RES):
        res = slice(PRB_RES * prb, PRB_RES * (prb + 1))
        beats += prb_beats(number, prb, v_i[res], v_q[res], saturated[res])
    return beats


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------

def entry_index(i, j):
    """Index of entry (i, j), i <= j, of the upper triangle."""
    return 32 * i - i * (i - 1) // 2 + (j - i)


def entry_pairs():
    """The (i, j) of every entry in index order."""
    return [(i, j) for i in range(ANTENNAS) for j in range(i, ANTENNAS)]


def is_tap(re, decimation):
    """Whether RE re of a symbol is tapped at COV.decimation."""
    return re % (1 << (6 + decimation)) == 0


def lfsr_step(state):
    """One step of the 16-bit Galois dither LFSR."""
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def new_covariance():
    """Zero covariance of every subband and the LFSRs at their seeds."""
    return {"entries": [[(0, 0)] * COV_ENTRIES for _ in range(SUBBANDS)],
            "lfsr": list(LFSR_SEEDS)}


def outer_entry(t_i, t_q, i, j):
    """Outer-product entry (P_i, P_q) of a reduced tap for entry (i, j)."""
    real = (t_i[i] * t_i[j] + t_q[i] * t_q[j]) >> OUTER_SHIFT
    imag = (t_q[i] * t_i[j] - t_i[i] * t_q[j]) >> OUTER_SHIFT
    return saturate(real, 16), saturate(imag, 16)


def cov_update(cov, subband, x_i, x_q, shift):
    """Apply one tap (32 samples of I and Q) to a subband, in place."""
    t_i = [int(v) >> TAP_SHIFT for v in x_i]
    t_q = [int(v) >> TAP_SHIFT for v in x_q]
    entries = cov["entries"][subband]
    lfsr = cov["lfsr"]
    mask = (1 << shift) - 1
    for index, (i, j) in enumerate(entry_pairs()):
        lane = index & 1
        lfsr[lane] = lfsr_step(lfsr[lane])
        d_i = lfsr[lane] & mask
        lfsr[lane] = lfsr_step(lfsr[lane])
        d_q = lfsr[lane] & mask
        p_i, p_q = outer_entry(t_i, t_q, i, j)
        r_i, r_q = entries[index]
        r_i += (p_i - r_i + d_i) >> shift
        r_q += (p_q - r_q + d_q) >> shift
        entries[index] = (r_i, r_q)


def pack_entry(entry):
    """An entry as 32 bits, I in the low half."""
    return (entry[0] & 0xFFFF) | (entry[1] & 0xFFFF) << 16


def cov_words(cov):
    """The 2112 covariance words in global order G = 264 b + m."""
    words = []
    for entries in cov["entries"]:
        for m in range(COV_WORDS):
            words.append(pack_entry(entries[2 * m])
                         | pack_entry(entries[2 * m + 1]) << 32)
    return words


def cov_entries(words):
    """The 528 entries of one subband from its 264 words."""
    entries = []
    for word in words:
        for half in range(2):
            value = word >> (32 * half)
            entries.append((signed(value, 16), signed(value >> 16, 16)))
    return entries


def word_location(global_word):
    """Bank and address of a global covariance word."""
    return global_word % COV_BANKS, global_word // COV_BANKS


# ----------------------------------------------------------------------------
# Jacobi pass
# ----------------------------------------------------------------------------

def jacobi_rows(entries, subband, sweeps):
    """Shadow-basis rows {row: (word A, word B)} of one subband's pass."""
    result = jacobi.solve(entries, sweeps)
    return {row: (word_a, word_b)
            for row, word_a, word_b in jacobi.basis_rows(result.columns,
                                                         subband)}
