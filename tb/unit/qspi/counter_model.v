`timescale 1ns / 1ps
// Behavioural counter block: fixed patterns, one fast counter, reads after a fixed delay.
module counter_model #(
    parameter integer DELAY = 4,                     // counter_read to counter_data_valid
    parameter integer FAST  = 3,                     // counter that advances every cycle
    parameter [63:0]  STEP  = 64'd67108859           // its step, odd
) (
    input  wire        clk,
    input  wire        counter_read,
    input  wire [7:0]  counter_address,
    output wire [63:0] counter_data,
    output wire        counter_data_valid,
    input  wire        counter_clear,
    input  wire [7:0]  counter_clear_address
);

    reg [63:0] value [0:255];
    reg [63:0] fast_steps;                           // value[FAST] is STEP times this
    integer    clears;
    integer    reads;
    integer    i;

    function [63:0] pattern;
        input integer index;
        begin
            pattern = {16'hC0DE, 8'h00, index[7:0], 32'h0100_0001 * index + 32'h1234_5678};
        end
    endfunction

    initial begin
        for (i = 0; i < 256; i = i + 1)
            value[i] = pattern(i);
        value[FAST] = 64'd0;
        fast_steps  = 64'd0;
        clears      = 0;
        reads       = 0;
    end

    // UPDATE AND CLEAR
    // A clear in the same cycle as the fast counter's step wins.
    always @(posedge clk) begin
        value[FAST] <= value[FAST] + STEP;
        fast_steps  <= fast_steps + 64'd1;
        if (counter_clear) begin
            value[counter_clear_address] <= 64'd0;
            clears = clears + 1;
            if (counter_clear_address == FAST)
                fast_steps <= 64'd0;
        end
    end

    // READ
    reg [DELAY-1:0] valid_pipe;
    reg [63:0]      data_pipe [0:DELAY-1];
    integer         s;

    initial valid_pipe = {DELAY{1'b0}};

    always @(posedge clk) begin
        valid_pipe   <= {valid_pipe, counter_read};
        data_pipe[0] <= value[counter_address];
        for (s = 1; s < DELAY; s = s + 1)
            data_pipe[s] <= data_pipe[s - 1];
        if (counter_read)
            reads = reads + 1;
    end

    assign counter_data_valid = valid_pipe[DELAY-1];
    assign counter_data       = counter_data_valid ? data_pipe[DELAY-1] : 64'hx;

endmodule
