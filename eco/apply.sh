#!/usr/bin/env bash
# Patched copy of the released sources

set -eu
cd "$(dirname "$0")/.."

out=${1:-build/eco/src}
staging="$out.new.$$"
rm -rf "$staging"
mkdir -p "$staging"

# Copy each file that a patch touches, then apply the patches in name order
for patch in eco/*.patch; do
  sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch" | while read -r file; do
    if [ -f "$file" ] && [ ! -f "$staging/$file" ]; then
      mkdir -p "$(dirname "$staging/$file")"
      cp "$file" "$staging/$file"
    fi
  done
done
for patch in eco/*.patch; do
  echo "applying $patch"
  if ! patch -p1 -s -N -r - --no-backup-if-mismatch -d "$staging" < "$patch"; then
    echo "$patch does not apply to the released sources"
    rm -rf "$staging"
    exit 1
  fi
done

# List the patched files and replace the copy only when its content changed
(cd "$staging" && find . -type f | sed 's|^\./||' | sort) > "$staging.list"
mv "$staging.list" "$staging/patched.txt"
if [ -d "$out" ] && diff -r -q "$staging" "$out" > /dev/null 2>&1; then
  rm -rf "$staging"
  echo "patched copy unchanged: $(grep -c . "$out/patched.txt") files"
else
  rm -rf "$out"
  mv "$staging" "$out"
  echo "patched copy written: $(grep -c . "$out/patched.txt") files"
fi
