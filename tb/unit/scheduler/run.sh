#!/bin/bash
# Usage: run.sh [--faults]
# SCHEDULER_RTL names another RTL folder, SCHEDULER_BUILD another build folder,
# and SCHEDULER_DELAY and SCHEDULER_SETTLE replace the cycles the outputs may
# take after an event and after a write or reset.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${SCHEDULER_RTL:-$root/rtl}
build=${SCHEDULER_BUILD:-$root/build/scheduler_tb}
mkdir -p "$build"

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL $1: $2"
}

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit
}

# build DIR TOP MODEL_SOURCE [verilator options]: verilate the scheduler or the fault wrapper,
# from $tb_rtl if set
build_tb() {
    local dir=$1 top=$2 model_source=$3
    shift 3
    mkdir -p "$dir/obj"
    printf '#include "V%s.h"\n#define TOP_CLASS V%s\n' "$top" "$top" > "$dir/obj/bench_top.h"
    local source_dir=${tb_rtl:-$rtl}
    local sources=("$source_dir/grant_scheduler.v")
    [ "$top" = scheduler_fault ] && sources=("$here/scheduler_fault.v" "${sources[@]}")
    verilator --cc --exe --build -j 4 -O2 -Wall -Wno-fatal --top-module "$top" -y "$source_dir" "$@" \
        "$root/flow/lint.vlt" "${sources[@]}" "$here/tb_scheduler.cpp" "$model_source" "$root/model/trace.cpp" \
        -CFLAGS "-std=c++17 -O2 -I$root/model -I$dir/obj" -Mdir "$dir/obj" -o tb_scheduler \
        > "$dir/verilate.log" 2>&1
}

RUNS="mixed:1 mixed:2 mixed:3 mixed:4 pools:1 pools:2 throttle:1 overflow:1 overflow:2 reset:1 reset:2 reset_first:1
      reset_first:2 reset_clear:1 reset_clear:2"

# run_one TB LOG NAME SEED: one scenario, sets $outcome
run_one() {
    local tb=$1 log=$2
    timeout 600 "$tb" --scenario "$3" --seed "$4" --delay "${SCHEDULER_DELAY:-1}" --settle "${SCHEDULER_SETTLE:-1024}" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && tail -n 1 "$log" | grep -q '^PASS'; then
        outcome=pass
    elif [ $status -eq 124 ]; then
        outcome="timed out ($log)"
    else
        outcome="$(grep -m3 '^cycle' "$log" | tr '\n' ' ')(status $status, $log)"
    fi
}

if [ ! -f "$rtl/grant_scheduler.v" ]; then
    fail grant_scheduler "$rtl/grant_scheduler.v is missing"
    finish
fi
if ! command -v verilator > /dev/null; then
    fail grant_scheduler "verilator is not on PATH"
    finish
fi

if [ "${1:-}" != --faults ]; then
    # The strays of reset_clear would stop the scheduler at its clear check,
    # so those runs take a second build without it.
    for bench in bench bench_strays; do
        options=()
        [ $bench = bench_strays ] && options=(+define+SCHEDULER_CLEAR_EVENTS)
        if ! build_tb "$build/$bench" grant_scheduler "$root/model/model.cpp" "${options[@]}"; then
            fail build "verilator build failed, see $build/$bench/verilate.log"
            finish
        fi
        warnings=$(grep -c '^%Warning' "$build/$bench/verilate.log")
        [ "$warnings" -eq 0 ] || echo "note: $warnings Verilator warnings, see $build/$bench/verilate.log"
        mkdir -p "$build/$bench/run"
    done
    for run in $RUNS; do
        bench=bench
        [ "${run%:*}" = reset_clear ] && bench=bench_strays
        log=$build/$bench/run/${run/:/-}.log
        run_one "$build/$bench/obj/tb_scheduler" "$log" "${run%:*}" "${run#*:}"
        if [ "$outcome" = pass ]; then
            pass "${run%:*} seed ${run#*:}"
            sed -n '1,4p;/^  first events/p' "$log" | sed 's/^/    /'
        else
            fail "${run%:*} seed ${run#*:}" "$outcome"
        fi
    done

    # The scheduler's own check must stop a run that offers events in the clear.
    log=$build/bench/run/reset_clear-checked.log
    timeout 600 "$build/bench/obj/tb_scheduler" --scenario reset_clear --seed 1 > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "event offered while early_ready is low" "$log"; then
        pass "clear check stops reset_clear"
        grep -m1 "early_ready is low" "$log" | sed 's/^/    /'
    else
        fail "clear check" "reset_clear with the check on ended with status $status and no message ($log)"
    fi
    finish
