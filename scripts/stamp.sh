#!/bin/sh
# usage: stamp.sh FILE STAMP; rewrites STAMP only when the hash of FILE changes
set -e
sum=$(sha256sum < "$1" | cut -d' ' -f1)
if [ -f "$2" ] && [ "$(cat "$2")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$2")"
echo "$sum" > "$2"
