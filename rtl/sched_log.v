// Terms of ceil(log2(x)) for a pending count n and for n - 1 and n + 1.
module sched_log (
    input  wire [16:0] count,
    output reg  [4:0]  top,                 // highest set bit of n
    output wire        single,              // n is a power of two
    output wire        single_above,        // n is one above a power of two, at least 3
    output wire        zero,
    output wire        at_most_one,
    output wire        at_most_two
);

    function one_bit;
        input [16:0] value;
        reg     seen;
        reg     more;
        integer k;
        begin
            seen = 1'b0;
            more = 1'b0;
            for (k = 0; k < 17; k = k + 1) begin
                more = more | (seen & value[k]);
                seen = seen | value[k];
            end
            one_bit = seen & !more;
        end
    endfunction

    always @(*) begin : highest
        integer i;
        top = 5'd0;
        for (i = 0; i < 17; i = i + 1)
            if (count[i])
                top = i[4:0];
    end

    assign single       = one_bit(count);
    assign single_above = count[0] && one_bit({1'b0, count[16:1]});
    assign zero         = count == 17'd0;
    assign at_most_one  = count[16:1] == 16'd0;
    assign at_most_two  = count[16:2] == 15'd0 && !(count[1] && count[0]);

endmodule
