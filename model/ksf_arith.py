"""Bit-exact model of the layer update of the Kalman filter in ksf_kf_pipe.

Formats are given in Pahang-KSF Arithmetic. Every quantity is a Python int.
"""

# stored formats, as binary exponents of the unit (u = 1/32 mm, slopes real)
C00_EXP = 7
C01_EXP = -8
C11_EXP = -18
DZ2_EXP = 11
VAR_EXP = 0
CHI2_EXP = -4
SLOPE_EXP = -12

# wide internal units of c00' and S (2^C00P_EXP u^2) and of c01' (2^C01P_EXP u)
C00P_EXP = min(C00_EXP, C01_EXP + 1, C11_EXP + DZ2_EXP, VAR_EXP)
C01P_EXP = min(C01_EXP, C11_EXP)
C00P_SHIFT = C00_EXP - C00P_EXP
C01P_SHIFT = C01_EXP - C01P_EXP
C01DZ_SHIFT = C01_EXP + 1 - C00P_EXP
C11DZ_SHIFT = C11_EXP - C01P_EXP
DZ2_SHIFT = C11_EXP + DZ2_EXP - C00P_EXP
VAR_SHIFT = VAR_EXP - C00P_EXP

# exponents of the shift back after each product by the reciprocal
DX_EXP = -29
DT_EXP = C01P_EXP - 29 - C00P_EXP - SLOPE_EXP
CHI2_INC_EXP = -29 - C00P_EXP - CHI2_EXP
C00N_EXP = VAR_EXP - 29 - C00_EXP
C01N_EXP = C01P_EXP + VAR_EXP - 29 - C00P_EXP - C01_EXP
C11N_EXP = 2 * C01P_EXP - 29 - C00P_EXP - C11_EXP

X_LAYERS = (1, 2, 5, 6, 9, 10)
Y_LAYERS = (3, 4, 7, 8)

