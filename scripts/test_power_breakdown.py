"""Tests of scripts/power_breakdown.py on a small made-up run: it passes on consistent inputs and fails on a figure
that its groups do not rebuild, on a missing enable activity and on a line that does not parse."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_breakdown.py")

ROWS = [
    ("u_buffer.sums[0][0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.0e-6, 0.1e-6, 0.01e-6),
    ("u_lane.u_pair_math.weight[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.2e-6, 0.2e-6, 0.02e-6),
    ("_000123_", "NAND2xp33_ASAP7_75t_SL", 0.3e-6, 0.4e-6, 0.03e-6),
    ("clkbuf_leaf_0_clk", "BUFx12_ASAP7_75t_L", 5.0e-6, 10.0e-6, 0.001e-6),
    ("u_cache.u_sram.u_macro", "fakeram_256x128", 2.8e-3, 0.05e-3, 0.13e-3),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]

NETLIST = """module gb_tile (clk, a);
 input clk;
 input a;
 SDFHx1_ASAP7_75t_R \\u_buffer.sums[0][0]$_DFF_P_  (.CLK(clknet_leaf_0_clk), .D(n1), .QN(q0), .SE(a), .SI(a));
 SDFHx1_ASAP7_75t_L \\u_lane.u_pair_math.weight[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk), .D(a), .QN(q1), .SE(a), .SI(a));
 NAND2xp33_ASAP7_75t_SL _000123_ (.A(q1), .B(a), .Y(n1));
 BUFx12_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk), .Y(clknet_leaf_0_clk));
 fakeram_256x128 \\u_cache.u_sram.u_macro  (.clk(clk), .ce_in(a), .we_in(a), .addr_in({a, a}), .rd_out({r0, r1}));
endmodule
"""

LIBERTY = """library (test) {
  cell (SDFHx1_ASAP7_75t_R) { pin (QN) { direction : output; } pin (D) { direction : input; } }
  cell (SDFHx1_ASAP7_75t_L) { pin (QN) { direction : output; } pin (D) { direction : input; } }
  cell (NAND2xp33_ASAP7_75t_SL) {
    pin (Y) {
      direction : output;
    }
  }
  cell (BUFx12_ASAP7_75t_L) {
    pin (Y) {
      direction : output;
    }
  }
  cell (fakeram_256x128) {
    bus (rd_out) {
      direction : output;
    }
  }
}
"""


def make_run(tmp_path, power_offset=0.0, ce=True, bad_line=False):
    run = tmp_path / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for inst, cell, internal, switching, leakage in ROWS:
        lines.append(f"{inst}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
    if bad_line:
        lines.append("u_x\tINVx1_ASAP7_75t_R\tnan?\t0\t0\t0")
    (run / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    activity = [
        'set "::so::activity(u_buffer.sums\\[0\\]\\[0\\]\\$_DFF_P_.QN)" {1.0e+07 0.5}',
        'set "::so::activity(u_lane.u_pair_math.weight\\[0\\]\\$_DFF_P_.QN)" {2.0e+08 0.5}',
    ]
    if ce:
        activity.append('set "::so::activity(u_cache.u_sram.u_macro.ce_in)" {1.0e+07 0.25}')
    (run / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")

    def total(pick):
        return sum(pick(row) for row in ROWS) * 1e3

    figures = {
        "power_mw": total(lambda r: r[2] + r[3] + r[4]) + 2.5,
        "internal_power_mw": total(lambda r: r[2]),
        "switching_power_mw": total(lambda r: r[3]),
        "leakage_power_mw": total(lambda r: r[4]),
        "clock_power_mw": total(lambda r: (r[2] + r[3] + r[4]) if r[0].startswith("clkbuf") else 0.0),
        "sequential_power_mw": total(lambda r: (r[2] + r[3] + r[4]) if r[1].startswith("SDF") else 0.0),
        "combinational_power_mw": total(lambda r: (r[2] + r[3] + r[4]) if r[1].startswith(("NAND", "FILL")) else 0.0),
        "macro_power_mw": total(lambda r: (r[2] + r[3] + r[4]) if r[1].startswith("fake") else 0.0) + 2.5,
        "pad_power_mw": 0.0,
    }
    figures["sequential_power_mw"] += power_offset
    report = {
        "name": "gb_tile_test",
        "top": "gb_tile",
        "checks": {"power": {"figures": {name: {"value": value} for name, value in figures.items()},
                             "items": [{"name": "total", "text": "made-up workload"}]}},
    }
    (run / "report.json").write_text(json.dumps(report))
    limits = tmp_path / "limits.toml"
    limits.write_text("[power]\nmacro_mw.fakeram_256x128 = 2.5\n")
    netlist = tmp_path / "final.v"
    netlist.write_text(NETLIST)
    liberty = tmp_path / "cells.lib"
    liberty.write_text(LIBERTY)
    return run, limits, netlist, liberty


def run_script(run, limits, netlist, liberty):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "tile", "--run", str(run), "--limits", str(limits),
                           "--netlist", str(netlist), "--liberty", str(liberty)],
                          capture_output=True, text=True)


def test_consistent_run_passes(tmp_path):
    result = run_script(*make_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sequential_power_mw" in result.stdout and "match" in result.stdout
    # The NAND feeds the buffer's register, so it takes the combining buffer's unit
    assert "combining buffer" in result.stdout
    assert "0.250      2.100" in result.stdout  # enable high a quarter of the time: 3/4 of 2.8 mW idle
    assert "power_breakdown: done" in result.stdout


def test_figure_that_the_groups_miss_fails(tmp_path):
    result = run_script(*make_run(tmp_path, power_offset=0.5))
    assert result.returncode == 1
    assert "FAIL sequential_power_mw" in result.stdout


def test_missing_enable_activity_fails(tmp_path):
    result = run_script(*make_run(tmp_path, ce=False))
    assert result.returncode == 1
    assert "no activity for u_cache.u_sram.u_macro.ce_in" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run_script(*make_run(tmp_path, bad_line=True))
    assert result.returncode == 1
    assert "does not parse" in result.stdout
