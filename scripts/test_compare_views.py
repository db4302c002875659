# View comparison on small tables and a small Liberty view

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare_views.py")

VIEW = """library (block_SS) {
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("281.14,282.54");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("337.81,339.2");
        }
      }
    }
    pin("ready") {
      direction : output;
    }
    bus("data") {
      bus_type : data;
    pin("data[1]") {
      direction : input;
    }
    pin("data[0]") {
      direction : input;
    }
    }
  }
}
"""

LAYOUT = """# layout block.func.sdc
port data[1] input 343.93 -226.66
port data[0] input 343.55 -227.40
port ready output -262.18 397.39
latency clk derated 267.16 354.77
latency clk nominal 281.22 337.87
"""

VIEW_TABLE = """# view block.func.sdc
port data[1] input 343.00 -226.00
port data[0] input 343.55 -227.40
port ready output -261.00 398.00
"""


def run(tmp_path, layout=LAYOUT, view=VIEW_TABLE, lib=VIEW):
    (tmp_path / "layout.txt").write_text(layout)
    (tmp_path / "view.txt").write_text(view)
    (tmp_path / "block.lib").write_text(lib)
    return subprocess.run([sys.executable, str(SCRIPT), "compare", "--layout", str(tmp_path / "layout.txt"),
                           "--view", str(tmp_path / "view.txt"), "--lib", str(tmp_path / "block.lib"),
                           "--tolerance", "3"], capture_output=True, text=True)


def test_close_view_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "largest difference 1.18 ps" in result.stdout


def test_output_arc_off_fails(tmp_path):
    result = run(tmp_path, view=VIEW_TABLE.replace("ready output -261.00", "ready output -240.00"))
    assert result.returncode == 1
    assert "over: output setup ready" in result.stdout


def test_clock_tree_path_off_fails(tmp_path):
    result = run(tmp_path, lib=VIEW.replace("337.81,339.2", "320.5,321.9"))
    assert result.returncode == 1
    assert "over: clock latency max clk" in result.stdout


def test_port_constrained_on_one_side_fails(tmp_path):
    result = run(tmp_path, view=VIEW_TABLE.replace("data[1] input 343.00 -226.00", "data[1] input INF INF"))
    assert result.returncode == 1
    assert "data[1] setup: constrained only in the layout" in result.stdout


def test_missing_port_fails(tmp_path):
    result = run(tmp_path, view=VIEW_TABLE.replace("port data[0] input 343.55 -227.40\n", ""))
    assert result.returncode == 1
    assert "data[0]: only in the layout" in result.stdout


def test_unread_line_fails(tmp_path):
    result = run(tmp_path, layout=LAYOUT + "slack 12\n")
    assert result.returncode != 0
    assert "not understood" in result.stderr


def test_wrapper_keeps_buses(tmp_path):
    (tmp_path / "block.lib").write_text(VIEW)
    result = subprocess.run([sys.executable, str(SCRIPT), "wrapper", str(tmp_path / "block.lib"), "--top", "block_view",
                             "-o", str(tmp_path / "wrapper.v")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "wrapper.v").read_text()
    assert "input [1:0] data;" in text
    assert "output ready;" in text
    assert "block u_view (.data(data), .clk(clk), .ready(ready));" in text
