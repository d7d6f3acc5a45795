#!/bin/bash
# usage: run.sh [--target PERCENT] [-j JOBS] [--selftest] [SCENARIO...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/coverage
target=90
picked=()

jobs=${TB_JOBS:-$(( $(nproc) < 8 ? $(nproc) : 8 ))}

# Every scenario of the top-level testbench, longest first
all=(saturated_backlog incast_spread incast_one_set clock_loss ecc_grants resets tx_resets cfg_writes
     sender_bursts release_stalls clock_loss_grants hit_latency register_port grant_race line_rate_all_miss
     reactive_senders mixed_lengths stalls release_resets lane_slip r10_all_miss short_frames r12_backlog_drain
     r2_set_collision crc_retry ecc_inject r1_evict_contention)

while [ $# -gt 0 ]; do
    case $1 in
        --target) target=$2; shift ;;
        -j|--jobs) jobs=$2; shift ;;
        --selftest) exec python3 "$here/summary.py" --selftest ;;
        -*) echo "run.sh: unknown option $1" >&2; exit 2 ;;
        *) picked+=("$1") ;;
    esac
    shift
done
[ ${#picked[@]} -eq 0 ] && picked=("${all[@]}")

mkdir -p "$out"
rm -f "$out"/*.dat "$out"/merged.info

# REFERENCE MODEL
model=$root/build/model/policer_model
if ! make -s -C "$root/model" BUILD="$root/build/model" > "$out/model_build.log" 2>&1 || [ ! -x "$model" ]; then
    echo "FAIL reference model did not build, see $out/model_build.log"
    exit 1
fi

# VERILATOR BUILD
# The top-level testbench's build with the grant path, as tb/top/run.sh
# makes it, with line coverage and a bound module that writes the counters
# when the model finishes.
defines=(+define+POLICER_MERGE +define+POLICER_GRANTS)
grep -qs "^module ledger_engine" "$root"/rtl/*.v && defines+=(+define+TB_HAVE_LEDGER_ENGINE)
cflags="-std=c++17 -O2 -I$root/tb/top -DPOLICER_MERGE -DPOLICER_GRANTS"
if grep -qs "policer_core" "$root/rtl/policer_top.v"; then
    defines+=(+define+TB_INTEGRATED)
    cflags+=" -DTB_INTEGRATED"
fi

top=$root/tb/top
verilator --cc --exe --build --timing -j "$jobs" --top-module tb_top --coverage-line \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --Mdir "$out/obj" -o tb_top \
    -I"$top" -y "$root/rtl" -y "$root/rtl/sim" +libext+.v \
    -CFLAGS "$cflags" \
    "${defines[@]}" \
    "$top/tb_top.sv" "$root/rtl/link_rx.v" "$root/rtl/link_tx.v" "$here/coverage_write.sv" \
    "$top/bench.cpp" "$top/checks.cpp" "$top/scenarios.cpp" "$top/counts.cpp" "$top/link.cpp" "$top/sram.cpp" \
    "$top/senders.cpp" "$top/buses.cpp" "$here/coverage_write.cpp" \
    > "$out/verilator.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/tb_top" ]; then
    echo "FAIL testbench did not build, see $out/verilator.log"
    grep -m5 "%Error" "$out/verilator.log"
    exit 1
fi

# SCENARIOS
# Coverage counts whether or not a scenario passes its own checks, but every
# scenario must leave its counters. Scenarios run side by side.
for s in "${picked[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    (
        start=$(date +%s)
        COVERAGE_FILE=$out/$s.dat timeout 1800 "$out/obj/tb_top" --short --seed 1 --model "$model" \
            --features window,meter,scheduler --out "$out" "$s" > "$out/$s.log" 2>&1
        echo $(( $(date +%s) - start )) > "$out/$s.seconds"
    ) &
done
wait

missing=0
for s in "${picked[@]}"; do
    verdict=$(grep -m1 -E "^$s: (PASS|FAILED)" "$out/$s.log" || echo "$s: no verdict")
    if [ -s "$out/$s.dat" ]; then
        echo "$verdict, $(cat "$out/$s.seconds") s"
    else
        echo "FAIL $s left no coverage data, see $out/$s.log"
        missing=$((missing + 1))
    fi
done

# REPORT
verilator_coverage --write-info "$out/merged.info" "$out"/*.dat > "$out/merge.log" 2>&1 || {
    echo "FAIL verilator_coverage could not merge, see $out/merge.log"
    exit 1
}
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out"/*.dat > "$out/annotate.log" 2>&1

python3 "$here/summary.py" --info "$out/merged.info" --rtl "$root/rtl" --target "$target" \
    | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
[ $missing -eq 0 ] && [ $status -eq 0 ]
