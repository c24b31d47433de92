#!/bin/sh
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:?usage: platform.sh TARGET_DIR}
withdrawn=fakeregfile_128x64

if [ ! -d "$source_dir/lef" ] || [ ! -d "$source_dir/lib" ]; then
    echo "platform: no ASAP7 platform in $source_dir" >&2
    exit 1
fi

rm -rf "$target.partial"
mkdir -p "$target.partial"
rsync -a --exclude "*$withdrawn*" "$source_dir/" "$target.partial/"

# the shape must be gone from every file, names and contents alike
found=$(find "$target.partial" -name "*$withdrawn*")
if [ -n "$found" ]; then
    echo "platform: $withdrawn is still present: $found" >&2
    exit 1
fi
if grep -rlI "$withdrawn" "$target.partial" >&2 || find "$target.partial" -name '*.gz' -exec zgrep -l "$withdrawn" {} + >&2; then
    echo "platform: the files above still name $withdrawn" >&2
    exit 1
fi
for gds in "$target.partial"/gds/*.gds; do
    if grep -qa "$withdrawn" "$gds"; then
        echo "platform: $gds holds a cell named $withdrawn" >&2
        exit 1
    fi
done

rm -rf "$target"
mv "$target.partial" "$target"
echo "platform: $target without $withdrawn"
