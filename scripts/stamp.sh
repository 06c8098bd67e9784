#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift

# The stamp is rewritten only when the names or contents of its files change, so make
# rebuilds by content and not by the dates of a fresh checkout.
sum=$(for file in "$@"; do
  printf '%s ' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
