#!/bin/sh
set -e
cd "$(dirname "$0")/.."
args=${1:-+test=reg_reset}
out=${2:-build/commit_order}
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-MULTITOP -j 4 \
  --Mdir "$out/obj" -o sim $rtl tb/models/*.sv tb/eboli_seam_tb.sv tests/probe/commit_order.sv > "$out/build.log" 2>&1

# shellcheck disable=SC2086
"$out/obj/sim" $args +period_ns=0.8 > "$out/run.log" 2>&1 || true

status=0
if ! grep -q '^BENCH PASS$' "$out/run.log"; then
  echo "FAIL bench run $args did not pass ($out/run.log)"
  status=1
fi
for state in request_rose_in_reset request_not_taken acknowledged_not_seen seen_request_high \
    request_low_acknowledge_high; do
  line=$(grep "^COMMIT_ORDER $state " "$out/run.log" || true)
  if [ -z "$line" ]; then
    echo "FAIL no core reset met the commit handshake in state $state"
    status=1
  else
    echo "PASS $line"
  fi
done
grep '^COMMIT_ORDER other ' "$out/run.log" && { echo "FAIL a reset met an unlisted state"; status=1; }
exit $status
