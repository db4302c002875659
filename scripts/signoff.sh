#!/usr/bin/env bash
# Full build and sign-off of both levels and every revision
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-8}
started=$SECONDS
# A recording run renews runs/signoff.csv; a release run (SIGNOFF_MODE=release) compares with it and takes the
# release bars, under which nothing may be open
case ${SIGNOFF_MODE:-record} in
  record) verdict=--record; default_scope=all ;;
  release) verdict=--release; default_scope=revd ;;
  *) echo "signoff: SIGNOFF_MODE is record or release, not '$SIGNOFF_MODE'"; exit 2 ;;
esac
# The scope 'all' builds every revision and signs off all seven configurations. The scope 'revd', release 2.0's,
# builds every revision too, but signs off revision D's two configurations only, and shows instead that the five
# configurations of release 1.1 came out as that release signed them off (runs/release_1_1/layouts.tsv: every final
# DEF bit for bit, every GDS but for the dates that the stream writer stamps into its headers). The scope 'reva'
# builds revision A's layouts and its ready mend, and signs off gb_tile and gb_cluster with revision A's own checks.
scope=${SIGNOFF_SCOPE:-$default_scope}
case $scope in
  all) expected=64 ;;
  revd) expected=30 ;;
  reva) expected=21 ;;
  *) echo "signoff: SIGNOFF_SCOPE is all, revd or reva, not '$scope'"; exit 2 ;;
esac
# Revision D's cluster was laid out at six threads, and each level's layout is repeatable at a fixed thread count
revd_cluster_jobs=6
echo "signoff: mode ${SIGNOFF_MODE:-record}, scope $scope, $jobs threads, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# Run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  echo "signoff: $name started at $((SECONDS - started)) s"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.status"
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED $((SECONDS - start))" > "$out/$name.status"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# Run a step only if every step it needs passed; a step that runs beside this one is waited for, up to six hours
after() {
  local name=$1
  local needs=$2
  shift 2
  local need waited
  for need in $needs; do
    waited=0
    while [ ! -f "$out/$need.status" ] && [ $waited -lt 21600 ]; do
      sleep 10
      waited=$((waited + 10))
    done
    if ! grep -q '^passed' "$out/$need.status" 2>/dev/null; then
      echo "FAILED 0 (not run: $need did not pass)" > "$out/$name.status"
      echo "signoff: $name not run, since $need did not pass"
      return
    fi
  done
  step "$name" "$@"
}

lefs() {
  local lef
  for lef in asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a "$@"; do
    echo "--lef $FLOW_HOME/platforms/asap7/lef/$lef.lef"
  done
}


