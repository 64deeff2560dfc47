#!/usr/bin/env bash
# Content stamp for make
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMPFILE FILE... [-- SETTING...]" >&2
  exit 2
fi
stamp=$1
shift

# Split files from settings
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
settings="$*"

# Fail on a missing input rather than stamp around it
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp: ERROR: missing input $file for $stamp" >&2
    exit 1
  fi
done

# Hash contents and settings
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT
{
  echo "settings: $settings"
  sha256sum -- "${files[@]}"
} >"$new"

# Replace the stamp only on a change. Make then reruns the rules behind it
# when content or settings change, and never for a new date alone.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  echo "stamp: $stamp unchanged"
else
  mv "$new" "$stamp"
  echo "stamp: $stamp updated"
fi
