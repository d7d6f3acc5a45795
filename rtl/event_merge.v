// Stream of one port's operations into its ledger engine, kept in stamp order.
module event_merge #(
    parameter HOLD_AFTER = 1024                 // cycles a configuration write waits for a gap
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] stamp,

    // PARSER
    input  wire        parser_valid,
    output wire        parser_ready,
    input  wire        parser_busy,             // holds an operation not yet offered
    input  wire        parser_ahead,            // takes an item between packets now
    input  wire [1:0]  parser_kind,
    input  wire [15:0] parser_sender,
    input  wire [2:0]  parser_class,
    input  wire [3:0]  parser_epoch,
    input  wire [15:0] parser_seq,
    input  wire [12:0] parser_length,
    input  wire [31:0] parser_remaining,
    input  wire [31:0] parser_stamp,
    input  wire [5:0]  parser_tag,
    output reg         parser_hold,

    // SCHEDULER
    input  wire        stopped,                 // port frozen now or in the cycle before
    input  wire        sched_valid,
    output wire        sched_ready,
    input  wire        sched_sweep,
    input  wire [15:0] sched_sender,

    // RELEASE RECEIVER
    input  wire        release_valid,
    output wire        release_take,
    input  wire [2:0]  release_class,
    input  wire [31:0] release_count,

    // CONFIGURATION
    input  wire        cfg_pending,
    output reg         cfg_apply,
    output reg  [31:0] cfg_stamp,
    input  wire        engine_idle,

    // ENGINE
    output wire        op_valid,
    input  wire        op_ready,
    output wire [2:0]  op_kind,
    output wire [15:0] op_sender,
    output wire [2:0]  op_class,
    output wire [3:0]  op_epoch,
    output wire [15:0] op_seq,
    output wire [12:0] op_length,
    output wire [31:0] op_remaining,
    output wire [31:0] op_stamp,
    output wire [5:0]  op_tag
);

    localparam [2:0] KIND_GRANT   = 3'd2;
    localparam [2:0] KIND_RELEASE = 3'd4;
    localparam [2:0] KIND_SWEEP   = 3'd5;

    // HELD REQUEST
    // A grant or release waits in the merge until a cycle where the parser
    // shows no operation and takes no item between packets. It is offered
    // there, stamped with the cycle before, so every operation the parser
    // stamped earlier has gone ahead of it and the lookup never blocks the
    // cycle in which a header just taken reaches the engine.
    //
    // A sweep cannot wait behind the parser, because an arrival passing it
    // could fill the empty queue it was chosen for. It is taken only in such
    // a cycle, keeps the stamp of the cycle before its take, and goes ahead
    // of the parser in the next. It does not block the engine's next cycle.
    reg        held_late;                       // grant or release
    reg        held_first;                      // sweep
    reg        held_grant;
    reg [2:0]  held_kind;
    reg [15:0] held_sender;
    reg [2:0]  held_class;
    reg [31:0] held_count;
    reg [31:0] held_stamp;
    reg        release_turn;                    // alternates grants and releases

    wire held_valid = held_late || held_first;
    wire quiet      = !parser_valid && !parser_busy;
    wire cfg_wait   = cfg_pending && !cfg_apply;
    wire cfg_busy   = cfg_pending || cfg_apply;     // no request in the apply cycle

    wire open_slot  = !reset && !held_valid && !cfg_busy;
    wire take_rel   = open_slot && release_valid && (release_turn || !sched_valid);
    wire take_sched = open_slot && sched_valid && !take_rel && !stopped &&
                      (!sched_sweep || (quiet && !parser_ahead));
    wire take_first = take_sched && sched_sweep;

    // A grant stamped with the cycle before must find the port running in
    // that cycle too. The parser never holds a queued operation without
    // showing one, so the offer reads parser_valid alone and op_valid comes
    // from registers through two levels of logic.
    wire late_ready = held_late && !(held_grant && stopped);
    wire offer      = held_first || (late_ready && !parser_valid && !parser_ahead);
    wire held_out   = held_first || !parser_valid;     // selects the fields

    assign sched_ready  = take_sched;
    assign release_take = take_rel;

    always @(posedge clk) begin
        if (reset) begin
            held_late    <= 1'b0;
            held_first   <= 1'b0;
            release_turn <= 1'b0;
        end else begin
            if (offer && op_ready) begin
                held_late  <= 1'b0;
                held_first <= 1'b0;
            end
            if (take_rel || take_sched) begin
                held_late    <= !take_first;
                held_first   <= take_first;
                release_turn <= take_sched;
            end
        end

        if (take_rel) begin
            held_kind  <= KIND_RELEASE;
            held_grant <= 1'b0;
            held_class <= release_class;
            held_count <= release_count;
        end else if (take_sched) begin
            held_kind  <= sched_sweep ? KIND_SWEEP : KIND_GRANT;
            held_grant <= !sched_sweep;
            held_class <= 3'd0;
            held_count <= 32'd0;
        end
        if (take_rel || take_sched)
            held_sender <= sched_sender;

        // Cycle before the offer, or before a sweep's take
        if (take_first)
            held_stamp <= stamp - 32'd1;
        else if (!held_first)
            held_stamp <= stamp;
    end

    // CONFIGURATION APPLY
    // A write waits for a natural gap in the port's traffic. After
    // HOLD_AFTER cycles the parser stops taking beats until the engine has
    // drained, which the receive FIFO absorbs.
    reg [10:0] wait_count;

    always @(posedge clk) begin
        if (reset) begin
            cfg_apply   <= 1'b0;
            parser_hold <= 1'b0;
            wait_count  <= 11'd0;
        end else begin
            cfg_apply <= 1'b0;
            if (!cfg_wait) begin
                wait_count  <= 11'd0;
                parser_hold <= 1'b0;
            end else if (engine_idle && quiet && !held_valid) begin
                cfg_apply   <= 1'b1;
                cfg_stamp   <= stamp;
                parser_hold <= 1'b0;
            end else if (wait_count == HOLD_AFTER[10:0]) begin
                parser_hold <= 1'b1;
            end else begin
                wait_count <= wait_count + 11'd1;
            end
        end
    end

    // ENGINE
    assign parser_ready = !held_first && op_ready && !reset;
    assign op_valid     = parser_valid || offer;
    assign op_kind      = held_out ? held_kind : {1'b0, parser_kind};
    assign op_sender    = held_out ? held_sender : parser_sender;
    assign op_class     = held_out ? held_class : parser_class;
    assign op_epoch     = parser_epoch;
    assign op_seq       = parser_seq;
    assign op_length    = parser_length;
    assign op_remaining = held_out ? held_count : parser_remaining;
    assign op_stamp     = held_out ? held_stamp : parser_stamp;
    assign op_tag       = parser_tag;

endmodule
