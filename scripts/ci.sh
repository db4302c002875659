#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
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

# Specification's checks on the sources: lock, design, bench, coverage (90% of lines and branches), mutants
step tile-bench signoff_step signoff/gb_tile.toml tile_bench --only lock,design,bench
step cluster-bench signoff_step signoff/gb_cluster.toml cluster_bench --only lock,design,bench,coverage,mutants

# Revision D's sources and their lock-step check against revision B on the workload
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
step tile-early signoff_step signoff/gb_tile.toml tile_early --early build/gb_tile/place/gb_tile.def
step cluster-early signoff_step signoff/gb_cluster.toml cluster_early --early build/gb_cluster/synth/gb_cluster.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
