import math

import numpy as np

BLOCK_ROWS = 22
FACTOR_ROWS = 4
MAX_CODES = 16
SIGMA2_MIN = 32
SIGMA2_MAX = 32767

U_MAX = 32256                # beta >= 1/64
QPSK_GAIN = 46341            # round(2^18 a/4), a = 1/sqrt(2)
QAM16_GAIN = 20724           # round(2^18 a/4), a = 1/sqrt(10)
QAM16_THRESHOLD = 41449      # round(2^16 2a), a = 1/sqrt(10)
LLR_LIMIT = 15

MODULATION_QPSK = 0
MODULATION_QAM16 = 1


# ROUNDING AND SATURATION

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Flags:
    def __init__(self):
        self.saturated = False


def saturate16(value, flags):
    clipped = np.clip(value, -32768, 32767)
    if flags is not None and np.any(clipped != value):
        flags.saturated = True
    return clipped


def write_back(acc, shift, flags, bits=16):
    value = round_shift(np.asarray(acc, dtype=np.int64), shift)
    if bits == 16:
        return saturate16(value, flags)
    limit = 1 << (bits - 1)
    clipped = np.clip(value, -limit, limit - 1)
    if flags is not None and np.any(clipped != value):
        flags.saturated = True
    return clipped


def write_back_complex(acc, shift, flags, bits=16):
    return (write_back(acc[0], shift, flags, bits), write_back(acc[1], shift, flags, bits))


# COMPLEX INTEGER HELPERS

def zeros(shape):
    return (np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))


def conj(a):
    return (a[0], -a[1])


def transpose(a):
    return (a[0].T.copy(), a[1].T.copy())


def hermitian_transpose(a):
    return (a[0].T.copy(), -a[1].T.copy())


def matmul(a, b):
    re = a[0] @ b[0] - a[1] @ b[1]
    im = a[0] @ b[1] + a[1] @ b[0]
    return (re, im)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def shift_left(a, shift):
    return (a[0] << shift, a[1] << shift)


def lower(a):
    return (np.tril(a[0]), np.tril(a[1]))


def expand_hermitian(a):
    """Full matrix from a stored lower triangle; the diagonal is used as stored."""
    strict = np.tril(np.ones(a[0].shape, dtype=bool), -1)
    re = np.where(strict, a[0], a[0].T)
    im = np.where(strict, a[1], -a[1].T)
    diagonal = np.eye(a[0].shape[0], dtype=bool)
    re = np.where(diagonal, a[0], re)
    im = np.where(diagonal, a[1], im)
    return (re, im)


# SLOT EXPONENTS

def clamp_sigma2(field):
    return min(max(field, SIGMA2_MIN), SIGMA2_MAX)


def slot_exponent(sigma2):
    return 15 - (sigma2.bit_length() - 1)


def half_exponent(exponent):
    return (exponent + 1) >> 1


# From E = 9 on, the inverse, the pivot reciprocals and G keep more fraction bits than their
# bounds in E alone would give (numerics section, formats and slot exponents).
NARROW_FROM = 9


def inverse_exponent(exponent):
    """F: Dinv, S, T and s have f = F - 15."""
    return exponent - 2 if exponent >= NARROW_FROM else exponent


def pivot_exponent(exponent):
    """P: pivot reciprocals r, X and its inner sums have f = P - 15."""
    half = half_exponent(exponent)
    return half - 1 if exponent >= NARROW_FROM else half


def coupling_exponent(exponent):
    """J: G has f = J - 13."""
    half = half_exponent(exponent)
    return half - 6 if exponent >= NARROW_FROM else half - 2


def row_exponent(inverse, pivots):
    """F_i of one factor row: Dinv_i has f = F_i - 15, from the row's smallest pivot."""
    smallest = max(int(np.min(pivots)), 1)
    return min(inverse, 17 - (smallest.bit_length() - 1))


# Formats under study, off in every committed case and in the RTL. ROW_RECIPROCAL_FORMATS gives the pivot
# reciprocals, X and its inner sums of each factor row their own exponent P_i. INVERSE_GUARD_BITS keeps that many
# more fraction bits in Dinv, in words of 16 + INVERSE_GUARD_BITS bits.
ROW_RECIPROCAL_FORMATS = False
INVERSE_GUARD_BITS = 0

