#!/bin/bash
# Builds the run-time copy of the ASAP7 platform that the flow reads, without
# the withdrawn fakeram_256x128 shape. Unchanged files are symlinks.
set -euo pipefail

withdrawn=fakeram_256x128
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=${1:?usage: kit_setup.sh KIT_DIR}

[ -d "$source_dir" ] || { echo "kit: no platform at $source_dir" >&2; exit 1; }
[ -f "$source_dir/lef/fakeram_256x64.lef" ] || { echo "kit: fakeram_256x64 missing" >&2; exit 1; }

rm -rf "$kit_dir.tmp"
mkdir -p "$kit_dir.tmp"

# mirror the tree
(cd "$source_dir" && find . -type d) | while read -r dir; do
  mkdir -p "$kit_dir.tmp/$dir"
done
(cd "$source_dir" && find . \( -type f -o -type l \)) | while read -r file; do
  case "$(basename "$file")" in
    *"$withdrawn"*) echo "kit: removed $file" ;;
    *) ln -s "$(readlink -f "$source_dir/$file")" "$kit_dir.tmp/$file" ;;
  esac
done

# rewrite any list or text view that still names the shape
(cd "$source_dir" && grep -RlI -- "$withdrawn" . || true) | while read -r file; do
  [ -L "$kit_dir.tmp/$file" ] || continue
  rm "$kit_dir.tmp/$file"
  grep -v -- "$withdrawn" "$source_dir/$file" > "$kit_dir.tmp/$file" || true
  echo "kit: rewrote $file"
done

# nothing may name the shape, compressed Liberty and GDS included
left=$(cd "$kit_dir.tmp" && {
  find -L . -type f -name '*.gz' -exec sh -c 'zcat "$1" | grep -q -- "$2" && echo "$1"' _ {} "$withdrawn" \;
  grep -Rla --exclude='*.gz' -- "$withdrawn" . || true
  find -L . -name "*$withdrawn*"
})
if [ -n "$left" ]; then
  echo "kit: $withdrawn still named in:" >&2
  echo "$left" >&2
  exit 1
fi

# keep an identical copy in place, so that runs reading it are not disturbed
manifest() {
  (cd "$1" && find . -printf '%y %p %l\n' | sort && find . -type f -exec sha256sum {} + | sort)
}
if [ -d "$kit_dir" ] && [ "$(manifest "$kit_dir")" = "$(manifest "$kit_dir.tmp")" ]; then
  rm -rf "$kit_dir.tmp"
  echo "kit: $kit_dir unchanged"
  exit 0
fi
rm -rf "$kit_dir"
mv "$kit_dir.tmp" "$kit_dir"
echo "kit: $kit_dir ready"
