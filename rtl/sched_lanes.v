// Field of WIDTH bits per sender for 65,536 senders, on one read-write port.
module sched_lanes #(
    parameter WIDTH = 2
) (
    input  wire             clk,
    input  wire             access,             // reads, and may write, in this cycle
    input  wire             write,
    input  wire [15:0]      sender,
    input  wire [WIDTH-1:0] data,
    output wire [WIDTH-1:0] field               // field of sender in the cycle before, zero after a cycle with no access
);

    // Four lanes by the two low sender bits, each 16K deep. As in the
    // bitmaps, the lanes not addressed reset their read register, so the
    // field is the OR of the lanes, and a write counts only with access.
    wire [WIDTH-1:0] lane_read [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            (* no_rw_check *)
            reg [WIDTH-1:0] memory [0:16383];
            reg [WIDTH-1:0] q;

            wire addressed = access && sender[1:0] == k;

            always @(posedge clk) begin
                if (write && addressed)
                    memory[sender[15:2]] <= data;
                if (!addressed)
                    q <= {WIDTH{1'b0}};
                else
                    q <= memory[sender[15:2]];
            end

            assign lane_read[k] = q;
        end
    endgenerate

    assign field = lane_read[0] | lane_read[1] | lane_read[2] | lane_read[3];

endmodule
