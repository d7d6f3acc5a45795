// Index of the lowest set bit of a 64-bit word, by a tree of pairs.
module sched_first (
    input  wire [63:0] bits,
    output wire        found,
    output wire [5:0]  index
);

    reg [31:0] any1;
    reg [31:0] index1;
    reg [15:0] any2;
    reg [31:0] index2;
    reg [7:0]  any3;
    reg [23:0] index3;
    reg [3:0]  any4;
    reg [15:0] index4;
    reg [1:0]  any5;
    reg [9:0]  index5;

    always @(*) begin : tree
        integer i;
        for (i = 0; i < 32; i = i + 1) begin
            any1[i]   = bits[2*i] | bits[2*i+1];
            index1[i] = !bits[2*i];
        end
        for (i = 0; i < 16; i = i + 1) begin
            any2[i]         = any1[2*i] | any1[2*i+1];
            index2[2*i +: 2] = any1[2*i] ? {1'b0, index1[2*i]} : {1'b1, index1[2*i+1]};
        end
        for (i = 0; i < 8; i = i + 1) begin
            any3[i]          = any2[2*i] | any2[2*i+1];
            index3[3*i +: 3] = any2[2*i] ? {1'b0, index2[4*i +: 2]} : {1'b1, index2[4*i+2 +: 2]};
        end
        for (i = 0; i < 4; i = i + 1) begin
            any4[i]          = any3[2*i] | any3[2*i+1];
            index4[4*i +: 4] = any3[2*i] ? {1'b0, index3[6*i +: 3]} : {1'b1, index3[6*i+3 +: 3]};
        end
        for (i = 0; i < 2; i = i + 1) begin
            any5[i]          = any4[2*i] | any4[2*i+1];
            index5[5*i +: 5] = any4[2*i] ? {1'b0, index4[8*i +: 4]} : {1'b1, index4[8*i+4 +: 4]};
        end
    end

    assign found = any5[0] | any5[1];
    assign index = any5[0] ? {1'b0, index5[4:0]} : {1'b1, index5[9:5]};

endmodule
