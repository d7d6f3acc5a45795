#!/bin/sh
# Parser and cut-through unit tests. With --planted, each planted bug must make them fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/datapath
mkdir -p "$out"

phases="basic burst short freeze overflow framing latency reset fate grants"
seeds="1 2 3 4"

build() {
    rtl=$1
    obj=$2
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-PROCASSINIT -Wno-INITIALDLY \
        --top-module tb_datapath -Mdir "$obj" -o tb_datapath -j 2 \
        "$rtl/stamp_counter.v" "$rtl/header_parser.v" "$rtl/cut_through.v" \
        "$here/port_datapath.v" "$here/tb_datapath.sv" > "$obj.log" 2>&1
}

# Every phase and seed must print PASS, so a crash or a time-out fails too.
run_phases() {
    obj=$1
    failed=0
    for phase in $phases; do
        for seed in $seeds; do
            log=$obj.$phase.$seed.log
            "$obj/tb_datapath" +phase=$phase +verilator+seed+$seed > "$log" 2>&1 || true
            if grep -q "^PASS $phase" "$log"; then
                echo "pass $phase seed $seed"
            else
                echo "FAIL $phase seed $seed ($log)"
                grep -m 3 "^ERROR\|^FAIL" "$log" || true
                failed=1
            fi
        done
    done
    return $failed
}

if [ "${1:-}" = "--planted" ]; then
    # Each line: file, text to find and its replacement, separated by %
    cat > "$out/planted.txt" <<'EOF'
cut_through.v%(filler || head_blank || head_marker) ? 128'd0%(head_blank || head_marker) ? 128'd0
cut_through.v%held < 2'd2%held < 2'd3
cut_through.v%head_marker || !head_sop || fate_count != 0%head_marker || !head_sop || 1'b1
cut_through.v%room_for_two    <= used <= DEPTH - 3;%room_for_two    <= used <= DEPTH - 1;
cut_through.v%grant_waits && !send_item && !frame_open;%grant_waits && !send_item;
cut_through.v%(tx_free || !sends);%((tx_free && (grant_count == 0 || frame_open || !head_sop)) || !sends);
cut_through.v%grant_room <= grant_count <= GRANTS - 2;%grant_room <= grant_count <= GRANTS - 1;
cut_through.v%grant_waits && (send_start || send_grant);%grant_waits && send_grant;
header_parser.v%32'd0, stamp, open_tag}%32'd0, stamp + 32'd1, open_tag}
header_parser.v%if (room_for_two && room_for_packet && queue_room)%if (room_for_one && room_for_packet && queue_room)
header_parser.v%op_stamp     <= op_stamp + 32'd1;%op_stamp     <= op_stamp;
header_parser.v%port_frozen <= !rx_up;%port_frozen <= 1'b0;
EOF
    status=0
    number=0
    while IFS='%' read -r file find replace; do
        number=$((number + 1))
        copy=$out/planted/$number
        rm -rf "$copy"
        mkdir -p "$copy"
        cp "$root/rtl/stamp_counter.v" "$root/rtl/header_parser.v" "$root/rtl/cut_through.v" "$copy/"
        if ! python3 - "$copy/$file" "$find" "$replace" <<'PY'
import sys
path, find, replace = sys.argv[1:4]
text = open(path).read()
if text.count(find) != 1:
    sys.exit(f"FAIL planted bug not applied: {find!r} found {text.count(find)} times in {path}")
open(path, 'w').write(text.replace(find, replace))
PY
        then
            status=1
            continue
        fi
        if ! build "$copy" "$copy/obj"; then
            echo "FAIL planted $number does not build ($copy/obj.log)"
            status=1
            continue
        fi
        if run_phases "$copy/obj" > "$copy/result.txt"; then
            echo "FAIL planted $number ($file: $find) was not caught"
            status=1
        else
            echo "caught planted $number ($file: $find): $(grep -c '^FAIL .* seed ' "$copy/result.txt") failing runs"
        fi
    done < "$out/planted.txt"

    # An unreset transmit flag must show up in the four-state run
    copy=$out/planted/xcheck
    mkdir -p "$copy"
    grep -v "tx_sop    <= 1'b0;" "$root/rtl/cut_through.v" > "$copy/cut_through.v"
    iverilog -g2005 -o "$copy/xcheck.vvp" "$root/rtl/header_parser.v" "$copy/cut_through.v" \
        "$here/port_datapath.v" "$here/tb_xcheck.v"
    if vvp -n "$copy/xcheck.vvp" | grep -q "^PASS xcheck"; then
        echo "FAIL planted unreset tx_sop was not caught"
        status=1
    else
        echo "caught planted unreset tx_sop"
    fi
    exit $status
fi

# LINT
# A lint failure is counted but does not stop the port tests.
status=0
if verilator --lint-only --quiet -Wall --top-module header_parser "$root/rtl/header_parser.v" &&
    verilator --lint-only --quiet -Wall --top-module cut_through "$root/rtl/cut_through.v" &&
    verilator --lint-only --quiet -Wall --top-module stamp_counter "$root/rtl/stamp_counter.v"; then
    echo "lint clean"
else
    echo "FAIL lint"
    status=1
fi

# PORT DATAPATH
build "$root/rtl" "$out/obj"
run_phases "$out/obj" || status=1

# FOUR-STATE RUN
iverilog -g2005 -Wall -o "$out/xcheck.vvp" "$root/rtl/header_parser.v" "$root/rtl/cut_through.v" \
    "$here/port_datapath.v" "$here/tb_xcheck.v"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
if grep -q "^PASS xcheck" "$out/xcheck.log"; then
    echo "pass xcheck"
else
    echo "FAIL xcheck ($out/xcheck.log)"
    status=1
fi

exit $status
