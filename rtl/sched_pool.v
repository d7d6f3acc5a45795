// New pool and class_pool of the event's class, each behind one carry chain.
module sched_pool (
    input  wire        kind_release,
    input  wire        kind_grant,
    input  wire        kind_arrival,
    input  wire        kind_cancel,

    input  wire [39:0] pool,                // signed bytes
    input  wire [31:0] released,            // last cumulative count
    input  wire [23:0] size,                // pool_size in bytes
    input  wire        fill,                // class_pool takes fill_base instead
    input  wire [17:0] fill_base,           // pool_size / 64

    input  wire [31:0] count,
    input  wire [15:0] unsolicited,
    input  wire [10:0] units,
    input  wire [15:0] discarded,

    output wire        over_cap,            // the new pool is size
    output wire [39:0] under_cap,           // the new pool otherwise
    output wire [10:0] units_new
);

    // Pool or pool size in 64-byte units, limited to 0 to 1,024, from the
    // byte count shifted right by six
    function [10:0] units_of;
        input [34:0] value;
        units_of = value[34] ? 11'd0 : |value[33:10] ? 11'd1024 : {1'b0, value[9:0]};
    endfunction

    // OPERANDS
    // The change is addend + other + carry_in:
    //   release  count + ~released + 1, modulo 2^32
    //   grant    discarded + ~(units x 64) + 1
    //   arrival  ~unsolicited + 1
    //   cancel   unsolicited
    // Bits 32 and up of both terms are carried by other as one bit, high.
    wire [31:0] addend = kind_release ? count :
                         kind_grant   ? {16'd0, discarded} :
                         kind_arrival ? {16'hFFFF, ~unsolicited} : {16'd0, unsolicited};
    wire [31:0] other  = kind_release ? ~released :
                         kind_grant   ? ~{15'd0, units, 6'd0} : 32'd0;
    wire        high   = kind_release || kind_grant || kind_arrival;
    wire        carry_in = !kind_cancel;

    // A release whose count is below the last count wraps, and its change
    // is 2^32 more, which clears high. Both cases are summed, and the wrap
    // only selects behind the chains, because its own compare is a chain.
    wire [31:0] count_or_ones = kind_release ? count : 32'hFFFFFFFF;

    (* keep *) wire wrap = count_or_ones < released;        // never set by other kinds

    // CARRY-SAVE LAYERS
    // The low 32 bits of the two cases are the same logic.
    wire [41:0] term_pool  = {{2{pool[39]}}, pool};
    wire [41:0] term_add   = {10'd0, addend};
    wire [41:0] term_plain = {{10{high}}, other};
    wire [41:0] term_wrap  = {10'd0, other};
    wire [41:0] term_size  = ~{18'd0, size};

    wire [41:0] plain_sum   = term_pool ^ term_add ^ term_plain;
    wire [41:0] plain_carry = {(term_pool[40:0] & term_add[40:0]) | (term_pool[40:0] & term_plain[40:0]) |
                               (term_add[40:0] & term_plain[40:0]), carry_in};
    wire [41:0] wrap_sum    = term_pool ^ term_add ^ term_wrap;
    wire [41:0] wrap_carry  = {(term_pool[40:0] & term_add[40:0]) | (term_pool[40:0] & term_wrap[40:0]) |
                               (term_add[40:0] & term_wrap[40:0]), carry_in};

    // pool + change - size - 1, whose sign clear means over the cap
    wire [41:0] plain_cap_sum   = plain_sum ^ plain_carry ^ term_size;
    wire [41:0] plain_cap_carry = {(plain_sum[40:0] & plain_carry[40:0]) | (plain_sum[40:0] & term_size[40:0]) |
                                   (plain_carry[40:0] & term_size[40:0]), 1'b0};
    wire [41:0] wrap_cap_sum    = wrap_sum ^ wrap_carry ^ term_size;
    wire [41:0] wrap_cap_carry  = {(wrap_sum[40:0] & wrap_carry[40:0]) | (wrap_sum[40:0] & term_size[40:0]) |
                                   (wrap_carry[40:0] & term_size[40:0]), 1'b0};

    // CHAINS
    wire        plain_sign;
    wire        wrap_sign;
    wire [40:0] unused_plain_cap;
    wire [40:0] unused_wrap_cap;

    assign {plain_sign, unused_plain_cap} = plain_cap_sum + plain_cap_carry;
    assign {wrap_sign, unused_wrap_cap}   = wrap_cap_sum + wrap_cap_carry;

    wire [40:0] plain_total = plain_sum[40:0] + plain_carry[40:0];
    wire [8:0]  wrap_high;
    wire [31:0] unused_wrap_low;

    assign {wrap_high, unused_wrap_low} = wrap_sum[40:0] + wrap_carry[40:0];

    wire [40:0] pool_sum = {wrap ? wrap_high : plain_total[40:32], plain_total[31:0]};

    // NEW VALUES
    // A pool below -2^39 is held there. A release never goes below it, so
    // the floor reads only the plain sum.
    (* keep *) wire below_floor = !wrap && plain_total[40] && !plain_total[39];

    assign over_cap  = !kind_arrival && !(wrap ? wrap_sign : plain_sign);
    assign under_cap = below_floor ? {1'b1, 39'd0} : pool_sum[39:0];

    // class_pool is pool_sum[15:6] while pool_sum[40:16] is zero. With a
    // wrap that means plain_total[40:32] all ones. The tests are kept in
    // groups of three or four bits and joined in a fixed order, so that the
    // late high bits are two LUTs from units_under. The mapper sees the
    // chain's sum as early and would otherwise build them as deep as it
    // likes.
    wire [2:0] high_clear;
    wire [3:0] middle_quads;

    generate
        genvar k;
        for (k = 0; k < 3; k = k + 1) begin : high_groups
            wire [2:0] bits = plain_total[32 + 3*k +: 3];
            (* keep *) wire clear = wrap ? &bits : ~|bits;
            assign high_clear[k] = clear;
        end
        for (k = 0; k < 4; k = k + 1) begin : middle_groups
            (* keep *) wire clear = ~|plain_total[16 + 4*k +: 4];
            assign middle_quads[k] = clear;
        end
    endgenerate

    (* keep *) wire       middle_clear = &middle_quads;
    (* keep *) wire       high_all     = &high_clear;
    (* keep *) wire       negative     = pool_sum[40];
    (* keep *) wire [9:0] high_units   = {10{&high_clear}} & pool_sum[15:6];    // not high_all, one LUT from the groups

    (* keep *) wire [10:0] units_under = {!(middle_clear && high_all) && !negative,
                                          {10{middle_clear}} & high_units};

    // The first fill takes the same last LUT as the cap.
    (* keep *) wire [10:0] units_over = fill ? units_of({17'd0, fill_base}) : units_of({17'd0, size[23:6]});

    assign units_new = fill || over_cap ? units_over : units_under;

endmodule
