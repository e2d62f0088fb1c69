"""Bit-accurate arithmetic of the Huckaback-SKR datapath."""

# SOLVER FLOAT
# A value is packed as {sign, exponent[7:0], mantissa[15:0]} in 25 bits.
# value = (-1)^sign * mantissa / 2^15 * 2^(exponent - 128), mantissa[15] = 1.
# Zero is the all-zero word.

MANT_BITS = 16
EXP_BIAS = 128
SF_ZERO = 0
SF_MAX_EXP = 255

# table of the reciprocal seed, indexed by mantissa[14:9]
RECIP_SEED = [((1 << 24) // (129 + 2 * i) + 1) // 2 for i in range(64)]


def sf_pack(sign, exponent, mantissa):
    if mantissa == 0 or exponent < 1:
        return SF_ZERO
    if exponent > SF_MAX_EXP:
        exponent = SF_MAX_EXP
        mantissa = 0xFFFF
    return (sign << 24) | (exponent << 16) | mantissa


def sf_unpack(word):
    return (word >> 24) & 1, (word >> 16) & 0xFF, word & 0xFFFF


def sf_is_zero(word):
    return (word & 0xFFFF) == 0


def int_to_sf(value):
    if value == 0:
        return SF_ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    length = magnitude.bit_length()
    if length > MANT_BITS:
        mantissa = magnitude >> (length - MANT_BITS)
    else:
        mantissa = magnitude << (MANT_BITS - length)
    return sf_pack(sign, EXP_BIAS + length - 1, mantissa)


def sf_mul(x, y):
    sx, ex, mx = sf_unpack(x)
    sy, ey, my = sf_unpack(y)
    if mx == 0 or my == 0:
        return SF_ZERO
    product = mx * my
    if product >> 31:
        return sf_pack(sx ^ sy, ex + ey - EXP_BIAS + 1, product >> 16)
    return sf_pack(sx ^ sy, ex + ey - EXP_BIAS, product >> 15)


def sf_add(x, y):
    sx, ex, mx = sf_unpack(x)
    sy, ey, my = sf_unpack(y)
    if mx == 0:
        return y
    if my == 0:
        return x
    if (ex, mx) >= (ey, my):
        sb, eb, mb, ss, es, ms = sx, ex, mx, sy, ey, my
    else:
        sb, eb, mb, ss, es, ms = sy, ey, my, sx, ex, mx
    shift = eb - es
    big = mb << 2
    small = (ms << 2) >> shift if shift < 18 else 0
    if sb == ss:
        total = big + small
        if total >> 18:
            return sf_pack(sb, eb + 1, total >> 3)
        return sf_pack(sb, eb, total >> 2)
    difference = big - small
    if difference == 0:
        return SF_ZERO
    length = difference.bit_length()
    return sf_pack(sb, eb - (18 - length), (difference << (18 - length)) >> 2)


def sf_neg(x):
    if sf_is_zero(x):
        return SF_ZERO
    return x ^ (1 << 24)


def sf_sub(x, y):
    return sf_add(x, sf_neg(y))


def sf_less(x, y):
    """x < y as real numbers."""
    sx, ex, mx = sf_unpack(x)
    sy, ey, my = sf_unpack(y)
    kx = 0 if mx == 0 else (-1 if sx else 1)
    ky = 0 if my == 0 else (-1 if sy else 1)
    if kx != ky:
        return kx < ky
    if kx == 0:
        return False
    if kx > 0:
        return (ex, mx) < (ey, my)
    return (ex, mx) > (ey, my)


def sf_recip(x):
    """Seed table and one Newton step; x must be positive and non-zero."""
    _, exponent, mantissa = sf_unpack(x)
    seed = RECIP_SEED[(mantissa >> 9) & 63]
    estimate = (mantissa * seed) >> 15
    correction = (1 << 17) - estimate
    refined = (seed * correction) >> 16
    length = refined.bit_length()
    if length > MANT_BITS:
        result = refined >> (length - MANT_BITS)
    else:
        result = refined << (MANT_BITS - length)
    return sf_pack(0, 239 - exponent + length, result)


def sf_to_pixel(x):
    """round(value * 2^12), clamped to 0..4095."""
    sign, exponent, mantissa = sf_unpack(x)
    if mantissa == 0 or sign:
        return 0
    right = 143 - exponent - 12
    if right <= 0:
        return 4095
    if right > 17:
        return 0
    value = (mantissa + (1 << (right - 1))) >> right
    return min(value, 4095)


def sf_to_int_trunc(x, shift, low, high):
    """value * 2^shift truncated toward zero, saturated to low..high."""
    sign, exponent, mantissa = sf_unpack(x)
    if mantissa == 0:
        return 0
    right = 143 - exponent - shift
    if right <= 0:
        magnitude = high + 1 if -right > 40 else mantissa << (-right)
    else:
        magnitude = mantissa >> right if right < 32 else 0
    value = -magnitude if sign else magnitude
    return max(low, min(high, value))


# GRADIENT AND COVARIANCE

G_DIAG_MAX = (1 << 26) - 1
G_CROSS_MIN = -(1 << 26)
G_CROSS_MAX = (1 << 26) - 1


def covariance(window):
    """window[r][c], 5x5 pixels; returns the scaled covariance (G11, G12, G22)."""
    sum_xx = sum_xy = sum_yy = 0
    for i in range(4):
        for j in range(4):
            gx = window[i][j + 1] + window[i + 1][j + 1] - window[i][j] - window[i + 1][j]
            gy = window[i + 1][j] + window[i + 1][j + 1] - window[i][j] - window[i][j + 1]
            sum_xx += gx * gx
            sum_xy += gx * gy
            sum_yy += gy * gy
    return sum_xx >> 4, sum_xy >> 4, sum_yy >> 4


# STEERING MATRIX

def isqrt(value):
    result = 0
    bit = 1 << 30
    while bit:
        if value >= result + bit:
            value -= result + bit
            result = (result >> 1) + bit
        else:
            result >>= 1
        bit >>= 2
    return result


def steer(g11, g12, g22, floor, gain):
    """C = gain * (G' + sqrt(det G') I) / (trace G' + 2 sqrt(det G')), in 8.8 fixed point."""
    floor = max(1, floor)
    a = g11 + floor
    c = g22 + floor
    b = g12
    shift = max(0, (a + c).bit_length() - 16)
    a >>= shift
    c >>= shift
    b >>= shift
    det = a * c - b * b
    if det < 0:
        det = 0
    root = isqrt(det)
    denominator = a + c + 2 * root
    reciprocal = (1 << 24) // denominator
    u11 = ((a + root) * reciprocal) >> 8
    u22 = ((c + root) * reciprocal) >> 8
    u12 = (b * reciprocal) >> 8
    c11 = min(0xFFFF, (gain * u11) >> 16)
    c22 = min(0xFFFF, (gain * u22) >> 16)
    c12 = max(-32768, min(32767, (gain * u12) >> 16))
    return c11, c12, c22


# WEIGHTS AND MOMENTS

BASIS = [(2, 0), (1, 1), (0, 2), (1, 0), (0, 1), (0, 0)]
MOMENTS = [(p, q) for total in range(5) for p in range(total, -1, -1) for q in [total - p]]
RHS_MOMENTS = [(p, q) for total in range(3) for p in range(total, -1, -1) for q in [total - p]]


def tap_offset(index, phase):
    """Offset of tap row or column index (0..3) in quarter pixels, for phase a or b."""
    return 4 * index - 7 + 2 * phase


def weight(c11, c12, c22, ux, uy, table):
    form = c11 * ux * ux + 2 * c12 * ux * uy + c22 * uy * uy
    if form < 0:
        form = 0
    index = form >> 8
    fraction = form & 0xFF
    if index > 255:
        index = 255
        fraction = 0
    word = table[index]
    value = word & 0xFFFF
    slope = (word >> 16) & 0xFFFF
    if slope & 0x8000:
        slope -= 0x10000
    result = value + ((slope * fraction) >> 8)
    return max(0, min(0xFFFF, result)), index, fraction


def moments(window4, c11, c12, c22, phase_a, phase_b, table):
    """window4[r][c], 4x4 pixels; returns (M, N) as dicts keyed by (p, q)."""
    m = dict.fromkeys(MOMENTS, 0)
    n = dict.fromkeys(RHS_MOMENTS, 0)
    for r in range(4):
        uy = tap_offset(r, phase_b)
        for col in range(4):
            ux = tap_offset(col, phase_a)
            w, _, _ = weight(c11, c12, c22, ux, uy, table)
            wp = (w * window4[r][col]) >> 12
            for p, q in MOMENTS:
                m[(p, q)] += w * ux ** p * uy ** q
            for p, q in RHS_MOMENTS:
                n[(p, q)] += wp * ux ** p * uy ** q
    return m, n


# SOLVER
# The regularization is added to the diagonal of the five non-constant terms only, so that a
# flat field is reproduced exactly. Every pivot is held at PIVOT_FLOOR or above.

PIVOT_FLOOR = 256

def solve(m, n, regularization, trace=None):
    """LDL' solve of the weighted normal equations; returns (beta0, beta_x, beta_y) as solver floats."""
    lam = regularization << 8
    floor = int_to_sf(PIVOT_FLOOR)
    a = [[SF_ZERO] * 6 for _ in range(6)]
    rhs = [SF_ZERO] * 6
    for i, (pi, qi) in enumerate(BASIS):
        for j in range(i + 1):
            pj, qj = BASIS[j]
            value = m[(pi + pj, qi + qj)] + (lam if i == j and i < 5 else 0)
            a[i][j] = int_to_sf(value)
        rhs[i] = int_to_sf(n[(pi, qi)])
    lower = [[SF_ZERO] * 6 for _ in range(6)]
    recip = [SF_ZERO] * 6
    y = [SF_ZERO] * 6
    for k in range(6):
        pivot = a[k][k]
        if sf_less(pivot, floor):
            pivot = floor
        recip[k] = sf_recip(pivot)
        for j in range(k + 1, 6):
            lower[j][k] = sf_mul(a[j][k], recip[k])
        y[k] = sf_mul(rhs[k], recip[k])
        for i in range(k + 1, 6):
            a[i][i] = sf_sub(a[i][i], sf_mul(sf_mul(a[i][k], a[i][k]), recip[k]))
            for j in range(k + 1, i):
                a[i][j] = sf_sub(a[i][j], sf_mul(a[i][k], lower[j][k]))
            rhs[i] = sf_sub(rhs[i], sf_mul(a[i][k], y[k]))
        if trace is not None:
            trace.append(("pivot", k, pivot, recip[k], y[k]))
    x5 = y[5]
    x4 = sf_sub(y[4], sf_mul(lower[5][4], x5))
    x3 = sf_sub(sf_sub(y[3], sf_mul(lower[4][3], x4)), sf_mul(lower[5][3], x5))
    return x5, x3, x4


# REFINEMENT

def refine(g11, g12, g22, beta_x, beta_y, gain):
    """G'' = G + gain * slope outer product, in the units of G."""
    gain_sf = int_to_sf(gain)
    d11 = sf_to_int_trunc(sf_mul(sf_mul(beta_x, beta_x), gain_sf), 22, 0, G_DIAG_MAX)
    d12 = sf_to_int_trunc(sf_mul(sf_mul(beta_x, beta_y), gain_sf), 22, G_CROSS_MIN, G_CROSS_MAX)
    d22 = sf_to_int_trunc(sf_mul(sf_mul(beta_y, beta_y), gain_sf), 22, 0, G_DIAG_MAX)
    return (min(G_DIAG_MAX, g11 + d11),
            max(G_CROSS_MIN, min(G_CROSS_MAX, g12 + d12)),
            min(G_DIAG_MAX, g22 + d22))


# ONE OUTPUT PIXEL

def fit_pixel(window4, g, c, phase_a, phase_b, table, settings, trace=None):
    """Two-pass fit of one output pixel; settings has regularization, refine_gain, steer_floor, steer_gain."""
    m, n = moments(window4, *c, phase_a, phase_b, table)
    beta0, beta_x, beta_y = solve(m, n, settings["regularization"])
    g2 = refine(*g, beta_x, beta_y, settings["refine_gain"])
    c2 = steer(*g2, settings["steer_floor"], settings["steer_gain"])
    m2, n2 = moments(window4, *c2, phase_a, phase_b, table)
    final0, _, _ = solve(m2, n2, settings["regularization"])
    if trace is not None:
        trace.update(m1=m, n1=n, beta1=(beta0, beta_x, beta_y), g2=g2, c2=c2, m2=m2, n2=n2, beta2=final0)
    return sf_to_pixel(final0)
