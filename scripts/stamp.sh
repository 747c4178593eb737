#!/bin/sh
# stamp.sh OUT [NAME=VALUE ...] -- FILE ...
# Writes the values and the files' contents hashes to OUT, and touches OUT only when they differ from
# what it holds, so that a stage reruns on a change of content and never on a change of date alone.
set -eu
out=$1
shift
tmp=$out.tmp.$$
mkdir -p "$(dirname "$out")"
trap 'rm -f "$tmp"' EXIT
{
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        printf '%s\n' "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp: missing input $file" >&2
            exit 1
        fi
        printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
} > "$tmp"
if ! cmp -s "$tmp" "$out"; then
    mv "$tmp" "$out"
fi
