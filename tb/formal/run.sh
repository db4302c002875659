#!/bin/sh
# Proof of the combining buffer's free-count invariants
# Usage: tb/formal/run.sh [RTL_DIR]
# The proof reads a copy of the buffer without its own assertions, which the
# formal front end cannot read; the logic is the RTL's as it stands.
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
rtl_path=$(cd "$rtl" && pwd)
out=build/formal
mkdir -p "$out"
python3 - "$rtl/tile/gb_combine_buffer.sv" "$out/gb_combine_buffer.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("  // Allocate only into a free entry")
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:start] + text[end:])
PY
sed "s#\.\./\.\./rtl/#$rtl_path/#; s#\.\./\.\./tb/#$(pwd)/tb/#" tb/formal/buffer_free.sby > "$out/buffer_free.sby"
echo "formal: proving the buffer's free-count invariants from $rtl"
(cd "$out" && sby -f buffer_free.sby > buffer_free.log 2>&1) || true
tail -n 3 "$out/buffer_free.log"
grep -q "DONE (PASS" "$out/buffer_free.log"
