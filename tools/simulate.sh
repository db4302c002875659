#!/usr/bin/env bash
# One simulation of a generated testbench, for the scripts' tests: FILELIST TOP [PLUSARG...]
# The simulator's command and options stand here, so that the tests name no tool. One thread, no timing checks,
# 1 ns / 1 ps as in tools/sim.mk.
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh FILELIST TOP [PLUSARG...]" >&2
  exit 2
fi
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps --threads 1 "$@"
