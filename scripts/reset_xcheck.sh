#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh WORK_DIR RTL_FILE...
# exit 0 on a pass, 1 on an unknown output or a stall, 2 when the check can't run
set -uo pipefail

cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "XSTATE ERROR: usage: $0 WORK_DIR RTL_FILE..."
  exit 2
fi
work=$1
shift
mkdir -p "$work"

# packages ahead of the modules that import them
packages=()
modules=()
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "XSTATE ERROR: $file does not exist"
    exit 2
  fi
  case $file in
    *_pkg.sv) packages+=("$file") ;;
    *) modules+=("$file") ;;
  esac
done

for tool in iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "XSTATE ERROR: $tool is not installed"
    exit 2
  fi
done

started=$(date +%s)
if ! timeout 120 iverilog -g2012 -o "$work/xcheck.vvp" -s springbok_denc_xcheck_tb \
    "${packages[@]}" "${modules[@]}" tb/fakeram_256x64.sv tests/xcheck/ICGx1_ASAP7_75t_R.v \
    tests/xcheck/springbok_denc_xcheck_tb.sv \
    >"$work/iverilog.log" 2>&1; then
  echo "XSTATE ERROR: iverilog failed, see $work/iverilog.log"
  exit 2
fi
compiled=$(date +%s)

timeout 120 vvp -n "$work/xcheck.vvp" >"$work/vvp.log" 2>&1
status=$?
finished=$(date +%s)
times="(compile $((compiled - started)) s, run $((finished - compiled)) s)"

grep -E '^XSTATE (unknown|stall)' "$work/vvp.log" | head -n 20
verdict=$(grep -E '^XSTATE (PASS|MISS) ' "$work/vvp.log")
if [ $status -ne 0 ] || [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
  echo "XSTATE ERROR: vvp exited with $status and no single verdict line, see $work/vvp.log $times"
  exit 2
fi
echo "$verdict $times"
case $verdict in
  "XSTATE PASS "*) exit 0 ;;
  *) exit 1 ;;
esac
