# Cycle model and cell-list tests

import random

import pytest

import cycle_model
import gb_model as gm
import systems
from gen_cases import CASES
from pair_rate import SETTINGS, cells

CORNER = (10.0, 20.0, 30.0)


def case(name):
    builder, seed = CASES[name]
    return builder(random.Random(seed))


def test_cell_region_slots_follow_the_cells():
    atoms, _ = systems.cell_region(random.Random(5), CORNER)
    assert len(atoms) == gm.SLOTS
    positions = [[value / systems.NM - c for value, c in zip((atom.x, atom.y, atom.z), CORNER)] for atom in atoms]
    assert all(0.0 <= p <= 3.0 for position in positions for p in position)

    # number the cells of 0.75 nm with x slowest and z fastest
    cells_of_slots = [tuple(min(3, int(p / 0.75)) for p in position) for position in positions]
    assert cells_of_slots == sorted(cells_of_slots)
    assert len(set(cells_of_slots)) > 48


def test_cell_region_pairs_follow_the_builder_rules():
    atoms, pairs = systems.cell_region(random.Random(6), CORNER)
    assert len(pairs) == 8192
    assert len({(i, j) for i, j, _ in pairs}) == 8192
    assert all(i < j and scale == 16 for i, j, scale in pairs)

    # check that groups are contiguous, in ascending first atom, with ascending second atoms
    firsts = [i for index, (i, _, _) in enumerate(pairs) if index == 0 or pairs[index - 1][0] != i]
    assert firsts == sorted(set(firsts))
    for (i, j, _), (i_next, j_next, _) in zip(pairs, pairs[1:]):
        assert i != i_next or j < j_next

    # check that the chosen pairs are the closest ones
    chosen = {(i, j) for i, j, _ in pairs}
    longest = max(systems.distance2(atoms[i], atoms[j]) for i, j in chosen)
    shortest_left = min(systems.distance2(atoms[i], atoms[j]) for i in range(len(atoms))
                        for j in range(i + 1, len(atoms)) if (i, j) not in chosen)
    assert longest <= shortest_left


def test_cells_repeat_for_a_seed_and_differ_between_seeds():
    first_atoms, first_lanes = cells(random.Random(3))
    again_atoms, again_lanes = cells(random.Random(3))
    other_atoms, _ = cells(random.Random(4))
    assert first_atoms == again_atoms and first_lanes == again_lanes
    assert first_atoms != other_atoms
    assert [len(pairs) for pairs in first_lanes] == [8192] * 4
    assert len(first_atoms) == 1024


@pytest.mark.parametrize("revision, settings, cycles, rate", [
    ("A", {}, 32453, 0.8485),
    ("A", {"ready_behind_run": False}, 31549, 0.8793),
    ("B", {}, 33911, 0.8097),
])
def test_bench_gives_the_testbench_figures(revision, settings, cycles, rate):
    atoms, lanes = case("bench")
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    assert result["cycles"] == cycles
    assert round(result["rate"], 4) == rate


class RecordingTile(cycle_model.Tile):
    """Tile that keeps lane_run before each cycle and the registers after it."""

    log = []

    def step(self, cycle, pair_valid, beat, pair_ready, start):
        ran = self.lane_run
        super().step(cycle, pair_valid, beat, pair_ready, start)
        RecordingTile.log.append((self.number, ran, self.lane_run, self.tile_ready))


def ready_log(monkeypatch, name, revision, **settings):
    RecordingTile.log = []
    monkeypatch.setattr(cycle_model, "Tile", RecordingTile)
    atoms, lanes = case(name)
    cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    return RecordingTile.log


def test_revision_a_ready_rises_a_cycle_after_lane_run(monkeypatch):
    log = ready_log(monkeypatch, "stall", "A")
    stalls = [entry for entry in log if not entry[1]]
    assert stalls
    assert not any(ready for _, ran, _, ready in stalls)


def test_revision_a_ready_before_its_mend_rises_with_lane_run(monkeypatch):
    log = ready_log(monkeypatch, "stall", "A", ready_behind_run=False)
    assert any(ready for _, ran, _, ready in log if not ran)


class UpdateLog(cycle_model.Buffer):
    """Buffer that keeps the cycle of every update it takes."""

    updates = []

    def __init__(self, policy):
        super().__init__(policy)
        self.cycles = 0

    def step(self, updates, bank, drain, running=True):
        self.cycles += 1
        if updates:
            UpdateLog.updates.append((self.cycles, tuple(updates)))
        return super().step(updates, bank, drain, running)


def test_new_i_pair_reaches_the_buffer_in_the_slot_after_it(monkeypatch):
    UpdateLog.updates = []
    monkeypatch.setattr(cycle_model, "Buffer", UpdateLog)
    atoms = [systems.make_atom("O", (1.0 + 0.1 * n, 1.0, 1.0)) for n in range(8)]
    lanes = [[(1, 2, 16), (1, 3, 16), (1, 4, 16), (5, 6, 16), (5, 7, 16)], [], [], []]
    cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(), "B")

    # the second group's new-i word and its empty slot come after (1, 4)
    first_pass = UpdateLog.updates[:5]
    assert [updates for _, updates in first_pass] == [(1, 2), (1, 3), (1, 4), (5, 6), (5, 7)]
    cycles = [cycle for cycle, _ in first_pass]
    assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [1, 1, 2, 1]


@pytest.mark.parametrize("settings, message", [
    ({"ready_free": 3}, "lost or repeated pairs"),
    ({"ready_free": 2, "stall_free": 1}, "lost or repeated pairs"),
    ({"ready_lookahead": "valid", "stall_free": 0}, "allocation without a free entry"),
])
def test_thresholds_below_revision_b_rule_fail(settings, message):
    atoms, lanes = case("combine")
    with pytest.raises(AssertionError, match=message):
        cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), "B")


@pytest.mark.parametrize("name", ["thresholds", "next-valid", "next-group", "next-group-eviction",
                                  "evict-at-allocation", "thresholds+evict", "next-group+evict"])
@pytest.mark.parametrize("case_name", ["combine", "drain", "stall"])
def test_attempts_keep_every_pair(name, case_name):
    revision, settings = SETTINGS[name]
    atoms, lanes = case(case_name)
    result = cycle_model.simulate(len(atoms), lanes, cycle_model.Policy(**settings), revision)
    assert 0 < result["rate"] <= 1
