# ============================================================================
# jacobi.py
# Bit-accurate model of the Jacobi eigen-solver arithmetic
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SIZE         = 32
ENTRIES      = 528
MICRO        = 16          # CORDIC micro-rotations per vectoring or rotation
GUARD        = 2           # fraction bits below the 16-bit entry LSB
GAIN_SHIFT   = 20
GAIN_INV     = 636751      # round(2^20 / K), K = prod sqrt(1 + 2^-2i), i < 16
TRACE_LIMIT  = 16384
UNITY        = 16384       # eigenvector Q1.14

# atan(2^-i) in units of pi / 2^22
ATAN = [
    1048576, 619011, 327068, 166025, 83335, 41708, 20859, 10430,
    5215,    2608,   1304,   652,    326,   163,   81,    41,
]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_round(value, i):
    # Micro-rotation term: the shifted operand plus the last bit shifted out
    if i == 0:
        return value
    return (value >> i) + ((value >> (i - 1)) & 1)


def micro(x, y, i, d):
    # d = +1 turns (x, y) counter-clockwise by atan(2^-i), d = -1 clockwise
    tx = shift_round(y, i)
    ty = shift_round(x, i)
    if d > 0:
        return x - tx, y + ty
    return x + tx, y - ty


def gain(value, extra=0):
    shift = GAIN_SHIFT + extra
    return (value * GAIN_INV + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Storage maps
# ----------------------------------------------------------------------------

def entry_index(i, j):
    return 32 * i - i * (i - 1) // 2 + (j - i)


def position(i, j):
    # Bank, word address and half (0: bits 31:0) of element (i, j)
    return (i + j) & 3, (i << 2) | (j >> 3), (j >> 2) & 1


def pivots():
    return [(p, q) for p in range(SIZE - 1) for q in range(p + 1, SIZE)]


# ----------------------------------------------------------------------------
# Angle computation
# ----------------------------------------------------------------------------

@dataclass
class Angles:
    skip: bool
    fold: int = 0
    phase_dirs: list = field(default_factory=list)
    r: int = 0
    u: int = 0
    v: int = 0
    psi: int = 0
    theta_dirs: list = field(default_factory=list)
    rho: int = 0
    app: int = 0
    aqq: int = 0


def vectoring(x, y):
    dirs = []
    angle = 0
    for i in range(MICRO):
        d = -1 if y >= 0 else 1
        x, y = micro(x, y, i, d)
        angle -= d * ATAN[i]
        dirs.append(d)
    return x, angle, dirs


def angles(a, b, zi, zq):
    if zi == 0 and zq == 0:
        return Angles(skip=True, app=a, aqq=b)

    # phase of z folded into the right half-plane
    fold = 1 if zi < 0 else 0
    if fold:
        zi, zq = -zi, -zq
    mag, _, phase_dirs = vectoring(zi << GUARD, zq << GUARD)
    r = gain(mag)
    t = -r if fold else r

    # double angle of the real 2x2 problem
    diff = b - a
    if diff >= 0:
        u, v = diff << GUARD, 2 * t
    else:
        u, v = (-diff) << GUARD, -2 * t
    mag, psi, _ = vectoring(u, v)
    rho = gain(mag)

    # theta = psi / 2 as micro-rotation directions
    theta_dirs = []
    z = psi
    for i in range(MICRO):
        c = 1 if z >= 0 else -1
        z -= c * 2 * ATAN[i]
        theta_dirs.append(c)

    # new diagonal
    total = (a + b) << GUARD
    low = (total - rho + (1 << GUARD)) >> (GUARD + 1)
    high = a + b - low
    app, aqq = (low, high) if diff >= 0 else (high, low)
    app = sat(app, 16)
    aqq = sat(aqq, 16)

    return Angles(False, fold, phase_dirs, r, u, v, psi, theta_dirs, rho,
                  app, aqq)


# ----------------------------------------------------------------------------
# Rotation of one element pair
# ----------------------------------------------------------------------------

def rotate_pair(x, y, ang, phase_sign=1, q_sign=1):
    # x, y: (I, Q) of the p-side and q-side elements as stored
    xi, xq = x[0] << GUARD, x[1] << GUARD
    yi, yq = y[0] << GUARD, y[1] << GUARD

    # q element turned by -phi (+phi with phase_sign = -1)
    for i, d in enumerate(ang.phase_dirs):
        yi, yq = micro(yi, yq, i, d * phase_sign)
    wi = gain(yi)
    wq = gain(yq)

    # Givens rotation by theta on the I pair and by +-theta on the Q pair
    for i, c in enumerate(ang.theta_dirs):
        xi, wi = micro(xi, wi, i, c)
        xq, wq = micro(xq, wq, i, c * q_sign)

    out_x = (sat(gain(xi, GUARD), 16), sat(gain(xq, GUARD), 16))
    out_y = (sat(gain(wi, GUARD), 16), sat(gain(wq, GUARD), 16))
    return out_x, out_y


# ----------------------------------------------------------------------------
# Copy, sweeps, sort and output
# ----------------------------------------------------------------------------

@dataclass
class Result:
    shift: int
    trace: int
    eigenvalues: list
    order: list
    vectors: list
    columns: list
    matrix: dict
    skipped: int
    log: list


def as_pair(value):
    if isinstance(value, complex):
        return int(value.real), int(value.imag)
    return int(value[0]), int(value[1])


def copy(entries):
    cells = [as_pair(v) for v in entries]
    assert len(cells) == ENTRIES
    trace = sum(cells[entry_index(i, i)][0] for i in range(SIZE))
    shift = 7
    for s in range(8):
        if (trace >> s) < TRACE_LIMIT:
            shift = s
            break
    matrix = {}
    for i in range(SIZE):
        for j in range(i, SIZE):
            ci, cq = cells[entry_index(i, j)]
            matrix[(i, j)] = (ci >> shift, cq >> shift)
    return trace, shift, matrix


def rotate(matrix, vectors, p, q, ang):
    for k in range(SIZE):
        if k == p or k == q:
            continue
        if k < p:
            xk, yk, phase_sign, q_sign = (k, p), (k, q), 1, 1
        elif k < q:
            xk, yk, phase_sign, q_sign = (p, k), (k, q), 1, -1
        else:
            xk, yk, phase_sign, q_sign = (p, k), (q, k), -1, 1
        matrix[xk], matrix[yk] = rotate_pair(matrix[xk], matrix[yk], ang,
                                             phase_sign, q_sign)
    for k in range(SIZE):
        vectors[k][p], vectors[k][q] = rotate_pair(vectors[k][p],
                                                   vectors[k][q], ang)
    matrix[(p, p)] = (ang.app, 0)
    matrix[(q, q)] = (ang.aqq, 0)
    matrix[(p, q)] = (0, 0)


def sort_order(diagonal):
    # Descending, ties to the lower index
    return sorted(range(SIZE), key=lambda i: (-diagonal[i], i))


def round12(e):
    return sat((e + 4) >> 3, 12)


def solve(entries, sweeps, keep_log=False):
    trace, shift, matrix = copy(entries)
    vectors = [[(UNITY if k == j else 0, 0) for j in range(SIZE)]
               for k in range(SIZE)]
    log = []
    skipped = 0
    for _ in range(sweeps):
        for p, q in pivots():
            a = matrix[(p, p)][0]
            b = matrix[(q, q)][0]
            zi, zq = matrix[(p, q)]
            ang = angles(a, b, zi, zq)
            if keep_log:
                log.append((p, q, a, b, zi, zq, ang))
            if ang.skip:
                skipped += 1
                continue
            rotate(matrix, vectors, p, q, ang)
    diagonal = [matrix[(i, i)][0] for i in range(SIZE)]
    order = sort_order(diagonal)
    columns = [[(round12(vectors[k][c][0]), round12(vectors[k][c][1]))
                for c in order[:8]] for k in range(SIZE)]
    return Result(shift, trace, diagonal, order, vectors, columns, matrix,
                  skipped, log)


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

def pack(low, high):
    word = 0
    for half, (vi, vq) in enumerate((low, high)):
        word |= ((vi & 0xFFFF) | (vq & 0xFFFF) << 16) << (32 * half)
    return word


def bank_image(element, upper_only):
    # Four banks of 128 words, None where the half is unused
    banks = [[[None, None] for _ in range(128)] for _ in range(4)]
    for i in range(SIZE):
        for j in range(SIZE):
            if upper_only and j < i:
                continue
            bank, address, half = position(i, j)
            vi, vq = element(i, j)
            banks[bank][address][half] = (vi & 0xFFFF) | (vq & 0xFFFF) << 16
    return banks


def matrix_banks(matrix):
    return bank_image(lambda i, j: matrix[(i, j)], True)


def vector_banks(vectors):
    return bank_image(lambda k, j: vectors[k][j], False)


def basis_rows(columns, subband):
    # Shadow basis rows 32 b + k: streams 0-3 in word a, 4-7 in word b
    rows = []
    for k in range(SIZE):
        words = [0, 0]
        for stream in range(8):
            wi, wq = columns[k][stream]
            weight = (wi & 0xFFF) | (wq & 0xFFF) << 12
            words[stream >> 2] |= weight << (24 * (stream & 3))
        rows.append((32 * subband + k, words[0], words[1]))
    return rows