# COLUMN_RECIPROCAL_FORMATS makes each pivot reciprocal in its own exponent e_j as the pivot is written back, and
# scales column j of C with it, so the row is factored once. X and F3 take the reciprocals rounded to the row's P_i.
COLUMN_RECIPROCAL_FORMATS = False


# The second pass of a row gives pivots a few LSB away from the first, so P_i is set from the smallest pivot less
# PIVOT_MARGIN to keep the second pass's reciprocals below the clamp.
PIVOT_MARGIN = 16


def row_pivot_exponent(pivot_scale, pivots):
    """P_i of one factor row: the finest exponent up to P at which the reciprocal of the smallest pivot fits."""
    smallest = max(int(np.min(pivots)) - PIVOT_MARGIN, 1)
    return min(pivot_scale, (16 - (smallest.bit_length() - 1)) >> 1)


def aligned_reciprocals(reciprocals, exponents, row_pivot):
    """Column reciprocals r_j (f = e_j - 15) rounded to the row's P_i."""
    aligned = np.array(reciprocals, dtype=np.int64)
    for j, exponent in enumerate(exponents):
        if row_pivot > exponent:
            aligned[j] = round_shift(int(aligned[j]), row_pivot - int(exponent))
    return aligned


# RECIPROCAL SQUARE ROOT

RSQRT_INDEX_FIRST = 64
RSQRT_INDEX_LAST = 255
RSQRT_LATENCY = 4


def rsqrt_seed(index):
    return int(math.floor(65536.0 * (math.sqrt(index + 1) - math.sqrt(index)) + 0.5))


RSQRT_SEED = {i: rsqrt_seed(i) for i in range(RSQRT_INDEX_FIRST, RSQRT_INDEX_LAST + 1)}
RSQRT_SQUARE = {i: (t * t + 128) >> 8 for i, t in RSQRT_SEED.items()}


def rsqrt_steps(value, scale):
    value = min(max(value, 1), 32767)
    position = value.bit_length() - 1
    pairs = (14 - position) >> 1
    normal = value << (2 * pairs)
    index = normal >> 7
    seed = RSQRT_SEED[index]
    square = RSQRT_SQUARE[index]
    error = ((1 << 29) - 1 - normal * square) >> 8
    refined = ((seed << 22) + (1 << 16) + seed * error) >> 17
    shift = scale + 1 - pairs
    if shift >= 1:
        result = round_shift(refined, shift)
    else:
        result = refined << -shift
    unclamped = result
    result = min(result, 32767)
    return dict(normal=normal, pairs=pairs, index=index, seed=seed, square=square,
                error=error, refined=refined, shift=shift, unclamped=unclamped, result=result)


def rsqrt(value, scale):
    return rsqrt_steps(value, scale)["result"]


# FACTORIZATION

