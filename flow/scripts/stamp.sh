#!/bin/sh
# Rewrites a stage's stamp only when the content of its inputs changes, so that make redoes
# the stage on a real change and not on a newer date.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for item in "$@"; do
  if [ -f "$item" ]; then
    printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item"
  else
    printf 'setting %s\n' "$item"
  fi
done > "$stamp.new.$$"
if cmp -s "$stamp.new.$$" "$stamp"; then
  rm -f "$stamp.new.$$"
else
  mv "$stamp.new.$$" "$stamp"
fi
