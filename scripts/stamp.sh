#!/bin/sh
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
text=$(mktemp)
trap 'rm -f "$text"' EXIT
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  echo "$1" >> "$text"
  shift
done
[ $# -gt 0 ] && shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
  sha256sum "$file" >> "$text"
done
if ! cmp -s "$text" "$stamp" 2>/dev/null; then
  cp "$text" "$stamp"
  chmod 644 "$stamp"
fi
