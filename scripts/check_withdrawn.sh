#!/bin/bash
# Fails on any netlist that names the withdrawn fakeram_256x128 shape.
set -uo pipefail

withdrawn=fakeram_256x128
if [ $# -eq 0 ]; then
  echo "check-withdrawn: FAIL, no netlist given" >&2
  exit 1
fi

status=0
for netlist in "$@"; do
  if [ ! -r "$netlist" ]; then
    echo "check-withdrawn: FAIL, cannot read $netlist" >&2
    status=1
    continue
  fi
  hits=$(grep -c -- "$withdrawn" "$netlist")
  if [ "$hits" -ne 0 ]; then
    echo "check-withdrawn: FAIL, $netlist names $withdrawn on $hits lines" >&2
    status=1
  else
    echo "check-withdrawn: $netlist clean"
  fi
done
exit $status
