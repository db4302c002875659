#!/bin/sh
# Cluster testbench with the ready rule check bound into every tile
# Usage: tb/tile_ports/ready.sh [-n] [-o OUT] [RTL_DIR] [PLUSARGS...]
# -n runs the last build again; -o sets the build folder (default
# build/tile_ready); RTL_DIR replaces rtl/ (a patched copy of revision A's);
# the plusargs are added to every run.
set -e
cd "$(dirname "$0")/../.."
build=1
out=build/tile_ready
while [ $# -gt 0 ]; do
  case "$1" in
    -n) build=0; shift ;;
    -o) out=$2; shift 2 ;;
    *) break ;;
  esac
done
rtl=${1:-rtl}
[ $# -gt 0 ] && shift
mkdir -p "$out"

# List the sources as the design description gives them, from RTL_DIR
python3 - "$rtl" > "$out/files.f" <<'PY'
import glob, json, sys
rtl = sys.argv[1]
design = json.load(open("design.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern.replace("rtl/", rtl + "/", 1))):
        print(path)
for pattern in design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
PY

if [ $build -eq 1 ]; then
  echo "tile ready: building the bench from $rtl"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" --top-module gb_cluster_tb -o bench \
    macros/*.sv tb/tile_ports/gb_clock_cell.sv -f "$out/files.f" tb/tile_ports/gb_ready_checks.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
fi

# Run each entry of the plusargs list and judge it by its last line, its errors and the stalls judged
status=0
all_held=0
all_other=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $args "$@" +period_ns=0.937 > "$out/$name.log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  faults=$(grep -c -E 'Assertion failed|%Error|ERROR' "$out/$name.log" || true)
  counts=$(awk '/ready rule:/ { held += $8; other += $14; skipped += $16; tiles++ }
    END { printf "%d %d %d %d", tiles, held, other, skipped }' "$out/$name.log")
  read -r tiles held other skipped <<EOF
$counts
EOF
  all_held=$((all_held + held))
  all_other=$((all_other + other))
  summary="stalls judged $held with a new-i word held and $other without, $skipped not judged"
  if [ "$last" = "BENCH PASS" ] && [ "$faults" -eq 0 ] && [ "$tiles" -eq 4 ]; then
    echo "tile ready: $args passed, $summary"
  else
    echo "tile ready: $args FAILED ($last, $faults error lines, $tiles tiles reported; $summary)"
    grep -m 3 -E 'Assertion failed|%Error|ERROR' "$out/$name.log" || true
    status=1
  fi
done < "$out/runs.txt"

# Both sides of the rule must have been judged somewhere
echo "tile ready: all runs judged $all_held stalls with a new-i word held and $all_other without"
if [ "$all_held" -eq 0 ] || [ "$all_other" -eq 0 ]; then
  echo "tile ready: FAILED, one side of the rule was never judged"
  status=1
fi
exit $status