def cholesky(d_matrix, pivot_scale, flags, flag_clamp=False, column_formats=False):
    """Left-looking Cholesky of one block row; D lower triangle, f = -15. With flag_clamp a reciprocal at the clamp
    of the reciprocal square root sets the saturation flag. With column_formats each reciprocal takes its own
    exponent e_j up to pivot_scale, and column j of C is scaled by 15 - e_j."""
    k_codes = d_matrix[0].shape[0]
    c_re, c_im = zeros((k_codes, k_codes))
    pivots = np.zeros(k_codes, dtype=np.int64)
    reciprocals = np.zeros(k_codes, dtype=np.int64)
    exponents = np.full(k_codes, pivot_scale, dtype=np.int64)
    t_re, t_im = zeros((k_codes, k_codes))
    for j in range(k_codes):
        acc = (int(d_matrix[0][j, j]) << 15) - int(np.sum(c_re[j, :j] ** 2 + c_im[j, :j] ** 2))
        pivot = int(write_back(acc, 15, flags))
        if pivot < 1:
            pivot = 1
            flags.saturated = True
        pivots[j] = pivot
        column_scale = pivot_scale
        if column_formats:
            column_scale = row_pivot_exponent(pivot_scale, [pivot])
        exponents[j] = column_scale
        steps = rsqrt_steps(pivot, column_scale)
        reciprocal = steps["result"]
        if (flag_clamp or column_formats) and steps["unclamped"] > 32767:
            flags.saturated = True
        reciprocals[j] = reciprocal
        rows = np.arange(j + 1, k_codes)
        if len(rows):
            acc_re = (d_matrix[0][rows, j] << 15) - (c_re[rows, :j] @ c_re[j, :j] + c_im[rows, :j] @ c_im[j, :j])
            acc_im = (d_matrix[1][rows, j] << 15) - (c_im[rows, :j] @ c_re[j, :j] - c_re[rows, :j] @ c_im[j, :j])
            t_re[rows, j] = write_back(acc_re, 15, flags)
            t_im[rows, j] = write_back(acc_im, 15, flags)
            c_re[rows, j] = write_back(t_re[rows, j] * reciprocal, 15 - column_scale, flags)
            c_im[rows, j] = write_back(t_im[rows, j] * reciprocal, 15 - column_scale, flags)
        t_re[j, j] = pivot
        c_re[j, j] = write_back(pivot * reciprocal, 15 - column_scale, flags)
    return dict(C=(c_re, c_im), t=(t_re, t_im), d=pivots, r=reciprocals, e=exponents)


def invert_factor(c_matrix, reciprocals, pivot_scale, flags):
    """X = C^-1 column by column, f = P - 15; also returns the rounded inner sums."""
    k_codes = len(reciprocals)
    x_re, x_im = zeros((k_codes, k_codes))
    inner_re, inner_im = zeros((k_codes, k_codes))
    c_re, c_im = c_matrix
    for j in range(k_codes):
        x_re[j, j] = reciprocals[j]
        for i in range(j + 1, k_codes):
            ks = np.arange(j, i)
            acc_re = int(c_re[i, ks] @ x_re[ks, j] - c_im[i, ks] @ x_im[ks, j])
            acc_im = int(c_re[i, ks] @ x_im[ks, j] + c_im[i, ks] @ x_re[ks, j])
            inner_re[i, j] = write_back(acc_re, 15, flags)
            inner_im[i, j] = write_back(acc_im, 15, flags)
            x_re[i, j] = write_back(-(int(reciprocals[i]) * int(inner_re[i, j])), 15 - pivot_scale, flags)
            x_im[i, j] = write_back(-(int(reciprocals[i]) * int(inner_im[i, j])), 15 - pivot_scale, flags)
    return dict(X=(x_re, x_im), inner=(inner_re, inner_im))


def factor_inverse(x_matrix, inverse, pivot_scale, flags, bits=16):
    """Dinv = X^H X, lower triangle, f = F - 15."""
    acc = matmul(hermitian_transpose(x_matrix), x_matrix)
    return lower(write_back_complex(acc, 15 + inverse - 2 * pivot_scale, flags, bits))


def coupling(r1, d_inverse, inverse, coupling_scale, flags):
    """G = R1 Dinv, full, f = J - 13."""
    acc = matmul(r1, expand_hermitian(d_inverse))
    return write_back_complex(acc, 17 + coupling_scale - inverse, flags)


def regularized(r0_upper, sigma2):
    """Lower triangle of R0 + sigma^2 I, exact (f = -15)."""
    k_codes = r0_upper[0].shape[0]
    re = np.tril(r0_upper[0].T) + sigma2 * np.eye(k_codes, dtype=np.int64)
    im = np.tril(-r0_upper[1].T)
    return (re, im)


def schur(base, g_previous, r1, coupling_scale, flags):
    """D_i = R0 + sigma^2 I - G_(i-1) R1^H, lower triangle, f = -15."""
    acc = sub(shift_left(base, 13 - coupling_scale), matmul(g_previous, hermitian_transpose(r1)))
    return lower(write_back_complex(acc, 13 - coupling_scale, flags))


