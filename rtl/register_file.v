// Register map behind the QSPI port: identity, port configuration and status, counters.
module register_file #(
    parameter integer CLASSES         = 4,
    parameter integer COUNTER_LATENCY = 4      // counter_read to counter_data_valid, at most
) (
    input  wire                  clk,
    input  wire                  reset,

    // REGISTER BUS, READ DATA COUNTER_LATENCY + 3 CYCLES AFTER reg_read
    input  wire                  reg_write,
    input  wire                  reg_read,
    input  wire [15:0]           reg_address,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]           reg_wdata,    // no register is wider than 24 bits
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0]           reg_rdata,

    // COUNTER BLOCK
    output reg                   counter_read,
    output reg  [7:0]            counter_address,
    input  wire [63:0]           counter_data,
    input  wire                  counter_data_valid,
    output reg                   counter_clear,
    output reg  [7:0]            counter_clear_address,

    // STATUS
    input  wire                  init_done,
    input  wire                  porta_aligned,
    input  wire                  porta_frozen,
    input  wire                  porta_clock_alive,
    input  wire                  porta_ecc_valid,
    input  wire [15:0]           porta_ecc_sender,
    input  wire                  porta_ecc_uncorrectable,
    input  wire                  portb_aligned,
    input  wire                  portb_frozen,
    input  wire                  portb_clock_alive,
    input  wire                  portb_ecc_valid,
    input  wire [15:0]           portb_ecc_sender,
    input  wire                  portb_ecc_uncorrectable,

    // APPLY HANDSHAKE, BIT 0 PORT A
    output wire [1:0]            cfg_pending,
    input  wire [1:0]            cfg_apply,

    // LIVE CONFIGURATION
    output wire [15:0]           porta_cfg_default_credit,
    output wire [23:0]           porta_cfg_hole_timeout,
    output wire [15:0]           porta_cfg_age_period,
    output wire [32:0]           porta_cfg_age_magic,
    output wire [5:0]            porta_cfg_age_shift,
    output wire [16*CLASSES-1:0] porta_cfg_meter_rate,
    output wire [24*CLASSES-1:0] porta_cfg_meter_burst,
    output wire [CLASSES-1:0]    porta_cfg_trim_enable,
    output wire [24*CLASSES-1:0] porta_cfg_pool_size,
    output wire [15:0]           portb_cfg_default_credit,
    output wire [23:0]           portb_cfg_hole_timeout,
    output wire [15:0]           portb_cfg_age_period,
    output wire [32:0]           portb_cfg_age_magic,
    output wire [5:0]            portb_cfg_age_shift,
    output wire [16*CLASSES-1:0] portb_cfg_meter_rate,
    output wire [24*CLASSES-1:0] portb_cfg_meter_burst,
    output wire [CLASSES-1:0]    portb_cfg_trim_enable,
    output wire [24*CLASSES-1:0] portb_cfg_pool_size,

    // DOMAIN RESETS
    output reg  [2:0]            control               // restart transmit A, B; hold release bus
);

    localparam [31:0] ID = 32'h5249_4F31;

    // ADDRESS DECODE
    // Port A's block is at 0x0100, port B's at 0x0200, and counter a at
    // 0x0400 + 8a, low word first.
    wire       bus_low_page  = reg_address[15:12] == 4'd0 && reg_address[1:0] == 2'd0;
    wire       bus_id        = reg_address == 16'h0000;
    wire       bus_control   = reg_address == 16'h0004;
    wire       bus_porta     = bus_low_page && reg_address[11:8] == 4'h1;
    wire       bus_portb     = bus_low_page && reg_address[11:8] == 4'h2;
    wire       bus_counter   = bus_low_page && (reg_address[11:10] == 2'b01 || reg_address[11:10] == 2'b10);
    wire [7:0] bus_counter_index = {~reg_address[10], reg_address[9:3]};
    wire       bus_high_word = reg_address[2];

    // CONTROL
    always @(posedge clk or posedge reset) begin
        if (reset)
            control <= 3'd0;
        else if (reg_write && bus_control)
            control <= reg_wdata[2:0];
    end

    // PORTS
    reg  [5:0]  read_word;
    wire [31:0] porta_read_data;
    wire [31:0] portb_read_data;

    reg_port_config #(
        .CLASSES (CLASSES)
    ) u_porta (
        .clk                (clk),
        .reset              (reset),
        .write              (reg_write & bus_porta),
        .write_word         (reg_address[7:2]),
        .write_data         (reg_wdata[23:0]),
        .read_word          (read_word),
        .read_data          (porta_read_data),
        .aligned            (porta_aligned),
        .frozen             (porta_frozen),
        .init_done          (init_done),
        .clock_alive        (porta_clock_alive),
        .ecc_valid          (porta_ecc_valid),
        .ecc_sender         (porta_ecc_sender),
        .ecc_uncorrectable  (porta_ecc_uncorrectable),
        .pending            (cfg_pending[0]),
        .apply              (cfg_apply[0]),
        .cfg_default_credit (porta_cfg_default_credit),
        .cfg_hole_timeout   (porta_cfg_hole_timeout),
        .cfg_age_period     (porta_cfg_age_period),
        .cfg_age_magic      (porta_cfg_age_magic),
        .cfg_age_shift      (porta_cfg_age_shift),
        .cfg_meter_rate     (porta_cfg_meter_rate),
        .cfg_meter_burst    (porta_cfg_meter_burst),
        .cfg_trim_enable    (porta_cfg_trim_enable),
        .cfg_pool_size      (porta_cfg_pool_size)
    );

    reg_port_config #(
        .CLASSES (CLASSES)
    ) u_portb (
        .clk                (clk),
        .reset              (reset),
        .write              (reg_write & bus_portb),
        .write_word         (reg_address[7:2]),
        .write_data         (reg_wdata[23:0]),
        .read_word          (read_word),
        .read_data          (portb_read_data),
        .aligned            (portb_aligned),
        .frozen             (portb_frozen),
        .init_done          (init_done),
        .clock_alive        (portb_clock_alive),
        .ecc_valid          (portb_ecc_valid),
        .ecc_sender         (portb_ecc_sender),
        .ecc_uncorrectable  (portb_ecc_uncorrectable),
        .pending            (cfg_pending[1]),
        .apply              (cfg_apply[1]),
        .cfg_default_credit (portb_cfg_default_credit),
        .cfg_hole_timeout   (portb_cfg_hole_timeout),
        .cfg_age_period     (portb_cfg_age_period),
        .cfg_age_magic      (portb_cfg_age_magic),
        .cfg_age_shift      (portb_cfg_age_shift),
        .cfg_meter_rate     (portb_cfg_meter_rate),
        .cfg_meter_burst    (portb_cfg_meter_burst),
        .cfg_trim_enable    (portb_cfg_trim_enable),
        .cfg_pool_size      (portb_cfg_pool_size)
    );

    // READ PIPELINE
    // One read is in flight at a time. Local registers are read in the cycle
    // after the request, counters when counter_data_valid comes, and the
    // answer leaves from a register COUNTER_LATENCY + 3 cycles after the
    // request.
    localparam integer LAST_STAGE = COUNTER_LATENCY + 1;

    reg [LAST_STAGE:0] read_stage;
    reg                read_id;
    reg                read_control;
    reg                read_porta;
    reg                read_portb;
    reg                read_counter;
    reg                read_high_word;
    reg [7:0]          read_counter_index;
    reg [31:0]         local_data;
    reg [63:0]         counter_word;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_stage         <= {(LAST_STAGE + 1){1'b0}};
            read_id            <= 1'b0;
            read_control       <= 1'b0;
            read_porta         <= 1'b0;
            read_portb         <= 1'b0;
            read_counter       <= 1'b0;
            read_high_word     <= 1'b0;
            read_counter_index <= 8'd0;
            read_word          <= 6'd0;
            counter_read       <= 1'b0;
            counter_address    <= 8'd0;
        end else begin
            read_stage   <= {read_stage[LAST_STAGE-1:0], reg_read};
            counter_read <= reg_read & bus_counter;
            if (reg_read) begin
                read_id            <= bus_id;
                read_control       <= bus_control;
                read_porta         <= bus_porta;
                read_portb         <= bus_portb;
                read_counter       <= bus_counter;
                read_high_word     <= bus_high_word;
                read_counter_index <= bus_counter_index;
                read_word          <= reg_address[7:2];
                counter_address    <= bus_counter_index;
            end
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            local_data   <= 32'd0;
            counter_word <= 64'd0;
        end else begin
            if (read_stage[0])
                local_data <= read_id      ? ID :
                              read_control ? {29'd0, control} :
                              read_porta ? porta_read_data :
                              read_portb ? portb_read_data : 32'd0;
            if (counter_data_valid)
                counter_word <= counter_data;
        end
    end

    // HIGH WORD LATCH
    // Reading a counter's low word keeps its high word, and a later read of
    // the same counter's high word returns the kept word, so a low-then-high
    // pair is one 64-bit value. Any other high-word read returns the
    // counter's present high word.
    reg        latch_valid;
    reg [7:0]  latch_index;
    reg [31:0] latch_high;

    wire answer       = read_stage[LAST_STAGE];
    wire latch_hit    = latch_valid && latch_index == read_counter_index;
    wire clear_write  = reg_write && bus_counter && !bus_high_word;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            reg_rdata   <= 32'd0;
            latch_valid <= 1'b0;
            latch_index <= 8'd0;
            latch_high  <= 32'd0;
        end else begin
            if (answer) begin
                if (!read_counter)
                    reg_rdata <= local_data;
                else if (!read_high_word)
                    reg_rdata <= counter_word[31:0];
                else if (latch_hit)
                    reg_rdata <= latch_high;
                else
                    reg_rdata <= counter_word[63:32];
            end

            if (answer && read_counter && !read_high_word) begin
                latch_valid <= 1'b1;
                latch_index <= read_counter_index;
                latch_high  <= counter_word[63:32];
            end else if (clear_write && bus_counter_index == latch_index) begin
                latch_valid <= 1'b0;
            end
        end
    end

    // COUNTER CLEAR
    // A write of any value to a counter's low word clears the counter. A
    // write to the high word is ignored.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            counter_clear         <= 1'b0;
            counter_clear_address <= 8'd0;
        end else begin
            counter_clear <= clear_write;
            if (clear_write)
                counter_clear_address <= bus_counter_index;
        end
    end

endmodule
