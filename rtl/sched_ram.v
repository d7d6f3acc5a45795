// Block RAM with two read-write ports and registered read data.
module sched_ram #(
    parameter WIDTH = 64,
    parameter DEPTH_LOG2 = 10
) (
    input  wire                  clk,

    input  wire                  a_write,
    input  wire [DEPTH_LOG2-1:0] a_address,
    input  wire [WIDTH-1:0]      a_data,
    output reg  [WIDTH-1:0]      a_read,

    input  wire                  b_write,
    input  wire [DEPTH_LOG2-1:0] b_address,
    input  wire [WIDTH-1:0]      b_data,
    output reg  [WIDTH-1:0]      b_read
);

    // The scheduler never uses a read of a word that either port writes in
    // the same cycle, so collisions may return either value.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];

    always @(posedge clk) begin
        if (a_write)
            memory[a_address] <= a_data;
        a_read <= memory[a_address];
    end

    always @(posedge clk) begin
        if (b_write)
            memory[b_address] <= b_data;
        b_read <= memory[b_address];
    end

endmodule
