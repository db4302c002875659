# Arithmetic unit tests

import random

import gb_arith as ga


def test_sign_and_saturation():
    assert ga.sign(24, 0xFFFFFF) == -1
    assert ga.sign(24, 0x800000) == -(1 << 23)
    assert ga.sign(24, 0x7FFFFF) == (1 << 23) - 1
    assert ga.sat_s(12, 5000) == 2047
    assert ga.sat_s(12, -5000) == -2048
    assert ga.sat_u(16, -3) == 0
    assert ga.sat_u(16, 1 << 20) == 0xFFFF


def test_floor_shift():
    assert (-1) >> 4 == -1
    assert (-17) >> 4 == -2
    assert ga.scale(-1, 16) == -1
    assert ga.scale(-3, 1) == -1


def test_interpolate_by_hand():
    # check one segment at t = 0.5: a = 50, v = 1000 + (0.5 * 250)
    v, p = ga.interpolate(1000, 200, 100, 0x8000)
    assert (v, p) == (1125, 300)
    entry = ga.pack_entry(-5, -7, 9)
    assert ga.split_entry(entry) == (-5, -7, 9)
    table = [0] * 256
    table[3] = ga.pack_entry(1000, 200, 100)
    assert ga.lookup(table, (3 << 16) | 0x8000, 8) == (562, 150)
    assert ga.lookup(table, (3 << 16) | 0x8000, 16) == (1125, 300)


def test_periodic_difference():
    assert ga.delta(0, 0xFFFFFF) == 1
    assert ga.delta(0xFFFFFF, 0) == -1
    assert ga.delta(0x10, 0x30) == -0x20
    dx, dy, dz, in_range, r2, r2q = ga.geometry(0xFFFF00, 0, 0, 0x000100, 0, 0)
    assert (dx, dy, dz, in_range) == (-0x200, 0, 0, True)
    assert r2 == 0x40000 and r2q == 0x100


def test_range_limits():
    lim = ga.RANGE_LIMIT
    assert not ga.geometry(lim, 0, 0, 0, 0, 0)[3]
    assert ga.geometry(lim - 1, 0, 0, 0, 0, 0)[3]
    # each component in range but the sphere not
    c = 100000
    dx, dy, dz, in_range, r2, _ = ga.geometry(c, c, 0, 0, 0, 0)
    assert r2 >= ga.R2_LIMIT and not in_range


def test_out_of_range_pair_gives_zeros():
    table = [ga.pack_entry(1 << 22, -1000, 10)] * 256
    far = (1 << 17, 0, 0, 1000, 2000)
    near = (0, 0, 0, -1000, 2000)
    for pass_number in (1, 2, 3):
        upd_i, upd_j, mask, e = ga.pair_update(pass_number, near, far, 20000, 20000, 16, table, table)
        assert upd_i == (0, 0, 0, 0) and upd_j == (0, 0, 0, 0) and e == 0
        assert mask == ga.PASS_MASK[pass_number]


def test_pass1_by_hand():
    upd_i, upd_j, mask, e = ga.pass1_math(4096, 100, 300)
    assert upd_i == (0, 0, 0, 300) and upd_j == (0, 0, 0, 100)
    assert mask == 0b1000 and e == 0
    upd_i, _, _, _ = ga.pass1_math(-4097, 1, 1)
    assert upd_i[3] == ga.to32(-2)


def test_pass2_by_hand():
    s = 1 << 13
    w, m, u = ga.pass2_weights(s, s, 1 << 12)
    assert (w, m, u) == (1 << 12, 1 << 12, 1 << 8)
    upd_i, upd_j, mask, e = ga.pass2_math(1 << 16, -(1 << 16), w, m, u, 1 << 12, 1 << 12, s, s, 1 << 16, 0, 0)
    # qq = 2^16, e = 2^16 * 2^12 >> 16, f = -(2^16 * 2^12 >> 16)
    assert ga.signed32(e) == 1 << 12
    assert ga.signed32(upd_i[0]) == -(1 << 12) and ga.signed32(upd_j[0]) == 1 << 12
    # gk = 2^16 + (2^8 * -2^16 >> 23) = 2^16 - 2
    assert ga.signed32(upd_i[3]) == ((1 << 16) * ((s * ((1 << 16) - 2)) >> 16)) >> 16
    assert mask == 0b1111


def test_pair_forces_cancel():
    rng = random.Random(5)
    table = [ga.pack_entry(rng.randrange(-1 << 23, 1 << 23), rng.randrange(-1 << 19, 1 << 19),
                           rng.randrange(-1 << 19, 1 << 19)) for _ in range(256)]
    for _ in range(2000):
        atom_i = (rng.randrange(1 << 24), rng.randrange(1 << 24), rng.randrange(1 << 24),
                  rng.randrange(-1 << 15, 1 << 15), rng.randrange(1 << 12))
        offset = [rng.randrange(-1 << 17, 1 << 17) for _ in range(3)]
        atom_j = ((atom_i[0] + offset[0]) & ga.MASK24, (atom_i[1] + offset[1]) & ga.MASK24,
                  (atom_i[2] + offset[2]) & ga.MASK24, rng.randrange(-1 << 15, 1 << 15),
                  rng.randrange(1 << 12))
        for pass_number in (2, 3):
            word_i = rng.randrange(1 << 24)
            word_j = rng.randrange(1 << 24)
            upd_i, upd_j, _, _ = ga.pair_update(pass_number, atom_i, atom_j, word_i, word_j,
                                                rng.randrange(32), table, table)
            for field in range(3):
                assert ga.add32(upd_i[field], upd_j[field]) == 0
            if pass_number == 3:
                assert upd_i[3] == 0 and upd_j[3] == 0


def test_wrapping_sums():
    assert ga.add32(0x7FFFFFFF, 1) == 0x80000000
    assert ga.signed32(ga.add32(0x7FFFFFFF, 1)) == -(1 << 31)
    assert ga.add32(0xFFFFFFFF, 1) == 0
    values = [random.Random(9).randrange(1 << 32) for _ in range(50)]
    forward = backward = 0
    for value in values:
        forward = ga.add32(forward, value)
    for value in reversed(values):
        backward = ga.add32(backward, value)
    assert forward == backward == sum(values) & ga.MASK32


def test_radius_map_by_hand():
    # y = 0x10000 * 128 >> 8 = 0x8000, t = 20000 + (-256 * 0x8000 >> 16) = 19872
    s, slope, eself, aux = ga.radius_map(0x10000, 1 << 12, 128, 128, 20000, -256)
    assert s == 19872
    assert slope == ((-256 * 128 >> 7) * 128) >> 12 == -8
    qs = ((1 << 12) * 19872) >> 12
    assert ga.signed32(eself) == -((qs * qs) >> 9)
    assert ga.signed32(aux) == -(((1 << 12) * qs) >> 12)
    assert ga.radius_index(-5, 200) == 0
    assert ga.radius_index(1 << 30, 255) == ga.MASK24
    entry = ga.pack_radius_entry(0x3FFFF, -1)
    assert ga.split_radius_entry(entry) == (0x3FFFF, -1)


def test_chain_factor():
    assert ga.chain_factor(4096, 3) == 3
    assert ga.chain_factor(-1, 1) == -1
    assert ga.chain_factor(1 << 31, 2047) == (1 << 23) - 1
    assert ga.chain_factor(-(1 << 31), 2047) == -(1 << 23)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("pass", name)
