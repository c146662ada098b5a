#!/bin/sh
set -e
cd "$(dirname "$0")/.."
out=${1:-build/tall}
mkdir -p "$out"

# case
python3 model/make_cases.py --tall tall --tall-out "$out/cases"

# bench
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module eboli_seam_tb \
  --Mdir "$out/obj" -o sim $rtl tb/models/*.sv tb/eboli_seam_tb.sv > "$out/build.log" 2>&1

# run
start=$(date +%s)
"$out/obj/sim" +test=tall +case="$out/cases/tall" +period_ns=0.8 > "$out/run.log" 2>&1 || true
echo "run took $(($(date +%s) - start)) s, log in $out/run.log"

# the simulator adds its own lines after the bench's last one; they start with "- "
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
echo "$last"
[ "$last" = "BENCH PASS" ]