def factor(r0_upper, r1, sigma2, flags):
    exponent = slot_exponent(sigma2)
    half = half_exponent(exponent)
    inverse = inverse_exponent(exponent)
    pivot_scale = pivot_exponent(exponent)
    coupling_scale = coupling_exponent(exponent)
    base = regularized(r0_upper, sigma2)
    rows = []
    g_previous = None
    for i in range(FACTOR_ROWS):
        if i == 0:
            d_matrix = (saturate16(base[0], flags), saturate16(base[1], flags))
        else:
            d_matrix = schur(base, g_previous, r1, coupling_scale, flags)
        chol = cholesky(d_matrix, pivot_scale, flags, column_formats=COLUMN_RECIPROCAL_FORMATS)
        row_pivot = pivot_scale
        if COLUMN_RECIPROCAL_FORMATS:
            # The coarsest column exponent is that of the smallest pivot, the same P_i as the row formats give.
            row_pivot = int(np.max(chol["e"]))
            chol["r"] = aligned_reciprocals(chol["r"], chol["e"], row_pivot)
        elif ROW_RECIPROCAL_FORMATS:
            # The row's smallest pivot is known only after its last reciprocal, so the row is factored again in P_i.
            row_pivot = row_pivot_exponent(pivot_scale, chol["d"])
            if row_pivot < pivot_scale:
                chol = cholesky(d_matrix, row_pivot, flags, flag_clamp=True)
        row_inverse = row_exponent(inverse, chol["d"]) - INVERSE_GUARD_BITS
        inv = invert_factor(chol["C"], chol["r"], row_pivot, flags)
        d_inverse = factor_inverse(inv["X"], row_inverse, row_pivot, flags, 16 + INVERSE_GUARD_BITS)
        g_matrix = coupling(r1, d_inverse, row_inverse, coupling_scale, flags)
        rows.append(dict(D=d_matrix, C=chol["C"], t=chol["t"], d=chol["d"], r=chol["r"],
                         X=inv["X"], inner=inv["inner"], Dinv=d_inverse, G=g_matrix, F=row_inverse, P=row_pivot))
        g_previous = g_matrix
    return dict(E=exponent, H=half, F=inverse, P=pivot_scale, J=coupling_scale, rows=rows)


def row_of(i):
    return min(i, FACTOR_ROWS - 1)


# SUBSTITUTION

def substitute(factors, y, flags):
    """One field: y is (re, im) of shape (22, K), f = -12."""
    half = factors["J"]
    rows = factors["rows"]
    k_codes = y[0].shape[1]
    w = zeros((BLOCK_ROWS, k_codes))
    v = zeros((BLOCK_ROWS, k_codes))
    x = zeros((BLOCK_ROWS, k_codes))

    # forward
    w[0][0] = y[0][0]
    w[1][0] = y[1][0]
    for i in range(1, BLOCK_ROWS):
        g = rows[row_of(i - 1)]["G"]
        product = matmul(g, (w[0][i - 1][:, None], w[1][i - 1][:, None]))
        acc = (((y[0][i] << (13 - half)) - product[0][:, 0]), ((y[1][i] << (13 - half)) - product[1][:, 0]))
        w[0][i], w[1][i] = write_back_complex(acc, 13 - half, flags)

    # block diagonal
    for i in range(BLOCK_ROWS):
        row = rows[row_of(i)]
        product = matmul(expand_hermitian(row["Dinv"]), (w[0][i][:, None], w[1][i][:, None]))
        v[0][i], v[1][i] = write_back_complex((product[0][:, 0], product[1][:, 0]), 15 - row["F"], flags)

    # backward
    x[0][BLOCK_ROWS - 1] = v[0][BLOCK_ROWS - 1]
    x[1][BLOCK_ROWS - 1] = v[1][BLOCK_ROWS - 1]
    for i in range(BLOCK_ROWS - 2, -1, -1):
        g = rows[row_of(i)]["G"]
        product = matmul(hermitian_transpose(g), (x[0][i + 1][:, None], x[1][i + 1][:, None]))
        acc = (((v[0][i] << (13 - half)) - product[0][:, 0]), ((v[1][i] << (13 - half)) - product[1][:, 0]))
        x[0][i], x[1][i] = write_back_complex(acc, 13 - half, flags)
    return dict(w=w, v=v, x=x)


