#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/qspi/timing
seed=${1:-1}
mkdir -p "$out"
cd "$root"

rtl="rtl/qspi_port.v rtl/register_file.v rtl/reg_port_config.v rtl/reg_age_divider.v rtl/cdc_sync.v"

# UTILIZATION PER UNIT
for top in qspi_port register_file; do
    TMPDIR=/tmp yosys -q -l "$out/${top}_synth.log" -p "read_verilog -DSYNTHESIS $rtl; \
        synth_ecp5 -nowidelut -top $top; tee -q -o $out/${top}_stat.txt stat"
done

# PORT AND REGISTER FILE, OUT OF CONTEXT
TMPDIR=/tmp yosys -q -l "$out/fit_synth.log" -p "read_verilog -DSYNTHESIS tb/unit/qspi/qspi_fit_top.v $rtl; \
    synth_ecp5 -nowidelut -top qspi_fit_top -json $out/fit.json; tee -q -o $out/fit_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed "$seed" \
    --json "$out/fit.json" --report "$out/fit_report.json" --log "$out/fit_pnr.log" --quiet

# RESULTS
for top in qspi_port register_file fit; do
    printf '%s: %s LUT4, %s CCU2C, %s flip-flops\n' "$top" \
        "$(awk '$2 == "LUT4" {print $1}' "$out/${top}_stat.txt")" \
        "$(awk '$2 == "CCU2C" {print $1}' "$out/${top}_stat.txt")" \
        "$(awk '$2 == "TRELLIS_FF" {print $1}' "$out/${top}_stat.txt")"
done

python3 - "$out/fit_report.json" 100 <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
target = float(sys.argv[2])
found = [v for k, v in report["fmax"].items() if "clk" in k]
if not found:
    print("fit: no Fmax reported for clk")
    sys.exit(1)
achieved = min(v["achieved"] for v in found)
print("fit: clk Fmax %.1f MHz, %s the %.0f MHz target" % (achieved, "meets" if achieved >= target else "misses", target))
sys.exit(0 if achieved >= target else 1)
PY
