# Revision tests: acceptance rule, status register and overflow flag

import random

import gb_arith as ga
import gb_model as gm
import tables
from gen_cases import CASES

BIG = 0x40000000
NEGATIVE_BIG = 0xC0000000


def fields(aux=0, fx=0):
    return (fx, 0, 0, aux)


def test_ready_thresholds():
    assert gm.READY_FREE == {"A": 2, "B": 4}


def test_acceptance_rule():
    for valid in (0, 1):
        for ready in (0, 1):
            for ready_last in (0, 1):
                assert gm.beat_taken("A", valid, ready, ready_last) == bool(valid and ready)
                assert gm.beat_taken("B", valid, ready, ready_last) == bool(valid and ready_last)


def run_status(revision, cycles):
    """Step a status register through cycles of keyword arguments; return its flag after each."""
    status = gm.TileStatus(revision)
    flags = []
    for cycle in cycles:
        status.step(**cycle)
        flags.append(status.overflow)
    return status, flags


def clear_write(data=gm.EVICTIONS_CLEAR):
    return (gm.REG_EVICTIONS, data)


def test_flag_set_one_cycle_after_the_add():
    # add in cycle 0, set at the end of cycle 1, seen by a read in cycle 2
    status, flags = run_status("B", [{"add_overflow": True}, {}, {}, {}])
    assert flags == [False, True, True, True]
    assert status.read() == gm.STATUS_OVERFLOW


def test_read_returns_the_value_before_the_set():
    # read() after step k is what a read performed in cycle k + 1 returns
    status = gm.TileStatus("B")
    status.step(add_overflow=True)
    assert status.read() == 0
    status.step()
    assert status.read() == gm.STATUS_OVERFLOW


def test_flag_cleared_by_evictions_write():
    status, _ = run_status("B", [{"add_overflow": True}, {}])
    status.step(write=clear_write())
    assert not status.overflow
    status.step(write=clear_write(0xFFFFFFFF), add_overflow=True)
    status.step()
    status.step(write=clear_write(0xFFFFFFFF))
    assert not status.overflow


def test_writes_that_keep_the_flag():
    status, _ = run_status("B", [{"add_overflow": True}, {}])
    for write in [(gm.REG_STATUS, gm.STATUS_OVERFLOW), (gm.REG_STATUS, 0xFFFFFFFF), (gm.REG_STATUS, 0),
                  (gm.REG_EVICTIONS, 0xFFFFFFFE), (gm.REG_EVICTIONS, 0), (gm.REG_PAIRS, 1), (gm.REG_STALLS, 1)]:
        status.step(write=write)
        assert status.overflow, write


def test_status_write_clears_the_error_alone():
    status, _ = run_status("B", [{"add_overflow": True, "error_set": True}, {}])
    status.step(write=(gm.REG_STATUS, 0xFFFFFFFF))
    assert status.overflow and not status.error
    status.step(error_set=True, write=(gm.REG_STATUS, gm.STATUS_ERROR))
    assert status.error


def test_set_wins_over_a_clear_in_its_cycle():
    # the set comes in the cycle after the add, so a clear there is overridden
    _, flags = run_status("B", [{"add_overflow": True}, {"write": clear_write()}, {}])
    assert flags == [False, True, True]


def test_clear_in_the_add_cycle_is_overridden_by_the_later_set():
    _, flags = run_status("B", [{"add_overflow": True}, {}, {"add_overflow": True, "write": clear_write()},
                                {"write": clear_write()}, {}])
    assert flags == [False, True, False, True, True]


def test_clear_after_the_set_wins():
    _, flags = run_status("B", [{"add_overflow": True}, {}, {"write": clear_write()}, {}])
    assert flags == [False, True, False, False]


def test_reset_clears_the_flag():
    _, flags = run_status("B", [{"add_overflow": True}, {}, {"reset": True}, {"reset": True}, {}])
    assert flags == [False, True, False, False, False]


def test_add_before_the_reset_is_lost():
    # add in the last cycle before the registers enter the reset: the reset wins in the set's cycle
    _, flags = run_status("B", [{"add_overflow": True}, {"reset": True}, {"reset": True}, {}, {}])
    assert flags == [False] * 5


def test_add_during_the_reset_is_lost():
    # the buffer's add of the update before the reset lands in the reset's first cycle, and
    # from the second cycle the adders add to zero
    adds = gm.BufferAdds()
    status = gm.TileStatus("B")
    timeline = [((5, 8, fields(BIG), fields(0)), False), ((5, 9, fields(BIG), fields(0)), False),
                (None, True), ((5, 10, fields(BIG), fields(0)), True), ((5, 11, fields(BIG), fields(0)), False),
                (None, False), (None, False)]
    found = []
    for update, reset in timeline:
        add = adds.step(update, reset)
        found.append(add)
        status.step(add_overflow=add, reset=reset)
    assert found == [False, False, True, False, False, False, False]
    assert not status.overflow


def test_add_after_the_reset_sets_the_flag():
    _, flags = run_status("B", [{"reset": True}, {"reset": True}, {"add_overflow": True}, {}])
    assert flags == [False, False, False, True]


def test_status_revision_a_reads_zero_in_bit_1():
    status, flags = run_status("A", [{"add_overflow": True}, {}, {}])
    assert flags == [False] * 3 and status.read() == 0
    status.step(error_set=True)
    assert status.read() == gm.STATUS_ERROR
    status.step(write=(gm.REG_STATUS, gm.STATUS_ERROR))
    assert status.read() == 0


