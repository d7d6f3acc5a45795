#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/link/unit"
mkdir -p "$out"
mode=${1:-checks}
shift || true

rtl="$root/rtl"
models="$rtl/sim/ECLKSYNCB.v $rtl/sim/CLKDIVF.v $rtl/sim/DELAYF.v $rtl/sim/IDDRX2F.v $rtl/sim/ODDRX2F.v"
link_rtl="$rtl/link_rx.v $rtl/link_tx.v $rtl/rx_gear_seq.v $rtl/cdc_fifo.v $rtl/cdc_sync.v $rtl/crc32_d32.v"

passed=0
failed=0
failures=""

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "ok      $1"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "FAILED  $1"
    fi
}

# BUILD
build_failed=0
verilator --lint-only -Wall --timescale 1ns/1ps --timing "$here/lint_waivers.vlt" \
    $link_rtl $rtl/sim/DELAYF.v $rtl/sim/IDDRX2F.v $rtl/sim/ODDRX2F.v \
    --top-module link_rx > "$out/lint_rx.log" 2>&1 && \
verilator --lint-only -Wall --timescale 1ns/1ps --timing "$here/lint_waivers.vlt" \
    $link_rtl $rtl/sim/ODDRX2F.v $rtl/sim/DELAYF.v $rtl/sim/IDDRX2F.v \
    --top-module link_tx > "$out/lint_tx.log" 2>&1
if [ $? -eq 0 ]; then record lint pass; else record lint fail; cat "$out"/lint_*.log; fi

for file in $link_rtl; do
    yosys -q -p "read_verilog -DSYNTHESIS $file" > "$out/yosys_read.log" 2>&1 || build_failed=1
done
if [ $build_failed -eq 0 ]; then record yosys_read pass; else record yosys_read fail; fi

iverilog -g2012 -o "$out/tb_link.vvp" -s tb_link \
    "$here/tb_link.v" "$here/link_channel.v" "$here/link_monitor.v" $models $link_rtl \
    > "$out/build_link.log" 2>&1 || build_failed=1
iverilog -g2012 -P tb_link.TWO_BANKS=1 -o "$out/tb_link_two_banks.vvp" -s tb_link \
    "$here/tb_link.v" "$here/link_channel.v" "$here/link_monitor.v" $models $link_rtl \
    > "$out/build_link_two_banks.log" 2>&1 || build_failed=1
iverilog -g2012 -o "$out/tb_crc32.vvp" -s tb_crc32 "$here/tb_crc32.v" "$rtl/crc32_d32.v" \
    > "$out/build_crc.log" 2>&1 || build_failed=1
for config in "1 9 1" "0 5 0" "1 4 0" "1 4 1"; do
    set -- $config
    iverilog -g2012 -P tb_cdc_fifo.USE_BRAM=$1 -P tb_cdc_fifo.ADDR_BITS=$2 -P tb_cdc_fifo.FAST_READ=$3 \
        -o "$out/tb_fifo_$1_$2_$3.vvp" -s tb_cdc_fifo "$here/tb_cdc_fifo.v" "$rtl/cdc_fifo.v" "$rtl/cdc_sync.v" \
        > "$out/build_fifo_$1_$2_$3.log" 2>&1 || build_failed=1
done
iverilog -g2012 -o "$out/tb_models.vvp" -s tb_models "$here/tb_models.v" $models \
    > "$out/build_models.log" 2>&1 || build_failed=1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
    -Mdir "$out/verilated_models" -o tb_models -j 2 "$here/tb_models.v" $models \
    > "$out/build_models_verilator.log" 2>&1 || build_failed=1
python3 "$here/crc_vectors.py" "$out/crc_vectors.txt" 3 || build_failed=1
python3 "$here/crc_vectors.py" "$out/grant_vectors.txt" 5 --grants || build_failed=1
if [ $build_failed -eq 0 ]; then record build pass; else record build fail; cat "$out"/build_*.log; fi

# RUNS
# A run passes only when its log holds its PASS line. Two runs at a time.
run() {
    name=$1
    shift
    log="$out/$name.log"
    timeout 1200 "$@" > "$log" 2>&1
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        echo pass > "$out/$name.result"
    else
        echo fail > "$out/$name.result"
    fi
}

# A sabotaged run passes when its check trips.
run_bad() {
    name=$1
    shift
    log="$out/$name.log"
    timeout 1200 "$@" > "$log" 2>&1
    if grep -q "^FAIL" "$log" && ! grep -q "^PASS" "$log"; then
        echo pass > "$out/$name.result"
    else
        echo fail > "$out/$name.result"
    fi
}

jobs_list=()

queue() {
    jobs_list+=("$*")
}

