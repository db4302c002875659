# Netlist difference of a metal-only patch on small netlists

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("netlist_diff.py")

BEFORE = """module tile (a, y);
 input a;
 output y;
 wire n1;
 wire spare_low_0;
 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(y));
 TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_low_0));
 NAND2x1_ASAP7_75t_R spare_0_NAND2x1 (.A(spare_low_0), .B(spare_low_0), .Y());
endmodule
"""


def run(tmp_path, after, *options):
    (tmp_path / "before.v").write_text(BEFORE)
    (tmp_path / "after.v").write_text(after)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "before.v"), str(tmp_path / "after.v"),
                           "--changes", "ready", *options], capture_output=True, text=True)


def test_spare_patch_passes(tmp_path):
    after = BEFORE.replace(".A(spare_low_0), .B(spare_low_0), .Y()", ".A(a), .B(n1), .Y(revb_ready_c1)")
    result = run(tmp_path, after)
    assert result.returncode == 0, result.stdout
    assert "change ready: 1 gates" in result.stdout


def test_resized_cell_fails(tmp_path):
    after = BEFORE.replace(".A(spare_low_0), .B(spare_low_0), .Y()", ".A(a), .B(n1), .Y(revb_ready_c1)")
    after = after.replace("BUFx2_ASAP7_75t_R u_buf", "BUFx4_ASAP7_75t_R u_buf")
    result = run(tmp_path, after)
    assert result.returncode == 1
    assert "1 cells resized" in result.stdout


def test_added_cell_fails(tmp_path):
    after = BEFORE.replace("endmodule", " INVx1_ASAP7_75t_R u_new (.A(a), .Y());\nendmodule")
    after = after.replace(".A(spare_low_0), .B(spare_low_0), .Y()", ".A(a), .B(n1), .Y(revb_ready_c1)")
    result = run(tmp_path, after)
    assert result.returncode == 1
    assert "1 cells added" in result.stdout


def test_other_revision_passes(tmp_path):
    after = BEFORE.replace(".A(spare_low_0), .B(spare_low_0), .Y()", ".A(a), .B(n1), .Y(reva_ready_data)")
    result = run(tmp_path, after, "--revision", "reva")
    assert result.returncode == 0, result.stdout
    assert "change ready: 1 gates" in result.stdout


def test_other_revision_needs_its_name(tmp_path):
    after = BEFORE.replace(".A(spare_low_0), .B(spare_low_0), .Y()", ".A(a), .B(n1), .Y(reva_ready_data)")
    result = run(tmp_path, after)
    assert result.returncode == 1
    assert "belongs to no change" in result.stdout
