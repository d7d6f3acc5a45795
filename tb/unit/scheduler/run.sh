#!/bin/bash
# Usage: run.sh [--faults]
# SCHEDULER_RTL names another RTL folder, and SCHEDULER_DELAY and SCHEDULER_SETTLE
# replace the cycles the outputs may take after an event and after a write or reset.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${SCHEDULER_RTL:-$root/rtl}
build=$root/build/scheduler_tb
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

# build DIR TOP MODEL_SOURCE [verilator options]: verilate the scheduler or the fault wrapper
build_tb() {
    local dir=$1 top=$2 model_source=$3
    shift 3
    mkdir -p "$dir/obj"
    printf '#include "V%s.h"\n#define TOP_CLASS V%s\n' "$top" "$top" > "$dir/obj/bench_top.h"
    local sources=("$rtl/grant_scheduler.v")
    [ "$top" = scheduler_fault ] && sources=("$here/scheduler_fault.v" "${sources[@]}")
    verilator --cc --exe --build -j 4 -O2 -Wall -Wno-fatal --top-module "$top" -y "$rtl" "$@" \
        "$root/flow/lint.vlt" "${sources[@]}" "$here/tb_scheduler.cpp" "$model_source" "$root/model/trace.cpp" \
        -CFLAGS "-std=c++17 -O2 -I$root/model -I$dir/obj" -Mdir "$dir/obj" -o tb_scheduler \
        > "$dir/verilate.log" 2>&1
}

RUNS="mixed:1 mixed:2 mixed:3 mixed:4 pools:1 pools:2 throttle:1 overflow:1 overflow:2 reset:1 reset:2 reset_first:1"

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
    if ! build_tb "$build/bench" grant_scheduler "$root/model/model.cpp"; then
        fail build "verilator build failed, see $build/bench/verilate.log"
        finish
    fi
    warnings=$(grep -c '^%Warning' "$build/bench/verilate.log")
    [ "$warnings" -eq 0 ] || echo "note: $warnings Verilator warnings, see $build/bench/verilate.log"
    mkdir -p "$build/bench/run"
    for run in $RUNS; do
        log=$build/bench/run/${run/:/-}.log
        run_one "$build/bench/obj/tb_scheduler" "$log" "${run%:*}" "${run#*:}"
        if [ "$outcome" = pass ]; then
            pass "${run%:*} seed ${run#*:}"
            sed -n '1,4p' "$log" | sed 's/^/    /'
        else
            fail "${run%:*} seed ${run#*:}" "$outcome"
        fi
    done
    finish
fi

# PLANTED FAULTS
# Faults 1 to 4 sit in the wrapper at the scheduler's ports, and fault 5 in a
# copy of the reference, which then sizes the share with a divider.
declare -A fault_name=([1]=withdrawals_lost [2]=frozen_ignored [3]=release_wrong_class [4]=uncached_not_reported
    [5]=reference_divides)
for fault in 1 2 3 4 5; do
    name=${fault_name[$fault]}
    dir=$build/fault_$name
    model_source=$root/model/model.cpp
    top=scheduler_fault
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
    options=()
    [ $fault -le 4 ] && options=(-GFAULT=$fault)
    if ! build_tb "$dir" "$top" "$model_source" "${options[@]}"; then
        fail "fault $name" "does not build, see $dir/verilate.log"
        continue
    fi
    mkdir -p "$dir/run"
    caught=""
    for run in $RUNS; do
        run_one "$dir/obj/tb_scheduler" "$dir/run/${run/:/-}.log" "${run%:*}" "${run#*:}"
        [ "$outcome" = pass ] || caught="${caught:-${run%:*} seed ${run#*:}: $outcome}"
    done
    if [ -n "$caught" ]; then
        pass "fault $name caught by $(echo "$caught" | cut -c1-160)"
    else
        fail "fault $name" "not caught"
    fi
done
finish
