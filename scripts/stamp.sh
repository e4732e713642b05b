#!/bin/sh
# Content stamp of a flow stage

# Rewrite the stamp only when the hashes of its files or STAMP_VALUES change, so that make reruns a stage on
# content alone.

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    printf 'settings %s\n' "$STAMP_VALUES"
    sha256sum "$@"
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .hash) changed"
fi
