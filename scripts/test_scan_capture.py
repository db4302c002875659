# Scan capture testbench on a small block of two chains

import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_capture  # noqa: E402

SCRIPT = Path(__file__).with_name("scan_capture.py")
SIMULATE = Path(__file__).resolve().parent.parent / "tools" / "simulate.sh"
MOVE_PIN = Path(__file__).with_name("move_pin.py")
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELLS = PLATFORM / "verilog" / "stdcell"
MACROS = Path(__file__).parent.parent / "macros"

# Chain 0 is first then second (an inverter between them), chain 1 is third then a spare. The clock gate of third
# opens on first's state.
FINAL = """module block (clk, rst_n, a, y, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input a;
 output y;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire q0, q1, q2, q3, s1, d1, d2, gclk, low;
 SDFHx1_ASAP7_75t_R \\first$_DFF_P_  (.CLK(clk), .QN(q0), .D(a), .SE(scan_en), .SI(scan_in[0]));
 INVx1_ASAP7_75t_R u_si (.A(q0), .Y(s1));
 SDFHx1_ASAP7_75t_R second (.CLK(clk), .QN(q1), .D(d1), .SE(scan_en), .SI(s1));
 NAND2x1_ASAP7_75t_R u_nand (.A(q0), .B(q2), .Y(d1));
 ICGx1_ASAP7_75t_R u_icg (.ENA(q0), .GCLK(gclk), .SE(scan_en), .CLK(clk));
 SDFHx1_ASAP7_75t_R third (.CLK(gclk), .QN(q2), .D(d2), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_R u_d2 (.A(q1), .Y(d2));
 TIELOx1_ASAP7_75t_R spare_tie_0 (.L(low));
 SDFHx1_ASAP7_75t_R spare_0_SDFHx1 (.CLK(clk), .QN(q3), .D(low), .SE(scan_en), .SI(q2));
 BUFx2_ASAP7_75t_R u_out0 (.A(q1), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_out1 (.A(q3), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R u_y (.A(q1), .Y(y));
endmodule
"""

REFERENCE = """module block (clk, rst_n, a, y, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input a;
 output y;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire q0, q1, q2, d1, d2, gclk, low;
 DFFHQNx1_ASAP7_75t_R \\first$_DFF_P_  (.CLK(clk), .QN(q0), .D(a));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .QN(q1), .D(d1));
 NAND2x1_ASAP7_75t_R u_nand (.A(q0), .B(q2), .Y(d1));
 ICGx1_ASAP7_75t_R u_icg (.ENA(q0), .GCLK(gclk), .SE(scan_en), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R third (.CLK(gclk), .QN(q2), .D(d2));
 INVx1_ASAP7_75t_R u_d2 (.A(q1), .Y(d2));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 BUFx2_ASAP7_75t_R u_out0 (.A(low), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_out1 (.A(low), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R u_y (.A(q1), .Y(y));
endmodule
"""


