// Token buckets of one port's traffic classes, refilled at the stamp of the next arrival.
module class_meter #(
    parameter CLASSES = 4                      // 2, 4 or 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [16*CLASSES-1:0] cfg_meter_rate,
    input  wire [24*CLASSES-1:0] cfg_meter_burst,

    // ENGINE SOURCE STAGE
    input  wire [2:0]            meter_class,
    input  wire [31:0]           meter_stamp,
    output wire [31:0]           meter_tokens,
    output wire                  meter_current,

    // ENGINE LEDGER STAGE
    input  wire                  meter_commit,
    input  wire [2:0]            meter_commit_class,
    input  wire [31:0]           meter_commit_stamp,
    input  wire [31:0]           meter_commit_tokens,
    input  wire                  meter_restore,
    input  wire [2:0]            meter_restore_class,
    input  wire [15:0]           meter_restore_bytes
);

    localparam INDEX_BITS = $clog2(CLASSES);

    // Class bits above the table index alias lower classes.
    generate
        if (INDEX_BITS < 3) begin : spare_class_bits
            wire unused = &{1'b0, meter_class[2:INDEX_BITS], meter_commit_class[2:INDEX_BITS],
                            meter_restore_class[2:INDEX_BITS]};
        end
    endgenerate

    // RESET STATE
    // Until its first commit or restore a class reads as the burst of the
    // reset cycle with stamp 0, whatever its table entries hold. A commit or
    // restore while reset is high still writes the table, but the flag that
    // the reset sets hides it.
    reg [CLASSES-1:0]    untouched;
    reg [24*CLASSES-1:0] reset_burst;

    wire [INDEX_BITS-1:0] shown         = meter_class[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] commit_index  = meter_commit_class[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] restore_index = meter_restore_class[INDEX_BITS-1:0];

    always @(posedge clk) begin
        if (reset) begin
            untouched   <= {CLASSES{1'b1}};
            reset_burst <= cfg_meter_burst;
        end else begin
            if (meter_commit)
                untouched[commit_index] <= 1'b0;
            else if (meter_restore)
                untouched[restore_index] <= 1'b0;
        end
    end

    wire shown_untouched   = untouched[shown];
    wire restore_untouched = untouched[restore_index];

    // CLASS SELECT
    wire [15:0] rate  = cfg_meter_rate[16*shown +: 16];
    wire [23:0] burst = cfg_meter_burst[24*shown +: 24];

    // CLASS TABLE
    (* ram_style = "distributed" *) reg [31:0] token_table [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [31:0] stamp_table [0:CLASSES-1];

    wire [31:0] tokens_read  = shown_untouched ? {reset_burst[24*shown +: 24], 8'd0} : token_table[shown];
    wire [31:0] last_read    = shown_untouched ? 32'd0 : stamp_table[shown];
    wire [31:0] restore_read = restore_untouched ? {reset_burst[24*restore_index +: 24], 8'd0}
                                                 : token_table[restore_index];
    wire [31:0] restored     = restore_read + {8'd0, meter_restore_bytes, 8'd0};

    // The first restore of a class also writes its stamp, because the stamp
    // entry is read from then on.
    wire                  write_tokens = meter_commit || meter_restore;
    wire                  write_stamp  = meter_commit || (meter_restore && restore_untouched);
    wire [INDEX_BITS-1:0] write_index  = meter_commit ? commit_index : restore_index;
    wire [31:0]           write_value  = meter_commit ? meter_commit_tokens : restored;
    wire [31:0]           write_last   = meter_commit ? meter_commit_stamp : 32'd0;

    always @(posedge clk) begin
        if (write_tokens)
            token_table[write_index] <= write_value;
        if (write_stamp)
            stamp_table[write_index] <= write_last;
    end

    // STAGE 1: READ, BYPASS, ELAPSED TIME
    // A commit or restore of the shown class in this cycle is taken into the
    // read, so the refill is current two cycles after it.
    wire        commit_hit  = meter_commit && commit_index == shown;
    wire        restore_hit = meter_restore && restore_index == shown;
    wire [31:0] tokens_now  = commit_hit ? meter_commit_tokens : restore_hit ? restored : tokens_read;
    wire [31:0] last_now    = commit_hit ? meter_commit_stamp : last_read;
    wire [31:0] elapsed     = meter_stamp - last_now;

    reg                  s1_valid;
    reg [INDEX_BITS-1:0] s1_class;
    reg [31:0]           s1_stamp;
    reg [15:0]           s1_rate;
    reg [23:0]           s1_burst;
    reg [31:0]           s1_tokens;
    reg [17:0]           s1_elapsed;
    reg                  s1_clip;                  // elapsed at least 2^18 cycles

    always @(posedge clk) begin
        s1_class   <= shown;
        s1_stamp   <= meter_stamp;
        s1_rate    <= rate;
        s1_burst   <= burst;
        s1_tokens  <= tokens_now;
        s1_elapsed <= elapsed[17:0];
        s1_clip    <= |elapsed[31:18];
    end

    // STAGE 2: REFILL
    // The deficit is signed, because a lowered burst leaves the bucket above
    // its new cap until this refill clips it. The clip and a negative deficit
    // zero the room before the product arrives, so the compare carry is the
    // whole fill decision and no gate follows it.
    wire [32:0] cap     = {1'b0, s1_burst, 8'd0};
    wire [32:0] deficit = cap - {1'b0, s1_tokens};
    wire [31:0] room    = s1_clip || deficit[32] ? 32'd0 : deficit[31:0];
    wire [33:0] gain    = s1_rate * s1_elapsed;
    wire        full    = gain >= {2'b00, room};

    reg [31:0] s2_tokens;

    always @(posedge clk)
        s2_tokens <= full ? cap[31:0] : s1_tokens + gain[31:0];

    assign meter_tokens = s2_tokens;

    // CURRENT FLAG
    // The inputs must have held for two cycles and no write may have reached
    // the class after stage 1 read it.
    wire shown_same = shown == s1_class && meter_stamp == s1_stamp && rate == s1_rate && burst == s1_burst;

    reg s2_valid;
    reg held;

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            held    <= 1'b0;
        end else begin
            s1_valid <= 1'b1;
            s2_valid <= s1_valid && !(write_tokens && write_index == s1_class);
            held    <= shown_same;
        end
    end

    assign meter_current = s2_valid && held && shown_same;

endmodule
