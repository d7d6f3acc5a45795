#!/usr/bin/env python3
import argparse
import pathlib
import sys

SOURCES = ["qspi_port.v", "register_file.v", "reg_port_config.v", "reg_age_divider.v", "cdc_sync.v"]

# Each fault: file, list of (text, replacement), the check it must trip.
FAULTS = {
    # Read data launched from the detected falling edge (design review R13).
    "falling_launch": ("qspi_port.v", [
        ("io_out     <= read_word[31:28];", "io_staged  <= read_word[31:28];"),
        ("io_out     <= read_shift[27:24];", "io_staged  <= read_shift[27:24];"),
        ("    reg [27:0] read_shift;\n", "    reg [27:0] read_shift;\n    reg [3:0]  io_staged;\n"),
        ("endmodule",
         "    always @(posedge clk)\n"
         "        if (~sck_sync & sck_last)\n"
         "            io_out <= io_staged;\n\n"
         "endmodule"),
    ]),
    # An apply is taken while the divider runs.
    "apply_while_dividing": ("reg_port_config.v", [
        ("wire take = apply & ~divider_busy;", "wire take = apply;"),
    ]),
    # The high word of a counter is read live instead of from the latch.
    "no_high_latch": ("register_file.v", [
        ("else if (latch_hit)", "else if (latch_hit && 1'b0)"),
    ]),
    # Pending is not held low while the divider runs.
    "pending_while_dividing": ("reg_port_config.v", [
        ("& ~take_last & ~divider_busy;", "& ~take_last;"),
    ]),
    # The pin synchronizer is reset to CS# high, so a transfer under way at
    # the end of a reset is taken up in its middle.
    "pins_reset_idle": ("qspi_port.v", [
        ("        .WIDTH (6)\n    ) u_pin_sync (", "        .WIDTH (6),\n        .RESET_VALUE (6'h3F)\n    ) u_pin_sync ("),
        ("        .rst (1'b0),", "        .rst (reset),"),
    ]),
    # A clearing write wins over a new uncorrectable error.
    "ecc_clear_wins": ("reg_port_config.v", [
        ("end else if (ecc_valid && ecc_uncorrectable) begin\n            ecc_held        <= 1'b1;\n"
         "            ecc_held_sender <= ecc_sender;\n        end else if (write && write_word == WORD_ECC_SENDER) begin\n"
         "            ecc_held <= 1'b0;\n        end",
         "end else if (write && write_word == WORD_ECC_SENDER) begin\n            ecc_held <= 1'b0;\n"
         "        end else if (ecc_valid && ecc_uncorrectable) begin\n            ecc_held        <= 1'b1;\n"
         "            ecc_held_sender <= ecc_sender;\n        end"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    target, edits = FAULTS[args.fault]
    args.out.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        text = (args.rtl / name).read_text()
        if name == target:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit("fault %s: %r found %d times in %s" % (args.fault, old, text.count(old), name))
                text = text.replace(old, new)
        (args.out / name).write_text(text)


if __name__ == "__main__":
    main()