def test_add_overflow_by_hand():
    assert gm.add_overflows(0x7FFFFFFF, 1)
    assert gm.add_overflows(BIG, BIG)
    assert gm.add_overflows(0x80000000, 0xFFFFFFFF)
    assert not gm.add_overflows(0x7FFFFFFF, 0xFFFFFFFF)
    assert not gm.add_overflows(0x80000000, 0x7FFFFFFF)
    assert not gm.add_overflows(NEGATIVE_BIG, NEGATIVE_BIG)
    assert not gm.add_overflows(0, 0x80000000)


def test_add_overflow_matches_carry_into_bit_31():
    # The tile forms the flag from the carry into bit 31 and the operands' signs
    rng = random.Random(21)
    edges = [0, 1, 0x3FFFFFFF, BIG, 0x7FFFFFFF, 0x80000000, 0x80000001, NEGATIVE_BIG, 0xFFFFFFFF]
    operands = [(a, b) for a in edges for b in edges]
    operands += [(rng.randrange(1 << 32), rng.randrange(1 << 32)) for _ in range(20000)]
    for augend, addend in operands:
        carry = ((augend & 0x7FFFFFFF) + (addend & 0x7FFFFFFF)) >> 31
        flag = bool(((augend >> 31) ^ carry) & ((addend >> 31) ^ carry))
        exact = ga.signed32(augend) + ga.signed32(addend)
        assert gm.add_overflows(augend, addend) == flag == (not -(1 << 31) <= exact < (1 << 31))


def test_group_updates_meet_in_one_entry():
    # three pairs of one group: atom 5's updates add up past the top of the range
    timeline = [None, (5, 8, fields(BIG), fields(1)), (5, 9, fields(BIG - 1), fields(1)),
                (5, 10, fields(1), fields(1))]
    assert not gm.buffer_overflow(timeline[:3])
    assert gm.buffer_overflow(timeline)


def test_second_atoms_do_not_meet():
    # a second atom's entry is committed when the next cycle brings no hit on it
    timeline = [None, (5, 8, fields(0), fields(BIG)), (5, 9, fields(0), fields(BIG)),
                (6, 8, fields(0), fields(BIG))]
    assert not gm.buffer_overflow(timeline)
    assert gm.buffer_overflow(timeline[:2] + [(5, 8, fields(0), fields(BIG))])


def test_idle_limit_splits_updates():
    # one empty cycle keeps the entry live, two commit it
    hit = (5, 9, fields(BIG), fields(0))
    first = (5, 8, fields(BIG), fields(0))
    assert gm.buffer_overflow([first, None, hit])
    assert not gm.buffer_overflow([first, None, None, hit])


def test_next_group_meets_the_last_first_atom():
    # the next group's first pair arrives after its empty slot and still hits atom 5
    pairs = [(5, 8, 16), (5, 9, 16), (9, 5, 16)]
    updates = [(fields(BIG), fields(0)), (fields(BIG - 1), fields(0)), (fields(0), fields(1))]
    timeline = gm.lane_timeline(pairs, updates)
    assert timeline[0] is None and timeline[3] is None
    assert gm.buffer_overflow(timeline)


def test_negative_sums_and_forces():
    timeline = [None, (5, 8, fields(fx=NEGATIVE_BIG), fields()), (5, 9, fields(fx=NEGATIVE_BIG), fields())]
    assert not gm.buffer_overflow(timeline)
    timeline.append((5, 10, fields(fx=0xFFFFFFFF), fields()))
    assert gm.buffer_overflow(timeline)


def small_case():
    builder, seed = CASES["small"]
    atoms, lanes = builder(random.Random(seed))
    return atoms, lanes, tables.descreen_table()[0], tables.kernel_table()[0], tables.radius_table()


def test_revisions_give_the_same_results():
    atoms, lanes, descreen, kernel, radius = small_case()
    result_a = gm.evaluate(atoms, lanes, descreen, kernel, radius)
    result_b = gm.evaluate(atoms, lanes, descreen, kernel, radius, revision="B")
    assert result_a.results == result_b.results and result_a.energy == result_b.energy
    assert result_a.overflow == [False] * 4
    assert result_b.overflow == [False] * 4


def test_directed_overflow_in_one_lane():
    # lane 1 gets a group of 140 pairs through a flat descreening table at its largest
    # value, so atom i's sum passes 2^31 in pass 1; the other lanes keep the small case
    atoms, lanes, descreen, kernel, radius = small_case()
    flat = [ga.pack_entry((1 << 23) - 1, 0, 0)] * 256
    for atom in atoms[256:512]:
        atom.x, atom.y, atom.z, atom.d = atoms[256].x, atoms[256].y, atoms[256].z, 0xFFF
    group = [(0, slot, 31) for slot in range(1, 141)]
    lanes = [lanes[0], group, lanes[2], lanes[3]]
    result = gm.evaluate(atoms, lanes, flat, kernel, radius, revision="B")
    print("overflow flags", result.overflow)
    assert result.overflow == [False, True, False, False]
    assert gm.evaluate(atoms, lanes, flat, kernel, radius).overflow == [False] * 4

    # 120 pairs stay in range
    lanes[1] = group[:120]
    assert gm.evaluate(atoms, lanes, flat, kernel, radius, revision="B").overflow == [False] * 4


def test_flag_timing_of_a_group():
    # the third pair's add, one cycle after it reaches the buffer, overflows
    timeline = [None, (5, 8, fields(BIG), fields(1)), (5, 9, fields(BIG - 1), fields(1)),
                (5, 10, fields(1), fields(1))]
    assert gm.add_cycles(timeline) == [4]
    flags = gm.flag_cycles(timeline)
    assert flags.index(True) == 5 and all(flags[5:])


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("pass", name)
