// Fair share of one class at its pending count n and at n - 1 and n + 1.
module sched_share (
    input  wire [17:0] base,                // pool size in 64-byte units
    input  wire [4:0]  top,
    input  wire        single,
    input  wire        single_above,
    input  wire        zero,
    input  wire        at_most_one,
    input  wire        at_most_two,
    output wire [9:0]  share_now,
    output wire [9:0]  share_up,
    output wire [9:0]  share_down
);

    function [9:0] limit;
        input [17:0] units;
        limit = |units[17:10] ? 10'd1023 : units[9:0];
    endfunction

    // With m the highest set bit of n, ceil(log2(x)) for x = n - 1, n, n + 1
    // is m or m + 1, so one shifter serves all three counts. It is m for
    // n itself when n is a power of two, and for n - 1 also when n is one
    // above a power of two.
    wire [17:0] shifted  = base >> top;
    wire [9:0]  whole    = limit(base);
    wire [9:0]  at_top   = limit(shifted);
    wire [9:0]  past_top = limit({1'b0, shifted[17:1]});

    assign share_up   = zero ? whole : past_top;
    assign share_now  = at_most_one ? whole : single ? at_top : past_top;
    assign share_down = at_most_two ? whole : (single || single_above) ? at_top : past_top;

endmodule
