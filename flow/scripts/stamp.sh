#!/bin/sh
set -e
stamp=$1
shift
new=$( { sha256sum "$@"; printf '%s\n' "$STAMP_VARS"; } | sha256sum | cut -c1-64)

# Keep the old stamp, and its date, while the content is unchanged
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$new" > "$stamp"
