#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
steps=()

# Run one step, keep its log and its verdict
run_step() {
  local name=$1
  shift
  echo "ci: $name started"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$out/$name.status"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Run a step in the foreground
step() {
  steps+=("$1")
  run_step "$@"
}

# Run the sign-off command into a folder of its own
signoff_step() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" "$@" --out "$out/$folder"
}

# Check that the tools are here
step tools bash tools/check_tools.sh

# Reference model
step model python3 -m pytest -q model
step scripts python3 -m pytest -q scripts tests/test_base_xor.py

# Revision D's sources
step revd-src make --no-print-directory revd-src

# Specification's checks on the sources: lock, design, bench, coverage (90% of lines and branches), mutants
# They run beside the steps below, at 4, 4 and 3 threads, while each step below takes 4, to keep CI within the
# machine's 15 cores. Their names are listed here, so that one that never reports counts as failed.
# Revision D's runs start only on a whole copy, because a copy that stopped at a failing patch lacks the patches
# after it and could pass in revision D's name.
function_checks="lock,design,bench,coverage,mutants"
steps+=(revd-cluster-bench revd-tile-bench cluster-bench)
if [ "$(cat "$out/revd-src.status")" = passed ]; then
  run_step revd-cluster-bench signoff_step signoff/gb_cluster_revd.toml revd_cluster_bench -j 4 --only "$function_checks" &
  run_step revd-tile-bench signoff_step signoff/gb_tile_revd.toml revd_tile_bench -j 4 --only "$function_checks" &
else
  echo "ci: revd-cluster-bench and revd-tile-bench not run, since revd-src failed"
fi
run_step cluster-bench signoff_step signoff/gb_cluster.toml cluster_bench -j 3 --only "$function_checks" &

# Revision D's lint and its lock-step check against revision B on the workload
step revd-lockstep make --no-print-directory revd-lint revd-lockstep LOCKSTEP_TESTS=workload

# Tile through global placement, its equivalence and its floorplan targets
step tile-flow make --no-print-directory ci-flow

# Scan chains of the placed tile, and the four-state reset check
step tile-scan make --no-print-directory gb_tile-scan
step four-state make --no-print-directory four-state

# Cluster netlist for its early check, on the views of the placed tile (CI does not route the tile)
step tile-views make --no-print-directory gb_tile-abstract TILE_VIEWS_FROM=place
step cluster-synth make --no-print-directory gb_cluster-synth TILE_VIEWS_FROM=place

# Constraints and taps of both levels before routing
step tile-early signoff_step signoff/gb_tile.toml tile_early -j 4 --early build/gb_tile/place/gb_tile.def
step cluster-early signoff_step signoff/gb_cluster.toml cluster_early -j 4 --early build/gb_cluster/synth/gb_cluster.v

# Revision A's tile on the sources, with the same checks
step tile-bench signoff_step signoff/gb_tile.toml tile_bench -j 4 --only "$function_checks"

# Revision A's ready rule in every tile over the bench's runs
step tile-ready make --no-print-directory tile-ready

# Wait for the checks beside, and count every step
wait
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