# DIAGONAL OF THE INVERSE

def recursion_initial(d_inverse, offset, shift):
    """Initial value of S(i) in R2 less the write-back's rounding constant 2^(shift-1). Where Dinv_i is finer than
    S by offset bits, it enters shifted by shift - offset, with 2^(offset-1) added to the real part before the shift
    and 2^(shift-offset-1) to both parts after it (numerics section, substitution and recursion)."""
    if offset == 0:
        return shift_left(d_inverse, shift)
    low = shift - offset
    re = (d_inverse[0] << low) + (1 << (low - 1))
    im = (d_inverse[1] << low) + (1 << (low - 1)) - (1 << (shift - 1))
    return (re, im)


def recursion(factors, flags):
    half = factors["J"]
    rows = factors["rows"]
    s_blocks = [None] * BLOCK_ROWS
    t_blocks = [None] * BLOCK_ROWS
    inverse = factors["F"]
    last = rows[FACTOR_ROWS - 1]
    s_blocks[BLOCK_ROWS - 1] = lower(write_back_complex(recursion_initial(last["Dinv"], inverse - last["F"], 13 - half),
                                                        13 - half, flags))
    for i in range(BLOCK_ROWS - 2, -1, -1):
        row = rows[row_of(i)]
        g = row["G"]
        t_blocks[i] = write_back_complex(matmul(expand_hermitian(s_blocks[i + 1]), g), 13 - half, flags)
        acc = add(recursion_initial(row["Dinv"], inverse - row["F"], 13 - half), matmul(hermitian_transpose(t_blocks[i]), g))
        s_blocks[i] = lower(write_back_complex(acc, 13 - half, flags))
    diagonal = np.array([np.diag(s[0]) for s in s_blocks], dtype=np.int64)
    return dict(S=s_blocks, T=t_blocks, s=diagonal)


# BIAS, SINR AND GAIN

def modulation_of(config_modulation, code):
    field = (config_modulation >> (2 * code)) & 3
    return MODULATION_QPSK if field == 0 else MODULATION_QAM16


def scale_normal(llr_scale):
    if llr_scale == 0:
        return 0, 0
    position = llr_scale.bit_length() - 1
    return llr_scale << (7 - position), position


def scale_factor(llr_scale, modulation):
    mantissa, position = scale_normal(llr_scale)
    constant = QPSK_GAIN if modulation == MODULATION_QPSK else QAM16_GAIN
    return (mantissa * constant + 128) >> 8, position


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bias_sinr(diagonal, sigma2, exponent, llr_scale, modulation):
    """Per-symbol gain; diagonal is s (signed 16 bit, f = E - 15)."""
    product = sigma2 * diagonal
    u_raw = round_shift(product, 15 - exponent)
    u = min(max(u_raw, 1), U_MAX)
    beta = 32768 - u
    position = u.bit_length() - 1
    pairs = (14 - position) >> 1
    normal = u << (2 * pairs)
    root = rsqrt(normal, 1)
    inverse = (root * root) >> 15
    scale, scale_position = scale_factor(llr_scale, modulation)
    gain = (scale * inverse) >> 15
    threshold = round_shift(beta * QAM16_THRESHOLD, 19)
    threshold_product = gain * threshold
    shift = 27 - scale_position - 2 * pairs
    return dict(product=product, u=u, beta=beta, pairs=pairs, normal=normal, root=root,
                inverse=inverse, scale=scale, scale_position=scale_position, gain=gain,
                threshold=threshold, threshold_product=threshold_product, shift=shift,
                modulation=modulation)


# DEMAPPER

def llr_round(value, shift):
    return max(-LLR_LIMIT, min(LLR_LIMIT, round_shift(value, shift)))


def demap_component(gain, threshold_product, shift, component, modulation):
    product = gain * component
    if modulation == MODULATION_QPSK:
        return [llr_round(product, shift)]
    magnitude = abs(product)
    if magnitude <= threshold_product:
        sign_metric = product
    elif product > 0:
        sign_metric = 2 * product - threshold_product
    else:
        sign_metric = 2 * product + threshold_product
    amplitude_metric = threshold_product - magnitude
    return [llr_round(sign_metric, shift), llr_round(amplitude_metric, shift)]


