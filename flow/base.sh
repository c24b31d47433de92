#!/bin/sh
# the sources of a release commit, from the repository's own history, into a folder of their own
set -eu
commit=$1
target=$2

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "base: commit $commit is not in this checkout's history" >&2
    exit 1
fi
stamp=$target/.commit
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(git rev-parse "$commit")" ]; then
    exit 0
fi
rm -rf "$target"
mkdir -p "$target"
git archive --format=tar "$commit" | tar -x -C "$target"
git rev-parse "$commit" > "$stamp"
echo "base: sources of $commit in $target"
