#!/bin/sh
# Rewrite the stamp only when the content hash of the inputs changes.
# Each call hashes into its own temporary file, so makes that run side by side
# and share a stamp do not remove each other's file.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
cat "$@" | sha256sum > "$new"
if cmp -s "$new" "$stamp"; then rm "$new"; else mv "$new" "$stamp"; fi
