#!/usr/bin/env bash
# Content stamp for a flow stage
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# Hash the files and settings
new=$(
    for file in "${files[@]}"; do
        [ -f "$file" ] || { echo "stamp: $file is missing" >&2; exit 1; }
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf '%s\n' "$@"
)
new=$(printf '%s' "$new" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changed, so make reruns on content alone
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
