# Area by unit on small netlists

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("area_by_unit.py")

LIBERTY = """library (small) {
  cell (INVx1_T) {
    area : 0.5;
    pin (A) {
      direction : input;
    }
  }
  cell (NAND2x1_T) {
    area : 1.0;
  }
  cell (DFFx1_T) {
    area : 3.0;
    ff (IQ, IQN) {
      next_state : "D";
    }
  }
  cell (ram_small) {
    area : 100.0;
    memory () {
      type : ram;
    }
  }
}
"""

HIERARCHICAL = """// small hierarchy
module stage (clk, a, y);
  input clk, a;
  output y;
  wire n1;
  INVx1_T inv0 (.A(a), .Y(n1));
  DFFx1_T \\q_reg[0]  (.CLK(clk), .D(n1), .QN(y));
endmodule

module lane (clk, a, y);
  input clk, a;
  output y;
  wire n1;
  stage u_front (.clk(clk), .a(a), .y(n1));
  stage u_back (.clk(clk), .a(n1), .y(y));
  NAND2x1_T glue (.A(a), .B(n1), .Y());
endmodule

module top (clk, a, y);
  input clk, a;
  output y;
  wire n1, n2;
  lane u_lane (.clk(clk), .a(a), .y(n1));
  ram_small \\u_mem.u_macro  (.clk(clk), .d(n1), .q(n2));
  INVx1_T out0 (.A(n2), .Y(y));
  assign n3 = n1;
endmodule
"""

FLAT = """module top (clk, a, y);
  input clk, a;
  output y;
  INVx1_T \\u_lane.u_front.inv0  (.A(a), .Y(n1));
  DFFx1_T \\u_lane.u_front.q_reg[0]  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_T \\u_lane.u_back.inv0  (.A(n2), .Y(n3));
  DFFx1_T \\u_lane.u_back.q_reg[0]  (.CLK(clk), .D(n3), .QN(n4));
  NAND2x1_T \\u_lane.glue  (.A(a), .B(n2), .Y());
  ram_small \\u_mem.u_macro  (.clk(clk), .d(n4), .q(n5));
  INVx1_T out0 (.A(n5), .Y(y));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 5 ;
    - u_lane.u_front.q_reg\\[0\\] DFFx1_T + PLACED ( 0 0 ) N ;
    - u_lane.u_back.q_reg\\[0\\] DFFx1_T + PLACED ( 0 0 ) N ;
    - _12_ INVx1_T + PLACED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_mem.u_macro ram_small + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, text, *options, suffix=".v"):
    (tmp_path / "small.lib").write_text(LIBERTY)
    design = tmp_path / f"design{suffix}"
    design.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(design), "--lib", str(tmp_path / "small.lib"),
                             "--format", "csv", *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    rows = {}
    for line in result.stdout.splitlines()[1:]:
        fields = line.split(",")
        rows[fields[0]] = fields[1:]
    return result, rows


def test_units_of_a_hierarchical_netlist(tmp_path):
    result, rows = run(tmp_path, HIERARCHICAL)
    assert result.returncode == 0
    assert rows["u_lane"][:4] == ["5", "83.3%", "2", "8.0"]
    assert rows["(top level)"][:3] == ["1", "16.7%", "0"]
    assert rows["u_mem"][4:] == ["1", "100.0"]
    assert rows["Total"][:4] == ["6", "100.0%", "2", "8.5"]


def test_flat_netlist_with_paths_gives_the_same_table(tmp_path):
    _, hierarchical = run(tmp_path, HIERARCHICAL)
    result, flat = run(tmp_path, FLAT)
    assert result.returncode == 0
    assert flat == hierarchical


def test_expand_and_merge(tmp_path):
    result, rows = run(tmp_path, FLAT, "--expand", "u_lane", "--merge", "sections=u_lane.u_*")
    assert result.returncode == 0
    assert rows["sections"][:4] == ["4", "66.7%", "2", "7.0"]
    assert rows["u_lane (own)"][:4] == ["1", "16.7%", "0", "1.0"]


def test_def_keeps_register_paths_and_leaves_out_fillers(tmp_path):
    result, rows = run(tmp_path, DEF, suffix=".def")
    assert result.returncode == 0
    assert rows["u_lane"][:3] == ["2", "66.7%", "2"]
    assert rows["(top level)"][:3] == ["1", "33.3%", "0"]
    assert "left out 1 tap, filler and decap cells" in result.stderr


def test_master_without_liberty_fails(tmp_path):
    result, _ = run(tmp_path, FLAT.replace("NAND2x1_T", "NOR2x1_T"))
    assert result.returncode != 0
    assert "FAIL 1 instances of masters without Liberty, such as 1 of NOR2x1_T" in result.stderr


def test_unparsed_statement_fails(tmp_path):
    result, _ = run(tmp_path, FLAT.replace("INVx1_T out0 (.A(n5), .Y(y));", "INVx1_T out0 = n5;"))
    assert result.returncode != 0
    assert "unparsed statement" in result.stderr


def test_def_with_a_short_component_section_fails(tmp_path):
    result, _ = run(tmp_path, DEF.replace("COMPONENTS 5 ;", "COMPONENTS 6 ;"), suffix=".def")
    assert result.returncode != 0
    assert "read 5 components, the section declares 6" in result.stderr


def test_top_level_by_name(tmp_path):
    layout = DEF.replace("COMPONENTS 5 ;", "COMPONENTS 7 ;").replace(
        "END COMPONENTS", "    - hold12 INVx1_T + PLACED ( 0 0 ) N ;\n    - hold7 INVx1_T + PLACED ( 0 0 ) N ;\nEND COMPONENTS")
    result, rows = run(tmp_path, layout, "--top-level-by-name", "--merge", "hold buffers=* hold", suffix=".def")
    assert result.returncode == 0
    assert rows["hold buffers"][:3] == ["2", "40.0%", "0"]
    assert rows["(top level) unnamed"][:3] == ["1", "20.0%", "0"]


def test_by_origin(tmp_path):
    layout = DEF.replace("COMPONENTS 5 ;", "COMPONENTS 8 ;").replace(
        "END COMPONENTS", "    - hold12 INVx1_T + PLACED ( 0 0 ) N ;\n    - rebuffer3 INVx1_T + PLACED ( 0 0 ) N ;\n"
        "    - clkbuf_1_0__f INVx1_T + PLACED ( 0 0 ) N ;\nEND COMPONENTS")
    result, rows = run(tmp_path, layout, "--by-origin", suffix=".def")
    assert result.returncode == 0
    assert rows["logic from synthesis"][:3] == ["3", "50.0%", "2"]
    assert rows["logic from synthesis"][4:] == ["1", "100.0"]
    assert rows["hold buffers"][0] == "1"
    assert rows["timing repair"][0] == "1"
    assert rows["clock tree"][0] == "1"