fi

# PLANTED FAULTS
# Faults 1 to 4 sit in the wrapper at the scheduler's ports, and fault 5 in a
# copy of the reference, which then sizes the share with a divider. Faults 6
# and 7 sit in a copy of the scheduler. Fault 6 takes events offered in the
# clear, and fault 7 drops an event whose early cycle is the first one with
# early_ready high. Every fault build leaves out the clear check, so that
# reset_clear runs on to its own checks.
declare -A fault_name=([1]=withdrawals_lost [2]=frozen_ignored [3]=release_wrong_class [4]=uncached_not_reported
    [5]=reference_divides [6]=clear_events_taken [7]=first_event_dropped)
declare -A fault_line=(
    [6]='    wire early_live = early_valid \&\& !reset;'
    [7]='    reg ready_before; always @(posedge clk) ready_before <= early_ready; wire early_live = early_valid \&\& ready_before;')
for fault in 1 2 3 4 5 6 7; do
    name=${fault_name[$fault]}
    dir=$build/fault_$name
    model_source=$root/model/model.cpp
    top=scheduler_fault
    tb_rtl=
    if [ $fault -ge 6 ]; then
        tb_rtl=$dir/rtl
        mkdir -p "$tb_rtl"
        cp "$rtl"/sched_*.v "$tb_rtl/"
        sed "s|^    wire early_live = early_valid && early_ready;\$|${fault_line[$fault]}|" \
            "$rtl/grant_scheduler.v" > "$tb_rtl/grant_scheduler.v"
        if cmp -s "$rtl/grant_scheduler.v" "$tb_rtl/grant_scheduler.v"; then
            fail "fault $name" "pattern did not match"
            continue
        fi
        top=grant_scheduler
    fi
    if [ $fault -eq 5 ]; then
        mkdir -p "$dir"
        model_source=$dir/model.cpp
        sed 's|^    const uint64_t units = (config.pool_size\[traffic_class\] / kUnitBytes) >> shift;$|    const uint64_t units = config.pool_size[traffic_class] / (kUnitBytes * std::max<int64_t>(1, pending));|' \
            "$root/model/model.cpp" > "$model_source"
        if cmp -s "$root/model/model.cpp" "$model_source"; then
            fail "fault $name" "pattern did not match"
            continue
        fi
        top=grant_scheduler
    fi
    options=(+define+SCHEDULER_CLEAR_EVENTS)
    [ $fault -le 4 ] && options+=(-GFAULT=$fault)
    if ! build_tb "$dir" "$top" "$model_source" "${options[@]}"; then
        fail "fault $name" "does not build, see $dir/verilate.log"
        continue
    fi
    mkdir -p "$dir/run"
    caught=""
    first=""
    for run in $RUNS; do
        run_one "$dir/obj/tb_scheduler" "$dir/run/${run/:/-}.log" "${run%:*}" "${run#*:}"
        [ "$outcome" = pass ] && continue
        caught="$caught ${run%:*}:${run#*:}"
        first=${first:-$outcome}
    done
    if [ -n "$caught" ]; then
        pass "fault $name caught by$caught"
        echo "    $(echo "$first" | cut -c1-200)"
    else
        fail "fault $name" "not caught"
    fi
done
finish
