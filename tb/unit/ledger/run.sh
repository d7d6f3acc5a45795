#!/bin/bash
# Usage: run.sh [--mutants] [seeds]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="${LEDGER_BUILD:-$root/build/ledger/unit}"
model="${POLICER_MODEL:-$root/build/model/policer_model}"
cases="$root/tests/cases/ledger"
mutants=0
if [ "${1:-}" = "--mutants" ]; then
    mutants=1
    shift
fi
seeds=${1:-6}

rtl_files="ledger_engine.v ledger_ram.v ledger_secded39.v ledger_rules.v ledger_scan.v ledger_tests.v grant_rules.v secded72.v"

# Reference model
make -s -C "$root/model" > "$build.model.log" 2>&1 || true
if [ ! -x "$model" ]; then
    echo "FAIL: reference model $model is missing"
    exit 1
fi

# build DIR SOURCE_DIR: verilate the RTL found in SOURCE_DIR
build_tb() {
    mkdir -p "$1"
    local files=""
    for f in $rtl_files; do files="$files $2/$f"; done
    verilator --cc --exe --build -j 2 -O2 -Wall --public-flat-rw \
        --top-module ledger_engine -Mdir "$1/obj" -o tb_ledger \
        "$here/lint.vlt" $files "$here/tb_ledger.cpp" > "$1/verilate.log" 2>&1
}

# check TB DIR ARGS...: run one testbench case and compare with the model
check() {
    local tb=$1 dir=$2
    shift 2
    mkdir -p "$dir"
    if ! "$tb" --out "$dir" "$@" > "$dir/tb.log" 2>&1; then
        echo "testbench failed: $(grep -m3 -E 'cycle|FAILED' "$dir/tb.log" | tr '\n' ' ')"
        return 1
    fi
    if ! "$model" --counters "$dir/input.trace" > "$dir/expected.trace" 2> "$dir/model.log"; then
        echo "model rejected the input trace: $(head -2 "$dir/model.log" | tr '\n' ' ')"
        return 1
    fi
    if ! "$model" compare "$dir/expected.trace" "$dir/actual.trace" > "$dir/compare.log" 2>&1; then
        echo "$(tail -1 "$dir/compare.log"), first: $(head -1 "$dir/compare.log")"
        return 1
    fi
    # Counter pulses that no output line shows
    local name want got
    for name in all_holes cancels grants_waiting uncached_grants; do
        want=$(grep '^A arrivals' "$dir/model.log" | sed -n "s/.* $name \([0-9]*\).*/\1/p")
        got=$(sed -n "s/^counter $name //p" "$dir/tb.log")
        if [ -z "$want" ] || [ "$want" != "$got" ]; then
            echo "counter $name: model ${want:-missing}, engine ${got:-missing}"
            return 1
        fi
    done
    echo "$(tail -1 "$dir/compare.log")"
}

# suite TB DIR: every seed and every directed case, prints one line each
suite() {
    local tb=$1 dir=$2 failed=0 seed md name
    for seed in $(seq 1 "$seeds"); do
        printf '  random seed %-3s ' "$seed"
        check "$tb" "$dir/seed$seed" --seed "$seed" --ops 6000 || failed=$((failed + 1))
    done
    for md in "$cases"/*.md; do
        [ -e "$md" ] || continue
        name=$(basename "$md" .md)
        printf '  case %-28s ' "$name"
        check "$tb" "$dir/$name" --replay "$md" || failed=$((failed + 1))
    done
    return $failed
}

if ! build_tb "$build" "$root/rtl"; then
    echo "FAIL: verilator build, see $build/verilate.log"
    exit 1
fi

if [ $mutants -eq 0 ]; then
    suite "$build/obj/tb_ledger" "$build/run"
    failed=$?
    if [ $failed -ne 0 ]; then
        echo "FAIL: $failed ledger unit checks"
        exit 1
    fi
    echo "PASS: ledger unit checks"
    exit 0
fi

# Planted bugs, each must make the suite fail
declare -A mutant
mutant[no_victim_forward]='s/^        if (slot_vfwd\[s\]) begin$/        if (1'"'"'b0) begin/'
mutant[no_sender_forward]='s/^        end else if (slot_fwd\[s\]) begin$/        end else if (1'"'"'b0) begin/'
mutant[fetch_passes_write_back]='s/^        end else if (wbq_found) begin$/        end else if (1'"'"'b0) begin/'
mutant[written_copy_dropped]='s/^                slot_fdata\[i\] <= wb_data;$/                slot_fdata[i] <= slot_fdata[i];/'
mutant[no_pin_wait]='s/^    assign p3_hold  = p3_valid \&\& p3_scan \&\& scan_wait;$/    assign p3_hold  = 1'"'"'b0;/'
mutant[window_not_forwarded]='s/^                src_window = slot_result_window\[slot_fwd_slot\[s\]\];$/                src_window = slot_cache_window[s];/'
mutant[victim_not_expired]='s/^            wbq_ledger\[wbq_tail\[1:0\]\] <= victim_ledger;$/            wbq_ledger[wbq_tail[1:0]] <= tst_victim_ledger;/'
mutant[cancel_keeps_window]='s/^            src_window = snap_window;$/            src_window = upd_window;/'
mutant[no_meter_guard]='s/^                           !meter_commit \&\& !meter_restore \&\& !meter_touched;$/                           1'"'"'b1;/'
mutant[open_packet_ignored]='s/^            slot_open\[tail\] <= newest_valid \&\& newest_sender == op_sender;$/            slot_open[tail] <= 1'"'"'b0;/'
mutant[no_hole_horizon]='s/^                        !(horizon_near \&\& \$signed(horizon - hole_stamp) >= 0);$/                        1'"'"'b1;/'
mutant[all_holes_uncounted]='s/^            count_all_holes <= upd_valid \&\& upd_arrival \&\& upd_all_holes;$/            count_all_holes <= 1'"'"'b0;/'
missed=0
for name in "${!mutant[@]}"; do
    dir="$build/mutant_$name"
    mkdir -p "$dir/rtl"
    for f in $rtl_files; do cp "$root/rtl/$f" "$dir/rtl/$f"; done
    sed -i "${mutant[$name]}" "$dir/rtl/ledger_engine.v"
    if cmp -s "$root/rtl/ledger_engine.v" "$dir/rtl/ledger_engine.v"; then
        echo "mutant $name: pattern did not match"
        missed=$((missed + 1))
        continue
    fi
    if ! build_tb "$dir" "$dir/rtl"; then
        echo "mutant $name: does not build"
        missed=$((missed + 1))
        continue
    fi
    if suite "$dir/obj/tb_ledger" "$dir/run" > "$dir/suite.log"; then
        echo "mutant $name: NOT CAUGHT"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught, $(grep -v 'match:' "$dir/suite.log" | head -1 | sed 's/^ *//' | cut -c1-120)"
    fi
done
if [ $missed -ne 0 ]; then
    echo "FAIL: $missed mutants not caught"
    exit 1
fi
echo "PASS: every mutant caught"
