#!/usr/bin/env bash
# Tools of the build
set -u

# Report each tool and fail on the first that is missing
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout python3; do
  if path=$(command -v "$tool"); then
    echo "tools: $tool at $path"
  else
    echo "tools: missing $tool"
    status=1
  fi
done
exit $status
