#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl="$root/rtl"
out="$root/build/counters/timing"
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3"}
status=0

# SYNTHESIS
# Four classes as built, and eight as the upgrade would build them
for classes in 4 8; do
    TMPDIR=/tmp yosys -q -l "$out/synth_$classes.log" -p "read_verilog -DSYNTHESIS $rtl/counters.v; \
        chparam -set CLASSES $classes counters; \
        synth_ecp5 -nowidelut -top counters -json $out/counters_$classes.json; \
        tee -q -o $out/counters_$classes.stat stat" || status=1
done

# PLACE AND ROUTE
# core_clk runs at 75 MHz, and the aim for core units is 100 MHz.
for classes in 4 8; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 \
            --json "$out/counters_$classes.json" --seed "$seed" \
            --report "$out/classes${classes}_seed$seed.json" --log "$out/classes${classes}_seed$seed.log" \
            --quiet || status=1
    done
done

# RESULTS
python3 - "$out" $seeds <<'REPORT' || status=1
import json
import sys

out, seeds = sys.argv[1], sys.argv[2:]
failed = False
print("classes  seed  Fmax (MHz)  LUT4 used  DP16KD")
for classes in (4, 8):
    for seed in seeds:
        try:
            report = json.load(open(f"{out}/classes{classes}_seed{seed}.json"))
        except (OSError, ValueError):
            print(f"{classes:<8} {seed:<5} no report")
            failed = True
            continue
        fmax = report["fmax"].get("clk")
        if fmax is None:
            print(f"{classes:<8} {seed:<5} no Fmax for clk")
            failed = True
            continue
        usage = report["utilization"]
        print(f"{classes:<8} {seed:<5} {fmax['achieved']:10.2f}  {usage['TRELLIS_COMB']['used']:9d}  "
              f"{usage['DP16KD']['used']:6d}")
        failed |= fmax["achieved"] < 100.0
sys.exit(1 if failed else 0)
REPORT

for classes in 4 8; do
    grep -h -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$" "$out/counters_$classes.stat" \
        | sed "s/^/$classes classes /"
done
exit $status
