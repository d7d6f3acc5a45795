// Class state and shares after a class's pending count moves by one.
module sched_step (
    input  wire        up,                  // the count rises by one, else it falls by one
    input  wire [16:0] count,               // n
    input  wire [4:0]  shift,               // ceil(log2(max(1, n)))
    input  wire [17:0] span,                // base >> shift
    input  wire [17:0] span_wide,           // base >> (shift - 1), for a shift of 1 or more
    input  wire [17:0] base,                // pool size in 64-byte units
    input  wire        rise,                // the shift grows at n + 1
    input  wire        fall,                // the shift shrinks at n - 1
    input  wire        rise_after,          // rise holds at n + 1
    input  wire        fall_after,          // fall holds at n - 1
    input  wire        low,                 // base bit shift - 2

    output wire [16:0] next_count,
    output wire [4:0]  next_shift,
    output wire [17:0] next_span,
    output wire [17:0] next_span_wide,
    output wire        next_rise,
    output wire        next_fall,
    output wire        next_rise_after,
    output wire        next_fall_after,
    output wire        next_low,
    output wire [9:0]  share_up,            // share at the new n + 1
    output wire [9:0]  share_down           // share at the new n - 1
);

    function [9:0] limit;
        input [17:0] units;
        limit = |units[17:10] ? 10'd1023 : units[9:0];
    endfunction

    // The set bits of the value are one run from bit 0 (or none), by a
    // balanced AND of the neighbour terms.
    function low_run;
        input [16:0] value;
        integer i;
        reg [15:0] term;
        reg [7:0]  pairs;
        reg [3:0]  quads;
        begin
            for (i = 0; i < 16; i = i + 1)
                term[i] = !value[i+1] || value[i];
            for (i = 0; i < 8; i = i + 1)
                pairs[i] = term[2*i] && term[2*i+1];
            for (i = 0; i < 4; i = i + 1)
                quads[i] = pairs[2*i] && pairs[2*i+1];
            low_run = &quads;
        end
    endfunction

    // Exactly one bit set, by a tree of (any, more than one) pairs
    function single_bit;
        input [16:0] value;
        integer i;
        reg [15:0] any;
        reg [15:0] more;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                any[i]  = value[2*i] || value[2*i+1];
                more[i] = value[2*i] && value[2*i+1];
            end
            for (i = 0; i < 4; i = i + 1) begin
                any[8+i]  = any[2*i] || any[2*i+1];
                more[8+i] = more[2*i] || more[2*i+1] || (any[2*i] && any[2*i+1]);
            end
            for (i = 0; i < 2; i = i + 1) begin
                any[12+i]  = any[8+2*i] || any[9+2*i];
                more[12+i] = more[8+2*i] || more[9+2*i] || (any[8+2*i] && any[9+2*i]);
            end
            any[14]  = any[12] || any[13];
            more[14] = more[12] || more[13] || (any[12] && any[13]);
            any[15]  = any[14] || value[16];
            more[15] = more[14] || (any[14] && value[16]);
            single_bit = any[15] && !more[15];
        end
    endfunction

    // The flags after the step come from patterns of n itself, so they do
    // not wait for the count's carry chain. rise_after at n + 1 means n + 2
    // is a power of two, and at n - 1 that n is. fall_after at n + 1 means
    // n - 1 is a power of two, and at n - 1 that n - 3 is.
    wire rise_after_up   = !count[0] && low_run({1'b0, count[16:1]});
    wire rise_after_down = single_bit(count);
    wire fall_after_up   = count == 17'd2 || (count[0] && single_bit({1'b0, count[16:1]}));
    wire fall_after_down = count == 17'd4 || count == 17'd5 || (count[1:0] == 2'b11 && single_bit({2'b0, count[16:2]}));

    wire grow   = up && rise;
    wire shrink = !up && fall;

    assign next_count      = up ? count + 17'd1 : count - 17'd1;
    assign next_shift      = grow ? shift + 5'd1 : shrink ? shift - 5'd1 : shift;
    assign next_span       = grow ? {1'b0, span[17:1]} : shrink ? span_wide : span;
    assign next_span_wide  = grow ? span : shrink ? {span_wide[16:0], low} : span_wide;
    assign next_rise       = up ? rise_after : fall;
    assign next_fall       = up ? rise : fall_after;
    assign next_rise_after = up ? rise_after_up : rise_after_down;
    assign next_fall_after = up ? fall_after_up : fall_after_down;

    // The new low bit is base bit shift - 2 at the new shift: bit 0 of
    // span_wide when the shift grows, and base bit shift - 3 when it
    // shrinks, which is bit shift of base << 3 (0 below a shift of 3).
    wire [20:0] base_up    = {base, 3'd0};
    wire        shrunk_low = shift >= 5'd3 && shift < 5'd21 ? base_up[shift] : 1'b0;
    assign next_low = grow ? (shift != 5'd0 && span_wide[0]) : shrink ? shrunk_low : low;

    // Shares from the limits of the candidate spans, so that no limit waits
    // for the choice of span. When the shift shrinks, span_wide >> 1 is span.
    wire [9:0] limit_now    = limit(span);
    wire [9:0] limit_half   = limit({1'b0, span[17:1]});
    wire [9:0] limit_fourth = limit({2'b0, span[17:2]});
    wire [9:0] limit_wide   = limit(span_wide);
    wire [9:0] limit_double = limit({span_wide[16:0], low});

    assign share_up   = !up ? limit_now :
                        rise ? (rise_after ? limit_fourth : limit_half) :
                               (rise_after ? limit_half : limit_now);
    assign share_down = up ? limit_now :
                        fall ? (fall_after ? limit_double : limit_wide) :
                               (fall_after ? limit_wide : limit_now);

endmodule
