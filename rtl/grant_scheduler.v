// Grant scheduler of one port: request queue, sweep, class counts, shares and pools.
module grant_scheduler #(
    parameter CLASSES = 4                       // 2, 4 or 8
) (
    input  wire                  clk,
    input  wire                  reset,

    // LEDGER STAGE
    input  wire                  early_valid,
    input  wire [2:0]            early_kind,
    input  wire [15:0]           early_sender,
    output wire                  early_ready,

    // LEDGER STAGE EVENTS
    input  wire                  event_valid,
    input  wire [2:0]            event_kind,
    input  wire [15:0]           event_sender,
    input  wire                  event_judged,
    input  wire [2:0]            event_old_class,
    input  wire [2:0]            event_class,
    input  wire                  event_request,
    input  wire                  event_withdraw,
    input  wire [15:0]           event_unsolicited,
    input  wire [1:0]            event_outcome,
    input  wire [10:0]           event_units,
    input  wire [15:0]           event_discarded,
    input  wire                  event_uncached,
    input  wire [31:0]           event_count,

    // ENGINE
    output reg                   grant_pending,
    output wire [11*CLASSES-1:0] class_share,
    output wire [11*CLASSES-1:0] class_pool,

    // EVENT MERGE
    output wire                  sched_valid,
    input  wire                  sched_ready,
    output wire                  sched_sweep,
    output wire [15:0]           sched_sender,

    // PORT STATE AND CONFIGURATION
    input  wire                  frozen,
    input  wire                  grant_room,
    input  wire                  engine_idle,
    input  wire [24*CLASSES-1:0] cfg_pool_size,

    // COUNTERS
    output wire [12:0]           queue_depth,
    output wire [16:0]           unqueued_count
);

    localparam INDEX_BITS = $clog2(CLASSES);

    localparam [2:0] KIND_ARRIVAL = 3'd0;
    localparam [2:0] KIND_CANCEL  = 3'd1;
    localparam [2:0] KIND_GRANT   = 3'd2;
    localparam [2:0] KIND_RELEASE = 3'd4;
    localparam [2:0] KIND_SWEEP   = 3'd5;

    localparam [1:0] OUTCOME_PASS = 2'd0;
    localparam [1:0] OUTCOME_NEW  = 2'd1;

    localparam [12:0] QUEUE_FULL   = 13'd4096;
    localparam [4:0]  UNCACHED_GAP = 5'd20;

    // The scheduler keeps its own counted class, so the ledger's old class
    // is not needed, and the kind comes from early_kind a cycle ahead. Class
    // bits above the table index alias lower classes.
    wire unused_inputs = &{1'b0, event_old_class, event_class, event_kind};

    genvar g;

    function [9:0] limit;
        input [17:0] units;
        limit = |units[17:10] ? 10'd1023 : units[9:0];
    endfunction

    // The pool_size of the classes whose select bits are set, ORed
    function [23:0] size_or;
        input [CLASSES-1:0]    hot;
        input [24*CLASSES-1:0] sizes;
        integer c;
        begin
            size_or = 24'd0;
            for (c = 0; c < CLASSES; c = c + 1)
                size_or = size_or | (sizes[24*c +: 24] & {24{hot[c]}});
        end
    endfunction

    // Pool or pool size in 64-byte units, limited to 0 to 1,024, from the
    // byte count shifted right by six
    function [10:0] units_of;
        input [34:0] units;
        units_of = units[34] ? 11'd0 : |units[33:10] ? 11'd1024 : {1'b0, units[9:0]};
    endfunction

    // CLEAR AFTER RESET
    // The word ports of the pending and queued bitmaps write zeros, 1,024 cycles.
    reg       clearing;
    reg [9:0] clear_word;

    always @(posedge clk) begin
        if (reset) begin
            clearing   <= 1'b1;
            clear_word <= 10'd0;
        end else if (clearing) begin
            clear_word <= clear_word + 10'd1;
            if (&clear_word)
                clearing <= 1'b0;
        end
    end

    assign early_ready = !reset && !clearing;

`ifndef SYNTHESIS
`ifndef SCHEDULER_CLEAR_EVENTS
    // CLEAR CHECK
    // In the port the engine's own reset sweep keeps it from offering an
    // event here, so one that comes is lost and stops the simulation. The
    // unit testbench defines SCHEDULER_CLEAR_EVENTS for the run that offers
    // such events to see them ignored.
    always @(posedge clk)
        if (early_valid && !reset && clearing)
            $fatal(1, "%m: event offered while early_ready is low, in the clear after reset");
`endif
`endif

    // EARLY STAGE
    // The engine shows the coming event's kind and sender a cycle ahead,
    // which starts the reads of the sender's bits. An event offered while
    // early_ready is low is ignored.
    wire early_live = early_valid && early_ready;

    reg seen_valid;
    reg seen_arrival;
    reg seen_cancel;
    reg seen_grant;
    reg seen_release;
    reg seen_sweep;

    always @(posedge clk) begin
        if (reset)
            seen_valid <= 1'b0;
        else
            seen_valid <= early_live;
        seen_arrival <= early_kind == KIND_ARRIVAL;
        seen_cancel  <= early_kind == KIND_CANCEL;
        seen_grant   <= early_kind == KIND_GRANT;
        seen_release <= early_kind == KIND_RELEASE;
        seen_sweep   <= early_kind == KIND_SWEEP;
    end

    // EVENT DECODE
    wire                  live        = event_valid && seen_valid;
    wire                  judged      = live && seen_arrival && event_judged;
    wire                  cancel_now  = live && seen_cancel;
    wire                  grant_now   = live && seen_grant;
    wire                  release_now = live && seen_release;
    wire                  sweep_now   = live && seen_sweep;
    wire                  withdrawn   = event_withdraw && !event_request;
    wire [INDEX_BITS-1:0] event_index = event_class[INDEX_BITS-1:0];

    // QUEUE STATE
    reg  [12:0] depth;
    reg  [11:0] head_index;
    reg  [11:0] tail_index;
    reg  [15:0] head;
    wire [15:0] queue_a;                        // the entry behind the head
    reg  [16:0] unqueued;                       // pending and not queued
    reg  [15:0] sweep_pointer;
    reg  [63:0] sweep_mask;                     // bits at or above the pointer's offset

    wire [9:0] window_word = sweep_pointer[15:6];
    wire [9:0] window_next = window_word + 10'd1;

    // Queue flags for the event cycle, registered from the counts. The
    // counts change only in event cycles, which are at least two apart, so
    // the flags are current in every event cycle.
    reg room;                                   // fewer than 4,096 queued
    reg queue_empty;
    reg queue_single;
    reg any_unqueued;

    always @(posedge clk) begin
        if (reset) begin
            room         <= 1'b1;
            queue_empty  <= 1'b1;
            queue_single <= 1'b0;
            any_unqueued <= 1'b0;
        end else begin
            room         <= depth != QUEUE_FULL;
            queue_empty  <= depth == 13'd0;
            queue_single <= depth == 13'd1;
            any_unqueued <= unqueued != 17'd0;
        end
    end

    // SENDER BITMAPS
    // Port A reads the sender's bits in the early cycle and writes them in
    // the event cycle. The pending bitmap also reads the new head's bit in
    // the cycle of a grant. Port B fills the sweep window and sets the swept
    // sender's queued bit.
    (* keep *) wire was_pending;
    (* keep *) wire was_queued;
    wire [63:0] pending_b;
    wire [63:0] queued_b;

    (* keep *) wire push_try = judged && event_request && room;    // queued if it was not
    reg         queued_write_a;
    reg  [3:0]  pending_write_b;
    reg  [9:0]  pending_word_b;
    reg  [3:0]  queued_write_b;
    reg  [9:0]  queued_word_b;
    reg  [63:0] queued_data_b;

    sched_bitmap pending_bits (
        .clk      (clk),
        .a_access (early_live || live),
        .a_write  (judged && (event_request || event_withdraw)),
        .a_sender (early_valid ? early_sender : grant_now ? queue_a : event_sender),
        .a_data   (event_request),
        .a_bit    (was_pending),
        .b_write  (pending_write_b),
        .b_word   (pending_word_b),
        .b_data   (64'd0),
        .b_read   (pending_b)
    );

    sched_bitmap queued_bits (
        .clk      (clk),
        .a_access (early_live || live),
        .a_write  (queued_write_a),
        .a_sender (early_valid ? early_sender : grant_now ? head : event_sender),
        .a_data   (judged),
        .a_bit    (was_queued),
        .b_write  (queued_write_b),
        .b_word   (queued_word_b),
        .b_data   (queued_data_b),
        .b_read   (queued_b)
    );

    // COUNTED CLASS
    // Means something only while the sender is pending, so it needs no clear.
    (* keep *) wire [INDEX_BITS-1:0] counted;

    sched_lanes #(.WIDTH(INDEX_BITS)) counted_class (
        .clk    (clk),
        .access (early_live || live),
        .write  (judged),
        .sender (early_valid ? early_sender : event_sender),
        .data   (event_index),
        .field  (counted)
    );

    // ARRIVAL UPDATE
    // Every write that an arrival makes is known from the event alone. The
    // bits from the RAMs decide only what is counted: the queue push, the
    // unqueued count and the class moves. The terms from the event are kept
    // as nets, because the mapper takes every input as early and would
    // otherwise place the late RAM bits deepest.
    (* keep *) wire left_out   = judged && event_request && !room;                  // a new sender finds the queue full
    (* keep *) wire leaves_out = judged && ((event_request && room) || withdrawn);  // an unqueued sender is pushed or withdraws

    wire arrival_push = push_try && !was_queued;
    wire unqueued_up  = left_out && !was_pending && !was_queued;
    wire unqueued_dn  = leaves_out && was_pending && !was_queued;

    // SWEEP SEARCH
    // Registers hold the two bitmap words that the next sweep examines, kept
    // equal to the RAM by every write, so the sweep reads no RAM. The search
    // runs in every cycle. A grant or sweep event has no event in the cycle
    // before it, so the registered result is current.
    reg [63:0] window_pending [0:1];
    reg [63:0] window_queued  [0:1];
    reg [1:0]  window_ready;

    wire [63:0] open_low  = window_pending[0] & ~window_queued[0] & sweep_mask;
    wire [63:0] open_high = window_pending[1] & ~window_queued[1] & ~sweep_mask;
    wire        found_low;
    wire        found_high;
    wire [5:0]  index_low;
    wire [5:0]  index_high;

    sched_first first_low (
        .bits  (open_low),
        .found (found_low),
        .index (index_low)
    );

    sched_first first_high (
        .bits  (open_high),
        .found (found_high),
        .index (index_high)
    );

    reg        swept_found;
    reg        swept_high;
    reg        swept_last;                      // bit 63 of its word
    reg [15:0] swept;

    always @(posedge clk) begin
        swept_found <= found_low || found_high;
        swept_high  <= !found_low;
        swept_last  <= found_low ? &index_low : &index_high;
        swept       <= found_low ? {window_word, index_low} : {window_next, index_high};
    end

    // GRANT AND SWEEP UPDATE
    // The head is served first. The sweep follows if senders are unqueued
    // and the queue has room after serving.
    wire        served      = grant_now && !queue_empty;
    wire        serve_pass  = served && event_outcome == OUTCOME_PASS;
    wire        requeue     = served && event_outcome != OUTCOME_PASS;
    wire        sweep_run   = (grant_now || sweep_now) && any_unqueued && (room || serve_pass);
    wire        sweep_push  = sweep_run && swept_found;
    wire [15:0] sweep_next  = sweep_push ? swept + 16'd1 : sweep_pointer + 16'd64;
    wire [63:0] head_mask   = 64'd1 << head[5:0];
    wire [63:0] swept_mask  = 64'd1 << swept[5:0];

    // A head cleared in the swept sender's lane word is written with it
    // through the word port, because the two ports must not write one word.
    wire        pass_near   = serve_pass && swept[15:6] == head[15:6];
    wire        pass_merged = pass_near && sweep_push && swept[1:0] == head[1:0];
    wire [63:0] swept_word  = ((swept_high ? window_queued[1] : window_queued[0]) | swept_mask) &
                              ~(pass_near ? head_mask : 64'd0);

    // The arrival's entry is written at the tail whenever it may be pushed,
    // and the tail moves only if it was not queued.
    wire        first_push  = push_try || requeue || sweep_push;
    wire        second_push = requeue && sweep_push;
    wire [15:0] first_entry = judged ? event_sender : requeue ? head : swept;
    wire [1:0]  pushes      = {1'b0, requeue || sweep_push} + {1'b0, second_push};

    // WINDOW LOADS
    reg  load_busy;
    reg  load_slot;
    reg  load_spoiled;

    wire       load_start   = !clearing && !load_busy && window_ready != 2'b11 && !sweep_run;
    wire       load_choice  = window_ready[0];
    wire [9:0] load_address = load_choice ? window_next : window_word;

    // BITMAP PORTS
    always @(*) begin
        pending_write_b = {4{clearing}};
        pending_word_b  = clearing ? clear_word : load_address;

        queued_write_a  = push_try || (serve_pass && !pass_merged);
        queued_write_b  = {4{clearing}};
        queued_word_b   = pending_word_b;
        queued_data_b   = clearing ? 64'd0 : swept_word;
        if (sweep_push) begin
            queued_write_b = 4'd1 << swept[1:0];
            queued_word_b  = swept[15:6];
        end
    end

    // REQUEST QUEUE
    // Port A reads the entry behind the head in every cycle without a push,
    // so a grant finds it from the early cycle. Pushes are written in the
    // event cycle, two of them when a requeued head and a swept sender go in
    // together.
    wire [15:0] unused_queue_b;

    sched_ram #(.WIDTH(16), .DEPTH_LOG2(12)) queue (
        .clk       (clk),
        .a_write   (first_push),
        .a_address (first_push ? tail_index : head_index + 12'd1),
        .a_data    (first_entry),
        .a_read    (queue_a),
        .b_write   (second_push),
        .b_address (tail_index + 12'd1),
        .b_data    (swept),
        .b_read    (unused_queue_b)
    );

    // QUEUE, HEAD AND SWEEP POINTER
    wire [12:0] depth_more    = depth + 13'd1;
    wire [12:0] depth_served  = depth + {11'd0, pushes} - {12'd0, served};
    wire [11:0] tail_more     = tail_index + 12'd1;
    wire [11:0] tail_served   = tail_index + {10'd0, pushes};
    wire [16:0] unqueued_more = unqueued + 17'd1;
    wire [16:0] unqueued_less = unqueued - 17'd1;

    wire head_from_queue = served && !queue_single;
    wire head_pushed     = (arrival_push && queue_empty) ||
                           (((serve_pass && queue_single) || (sweep_now && queue_empty)) && sweep_push);

    reg pending_reload;                         // the new head's pending bit arrives

    always @(posedge clk) begin
        if (reset) begin
            depth          <= 13'd0;
            head_index     <= 12'd0;
            tail_index     <= 12'd0;
            head           <= 16'd0;
            unqueued       <= 17'd0;
            sweep_pointer  <= 16'd0;
            sweep_mask     <= {64{1'b1}};
            pending_reload <= 1'b0;
        end else begin
            if (judged) begin
                if (arrival_push) begin
                    depth      <= depth_more;
                    tail_index <= tail_more;
                end
            end else if (grant_now || sweep_now) begin
                depth      <= depth_served;
                tail_index <= tail_served;
            end
            head_index <= head_index + {11'd0, served};

            if (unqueued_up)
                unqueued <= unqueued_more;
            else if (unqueued_dn || sweep_push)
                unqueued <= unqueued_less;

            if (head_from_queue)
                head <= queue_a;
            else if (head_pushed)
                head <= judged ? event_sender : swept;
            pending_reload <= head_from_queue;

            if (sweep_run) begin
                sweep_pointer <= sweep_next;
                sweep_mask    <= {64{1'b1}} << sweep_next[5:0];
            end
        end
    end

    // GRANT PENDING
    // The head's pending bit, followed through every arrival of the head.
    // A head taken from the queue RAM has its bit read in the grant's cycle
    // and taken in the cycle after.
    wire head_arrival = judged && event_sender == head && (event_request || event_withdraw);

    always @(posedge clk) begin
        if (reset)
            grant_pending <= 1'b0;
        else if (head_arrival)
            grant_pending <= event_request;
        else if (head_pushed)
            grant_pending <= 1'b1;
        else if (pending_reload)
            grant_pending <= was_pending;
    end

    // WINDOW UPDATE
    // A write in the cycle where a load reads the same word spoils the load,
    // which then runs again. A write in the cycle where the load returns
    // replaces the returned bits.
    reg [63:0] slot_pending [0:1];
    reg [63:0] slot_queued  [0:1];
    reg [1:0]  slot_ready;

    wire [63:0] arrival_mask = 64'd1 << event_sender[5:0];
    wire        pending_set  = judged && (event_request || event_withdraw);

    always @(*) begin : window_writes
        integer    x;
        reg [9:0]  slot_word;
        reg [63:0] arrival_bit;
        for (x = 0; x < 2; x = x + 1) begin
            slot_word       = x == 0 ? window_word : window_next;
            slot_pending[x] = window_pending[x];
            slot_queued[x]  = window_queued[x];
            slot_ready[x]   = window_ready[x];
            if (load_busy && load_slot == x[0] && !load_spoiled) begin
                slot_pending[x] = pending_b;
                slot_queued[x]  = queued_b;
                slot_ready[x]   = 1'b1;
            end
            if (serve_pass && head[15:6] == slot_word)
                slot_queued[x] = slot_queued[x] & ~head_mask;
            if (sweep_push && swept[15:6] == slot_word)
                slot_queued[x] = swept_word;
            arrival_bit = event_sender[15:6] == slot_word ? arrival_mask : 64'd0;
            if (pending_set)
                slot_pending[x] = (slot_pending[x] & ~arrival_bit) | (event_request ? arrival_bit : 64'd0);
            if (push_try)
                slot_queued[x] = slot_queued[x] | arrival_bit;
        end
    end

    // The pointer stays in its word, moves one word on (the window slides)
    // or two (the window reloads), which the search flags tell without the
    // pointer's sum.
    wire window_slides = sweep_run && (!swept_found || (swept_high ? !swept_last : swept_last));
    wire window_moves  = sweep_run && swept_found && swept_high && swept_last;
    wire spoils_load   = (pending_set && event_sender[15:6] == load_address) ||
                         (serve_pass && head[15:6] == load_address);

    always @(posedge clk) begin
        if (reset) begin
            window_ready <= 2'b00;
            load_busy    <= 1'b0;
        end else if (clearing) begin
            window_pending[0] <= 64'd0;
            window_pending[1] <= 64'd0;
            window_queued[0]  <= 64'd0;
            window_queued[1]  <= 64'd0;
            window_ready      <= 2'b11;
            load_busy         <= 1'b0;
        end else begin
            if (window_slides) begin
                window_pending[0] <= slot_pending[1];
                window_queued[0]  <= slot_queued[1];
                window_ready      <= {1'b0, slot_ready[1]};
            end else if (window_moves) begin
                window_ready <= 2'b00;
            end else begin
                window_pending[0] <= slot_pending[0];
                window_pending[1] <= slot_pending[1];
                window_queued[0]  <= slot_queued[0];
                window_queued[1]  <= slot_queued[1];
                window_ready      <= slot_ready;
            end

            load_busy <= load_start;
            if (load_start) begin
                load_slot    <= load_choice;
                load_spoiled <= spoils_load;
            end
        end
    end

    // ISSUE
    // A sweep waits for an idle engine, so that no arrival ahead of it can
    // still fill the queue. Nothing is requested while a share is being
    // refreshed, so no grant reaches the ledger stage with a share of the
    // old pool_size.
    reg       in_flight;
    reg [4:0] hold;                             // cycles left after an uncached grant
    wire      shares_current;

    wire want_sweep = depth == 13'd0 && unqueued != 17'd0 && engine_idle && !event_valid;

    assign sched_valid  = !reset && !clearing && !in_flight && !frozen && grant_room && hold == 5'd0 &&
                          window_ready == 2'b11 && shares_current && (depth != 13'd0 || want_sweep);
    assign sched_sweep  = depth == 13'd0;
    assign sched_sender = head;

    always @(posedge clk) begin
        if (reset) begin
            in_flight <= 1'b0;
            hold      <= 5'd0;
        end else begin
            if (sched_valid && sched_ready)
                in_flight <= 1'b1;
            else if (grant_now || sweep_now)
                in_flight <= 1'b0;

            if (grant_now && event_uncached)
                hold <= UNCACHED_GAP;
            else if (hold != 5'd0)
                hold <= hold - 5'd1;
        end
    end

    assign queue_depth    = depth;
    assign unqueued_count = unqueued;

    // POOL SIZE INPUTS
    wire [23:0] pool_size [0:CLASSES-1];
    wire [23:0] size_here;                      // of the event's class, or of the class a refresh picked

    generate
        for (g = 0; g < CLASSES; g = g + 1) begin : size_inputs
            assign pool_size[g] = cfg_pool_size[24*g +: 24];
        end
    endgenerate

    // CLASS STATE
    // Each class keeps its count n, the shift ceil(log2(max(1, n))), its
    // pool size in units shifted by it and by one less, and flags for the
    // next steps. A step of n by one moves the shift by at most one, so the
    // new spans are shifts by one of the old ones and no step needs a barrel
    // shifter. The event's own class is stepped in the cycle after the event
    // and written there. The class that a move leaves is stepped in the same
    // cycle and written a cycle later, which is still before the next step.
    (* ram_style = "distributed" *) reg [16:0] class_count     [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [4:0]  class_shift     [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [3:0]  class_flags     [0:CLASSES-1];   // rise, fall, rise_after, fall_after
    (* ram_style = "distributed" *) reg [17:0] class_span      [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [17:0] class_span_wide [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [17:0] class_base      [0:CLASSES-1];
    (* ram_style = "distributed" *) reg        class_low       [0:CLASSES-1];
    (* ram_style = "distributed" *) reg [9:0]  class_share_up  [0:CLASSES-1];   // share at n + 1

    reg [9:0] share      [0:CLASSES-1];
    reg [9:0] share_down [0:CLASSES-1];         // share at n_c - 1

    // EVENT CLASS SELECT
    // The share register of each class takes its share at n + 1 or at n - 1
    // in the event cycle. Which of the two is known from the event alone, so
    // the pending bit and counted class from the RAMs only enable the write,
    // three LUT levels behind the RAMs. Only the event's own class can rise,
    // so its share at n + 1 comes from the table. A class that a move leaves
    // can be any class, so every class keeps its share at n - 1 in a
    // register.
    reg  [CLASSES-1:0] committed;               // a share refresh writes this class
    wire [CLASSES-1:0] takes_bus;
    wire [CLASSES-1:0] changes;

    generate
        for (g = 0; g < CLASSES; g = g + 1) begin : class_select
            wire own = event_index == g[INDEX_BITS-1:0];

            (* keep *) wire change_here  = (judged && (!own || withdrawn)) || committed[g];     // pending, counted here
            (* keep *) wire change_other = (judged && own && !withdrawn) || committed[g];      // pending, counted elsewhere
            (* keep *) wire change_new   = (judged && own && event_request) || committed[g];   // not pending
            wire here = counted == g[INDEX_BITS-1:0];

            assign takes_bus[g] = !live || (own && !withdrawn);
            assign changes[g]   = was_pending ? (here ? change_here : change_other) : change_new;
        end
    endgenerate

    // Steps of the own class and of the class that a move leaves
    reg                  own_up;
    reg                  own_down;
    reg [INDEX_BITS-1:0] own_class;
    reg                  left_down;
    reg [INDEX_BITS-1:0] left_class;

    wire own_write = own_up || own_down;

    always @(posedge clk) begin
        if (reset) begin
            own_up    <= 1'b0;
            own_down  <= 1'b0;
            left_down <= 1'b0;
        end else begin
            own_up    <= judged && !withdrawn && (was_pending ? counted != event_index : event_request);
            own_down  <= judged && withdrawn && was_pending && counted == event_index;
            left_down <= judged && was_pending && counted != event_index;
        end
        own_class  <= event_index;
        left_class <= counted;
    end

    // Step units
    wire [16:0] own_count     = class_count[own_class];
    wire [4:0]  own_shift     = class_shift[own_class];
    wire [3:0]  own_flags     = class_flags[own_class];
    wire [17:0] own_span      = class_span[own_class];
    wire [17:0] own_span_wide = class_span_wide[own_class];
    wire [17:0] own_base      = class_base[own_class];
    wire        own_low       = class_low[own_class];

    wire [16:0] own_next_count;
    wire [4:0]  own_next_shift;
    wire [17:0] own_next_span;
    wire [17:0] own_next_span_wide;
    wire [3:0]  own_next_flags;
    wire        own_next_low;
    wire [9:0]  own_share_up;
    wire [9:0]  own_share_down;

    sched_step own_step (
        .up              (own_up),
        .count           (own_count),
        .shift           (own_shift),
        .span            (own_span),
        .span_wide       (own_span_wide),
        .base            (own_base),
        .rise            (own_flags[3]),
        .fall            (own_flags[2]),
        .rise_after      (own_flags[1]),
        .fall_after      (own_flags[0]),
        .low             (own_low),
        .next_count      (own_next_count),
        .next_shift      (own_next_shift),
        .next_span       (own_next_span),
        .next_span_wide  (own_next_span_wide),
        .next_rise       (own_next_flags[3]),
        .next_fall       (own_next_flags[2]),
        .next_rise_after (own_next_flags[1]),
        .next_fall_after (own_next_flags[0]),
        .next_low        (own_next_low),
        .share_up        (own_share_up),
        .share_down      (own_share_down)
    );

    wire [16:0] left_count     = class_count[left_class];
    wire [4:0]  left_shift     = class_shift[left_class];
    wire [3:0]  left_flags     = class_flags[left_class];
    wire [17:0] left_span      = class_span[left_class];
    wire [17:0] left_span_wide = class_span_wide[left_class];
    wire [17:0] left_base      = class_base[left_class];
    wire        left_low       = class_low[left_class];

    wire [16:0] left_next_count;
    wire [4:0]  left_next_shift;
    wire [17:0] left_next_span;
    wire [17:0] left_next_span_wide;
    wire [3:0]  left_next_flags;
    wire        left_next_low;
    wire [9:0]  left_share_up;
    wire [9:0]  left_share_down;

    sched_step left_step (
        .up              (1'b0),
        .count           (left_count),
        .shift           (left_shift),
        .span            (left_span),
        .span_wide       (left_span_wide),
        .base            (left_base),
        .rise            (left_flags[3]),
        .fall            (left_flags[2]),
        .rise_after      (left_flags[1]),
        .fall_after      (left_flags[0]),
        .low             (left_low),
        .next_count      (left_next_count),
        .next_shift      (left_next_shift),
        .next_span       (left_next_span),
        .next_span_wide  (left_next_span_wide),
        .next_rise       (left_next_flags[3]),
        .next_fall       (left_next_flags[2]),
        .next_rise_after (left_next_flags[1]),
        .next_fall_after (left_next_flags[0]),
        .next_low        (left_next_low),
        .share_up        (left_share_up),
        .share_down      (left_share_down)
    );

    // The left class goes into the table a cycle after its step.
    reg                  left_write;
    reg [INDEX_BITS-1:0] left_write_class;
    reg [16:0]           left_write_count;
    reg [4:0]            left_write_shift;
    reg [3:0]            left_write_flags;
    reg [17:0]           left_write_span;
    reg [17:0]           left_write_span_wide;
    reg                  left_write_low;
    reg [9:0]            left_write_up;

    always @(posedge clk) begin
        if (reset)
            left_write <= 1'b0;
        else
            left_write <= left_down;
        left_write_up        <= left_share_up;
        left_write_class     <= left_class;
        left_write_count     <= left_next_count;
        left_write_shift     <= left_next_shift;
        left_write_flags     <= left_next_flags;
        left_write_span      <= left_next_span;
        left_write_span_wide <= left_next_span_wide;
        left_write_low       <= left_next_low;
    end

    // The left step's write of the share at n + 1 comes a cycle late, so an
    // event of that class in that cycle takes it from the step.
    wire [9:0] rise_share = left_write && left_write_class == event_index ? left_write_up : class_share_up[event_index];

    // SHARE REFRESH
    // A class whose pool_size differs from its copy has its spans shifted
    // again from the new size at its present shift (the capture) and written
    // in the first later cycle with the table port free and no event (the
    // commit). A step that writes the class in between makes its shift
    // stale, so the capture is dropped and taken again. One class is handled
    // at a time. It is picked from the compare, its size is taken through
    // the cap's selection in a cycle without an event, and it is captured in
    // the cycle after. Its copy of the size is written at the commit, so a
    // dropped capture leaves it stale. The cap reads cfg_pool_size itself
    // and waits for none of this.
    reg table_init;                             // the clear's first cycles, one per class

    always @(posedge clk) begin
        if (reset)
            table_init <= 1'b1;
        else if (&clear_word[INDEX_BITS-1:0])
            table_init <= 1'b0;
    end

    reg [17:0]           size_seen [0:CLASSES-1];   // pool_size in units at the last commit
    reg [CLASSES-1:0]    size_known;            // cleared by reset
    reg [CLASSES-1:0]    stale;                 // differs from its copy now
    reg [CLASSES-1:0]    stale_seen;            // did so in the cycle before, for the issue
    reg [INDEX_BITS-1:0] pick_next;
    reg                  picked;                // waits for a cycle without an event
    reg [INDEX_BITS-1:0] pick_class;
    reg [CLASSES-1:0]    pick_hot;              // pick_class, one-hot
    reg                  proposed;              // stale_class and stale_size are ready for a capture
    reg                  proposed_new;          // and the class has not been captured since reset
    reg [INDEX_BITS-1:0] stale_class;
    reg [23:0]           stale_size;

    reg                  fresh_valid;
    reg [INDEX_BITS-1:0] fresh_class;
    reg [17:0]           fresh_base;
    reg [17:0]           fresh_span;
    reg [17:0]           fresh_span_wide;
    reg                  fresh_low;
    reg                  fresh_rise;
    reg                  fresh_fall;

    // The table is written for class c in this cycle or, by the left step, in the next.
    function writes_class;
        input [INDEX_BITS-1:0] c;
        writes_class = (own_write && own_class == c) || (left_write && left_write_class == c) ||
                       (left_down && left_class == c);
    endfunction

    wire dropped = fresh_valid && writes_class(fresh_class);
    wire commit  = fresh_valid && !dropped && !live && !own_write && !left_write && !table_init;
    wire capture = proposed && (!fresh_valid || commit) && !writes_class(stale_class);
    wire idle    = !picked && !proposed && !fresh_valid && !table_init;

    always @(*) begin : stale_classes
        integer c;
        pick_next = {INDEX_BITS{1'b0}};
        for (c = CLASSES - 1; c >= 0; c = c - 1) begin
            stale[c] = !size_known[c] || size_seen[c] != pool_size[c][23:6];
            if (stale[c])
                pick_next = c[INDEX_BITS-1:0];
        end
        committed = {CLASSES{1'b0}};
        committed[fresh_class] = commit;
    end

    assign shares_current = !(|stale_seen) && !picked && !proposed && !fresh_valid;

    // The capture reads the shift and flags through third ports of the
    // table. A step in between drops the capture, so they still hold at the
    // commit.
    wire [4:0]            refresh_shift = class_shift[stale_class];
    wire [1:0]            refresh_flags = class_flags[stale_class][3:2];    // rise, fall
    wire [18:0]           shifted_size  = {stale_size[23:6], 1'b0} >> refresh_shift;
    wire [4:0]            low_index     = refresh_shift - 5'd2;

    always @(posedge clk) begin
        if (reset) begin
            stale_seen  <= {CLASSES{1'b0}};
            picked      <= 1'b0;
            proposed    <= 1'b0;
            fresh_valid <= 1'b0;
        end else begin
            stale_seen <= stale;
            picked     <= idle ? |stale : picked && event_valid;
            proposed   <= picked && !event_valid;
            if (capture)
                fresh_valid <= 1'b1;
            else if (dropped || commit)
                fresh_valid <= 1'b0;
        end
        if (idle) begin
            pick_class <= pick_next;
            pick_hot   <= {{CLASSES-1{1'b0}}, 1'b1} << pick_next;
        end
        if (picked) begin
            stale_class  <= pick_class;
            stale_size   <= size_here;
            proposed_new <= !size_known[pick_class];
        end
        if (capture) begin
            fresh_class     <= stale_class;
            fresh_base      <= stale_size[23:6];
            fresh_span      <= shifted_size[18:1];
            fresh_span_wide <= shifted_size[17:0];
            fresh_low       <= refresh_shift >= 5'd2 && low_index < 5'd18 ? stale_size[6 + low_index] : 1'b0;
            fresh_rise      <= refresh_flags[1];
            fresh_fall      <= refresh_flags[0];
        end
    end

    wire [9:0] fresh_share      = limit(fresh_span);
    wire [9:0] fresh_share_up   = fresh_rise ? limit({1'b0, fresh_span[17:1]}) : fresh_share;
    wire [9:0] fresh_share_down = fresh_fall ? limit(fresh_span_wide) : fresh_share;

    // TABLE WRITE PORT
    // The clear sets up every class in its first cycles. The left step, the
    // own step and a commit never fall in one cycle.
    wire [INDEX_BITS-1:0] table_class = table_init ? clear_word[INDEX_BITS-1:0] :
                                        left_write ? left_write_class :
                                        commit ? fresh_class : own_class;

    always @(posedge clk) begin
        if (table_init) begin
            class_count[table_class] <= 17'd0;
            class_shift[table_class] <= 5'd0;
            class_flags[table_class] <= 4'b0010;
        end else if (left_write) begin
            class_count[table_class] <= left_write_count;
            class_shift[table_class] <= left_write_shift;
            class_flags[table_class] <= left_write_flags;
        end else if (own_write) begin
            class_count[table_class] <= own_next_count;
            class_shift[table_class] <= own_next_shift;
            class_flags[table_class] <= own_next_flags;
        end

        if (left_write) begin
            class_span[table_class]      <= left_write_span;
            class_span_wide[table_class] <= left_write_span_wide;
            class_low[table_class]       <= left_write_low;
            class_share_up[table_class]  <= left_write_up;
        end else if (commit) begin
            class_span[table_class]      <= fresh_span;
            class_span_wide[table_class] <= fresh_span_wide;
            class_low[table_class]       <= fresh_low;
            class_base[table_class]      <= fresh_base;
            class_share_up[table_class]  <= fresh_share_up;
        end else if (own_write) begin
            class_span[table_class]      <= own_next_span;
            class_span_wide[table_class] <= own_next_span_wide;
            class_low[table_class]       <= own_next_low;
            class_share_up[table_class]  <= own_share_up;
        end
    end

    // SHARE REGISTERS
    // A share register takes the shared bus (the own class's rise in an
    // event, a commit otherwise) or its own share at n - 1. The own step and
    // a commit also share one bus into the registers at n - 1.
    wire [9:0]            share_bus     = live ? rise_share : fresh_share;
    wire                  own_bus       = own_write || commit;
    wire [INDEX_BITS-1:0] own_bus_class = commit ? fresh_class : own_class;
    wire [9:0]            own_bus_down  = commit ? fresh_share_down : own_share_down;

    always @(posedge clk) begin : class_registers
        integer c;
        for (c = 0; c < CLASSES; c = c + 1) begin
            if (reset) begin
                share[c]      <= 10'd0;
                share_down[c] <= 10'd0;
                size_known[c] <= 1'b0;
            end else begin
                if (changes[c])
                    share[c] <= takes_bus[c] ? share_bus : share_down[c];

                if (left_down && left_class == c[INDEX_BITS-1:0])
                    share_down[c] <= left_share_down;
                else if (own_bus && own_bus_class == c[INDEX_BITS-1:0])
                    share_down[c] <= own_bus_down;

                if (capture && stale_class == c[INDEX_BITS-1:0])
                    size_known[c] <= 1'b1;
                if (committed[c])
                    size_seen[c] <= fresh_base;
            end
        end
    end

    // POOLS
    // The change is added in the event cycle. The cap compares pool + change
    // with pool_size through a carry-save layer and one carry chain beside
    // the sum, so no compare waits for the sum. A pool below -2^39 is held
    // there.
    (* ram_style = "distributed" *) reg [39:0] pool     [0:CLASSES-1];    // signed bytes
    (* ram_style = "distributed" *) reg [31:0] released [0:CLASSES-1];    // last cumulative count
    reg [10:0] pool_units [0:CLASSES-1];

    // One AND-OR over a one-hot select serves the cap of the event's class
    // and, in a cycle without an event, the class that a refresh picked. The
    // select holds a register, so synthesis cannot prove it one-hot and
    // keeps the AND-OR, which takes fewer LUTs than a multiplexer tree.
    wire [39:0] pool_here = pool[event_index];
    wire [CLASSES-1:0] size_hot;

    generate
        for (g = 0; g < CLASSES; g = g + 1) begin : size_select
            assign size_hot[g] = event_valid ? event_index == g[INDEX_BITS-1:0] : pick_hot[g];
        end
    endgenerate

    assign size_here = size_or(size_hot, cfg_pool_size);
    wire [31:0] freed     = event_count - released[event_index];

    // The arrival's loss enters as its complement with a carry in, so no
    // chain negates it.
    wire        change_capped = !seen_arrival;
    wire [33:0] grant_change  = {18'd0, event_discarded} - {17'd0, event_units, 6'd0};
    wire [33:0] event_change  = seen_cancel ? {18'd0, event_unsolicited} :
                                seen_grant ? grant_change : ~{18'd0, event_unsolicited};
    wire [33:0] change        = seen_release ? {2'd0, freed} : event_change;

    // A cancel of nothing does not touch the pool, while a release of
    // nothing still applies the cap.
    wire pool_event = (live && seen_arrival) || (cancel_now && event_unsolicited != 16'd0) || release_now ||
                      (grant_now && event_outcome == OUTCOME_NEW);

    // pool + change - pool_size - 1, whose sign clear means over the cap
    wire [41:0] cap_a     = {{2{pool_here[39]}}, pool_here};
    wire [41:0] cap_b     = {{8{change[33]}}, change};
    wire [41:0] cap_c     = ~{18'd0, size_here};
    wire [41:0] cap_sum   = cap_a ^ cap_b ^ cap_c;
    wire [40:0] cap_carry = (cap_a[40:0] & cap_b[40:0]) | (cap_a[40:0] & cap_c[40:0]) | (cap_b[40:0] & cap_c[40:0]);
    wire        cap_sign;
    wire [40:0] unused_cap_low;

    assign {cap_sign, unused_cap_low} = cap_sum + {cap_carry, 1'b0};

    wire [40:0] pool_sum;
    wire        unused_sum_low;

    assign {pool_sum, unused_sum_low} = {pool_here[39], pool_here, 1'b1} + {{7{change[33]}}, change, seen_arrival};

    // Kept as nets, so that each bit of the new pool is one LUT behind them
    (* keep *) wire over_cap    = change_capped && !cap_sign;
    (* keep *) wire below_floor = pool_sum[40] && !pool_sum[39];

    wire [39:0] pool_new    = over_cap ? {16'd0, size_here} : below_floor ? {1'b1, 39'd0} : pool_sum[39:0];
    wire [10:0] units_new   = over_cap ? units_of({17'd0, size_here[23:6]}) : units_of(pool_sum[40:6]);

    // The first proposal of a class after reset, in the clear, loads its
    // pool with its size. Nothing stops its capture there, and a repeat
    // would load the same size.
    wire                  first_fill = proposed && proposed_new && clearing;
    wire                  pool_write = first_fill || pool_event;
    wire [INDEX_BITS-1:0] pool_class = first_fill ? stale_class : event_index;

    always @(posedge clk) begin
        if (pool_write)
            pool[pool_class] <= first_fill ? {16'd0, stale_size} : pool_new;
        if (first_fill || release_now)
            released[pool_class] <= first_fill ? 32'd0 : event_count;
    end

    always @(posedge clk) begin : unit_table
        integer c;
        for (c = 0; c < CLASSES; c = c + 1)
            if (reset)
                pool_units[c] <= 11'd0;
            else if (pool_write && pool_class == c[INDEX_BITS-1:0])
                pool_units[c] <= first_fill ? units_of({17'd0, stale_size[23:6]}) : units_new;
    end

    // CLASS OUTPUTS
    generate
        for (g = 0; g < CLASSES; g = g + 1) begin : class_outputs
            assign class_share[11*g +: 11] = {1'b0, share[g]};
            assign class_pool[11*g +: 11]  = pool_units[g];
        end
    endgenerate

endmodule