RECIP_ONE = 1 << 29
TABLE_SIZE = 128


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat(value, width):
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def round_shift(value, shift):
    """value * 2^-shift, rounded half up (shift may be negative)."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def bit_length(value):
    return value.bit_length() if value >= 0 else (~value).bit_length()


def normalize(value):
    """16-bit mantissa that keeps the leading bits: value ~ mantissa * 2^k."""
    k = max(0, bit_length(value) - 15)
    return value >> k, k


def seed_entry(index):
    middle = (1 << 14) + (index << 7) + (1 << 6)
    return (2 * RECIP_ONE + middle) // (2 * middle)


SEED_TABLE = [seed_entry(i) for i in range(TABLE_SIZE)]


def reciprocal(s_wide):
    """Normalized reciprocal of S >= 1: 1/S ~ y * 2^-(29 + k)."""
    k = s_wide.bit_length() - 15
    s = s_wide >> k if k >= 0 else s_wide << -k
    y0 = SEED_TABLE[(s >> 7) & (TABLE_SIZE - 1)]
    error = round_shift(s * y0 - RECIP_ONE, 7)
    y1 = y0 - round_shift(y0 * error, 22)
    return y1, k, s, y0


def by_reciprocal(value, y, shift, width, low=None, high=None):
    """One product by the reciprocal, one shift back, round half up, saturate."""
    mantissa, k = normalize(value)
    result = round_shift(mantissa * y, -(k + shift))
    if low is None:
        return sat(result, width)
    return clamp(result, low, high)


def propagate(state, dz, dz2):
    x, t, c00, c01, c11 = state
    step = sat(round_shift(t * dz, 12), 18)
    xp = x + step
    c00p = max(0, (c00 << C00P_SHIFT) + (c01 * dz << C01DZ_SHIFT) + (c11 * dz2 << DZ2_SHIFT))
    c01p = (c01 << C01P_SHIFT) + (c11 * dz << C11DZ_SHIFT)
    return xp, c00p, c01p


def best_residual(xp, cands):
    best = None
    for valid, w, d in cands:
        if not valid:
            continue
        for m in (w + d, w - d):
            r = m - xp
            if best is None or abs(r) < abs(best):
                best = r
    return best


def update_layer(state, layer):
    """One layer on the block of its view: (new state, chi-square increment or None)."""
    x, t, c00, c01, c11 = state
    dz = min(unsigned(layer['dz'], 16), 32767)
    dz2 = min(unsigned(layer['dz2'], 16), 32767)
    v = min(max(unsigned(layer['var'], 16), 1), 32767)
    cut = unsigned(layer['cut'], 12)
    cands = [(valid & 1, signed(w, 18), unsigned(d, 8)) for valid, w, d in layer['cand']]

    xp, c00p, c01p = propagate(state, dz, dz2)
    kept = (sat(xp, 18), t, clamp(round_shift(c00p, C00P_SHIFT), 0, 32767),
            sat(round_shift(c01p, C01P_SHIFT), 16), c11)

    r_wide = best_residual(xp, cands)
    if r_wide is None:
        return kept, None
    r = sat(r_wide, 16)

    s_wide = c00p + (v << VAR_SHIFT)
    y, ks, _, _ = reciprocal(s_wide)
    n00, k00 = normalize(c00p)
    n01, k01 = normalize(c01p)

    increment = by_reciprocal(r * r, y, CHI2_INC_EXP - ks, 12, 0, 4095)
    if increment > cut:
        return kept, None

    dx = by_reciprocal(n00 * r, y, k00 + DX_EXP - ks, 18)
    dt = by_reciprocal(n01 * r, y, k01 + DT_EXP - ks, 16)
    c00n = by_reciprocal(n00 * v, y, k00 + C00N_EXP - ks, 16, 0, 32767)
    c01n = by_reciprocal(n01 * v, y, k01 + C01N_EXP - ks, 16)
    term = by_reciprocal(n01 * n01, y, 2 * k01 + C11N_EXP - ks, 16, 0, 32767)
    new = (sat(xp + dx, 18), sat(t + dt, 16), c00n, c01n, max(0, c11 - term))
    return new, increment


def follow_road(seed, init, layers):
    """Follow one road through layers 1 to 10: ("track" or "drop", trk96)."""
    blocks = {
        0: (signed(seed['x0'], 18), signed(seed['tx'], 16), signed(seed['c00'], 16),
            signed(seed['c01'], 16), signed(seed['c11'], 16)),
        1: (signed(init['y0'], 18), signed(init['ty0'], 16), signed(init['c00'], 16),
            signed(init['c01'], 16), signed(init['c11'], 16)),
    }
    hits = [0, 0]
    chi2 = 0
    for layer in layers:
        view = layer['view'] & 1
        blocks[view], increment = update_layer(blocks[view], layer)
        if increment is not None:
            hits[view] += 1
            chi2 = min(4095, chi2 + increment)

    x, tx = blocks[0][:2]
    y, ty = blocks[1][:2]
    bx = unsigned(seed['bx'], 8)
    trk = (unsigned(x, 18) | unsigned(tx, 16) << 18 | unsigned(y, 18) << 34
           | unsigned(ty, 16) << 52 | chi2 << 68 | hits[0] << 80 | hits[1] << 83
           | bx << 86)
    drop = chi2 > unsigned(init['chi2_max'], 12) or hits[0] + hits[1] < unsigned(init['min_hits'], 4)
    return ('drop' if drop else 'track'), trk


def unpack_track(trk):
    return {
        'x': signed(trk, 18),
        'tx': signed(trk >> 18, 16),
        'y': signed(trk >> 34, 18),
        'ty': signed(trk >> 52, 16),
        'chi2': unsigned(trk >> 68, 12),
        'x_hits': unsigned(trk >> 80, 3),
        'y_hits': unsigned(trk >> 83, 3),
        'bx': unsigned(trk >> 86, 8),
    }


# field values from physical quantities (u, slopes, u^2)
def c00_field(variance):
    return clamp(round(variance / 2.0 ** C00_EXP), 0, 32767)


def c01_field(covariance):
    return sat(round(covariance / 2.0 ** C01_EXP), 16)


def c11_field(variance):
    return clamp(round(variance / 2.0 ** C11_EXP), 0, 32767)


def dz2_field(dz):
    return min(65535, round(dz * dz / 2.0 ** DZ2_EXP))


def var_field(sigma):
    return min(65535, round(sigma * sigma / 2.0 ** VAR_EXP))


def chi2_field(chi2):
    return clamp(round(chi2 / 2.0 ** CHI2_EXP), 0, 4095)
