#!/bin/sh
# usage: built_by.sh NETLIST
# Writes NETLIST.built beside a netlist that a flow stage has just written: the
# commit of the checkout that ran the stage, whether its tracked files had
# uncommitted changes, and the netlist's sha256, so that a reader of the
# netlist (the latency report) can name the commit that built it wherever the
# build folder lies. Fails when the checkout's commit can't be read.
set -eu
netlist=$1
[ -f "$netlist" ] || { echo "built_by.sh: $netlist does not exist" >&2; exit 1; }
commit=$(git rev-parse HEAD) || { echo "built_by.sh: no commit in $(pwd)" >&2; exit 1; }
changes=$(git status --porcelain --untracked-files=no) || { echo "built_by.sh: git status failed" >&2; exit 1; }
if [ -z "$changes" ]; then dirty=no; else dirty=yes; fi
sum=$(sha256sum < "$netlist" | cut -d' ' -f1)
{
  echo "# written by scripts/built_by.sh when the flow wrote $netlist"
  echo "commit $commit"
  echo "dirty $dirty"
  echo "sha256 $sum"
  echo "date $(date -u +%Y-%m-%dT%H:%M:%SZ)"
} > "$netlist.built.tmp"
mv "$netlist.built.tmp" "$netlist.built"