# Revision D: both levels from its sources, the sign-off of its two configurations, and its own checks. The tile's
# sign-off shares the machine with the cluster's layout, so it takes four threads; the checks that need no sign-off
# run wait for the cluster's layout, and run beside the cluster's sign-off.
revision_d() {
  after revd-source revb-source make --no-print-directory revd-src revd-lint
  after revd-tile revd-source make --no-print-directory gb_tile-revd-place gb_tile-revd-final gb_tile-revd-vt \
    gb_tile-revd-abstract gb_tile-revd-chains NUM_CORES="$jobs"
  (
    after revd-tile-signoff "revd-tile tile-layout" signoff run signoff/gb_tile_revd.toml -j 4 "$verdict" \
      --out build/signoff/gb_tile_revd
  ) &
  (
    after revd-cluster revd-tile make --no-print-directory gb_cluster-revd-place gb_cluster-revd-final gb_cluster-revd-skew \
      NUM_CORES="$revd_cluster_jobs"
    after revd-pictures revd-cluster make --no-print-directory gb_tile-revd-route-picture gb_cluster-revd-route-picture
  ) &
  wait
  (
    after revd-cluster-signoff "revd-cluster revd-tile-signoff cluster-layout" signoff run signoff/gb_cluster_revd.toml \
      -j "$jobs" "$verdict" --out build/signoff/gb_cluster_revd
  ) &
  (
    after revd-macros revd-cluster make --no-print-directory gb_tile-revd-macros gb_cluster-revd-macros
    after revd-tile-floorplan revd-tile make --no-print-directory gb_tile-revd-floorplan-check
    after revd-tile-slvt revd-tile make --no-print-directory gb_tile-revd-slvt
    after revd-cluster-floorplan revd-cluster make --no-print-directory gb_cluster-revd-floorplan-check
    after revd-cluster-slvt revd-cluster make --no-print-directory gb_cluster-revd-slvt
    after revd-cluster-chains revd-cluster make --no-print-directory gb_cluster-revd-final-chains NUM_CORES=4
    after revd-tile-scan revd-tile-signoff make --no-print-directory gb_tile-revd-scan
    after revd-four-state revd-tile-signoff make --no-print-directory revd-four-state
    after revd-tile-capture revd-tile make --no-print-directory gb_tile-revd-capture NUM_CORES=4
    after revd-lockstep revd-source make --no-print-directory revd-lockstep revd-lockstep-bad
    after revd-tile-equivalence revd-source make --no-print-directory gb_tile-revd-eq-synth gb_tile-revd-rtl-equivalence \
      gb_tile-revd-equivalence-bad-gate NUM_CORES=4
    after revd-cluster-equivalence revd-tile make --no-print-directory gb_cluster-revd-eq-synth gb_cluster-revd-rtl-equivalence \
      REVD_EQ_TILE_VIEW="$PWD/build/revd/gb_tile/abstract/gb_tile_SS.lib" NUM_CORES=4
  ) &
  wait
  (
    after revd-flat-timing "revd-tile-signoff revd-cluster-signoff" make --no-print-directory -j 3 flat-timing \
      FLAT_TILE_RUN="$PWD/build/signoff/gb_tile_revd" FLAT_TOP_RUN="$PWD/build/signoff/gb_cluster_revd" \
      FLAT="$PWD/build/flat_timing_revd"
  ) &
  (
    after revd-cluster-scan "revd-tile-signoff revd-cluster-signoff" make --no-print-directory gb_cluster-revd-scan
    after revd-cluster-capture revd-cluster-signoff make --no-print-directory gb_cluster-revd-capture NUM_CORES=4
  ) &
  wait
}

