#!/bin/sh
# four-state simulation: no control output is unknown after either reset
# usage: tools/fourstate.sh [--rtl-sed FILE | --root COPY]
set -eu

cd "$(dirname "$0")/.."
work=build/fourstate
root=.
if [ "${1:-}" = "--root" ]; then
    root=$2
    work=$root/build/fourstate
fi
rtl=$root/rtl
mkdir -p $work

if ! command -v poppy > /dev/null; then
    echo "fourstate: poppy not found" >&2
    exit 1
fi
if [ "${1:-}" = "--rtl-sed" ]; then
    rm -rf $work/rtl
    mkdir -p $work/rtl
    for file in rtl/*.v; do
        sed -f "$2" "$file" > $work/rtl/$(basename "$file")
    done
    rtl=$work/rtl
fi

list=$work/files.f
: > $list
for file in $rtl/*.v $root/model/fakeregfile_64x64.v $root/tb/cells/ICGx1_ASAP7_75t_R.v $root/tb/hrm_fourstate_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "fourstate: $file not found" >&2
        exit 1
    fi
    echo "$PWD/$file" >> $list
done

status=0
timeout 600 poppy sim -f $list --top hrm_fourstate_tb > $work/run.log 2>&1 || status=$?
grep "^FOURSTATE" $work/run.log || true
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" $work/run.log; then
    echo "fourstate: failed (exit $status), see $work/run.log" >&2
    exit 1
fi
