#!/bin/sh
set -eu

if [ $# -lt 4 ]; then
    echo 'usage: redo.sh NAME "INPUT FILES" "OUTPUT FILES" COMMAND...' >&2
    exit 2
fi
name=$1
inputs=$2
outputs=$3
shift 3
stamps=${STAMP_DIR:?STAMP_DIR is not set}
logs=${LOG_DIR:?LOG_DIR is not set}
mkdir -p "$stamps" "$logs"

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "$name: input $input is missing" >&2
        exit 1
    fi
done
# the key covers the content of every input, the settings and the command, never file dates
key=$({
    for input in $inputs; do
        printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
    printf 'settings %s\n' "${REDO_SETTINGS:-}"
    printf 'command %s\n' "$*"
} | sha256sum | cut -d' ' -f1)

stamp=$stamps/$name.sha
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] || current=no
for output in $outputs; do
    [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -n 30 "$logs/$name.log" >&2
    echo "$name: failed, see $logs/$name.log" >&2
    exit 1
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "$name: the run left no $output" >&2
        exit 1
    fi
done
echo "$key" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
