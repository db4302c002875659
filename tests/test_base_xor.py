#!/usr/bin/env python3
# Base-layer XOR tests

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "base_xor.py"
SITE_UM = 0.054
LAYERS = ["WELL=1/0", "FIN=2/0", "GATE=7/0", "ACTIVE=11/0", "LISD=17/0", "V0=18/0", "M1=19/0", "M1.PIN=19/251",
          "BOUNDARY=100/0"]
ABOVE_M1 = ["20/*", "21/*"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def draw_layout(dbu=0.00025, moved=None, wider_m2=False, pin="Y", dummy=False):
    layout = db.Layout()
    layout.dbu = dbu
    layer = {spec: layout.layer(*spec) for spec in [(1, 0), (2, 0), (7, 0), (11, 0), (17, 0), (18, 0), (19, 0),
                                                    (19, 251), (100, 0), (20, 0), (21, 0), (8, 0)]}

    # Draw an inverter four sites wide
    cell = layout.create_cell("INVx1_TEST")
    width = 4 * SITE_UM
    cell.shapes(layer[(1, 0)]).insert(db.DBox(0, 0.135, width, 0.270))
    for fin in range(5):
        cell.shapes(layer[(2, 0)]).insert(db.DBox(0, 0.018 + 0.054 * fin, width, 0.024 + 0.054 * fin))
    for gate in range(1, 4):
        cell.shapes(layer[(7, 0)]).insert(db.DBox(gate * SITE_UM - 0.008, 0, gate * SITE_UM + 0.008, 0.270))
    cell.shapes(layer[(11, 0)]).insert(db.DBox(0.027, 0.045, 0.189, 0.225))
    cell.shapes(layer[(17, 0)]).insert(db.DBox(0.072, 0.027, 0.090, 0.243))
    cell.shapes(layer[(18, 0)]).insert(db.DBox(0.072, 0.126, 0.090, 0.144))
    cell.shapes(layer[(19, 0)]).insert(db.DPath([db.DPoint(0.081, 0.063), db.DPoint(0.081, 0.207)], 0.018))
    cell.shapes(layer[(19, 0)]).insert(db.DBox(0, -0.009, width, 0.009))
    cell.shapes(layer[(19, 251)]).insert(db.DText(pin, db.DTrans(db.DVector(0.081, 0.135))))
    cell.shapes(layer[(100, 0)]).insert(db.DBox(0, 0, width, 0.270))

    # Place two rows of eight, one site apart, with M2 wires and V1 above them
    top = layout.create_cell("chip")
    for row in range(2):
        for column in range(8):
            x = column * 5 * SITE_UM
            if moved == (row, column):
                x += SITE_UM
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, row * 0.270))))
        wire = db.DBox(0, row * 0.270 + 0.120, 40 * SITE_UM, row * 0.270 + 0.138)
        if wider_m2 and row == 1:
            wire = wire.enlarged(db.DVector(0, 0.009))
        top.shapes(layer[(20, 0)]).insert(wire)
        top.shapes(layer[(21, 0)]).insert(db.DBox(0.072, row * 0.270 + 0.120, 0.090, row * 0.270 + 0.138))
    if dummy:
        top.shapes(layer[(8, 0)]).insert(db.DBox(0.5, 0.1, 0.6, 0.2))
    return layout


def write(layout, path):
    layout.write(str(path))
    return path


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def xor(layout_a, layout_b, *options, layers=LAYERS):
    return run(layout_a, layout_b, "--top", "chip", "--layers", *layers, "--ignore", *ABOVE_M1, *options)


def row_of(output, name):
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == name:
            return words
    raise AssertionError(f"no line for {name}")


@pytest.fixture
def base(tmp_path):
    return write(draw_layout(), tmp_path / "a.gds")


def test_same_layout_passes(base):
    result = xor(base, base)
    assert result.returncode == 0
    assert "base_xor: PASS" in result.stdout
    assert row_of(result.stdout, "total")[1:] == ["0", "0.000000", "0"]
    for spec in LAYERS:
        assert row_of(result.stdout, spec.split("=")[0])[2] == "0"


