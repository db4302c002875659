# Solvation cluster arithmetic

MASK32 = (1 << 32) - 1
MASK24 = (1 << 24) - 1

MASK_PASS1 = 0b1000
MASK_PASS2 = 0b1111
MASK_PASS3 = 0b0111

RANGE_LIMIT = 1 << 17
R2_LIMIT = 1 << 34


# Integer helpers

def sign(bits, x):
    """Read the low `bits` of x as a two's-complement number."""
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def sat_s(bits, x):
    """Clamp x to the signed range of `bits` bits."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat_u(bits, x):
    """Clamp x to 0 .. 2^bits - 1."""
    return max(0, min((1 << bits) - 1, x))


def to32(x):
    """Truncate x to a 32-bit field (unsigned bit pattern)."""
    return x & MASK32


def signed32(x):
    """Read a 32-bit field as a signed number."""
    return sign(32, x)


def add32(a, b):
    """Wrapping 32-bit sum of two fields."""
    return (a + b) & MASK32


# Interpolation

def split_entry(entry):
    """Split a 64-bit table entry into (c0, c1, c2), all signed."""
    return sign(24, entry), sign(20, entry >> 24), sign(20, entry >> 44)


def pack_entry(c0, c1, c2):
    """Pack signed c0 (24 bits), c1 and c2 (20 bits) into a 64-bit entry."""
    return (c0 & MASK24) | ((c1 & 0xFFFFF) << 24) | ((c2 & 0xFFFFF) << 44)


def interpolate(c0, c1, c2, t):
    """Value and slope (v, p) of one segment at fraction t (16 bits)."""
    a = (t * c2) >> 16
    v = c0 + ((t * (c1 + a)) >> 16)
    p = c1 + ((t * c2) >> 15)
    return v, p


def scale(x, sc):
    """Multiply by the pair scale code, sc / 16."""
    return (x * sc) >> 4


def lookup(table, u, sc):
    """Scaled value and slope (vs, ps) of a 256-entry table at 24-bit u."""
    c0, c1, c2 = split_entry(table[(u >> 16) & 0xFF])
    v, p = interpolate(c0, c1, c2, u & 0xFFFF)
    return scale(v, sc), scale(p, sc)


# Geometry

def delta(a, b):
    """Periodic coordinate difference a - b, signed 24 bits."""
    return sign(24, a - b)


def geometry(xi, yi, zi, xj, yj, zj):
    """Return (dx, dy, dz, in_range, r2, r2q) for the pair (i, j)."""
    dx, dy, dz = delta(xi, xj), delta(yi, yj), delta(zi, zj)
    in_range = abs(dx) < RANGE_LIMIT and abs(dy) < RANGE_LIMIT and abs(dz) < RANGE_LIMIT
    r2 = dx * dx + dy * dy + dz * dz
    in_range = in_range and r2 < R2_LIMIT
    return dx, dy, dz, in_range, r2, r2 >> 10


# Pair math

ZERO_UPDATE = (0, 0, 0, 0)


def pass1_math(vs, d_i, d_j):
    """Pass 1 updates (upd_i, upd_j, mask, e) from the descreening value."""
    aux_i = (vs * d_j) >> 12
    aux_j = (vs * d_i) >> 12
    return (0, 0, 0, to32(aux_i)), (0, 0, 0, to32(aux_j)), MASK_PASS1, 0


def pass2_weights(s_i, s_j, r2q):
    """Pass 2 products ahead of the table: (w, m, u)."""
    w = (s_i * s_j) >> 14
    m = sat_u(24, (w * w) >> 12)
    u = sat_u(24, (r2q * m) >> 16)
    return w, m, u


def pass2_math(vs, ps, w, m, u, q_i, q_j, s_i, s_j, dx, dy, dz):
    """Pass 2 updates (upd_i, upd_j, mask, e) from the Born-kernel value."""
    qq = (q_i * q_j) >> 8
    e = (qq * ((w * vs) >> 16)) >> 16
    f = (qq * ((m * ps) >> 16)) >> 16
    fx, fy, fz = (f * dx) >> 16, (f * dy) >> 16, (f * dz) >> 16
    gk = vs + ((u * ps) >> 23)
    aux_i = (qq * ((s_j * gk) >> 16)) >> 16
    aux_j = (qq * ((s_i * gk) >> 16)) >> 16
    upd_i = (to32(fx), to32(fy), to32(fz), to32(aux_i))
    upd_j = (to32(-fx), to32(-fy), to32(-fz), to32(aux_j))
    return upd_i, upd_j, MASK_PASS2, to32(e)


def pass3_math(ps, c_i, c_j, d_i, d_j, dx, dy, dz):
    """Pass 3 updates (upd_i, upd_j, mask, e) from the descreening slope."""
    cs = (c_i * d_j + c_j * d_i) >> 12
    f = (cs * ps) >> 16
    fx, fy, fz = (f * dx) >> 16, (f * dy) >> 16, (f * dz) >> 16
    upd_i = (to32(fx), to32(fy), to32(fz), 0)
    upd_j = (to32(-fx), to32(-fy), to32(-fz), 0)
    return upd_i, upd_j, MASK_PASS3, 0


PASS_MASK = {1: MASK_PASS1, 2: MASK_PASS2, 3: MASK_PASS3}


def pair_update(pass_number, atom_i, atom_j, word_i, word_j, sc, descreen, kernel):
    """Whole pair of one pass: (upd_i, upd_j, mask, e).

    atom_i and atom_j are (x, y, z, q, d) tuples, word_i and word_j the
    cached pass words (0, s or c), descreen and kernel the 256-entry tables.
    An out-of-range pair gives zero updates with the pass's mask.
    """
    xi, yi, zi, q_i, d_i = atom_i
    xj, yj, zj, q_j, d_j = atom_j
    dx, dy, dz, in_range, _, r2q = geometry(xi, yi, zi, xj, yj, zj)
    if not in_range:
        return ZERO_UPDATE, ZERO_UPDATE, PASS_MASK[pass_number], 0
    if pass_number == 1:
        vs, _ = lookup(descreen, r2q, sc)
        return pass1_math(vs, d_i, d_j)
    if pass_number == 2:
        s_i, s_j = word_i & 0xFFFF, word_j & 0xFFFF
        w, m, u = pass2_weights(s_i, s_j, r2q)
        vs, ps = lookup(kernel, u, sc)
        return pass2_math(vs, ps, w, m, u, q_i, q_j, s_i, s_j, dx, dy, dz)
    c_i, c_j = sign(24, word_i), sign(24, word_j)
    _, ps = lookup(descreen, r2q, sc)
    return pass3_math(ps, c_i, c_j, d_i, d_j, dx, dy, dz)


# Radius map and chain factor

def split_radius_entry(entry):
    """Split a 34-bit radius entry into (corr, rs)."""
    return entry & 0x3FFFF, sign(16, entry >> 18)


def pack_radius_entry(corr, rs):
    """Pack corr (unsigned 18 bits) and rs (signed 16 bits) into 34 bits."""
    return (corr & 0x3FFFF) | ((rs & 0xFFFF) << 18)


def radius_map(total, q, rho, kappa, corr, rs):
    """Radius map of one atom: (s, slope, eself, aux).

    total is the signed pass-1 sum, corr and rs the radius entry that
    y[23:16] selects (see radius_index).
    """
    y = radius_index(total, rho)
    t = corr + ((rs * (y & 0xFFFF)) >> 16)
    s = sat_u(16, (max(t, 0) * kappa) >> 7)
    sl = (rs * kappa) >> 7
    slope = sat_s(12, (sl * rho) >> 12)
    qs = (q * s) >> 12
    eself = -((qs * qs) >> 9)
    aux = -((q * qs) >> 12)
    return s, slope, to32(eself), to32(aux)


def radius_index(total, rho):
    """Scaled descreening sum y (24 bits); y >> 16 picks the radius entry."""
    return sat_u(24, (max(total, 0) * rho) >> 8)


def radius_map_table(total, q, rho, kappa, radius_table):
    """Radius map with the 256-entry radius table: (s, slope, eself, aux)."""
    corr, rs = split_radius_entry(radius_table[radius_index(total, rho) >> 16])
    return radius_map(total, q, rho, kappa, corr, rs)


def chain_factor(aux, slope):
    """Chain factor c (signed 24 bits) from the signed aux sum and slope."""
    return sat_s(24, (aux * slope) >> 12)
