// Age tick reciprocal for a written age_period, one quotient bit per cycle.
module reg_age_divider #(
    parameter [15:0] RESET_PERIOD = 16'd375
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire [15:0] period,           // 1 to 65,535
    output reg         busy,
    output reg  [32:0] magic,
    output reg  [5:0]  shift
);

    localparam integer RESET_K = $clog2(RESET_PERIOD);
    localparam [64:0]  RESET_RECIPROCAL = (65'd1 << (32 + RESET_K)) / {49'd0, RESET_PERIOD} + 65'd1;
    localparam [32:0]  RESET_MAGIC = RESET_RECIPROCAL[32:0];
    localparam [5:0]   RESET_SHIFT = 6'd32 + RESET_K[5:0];

    // K = CEIL(LOG2(PERIOD))
    wire [15:0] period_less_one = period - 16'd1;
    reg  [4:0]  k;
    integer     i;

    always @* begin
        k = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            if (period_less_one[i])
                k = i[4:0] + 5'd1;
    end

    // LONG DIVISION OF 2^(32 + K)
    // The dividend's bits above bit 32 reduce to a starting remainder of 2^k,
    // which is at least the divisor, so 33 steps give the whole quotient.
    reg [15:0] divisor;
    reg [16:0] remainder;
    reg [32:0] quotient;
    reg [5:0]  steps_left;
    reg [5:0]  shift_next;

    wire        subtract   = remainder >= {1'b0, divisor};
    wire [15:0] difference = remainder[15:0] - divisor;     // modulo 2^16, the result is below the divisor

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            busy       <= 1'b0;
            magic      <= RESET_MAGIC;
            shift      <= RESET_SHIFT;
            divisor    <= RESET_PERIOD;
            remainder  <= 17'd0;
            quotient   <= 33'd0;
            steps_left <= 6'd0;
            shift_next <= RESET_SHIFT;
        end else if (start) begin
            busy       <= 1'b1;
            divisor    <= period;
            remainder  <= 17'd1 << k;
            quotient   <= 33'd0;
            steps_left <= 6'd33;
            shift_next <= 6'd32 + {1'b0, k};
        end else if (busy) begin
            if (steps_left != 6'd0) begin
                quotient   <= {quotient[31:0], subtract};
                remainder  <= {subtract ? difference : remainder[15:0], 1'b0};
                steps_left <= steps_left - 6'd1;
            end else begin
                busy  <= 1'b0;
                magic <= quotient + 33'd1;
                shift <= shift_next;
            end
        end
    end

endmodule
