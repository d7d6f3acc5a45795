// Configuration shadows, live copies and status registers of one port.
module reg_port_config #(
    parameter integer CLASSES = 4
) (
    input  wire                  clk,
    input  wire                  reset,

    // REGISTER BUS, WORD OFFSETS IN THE PORT'S BLOCK
    input  wire                  write,
    input  wire [5:0]            write_word,
    input  wire [23:0]           write_data,
    input  wire [5:0]            read_word,
    output reg  [31:0]           read_data,

    // STATUS
    input  wire                  aligned,
    input  wire                  frozen,
    input  wire                  init_done,
    input  wire                  clock_alive,
    input  wire                  ecc_valid,
    input  wire [15:0]           ecc_sender,
    input  wire                  ecc_uncorrectable,

    // APPLY HANDSHAKE WITH THE EVENT MERGE
    output wire                  pending,
    input  wire                  apply,

    // LIVE CONFIGURATION
    output reg  [15:0]           cfg_default_credit,
    output reg  [23:0]           cfg_hole_timeout,
    output reg  [15:0]           cfg_age_period,
    output reg  [32:0]           cfg_age_magic,
    output reg  [5:0]            cfg_age_shift,
    output wire [16*CLASSES-1:0] cfg_meter_rate,
    output wire [24*CLASSES-1:0] cfg_meter_burst,
    output wire [CLASSES-1:0]    cfg_trim_enable,
    output wire [24*CLASSES-1:0] cfg_pool_size
);

    localparam [15:0] DEFAULT_CREDIT_RESET = 16'd4096;
    localparam [23:0] HOLE_TIMEOUT_RESET   = 24'd7500;
    localparam [15:0] AGE_PERIOD_RESET     = 16'd375;
    localparam [15:0] METER_RATE_RESET     = 16'd64;
    localparam [23:0] METER_BURST_RESET    = 24'd8192;
    localparam [23:0] POOL_SIZE_RESET      = 24'd16384;

    localparam integer AGE_K_RESET      = $clog2(AGE_PERIOD_RESET);
    localparam [64:0]  AGE_RECIPROCAL   = (65'd1 << (32 + AGE_K_RESET)) / {49'd0, AGE_PERIOD_RESET} + 65'd1;
    localparam [32:0]  AGE_MAGIC_RESET  = AGE_RECIPROCAL[32:0];
    localparam [5:0]   AGE_SHIFT_RESET  = 6'd32 + AGE_K_RESET[5:0];

    localparam [5:0] WORD_STATUS         = 6'h00;
    localparam [5:0] WORD_ECC_SENDER     = 6'h01;
    localparam [5:0] WORD_DEFAULT_CREDIT = 6'h02;
    localparam [5:0] WORD_HOLE_TIMEOUT   = 6'h03;
    localparam [5:0] WORD_AGE_PERIOD     = 6'h04;

    // An apply is taken in any cycle where the divider is idle, also with
    // nothing pending, where it changes nothing. While the divider runs an
    // apply is ignored, so that no half-computed reciprocal goes live, and
    // pending rises again once the reciprocal is ready.
    wire divider_busy;
    wire take = apply & ~divider_busy;

    // PORT-WIDE SHADOWS
    reg [15:0] shadow_default_credit;
    reg [23:0] shadow_hole_timeout;
    reg [15:0] shadow_age_period;

    wire age_write = write && write_word == WORD_AGE_PERIOD && write_data[15:0] != 16'd0;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            shadow_default_credit <= DEFAULT_CREDIT_RESET;
            shadow_hole_timeout   <= HOLE_TIMEOUT_RESET;
            shadow_age_period     <= AGE_PERIOD_RESET;
        end else begin
            if (write && write_word == WORD_DEFAULT_CREDIT)
                shadow_default_credit <= write_data[15:0];
            if (write && write_word == WORD_HOLE_TIMEOUT)
                shadow_hole_timeout <= write_data;
            if (age_write)
                shadow_age_period <= write_data[15:0];
        end
    end

    // AGE RECIPROCAL
    wire [32:0] shadow_age_magic;
    wire [5:0]  shadow_age_shift;

    reg_age_divider #(
        .RESET_PERIOD (AGE_PERIOD_RESET)
    ) u_divider (
        .clk    (clk),
        .reset  (reset),
        .start  (age_write),
        .period (write_data[15:0]),
        .busy   (divider_busy),
        .magic  (shadow_age_magic),
        .shift  (shadow_age_shift)
    );

    // PORT-WIDE LIVE COPIES
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            cfg_default_credit <= DEFAULT_CREDIT_RESET;
            cfg_hole_timeout   <= HOLE_TIMEOUT_RESET;
            cfg_age_period     <= AGE_PERIOD_RESET;
            cfg_age_magic      <= AGE_MAGIC_RESET;
            cfg_age_shift      <= AGE_SHIFT_RESET;
        end else if (take) begin
            cfg_default_credit <= shadow_default_credit;
            cfg_hole_timeout   <= shadow_hole_timeout;
            cfg_age_period     <= shadow_age_period;
            cfg_age_magic      <= shadow_age_magic;
            cfg_age_shift      <= shadow_age_shift;
        end
    end

    // CLASS REGISTERS
    wire [CLASSES-1:0]    class_differs;
    wire [32*CLASSES-1:0] class_read;

    genvar c;
    generate
        for (c = 0; c < CLASSES; c = c + 1) begin : g_class
            localparam integer GROUP = 4 + c;

            reg [15:0] shadow_rate;
            reg [23:0] shadow_burst;
            reg        shadow_trim;
            reg [23:0] shadow_pool;
            reg [15:0] live_rate;
            reg [23:0] live_burst;
            reg        live_trim;
            reg [23:0] live_pool;

            wire class_write = write && write_word[5:2] == GROUP[3:0];

            always @(posedge clk or posedge reset) begin
                if (reset) begin
                    shadow_rate  <= METER_RATE_RESET;
                    shadow_burst <= METER_BURST_RESET;
                    shadow_trim  <= 1'b1;
                    shadow_pool  <= POOL_SIZE_RESET;
                end else if (class_write) begin
                    case (write_word[1:0])
                        2'd0:    shadow_rate  <= write_data[15:0];
                        2'd1:    shadow_burst <= write_data;
                        2'd2:    shadow_trim  <= write_data[0];
                        default: shadow_pool  <= write_data;
                    endcase
                end
            end

            always @(posedge clk or posedge reset) begin
                if (reset) begin
                    live_rate  <= METER_RATE_RESET;
                    live_burst <= METER_BURST_RESET;
                    live_trim  <= 1'b1;
                    live_pool  <= POOL_SIZE_RESET;
                end else if (take) begin
                    live_rate  <= shadow_rate;
                    live_burst <= shadow_burst;
                    live_trim  <= shadow_trim;
                    live_pool  <= shadow_pool;
                end
            end

            assign class_differs[c] = {shadow_rate, shadow_burst, shadow_trim, shadow_pool} !=
                                      {live_rate, live_burst, live_trim, live_pool};

            assign class_read[32*c +: 32] = read_word[1:0] == 2'd0 ? {16'd0, shadow_rate} :
                                            read_word[1:0] == 2'd1 ? {8'd0, shadow_burst} :
                                            read_word[1:0] == 2'd2 ? {31'd0, shadow_trim} :
                                                                     {8'd0, shadow_pool};

            assign cfg_meter_rate[16*c +: 16]  = live_rate;
            assign cfg_meter_burst[24*c +: 24] = live_burst;
            assign cfg_trim_enable[c]          = live_trim;
            assign cfg_pool_size[24*c +: 24]   = live_pool;
        end
    endgenerate

    // PENDING
    // The comparison is registered, so it is one cycle stale after a write or
    // an apply and is masked in that cycle. Pending stays low while the
    // divider runs.
    reg differs;
    reg write_last;
    reg take_last;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            differs    <= 1'b0;
            write_last <= 1'b0;
            take_last  <= 1'b0;
        end else begin
            differs    <= shadow_default_credit != cfg_default_credit ||
                          shadow_hole_timeout != cfg_hole_timeout ||
                          shadow_age_period != cfg_age_period ||
                          class_differs != {CLASSES{1'b0}};
            write_last <= write;
            take_last  <= take;
        end
    end

    assign pending = differs & ~write_last & ~take_last & ~divider_busy;

    // LAST UNCORRECTABLE ECC SENDER
    // A new error in the cycle of a clearing write wins, so no error is lost.
    reg        ecc_held;
    reg [15:0] ecc_held_sender;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            ecc_held        <= 1'b0;
            ecc_held_sender <= 16'd0;
        end else if (ecc_valid && ecc_uncorrectable) begin
            ecc_held        <= 1'b1;
            ecc_held_sender <= ecc_sender;
        end else if (write && write_word == WORD_ECC_SENDER) begin
            ecc_held <= 1'b0;
        end
    end

    // READ MULTIPLEXER
    integer g;

    always @* begin
        case (read_word)
            WORD_STATUS:         read_data = {27'd0, pending, clock_alive, init_done, frozen, aligned};
            WORD_ECC_SENDER:     read_data = {ecc_held, 15'd0, ecc_held_sender};
            WORD_DEFAULT_CREDIT: read_data = {16'd0, shadow_default_credit};
            WORD_HOLE_TIMEOUT:   read_data = {8'd0, shadow_hole_timeout};
            WORD_AGE_PERIOD:     read_data = {16'd0, shadow_age_period};
            default:             read_data = 32'd0;
        endcase
        for (g = 0; g < CLASSES; g = g + 1)
            if (read_word[5:2] == g[3:0] + 4'd4)
                read_data = class_read[32*g +: 32];
    end

endmodule
