// Index of the lowest set bit of a 64-bit word, by a tree of fours.
module sched_first (
    input  wire [63:0] bits,
    output wire        found,
    output wire [5:0]  index                 // 63 when no bit is set
);

    // First set bit of four, 3 when none
    function [1:0] first_of_four;
        input [2:0] set;                     // the fourth bit does not matter
        first_of_four = set[0] ? 2'd0 : set[1] ? 2'd1 : set[2] ? 2'd2 : 2'd3;
    endfunction

    function [1:0] pick_pair;
        input [1:0] select;
        input [7:0] pairs;
        case (select)
            2'd0:    pick_pair = pairs[1:0];
            2'd1:    pick_pair = pairs[3:2];
            2'd2:    pick_pair = pairs[5:4];
            default: pick_pair = pairs[7:6];
        endcase
    endfunction

    function [3:0] pick_quad;
        input [1:0]  select;
        input [15:0] quads;
        case (select)
            2'd0:    pick_quad = quads[3:0];
            2'd1:    pick_quad = quads[7:4];
            2'd2:    pick_quad = quads[11:8];
            default: pick_quad = quads[15:12];
        endcase
    endfunction

    reg [15:0] any1;
    reg [31:0] index1;
    reg [3:0]  any2;
    reg [15:0] index2;

    always @(*) begin : tree
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            any1[i]          = |bits[4*i +: 4];
            index1[2*i +: 2] = first_of_four(bits[4*i +: 3]);
        end
        for (i = 0; i < 4; i = i + 1) begin
            any2[i]          = |any1[4*i +: 4];
            index2[4*i +: 4] = {first_of_four(any1[4*i +: 3]),
                                pick_pair(first_of_four(any1[4*i +: 3]), index1[8*i +: 8])};
        end
    end

    wire [1:0] pick = first_of_four(any2[2:0]);

    assign found = |any2;
    assign index = {pick, pick_quad(pick, index2)};

endmodule