drain() {
    local running=0
    local names=()
    for job in "${jobs_list[@]}"; do
        eval "$job" &
        running=$((running + 1))
        if [ $running -ge 2 ]; then
            wait -n
            running=$((running - 1))
        fi
    done
    wait
    for job in "${jobs_list[@]}"; do
        set -- $job
        name=$2
        if [ -f "$out/$name.result" ] && [ "$(cat "$out/$name.result")" = pass ]; then
            record "$name" pass
        else
            record "$name" fail
        fi
        rm -f "$out/$name.result"
    done
    jobs_list=()
}

vvp_link="vvp -n $out/tb_link.vvp"

if [ "$mode" = checks ] || [ "$mode" = all ]; then
    queue run crc32 vvp -n "$out/tb_crc32.vvp" +vectors="$out/crc_vectors.txt"
    queue run fifo_bram_512_fast vvp -n "$out/tb_fifo_1_9_1.vvp" +seed=1
    queue run fifo_lut_32 vvp -n "$out/tb_fifo_0_5_0.vvp" +seed=2
    queue run fifo_bram_16 vvp -n "$out/tb_fifo_1_4_0.vvp" +seed=3
    queue run fifo_bram_16_fast vvp -n "$out/tb_fifo_1_4_1.vvp" +seed=4
    queue run models_icarus vvp -n "$out/tb_models.vvp"
    queue run models_verilator "$out/verilated_models/tb_models"
    queue run traffic $vvp_link +test=traffic +seed=1 +ppm=100
    queue run traffic_slow $vvp_link +test=traffic +seed=11 +ppm=-100
    queue run traffic_two_banks vvp -n "$out/tb_link_two_banks.vvp" +test=traffic +seed=12 +ppm=100
    queue run errors $vvp_link +test=errors +seed=2 +ppm=100
    queue run relock $vvp_link +test=relock +seed=3 +ppm=-100
    queue run relock_long $vvp_link +test=relock_long +seed=3 +ppm=-100
    queue run alignloss $vvp_link +test=alignloss +seed=4 +ppm=100
    queue run overflow $vvp_link +test=overflow +seed=6 +ppm=-100
    queue run resets $vvp_link +test=resets +seed=7 +ppm=100
    queue run tx $vvp_link +test=tx +seed=5 +ppm=100 +grants="$out/grant_vectors.txt"
    drain
fi

if [ "$mode" = sabotage ] || [ "$mode" = all ]; then
    queue run_bad bad_crc_vector vvp -n "$out/tb_crc32.vvp" +vectors="$out/crc_vectors.txt" +sabotage=14
    queue run_bad bad_fifo_order vvp -n "$out/tb_fifo_1_4_0.vvp" +sabotage=15
    queue run_bad bad_fifo_level vvp -n "$out/tb_fifo_1_4_0.vvp" +sabotage=26
    queue run_bad bad_fifo_flush vvp -n "$out/tb_fifo_1_4_0.vvp" +sabotage=28
    queue run_bad bad_fifo_more vvp -n "$out/tb_fifo_1_4_1.vvp" +sabotage=35
    queue run_bad bad_model_delay vvp -n "$out/tb_models.vvp" +sabotage=19
    queue run_bad bad_model_edge "$out/verilated_models/tb_models" +sabotage=27
    for number in 1 2 3 4 6 8 12 18 21 31; do
        queue run_bad "bad_traffic_$number" $vvp_link +test=traffic +seed=1 +sabotage=$number
    done
    queue run_bad bad_errors_13 $vvp_link +test=errors +seed=2 +sabotage=13
    queue run_bad bad_errors_25 $vvp_link +test=errors +seed=2 +sabotage=25
    queue run_bad bad_relock_5 $vvp_link +test=relock +seed=3 +sabotage=5
    queue run_bad bad_relock_17 $vvp_link +test=relock +seed=3 +sabotage=17
    queue run_bad bad_relock_23 $vvp_link +test=relock +seed=3 +sabotage=23
    queue run_bad bad_relock_long_34 $vvp_link +test=relock_long +seed=3 +ppm=-100 +sabotage=34
    queue run_bad bad_alignloss_11 $vvp_link +test=alignloss +seed=4 +sabotage=11
    queue run_bad bad_overflow_32 $vvp_link +test=overflow +seed=6 +sabotage=32
    queue run_bad bad_resets_33 $vvp_link +test=resets +seed=7 +sabotage=33
    for number in 7 9 10 16 20 22 29 30 36 37; do
        queue run_bad "bad_tx_$number" $vvp_link +test=tx +seed=5 +grants="$out/grant_vectors.txt" +sabotage=$number
    done
    drain
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
