# Chain order of revision C on small traces

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("revc_chains.py")
HEADER = "chain\tindex\tkind\tinstance\tmaster\tin_pin\tin_net\tin_x\tin_y\tout_pin\tout_net\tout_x\tout_y"


def row(chain, index, kind, instance, pin="SI"):
    return f"{chain}\t{index}\t{kind}\t{instance}\tM\t{pin}\tn\t0\t0\tQN\tn\t0\t0"


def trace(chains):
    lines = [HEADER]
    for chain, links in chains.items():
        for index, (kind, instance, pin) in enumerate(links):
            lines.append(row(chain, index, kind, instance, pin))
    return "\n".join(lines) + "\n"


def tiles(chain):
    return [("block", f"u_tile{tile}", f"scan_in[{chain}]") for tile in range(4)]


def top(names):
    return [("flop", name, "SI") for name in names]


FLOPS = [f"f{index}" for index in range(20)]
BEFORE = {chain: tiles(chain) for chain in range(8)}
BEFORE[8] = top(FLOPS)

# Segment k holds flops 2 + 2k and 3 + 2k; chain 8 keeps f0, f1 and f18, f19
PLAN = "".join(f"segment {chain} f{2 + 2 * chain} f{3 + 2 * chain} 2 4 6\n" for chain in range(8))
AFTER = {chain: tiles(chain)[:2] + top(FLOPS[2 + 2 * chain:4 + 2 * chain]) + tiles(chain)[2:] for chain in range(8)}
AFTER[8] = top(FLOPS[:2] + FLOPS[18:])


def run(tmp_path, after, plan=PLAN):
    (tmp_path / "before.tsv").write_text(trace(BEFORE))
    (tmp_path / "after.tsv").write_text(trace(after))
    (tmp_path / "plan.txt").write_text(plan)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "before.tsv"), str(tmp_path / "after.tsv"),
                           str(tmp_path / "plan.txt")], capture_output=True, text=True)


def test_planned_order_passes(tmp_path):
    result = run(tmp_path, AFTER)
    assert result.returncode == 0, result.stdout
    assert "chain 8: 4 links in the planned order" in result.stdout


def test_segment_before_the_wrong_tile_fails(tmp_path):
    after = dict(AFTER)
    after[3] = tiles(3)[:1] + top(FLOPS[8:10]) + tiles(3)[1:]
    result = run(tmp_path, after)
    assert result.returncode == 1
    assert "chain 3 departs from the plan at link 1" in result.stdout


def test_swapped_flops_fail(tmp_path):
    after = dict(AFTER)
    after[8] = top(["f1", "f0"] + FLOPS[18:])
    result = run(tmp_path, after)
    assert result.returncode == 1
    assert "chain 8 departs from the plan at link 0" in result.stdout
