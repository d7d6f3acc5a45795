// Turns a port's receive items into ledger operations and cut-through buffer writes.
module header_parser #(
    parameter QUEUE_BITS = 5,                   // operation queue of 32
    parameter CLASSES    = 4                    // 4 or 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [31:0]  stamp,

    // RECEIVE FIFO
    input  wire         rx_valid,
    output reg          rx_ready,
    input  wire         rx_marker,
    input  wire [127:0] rx_data,
    input  wire         rx_sop,
    input  wire         rx_eop,
    input  wire [2:0]   rx_words,
    input  wire         rx_bad,
    input  wire         rx_up,
    output reg          port_frozen,
    output reg          port_stopped,           // frozen now or in the cycle before

    // LEDGER ENGINE
    output reg          op_valid,
    input  wire         op_ready,
    output reg  [1:0]   op_kind,
    output reg  [15:0]  op_sender,
    output reg  [2:0]   op_class,
    output reg  [3:0]   op_epoch,
    output reg  [15:0]  op_seq,
    output reg  [12:0]  op_length,
    output reg  [31:0]  op_remaining,
    output reg  [31:0]  op_stamp,
    output reg  [5:0]   op_tag,
    output reg          backlog,
    output wire         busy,                   // the operation queue holds an entry
    output wire         ahead,                  // an item is taken between packets
    input  wire         hold,                   // take no receive items

    // CUT-THROUGH BUFFER
    output reg          beat_valid,
    output reg          beat_marker,
    output wire [127:0] beat_data,
    output reg          beat_sop,
    output reg          beat_eop,
    output reg  [2:0]   beat_words,
    output reg          beat_bad,
    output reg          beat_blank,            // closing beat with no packet data
    output wire [5:0]   beat_tag,
    input  wire         room_for_one,
    input  wire         room_for_two,
    input  wire         room_for_packet,

    // COUNTERS
    output reg          count_crc,              // a frame ended bad
    output wire         count_lost,             // a packet lost to a full buffer or queue
    output reg  [15:0]  lost_packets,
    output reg  [15:0]  cut_packets,
    output reg  [15:0]  lost_markers,
    output reg  [15:0]  framing_errors
);

    localparam IDLE = 2'd0;
    localparam OPEN = 2'd1;
    localparam SKIP = 2'd2;

    localparam ARRIVAL = 2'd0;
    localparam CANCEL  = 2'd1;
    localparam CLOSE   = 2'd3;                  // good end of the open packet

    localparam QUEUE_DEPTH = 1 << QUEUE_BITS;
    localparam ENTRY_BITS  = 2 + 1 + 16 + 3 + 4 + 16 + 13 + 32 + 32 + 6;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         between_ready;              // rx_ready with no packet open
    reg  [5:0]  next_tag;
    reg  [15:0] open_sender;
    reg  [5:0]  open_tag;

    reg         push;
    reg         push_close;                 // the push closes a good packet
    reg         lost_packet;
    reg         cut;
    reg         lost_marker;
    reg         framing_error;

    reg  [QUEUE_BITS-1:0] queue_write;
    reg  [QUEUE_BITS-1:0] queue_read;
    reg  [QUEUE_BITS:0]   queue_count;
    reg                   cancel_next;          // output holds an arrival whose cancel follows
    reg  [4:0]            arrivals_waiting;
    reg                   arrival_counted;      // arrival pushed in the previous cycle
    reg                   queue_room;           // two queue entries free

    wire take = rx_valid && rx_ready;
    wire arrival_pushed;

    assign beat_data = rx_data;
    assign beat_tag  = next_tag;

    // ITEM DECISION
    // Every admitted packet keeps one buffer entry and one queue entry in
    // reserve, so its closing beat and its cancel always find room.
    always @* begin
        beat_valid    = 1'b0;
        beat_marker   = rx_marker;
        beat_sop      = rx_sop;
        beat_eop      = rx_eop;
        beat_words    = rx_words;
        beat_bad      = rx_bad;
        beat_blank    = 1'b0;
        push          = 1'b0;
        push_close    = 1'b0;
        lost_packet   = 1'b0;
        cut           = 1'b0;
        lost_marker   = 1'b0;
        framing_error = 1'b0;
        state_next    = state;

        if (!rx_up) begin
            state_next = IDLE;
            if (state == OPEN) begin
                beat_valid  = 1'b1;
                beat_marker = 1'b0;
                beat_sop    = 1'b0;
                beat_eop    = 1'b1;
                beat_words  = 3'd1;
                beat_bad    = 1'b1;
                beat_blank  = 1'b1;
                push        = 1'b1;
            end
        end else if (take) begin
            if (rx_marker) begin
                if (state != IDLE)
                    framing_error = 1'b1;
                else if (room_for_one)
                    beat_valid = 1'b1;
                else
                    lost_marker = 1'b1;

            end else if (rx_sop && state == OPEN) begin
                // header inside an open packet closes it and skips the new one
                beat_valid    = 1'b1;
                beat_sop      = 1'b0;
                beat_eop      = 1'b1;
                beat_words    = 3'd1;
                beat_bad      = 1'b1;
                beat_blank    = 1'b1;
                push          = 1'b1;
                framing_error = 1'b1;
                state_next    = rx_eop ? IDLE : SKIP;

            end else if (rx_sop) begin
                if (state == SKIP)
                    framing_error = 1'b1;
                if (room_for_two && room_for_packet && queue_room) begin
                    beat_valid = 1'b1;
                    push       = 1'b1;
                    state_next = rx_eop ? IDLE : OPEN;
                end else begin
                    lost_packet = 1'b1;
                    state_next  = rx_eop ? IDLE : SKIP;
                end

            end else if (state == OPEN) begin
                beat_valid = 1'b1;
                if (rx_eop) begin
                    push        = 1'b1;
                    push_close  = !rx_bad;
                    state_next  = IDLE;
                end else if (!room_for_two) begin
                    beat_eop    = 1'b1;
                    beat_bad    = 1'b1;
                    push        = 1'b1;
                    cut         = 1'b1;
                    state_next  = SKIP;
                end

            end else if (state == SKIP) begin
                if (rx_eop)
                    state_next = IDLE;

            end else begin
                framing_error = 1'b1;
            end
        end
    end

    assign arrival_pushed = push && state != OPEN;

    // HEADER FIELDS
    wire [15:0] header_length = rx_data[79:64];
    wire [12:0] length_clipped = (header_length > 16'd8191) ? 13'd8191 : header_length[12:0];

    // The base product takes the class modulo 4
    wire [2:0]  header_class = (CLASSES == 8) ? rx_data[111:109] : {1'b0, rx_data[110:109]};

    // Arrivals are pushed only with no packet open, and cancels and closes
    // only with one open, so the state picks the entry and the item decision
    // drives only the write enable.
    wire [ENTRY_BITS-1:0] push_entry = (state == OPEN) ?
        {push_close ? CLOSE : CANCEL, 1'b0, open_sender, 3'd0, 4'd0, 16'd0, 13'd0, 32'd0, stamp, open_tag} :
        {ARRIVAL, rx_eop && rx_bad, rx_data[127:112], header_class, rx_data[108:105],
         rx_data[95:80], length_clipped, rx_data[63:32], stamp, next_tag};

    // PACKET STATE
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state         <= IDLE;
            between_ready <= 1'b0;
            next_tag      <= 6'd0;
            open_sender   <= 16'd0;
            open_tag      <= 6'd0;
            rx_ready      <= 1'b0;
            port_frozen   <= 1'b1;
            port_stopped  <= 1'b1;
        end else begin
            state         <= state_next;
            between_ready <= !hold && state_next == IDLE;
            rx_ready      <= !hold;
            port_frozen   <= !rx_up;
            port_stopped  <= !rx_up || port_frozen;
            if (arrival_pushed) begin
                next_tag    <= next_tag + 6'd1;
                open_sender <= rx_data[127:112];
                open_tag    <= next_tag;
            end
        end
    end

    // OPERATION QUEUE
    reg [ENTRY_BITS-1:0] queue [0:QUEUE_DEPTH-1];
    wire [ENTRY_BITS-1:0] queue_head = queue[queue_read];

    wire out_free   = !op_valid || op_ready;
    wire bypass     = push && queue_count == 0 && out_free && !cancel_next;
    wire queue_push = push && !bypass;
    wire queue_pop  = out_free && !cancel_next && queue_count != 0;

    assign busy = queue_count != 0;

    // Between packets the next item taken is a header or a marker. Only
    // registers feed this, never the receive FIFO's data, because the event
    // merge puts it in front of the engine's accept.
    assign ahead = rx_valid && between_ready;

    wire [ENTRY_BITS-1:0] load_entry = (queue_count != 0) ? queue_head : push_entry;

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_write] <= push_entry;
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            queue_write <= {QUEUE_BITS{1'b0}};
            queue_read  <= {QUEUE_BITS{1'b0}};
            queue_count <= {(QUEUE_BITS+1){1'b0}};
        end else begin
            if (queue_push)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            case ({queue_push, queue_pop})
            2'b10:   queue_count <= queue_count + 1'b1;
            2'b01:   queue_count <= queue_count - 1'b1;
            default: ;
            endcase
        end
    end

    // Registered from the previous count, so one more entry is kept in hand
    always @(posedge clk or posedge reset) begin
        if (reset)
            queue_room <= 1'b1;
        else
            queue_room <= queue_count <= QUEUE_DEPTH - 3;
    end

    // OPERATION OUTPUT
    // A one-beat bad packet queues a single entry. Its cancel is sent next,
    // stamped one cycle after the arrival, so that the end never shares the
    // arrival's stamp.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            op_valid    <= 1'b0;
            op_kind     <= ARRIVAL;
            cancel_next <= 1'b0;
        end else if (out_free) begin
            if (cancel_next) begin
                op_valid    <= 1'b1;
                op_kind     <= CANCEL;
                cancel_next <= 1'b0;
            end else begin
                op_valid    <= queue_pop || push;
                op_kind     <= load_entry[ENTRY_BITS-1 -: 2];
                cancel_next <= (queue_pop || push) && load_entry[ENTRY_BITS-3];
            end
        end
    end

    // The fields load whenever the output is free, even with nothing to
    // send, so that their enable does not wait for the item decision.
    always @(posedge clk) begin
        if (out_free) begin
            if (cancel_next) begin
                op_class     <= 3'd0;
                op_epoch     <= 4'd0;
                op_seq       <= 16'd0;
                op_length    <= 13'd0;
                op_remaining <= 32'd0;
                op_stamp     <= op_stamp + 32'd1;
            end else begin
                op_sender    <= load_entry[121:106];
                op_class     <= load_entry[105:103];
                op_epoch     <= load_entry[102:99];
                op_seq       <= load_entry[98:83];
                op_length    <= load_entry[82:70];
                op_remaining <= load_entry[69:38];
                op_stamp     <= load_entry[37:6];
                op_tag       <= load_entry[5:0];
            end
        end
    end

    // BACKLOG
    wire arrival_taken  = op_valid && op_ready && op_kind == ARRIVAL;

    // Arrivals are counted a cycle after their push, which is never later
    // than they can be taken.
    reg [4:0] waiting_next;

    always @* begin
        case ({arrival_counted, arrival_taken})
        2'b10:   waiting_next = arrivals_waiting + 5'd1;
        2'b01:   waiting_next = arrivals_waiting - 5'd1;
        default: waiting_next = arrivals_waiting;
        endcase
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            arrival_counted  <= 1'b0;
            arrivals_waiting <= 5'd0;
            backlog          <= 1'b0;
        end else begin
            arrival_counted  <= arrival_pushed;
            arrivals_waiting <= waiting_next;
            backlog          <= waiting_next >= 5'd2;
        end
    end

    // COUNTERS
    reg [3:0] events;                           // lost packet, cut, lost marker, framing error

    assign count_lost = events[3];

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            count_crc      <= 1'b0;
            events         <= 4'd0;
            lost_packets   <= 16'd0;
            cut_packets    <= 16'd0;
            lost_markers   <= 16'd0;
            framing_errors <= 16'd0;
        end else begin
            count_crc <= take && !rx_marker && rx_eop && rx_bad;
            events <= {lost_packet, cut, lost_marker, framing_error};
            if (events[3] && lost_packets != 16'hFFFF)
                lost_packets <= lost_packets + 16'd1;
            if (events[2] && cut_packets != 16'hFFFF)
                cut_packets <= cut_packets + 16'd1;
            if (events[1] && lost_markers != 16'hFFFF)
                lost_markers <= lost_markers + 16'd1;
            if (events[0] && framing_errors != 16'hFFFF)
                framing_errors <= framing_errors + 16'd1;
        end
    end

endmodule
