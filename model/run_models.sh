#!/bin/bash
# Model-checks the message and shard pipeline models with rumur.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
work=$build/model
threads=4
limit=300
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "model: FAIL, $tool not found" >&2
    exit 1
  fi
done

# build and run one verifier; expect is pass or fail, and a failure must name reason if given
check() {
  local name=$1 source=$2 expect=$3 reason=${4:-}
  local log=$work/$name.log
  if ! rumur --threads $threads --colour off -o "$work/$name.c" "$source" >"$log" 2>&1; then
    echo "model: FAIL, rumur rejected $source (see $log)" >&2
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
    echo "model: FAIL, cc failed on $name (see $log)" >&2
    return 1
  fi

  local start=$SECONDS
  timeout $limit "$work/$name" >"$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  local errors
  errors=$(grep -E '^[[:space:]]+[0-9]+ error\(s\) found' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "model: FAIL, $name ran past $limit s" >&2
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ] ||
       [ "${states%% *}" -eq 0 ]; then
      echo "model: FAIL, $name: ${errors:-no result} (see $log)" >&2
      grep -m1 -E 'failed|read of undefined|deadlock|liveness' "$log" >&2
      return 1
    fi
    echo "model: $name passed, $states (wall clock $seconds s)"
  else
    if [ $status -eq 0 ] || [ -z "$errors" ]; then
      echo "model: FAIL, $name was expected to find an error (see $log)" >&2
      return 1
    fi
    if [ -n "$reason" ] && ! grep -qF -- "$reason" "$log"; then
      echo "model: FAIL, $name found an error other than '$reason' (see $log)" >&2
      return 1
    fi
    echo "model: $name failed as expected: $(grep -m1 -E 'failed|deadlock' "$log" | sed 's/^[[:space:]]*//')"
  fi
}

# copy a model with one line replaced, and fail if the line is not there
variant() {
  local source=$1 target=$2 from=$3 to=$4
  if ! grep -qF -- "$from" "$source"; then
    echo "model: FAIL, '$from' not found in $source" >&2
    return 1
  fi
  python3 - "$source" "$target" "$from" "$to" <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read().replace(old, new, 1)
open(target, "w").write(text)
EOF
}

status=0

# message model, full size
check denc_messages "$root/model/denc_messages.m" pass || status=1

# message model, retirement pass
variant "$root/model/denc_messages.m" "$work/denc_messages_retire.m" \
  "RETIREMENT_PASS: false;" "RETIREMENT_PASS: true;" || status=1
variant "$work/denc_messages_retire.m" "$work/denc_messages_retire.m" \
  "ROB_ENTRIES: 3;" "ROB_ENTRIES: 2;" || status=1
check denc_messages_retire "$work/denc_messages_retire.m" pass || status=1

# shard pipeline and local cache
check denc_pipeline "$root/model/denc_pipeline.m" pass || status=1

# each model must fail on a known fault
variant "$root/model/denc_messages.m" "$work/denc_messages_fault.m" \
  "NothingInFlight() & !keyReady" "NothingInFlight()" || status=1
check denc_messages_fault "$work/denc_messages_fault.m" fail || status=1
variant "$root/model/denc_messages.m" "$work/denc_messages_reissue_fault.m" \
  "lane.pmt[refused].issued := false;" "" || status=1
check denc_messages_reissue_fault "$work/denc_messages_reissue_fault.m" fail deadlock || status=1
variant "$root/model/denc_messages.m" "$work/denc_messages_kept_fault.m" \
  "if !shard.waits[l].waiting then" "if true then" || status=1
check denc_messages_kept_fault "$work/denc_messages_kept_fault.m" fail \
  "the shard keeps each lane's first refused request" || status=1
variant "$root/model/denc_pipeline.m" "$work/denc_pipeline_fault.m" \
  "if buffer.valid & buffer.set = s then" "if false then" || status=1
check denc_pipeline_fault "$work/denc_pipeline_fault.m" fail || status=1

if [ $status -ne 0 ]; then
  echo "model: FAIL"
else
  echo "model: PASS"
fi
exit $status
