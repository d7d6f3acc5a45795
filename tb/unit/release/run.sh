#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/release/unit"
mkdir -p "$out"
mode=${1:-all}
rtl="$root/rtl"
sources="$rtl/cdc_fifo.v $rtl/cdc_sync.v $rtl/reset_sync.v"

passed=0
failed=0

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "ok      $1"
    else
        failed=$((failed + 1))
        echo "FAILED  $1"
    fi
}

# LINT AND SYNTHESIS READ
lint_ok=pass
for classes in 4 8; do
    verilator --lint-only -Wall --timing -GCLASSES=$classes "$root/flow/lint.vlt" "$rtl/release_rx.v" \
        "$rtl/cdc_fifo.v" "$rtl/cdc_sync.v" --top-module release_rx > "$out/lint_$classes.log" 2>&1 || lint_ok=fail
done
record lint $lint_ok
[ $lint_ok = pass ] || cat "$out"/lint_*.log

if TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS $rtl/release_rx.v" > "$out/yosys_read.log" 2>&1; then
    record yosys_read pass
else
    record yosys_read fail
fi

# PLANTED FAULTS
# Each copy of the RTL changes one line, and the script stops if the line
# is not found exactly once.
plant() {
    name=$1
    python3 - "$rtl/release_rx.v" "$out/release_rx_$name.v" "$2" "$3" <<'PLANT' || exit 1
import sys
source, target, before, after = sys.argv[1:]
text = open(source).read()
if text.count(before) != 1:
    sys.exit(f"planted fault: line not found exactly once: {before}")
open(target, "w").write(text.replace(before, after))
PLANT
}

plant no_crc_check "(length == MESSAGE_BYTES) && (crc == 8'd0)" "(length == MESSAGE_BYTES) && 1'b1"
plant any_class "({1'b0, header[6:4]} < CLASSES[3:0])" "1'b1"
plant no_skip_after_reset "            skip        <= 1'b1;" "            skip        <= 1'b0;"
plant take_beats_arrival "                    if (arrive)
                        dirty[entry_class] <= 1'b1;" "                    if (arrive && !(take[port] && found && chosen == entry_class))
                        dirty[entry_class] <= 1'b1;"
plant no_round_robin "next_class    <= chosen + 1'b1;" "next_class    <= next_class;"

# BUILD
build_ok=pass
iverilog -g2012 -o "$out/tb.vvp" -s tb_release "$here/tb_release.v" "$rtl/release_rx.v" $sources \
    > "$out/build.log" 2>&1 || build_ok=fail
iverilog -g2012 -P tb_release.CLASSES=8 -o "$out/tb8.vvp" -s tb_release "$here/tb_release.v" \
    "$rtl/release_rx.v" $sources >> "$out/build.log" 2>&1 || build_ok=fail
for copy in "$out"/release_rx_*.v; do
    name=$(basename "$copy" .v)
    iverilog -g2012 -o "$out/tb_$name.vvp" -s tb_release "$here/tb_release.v" "$copy" $sources \
        >> "$out/build.log" 2>&1 || build_ok=fail
done
record build $build_ok
[ $build_ok = pass ] || cat "$out/build.log"

# RUNS
# A run passes when its log holds PASS and no FAIL. A planted fault or bad
# input passes when its log holds FAIL and no PASS. Four runs at a time.
run() {
    expect=$1
    name=$2
    shift 2
    timeout 1200 "$@" > "$out/$name.log" 2>&1
    if [ "$expect" = pass ] && grep -q "^PASS" "$out/$name.log" && ! grep -q "^FAIL" "$out/$name.log"; then
        echo pass > "$out/$name.result"
    elif [ "$expect" = fail ] && grep -q "^FAIL" "$out/$name.log" && ! grep -q "^PASS" "$out/$name.log"; then
        echo pass > "$out/$name.result"
    else
        echo fail > "$out/$name.result"
    fi
}

names=()
running=0
queue() {
    names+=("$2")
    run "$@" &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
}

if [ "$mode" = checks ] || [ "$mode" = all ]; then
    queue pass traffic vvp -n "$out/tb.vvp" +test=traffic +seed=1 +ppm=150
    queue pass traffic_slow_core vvp -n "$out/tb.vvp" +test=traffic +seed=2 +ppm=-150
    queue pass race vvp -n "$out/tb.vvp" +test=race +seed=3 +ppm=150
    queue pass stall vvp -n "$out/tb.vvp" +test=stall +seed=4 +ppm=-150
    queue pass errors vvp -n "$out/tb.vvp" +test=errors +seed=5 +ppm=200
    queue pass rel_reset vvp -n "$out/tb.vvp" +test=rel_reset +seed=6 +ppm=150
    queue pass core_reset vvp -n "$out/tb.vvp" +test=core_reset +seed=7 +ppm=-150
    queue pass traffic_8_classes vvp -n "$out/tb8.vvp" +test=traffic +seed=8 +ppm=150
    queue pass rel_reset_8_classes vvp -n "$out/tb8.vvp" +test=rel_reset +seed=9 +ppm=-150
fi

if [ "$mode" = faults ] || [ "$mode" = all ]; then
    queue fail bad_input_crc vvp -n "$out/tb.vvp" +test=traffic +seed=1 +plant=1
    queue fail bad_input_class vvp -n "$out/tb.vvp" +test=traffic +seed=1 +plant=2
    queue fail fault_no_crc_check vvp -n "$out/tb_release_rx_no_crc_check.vvp" +test=traffic +seed=1
    queue fail fault_any_class vvp -n "$out/tb_release_rx_any_class.vvp" +test=traffic +seed=1
    queue fail fault_no_skip_after_reset vvp -n "$out/tb_release_rx_no_skip_after_reset.vvp" +test=rel_reset +seed=6
    queue fail fault_take_beats_arrival vvp -n "$out/tb_release_rx_take_beats_arrival.vvp" +test=race +seed=3
    queue fail fault_no_round_robin vvp -n "$out/tb_release_rx_no_round_robin.vvp" +test=traffic +seed=1
fi
wait

for name in "${names[@]}"; do
    if [ -f "$out/$name.result" ] && [ "$(cat "$out/$name.result")" = pass ]; then
        record "$name" pass
    else
        record "$name" fail
        grep -E "ERROR|FAIL|PASS" "$out/$name.log" | head -5
    fi
    rm -f "$out/$name.result"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
