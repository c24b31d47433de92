#!/bin/sh
# usage: tb/run_bench.sh [--sram FILE] [--cases FILE] [--rtl-sed FILE] [RUN ...]
set -eu

cd "$(dirname "$0")/.."
build=build/bench
sram=model/fakeregfile_64x64.v
cases=
rtl_sed=
while [ $# -gt 0 ]; do
    case $1 in
        --sram) sram=$2; shift 2 ;;
        --cases) cases=$2; shift 2 ;;
        --rtl-sed) rtl_sed=$2; shift 2 ;;
        *) break ;;
    esac
done

for tool in verilator timeout; do
    if ! command -v $tool > /dev/null; then
        echo "run_bench: $tool not found" >&2
        exit 1
    fi
done
for file in "$sram" model/hrm_model.sv tb/hrm_tb_bus.sv tb/hrm_tb.sv tb/hrm_model_check.sv \
    tb/cells/ICGx1_ASAP7_75t_R.v ${cases:+"$cases"} ${rtl_sed:+"$rtl_sed"}; do
    if [ ! -f "$file" ]; then
        echo "run_bench: $file not found" >&2
        exit 1
    fi
done
mkdir -p $build

# reference model against hand-computed cases
if [ -n "$cases" ]; then
    verilator --binary --timing -Wno-fatal -j 2 --top-module hrm_model_check -Mdir $build/model_check \
        model/hrm_model.sv tb/hrm_model_check.sv -o hrm_model_check > $build/model_check.log 2>&1 || {
        echo "run_bench: model check build failed, see $build/model_check.log" >&2
        exit 1
    }
    if timeout 60 $build/model_check/hrm_model_check +cases="$cases" > $build/model_check_run.log 2>&1 &&
        grep -q "^MODEL CHECK PASS" $build/model_check_run.log; then
        grep "^MODEL CHECK PASS" $build/model_check_run.log
        exit 0
    fi
    grep "MODEL CHECK FAIL" $build/model_check_run.log >&2 || echo "run_bench: model check crashed or timed out" >&2
    exit 1
fi

# testbench on the RTL, or on a copy of it changed by a sed script
if [ $# -eq 0 ]; then
    set -- "+test=workload" "+test=incast" "+test=pools" "+test=pause_lock" "+test=axi" "+test=core_reset" \
        "+test=axi_reset" "+test=full_range" "+test=headroom_port" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"
fi
rtl=rtl
obj=$build/obj
if [ -n "$rtl_sed" ]; then
    rtl=$build/rtl_sed
    obj=$build/obj_sed
    rm -rf $rtl
    mkdir -p $rtl
    for file in rtl/*.v; do
        sed -f "$rtl_sed" "$file" > $rtl/$(basename "$file")
    done
    if diff -rq rtl $rtl > /dev/null; then
        echo "run_bench: $rtl_sed changes nothing in rtl/" >&2
        exit 1
    fi
fi
verilator --binary --timing -Wno-fatal -j 2 --top-module hrm_tb -Mdir $obj $rtl/*.v "$sram" \
    tb/cells/ICGx1_ASAP7_75t_R.v model/hrm_model.sv tb/hrm_tb_bus.sv tb/hrm_tb.sv -o hrm_tb > $build/build.log 2>&1 || {
    echo "run_bench: build failed, see $build/build.log" >&2
    exit 1
}
failed=0
for run in "$@"; do
    log=$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
    start=$(date +%s.%N)
    # the plusargs of a run are split on spaces on purpose
    if timeout 60 $obj/hrm_tb $run +period_ns=1.176 > "$log" 2>&1; then
        status=0
    else
        status=$?
    fi
    seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.2f", $2 - $1 }')
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $run ($seconds s)"
    else
        reason=$(grep -m 1 "BENCH FAIL" "$log" || true)
        [ $status -eq 124 ] && reason="timed out"
        echo "FAIL $run ($seconds s): ${reason:-exit $status, see $log}"
        failed=$((failed + 1))
    fi
done
echo "$(($# - failed)) passed, $failed failed"
[ $failed -eq 0 ]
