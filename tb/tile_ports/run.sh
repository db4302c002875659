#!/bin/sh
# Cluster testbench with the eviction port checks bound into every tile
# Usage: tb/tile_ports/run.sh [-n] [RTL_DIR] [PLUSARGS...]
# -n runs the last build again; RTL_DIR replaces rtl/ (a patched copy); the
# plusargs are added to every run.
set -e
cd "$(dirname "$0")/../.."
build=1
if [ "$1" = "-n" ]; then build=0; shift; fi
rtl=${1:-rtl}
[ $# -gt 0 ] && shift
out=build/tile_ports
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
  echo "tile ports: building the bench from $rtl"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" --top-module gb_cluster_tb -o bench \
    macros/*.sv tb/tile_ports/gb_clock_cell.sv -f "$out/files.f" tb/tile_ports/gb_evict_checks.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
fi

# Run each entry of the plusargs list and judge it by its last line and its errors
status=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $args "$@" +period_ns=0.937 > "$out/$name.log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  faults=$(grep -c -E 'Assertion failed|%Error|ERROR' "$out/$name.log" || true)
  if [ "$last" = "BENCH PASS" ] && [ "$faults" -eq 0 ]; then
    echo "tile ports: $args passed"
  else
    echo "tile ports: $args FAILED ($last, $faults error lines)"
    grep -m 3 -E 'Assertion failed|%Error|ERROR' "$out/$name.log" || true
    status=1
  fi
done < "$out/runs.txt"
exit $status
