#!/bin/bash
# usage: order_monitor.sh WORK RTL_DIR TB_DIR pass|fail
# Builds the bench with the order monitor bound in, on the RTL of RTL_DIR (the
# files of design.json by name) and the testbench of TB_DIR, and runs the
# order, workload and collide runs. With "pass" every run must end BENCH PASS
# with no order violation; with "fail" the order run must end BENCH FAIL on an
# order monitor error, which is how release 1.0's RTL must fare.
set -uo pipefail
work=$1
rtl=$2
tb=$3
expect=$4
mkdir -p "$work"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 2
sources="tests/xcheck/ICGx1_ASAP7_75t_R.v tb/fakeram_256x64.sv"
for file in $files; do
  sources="$sources $rtl/$(basename "$file")"
done
for file in denc_tb_scoreboard.sv springbok_denc_tb.sv denc_order_monitor.sv denc_credit_probe.sv denc_order_bind.sv; do
  [ -f "$tb/$file" ] || { echo "order monitor: $tb/$file does not exist"; exit 2; }
  sources="$sources $tb/$file"
done

if ! verilator --binary --timing --timescale 1ns/1ps -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    --top-module springbok_denc_tb --Mdir "$work/obj" -o bench -j 4 --threads 1 -CFLAGS -O1 \
    $sources >"$work/verilator.log" 2>&1; then
  echo "order monitor: the bench does not build, see $work/verilator.log"
  exit 2
fi

status=0
for test in order workload collide; do
  timeout 600 "$work/obj/bench" +test=$test +period_ns=1 >"$work/$test.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -n 1)
  violations=$(sed -n 's/^FIGURE order_violations //p' "$work/$test.log")
  echo "order monitor: test=$test: ${verdict:-no verdict}, order violations ${violations:-not printed}"
  if [ -z "$verdict" ] || [ -z "$violations" ]; then
    status=2
  elif [ "$expect" = pass ] && { [ "$verdict" != "BENCH PASS" ] || [ "$violations" != 0 ]; }; then
    [ $status -eq 0 ] && status=1
  fi
  if [ "$expect" = fail ] && [ $test = order ]; then
    if [[ "$verdict" == "BENCH FAIL"* ]] && grep -q "order monitor: lane" "$work/$test.log"; then
      echo "order monitor: release 1.0's RTL fails the order run, as it must"
    else
      echo "order monitor: release 1.0's RTL passed the order run"
      status=1
    fi
  fi
done
exit $status
