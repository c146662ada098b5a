#!/bin/sh
# The long runs at the largest band height, whose cases are too large to commit, and runs of a
# committed case on a faulty copy of the RTL.
#   tests/run_tall.sh [OUT] [CASE] [FAULT]
# CASE is tall (two frames, the default), tall_bank1 (three frames) or a case of tests/cases. FAULT, if
# given, names a fault put into a copy of the RTL under OUT; the run must then fail:
#   bp7        every word read from backpointer macro 7 (the last macro of bank 1) comes back inverted
#   ack_mask   reg_ack masked with the register domain's synchronized reset
set -e
cd "$(dirname "$0")/.."
out=${1:-build/tall}
name=${2:-tall}
fault=${3:-}
mkdir -p "$out"

# case
case $name in
  tall*)
    python3 model/make_cases.py --tall "$name" --tall-out "$out/cases"
    cases=$out/cases
    ;;
  *) cases=tests/cases ;;
esac

# RTL, with the fault in a copy
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
case $fault in
  "") ;;
  bp7)
    mkdir -p "$out/rtl"
    line='  assign pointer_data = pointer_rdata[pointer_macro];'
    [ "$(grep -c -x -F "$line" rtl/seam_dp.sv)" = 1 ] || { echo "FAIL the backpointer read line is not in rtl/seam_dp.sv"; exit 1; }
    sed "s/^  assign pointer_data = pointer_rdata\[pointer_macro\];\$/  assign pointer_data = pointer_macro == 3'd7 ? ~pointer_rdata[7] : pointer_rdata[pointer_macro];/" \
      rtl/seam_dp.sv > "$out/rtl/seam_dp.sv"
    cmp -s rtl/seam_dp.sv "$out/rtl/seam_dp.sv" && { echo "FAIL the fault changed nothing"; exit 1; }
    rtl=$(echo "$rtl" | sed "s|rtl/seam_dp.sv|$out/rtl/seam_dp.sv|")
    ;;
  ack_mask)
    mkdir -p "$out/rtl"
    [ "$(grep -c -x -F '  assign reg_ack = ack;' rtl/reg_port.sv)" = 1 ] || { echo "FAIL the acknowledge line is not in rtl/reg_port.sv"; exit 1; }
    sed 's/^  assign reg_ack = ack;$/  assign reg_ack = ack \& ~rst;/' rtl/reg_port.sv > "$out/rtl/reg_port.sv"
    cmp -s rtl/reg_port.sv "$out/rtl/reg_port.sv" && { echo "FAIL the fault changed nothing"; exit 1; }
    rtl=$(echo "$rtl" | sed "s|rtl/reg_port.sv|$out/rtl/reg_port.sv|")
    ;;
  *) echo "FAIL unknown fault $fault"; exit 1 ;;
esac

# bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module eboli_seam_tb \
  --Mdir "$out/obj" -o sim $rtl tb/models/*.sv tb/eboli_seam_tb.sv > "$out/build.log" 2>&1

# run
start=$(date +%s)
"$out/obj/sim" +test="$name" +case="$cases/$name" +period_ns=0.8 > "$out/run.log" 2>&1 || true
echo "run took $(($(date +%s) - start)) s, log in $out/run.log"

# the simulator adds its own lines after the bench's last one; they start with "- "
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
echo "$last"
[ "$last" = "BENCH PASS" ]
