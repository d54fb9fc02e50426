#!/usr/bin/env bash
set -euo pipefail
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' EXIT
{
  printf '%s\n' "$settings"
  sha256sum -- "$@"
} > "$stamp.new"

# Only a change rewrites the stamp, so that make reruns a stage on content and not on dates.
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
