// Bit per sender for 65,536 senders, one bit on port A and 64 senders on port B.
module sched_bitmap (
    input  wire        clk,

    input  wire        a_access,            // port A reads, and may write, in this cycle
    input  wire        a_write,
    input  wire [15:0] a_sender,
    input  wire        a_data,
    output wire        a_bit,               // bit of a_sender in the cycle before, zero after a cycle with no access

    input  wire [3:0]  b_write,             // per lane
    input  wire [9:0]  b_word,
    input  wire [63:0] b_data,              // bit i is sender 64 * b_word + i
    output wire [63:0] b_read
);

    // Lane k holds the senders whose two low bits are k, so a word of 64
    // senders is 16 bits of each lane and is read in one cycle. Each lane is
    // one DP16KD, 16K x 1 on port A and 1K x 16 on port B. The lanes that
    // port A does not address have their read register reset, so the bit is
    // the OR of the lanes and needs no multiplexer behind the RAM. A write
    // counts only with a_access, so the reset is never asserted in a lane's
    // write cycle, which the DP16KD requires.
    // A read of a word that the other port writes in the same cycle is never
    // used.
    wire [3:0] lane_read;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            (* no_rw_check *)
            reg        memory [0:16383];
            reg        a_q;
            reg [15:0] b_q;

            wire addressed = a_access && a_sender[1:0] == k;

            always @(posedge clk) begin
                if (a_write && addressed)
                    memory[a_sender[15:2]] <= a_data;
                if (!addressed)
                    a_q <= 1'b0;
                else
                    a_q <= memory[a_sender[15:2]];
            end

            always @(posedge clk) begin : word_port
                integer j;
                for (j = 0; j < 16; j = j + 1) begin
                    if (b_write[k])
                        memory[{b_word, j[3:0]}] <= b_data[4*j + k];
                    b_q[j] <= memory[{b_word, j[3:0]}];
                end
            end

            assign lane_read[k] = a_q;

            genvar j;
            for (j = 0; j < 16; j = j + 1) begin : bits
                assign b_read[4*j + k] = b_q[j];
            end
        end
    endgenerate

    assign a_bit = |lane_read;

endmodule
