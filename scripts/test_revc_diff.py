# Revision C's netlist difference on small netlists

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("revc_diff.py")

BEFORE = """module top (si, so);
 input si;
 output so;
 wire n1, n2, n3, spare_low_0;
 SDFHx1_ASAP7_75t_R f1 (.CLK(c), .D(d1), .SE(e), .SI(si), .QN(n1));
 BUFx2_ASAP7_75t_R b1 (.A(n1), .Y(n2));
 SDFHx1_ASAP7_75t_R f2 (.CLK(c), .D(d2), .SE(e), .SI(n2), .QN(n3));
 BUFx2_ASAP7_75t_R b2 (.A(n3), .Y(so));
 TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_low_0));
 BUFx2_ASAP7_75t_R spare_0_BUFx2 (.A(spare_low_0), .Y());
endmodule
"""

# f2 leaves b1 and takes b1's output through the spare buffer
PLAN = """cut f2 SI n2
join top_in b1 Y n2 f2 SI 90.0 spare_0_BUFx2
"""

GOOD = BEFORE.replace(".SI(n2)", ".SI(revc_top_in_1)").replace(
    ".A(spare_low_0), .Y()", ".A(n2), .Y(revc_top_in_1)")


def run(tmp_path, after, plan=PLAN):
    (tmp_path / "before.v").write_text(BEFORE)
    (tmp_path / "after.v").write_text(after)
    (tmp_path / "plan.txt").write_text(plan)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "before.v"), str(tmp_path / "after.v"),
                           str(tmp_path / "plan.txt")], capture_output=True, text=True)


def test_planned_restitch_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "3 connections changed on 2 cells, 1 spare buffers used" in result.stdout


def test_connection_outside_the_plan_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("b2 (.A(n3)", "b2 (.A(n1)"))
    assert result.returncode == 1
    assert "b2/A changed outside the plan" in result.stdout


def test_wrong_net_fails(tmp_path):
    result = run(tmp_path, GOOD.replace(".SI(revc_top_in_1)", ".SI(n2)"))
    assert result.returncode == 1
    assert "f2/SI should be on revc_top_in_1 and is unchanged" in result.stdout


def test_resized_cell_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("BUFx2_ASAP7_75t_R b1", "BUFx4_ASAP7_75t_R b1"))
    assert result.returncode == 1
    assert "1 cells resized" in result.stdout
