#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()
jobs=${SIGNOFF_JOBS:-8}

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

lefs() {
  local lef
  for lef in asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a "$@"; do
    echo "--lef $FLOW_HOME/platforms/asap7/lef/$lef.lef"
  done
}

# Build the tile to its GDS and views, then the cluster, then revision B from revision A's final layouts
step tile-layout make --no-print-directory gb_tile-place gb_tile-final NUM_CORES="$jobs"
step tile-views make --no-print-directory gb_tile-abstract NUM_CORES="$jobs"
step cluster-layout make --no-print-directory gb_cluster-place gb_cluster-final NUM_CORES="$jobs"
step pictures make --no-print-directory gb_tile-route-picture gb_cluster-route-picture
step revb-source make --no-print-directory revb-src revb-synth NUM_CORES="$jobs"
step revb-tile make --no-print-directory gb_tile-revb gb_tile-revb-diff gb_tile-revb-abstract NUM_CORES="$jobs"
step revb-cluster make --no-print-directory gb_cluster-revb NUM_CORES="$jobs"

# Sign-off command on both levels and revisions, each tile first
step tile-signoff signoff run signoff/gb_tile.toml -j "$jobs" --record --out build/signoff/gb_tile
step cluster-signoff signoff run signoff/gb_cluster.toml -j "$jobs" --record --out build/signoff/gb_cluster
step revb-tile-signoff signoff run signoff/gb_tile_revb.toml -j "$jobs" --out build/signoff/gb_tile_revb
step revb-cluster-signoff signoff run signoff/gb_cluster_revb.toml -j "$jobs" --out build/signoff/gb_cluster_revb

# Own checks of what the command does not measure
step flat-timing make --no-print-directory -j 3 flat-timing
step revb-flat-timing make --no-print-directory -j 3 flat-timing FLAT_TILE_RUN="$PWD/build/signoff/gb_tile_revb" \
  FLAT_TOP_RUN="$PWD/build/signoff/gb_cluster_revb" FLAT="$PWD/build/flat_timing_revb"
step revb-equivalence make --no-print-directory gb_tile-revb-equivalence NUM_CORES="$jobs"
step revb-xor make --no-print-directory revb-xor
step tile-floorplan python3 scripts/check_floorplan.py build/gb_tile/final/gb_tile.def \
  build/gb_tile/floorplan/floorplan.json $(lefs fakeram_256x128 fakeram_256x64) --chains 8 --spare-clock clk \
  --routed --taps flow/gb_tile/revb_taps.txt
step revb-tile-floorplan python3 scripts/check_floorplan.py build/revb/gb_tile/patch/gb_tile.def \
  build/gb_tile/floorplan/floorplan.json $(lefs fakeram_256x128 fakeram_256x64) --chains 8 --spare-clock clk --routed
step cluster-floorplan python3 scripts/check_floorplan.py build/gb_cluster/final/gb_cluster.def \
  build/gb_cluster/floorplan/floorplan.json $(lefs fakeram_256x128 fakeregfile_128x64 fakeram7_256x34) \
  --lef build/gb_tile/abstract/gb_tile.lef --chains 10 --spare-clock clk --routed
step tile-slvt python3 scripts/vt_share.py build/gb_tile/final/gb_tile.def
step cluster-slvt python3 scripts/vt_share.py build/gb_cluster/final/gb_cluster.def
step tile-scan make --no-print-directory gb_tile-scan SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v"
step cluster-scan make --no-print-directory gb_cluster-scan SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v" \
  SCAN_NETLIST_gb_cluster="$PWD/build/signoff/gb_cluster/layout/final.v"
step revb-tile-scan make --no-print-directory gb_tile-scan SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile_revb/layout/final.v"
step four-state make --no-print-directory four-state FOUR_STATE_TILE_NETLIST="$PWD/build/signoff/gb_tile/layout/final.v"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
