# Chain balance check on small traces

import revd_chains


def flops(chain, count):
    return [{"chain": str(chain), "kind": "flop", "instance": f"top_{chain}_{index}"} for index in range(count)]


def block(chain, name):
    return [{"chain": str(chain), "kind": "block", "instance": name}]


def spliced(chain, top):
    return block(chain, "u_tile0") + block(chain, "u_tile1") + flops(chain, top) + block(chain, "u_tile2") + \
        block(chain, "u_tile3")


TILE = flops(0, 10) + flops(1, 12)


def run(rows, spread=5.0):
    return revd_chains.check(rows, TILE, [0, 1], 2, "u_tile1", "u_tile2", spread)


def test_balanced_chains_pass():
    assert run(spliced(0, 20) + spliced(1, 12) + flops(2, 60)) == []


def test_long_top_chain_fails():
    failures = run(spliced(0, 20) + spliced(1, 12) + flops(2, 90))
    assert any("chain 2 has 90 flops" in failure for failure in failures)


def test_segment_outside_the_inner_tiles_fails():
    rows = block(0, "u_tile0") + flops(0, 20) + block(0, "u_tile1") + block(0, "u_tile2") + block(0, "u_tile3")
    failures = run(rows + spliced(1, 12) + flops(2, 60))
    assert any("not its top registers between" in failure for failure in failures)


def test_missing_chain_fails():
    assert any("chain 1 is not in the trace" in failure for failure in run(spliced(0, 20) + flops(2, 60)))