def pack_llr(fields):
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 31) << (5 * position)
    return word


def demap(gain_info, x_value):
    """x_value is (re, im) of one field, f = -12; returns the 30-bit LLR word."""
    modulation = gain_info["modulation"]
    args = (gain_info["gain"], gain_info["threshold_product"], gain_info["shift"])
    in_phase = demap_component(*args, x_value[0], modulation)
    quadrature = demap_component(*args, x_value[1], modulation)
    if modulation == MODULATION_QPSK:
        fields = [in_phase[0], quadrature[0]]
    else:
        fields = [in_phase[0], quadrature[0], in_phase[1], quadrature[1]]
    return pack_llr(fields), fields


# SLOT

def run_slot(slot, config):
    """slot: dict K, sigma2 (clamped), R0 (upper, re/im K x K), R1, y (two fields, each re/im 22 x K)."""
    flags = Flags()
    factors = factor(slot["R0"], slot["R1"], slot["sigma2"], flags)
    fields = [substitute(factors, y, flags) for y in slot["y"]]
    inverse = recursion(factors, flags)
    k_codes = slot["K"]
    gains = {}
    words = [np.zeros((BLOCK_ROWS, k_codes), dtype=np.int64) for _ in range(2)]
    llrs = [dict() for _ in range(2)]
    for i in range(BLOCK_ROWS):
        for k in range(k_codes):
            modulation = modulation_of(config["modulation"], k)
            info = bias_sinr(int(inverse["s"][i, k]), slot["sigma2"], factors["F"], config["llr_scale"], modulation)
            gains[(i, k)] = info
            for f in range(2):
                x = fields[f]["x"]
                word, values = demap(info, (int(x[0][i, k]), int(x[1][i, k])))
                words[f][i, k] = word
                llrs[f][(i, k)] = values
    return dict(factors=factors, fields=fields, inverse=inverse, gains=gains, words=words,
                llrs=llrs, saturated=flags.saturated)


def output_words(result, k_codes):
    ordered = []
    for f in range(2):
        for i in range(BLOCK_ROWS):
            for k in range(k_codes):
                ordered.append(int(result["words"][f][i, k]))
    ordered[0] |= 1 << 30
    ordered[-1] |= 1 << 31
    return ordered


# LINK WORDS

def slot_length(k_codes):
    return 1 + k_codes * (k_codes + 1) // 2 + k_codes * k_codes + BLOCK_ROWS * k_codes


def pack_complex(re, im):
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


def slot_words(slot, tag):
    """ce_ words of one slot as (first, data) pairs."""
    k_codes = slot["K"]
    words = [(1, (k_codes & 31) | ((tag & 255) << 8) | ((slot["sigma2_field"] & 0xFFFF) << 16))]
    for r in range(k_codes):
        for c in range(r, k_codes):
            words.append((0, pack_complex(slot["R0"][0][r, c], slot["R0"][1][r, c])))
    for r in range(k_codes):
        for c in range(k_codes):
            words.append((0, pack_complex(slot["R1"][0][r, c], slot["R1"][1][r, c])))
    for i in range(BLOCK_ROWS):
        for k in range(k_codes):
            data = 0
            for f in range(2):
                re = int(slot["y"][f][0][i, k]) >> 1
                im = int(slot["y"][f][1][i, k]) >> 1
                data |= (re & 0xFFF) << (24 * f)
                data |= (im & 0xFFF) << (24 * f + 12)
            words.append((0, data))
    return words


