#!/bin/sh
# gated register file wrapper against the ungated register file, read data every cycle and contents at the end
# usage: tools/wrapper_check.sh [--root COPY] [--wrapper-sed FILE] [--seed N] [PLUSARG ...]
set -eu

cd "$(dirname "$0")/.."
root=build/lp/src
wrapper_sed=
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --root) root=$2; shift 2 ;;
        --wrapper-sed) wrapper_sed=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) break ;;
    esac
done
work=build/wrapper_check${wrapper_sed:+_sed}
mkdir -p $work

if ! command -v poppy > /dev/null; then
    echo "wrapper_check: poppy not found" >&2
    exit 1
fi
wrapper=$root/rtl/hrm_sram.v
for file in $wrapper ${wrapper_sed:+"$wrapper_sed"}; do
    if [ ! -f "$file" ]; then
        echo "wrapper_check: $file not found" >&2
        exit 1
    fi
done

# the wrapper changed by a sed script, which must change it
if [ -n "$wrapper_sed" ]; then
    sed -f "$wrapper_sed" $wrapper > $work/hrm_sram.v
    if cmp -s $wrapper $work/hrm_sram.v; then
        echo "wrapper_check: $wrapper_sed changes nothing in $wrapper" >&2
        exit 1
    fi
    wrapper=$work/hrm_sram.v
fi

list=$work/files.f
: > $list
for file in $wrapper $root/rtl/hrm_clock_gate.v $root/tb/cells/ICGx1_ASAP7_75t_R.v $root/model/fakeregfile_64x64.v \
    tests/wrapper/hrm_sram_check_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "wrapper_check: $file not found" >&2
        exit 1
    fi
    echo "$PWD/$file" >> $list
done

status=0
timeout 600 poppy sim -f $list --top hrm_sram_check_tb --seed "$seed" "$@" > $work/run.log 2>&1 || status=$?
grep -E "^(compared|WRAPPER CHECK)" $work/run.log || true
if [ $status -ne 0 ] || ! grep -q "^WRAPPER CHECK PASS" $work/run.log; then
    echo "wrapper_check: failed (exit $status), see $work/run.log" >&2
    exit 1
fi
