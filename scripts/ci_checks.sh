#!/usr/bin/env bash
# the checks that every landing runs; prints one line a check and a closing count
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
declare -A job_name

# one check in the background, its log under build/ci
start() {
  local name=$1
  shift
  ( "$@" >"$out/$name.log" 2>&1 ) &
  job_name[$!]=$name
}

finish() {
  local pid status
  for pid in "${!job_name[@]}"; do
    if wait "$pid"; then
      status=PASS
      passed=$((passed + 1))
    else
      status=FAIL
      failed=$((failed + 1))
    fi
    echo "$status ${job_name[$pid]} ($out/${job_name[$pid]}.log)"
    unset "job_name[$pid]"
  done
}

# a signoff verdict line must be present and not a failure
signoff_run() {
  signoff run "$@" || return 1
}

shard_flow() {
  make gpl-shard &&
    signoff_run signoff/denc_shard.toml --early build/denc_shard/5_gpl.odb --out "$out/denc_shard-early" &&
    make check-floorplan-shard CHECK_STAGE=5_gpl
}

top_synthesis() {
  make synth-top &&
    signoff_run signoff/springbok_denc.toml --early build/springbok_denc/1_synth.v --out "$out/springbok_denc-early" &&
    make check-withdrawn NETLISTS="build/denc_shard/1_synth.v build/springbok_denc/1_synth.v"
}

start hash-model python3 model/denc_model.py --check
start reset-xstate make check-xstate check-xstate-cases
start latency-record make check-latency-cases
start shard-function signoff_run signoff/denc_shard.toml --only lock,design,bench,coverage --out "$out/denc_shard"
start top-function signoff_run signoff/springbok_denc.toml --only lock,design,bench,mutants,coverage --out "$out/springbok_denc"
start shard-flow shard_flow
finish

# the top's netlist check also reads the partition's netlist, so it follows the partition's flow
start top-synthesis top_synthesis
finish

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
