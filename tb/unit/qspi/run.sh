#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/qspi
mkdir -p "$out"
cd "$root"

sources="qspi_port.v register_file.v reg_port_config.v reg_age_divider.v cdc_sync.v"
rtl=$(for f in $sources; do printf 'rtl/%s ' "$f"; done)
bench="tb/unit/qspi/tb_qspi.v tb/unit/qspi/counter_model.v"

# A run passes only if it prints the PASS line.
passed() {
    grep -q '^RESULT: PASS$' "$1"
}

# LINT
for top in qspi_port register_file; do
    verilator --lint-only -Wall --top-module $top flow/lint.vlt $rtl
done

# SIMULATION
iverilog -g2005 -Wall -o "$out/tb_qspi.vvp" -s tb_qspi $bench $rtl 2> "$out/iverilog.log" || {
    cat "$out/iverilog.log"; exit 1; }
iverilog -g2005 -Ptb_qspi.COUNTER_DELAY=1 -o "$out/tb_qspi_delay1.vvp" -s tb_qspi $bench $rtl

run() {
    local name=$1
    shift
    vvp -n "$@" > "$out/$name.log"
    grep -E '^(FAIL|MONITOR)|read samples|pairs had|checks passed' "$out/$name.log" | sed "s/^/$name: /"
    passed "$out/$name.log"
}

run fast "$out/tb_qspi.vvp"
run fast_min_delays "$out/tb_qspi.vvp" +min_delays +seed=7
run fast_counter_delay1 "$out/tb_qspi_delay1.vvp" +seed=3
run slow "$out/tb_qspi.vvp" +slow +seed=5

# PLANTED FAULTS
# Each copy of the RTL carries one fault, and the 15 MHz run must fail on it.
for fault in falling_launch no_high_latch pending_while_dividing apply_while_dividing pins_reset_idle \
        ecc_clear_wins; do
    python3 tb/unit/qspi/plant_fault.py $fault rtl "$out/fault_$fault"
    faulty=$(for f in $sources; do printf '%s ' "$out/fault_$fault/$f"; done)
    iverilog -g2005 -o "$out/fault_$fault.vvp" -s tb_qspi $bench $faulty
    vvp -n "$out/fault_$fault.vvp" > "$out/fault_$fault.log"
    if passed "$out/fault_$fault.log" || ! grep -q '^RESULT: FAIL$' "$out/fault_$fault.log"; then
        echo "planted fault $fault was not caught"
        exit 1
    fi
    echo "planted fault $fault caught: $(grep -m1 -E '^(FAIL|MONITOR)' "$out/fault_$fault.log")"
done

echo "qspi unit tests passed"