# Revision A with its ready mend: both levels' layouts, the mend, the sign-off of gb_tile and gb_cluster, and revision
# A's own checks
revision_a() {
  step tile-layout make --no-print-directory gb_tile-place gb_tile-final NUM_CORES="$jobs"
  (
    after tile-views tile-layout make --no-print-directory gb_tile-abstract NUM_CORES="$jobs"
    after cluster-layout tile-views make --no-print-directory gb_cluster-place gb_cluster-final NUM_CORES="$jobs"
  ) &
  (
    after tile-mend tile-layout make --no-print-directory gb_tile-reva gb_tile-reva-diff gb_tile-reva-abstract reva-synth \
      NUM_CORES=4
    after tile-signoff tile-mend signoff run signoff/gb_tile.toml -j "$jobs" "$verdict" --out build/signoff/gb_tile
  ) &
  (
    after reva-equivalence tile-mend make --no-print-directory gb_tile-reva-equivalence gb_tile-reva-equivalence-bad \
      NUM_CORES=4
    after reva-xor tile-mend make --no-print-directory reva-xor
    after tile-floorplan tile-mend python3 scripts/check_floorplan.py build/reva/gb_tile/mend/gb_tile.def \
      build/gb_tile/floorplan/floorplan.json $(lefs fakeram_256x128 fakeram_256x64) --chains 8 --spare-clock clk \
      --routed --taps flow/gb_tile/revb_taps.txt
    after tile-slvt tile-mend python3 scripts/vt_share.py build/reva/gb_tile/mend/gb_tile.def
    after tile-capture tile-mend make --no-print-directory gb_tile-capture capture-bad NUM_CORES=4
    after tile-ready tile-layout make --no-print-directory tile-ready tile-ready-bad
    after rtl-rates tile-layout make --no-print-directory rtl-rates rtl-rates-bad
  ) &
  wait
  after cluster-mend "cluster-layout tile-mend" make --no-print-directory gb_cluster-reva NUM_CORES="$jobs"
  after cluster-signoff "cluster-mend tile-signoff" signoff run signoff/gb_cluster.toml -j "$jobs" "$verdict" \
    --out build/signoff/gb_cluster
  (
    after flat-timing "tile-signoff cluster-signoff" make --no-print-directory -j 3 flat-timing
  ) &
  (
    after cluster-floorplan cluster-layout python3 scripts/check_floorplan.py build/gb_cluster/final/gb_cluster.def \
      build/gb_cluster/floorplan/floorplan.json $(lefs fakeram_256x128 fakeregfile_128x64 fakeram7_256x34) \
      --lef build/gb_tile/abstract/gb_tile.lef --chains 10 --spare-clock clk --routed
    after cluster-slvt cluster-layout python3 scripts/vt_share.py build/gb_cluster/final/gb_cluster.def
    after tile-scan tile-signoff make --no-print-directory gb_tile-scan \
      SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v"
    after cluster-scan "tile-signoff cluster-signoff" make --no-print-directory gb_cluster-scan \
      SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v" \
      SCAN_NETLIST_gb_cluster="$PWD/build/signoff/gb_cluster/layout/final.v"
    after four-state tile-signoff make --no-print-directory four-state \
      FOUR_STATE_TILE_NETLIST="$PWD/build/signoff/gb_tile/layout/final.v"
    after cluster-capture "tile-mend cluster-signoff" make --no-print-directory gb_cluster-capture NUM_CORES=4
  ) &
  wait
}

# Release 1.1's five configurations, built again, against the digests of that release's layouts
released_layouts() {
  after released-layouts "tile-layout revb-tile cluster-layout revb-cluster revc-cluster" \
    python3 scripts/layout_digest.py compare runs/release_1_1/layouts.tsv
}

if [ "$scope" = reva ]; then
  revision_a
elif [ "$scope" = all ]; then
  # Every revision's layout and all seven sign-off runs: revisions A, B and C first, then revision D
# Build the tile to its GDS; everything else starts from it
step tile-layout make --no-print-directory gb_tile-place gb_tile-final NUM_CORES="$jobs"

# The cluster's layout, the tile's sign-off and revision B's tile go side by side, since the layouts take little
# memory and a whole sign-off run of the tile takes about a third of the machine's
(
  after tile-views tile-layout make --no-print-directory gb_tile-abstract NUM_CORES="$jobs"
  after cluster-layout tile-views make --no-print-directory gb_cluster-place gb_cluster-final NUM_CORES="$jobs"
  after pictures cluster-layout make --no-print-directory gb_tile-route-picture gb_cluster-route-picture
) &
(
  after tile-mend tile-layout make --no-print-directory gb_tile-reva gb_tile-reva-diff gb_tile-reva-abstract reva-synth NUM_CORES=4
  after tile-signoff tile-mend signoff run signoff/gb_tile.toml -j "$jobs" "$verdict" --out build/signoff/gb_tile
) &
(
  step revb-source make --no-print-directory revb-src revb-synth NUM_CORES=4
  after revb-tile "tile-layout revb-source" make --no-print-directory gb_tile-revb gb_tile-revb-diff gb_tile-revb-abstract NUM_CORES=4
) &
wait

# The cluster's sign-off reads the tile's run; revision B's tile goes beside it
after cluster-mend "cluster-layout tile-mend" make --no-print-directory gb_cluster-reva NUM_CORES="$jobs"
after revb-cluster "cluster-layout revb-tile" make --no-print-directory gb_cluster-revb NUM_CORES="$jobs"
after revc-cluster "cluster-layout revb-tile" make --no-print-directory gb_cluster-revc gb_cluster-revc-diff gb_cluster-revc-chains \
  NUM_CORES="$jobs"