def test_instance_moved_by_one_site_fails(base, tmp_path):
    moved = write(draw_layout(moved=(1, 7)), tmp_path / "moved.gds")
    result = xor(base, moved)
    assert result.returncode == 1
    assert "base_xor: FAIL" in result.stdout
    for name in ("GATE", "ACTIVE", "LISD", "V0", "M1", "BOUNDARY"):
        assert int(row_of(result.stdout, name)[2]) > 0, name
    assert int(row_of(result.stdout, "M1.PIN")[4]) == 2


def test_changed_m2_passes(base, tmp_path):
    wider = write(draw_layout(wider_m2=True), tmp_path / "m2.gds")
    assert xor(base, wider).returncode == 0


def test_tiles_and_threads_leave_the_figures_unchanged(base, tmp_path):
    moved = write(draw_layout(moved=(0, 3)), tmp_path / "moved.gds")
    whole = xor(base, moved, "--tile-um", "100", "--threads", "1")
    tiled = xor(base, moved, "--tile-um", "0.05", "--threads", "4")
    assert whole.returncode == tiled.returncode == 1
    assert "about 484 tiles" in tiled.stdout
    assert int(row_of(whole.stdout, "total")[1]) > 0
    for spec in LAYERS:
        name = spec.split("=")[0]
        assert row_of(whole.stdout, name)[2:5] == row_of(tiled.stdout, name)[2:5], name


def test_other_database_unit_passes(base, tmp_path):
    finer = write(draw_layout(dbu=0.000125), tmp_path / "finer.gds")
    assert xor(base, finer).returncode == 0
    moved = write(draw_layout(dbu=0.000125, moved=(0, 0)), tmp_path / "moved.gds")
    assert xor(base, moved).returncode == 1


def test_renamed_pin_label_fails(base, tmp_path):
    renamed = write(draw_layout(pin="Z"), tmp_path / "renamed.gds")
    result = xor(base, renamed)
    assert result.returncode == 1
    assert row_of(result.stdout, "total")[1:] == ["0", "0.000000", "32"]


def test_layer_empty_in_a_fails(base):
    result = xor(base, base, layers=LAYERS + ["DUMMY=8/0"])
    assert result.returncode == 1
    assert "holds no shapes in A" in result.stdout


def test_layer_in_neither_list_fails(base, tmp_path):
    extra = write(draw_layout(dummy=True), tmp_path / "dummy.gds")
    result = xor(base, extra)
    assert result.returncode == 1
    assert "layers in neither list: 8/0" in result.stdout


def test_missing_file_and_cell_fail(base, tmp_path):
    assert xor(base, tmp_path / "none.gds").returncode == 1
    result = run(base, base, "--top", "other", "--layers", *LAYERS)
    assert result.returncode == 1
    assert "has no cell other" in result.stdout


def test_bad_input_fails(base, tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a layout")
    assert xor(base, broken).returncode == 1
    assert xor(base, base, "--threads", "four").returncode == 1
    assert xor(base, base, layers=["M1=19"]).returncode == 1


# Bad copies of a real layout: one standard cell moved by one site, and one M2 shape made wider
def make_bad_copies(source, top_name, folder):
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(top_name)

    # Move the first logic cell of the top
    instance = next(inst for inst in top.each_inst()
                    if inst.cell.name.endswith(("_R", "_L", "_SL")) and not inst.cell.name.startswith(PHYSICAL))
    print(f"moving {instance.cell.name} at {instance.dcplx_trans.disp} by {SITE_UM} um in x")
    instance.transform(db.DTrans(db.DVector(SITE_UM, 0)))
    write(layout, folder / f"{top_name}_moved.gds")
    instance.transform(db.DTrans(db.DVector(-SITE_UM, 0)))

    # Widen the first M2 shape of the top
    shape = next(iter(top.shapes(layout.layer(20, 0)).each()))
    box = shape.dbbox()
    print(f"widening the M2 shape at {box} by {SITE_UM} um")
    shape.delete()
    top.shapes(layout.layer(20, 0)).insert(box.enlarged(db.DVector(SITE_UM, 0)))
    write(layout, folder / f"{top_name}_m2.gds")


if __name__ == "__main__":
    make_bad_copies(Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3]))
