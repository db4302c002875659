# Hand-off checks on edited copies of the built views: one pin moved, one arc wrong

# These tests need the built views, so make handoff-check-bad runs them by name, and the file name keeps them out of
# the unit tests that CI collects from scripts/.

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).parent
HANDOFF = Path(os.environ.get("GB_HANDOFF", SCRIPTS.parent / "build" / "handoff"))
LEVEL = HANDOFF / "gb_tile" / "revA"
WORK = HANDOFF / "work" / "gb_tile" / "revA"


def need(path):
    if not path.exists():
        pytest.fail(f"{path} is missing: run make handoff and make handoff-check first")
    return path


def test_moved_pin_fails(tmp_path):
    lef = need(LEVEL / "gb_tile.lef").read_text()
    block = re.search(r"  PIN clk\n.*?END clk\n", lef, re.S)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    low, high = float(rect.group(2)) + 0.144, float(rect.group(4)) + 0.144
    moved = block.group(0).replace(rect.group(0), f"RECT  {rect.group(1)} {low:.3f} {rect.group(3)} {high:.3f} ;")
    (tmp_path / "gb_tile.lef").write_text(lef.replace(block.group(0), moved))
    print(f"moved clk by 0.144 um in {tmp_path / 'gb_tile.lef'}")
    result = subprocess.run([sys.executable, str(SCRIPTS / "compare_lef.py"), str(tmp_path / "gb_tile.lef"),
                             str(need(SCRIPTS.parent / "build" / "gb_tile" / "final" / "gb_tile.def"))],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "pin clk: shapes differ" in result.stdout
    assert "1 faults" in result.stdout


def test_wrong_arc_fails(tmp_path):
    lib = need(LEVEL / "gb_tile_SS.lib").read_text()
    start = lib.index('pin("pair_valid")')
    arc = lib.index("timing_type : setup_rising;", start)
    values = re.compile(r'values\(([^)]*)\)', re.S).search(lib, arc)
    later = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.2f}", values.group(1))
    (tmp_path / "gb_tile_SS.lib").write_text(lib[:values.start(1)] + later + lib[values.end(1):])
    print(f"pair_valid setup +20 ps on the rising edge in {tmp_path / 'gb_tile_SS.lib'}")
    wrapper = tmp_path / "view.v"
    subprocess.run([sys.executable, str(SCRIPTS / "compare_views.py"), "wrapper", str(tmp_path / "gb_tile_SS.lib"),
                    "--top", "gb_tile_view", "-o", str(wrapper)], check=True)
    layout_table = need(WORK / "layout_SS.txt")
    corner_libs = need(WORK / "view_SS.libs").read_text().split()
    environment = dict(os.environ, GB_CONTEXT="view", GB_TOP="gb_tile_view", GB_TABLE=str(tmp_path / "view.txt"),
                       GB_SDC=str(SCRIPTS.parent / "constraints" / "gb_tile.func.sdc"),
                       GB_CORNER_LIBS=" ".join(corner_libs), GB_VIEW_LIB=str(tmp_path / "gb_tile_SS.lib"),
                       GB_WRAPPER=str(wrapper))
    timing = subprocess.run(["sta", "-no_init", "-exit", str(SCRIPTS.parent / "flow" / "handoff" / "port_timing.tcl")],
                            env=environment, capture_output=True, text=True)
    assert timing.returncode == 0, timing.stdout[-2000:]
    result = subprocess.run([sys.executable, str(SCRIPTS / "compare_views.py"), "compare", "--layout", str(layout_table),
                             "--view", str(tmp_path / "view.txt"), "--lib", str(tmp_path / "gb_tile_SS.lib")],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "over: input setup pair_valid" in result.stdout
