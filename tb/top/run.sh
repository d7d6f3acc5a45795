#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb_top
mode=--short
plants=0
seed=1
picked=()

all=(short_frames mixed_lengths stalls crc_retry lane_slip clock_loss resets
     r1_evict_contention r2_set_collision r10_all_miss r12_backlog_drain ecc_inject
     reactive_senders hit_latency line_rate_all_miss saturated_backlog)

# Scenarios that need the grant scheduler, grant insertion, release receiver
# and register port. They run only when named, or all of them as "waiting".
waiting=(incast_spread incast_one_set grant_race sender_bursts release_stalls
         clock_loss_grants ecc_grants cfg_writes)

merge=0
grants=0
features=

while [ $# -gt 0 ]; do
    case $1 in
        --short|--long) mode=$1 ;;
        --plants) plants=1 ;;
        --seed) seed=$2; shift ;;
        --merge) merge=1 ;;
        --grants) merge=1; grants=1 ;;
        --features) features=$2; shift ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) picked+=("$1") ;;
    esac
    shift
done
[ ${#picked[@]} -eq 0 ] && picked=("${all[@]}")
[ "${picked[*]}" = waiting ] && picked=("${waiting[@]}")

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1${2:+: $2}"; }

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit $?
}

mkdir -p "$out"

# TOOLS
for tool in verilator g++ make; do
    if ! command -v $tool > /dev/null; then
        fail tools "$tool not found"
        finish
    fi
done

# REFERENCE MODEL
model=$root/build/model/policer_model
if ! make -s -C "$root/model" > "$out/model_build.log" 2>&1 || [ ! -x "$model" ]; then
    echo "reference model did not build, see $out/model_build.log"
    model_ok=0
else
    model_ok=1
fi

# INFRASTRUCTURE SELF-TEST
sources="link.cpp sram.cpp senders.cpp buses.cpp"
if (cd "$root/tb/top" && g++ -std=c++17 -O2 -Wall -Wextra -DRTL_SECDED="\"$root/rtl/secded72.v\"" -o "$out/selftest" selftest.cpp $sources) \
        > "$out/selftest.log" 2>&1 && "$out/selftest" >> "$out/selftest.log" 2>&1; then
    pass infra_selftest
else
    fail infra_selftest "$(tail -3 "$out/selftest.log" | tr '\n' ' ')"
fi

# VERILATOR BUILD
defines=()
grep -qs "^module ledger_engine" "$root"/rtl/*.v && defines+=(+define+TB_HAVE_LEDGER_ENGINE)
cflags="-std=c++17 -O2 -I$root/tb/top"
if grep -qs "policer_core" "$root/rtl/policer_top.v"; then
    defines+=(+define+TB_INTEGRATED)
    cflags+=" -DTB_INTEGRATED"
fi
obj=$out/obj
if [ $merge -eq 1 ]; then
    defines+=(+define+POLICER_MERGE)
    cflags+=" -DPOLICER_MERGE"
    obj=$out/obj_merge
fi
if [ $grants -eq 1 ]; then
    defines+=(+define+POLICER_GRANTS)
    cflags+=" -DPOLICER_GRANTS"
    obj=$out/obj_grants
fi

verilator --cc --exe --build --timing -j 2 --top-module tb_top \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --Mdir "$obj" -o tb_top \
    -I"$root/tb/top" -y "$root/rtl" -y "$root/rtl/sim" +libext+.v \
    -CFLAGS "$cflags" \
    "${defines[@]}" \
    "$root/tb/top/tb_top.sv" \
    "$root/tb/top/bench.cpp" "$root/tb/top/checks.cpp" "$root/tb/top/scenarios.cpp" \
    "$root/tb/top/link.cpp" "$root/tb/top/sram.cpp" "$root/tb/top/senders.cpp" "$root/tb/top/buses.cpp" \
    > "$out/verilator.log" 2>&1
built=$?

if [ $built -ne 0 ] || [ ! -x "$obj/tb_top" ]; then
    echo "testbench did not build, see $out/verilator.log"
    grep -m5 "%Error" "$out/verilator.log"
    for s in "${picked[@]}"; do fail "$s" "testbench did not build"; done
    finish
fi

# SCENARIOS
run_one() {
    local name=$1 log=$2
    shift 2
    if [ $model_ok -eq 0 ]; then
        echo "reference model missing" > "$log"
        return 1
    fi
    local extra=()
    [ -n "$features" ] && extra+=(--features "$features")
    timeout 3600 "$obj/tb_top" $mode --seed "$seed" --model "$model" --out "$out" "${extra[@]}" "$@" "$name" \
        > "$log" 2>&1
}

if [ $plants -eq 0 ]; then
    for s in "${picked[@]}"; do
        start=$(date +%s)
        log=$out/$s.log
        if run_one "$s" "$log"; then
            pass "$s ($(( $(date +%s) - start )) s)"
        else
            fail "$s" "$(grep -m1 'FAIL' "$log" || tail -1 "$log")"
        fi
        grep -E "latency max|latency behind|grants at the pins|split|relock [0-9.]+ us from|never unfroze|drained|model compare|in all of|fairness|senders sent|Mpps|first tenth" "$log" | sed 's/^/    /'
    done
    finish
fi

# CHECKER SELF-TEST
# Each planted fault must make its checker fail with the expected message.
declare -A plant_scenario=(
    [fate]=short_frames [byte]=short_frames [crc]=short_frames [order]=short_frames
    [drop]=short_frames [filler]=short_frames [latency]=short_frames [ecc]=short_frames
    [relock]=clock_loss [drain]=r12_backlog_drain [cancel]=short_frames [lost]=short_frames
    [charged]=reactive_senders [grant]=incast_spread
)
declare -A plant_message=(
    [fate]="different FATE" [byte]="differ from the bytes sent" [crc]="ended with a good CRC"
    [order]="out of order" [drop]="dropped packet appeared" [filler]="wrong number of FILLER words"
    [latency]="exceeds 50 ns" [ecc]="check bits" [relock]="over the 100 us limit"
    [drain]="over 20 us" [cancel]="never cancelled" [lost]="never reached the ledger engine"
    [charged]="charged as unsolicited" [grant]="grant at the pins"
)
plants_run=(fate byte crc order drop filler latency ecc relock drain cancel lost charged)
[ $grants -eq 1 ] && plants_run+=(grant)
for plant in "${plants_run[@]}"; do
    log=$out/plant_$plant.log
    if run_one "${plant_scenario[$plant]}" "$log" --plant "$plant"; then
        fail "plant_$plant" "checker did not fail"
    elif grep -q "FAIL.*${plant_message[$plant]}" "$log"; then
        pass "plant_$plant"
    else
        fail "plant_$plant" "failed without the expected message"
    fi
done
finish
