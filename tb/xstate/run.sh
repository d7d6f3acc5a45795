#!/bin/bash
# usage: run.sh [--rtl DIR] [--run-us N] [--vcd] [--planted]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/xstate
rtl=$root/rtl
plusargs=(+run_us=100)
planted=0

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd); shift ;;
        --run-us) plusargs=(+run_us=$2); shift ;;
        --vcd) plusargs+=(+vcd) ;;
        --planted) planted=1 ;;
        *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$out"

# BUILD
build() {
    local source_dir=$1 obj=$2
    mkdir -p "$obj"
    rm -f "$obj/tb_xstate.vvp"
    iverilog -g2012 -s tb_xstate -o "$obj/tb_xstate.vvp" \
        "$here/tb_xstate.sv" "$here/xstate_watch.v" \
        "$source_dir"/*.v "$root"/rtl/sim/*.v > "$obj/build.log" 2>&1
    if [ ! -f "$obj/tb_xstate.vvp" ]; then
        echo "FAIL build, see $obj/build.log"
        head -5 "$obj/build.log"
        return 1
    fi
}

# RUN
# A run passes only with its PASS line, no FAIL line and a zero exit.
run() {
    local obj=$1 log=$2
    shift 2
    (cd "$obj" && timeout 1200 vvp -n tb_xstate.vvp "$@") > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 124 ] && echo "FAIL time-out after 20 minutes"
    grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log" && [ $status -eq 0 ]
}

if [ $planted -eq 0 ]; then
    build "$rtl" "$out/obj" || exit 1
    if run "$out/obj" "$out/xstate.log" "${plusargs[@]}"; then
        echo "xstate: PASS"
        exit 0
    fi
    echo "xstate: FAIL, see $out/xstate.log"
    exit 1
fi

# PLANTED FAULTS
# Each must make the run fail on the signal it spoils.
failures=0

expect_failure() {
    local name=$1 signal=$2 log=$3
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "plant $name: not caught"
        failures=$((failures + 1))
    elif grep -q "^FAIL $signal " "$log"; then
        echo "plant $name: caught ($(grep -m1 "^FAIL $signal " "$log" | tr -s ' '))"
    else
        echo "plant $name: failed without flagging $signal"
        failures=$((failures + 1))
    fi
}

build "$rtl" "$out/obj" || exit 1
run "$out/obj" "$out/plant_force.log" +run_us=10 +plant=op_valid > /dev/null
expect_failure force port_a.engine.op_valid "$out/plant_force.log"

# The ledger stage of both engines loses the reset of upd_valid, in a copy of the RTL
copy=$out/plant_reset_rtl
rm -rf "$copy"
mkdir -p "$copy"
cp "$rtl"/*.v "$copy"/
sed -i "/^ *upd_valid <= 1'b0;$/d" "$copy/ledger_engine.v"
if cmp -s "$rtl/ledger_engine.v" "$copy/ledger_engine.v"; then
    echo "plant reset: could not be planted"
    failures=$((failures + 1))
elif build "$copy" "$out/obj_reset"; then
    run "$out/obj_reset" "$out/plant_reset.log" +run_us=10 > /dev/null
    expect_failure reset port_a.engine.fate_valid "$out/plant_reset.log"
else
    failures=$((failures + 1))
fi

[ $failures -eq 0 ] && echo "planted: PASS" || echo "planted: FAIL"
[ $failures -eq 0 ]
