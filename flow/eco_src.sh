#!/bin/sh
# usage: flow/eco_src.sh COPY PATCH...
set -eu

if [ $# -lt 1 ]; then
    echo "usage: eco_src.sh COPY PATCH..." >&2
    exit 2
fi
copy=$1
shift
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -R rtl model tb design.json "$copy/"
cp -R tests/cases "$copy/tests/"

# each patch must apply exactly: no fuzz, no offset, nothing applied before
for patch in "$@"; do
    if ! output=$(patch -d "$copy" -p1 -N --fuzz=0 --no-backup-if-mismatch < "$patch" 2>&1); then
        echo "$output"
        echo "eco_src: FAIL $patch does not apply"
        exit 1
    fi
    if echo "$output" | grep -v '^patching file ' | grep -q .; then
        echo "$output"
        echo "eco_src: FAIL $patch applies only with offsets"
        exit 1
    fi
done
echo "eco_src: $# patches applied to $copy"
