// Expiry, window, epoch, credit and meter rules of one arrival, after its tests in tst.
module ledger_rules (
    input  wire [63:0] ledger,          // before hole expiry
    input  wire [63:0] window,
    input  wire        gap,             // window holds a hole
    input  wire        expired,         // and the hole has expired at the stamp
    input  wire [5:0]  highest,         // highest set bit of the window
    input  wire [6:0]  run,             // delivered numbers from next_seq on, next_seq counted
    input  wire [31:0] hole_stamp,
    input  wire        cached,          // clear on the all-holes path
    input  wire [2:0]  op_class,
    input  wire [3:0]  op_epoch,
    input  wire [15:0] op_seq,
    input  wire [12:0] op_length,
    input  wire        op_remaining,    // bytes remain after this packet
    input  wire [31:0] stamp,
    input  wire [2:0]  age_tick,        // age tick of the arrival's stamp
    input  wire [15:0] default_credit,
    input  wire        trim_enable,
    input  wire [31:0] meter_tokens,    // class bucket refilled to the stamp, 1/256 byte
    input  wire [5:0]  offset,          // low bits of the window offset, from the tests in tst
    input  wire        in_order,
    input  wire        near,
    input  wire        beyond,
    input  wire        duplicate,
    input  wire        use_cur,
    input  wire        use_prev,
    input  wire [15:0] credit,
    input  wire        fits,
    input  wire        room,

    output reg  [63:0] ledger_next,
    output reg  [63:0] window_next,
    output reg  [31:0] hole_next,
    output reg         gap_next,
    output reg  [5:0]  highest_next,
    output reg  [1:0]  fate_code,
    output reg  [3:0]  fate_reason,
    output wire        protocol_error,
    output wire        judged,          // not dropped by the window step
    output wire        meter_check,
    output wire        metered,
    output wire [12:0] unsolicited,
    output wire [31:0] meter_left,
    output wire        request,
    output wire        withdraw,
    output wire        unwindowed,
    output wire        changed
);

    localparam [1:0] FATE_FORWARD = 2'd0;
    localparam [1:0] FATE_TRIM    = 2'd1;
    localparam [1:0] FATE_DROP    = 2'd2;

    localparam [3:0] REASON_CREDIT = 4'd0;
    localparam [3:0] REASON_METER  = 4'd1;
    localparam [3:0] REASON_OVER   = 4'd2;
    localparam [3:0] REASON_DUP    = 4'd3;
    localparam [3:0] REASON_WINDOW = 4'd4;

    // Candidates for every case of the earlier steps (expired or not,
    // resynchronized or not) are made from the inputs directly and picked at
    // the end.

    // EXPIRY AND RESYNCHRONIZATION
    wire        unsync      = ledger[3];
    wire [15:0] next_seq    = ledger[27:12];
    wire [15:0] seq_expired = next_seq + {10'd0, highest} + 16'd1;
    wire [15:0] seq_synced  = unsync ? op_seq : expired ? seq_expired : next_seq;
    wire [63:0] window_kept = expired ? 64'd0 : window;
    wire        gap_kept    = gap && !expired;
    wire        seen        = !unsync && ledger[4];
    wire        use_any     = use_cur || use_prev;

    reg  [63:0] synced;

    always @(*) begin
        synced = ledger;
        synced[27:12] = seq_synced;
        if (unsync) begin
            synced[11:8]  = op_epoch;
            synced[43:28] = default_credit;
            synced[59:44] = default_credit;
            synced[4]     = 1'b0;
            synced[3]     = 1'b0;
        end
    end

    // WINDOW STEP
    assign judged = !duplicate && !beyond;

    // CREDIT AND METER
    wire [15:0] remaining = credit - {3'd0, op_length};
    wire        forward   = !beyond && (fits || room);

    // Past the credit test the credit is below the length, so the
    // unsolicited bytes fit the 13 bits of the length.
    assign unsolicited    = op_length - credit[12:0];
    assign meter_check    = judged && !fits;
    assign metered        = meter_check && room;
    assign meter_left     = metered ? meter_tokens - {11'd0, unsolicited, 8'd0} : meter_tokens;
    assign protocol_error = judged && !use_any;

    // WINDOW UPDATE CANDIDATES
    // An expired window is empty, so its run is next_seq alone.
    wire [6:0]  advance = expired ? (unsync ? 7'd1 : {1'b0, highest} + 7'd2) : run;
    wire [15:0] base    = unsync ? op_seq : next_seq;
    wire [15:0] seq_run = base + {9'd0, advance};
    wire [63:0] arrived = window_kept | 64'd1;
    wire [63:0] shifted = run[6] ? 64'd0 : arrived >> run[5:0];
    wire        remains = gap_kept && {1'b0, highest} > run;
    wire [63:0] marked  = window_kept | (64'd1 << offset);

    // The highest set bit follows without a scan: a shift moves it down by
    // the run, and a mark raises it to the new bit.
    wire [5:0]  highest_kept    = gap_kept ? highest : 6'd0;
    wire [5:0]  highest_shifted = highest - run[5:0];
    wire [5:0]  highest_marked  = gap_kept && highest > offset ? highest : offset;

    // DEMAND
    wire deliver = forward && near;
    wire taken   = !op_remaining && use_cur;

    assign request    = judged && op_remaining;
    assign withdraw   = judged && taken;
    assign unwindowed = !duplicate && deliver && !cached;

    // RESULT OF A PACKET THAT IS NO DUPLICATE
    reg [63:0] ledger_judged;
    reg [63:0] window_judged;
    reg [31:0] hole_judged;
    reg        gap_judged;
    reg [5:0]  highest_judged;

    always @(*) begin
        ledger_judged = synced;
        window_judged = window_kept;
        hole_judged   = hole_stamp;
        gap_judged    = gap_kept;
        highest_judged = highest_kept;
        if (!beyond) begin
            if (use_cur && !seen) begin
                ledger_judged[4]   = 1'b1;
                ledger_judged[7:5] = age_tick;
            end
            if (fits && use_cur)
                ledger_judged[43:28] = remaining;
            if (fits && use_prev)
                ledger_judged[59:44] = remaining;
            if (!fits && room && use_cur)
                ledger_judged[43:28] = 16'd0;
            if (!fits && room && use_prev)
                ledger_judged[59:44] = 16'd0;

            if (deliver) begin
                if (!cached) begin
                    ledger_judged[27:12] = op_seq + 16'd1;
                end else if (in_order) begin
                    ledger_judged[27:12] = seq_run;
                    window_judged = shifted;
                    gap_judged = remains;
                    highest_judged = remains ? highest_shifted : 6'd0;
                    if (remains)
                        hole_judged = stamp;
                end else begin
                    window_judged = marked;
                    gap_judged = 1'b1;
                    highest_judged = highest_marked;
                    if (!gap_kept)
                        hole_judged = stamp;
                end
            end

            ledger_judged[2:0] = op_class;
            if (taken)
                ledger_judged[63:60] = 4'd0;
        end
    end

    // Same as ledger_judged != ledger, from the conditions instead of a wide compare
    wire changed_judged = !beyond && ((use_cur && !seen) ||
                                      (fits && use_any && op_length != 13'd0) ||
                                      (!fits && room && use_any && credit != 16'd0) ||
                                      (deliver && (!cached || in_order)) ||
                                      ledger[2:0] != op_class ||
                                      (taken && ledger[63:60] != 4'd0));

    assign changed = unsync || expired || (!duplicate && changed_judged);

    // DUPLICATE
    always @(*) begin
        ledger_next = duplicate ? synced : ledger_judged;
        window_next = duplicate ? window_kept : window_judged;
        hole_next   = duplicate ? hole_stamp : hole_judged;
        gap_next    = duplicate ? gap_kept : gap_judged;
        highest_next = duplicate ? highest_kept : highest_judged;
    end

    // FATE
    always @(*) begin
        if (duplicate) begin
            fate_code   = FATE_DROP;
            fate_reason = REASON_DUP;
        end else if (beyond) begin
            fate_code   = FATE_DROP;
            fate_reason = REASON_WINDOW;
        end else if (fits) begin
            fate_code   = FATE_FORWARD;
            fate_reason = REASON_CREDIT;
        end else if (room) begin
            fate_code   = FATE_FORWARD;
            fate_reason = REASON_METER;
        end else begin
            fate_code   = trim_enable ? FATE_TRIM : FATE_DROP;
            fate_reason = REASON_OVER;
        end
    end

endmodule