def slot_from_words(words):
    first, header = words[0]
    assert first == 1
    k_codes = header & 31
    sigma2_field = (header >> 16) & 0xFFFF
    r0 = zeros((k_codes, k_codes))
    r1 = zeros((k_codes, k_codes))
    position = 1
    for r in range(k_codes):
        for c in range(r, k_codes):
            data = words[position][1]
            r0[0][r, c] = to_signed(data, 16)
            r0[1][r, c] = to_signed(data >> 16, 16)
            position += 1
    for r in range(k_codes):
        for c in range(k_codes):
            data = words[position][1]
            r1[0][r, c] = to_signed(data, 16)
            r1[1][r, c] = to_signed(data >> 16, 16)
            position += 1
    y = [zeros((BLOCK_ROWS, k_codes)) for _ in range(2)]
    for i in range(BLOCK_ROWS):
        for k in range(k_codes):
            data = words[position][1]
            for f in range(2):
                y[f][0][i, k] = to_signed(data >> (24 * f), 12) * 2
                y[f][1][i, k] = to_signed(data >> (24 * f + 12), 12) * 2
            position += 1
    assert position == slot_length(k_codes)
    return dict(K=k_codes, tag=(header >> 8) & 255, sigma2_field=sigma2_field,
                sigma2=clamp_sigma2(sigma2_field), R0=r0, R1=r1, y=y)


# INTERMEDIATE DUMP

def format_complex(matrix):
    rows = []
    for r in range(matrix[0].shape[0]):
        rows.append(" ".join(f"{pack_complex(matrix[0][r, c], matrix[1][r, c]):08x}" for c in range(matrix[0].shape[1])))
    return "\n".join(rows)


def dump(result, directory):
    """Every intermediate of one slot as text files of packed words ([15:0] I, [31:16] Q)."""
    import os
    os.makedirs(directory, exist_ok=True)

    def write(name, text):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text + "\n")

    factors = result["factors"]
    row_formats = " ".join(str(row["F"]) for row in factors["rows"])
    write("exponents.txt", f"E {factors['E']}\nH {factors['H']}\nF {factors['F']}\nF_rows {row_formats}\nP {factors['P']}\nJ {factors['J']}\n"
          f"saturated {int(result['saturated'])}")
    for i, row in enumerate(factors["rows"]):
        for name in ("D", "C", "t", "X", "inner", "Dinv", "G"):
            write(f"{name}{i}.hex", format_complex(row[name]))
        write(f"pivots{i}.hex", " ".join(f"{int(d):04x}" for d in row["d"]))
        write(f"reciprocals{i}.hex", " ".join(f"{int(r):04x}" for r in row["r"]))
    for f, field in enumerate(result["fields"]):
        for name in ("w", "v", "x"):
            write(f"{name}_field{f}.hex", format_complex(field[name]))
    inverse = result["inverse"]
    for i in range(BLOCK_ROWS):
        write(f"S{i}.hex", format_complex(inverse["S"][i]))
        if inverse["T"][i] is not None:
            write(f"T{i}.hex", format_complex(inverse["T"][i]))
    write("s.hex", "\n".join(" ".join(f"{int(v) & 0xFFFF:04x}" for v in row) for row in inverse["s"]))
    write("llr_field0.hex", "\n".join(" ".join(f"{int(w):08x}" for w in row) for row in result["words"][0]))
    write("llr_field1.hex", "\n".join(" ".join(f"{int(w):08x}" for w in row) for row in result["words"][1]))


def read_case(name, slot_number):
    """Slot and configuration of a generated case (tests/cases/NAME.*.hex)."""
    def lines(kind):
        with open(f"{name}.{kind}.hex") as handle:
            return [line.split()[0] for line in handle if line.strip() and not line.startswith("//")]
    words = [(int(w, 16) >> 48, int(w, 16) & ((1 << 48) - 1)) for w in lines("ce")]
    lengths = [(int(w, 16) >> 16) & 0xFFFF for w in lines("len")]
    start = sum(lengths[:slot_number])
    slot = slot_from_words(words[start:start + lengths[slot_number]])
    cfg = int(lines("cfg")[slot_number], 16)
    return slot, dict(modulation=cfg >> 9, llr_scale=(cfg >> 1) & 255)


if __name__ == "__main__":
    import sys
    if len(sys.argv) != 4:
        sys.exit("usage: jd_model.py tests/cases/NAME SLOT DIRECTORY")
    case_slot, case_config = read_case(sys.argv[1], int(sys.argv[2]))
    dump(run_slot(case_slot, case_config), sys.argv[3])
