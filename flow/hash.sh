#!/bin/sh
# Content hash of a stage's inputs: hash.sh FILE [NAME=VALUE ...] -- [INPUT ...]
#
# FILE gets one line for each setting and each input, with the sha256 of the input's content.
# It is rewritten only when that text changes, so make redoes a stage after a change of
# content and never after a mere change of date.

set -e
out=$1
shift
mkdir -p "$(dirname "$out")"

{
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        printf 'set %s\n' "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    for input in "$@"; do
        sum=$(sha256sum < "$input" | cut -d ' ' -f 1)
        printf 'file %s %s\n' "$sum" "$input" | sed "s|$PDK_ROOT|\$PDK_ROOT|"
    done
} > "$out.new"

if cmp -s "$out.new" "$out"; then
    rm -f "$out.new"
else
    mv "$out.new" "$out"
    echo "inputs of $(basename "$out" .sha256) changed"
fi
