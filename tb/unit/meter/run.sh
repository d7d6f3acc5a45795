#!/bin/sh
# Class meter unit test. With --planted, each planted fault must make the bench fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/meter_tb
mkdir -p "$out"

if [ ! -f "$root/rtl/class_meter.v" ]; then
    echo "FAIL rtl/class_meter.v is missing, so the meter cannot be tested"
    echo "0 passed, 1 failed"
    exit 1
fi

# build DIR MODULE: the bench around one copy of the meter
build() {
    rm -rf "$1/obj"
    verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module class_meter \
        -Mdir "$1/obj" -o tb_meter "$2" "$here/tb_meter.cpp" > "$1/build.log" 2>&1
}

if [ "${1:-}" = "--planted" ]; then
    # A fault is caught when a test that passes on the meter as it stands
    # fails with the fault in place.
    if ! build "$out" "$root/rtl/class_meter.v"; then
        echo "FAIL meter does not build ($out/build.log)"
        exit 1
    fi
    "$out/obj/tb_meter" > "$out/run.log" 2>&1
    grep "^pass " "$out/run.log" | sort > "$out/baseline.txt"
    if [ ! -s "$out/baseline.txt" ]; then
        echo "FAIL no test passes on the meter as it stands, so no fault can be shown"
        exit 1
    fi

    # Each line: text to find in the meter and its replacement, separated by %
    status=0
    number=0
    while IFS='%' read -r find replace; do
        [ -z "$find" ] && continue
        number=$((number + 1))
        copy=$out/planted/$number
        rm -rf "$copy"
        mkdir -p "$copy"
        if ! python3 - "$root/rtl/class_meter.v" "$copy/class_meter.v" "$find" "$replace" <<'PY'
import sys
source, target, find, replace = sys.argv[1:5]
text = open(source).read()
if text.count(find) != 1:
    sys.exit(f"FAIL planted fault not applied: {find!r} found {text.count(find)} times")
open(target, "w").write(text.replace(find, replace))
PY
        then
            status=1
            continue
        fi
        if ! build "$copy" "$copy/class_meter.v"; then
            echo "FAIL planted $number does not build ($copy/build.log)"
            status=1
            continue
        fi
        "$copy/obj/tb_meter" > "$copy/run.log" 2>&1
        caught=$(grep "^FAIL " "$copy/run.log" | sed 's/^FAIL/pass/' | sort | comm -12 - "$out/baseline.txt" | wc -l)
        if [ "$caught" -eq 0 ]; then
            echo "FAIL planted $number ($find) was not caught"
            status=1
        else
            echo "caught planted $number ($find): $caught tests that pass without it fail"
        fi
    done < "$here/planted.txt"
    exit $status
fi

passed=0
failed=0

# LINT
if verilator --lint-only -Wall --top-module class_meter "$root/flow/lint.vlt" "$root/rtl/class_meter.v" \
        > "$out/lint.log" 2>&1; then
    echo "pass lint"
    passed=$((passed + 1))
else
    echo "FAIL lint ($out/lint.log)"
    failed=$((failed + 1))
fi

# BENCH
# A test counts only when the bench prints its verdict, so a crash fails.
if build "$out" "$root/rtl/class_meter.v"; then
    "$out/obj/tb_meter" "$@" > "$out/run.log" 2>&1
    grep -E "^(pass|FAIL) |ERROR" "$out/run.log" | head -40
    tests_passed=$(grep -c "^pass " "$out/run.log")
    tests_failed=$(grep -c "^FAIL " "$out/run.log")
    passed=$((passed + tests_passed))
    failed=$((failed + tests_failed))
    if ! grep -q "^[0-9]* passed, 0 failed" "$out/run.log" && [ "$tests_failed" -eq 0 ]; then
        echo "FAIL bench ended without its verdict ($out/run.log)"
        failed=$((failed + 1))
    fi
else
    echo "FAIL bench does not build ($out/build.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
