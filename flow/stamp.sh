#!/bin/bash
# Content stamp of a stage, rewritten only when its hash changes
# usage: stamp.sh STAMP TEXT FILE...
set -euo pipefail
stamp=$1
text=$2
shift 2

mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "$text"
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
  done
  [ $# -eq 0 ] || sha256sum "$@"
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