(
  after cluster-signoff "cluster-mend tile-signoff" signoff run signoff/gb_cluster.toml -j "$jobs" "$verdict" \
    --out build/signoff/gb_cluster
) &
(
  after revb-tile-signoff revb-tile signoff run signoff/gb_tile_revb.toml -j 4 "$verdict" --out build/signoff/gb_tile_revb
) &
wait

# Revision B's cluster, with revision A's flat timing and the own checks beside it
(
  after revb-cluster-signoff "revb-cluster revb-tile-signoff" signoff run signoff/gb_cluster_revb.toml -j "$jobs" "$verdict" \
    --out build/signoff/gb_cluster_revb
) &
(
  after flat-timing "tile-signoff cluster-signoff" make --no-print-directory -j 3 flat-timing
  after reva-equivalence tile-mend make --no-print-directory gb_tile-reva-equivalence gb_tile-reva-equivalence-bad NUM_CORES=4
  after reva-xor tile-mend make --no-print-directory reva-xor
  after revb-equivalence revb-tile make --no-print-directory gb_tile-revb-equivalence NUM_CORES=4
  after revb-xor revb-cluster make --no-print-directory revb-xor
  after tile-floorplan tile-mend python3 scripts/check_floorplan.py build/reva/gb_tile/mend/gb_tile.def \
    build/gb_tile/floorplan/floorplan.json $(lefs fakeram_256x128 fakeram_256x64) --chains 8 --spare-clock clk \
    --routed --taps flow/gb_tile/revb_taps.txt
  after revb-tile-floorplan revb-tile python3 scripts/check_floorplan.py build/revb/gb_tile/patch/gb_tile.def \
    build/gb_tile/floorplan/floorplan.json $(lefs fakeram_256x128 fakeram_256x64) --chains 8 --spare-clock clk --routed
  after cluster-floorplan cluster-layout python3 scripts/check_floorplan.py build/gb_cluster/final/gb_cluster.def \
    build/gb_cluster/floorplan/floorplan.json $(lefs fakeram_256x128 fakeregfile_128x64 fakeram7_256x34) \
    --lef build/gb_tile/abstract/gb_tile.lef --chains 10 --spare-clock clk --routed
  after tile-slvt tile-mend python3 scripts/vt_share.py build/reva/gb_tile/mend/gb_tile.def
  after cluster-slvt cluster-layout python3 scripts/vt_share.py build/gb_cluster/final/gb_cluster.def
  after tile-scan tile-signoff make --no-print-directory gb_tile-scan \
    SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v"
  after cluster-scan "tile-signoff cluster-signoff" make --no-print-directory gb_cluster-scan \
    SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile/layout/final.v" \
    SCAN_NETLIST_gb_cluster="$PWD/build/signoff/gb_cluster/layout/final.v"
  after revb-tile-scan revb-tile-signoff make --no-print-directory gb_tile-scan \
    SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile_revb/layout/final.v"
  after four-state tile-signoff make --no-print-directory four-state \
    FOUR_STATE_TILE_NETLIST="$PWD/build/signoff/gb_tile/layout/final.v"
  after tile-capture tile-mend make --no-print-directory gb_tile-capture capture-bad NUM_CORES=4
  after tile-ready tile-layout make --no-print-directory tile-ready tile-ready-bad
  after rtl-rates tile-layout make --no-print-directory rtl-rates rtl-rates-bad
  after revb-tile-capture revb-tile make --no-print-directory gb_tile-revb-capture NUM_CORES=4
  after cluster-capture "tile-mend cluster-signoff" make --no-print-directory gb_cluster-capture NUM_CORES=4
) &
wait

