#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/counters/unit"
mkdir -p "$out"
mode=${1:-all}
rtl="$root/rtl"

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
    verilator --lint-only -Wall --timing -GCLASSES=$classes "$root/flow/lint.vlt" "$rtl/counters.v" \
        --top-module counters > "$out/lint_$classes.log" 2>&1 || lint_ok=fail
done
record lint $lint_ok
[ $lint_ok = pass ] || cat "$out"/lint_*.log

if TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS $rtl/counters.v" > "$out/yosys_read.log" 2>&1; then
    record yosys_read pass
else
    record yosys_read fail
fi

# PLANTED FAULTS
# Each copy of the RTL changes one line. The script stops if the line is
# not found, so a fault can never silently turn into the original.
plant() {
    name=$1
    python3 - "$rtl/counters.v" "$out/counters_$name.v" "$2" "$3" <<'PLANT' || exit 1
import sys
source, target, before, after = sys.argv[1:]
text = open(source).read()
if text.count(before) != 1:
    sys.exit(f"planted fault: line not found exactly once: {before}")
open(target, "w").write(text.replace(before, after))
PLANT
}

plant no_forward_first "wire from_first  = add_write && add_address == read_address && !read_clear;" \
    "wire from_first  = 1'b0;"
plant no_forward_second "wire from_second = written_first_valid && written_first_address == read_address && !read_clear && !from_first;" \
    "wire from_second = 1'b0;"
plant clear_keeps_single "wire [1:0] added = (single_hit[counter] && slot_clear) ? 2'd0 : increment[2 * counter +: 2];" \
    "wire [1:0] added = increment[2 * counter +: 2];"
plant clear_keeps_fate "wire                   cleared_here = slot_clear &&" \
    "wire                   cleared_here = 1'b0 &&"
plant narrow_bytes "localparam BYTE_BITS   = bits_for(2 * COUNTERS * 8191);" \
    "localparam BYTE_BITS   = bits_for(COUNTERS * 8191);"
plant read_takes_early "wire       slot_peek    = request_read && not_reached;" \
    "wire       slot_peek    = 1'b0;"
plant sums_not_reset "wire                   seen_known   = sum_written[slot_key];" \
    "wire                   seen_known   = 1'b1;"
plant skips_release "next_address = RELEASE_ADDRESS;" \
    "next_address = 8'h10;"

# BUILD
build_ok=pass
iverilog -g2012 -o "$out/tb.vvp" -s tb_counters "$here/tb_counters.v" "$rtl/counters.v" "$rtl/reset_sync.v" \
    > "$out/build.log" 2>&1 || build_ok=fail
iverilog -g2012 -P tb_counters.CLASSES=8 -o "$out/tb8.vvp" -s tb_counters "$here/tb_counters.v" \
    "$rtl/counters.v" "$rtl/reset_sync.v" >> "$out/build.log" 2>&1 || build_ok=fail
for copy in "$out"/counters_*.v; do
    name=$(basename "$copy" .v)
    iverilog -g2012 -o "$out/tb_$name.vvp" -s tb_counters "$here/tb_counters.v" "$copy" "$rtl/reset_sync.v" \
        >> "$out/build.log" 2>&1 || build_ok=fail
done
record build $build_ok
[ $build_ok = pass ] || cat "$out/build.log"

# RUNS
# A run passes when its log holds PASS and no FAIL. A planted fault passes
# when its log holds FAIL and no PASS. Four runs at a time.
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
    queue pass random vvp -n "$out/tb.vvp" +test=random +seed=1 +cycles=20000
    queue pass worst vvp -n "$out/tb.vvp" +test=worst +seed=2 +cycles=20000
    queue pass race vvp -n "$out/tb.vvp" +test=race +seed=3 +cycles=20000
    queue pass reset vvp -n "$out/tb.vvp" +test=reset +seed=4 +cycles=16000
    queue pass random_8_classes vvp -n "$out/tb8.vvp" +test=random +seed=5 +cycles=12000
    queue pass worst_8_classes vvp -n "$out/tb8.vvp" +test=worst +seed=6 +cycles=12000
fi

if [ "$mode" = faults ] || [ "$mode" = all ]; then
    queue fail fault_no_forward_first vvp -n "$out/tb_counters_no_forward_first.vvp" +test=race +seed=3 +cycles=8000
    queue fail fault_no_forward_second vvp -n "$out/tb_counters_no_forward_second.vvp" +test=race +seed=3 +cycles=8000
    queue fail fault_clear_keeps_single vvp -n "$out/tb_counters_clear_keeps_single.vvp" +test=race +seed=3 +cycles=8000
    queue fail fault_clear_keeps_fate vvp -n "$out/tb_counters_clear_keeps_fate.vvp" +test=race +seed=3 +cycles=8000
    queue fail fault_narrow_bytes vvp -n "$out/tb_counters_narrow_bytes.vvp" +test=worst +seed=2 +cycles=8000
    queue fail fault_read_takes_early vvp -n "$out/tb_counters_read_takes_early.vvp" +test=reset +seed=4 +cycles=8000
    queue fail fault_sums_not_reset vvp -n "$out/tb_counters_sums_not_reset.vvp" +test=random +seed=1 +cycles=8000
    queue fail fault_skips_release vvp -n "$out/tb_counters_skips_release.vvp" +test=random +seed=1 +cycles=8000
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
