#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl="$root/rtl"
out="$root/build/release/timing"
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3"}
status=0

# CONSTRAINTS
# rel_clk aims at 200 MHz for margin over its 150 MHz, core_clk at 100 MHz
# over its 75 MHz. The clocks are unrelated, so no path between them is timed.
cat > "$out/clocks.py" <<'CLOCKS'
ctx.addClock("rel_clk", 200)
ctx.addClock("core_clk", 100)
CLOCKS

# SYNTHESIS
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS $rtl/release_rx.v \
    $rtl/cdc_fifo.v $rtl/cdc_sync.v; \
    synth_ecp5 -nowidelut -top release_rx -json $out/release_rx.json; \
    tee -q -o $out/release_rx.stat stat" || status=1

# PLACE AND ROUTE
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$out/release_rx.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" --quiet || status=1
done

# RESULTS
python3 - "$out" $seeds <<'REPORT' || status=1
import json
import sys

out, seeds = sys.argv[1], sys.argv[2:]
failed = False
print("seed  clock     target  achieved")
for seed in seeds:
    try:
        report = json.load(open(f"{out}/seed{seed}.json"))
    except (OSError, ValueError):
        print(f"{seed}     no report")
        failed = True
        continue
    for clock in ("rel_clk", "core_clk"):
        if clock not in report["fmax"]:
            print(f"{seed:<5} {clock:<9} not reported")
            failed = True
            continue
        achieved = report["fmax"][clock]["achieved"]
        target = report["fmax"][clock]["constraint"]
        print(f"{seed:<5} {clock:<9} {target:6.1f}  {achieved:8.2f}")
        failed |= achieved < target
sys.exit(1 if failed else 0)
REPORT

grep -h -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$" "$out/release_rx.stat"
exit $status
