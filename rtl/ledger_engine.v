// Ledger engine of one port: cache, reorder windows, hazard forwarding, credit and grant rules.
module ledger_engine #(
    parameter CLASSES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        backlog,

    // EVENT STREAM
    input  wire        op_valid,
    output wire        op_ready,
    input  wire [2:0]  op_kind,
    input  wire [15:0] op_sender,
    input  wire [2:0]  op_class,
    input  wire [3:0]  op_epoch,
    input  wire [15:0] op_seq,
    input  wire [12:0] op_length,
    input  wire [31:0] op_remaining,
    input  wire [31:0] op_stamp,
    input  wire [5:0]  op_tag,
    output wire        engine_idle,

    // CONFIGURATION
    input  wire [15:0]        cfg_default_credit,
    input  wire [23:0]        cfg_hole_timeout,
    input  wire [CLASSES-1:0] cfg_trim_enable,
    input  wire [32:0]        cfg_age_magic,
    input  wire [5:0]         cfg_age_shift,

    // FATE
    output reg         fate_valid,
    output reg  [5:0]  fate_tag,
    output reg  [1:0]  fate_code,
    output reg  [3:0]  fate_reason,
    output reg  [$clog2(CLASSES)-1:0] fate_class,
    output reg  [12:0] fate_length,

    // METER
    output reg  [2:0]  meter_class,
    output reg  [31:0] meter_stamp,
    input  wire [31:0] meter_tokens,
    input  wire        meter_current,
    output reg         meter_commit,
    output reg  [2:0]  meter_commit_class,
    output reg  [31:0] meter_commit_stamp,
    output reg  [31:0] meter_commit_tokens,
    output reg         meter_restore,
    output reg  [2:0]  meter_restore_class,
    output reg  [15:0] meter_restore_bytes,

    // SCHEDULER
    output reg         event_valid,
    output reg  [2:0]  event_kind,
    output reg  [15:0] event_sender,
    output reg         event_judged,
    output reg  [2:0]  event_old_class,
    output reg  [2:0]  event_class,
    output reg         event_request,
    output reg         event_withdraw,
    output reg  [15:0] event_unsolicited,
    output reg  [1:0]  event_outcome,
    output reg  [10:0] event_units,
    output reg  [15:0] event_discarded,
    output reg         event_uncached,
    output reg  [31:0] event_count,
    output wire        early_valid,         // the coming event, one cycle ahead
    output wire [2:0]  early_kind,
    output wire [15:0] early_sender,
    input  wire        grant_pending,
    input  wire [11*CLASSES-1:0] class_share,
    input  wire [11*CLASSES-1:0] class_pool,

    // GRANT FIFO
    output reg         grant_valid,
    output reg  [31:0] grant_word,
    output reg         grant_fresh,
    output reg  [31:0] grant_stamp,

    // SRAM CONTROLLER
    output wire        fetch_valid,
    input  wire        fetch_ready,
    output wire [15:0] fetch_sender,
    output wire [3:0]  fetch_tag,
    input  wire        rd_valid,
    input  wire [3:0]  rd_tag,
    input  wire [63:0] rd_data,
    input  wire [1:0]  rd_error,
    output wire        wb_valid,
    input  wire        wb_ready,
    output wire [15:0] wb_sender,
    output wire [63:0] wb_data,
    input  wire        init_done,

    // COUNTERS
    output reg         count_proto,         // with the fate of the arrival
    output reg         count_cancel,
    output reg  [1:0]  count_ecc_cor,
    output reg  [1:0]  count_ecc_unc,
    output reg         count_all_holes,     // with the fate of an arrival that found every way pinned
    output reg         count_dropped,       // orphan cancel or unknown kind
    output reg         ecc_valid,           // ledger read from SRAM with an error, with its fate or grant
    output reg  [15:0] ecc_sender,
    output reg         ecc_uncorrectable
);

    localparam CLASS_BITS = $clog2(CLASSES);

    localparam [2:0] KIND_ARRIVAL = 3'd0;
    localparam [2:0] KIND_CANCEL  = 3'd1;
    localparam [2:0] KIND_GRANT   = 3'd2;
    localparam [2:0] KIND_END     = 3'd3;
    localparam [2:0] KIND_RELEASE = 3'd4;
    localparam [2:0] KIND_SWEEP   = 3'd5;

    localparam [1:0] F_NONE     = 2'd0;
    localparam [1:0] F_QUEUED   = 2'd1;
    localparam [1:0] F_TAKEN    = 2'd2;
    localparam [1:0] F_RETURNED = 2'd3;

    localparam [1:0] ECC_CLEAN = 2'd0;
    localparam [1:0] ECC_COR   = 2'd1;
    localparam [1:0] ECC_UNC   = 2'd2;

    localparam [1:0] OUTCOME_PASS   = 2'd0;
    localparam [1:0] OUTCOME_NEW    = 2'd1;
    localparam [1:0] OUTCOME_RESEND = 2'd2;
    localparam [1:0] OUTCOME_WAIT   = 2'd3;

    localparam [63:0] DEFAULT_LEDGER = 64'h8;

    integer i;
    integer d;
    integer k;

    // RESET SWEEP OF THE DIRECTORY
    reg       sweeping;
    reg [9:0] sweep_set;

    always @(posedge clk) begin
        if (rst) begin
            sweeping  <= 1'b1;
            sweep_set <= 10'd0;
        end else if (sweeping) begin
            sweep_set <= sweep_set + 10'd1;
            if (&sweep_set)
                sweeping <= 1'b0;
        end
    end

    // OPERATION TABLE
    reg [3:0]  slot_valid;
    reg [3:0]  slot_ready;                   // directory stage done
    reg [2:0]  slot_kind   [0:3];
    reg [3:0]  slot_arrival;
    reg [3:0]  slot_cancel;
    reg [3:0]  slot_grant;
    reg [3:0]  slot_lookup;                  // arrival, cancel or grant
    reg [3:0]  slot_open;                    // grant to the sender of the open packet
    reg [15:0] slot_sender [0:3];
    reg [2:0]  slot_class  [0:3];
    reg [3:0]  slot_epoch  [0:3];
    reg [15:0] slot_seq    [0:3];
    reg [12:0] slot_length [0:3];
    reg [31:0] slot_count  [0:3];            // remaining bytes, or a release count
    reg [31:0] slot_stamp  [0:3];
    reg [5:0]  slot_tag    [0:3];

    reg [3:0]  slot_hit;
    reg [3:0]  slot_has_way;
    reg [1:0]  slot_way [0:3];
    reg [3:0]  slot_all_holes;
    reg [3:0]  slot_victim;
    reg [15:0] slot_victim_sender [0:3];
    reg [3:0]  slot_fwd;
    reg [1:0]  slot_fwd_slot [0:3];
    reg [3:0]  slot_vfwd;
    reg [1:0]  slot_vfwd_slot [0:3];
    reg [63:0] slot_cache [0:3];
    reg [3:0]  slot_cache_dirty;
    reg [1:0]  slot_cache_error [0:3];
    reg [63:0] slot_cache_window [0:3];
    reg [31:0] slot_cache_hole [0:3];
    reg [3:0]  slot_cache_gap;               // cached window holds a hole
    reg [3:0]  slot_cache_expired;           // and it has expired at the slot's stamp
    reg [5:0]  slot_cache_highest [0:3];
    reg [6:0]  slot_cache_run [0:3];
    reg [2:0]  slot_age_tick [0:3];
    reg [31:0] slot_horizon [0:3];           // hole horizon the lookup saw
    reg [31:0] slot_low [0:3];               // stamp less the hole timeout
    reg [3:0]  slot_wraps;                   // and that subtraction wrapped
    reg [3:0]  slot_near;                    // horizon valid and near the stamp

    reg [1:0]  slot_fstate [0:3];
    reg [2:0]  slot_fentry [0:3];
    reg [63:0] slot_fdata [0:3];
    reg [1:0]  slot_ferror [0:3];

    reg [63:0] slot_result [0:3];
    reg [3:0]  slot_result_dirty;
    reg [63:0] slot_result_window [0:3];
    reg [31:0] slot_result_hole [0:3];
    reg [3:0]  slot_result_gap;              // result window holds a hole
    reg [5:0]  slot_result_highest [0:3];    // and its highest set bit
    reg [1:0]  slot_result_error [0:3];      // SRAM error not yet reported (passed grant)

    reg [1:0]  tail;
    reg [1:0]  src_ptr;

    // FRONT STAGE REGISTERS
    reg        p1_valid, p2_valid, p3_valid, p4_valid;
    reg [1:0]  p1_slot, p2_slot, p3_slot, p4_slot;
    reg [15:0] p1_sender, p2_sender, p3_sender;
    reg        p1_arrival, p2_arrival, p3_arrival;
    reg [31:0] p1_stamp, p2_stamp, p3_stamp, p4_stamp;
    reg [32:0] p2_horizon, p3_horizon;
    reg [31:0] p4_horizon;
    reg [31:0] p2_low, p3_low, p4_low;      // stamp less the hole timeout
    reg        p2_wraps, p3_wraps, p4_wraps; // and that subtraction wrapped
    reg        p2_near, p3_near, p4_near;   // horizon valid and near the stamp
    reg        p4_miss;                      // arrival that missed, which moves the horizon
    reg [9:0]  p4_set;
    reg        p4_hit;
    reg        p4_all_holes;
    reg        p4_victim;
    reg [5:0]  p4_victim_tag;
    reg        p4_fwd;
    reg [1:0]  p4_fwd_slot;
    reg        p4_held;                      // an older operation in flight holds the victim way
    reg [1:0]  p4_held_slot;
    reg [2:0]  p4_age_tick;
    reg [3:0]  p1_older_sender, p2_older_sender;
    reg [3:0]  p1_older_set, p2_older_set;

    // NEWEST ARRIVAL AND SNAPSHOT
    reg        newest_valid;
    reg [15:0] newest_sender;
    reg [5:0]  newest_tag;
    reg [63:0] snap_ledger;
    reg [63:0] snap_window;
    reg [31:0] snap_hole;
    reg        snap_gap;
    reg [5:0]  snap_highest;
    reg        snap_metered;
    reg [12:0] snap_unsolicited;
    reg [2:0]  snap_class;

    // FETCH TABLE
    reg [15:0] fetch_entry_sender [0:7];
    reg [1:0]  fetch_entry_slot [0:7];
    reg [7:0]  fetch_live;
    reg [3:0]  fetch_tail, fetch_send, fetch_head;
    wire [3:0] fetch_count = fetch_tail - fetch_head;
    wire       fetch_full  = fetch_count == 4'd8;

    // WRITE-BACK QUEUE
    reg [15:0] wbq_sender [0:3];
    reg [63:0] wbq_ledger [0:3];
    reg [2:0]  wbq_head, wbq_tail;
    wire [2:0] wbq_count = wbq_tail - wbq_head;
    wire       push_victim;
    wire       push_straight;

    // LEDGER STAGE REGISTERS
    // tst: tests on the ledger that src selected
    reg        tst_valid;
    reg [1:0]  tst_slot;
    reg [2:0]  tst_kind;
    reg        tst_arrival;
    reg        tst_cancel;
    reg        tst_grant;
    reg [63:0] tst_ledger;
    reg        tst_dirty;
    reg [63:0] tst_window;
    reg [31:0] tst_hole;
    reg        tst_gap;
    reg        tst_expired;
    reg [5:0]  tst_highest;
    reg [6:0]  tst_run;
    reg        tst_victim;
    reg        tst_victim_dirty;
    reg        tst_has_way;
    reg [1:0]  tst_way;
    reg        tst_all_holes;
    reg [15:0] tst_sender;
    reg [2:0]  tst_class;
    reg [3:0]  tst_epoch;
    reg [15:0] tst_seq;
    reg [12:0] tst_length;
    reg [31:0] tst_count;
    reg [31:0] tst_stamp;
    reg [5:0]  tst_tag;
    reg [2:0]  tst_age_tick;
    reg        tst_trim;
    reg        tst_open;
    reg [31:0] tst_tokens;
    reg [15:0] tst_victim_sender;
    reg [63:0] tst_victim_ledger;
    reg        tst_victim_expired;
    reg [5:0]  tst_victim_highest;
    reg [1:0]  tst_error;                    // SRAM error of the ledger taken
    reg [1:0]  tst_cache_cor, tst_cache_unc;

    // upd: rules and results
    reg        upd_valid;
    reg [1:0]  upd_slot;
    reg [2:0]  upd_kind;
    reg        upd_arrival;
    reg        upd_cancel;
    reg        upd_grant;
    reg [63:0] upd_ledger;
    reg        upd_dirty;
    reg [63:0] upd_window;
    reg [31:0] upd_hole;
    reg        upd_gap;
    reg        upd_expired;
    reg [5:0]  upd_highest;
    reg [6:0]  upd_run;
    reg        upd_has_way;
    reg [1:0]  upd_way;
    reg        upd_all_holes;
    reg [15:0] upd_sender;
    reg [2:0]  upd_class;
    reg [3:0]  upd_epoch;
    reg [15:0] upd_seq;
    reg [12:0] upd_length;
    reg [31:0] upd_count;
    reg [31:0] upd_stamp;
    reg [5:0]  upd_tag;
    reg [2:0]  upd_age_tick;
    reg        upd_trim;
    reg        upd_eligible;
    reg [10:0] upd_power;
    reg [CLASSES-1:0] upd_ledger_class;      // ledger class, one bit per class
    reg [31:0] upd_tokens;
    reg [5:0]  upd_offset;
    reg        upd_in_order;
    reg        upd_near;
    reg        upd_beyond;
    reg        upd_duplicate;
    reg        upd_use_cur;
    reg        upd_use_prev;
    reg [15:0] upd_credit;
    reg        upd_fits;
    reg        upd_room;
    reg [1:0]  upd_error;
    reg [1:0]  upd_cache_cor, upd_cache_unc;

    reg        wr_valid;
    reg [1:0]  wr_slot;
    reg        wr_has_way;
    reg [1:0]  wr_way;
    reg [9:0]  wr_set;
    reg [15:0] wr_sender;
    reg        wr_straight;                  // ledger with no way, pushed to the write-back queue
    reg [63:0] wr_data;
    reg        wr_dirty;
    reg [95:0] wr_window;                    // hole stamp and window

    // DIRECTORY FORWARD
    reg        dw1_valid, dw2_valid;
    reg [9:0]  dw1_set, dw2_set;
    reg [31:0] dw1_word, dw2_word;

    // ACCEPT
    wire init_ok = !sweeping && init_done;
    reg  accepted_last;                      // a lookup was taken in the last cycle
    reg  p3_scan;                            // arrival missing a full set, victim depends on pins

    // A full-set miss in stage 3 takes the RAM read port for its reread, and
    // no new operation may enter while stage 2 waits behind a held stage 3.
    wire front_busy = p3_valid && (p2_valid || p3_scan);

    // No transfer in the first reset cycle, before the registers clear
    assign op_ready = !rst && init_ok && !accepted_last && !slot_valid[tail] && !fetch_full && !front_busy;

    wire accept       = op_valid && op_ready;
    wire op_arrival   = op_kind == KIND_ARRIVAL;
    wire op_grant     = op_kind == KIND_GRANT;
    wire op_plain     = op_kind == KIND_RELEASE || op_kind == KIND_SWEEP;
    wire newest_match = newest_valid && newest_sender == op_sender && newest_tag == op_tag;
    wire cancel_match = op_kind == KIND_CANCEL && newest_match;
    wire good_end     = op_kind == KIND_END;
    wire op_lookup    = op_arrival || op_grant || cancel_match;
    wire take_slot    = accept && (op_lookup || op_plain);
    wire take_lookup  = accept && op_lookup;

    assign engine_idle = slot_valid == 4'd0;

    reg [3:0] acc_older_sender;
    reg [3:0] acc_older_set;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            acc_older_sender[i] = slot_valid[i] && slot_lookup[i] && slot_sender[i] == op_sender;
            acc_older_set[i]    = slot_valid[i] && slot_lookup[i] && slot_sender[i][9:0] == op_sender[9:0];
        end
    end

    // CACHE RAMS
    wire [38:0] dir_read;
    wire [73:0] way_read [0:3];
    wire [95:0] window_read [0:3];
    wire [6:0]  dw1_check;
    wire [7:0]  wr_check;

    wire        dir_write   = sweeping || p4_valid;
    wire [9:0]  dir_address = sweeping ? sweep_set : dw1_set;
    wire [38:0] dir_data    = sweeping ? 39'd0 : {dw1_check, dw1_word};
    wire [9:0]  read_set    = p3_valid && p3_scan ? p3_sender[9:0] : op_sender[9:0];

    ledger_ram #(.WIDTH(39)) dir_ram (
        .clk(clk),
        .write_enable(dir_write),
        .write_address(dir_address),
        .write_data(dir_data),
        .read_address(read_set),
        .read_data(dir_read)
    );

    // Hole horizon of each set: bit 32 valid, bits 31:0 the largest stamp
    // less hole timeout of an arrival miss in the set (see HOLE HORIZON).
    wire [32:0] horizon_read;
    wire        horizon_write = sweeping || (p4_valid && p4_miss);
    reg  [32:0] p4_horizon_next;

    ledger_ram #(.WIDTH(33)) horizon_ram (
        .clk(clk),
        .write_enable(horizon_write),
        .write_address(sweeping ? sweep_set : p4_set),
        .write_data(sweeping ? 33'd0 : p4_horizon_next),
        .read_address(read_set),
        .read_data(horizon_read)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : way
            // The dirty flag is kept twice beside the ECC word, and a
            // mismatch reads as dirty.
            ledger_ram #(.WIDTH(74)) way_ram (
                .clk(clk),
                .write_enable(wr_valid && wr_has_way && wr_way == g),
                .write_address(wr_set),
                .write_data({wr_dirty, wr_dirty, wr_check, wr_data}),
                .read_address(read_set),
                .read_data(way_read[g])
            );

            ledger_ram #(.WIDTH(96)) window_ram (
                .clk(clk),
                .write_enable(wr_valid && wr_has_way && wr_way == g),
                .write_address(wr_set),
                .write_data(wr_window),
                .read_address(read_set),
                .read_data(window_read[g])
            );
        end
    endgenerate

    // CODECS
    reg  [31:0] p2_dir_raw;
    reg  [6:0]  p2_dir_syndrome;
    wire [6:0]  dir_syndrome;
    wire [31:0] dir_flip;
    wire [1:0]  dir_error;
    wire [6:0]  unused_dir_check;
    wire [6:0]  unused_dir_syndrome;
    wire [31:0] unused_dir_flip;
    wire [1:0]  unused_dir_error;

    ledger_secded39 dir_decode (
        .enc_data(32'd0),
        .enc_check(unused_dir_check),
        .syn_data(dir_read[31:0]),
        .syn_check(dir_read[38:32]),
        .syndrome(dir_syndrome),
        .fix_syndrome(p2_dir_syndrome),
        .flip(dir_flip),
        .error(dir_error)
    );

    ledger_secded39 dir_encode (
        .enc_data(dw1_word),
        .enc_check(dw1_check),
        .syn_data(32'd0),
        .syn_check(7'd0),
        .syndrome(unused_dir_syndrome),
        .fix_syndrome(7'd0),
        .flip(unused_dir_flip),
        .error(unused_dir_error)
    );

    reg  [73:0] p4_raw;
    reg  [95:0] p4_window;
    wire [63:0] p4_fixed;
    wire [1:0]  p4_error;
    wire [63:0] unused_way_fixed;
    wire [1:0]  unused_way_error;
    wire [7:0]  unused_way_check;

    secded72 way_decode (
        .enc_data(64'd0),
        .enc_check(unused_way_check),
        .dec_data(p4_raw[63:0]),
        .dec_check(p4_raw[71:64]),
        .dec_fixed(p4_fixed),
        .dec_error(p4_error)
    );

    secded72 way_encode (
        .enc_data(wr_data),
        .enc_check(wr_check),
        .dec_data(64'd0),
        .dec_check(8'd0),
        .dec_fixed(unused_way_fixed),
        .dec_error(unused_way_error)
    );

    // FRONT PIPELINE CONTROL
    // Stage 1 always moves on, because nothing is accepted while stage 2
    // could be blocked. Stage 2 moves only into an empty stage 3, so that a
    // directory word written by a held stage 3 reaches dw1 first.
    wire p3_hold;
    wire p3_leave;
    wire p2_advance = p2_valid && !p3_valid;

    // STAGE 1: RAM OUTPUTS
    reg [73:0] p2_way_raw [0:3];
    reg [95:0] p2_window_raw [0:3];
    reg [48:0] p2_age_low, p2_age_high;

    // The way words are held until stage 3, which selects one of them.
    always @(posedge clk) begin
        if (p1_valid) begin
            p2_dir_raw      <= dir_read[31:0];
            p2_dir_syndrome <= dir_syndrome;
            for (i = 0; i < 4; i = i + 1) begin
                p2_way_raw[i]    <= way_read[i];
                p2_window_raw[i] <= window_read[i];
            end
            p2_horizon  <= horizon_read;
            p2_age_low  <= p1_stamp[15:0] * cfg_age_magic;
            p2_age_high <= p1_stamp[31:16] * cfg_age_magic;
        end
    end

    // The age tick floor(stamp * magic >> shift) mod 8 is exact for every
    // 32-bit stamp, with the magic number rounded up from 2^shift / period.
    wire [64:0] age_product = {16'd0, p2_age_low} + {p2_age_high, 16'd0};
    reg  [2:0]  age_tick;

    always @(*) begin
        age_tick = 3'd0;
        for (i = 32; i <= 48; i = i + 1)
            if (cfg_age_shift == i[5:0])
                age_tick = age_product[i +: 3];
    end

    // HOLE HORIZON
    // The rules expire the holes of every way of a set at each arrival miss,
    // and the engine expires a hole only when it reads its way. With one
    // hole timeout the two agree, but a timeout raised in traffic would keep
    // holes that an earlier miss expired. Each set therefore keeps the
    // largest stamp less timeout of its misses, and a hole whose stamp is not
    // above it counts as expired. The RAM value is enough: a miss still in
    // flight has the reader's own timeout, so the reader's age test already
    // covers it. A horizon 2^25 cycles or more behind the reader covers no
    // hole that the age test leaves, which keeps the signed compare valid.

    // HOLE AGE
    // A hole stamped H is live at stamp S while S - H < timeout, that is
    // while H lies in (S - timeout, S] on the stamp circle, and the horizon
    // does not cover it. Stage 1 registers S - timeout, whether it wrapped,
    // and whether the horizon is near S, and every later test of the
    // operation uses them, which leaves three compares side by side for each
    // hole instead of subtractions and compares in series.
    function hole_live;
        input [31:0] reader_stamp;
        input [31:0] reader_low;
        input        reader_wraps;
        input        horizon_near;
        input [31:0] horizon;
        input [31:0] hole_stamp;
        begin
            hole_live = (reader_wraps ? hole_stamp > reader_low || hole_stamp <= reader_stamp :
                                        hole_stamp > reader_low && hole_stamp <= reader_stamp) &&
                        !(horizon_near && $signed(horizon - hole_stamp) >= 0);
        end
    endfunction

    // STAGE 2: TAGS
    wire        dw1_match = dw1_valid && dw1_set == p2_sender[9:0];
    wire        dw2_match = dw2_valid && dw2_set == p2_sender[9:0];
    wire [31:0] dir_fixed = p2_dir_raw ^ dir_flip;
    wire [31:0] tag_word  = dw1_match ? dw1_word : dw2_match ? dw2_word : dir_fixed;
    wire        tag_unc   = !dw1_match && !dw2_match && dir_error == ECC_UNC;
    wire        tag_full  = tag_word[6] && tag_word[13] && tag_word[20] && tag_word[27];

    reg [3:0] tag_hit_vector;
    reg       tag_hit;
    reg [1:0] tag_hit_way;
    reg [1:0] tag_victim_way;
    reg       tag_fwd;
    reg [1:0] tag_fwd_slot;
    reg [3:0] tag_wayfwd;
    reg [1:0] tag_wayfwd_slot [0:3];
    reg [3:0] tag_ram_pinned;
    reg [1:0] scan;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            tag_hit_vector[i] = tag_word[7 * i + 6] && tag_word[7 * i +: 6] == p2_sender[15:10];
        tag_hit = |tag_hit_vector;
        tag_hit_way = tag_hit_vector[1] ? 2'd1 : tag_hit_vector[2] ? 2'd2 :
                      tag_hit_vector[3] ? 2'd3 : 2'd0;

        // Lowest invalid way; a full set is scanned in stage 3
        if (!tag_word[6])
            tag_victim_way = 2'd0;
        else if (!tag_word[13])
            tag_victim_way = 2'd1;
        else if (!tag_word[20])
            tag_victim_way = 2'd2;
        else
            tag_victim_way = 2'd3;

        // Oldest first, so that the youngest older operation wins
        tag_fwd = 1'b0;
        tag_fwd_slot = 2'd0;
        tag_wayfwd = 4'd0;
        for (i = 0; i < 4; i = i + 1)
            tag_wayfwd_slot[i] = 2'd0;
        for (d = 1; d <= 3; d = d + 1) begin
            scan = p2_slot + d[1:0];
            if (p2_older_sender[scan]) begin
                tag_fwd = 1'b1;
                tag_fwd_slot = scan;
            end
            for (i = 0; i < 4; i = i + 1)
                if (p2_older_set[scan] && slot_has_way[scan] && slot_way[scan] == i[1:0]) begin
                    tag_wayfwd[i] = 1'b1;
                    tag_wayfwd_slot[i] = scan;
                end
        end

        // Pins as read in acc, current for every way no older operation holds
        for (i = 0; i < 4; i = i + 1)
            tag_ram_pinned[i] = |p2_window_raw[i][63:0] &&
                                hole_live(p2_stamp, p2_low, p2_wraps, p2_near, p2_horizon[31:0],
                                          p2_window_raw[i][95:64]);
    end

    reg        p3_unc;                      // directory word lost, read as four invalid ways
    reg        p3_hit;
    reg [31:0] p3_word;
    reg        p3_fwd;
    reg [1:0]  p3_fwd_slot;
    reg [2:0]  p3_age_tick;
    reg [3:0]  p3_wayfwd;
    reg [1:0]  p3_wayfwd_slot [0:3];
    reg        p3_again;                    // held last cycle, way words come from the reread
    reg [3:0]  p3_named;                    // pseudo-LRU victim, one bit per way
    reg [1:0]  p3_fixed_way;                // hit way, or lowest invalid way

    always @(posedge clk) begin
        if (p2_advance) begin
            p3_unc        <= tag_unc;
            p3_hit        <= tag_hit;
            p3_word       <= tag_word;
            p3_fwd        <= tag_fwd;
            p3_fwd_slot   <= tag_fwd_slot;
            p3_age_tick   <= age_tick;
            p3_wayfwd     <= tag_wayfwd;
            p3_scan       <= p2_arrival && !tag_unc && !tag_hit && tag_full;
            p3_named      <= tag_word[28] ? {tag_word[30], !tag_word[30], 2'b00} :
                                            {2'b00, tag_word[29], !tag_word[29]};
            p3_fixed_way  <= tag_unc ? 2'd0 : tag_hit ? tag_hit_way : tag_victim_way;
            for (i = 0; i < 4; i = i + 1)
                p3_wayfwd_slot[i] <= tag_wayfwd_slot[i];
        end
        p3_again <= p3_hold;
    end

    // RESULT SCANS
    // Windows in the results, scanned for the next operation's src and for
    // the pins of stage 3, each in parallel with the selection.
    wire [3:0] result_gap = slot_result_gap;
    wire [3:0] unused_result_gap;
    wire [5:0] unused_result_highest [0:3];
    wire [6:0] result_run [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : result
            ledger_scan scan (
                .window(slot_result_window[g]),
                .gap(unused_result_gap[g]),
                .highest(unused_result_highest[g]),
                .run(result_run[g])
            );
        end
    endgenerate

    // STAGE 3: PINS AND VICTIM
    // An older operation that holds a way has passed the ledger stage when
    // it is no longer between the source pointer and us, and is not in upd.
    // Its pin and that test are registered for the operation that enters or
    // stays in stage 3. A result that changes in that cycle is not taken
    // before the next, so a hold can last one cycle longer than needed.
    wire [1:0]  pin_slot  = p2_advance ? p2_slot : p3_slot;
    reg  [3:0]  slot_passed;
    reg  [3:0]  result_pinned;
    reg  [3:0]  next_unknown;
    reg  [3:0]  next_pinned;
    reg  [3:0]  way_pinned;
    reg  [1:0]  held_by;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            slot_passed[i] = !((i[1:0] - src_ptr) < (pin_slot - src_ptr)) &&
                             !(tst_valid && tst_slot == i[1:0]) && !(upd_valid && upd_slot == i[1:0]);
            // Both readers are tested, so that the pick does not delay the compares
            result_pinned[i] = result_gap[i] &&
                               (p2_advance ? hole_live(p2_stamp, p2_low, p2_wraps, p2_near, p2_horizon[31:0],
                                                       slot_result_hole[i]) :
                                             hole_live(p3_stamp, p3_low, p3_wraps, p3_near, p3_horizon[31:0],
                                                       slot_result_hole[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin
            held_by = p2_advance ? tag_wayfwd_slot[i] : p3_wayfwd_slot[i];
            if (p2_advance ? tag_wayfwd[i] : p3_wayfwd[i]) begin
                next_unknown[i] = !slot_passed[held_by];
                next_pinned[i] = result_pinned[held_by];
            end else begin
                next_unknown[i] = 1'b0;
                next_pinned[i] = p2_advance ? tag_ram_pinned[i] : way_pinned[i];
            end
        end
    end

    reg [3:0] way_unknown;
    reg [3:0] way_stop;                     // unknown or unpinned, where the scan stops

    always @(posedge clk) begin
        way_pinned <= next_pinned;
        way_unknown <= next_unknown;
        way_stop <= next_unknown | ~next_pinned;
    end

    // Stage 3 scans from the pseudo-LRU way to the first way that is
    // unknown, and waits there, or unpinned, and takes it. The scan from
    // every way is made from the registers and the pseudo-LRU way picks one
    // at the end. The word multiplexers get their own copy of the way,
    // which differs only when every way is pinned and no way is taken, so
    // that their large fanout does not delay the directory word.
    reg  [1:0] start_way [0:3];
    reg  [1:0] start_word_way [0:3];
    reg  [3:0] start_wait;
    reg  [1:0] look;
    reg        scan_done;
    reg        scan_wait;
    reg        scan_found;
    reg  [1:0] scan_way;
    reg  [1:0] scan_word_way;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            scan_done = 1'b0;
            start_way[i] = i[1:0];
            start_word_way[i] = i[1:0] - 2'd1;
            start_wait[i] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                look = i[1:0] + k[1:0];
                if (!scan_done && way_stop[look]) begin
                    start_way[i] = look;
                    start_word_way[i] = look;
                    start_wait[i] = way_unknown[look];
                    scan_done = 1'b1;
                end
            end
        end
        scan_wait = |(p3_named & start_wait);
        scan_found = |way_stop && !scan_wait;
        scan_way = 2'd0;
        scan_word_way = 2'd0;
        for (i = 0; i < 4; i = i + 1)
            if (p3_named[i]) begin
                scan_way = scan_way | start_way[i];
                scan_word_way = scan_word_way | start_word_way[i];
            end
    end

    // An arrival miss moves the horizon to its stamp less the timeout, unless
    // a miss under an earlier, smaller timeout left it further on. A horizon
    // too far behind to be read is replaced, as it is then no limit.
    wire [31:0] horizon_candidate = p3_low;
    wire        horizon_ahead     = p3_horizon[32] && p3_stamp - p3_horizon[31:0] < 32'h0200_0000 &&
                                    $signed(p3_horizon[31:0] - horizon_candidate) >= 0;
    wire [32:0] horizon_moved     = horizon_ahead ? p3_horizon : {1'b1, horizon_candidate};

    assign p3_hold  = p3_valid && p3_scan && scan_wait;
    assign p3_leave = p3_valid && !p3_hold;

    // STAGE 3: WAY AND NEW DIRECTORY WORD
    wire        sel_hit       = p3_hit && !p3_unc;
    wire [31:0] sel_word      = p3_unc ? 32'd0 : p3_word;
    wire        sel_all_holes = p3_scan && !scan_found;
    wire        sel_install   = p3_arrival && !sel_hit && !sel_all_holes;
    wire [1:0]  sel_way       = p3_scan ? scan_way : p3_fixed_way;
    wire [1:0]  word_way      = p3_scan ? scan_word_way : p3_fixed_way;
    reg  [6:0]  sel_entry;
    reg  [31:0] new_word;

    always @(*) begin
        sel_entry = sel_word[6:0];
        for (i = 1; i < 4; i = i + 1)
            if (sel_way == i[1:0])
                sel_entry = sel_word[7 * i +: 7];
    end

    always @(*) begin
        new_word = sel_word;
        for (i = 0; i < 4; i = i + 1)
            if (sel_install && sel_way == i[1:0])
                new_word[7 * i +: 7] = {1'b1, p3_sender[15:10]};
        if (p3_arrival && !sel_all_holes) begin
            if (sel_way[1])
                new_word[30:28] = {sel_way == 2'd2, new_word[29], 1'b0};
            else
                new_word[30:28] = {new_word[30], sel_way == 2'd0, 1'b1};
        end
    end

    // Way and window words of stage 3, from the reread after a hold. The
    // way is picked by two levels of two-way multiplexers at the end,
    // because the scan decides it late. The kept nets hold that order.
    generate
        for (g = 0; g < 4; g = g + 1) begin : stage3
            (* keep *) wire [169:0] word = p3_again ? {window_read[g], way_read[g]} :
                                                      {p2_window_raw[g], p2_way_raw[g]};
        end
    endgenerate

    (* keep *) wire [169:0] word_low  = word_way[0] ? stage3[1].word : stage3[0].word;
    (* keep *) wire [169:0] word_high = word_way[0] ? stage3[3].word : stage3[2].word;

    always @(posedge clk) begin
        {p4_window, p4_raw} <= word_way[1] ? word_high : word_low;
        if (rst) begin
            dw1_valid <= 1'b0;
            dw2_valid <= 1'b0;
        end else if (p3_leave) begin
            dw1_valid <= 1'b1;
            dw1_set   <= p3_sender[9:0];
            dw1_word  <= new_word;
            dw2_valid <= dw1_valid;
            dw2_set   <= dw1_set;
            dw2_word  <= dw1_word;
        end
    end

    // Window of the way taken in stage 4, scanned for src
    wire       cache_gap;
    wire [5:0] cache_highest;
    wire [6:0] cache_run;

    ledger_scan cache_scan (
        .window(p4_window[63:0]),
        .gap(cache_gap),
        .highest(cache_highest),
        .run(cache_run)
    );

    // FRONT PIPELINE
    always @(posedge clk) begin
        if (rst) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else begin
            p1_valid <= take_lookup;
            p2_valid <= p1_valid || (p2_valid && !p2_advance);
            p3_valid <= p2_advance || p3_hold;
            p4_valid <= p3_leave;
        end
        p1_slot <= tail;
        p1_sender <= op_sender;
        p1_arrival <= op_arrival;
        p1_stamp <= op_stamp;
        p1_older_sender <= acc_older_sender;
        p1_older_set <= acc_older_set;
        if (p1_valid) begin
            p2_low <= p1_stamp - {8'd0, cfg_hole_timeout};
            p2_wraps <= p1_stamp < {8'd0, cfg_hole_timeout};
            p2_near <= horizon_read[32] && p1_stamp - horizon_read[31:0] < 32'h0200_0000;
            p2_slot <= p1_slot;
            p2_sender <= p1_sender;
            p2_arrival <= p1_arrival;
            p2_stamp <= p1_stamp;
            p2_older_sender <= p1_older_sender;
            p2_older_set <= p1_older_set;
        end
        if (p2_advance) begin
            p3_slot <= p2_slot;
            p3_sender <= p2_sender;
            p3_arrival <= p2_arrival;
            p3_stamp <= p2_stamp;
            p3_horizon <= p2_horizon;
            p3_low <= p2_low;
            p3_wraps <= p2_wraps;
            p3_near <= p2_near;
        end
        p4_slot <= p3_slot;
        p4_stamp <= p3_stamp;
        p4_horizon <= p3_horizon[31:0];
        p4_low <= p3_low;
        p4_wraps <= p3_wraps;
        p4_near <= p3_near;
        p4_miss <= p3_arrival && !sel_hit;
        p4_horizon_next <= horizon_moved;
        p4_set <= p3_sender[9:0];
        p4_hit <= sel_hit;
        p4_all_holes <= sel_all_holes;
        p4_victim <= sel_install && sel_entry[6];
        p4_victim_tag <= sel_entry[5:0];
        p4_fwd <= p3_fwd;
        p4_fwd_slot <= p3_fwd_slot;
        p4_held <= p3_wayfwd[sel_way];
        p4_held_slot <= p3_wayfwd_slot[sel_way];
        p4_age_tick <= p3_age_tick;
    end

    // SRC: SOURCE SELECTION
    wire [1:0]  s = src_ptr;
    // The src copies below are read from the slot at src_ptr every cycle,
    // so they lag one cycle behind src_ptr after src passes an operation.
    // That cycle never needs them, because tst is full then.
    reg  [31:0] src_stamp;                   // slot_stamp[src_ptr], kept in a register
    reg  [31:0] src_horizon;                 // and slot_horizon[src_ptr]
    reg  [31:0] src_low;                     // and slot_low[src_ptr]
    reg         src_wraps;
    reg         src_near;
    // src follows tst, and overlaps upd unless it takes that operation's result
    wire        src_needs_upd = upd_valid &&
                                ((slot_fwd[s] && slot_fwd_slot[s] == upd_slot) ||
                                 (slot_vfwd[s] && slot_vfwd_slot[s] == upd_slot));
    wire        src_candidate = slot_valid[s] && slot_ready[s] && !tst_valid && !src_needs_upd;
    wire        fetch_fire = fetch_valid && fetch_ready;
    wire        wb_fire    = wb_valid && wb_ready;
    wire        rd_live    = rd_valid && fetch_live[rd_tag[2:0]];

    reg         src_wbq_found;               // src finds its sender in the write-back queue
    reg  [1:0]  src_wbq_entry;               // and the youngest such entry
    reg  [3:0]  slot_wbq_head;               // the queue's oldest entry is the slot's sender
    wire        wbq_found = src_wbq_found;
    wire [63:0] wbq_copy  = wbq_ledger[src_wbq_entry];

    // A slot has one live fetch, its own entry, from accept until the fetch
    // returns, the slot passes src or the written ledger replaces it, and
    // only a taken fetch returns.
    wire rd_for_src = rd_valid && rd_tag[2:0] == slot_fentry[s] && slot_fstate[s] == F_TAKEN;

    // WRITTEN COPY
    // Once the controller takes the write of a sender, a fetch of that
    // sender returns the written ledger, and a fetch it has already taken
    // may return an older one. Every slot on the sender that wants its
    // fetch therefore takes the written ledger as its fetched data, and a
    // return still to come is dropped. A slot in src in that cycle finds
    // the entry in the queue, because the head entry is its sender.
    reg [3:0] written;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            written[i] = wb_fire && slot_valid[i] && slot_wbq_head[i] && slot_fstate[i] != F_NONE;
    end

    reg        src_found;
    reg [63:0] early_ledger;
    reg        early_dirty;
    reg [63:0] src_window;
    reg [31:0] src_hole;
    reg        src_gap;
    reg        src_expired;
    reg [5:0]  src_highest;
    reg [6:0]  src_run;
    reg [1:0]  early_error;
    reg [1:0]  src_cache_error;
    reg [63:0] src_fetched;
    reg [1:0]  src_fetched_error;
    reg        src_fetch_case;               // no source ahead of the fetch
    reg        src_victim_dirty;
    reg [63:0] src_victim_ledger;
    reg        src_victim_gap;
    reg [5:0]  src_victim_highest;
    reg [1:0]  src_victim_error;

    // src waits for room whenever the operation may push, a clean victim
    // too, so that the test does not wait for the victim's forward. A
    // ledger with no way is pushed from wr, and a victim from tst. An
    // operation that may push therefore never passes src while the one in
    // upd has no way, which keeps the two pushes in separate cycles, and
    // counts the push made from wr in this cycle.
    wire       src_push   = slot_lookup[s] && (slot_victim[s] || !slot_has_way[s]);
    wire       upd_pushes = upd_valid && (upd_arrival || upd_cancel || upd_grant) && !upd_has_way;
    wire       src_room   = !upd_pushes && wbq_count < (push_straight ? 3'd3 : 3'd4);

    // Expiry of each result at the stamp of the operation in src
    reg [3:0]  result_expired;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            result_expired[i] = result_gap[i] &&
                                !hole_live(src_stamp, src_low, src_wraps, src_near, src_horizon,
                                           slot_result_hole[i]);
    end

    // METER LOOKAHEAD
    // The meter is shown the oldest arrival that has not passed src. An
    // arrival waits for meter_current, and never runs src in the cycle of a
    // commit or restore or the cycle after it.
    reg  [1:0] meter_slot;
    reg        meter_shown;
    reg        meter_touched;                // commit or restore in the last cycle
    reg  [3:0] slot_srcdone;
    wire       meter_due = upd_valid && (upd_arrival || upd_cancel);
    wire       meter_ok  = meter_shown && meter_slot == s && meter_current && !meter_due &&
                           !meter_commit && !meter_restore && !meter_touched;

    wire src_proceed = src_candidate && src_found && (!src_push || src_room) &&
                       (!slot_arrival[s] || meter_ok);

    always @(*) begin
        src_found = 1'b1;
        early_ledger = slot_cache[s];
        early_dirty = 1'b0;
        src_window = 64'd0;
        src_hole = 32'd0;
        src_gap = 1'b0;
        src_expired = 1'b0;
        src_highest = 6'd0;
        src_run = 7'd1;
        early_error = ECC_CLEAN;
        src_cache_error = ECC_CLEAN;
        src_fetch_case = 1'b0;
        src_fetched = slot_fdata[s];
        src_fetched_error = slot_ferror[s];

        if (slot_cancel[s]) begin
            early_ledger = snap_ledger;
            src_window = snap_window;
            src_hole = snap_hole;
            src_gap = snap_gap;
            src_highest = snap_highest;
            early_dirty = 1'b1;
        end else if (!slot_lookup[s]) begin
            src_found = 1'b1;
        end else if (slot_fwd[s]) begin
            early_ledger = slot_result[slot_fwd_slot[s]];
            early_dirty = slot_result_dirty[slot_fwd_slot[s]];
            early_error = slot_result_error[slot_fwd_slot[s]];
            if (slot_hit[s]) begin
                src_window = slot_result_window[slot_fwd_slot[s]];
                src_hole = slot_result_hole[slot_fwd_slot[s]];
                src_gap = result_gap[slot_fwd_slot[s]];
                src_expired = result_expired[slot_fwd_slot[s]];
                src_highest = slot_result_highest[slot_fwd_slot[s]];
                src_run = result_run[slot_fwd_slot[s]];
            end
        end else if (slot_hit[s]) begin
            src_cache_error = slot_cache_error[s];
            early_ledger = slot_cache_error[s] == ECC_UNC ? DEFAULT_LEDGER : slot_cache[s];
            early_dirty = slot_cache_dirty[s] || slot_cache_error[s] != ECC_CLEAN;
            src_window = slot_cache_window[s];
            src_hole = slot_cache_hole[s];
            src_gap = slot_cache_gap[s];
            src_expired = slot_cache_expired[s];
            src_highest = slot_cache_highest[s];
            src_run = slot_cache_run[s];
        end else if (wbq_found) begin
            early_ledger = wbq_copy;
            early_dirty = 1'b1;
        end else begin
            // A fetch returning now is taken below, last, because its tag
            // arrives late in the cycle.
            early_error = src_fetched_error;
            early_ledger = src_fetched_error == ECC_UNC ? DEFAULT_LEDGER : src_fetched;
            early_dirty = src_fetched_error != ECC_CLEAN;
            src_found = slot_fstate[s] == F_RETURNED || rd_for_src;
            src_fetch_case = 1'b1;
        end

        // Victim ledger and window, forwarded if an older operation held the way
        src_victim_error = ECC_CLEAN;
        if (slot_vfwd[s]) begin
            src_victim_ledger = slot_result[slot_vfwd_slot[s]];
            src_victim_dirty = slot_result_dirty[slot_vfwd_slot[s]];
            src_victim_gap = result_gap[slot_vfwd_slot[s]];
            src_victim_highest = slot_result_highest[slot_vfwd_slot[s]];
        end else begin
            src_victim_error = slot_cache_error[s];
            src_victim_ledger = slot_cache_error[s] == ECC_UNC ? DEFAULT_LEDGER : slot_cache[s];
            src_victim_dirty = slot_cache_dirty[s] || slot_cache_error[s] != ECC_CLEAN;
            src_victim_gap = slot_cache_gap[s];
            src_victim_highest = slot_cache_highest[s];
        end
        if (!slot_victim[s])
            src_victim_error = ECC_CLEAN;
    end

    // A fetch returning now is taken last, because its tag arrives late in the cycle
    wire        take_returning = src_fetch_case && rd_for_src;
    wire [63:0] src_ledger     = take_returning ? (rd_error == ECC_UNC ? DEFAULT_LEDGER : rd_data) : early_ledger;
    wire        src_dirty      = take_returning ? rd_error != ECC_CLEAN : early_dirty;
    wire [1:0]  src_error      = take_returning ? rd_error : early_error;


    // TST: ARRIVAL TESTS AND VICTIM WRITE-BACK
    wire [5:0]  test_offset;
    wire        test_in_order;
    wire        test_near;
    wire        test_beyond;
    wire        test_duplicate;
    wire        test_use_cur;
    wire        test_use_prev;
    wire [15:0] test_credit;
    wire        test_fits;
    wire        test_room;

    ledger_tests tests (
        .unsync(tst_ledger[3]),
        .next_seq(tst_ledger[27:12]),
        .epoch(tst_ledger[11:8]),
        .credit_cur(tst_ledger[43:28]),
        .credit_prev(tst_ledger[59:44]),
        .window(tst_window),
        .expired(tst_expired),
        .highest(tst_highest),
        .op_epoch(tst_epoch),
        .op_seq(tst_seq),
        .op_length(tst_length),
        .default_credit(cfg_default_credit),
        .allowance(tst_tokens[31:8]),
        .offset(test_offset),
        .in_order(test_in_order),
        .near(test_near),
        .beyond(test_beyond),
        .duplicate(test_duplicate),
        .use_cur(test_use_cur),
        .use_prev(test_use_prev),
        .credit(test_credit),
        .fits(test_fits),
        .room(test_room)
    );

    // Grant eligibility and the power of two of its level. A level above
    // 10 only comes from a loaded ledger, and any share is below its power.
    wire [2:0]  check_ticks    = tst_age_tick - tst_ledger[7:5];
    wire        check_eligible = tst_ledger[4] && check_ticks >= 3'd3 && !tst_open;
    wire [10:0] check_power    = tst_ledger[63:60] > 4'd10 ? 11'h7ff : 11'd1 << tst_ledger[63:60];

    // A chosen victim with a hole has an expired hole, and its write-back
    // carries the expiry. It is queued in tst, so that the operation in src
    // behind it finds it there.
    wire        victim_expired = tst_victim_expired;
    reg  [63:0] victim_ledger;

    always @(*) begin
        victim_ledger = tst_victim_ledger;
        if (tst_victim_expired)
            victim_ledger[27:12] = tst_victim_ledger[27:12] + {10'd0, tst_victim_highest} + 16'd1;
    end

    // UPD: RULES
    wire [63:0] rules_ledger;
    wire [63:0] rules_window;
    wire [31:0] rules_hole;
    wire        rules_gap;
    wire [5:0]  rules_highest;
    wire [1:0]  rules_code;
    wire [3:0]  rules_reason;
    wire        rules_proto;
    wire        rules_judged;
    wire        rules_meter_check;
    wire        rules_metered;
    wire [12:0] rules_unsolicited;
    wire [31:0] rules_meter_left;
    wire        rules_request;
    wire        rules_withdraw;
    wire        unused_unwindowed;
    wire        rules_changed;

    ledger_rules rules (
        .ledger(upd_ledger),
        .window(upd_window),
        .gap(upd_gap),
        .expired(upd_expired),
        .highest(upd_highest),
        .run(upd_run),
        .hole_stamp(upd_hole),
        .cached(upd_has_way),
        .op_class(upd_class),
        .op_epoch(upd_epoch),
        .op_seq(upd_seq),
        .op_length(upd_length),
        .op_remaining(upd_count != 32'd0),
        .stamp(upd_stamp),
        .age_tick(upd_age_tick),
        .default_credit(cfg_default_credit),
        .trim_enable(upd_trim),
        .meter_tokens(upd_tokens),
        .offset(upd_offset),
        .in_order(upd_in_order),
        .near(upd_near),
        .beyond(upd_beyond),
        .duplicate(upd_duplicate),
        .use_cur(upd_use_cur),
        .use_prev(upd_use_prev),
        .credit(upd_credit),
        .fits(upd_fits),
        .room(upd_room),
        .ledger_next(rules_ledger),
        .window_next(rules_window),
        .hole_next(rules_hole),
        .gap_next(rules_gap),
        .highest_next(rules_highest),
        .fate_code(rules_code),
        .fate_reason(rules_reason),
        .protocol_error(rules_proto),
        .judged(rules_judged),
        .meter_check(rules_meter_check),
        .metered(rules_metered),
        .unsolicited(rules_unsolicited),
        .meter_left(rules_meter_left),
        .request(rules_request),
        .withdraw(rules_withdraw),
        .unwindowed(unused_unwindowed),
        .changed(rules_changed)
    );

    // Expiry only moves next_seq, which no grant rule reads
    reg [63:0] own_ledger;

    always @(*) begin
        own_ledger = upd_ledger;
        if (upd_expired)
            own_ledger[27:12] = upd_ledger[27:12] + {10'd0, upd_highest} + 16'd1;
    end

    wire [63:0] grant_ledger;
    wire        grant_new;
    wire        grant_waiting;
    wire [3:0]  grant_epoch;
    wire [10:0] grant_units;
    wire [15:0] grant_discarded;

    grant_rules #(.CLASSES(CLASSES)) grant (
        .ledger(own_ledger),
        .eligible(upd_eligible),
        .power(upd_power),
        .class_hot(upd_ledger_class),
        .shares(class_share),
        .pools(class_pool),
        .ledger_next(grant_ledger),
        .fresh(grant_new),
        .waiting(grant_waiting),
        .epoch(grant_epoch),
        .units(grant_units),
        .discarded(grant_discarded)
    );

    // A grant to a sender that is no longer pending reads nothing in the
    // rules, so it changes nothing and leaves its SRAM error to be reported
    // by the next operation that takes its result.
    wire        upd_pass = upd_grant && !grant_pending;
    wire        upd_read = upd_arrival || (upd_grant && grant_pending);
    wire [1:0]  upd_outcome = upd_pass ? OUTCOME_PASS : grant_new ? OUTCOME_NEW :
                              grant_waiting ? OUTCOME_WAIT : OUTCOME_RESEND;

    reg  [63:0] upd_next;
    reg  [63:0] upd_next_window;
    reg  [31:0] upd_next_hole;
    reg         upd_next_gap;
    reg  [5:0]  upd_next_highest;
    reg         upd_dirty_next;

    always @(*) begin
        upd_next = upd_ledger;
        upd_next_window = upd_window;
        upd_next_hole = upd_hole;
        upd_next_gap = upd_gap;
        upd_next_highest = upd_highest;
        upd_dirty_next = upd_dirty;
        if (upd_arrival) begin
            upd_next = rules_ledger;
            upd_next_window = rules_window;
            upd_next_hole = rules_hole;
            upd_next_gap = rules_gap;
            upd_next_highest = rules_highest;
            upd_dirty_next = upd_dirty || rules_changed;
        end else if (upd_grant && !upd_pass) begin
            upd_next = grant_ledger;
            upd_next_window = upd_expired ? 64'd0 : upd_window;
            upd_next_gap = upd_gap && !upd_expired;
            upd_next_highest = upd_expired ? 6'd0 : upd_highest;
            upd_dirty_next = upd_dirty || upd_expired || grant_new;
        end
    end

    wire upd_report = upd_read && upd_error != ECC_CLEAN;

    // LEDGER STAGE
    always @(posedge clk) begin
        if (rst) begin
            tst_valid <= 1'b0;
            upd_valid <= 1'b0;
            wr_valid <= 1'b0;
            fate_valid <= 1'b0;
            count_proto <= 1'b0;
            count_cancel <= 1'b0;
            count_all_holes <= 1'b0;
            ecc_valid <= 1'b0;
            event_valid <= 1'b0;
            grant_valid <= 1'b0;
            meter_commit <= 1'b0;
            meter_restore <= 1'b0;
            meter_touched <= 1'b0;
            src_ptr <= 2'd0;
        end else begin
            tst_valid <= src_proceed;
            upd_valid <= tst_valid;
            if (src_proceed)
                src_ptr <= src_ptr + 2'd1;

            wr_valid <= upd_valid;
            fate_valid <= upd_valid && upd_arrival;
            count_proto <= upd_valid && upd_arrival && rules_proto;
            count_cancel <= upd_valid && upd_cancel;
            count_all_holes <= upd_valid && upd_arrival && upd_all_holes;
            ecc_valid <= upd_valid && upd_report;
            event_valid <= upd_valid;
            grant_valid <= upd_valid && upd_grant && !upd_pass && !grant_waiting;
            meter_commit <= upd_valid && upd_arrival && rules_meter_check;
            meter_restore <= upd_valid && upd_cancel && snap_metered;
            meter_touched <= meter_commit || meter_restore;
        end

        // src to tst, taken every cycle and used when tst_valid
        tst_slot <= s;
        tst_kind <= slot_kind[s];
        tst_arrival <= slot_arrival[s];
        tst_cancel <= slot_cancel[s];
        tst_grant <= slot_grant[s];
        tst_ledger <= src_ledger;
        tst_dirty <= src_dirty;
        tst_window <= src_window;
        tst_hole <= src_hole;
        tst_gap <= src_gap;
        tst_expired <= src_expired;
        tst_highest <= src_highest;
        tst_run <= src_run;
        tst_victim <= slot_victim[s];
        tst_victim_dirty <= src_victim_dirty;
        tst_has_way <= slot_has_way[s];
        tst_way <= slot_way[s];
        tst_all_holes <= slot_all_holes[s];
        tst_sender <= slot_sender[s];
        tst_class <= slot_class[s];
        tst_epoch <= slot_epoch[s];
        tst_seq <= slot_seq[s];
        tst_length <= slot_length[s];
        tst_count <= slot_count[s];
        tst_stamp <= slot_stamp[s];
        tst_tag <= slot_tag[s];
        tst_age_tick <= slot_age_tick[s];
        tst_trim <= cfg_trim_enable[slot_class[s][CLASS_BITS-1:0]];
        tst_open <= slot_open[s];
        tst_tokens <= meter_tokens;
        tst_victim_sender <= slot_victim_sender[s];
        tst_victim_ledger <= src_victim_ledger;
        tst_victim_expired <= src_victim_gap;
        tst_victim_highest <= src_victim_highest;
        tst_error <= src_error;
        tst_cache_cor <= {1'b0, src_cache_error == ECC_COR} + {1'b0, src_victim_error == ECC_COR};
        tst_cache_unc <= {1'b0, src_cache_error == ECC_UNC} + {1'b0, src_victim_error == ECC_UNC};

        // Snapshot of the newest arrival, as src found it
        if (tst_valid && tst_arrival) begin
            snap_ledger <= tst_ledger;
            snap_window <= tst_window;
            snap_hole <= tst_hole;
            snap_gap <= tst_gap;
            snap_highest <= tst_highest;
        end

        // tst to upd
        upd_slot <= tst_slot;
        upd_kind <= tst_kind;
        upd_arrival <= tst_arrival;
        upd_cancel <= tst_cancel;
        upd_grant <= tst_grant;
        upd_ledger <= tst_ledger;
        upd_dirty <= tst_dirty;
        upd_window <= tst_window;
        upd_hole <= tst_hole;
        upd_gap <= tst_gap;
        upd_expired <= tst_expired;
        upd_highest <= tst_highest;
        upd_run <= tst_run;
        upd_has_way <= tst_has_way;
        upd_way <= tst_way;
        upd_all_holes <= tst_all_holes;
        upd_sender <= tst_sender;
        upd_class <= tst_class;
        upd_epoch <= tst_epoch;
        upd_seq <= tst_seq;
        upd_length <= tst_length;
        upd_count <= tst_count;
        upd_stamp <= tst_stamp;
        upd_tag <= tst_tag;
        upd_age_tick <= tst_age_tick;
        upd_trim <= tst_trim;
        upd_eligible <= check_eligible;
        upd_power <= check_power;
        for (i = 0; i < CLASSES; i = i + 1)
            upd_ledger_class[i] <= tst_ledger[CLASS_BITS-1:0] == i[CLASS_BITS-1:0];
        upd_tokens <= tst_tokens;
        upd_offset <= test_offset;
        upd_in_order <= test_in_order;
        upd_near <= test_near;
        upd_beyond <= test_beyond;
        upd_duplicate <= test_duplicate;
        upd_use_cur <= test_use_cur;
        upd_use_prev <= test_use_prev;
        upd_credit <= test_credit;
        upd_fits <= test_fits;
        upd_room <= test_room;
        upd_error <= tst_valid ? tst_error : ECC_CLEAN;
        upd_cache_cor <= tst_valid ? tst_cache_cor : 2'd0;
        upd_cache_unc <= tst_valid ? tst_cache_unc : 2'd0;

        if (upd_valid) begin
            slot_result[upd_slot] <= upd_next;
            slot_result_dirty[upd_slot] <= upd_dirty_next;
            slot_result_window[upd_slot] <= upd_next_window;
            slot_result_hole[upd_slot] <= upd_next_hole;
            slot_result_gap[upd_slot] <= upd_next_gap;
            slot_result_highest[upd_slot] <= upd_next_highest;
            slot_result_error[upd_slot] <= upd_pass ? upd_error : ECC_CLEAN;
            wr_slot <= upd_slot;
            wr_has_way <= upd_has_way;
            wr_way <= upd_way;
            wr_set <= upd_sender[9:0];
            wr_sender <= upd_sender;
            wr_straight <= (upd_arrival || upd_cancel || upd_grant) && !upd_has_way && !upd_pass;
            wr_data <= upd_next;
            wr_dirty <= upd_dirty_next;
            wr_window <= {upd_next_hole, upd_next_window};
        end

        if (upd_valid && upd_arrival) begin
            snap_metered <= rules_metered;
            snap_unsolicited <= rules_unsolicited;
            snap_class <= upd_class;
        end

        // Outputs one cycle after the ledger stage
        fate_tag <= upd_tag;
        fate_code <= rules_code;
        fate_reason <= rules_reason;
        fate_class <= upd_class[CLASS_BITS-1:0];
        fate_length <= upd_length;
        ecc_sender <= upd_sender;
        ecc_uncorrectable <= upd_error == ECC_UNC;

        event_kind <= upd_kind;
        event_sender <= upd_sender;
        event_judged <= upd_arrival && rules_judged;
        event_old_class <= upd_ledger[2:0];
        event_class <= upd_cancel ? snap_class : upd_grant ? upd_ledger[2:0] : upd_class;
        event_request <= upd_arrival && rules_request;
        event_withdraw <= upd_arrival && rules_withdraw;
        event_unsolicited <= upd_cancel ? (snap_metered ? {3'd0, snap_unsolicited} : 16'd0) :
                             (upd_arrival && rules_metered ? {3'd0, rules_unsolicited} : 16'd0);
        event_outcome <= upd_outcome;
        event_units <= grant_units;
        event_discarded <= grant_discarded;
        event_uncached <= upd_grant && !upd_has_way;
        event_count <= upd_count;

        grant_word <= {1'b1, grant_epoch, grant_units, upd_sender};
        grant_fresh <= grant_new;
        grant_stamp <= upd_stamp;

        meter_commit_class <= upd_class;
        meter_commit_stamp <= upd_stamp;
        meter_commit_tokens <= rules_meter_left;
        meter_restore_class <= snap_class;
        meter_restore_bytes <= {3'd0, snap_unsolicited};
    end

    // ECC AND DROP COUNTS
    wire [1:0] dir_cor = {1'b0, p2_valid && p2_advance && !dw1_match && !dw2_match && dir_error == ECC_COR};
    wire [1:0] dir_unc = {1'b0, p2_valid && p2_advance && !dw1_match && !dw2_match && dir_error == ECC_UNC};
    wire [1:0] fetch_cor = {1'b0, upd_valid && upd_read && upd_error == ECC_COR};
    wire [1:0] fetch_unc = {1'b0, upd_valid && upd_read && upd_error == ECC_UNC};

    always @(posedge clk) begin
        if (rst) begin
            count_ecc_cor <= 2'd0;
            count_ecc_unc <= 2'd0;
            count_dropped <= 1'b0;
        end else begin
            count_ecc_cor <= dir_cor + fetch_cor + (upd_valid ? upd_cache_cor : 2'd0);
            count_ecc_unc <= dir_unc + fetch_unc + (upd_valid ? upd_cache_unc : 2'd0);
            count_dropped <= accept && !take_slot && !good_end;
        end
    end

    // WRITE-BACK QUEUE
    assign wb_valid  = !rst && wbq_count != 3'd0;
    assign wb_sender = wbq_sender[wbq_head[1:0]];
    assign wb_data   = wbq_ledger[wbq_head[1:0]];

    // A passed grant of an uncached sender writes nothing back. src keeps
    // the two pushes out of the same cycle.
    assign push_victim   = tst_valid && tst_victim && (tst_victim_dirty || victim_expired);
    assign push_straight = wr_valid && wr_straight;

    always @(posedge clk) begin
        if (rst) begin
            wbq_head <= 3'd0;
            wbq_tail <= 3'd0;
        end else begin
            if (wb_fire)
                wbq_head <= wbq_head + 3'd1;
            if (push_victim || push_straight)
                wbq_tail <= wbq_tail + 3'd1;
        end
        if (push_victim) begin
            wbq_sender[wbq_tail[1:0]] <= tst_victim_sender;
            wbq_ledger[wbq_tail[1:0]] <= victim_ledger;
        end else if (push_straight) begin
            wbq_sender[wbq_tail[1:0]] <= wr_sender;
            wbq_ledger[wbq_tail[1:0]] <= wr_data;
        end
    end

    // WRITE-BACK QUEUE LOOKUP
    // Each slot's youngest queue entry of its sender is registered for the
    // next cycle, so that src only reads the entry it names. The compares
    // run on the queue as it stands. This cycle's push then names the tail
    // entry when it matches, and this cycle's pop can only remove a match on
    // the head entry, which is then the slot's only match.
    reg  [3:0]  queue_live;
    reg  [3:0]  queue_match;
    reg  [1:0]  queue_look;
    reg         old_found;
    reg  [1:0]  old_entry;
    reg  [3:0]  push_match;
    reg  [3:0]  next_found;
    reg  [1:0]  next_entry [0:3];
    wire        wbq_push = push_victim || push_straight;
    integer     j;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1)
            queue_live[j] = {1'b0, j[1:0] - wbq_head[1:0]} < wbq_count;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1)
                queue_match[j] = queue_live[j] && wbq_sender[j] == slot_sender[i];
            old_found = |queue_match;
            old_entry = 2'd0;
            for (j = 4; j >= 1; j = j - 1) begin
                queue_look = wbq_tail[1:0] - j[1:0];
                if (queue_match[queue_look])
                    old_entry = queue_look;
            end
            push_match[i] = push_victim ? tst_victim_sender == slot_sender[i] :
                                          push_straight && wr_sender == slot_sender[i];
            next_found[i] = push_match[i] || (old_found && !(wb_fire && old_entry == wbq_head[1:0]));
            next_entry[i] = push_match[i] ? wbq_tail[1:0] : old_entry;
        end
    end

    wire [1:0]  next_head = wbq_head[1:0] + {1'b0, wb_fire};
    reg  [15:0] next_head_sender;

    always @(*) begin
        next_head_sender = wbq_sender[next_head];
        if (wbq_push && wbq_tail[1:0] == next_head)
            next_head_sender = push_victim ? tst_victim_sender : wr_sender;
    end

    reg [3:0] next_head_match;

    // A slot taken now can have its fetch taken in the next cycle, so a free
    // tail slot compares the offered sender. Whether the offer is taken
    // does not matter, because a free slot's match is never used.
    wire head_offered = next_head_sender == op_sender;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            next_head_match[i] = op_valid && tail == i[1:0] && !slot_valid[i] ? head_offered :
                                 next_head_sender == slot_sender[i];
    end

    always @(posedge clk) begin
        slot_wbq_head <= next_head_match;
        src_wbq_found <= next_found[s];
        src_wbq_entry <= next_entry[s];
    end

    // FETCH TABLE
    // With no fetch waiting, the one made at accept is offered in the same
    // cycle, which saves a cycle on every miss. The entry is written as
    // usual, and a fetch taken now is marked taken in its slot at accept.
    // It waits for the next cycle while the queue offers a write of the
    // same sender. If that write is taken now, the slot takes the written
    // ledger at accept and its fetch is dropped when it returns.
    wire alloc_fetch = take_lookup && (op_arrival || op_grant);
    wire fetch_empty = fetch_send == fetch_tail;
    wire same_write  = wb_valid && wb_sender == op_sender;
    wire written_now = alloc_fetch && same_write && wb_ready;
    wire fetch_early = alloc_fetch && !same_write;
    wire fetch_now   = fetch_empty && fetch_early && fetch_ready;

    assign fetch_valid  = !rst && (!fetch_empty || fetch_early);
    assign fetch_sender = fetch_empty ? op_sender : fetch_entry_sender[fetch_send[2:0]];
    assign fetch_tag    = {1'b0, fetch_send[2:0]};

    always @(posedge clk) begin
        if (rst) begin
            fetch_tail <= 4'd0;
            fetch_send <= 4'd0;
            fetch_head <= 4'd0;
            fetch_live <= 8'd0;
        end else begin
            if (alloc_fetch)
                fetch_tail <= fetch_tail + 4'd1;
            if (fetch_fire)
                fetch_send <= fetch_send + 4'd1;
            if (rd_valid)
                fetch_head <= fetch_head + 4'd1;

            if (rd_valid)
                fetch_live[rd_tag[2:0]] <= 1'b0;
            if (src_proceed && (slot_fstate[s] == F_QUEUED || slot_fstate[s] == F_TAKEN))
                fetch_live[slot_fentry[s]] <= 1'b0;
            for (i = 0; i < 4; i = i + 1)
                if (written[i] && (slot_fstate[i] == F_QUEUED || slot_fstate[i] == F_TAKEN))
                    fetch_live[slot_fentry[i]] <= 1'b0;
            if (alloc_fetch)
                fetch_live[fetch_tail[2:0]] <= !written_now;
        end
        if (alloc_fetch) begin
            fetch_entry_slot[fetch_tail[2:0]] <= tail;
            fetch_entry_sender[fetch_tail[2:0]] <= op_sender;
        end
    end

    // METER SOURCE
    // The oldest arrival not through src, found from src on and from the
    // slot after it, and picked by src_proceed last.
    reg [1:0] stay_pick, move_pick;
    reg       stay_found, move_found;
    reg [1:0] meter_look;

    always @(*) begin
        stay_found = 1'b0;
        stay_pick = s;
        move_found = 1'b0;
        move_pick = s;
        for (k = 3; k >= 0; k = k - 1) begin
            meter_look = s + k[1:0];
            if (slot_valid[meter_look] && slot_arrival[meter_look] && !slot_srcdone[meter_look]) begin
                stay_found = 1'b1;
                stay_pick = meter_look;
                if (k != 0) begin
                    move_found = 1'b1;
                    move_pick = meter_look;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            meter_shown <= 1'b0;
        else
            meter_shown <= src_proceed ? move_found : stay_found;
        meter_slot <= src_proceed ? move_pick : stay_pick;
        meter_class <= src_proceed ? slot_class[move_pick] : slot_class[stay_pick];
        meter_stamp <= src_proceed ? slot_stamp[move_pick] : slot_stamp[stay_pick];
    end

    // SLOT STATE
    // The src copies of the stamp and horizon follow the write of the slot
    // in this cycle.
    wire fill_here    = tail == src_ptr && !slot_valid[tail];
    wire horizon_here = p4_valid && p4_slot == src_ptr;

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 4'd0;
            slot_ready <= 4'd0;
            slot_srcdone <= 4'd0;
            tail <= 2'd0;
            accepted_last <= 1'b0;
            newest_valid <= 1'b0;
        end else begin
            accepted_last <= take_lookup;

            if (p4_valid)
                slot_ready[p4_slot] <= 1'b1;
            if (src_proceed)
                slot_srcdone[s] <= 1'b1;
            if (wr_valid)
                slot_valid[wr_slot] <= 1'b0;

            if (take_slot) begin
                slot_valid[tail] <= 1'b1;
                slot_ready[tail] <= op_plain;
                slot_srcdone[tail] <= 1'b0;
                tail <= tail + 2'd1;
            end

            if (accept && op_arrival)
                newest_valid <= 1'b1;
            else if (accept && (cancel_match || (good_end && newest_match)))
                newest_valid <= 1'b0;
        end

        if (accept && op_arrival) begin
            newest_sender <= op_sender;
            newest_tag <= op_tag;
        end

        src_stamp <= fill_here ? op_stamp : slot_stamp[src_ptr];
        src_horizon <= horizon_here ? p4_horizon : slot_horizon[src_ptr];
        src_low <= horizon_here ? p4_low : slot_low[src_ptr];
        src_wraps <= horizon_here ? p4_wraps : slot_wraps[src_ptr];
        src_near <= horizon_here ? p4_near : slot_near[src_ptr];

        // Fetch progress, latest assignment wins
        for (i = 0; i < 4; i = i + 1) begin
            if (fetch_fire && fetch_live[fetch_send[2:0]] && fetch_entry_slot[fetch_send[2:0]] == i[1:0])
                slot_fstate[i] <= F_TAKEN;
            if (rd_live && fetch_entry_slot[rd_tag[2:0]] == i[1:0]) begin
                slot_fstate[i] <= F_RETURNED;
                slot_fdata[i] <= rd_data;
                slot_ferror[i] <= rd_error;
            end
            if (written[i]) begin
                slot_fstate[i] <= F_RETURNED;
                slot_fdata[i] <= wb_data;
                slot_ferror[i] <= ECC_CLEAN;
            end
        end
        if (src_proceed)
            slot_fstate[s] <= F_NONE;

        // The operation's own fields go into the free tail slot in every
        // cycle, so that their writes do not wait for the accept. Fields
        // that younger lookups still read after the slot is freed are
        // written only when it is taken.
        if (!slot_valid[tail]) begin
            slot_kind[tail] <= op_kind;
            slot_arrival[tail] <= op_arrival;
            slot_cancel[tail] <= cancel_match;
            slot_lookup[tail] <= op_lookup;
            slot_open[tail] <= newest_valid && newest_sender == op_sender;
            slot_sender[tail] <= op_sender;
            slot_class[tail] <= op_class;
            slot_epoch[tail] <= op_epoch;
            slot_seq[tail] <= op_seq;
            slot_length[tail] <= op_length;
            slot_count[tail] <= op_remaining;
            slot_stamp[tail] <= op_stamp;
            slot_tag[tail] <= op_tag;
            slot_fentry[tail] <= fetch_tail[2:0];
            slot_fdata[tail] <= wb_data;
            slot_ferror[tail] <= ECC_CLEAN;
        end
        if (take_slot) begin
            slot_grant[tail] <= op_grant;
            slot_fstate[tail] <= !(op_arrival || op_grant) ? F_NONE : written_now ? F_RETURNED :
                                 fetch_now ? F_TAKEN : F_QUEUED;
            slot_has_way[tail] <= 1'b0;
            slot_hit[tail] <= 1'b0;
            slot_fwd[tail] <= 1'b0;
            slot_vfwd[tail] <= 1'b0;
            slot_victim[tail] <= 1'b0;
            slot_all_holes[tail] <= 1'b0;
        end

        // Directory results: the way in stage 3 for younger lookups, the
        // rest in stage 4 for src
        if (p3_leave) begin
            slot_way[p3_slot] <= sel_way;
            slot_has_way[p3_slot] <= sel_hit || sel_install;
        end
        if (p4_valid) begin
            slot_hit[p4_slot] <= p4_hit;
            slot_all_holes[p4_slot] <= p4_all_holes;
            slot_victim[p4_slot] <= p4_victim;
            slot_victim_sender[p4_slot] <= {p4_victim_tag, p4_set};
            slot_fwd[p4_slot] <= p4_fwd;
            slot_fwd_slot[p4_slot] <= p4_fwd_slot;
            slot_vfwd[p4_slot] <= p4_victim && p4_held;
            slot_vfwd_slot[p4_slot] <= p4_held_slot;
            slot_age_tick[p4_slot] <= p4_age_tick;
        end

        if (p4_valid) begin
            slot_cache_expired[p4_slot] <= cache_gap &&
                                           !hole_live(p4_stamp, p4_low, p4_wraps, p4_near, p4_horizon,
                                                      p4_window[95:64]);
            slot_horizon[p4_slot] <= p4_horizon;
            slot_low[p4_slot] <= p4_low;
            slot_wraps[p4_slot] <= p4_wraps;
            slot_near[p4_slot] <= p4_near;
            slot_cache_highest[p4_slot] <= cache_highest;
            slot_cache_run[p4_slot] <= cache_run;
            slot_cache[p4_slot] <= p4_fixed;
            slot_cache_dirty[p4_slot] <= p4_raw[73] || p4_raw[72];
            slot_cache_error[p4_slot] <= p4_error;
            slot_cache_window[p4_slot] <= p4_window[63:0];
            slot_cache_hole[p4_slot] <= p4_window[95:64];
            slot_cache_gap[p4_slot] <= cache_gap;
        end
    end

    // EARLY EVENT
    // The scheduler starts its block RAM reads from these.
    assign early_valid  = upd_valid;
    assign early_kind   = upd_kind;
    assign early_sender = upd_sender;

endmodule