def generate(tmp_path, final=FINAL, reference=REFERENCE, extra=()):
    (tmp_path / "final.v").write_text(final)
    (tmp_path / "reference.v").write_text(reference)
    command = [sys.executable, str(SCRIPT), "--top", "block", "--netlist", str(tmp_path / "final.v"),
               "--reference", str(tmp_path / "reference.v"), "--clock", "clk", "--hold", "rst_n=1",
               "--patterns", "8", "--cells", str(CELLS), "--out", str(tmp_path / "out"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def simulate(tmp_path):
    out = tmp_path / "out"
    result = subprocess.run(["bash", str(SIMULATE), "files.f", "capture_tb", "+seed=3"],
                            cwd=out, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_chains_pair_with_the_reference(tmp_path):
    result = generate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 chain flops: 3 paired with the reference (0 by the register list), 1 spares" in result.stdout
    assert "1 clock gates, paired by name" in result.stdout
    rows = (tmp_path / "out" / "flops.txt").read_text().splitlines()
    # first inverts and the inverter behind it inverts back; third inverts ahead of the spare
    assert rows == ["0 0 first$_DFF_P_", "0 0 second", "0 0 third", "1 0 spare_0_SDFHx1"]
    copy = (tmp_path / "out" / "reference.v").read_text()
    assert "module reference_block" in copy
    assert "reference_flop_DFFHQNx1_ASAP7_75t_R second" in copy


def test_capture_matches_the_reference(tmp_path):
    assert generate(tmp_path).returncode == 0
    status, log = simulate(tmp_path)
    assert status == 0, log
    assert "capture: 8 patterns, 4 flops a pattern, 32 bits compared, 0 wrong, 0 unknown" in log
    assert log.splitlines()[-1] == "capture: PASS"


def simulate_bad_copy(tmp_path, *move):
    (tmp_path / "good.v").write_text(FINAL)
    command = [sys.executable, str(MOVE_PIN), str(tmp_path / "good.v"), *move, "-o", str(tmp_path / "bad.v")]
    moved = subprocess.run(command, capture_output=True, text=True)
    assert moved.returncode == 0, moved.stdout
    assert generate(tmp_path, final=(tmp_path / "bad.v").read_text()).returncode == 0
    return simulate(tmp_path)


def test_wrong_scan_select_fails(tmp_path):
    status, log = simulate_bad_copy(tmp_path, "--instance", "second", "--pin", "SE", "--net", "rst_n")
    assert status != 0
    assert " second: got " in log
    assert log.splitlines()[-1] == "capture: FAIL"


def test_wrong_clock_gate_enable_fails(tmp_path):
    status, log = simulate_bad_copy(tmp_path, "--instance", "u_icg", "--pin", "ENA", "--net-of", "u_y:A")
    assert status != 0
    assert "clock gate u_icg: ENA" in log
    assert " third: got " in log


def test_spare_without_tie_fails(tmp_path):
    result = generate(tmp_path, final=FINAL.replace(".D(low), .SE(scan_en), .SI(q2)", ".D(q1), .SE(scan_en), .SI(q2)"))
    assert result.returncode != 0
    assert "spare flop spare_0_SDFHx1 has D on q1, which no tie-low cell drives" in result.stderr


def test_missing_reference_flop_fails(tmp_path):
    result = generate(tmp_path, reference=REFERENCE.replace(" second (", " other ("))
    assert result.returncode != 0
    assert "second (SDFHx1_ASAP7_75t_R) has no flop second in the reference" in result.stderr


def test_register_list_pairs_a_spare(tmp_path):
    reference = REFERENCE.replace("endmodule", " DFFHQNx1_ASAP7_75t_R \\extra$_DFF_P_  (.CLK(clk), .QN(), .D(low));\nendmodule")
    (tmp_path / "registers.txt").write_text("extra spare_0_SDFHx1\n")
    (tmp_path / "ladder.txt").write_text("# source\tfate\tinstance\tpin\tpolarity\tdetail\n"
                                         "extra\tkept\textra$_DFF_P_\tQN\tinverted\t-\n")
    result = generate(tmp_path, reference=reference,
                      extra=["--registers", f"block={tmp_path / 'registers.txt'}:{tmp_path / 'ladder.txt'}"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 paired with the reference (1 by the register list), 0 spares" in result.stdout


def test_unpaired_reference_flop_fails(tmp_path):
    reference = REFERENCE.replace("endmodule", " DFFHQNx1_ASAP7_75t_R lost (.CLK(clk), .QN(), .D(low));\nendmodule")
    result = generate(tmp_path, reference=reference)
    assert result.returncode != 0
    assert "1 of 4 reference flops pair with no chain flop" in result.stderr


def test_accepted_unknown_must_name_a_chain_flop(tmp_path):
    result = generate(tmp_path, extra=["--accept-unknown", "nothing"])
    assert result.returncode != 0
    assert "accepted unknowns name no chain flop: nothing" in result.stderr


def test_macro_models_are_read():
    name, model = scan_capture.read_model(MACROS / "fakeregfile_128x64.sv")
    assert name == "fakeregfile_128x64"
    assert model == {"array": "mem", "width": 64, "depth": 128, "outputs": [("rdata_out", 64)]}