# Revision C's cluster, with flat timing and capture of revision B and revision C's own checks beside it
(
  after revc-cluster-signoff "revc-cluster revb-tile-signoff" signoff run signoff/gb_cluster_revc.toml -j "$jobs" "$verdict" \
    --out build/signoff/gb_cluster_revc
) &
(
  after revb-flat-timing "revb-tile-signoff revb-cluster-signoff" make --no-print-directory -j 3 flat-timing \
    FLAT_TILE_RUN="$PWD/build/signoff/gb_tile_revb" FLAT_TOP_RUN="$PWD/build/signoff/gb_cluster_revb" \
    FLAT="$PWD/build/flat_timing_revb"
  after revb-cluster-capture "revb-tile revb-cluster-signoff" make --no-print-directory gb_cluster-revb-capture NUM_CORES=4
  after revc-equivalence revc-cluster make --no-print-directory gb_cluster-revc-equivalence gb_cluster-revc-equivalence-bad \
    NUM_CORES=4
  after revc-xor revc-cluster make --no-print-directory revc-xor
  after revc-cluster-floorplan revc-cluster python3 scripts/check_floorplan.py build/revc/gb_cluster/gb_cluster.def \
    build/gb_cluster/floorplan/floorplan.json $(lefs fakeram_256x128 fakeregfile_128x64 fakeram7_256x34) \
    --lef build/gb_tile/abstract/gb_tile.lef --chains 10 --spare-clock clk --routed
) &
wait

# Revision C's final netlists: shift and capture through its new chains, and flat timing
(
  after revc-cluster-scan "revb-tile-signoff revc-cluster-signoff" make --no-print-directory gb_cluster-scan \
    SCAN_NETLIST_gb_tile="$PWD/build/signoff/gb_tile_revb/layout/final.v" \
    SCAN_NETLIST_gb_cluster="$PWD/build/signoff/gb_cluster_revc/layout/final.v" SCAN_OUT_gb_cluster="$PWD/build/revc/gb_cluster/scan"
  after revc-cluster-capture "revb-tile revc-cluster-signoff" make --no-print-directory gb_cluster-revc-capture NUM_CORES=4
) &
(
  after revc-flat-timing "revb-tile-signoff revc-cluster-signoff" make --no-print-directory -j 3 flat-timing \
    FLAT_TILE_RUN="$PWD/build/signoff/gb_tile_revb" FLAT_TOP_RUN="$PWD/build/signoff/gb_cluster_revc" \
    FLAT="$PWD/build/flat_timing_revc" FLAT_THROUGH_PINS="$PWD/build/revc/gb_cluster/through_pins.txt"
) &
wait
  released_layouts
  revision_d
else
  # Release 2.0: the layouts of revisions A, B and C beside revision D's, which signs off
  (
    step tile-layout make --no-print-directory gb_tile-place gb_tile-final NUM_CORES="$jobs"
    after tile-views tile-layout make --no-print-directory gb_tile-abstract NUM_CORES="$jobs"
    after cluster-layout tile-views make --no-print-directory gb_cluster-place gb_cluster-final NUM_CORES="$jobs"
    after pictures cluster-layout make --no-print-directory gb_tile-route-picture gb_cluster-route-picture
  ) &
  (
    step revb-source make --no-print-directory revb-src revb-synth NUM_CORES=4
    after revb-tile "tile-layout revb-source" make --no-print-directory gb_tile-revb gb_tile-revb-diff gb_tile-revb-abstract \
      NUM_CORES=4
    after revb-cluster "cluster-layout revb-tile" make --no-print-directory gb_cluster-revb NUM_CORES="$jobs"
    after revc-cluster "cluster-layout revb-tile" make --no-print-directory gb_cluster-revc gb_cluster-revc-diff \
      gb_cluster-revc-chains NUM_CORES="$jobs"
    released_layouts
  ) &
  revision_d &
  wait
fi

# Tally the steps
passed=$(grep -l '^passed' "$out"/*.status | wc -l)
failed=$(grep -L '^passed' "$out"/*.status | wc -l)
failures=$(grep -L '^passed' "$out"/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
echo "signoff: wall time $((SECONDS - started)) s"
echo "signoff: failed steps: ${failures:-none}"
echo "signoff: $passed passed, $failed failed"
# Every step of the scope must have run and passed
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
