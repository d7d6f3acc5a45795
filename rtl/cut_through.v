// Holds each packet's beats until its fate is known, then streams them to the transmit FIFO.
module cut_through #(
    parameter ADDR_BITS = 6,                    // 64 beats
    parameter FATE_BITS = 4,                    // 16 packets awaiting their fate
    parameter GRANT_BITS = 2                    // 4 grants waiting for a START
) (
    input  wire         clk,
    input  wire         reset,

    // PARSER
    input  wire         beat_valid,
    input  wire         beat_marker,
    input  wire [127:0] beat_data,
    input  wire         beat_sop,
    input  wire         beat_eop,
    input  wire [2:0]   beat_words,
    input  wire         beat_bad,
    input  wire         beat_blank,
    input  wire [5:0]   beat_tag,
    output reg          room_for_one,
    output reg          room_for_two,
    output reg          room_for_packet,

    // LEDGER ENGINE
    input  wire         fate_valid,
    input  wire [5:0]   fate_tag,
    input  wire [1:0]   fate_code,
    input  wire         grant_valid,
    input  wire [31:0]  grant_word,
    output reg          grant_room,
    input  wire         egress_empty,        // the transmit crossing FIFO holds nothing

    // TRANSMIT FIFO
    output reg          tx_valid,
    input  wire         tx_ready,
    output reg          tx_marker,
    output reg  [127:0] tx_data,
    output reg          tx_sop,
    output reg          tx_eop,
    output reg  [2:0]   tx_words,
    output reg          tx_filler,
    output reg          tx_bad,
    output reg  [31:0]  tx_grant,

    // COUNTERS
    output reg  [15:0]  fate_errors
);

    localparam DEPTH      = 1 << ADDR_BITS;
    localparam PACKETS    = 1 << FATE_BITS;
    localparam GRANTS     = 1 << GRANT_BITS;
    localparam ITEM_BITS  = 142;

    localparam FORWARD = 2'd0;
    localparam TRIM    = 2'd1;

    // BEAT STORE
    // Item fields: marker, sop, eop, bad, blank, words, tag, data.
    (* ram_style = "block" *)
    reg  [ITEM_BITS-1:0] store [0:DEPTH-1];
    reg  [ITEM_BITS-1:0] fetched_item;
    reg                  fetched;
    reg  [ADDR_BITS-1:0] write_address;
    reg  [ADDR_BITS-1:0] read_address;
    reg  [ADDR_BITS:0]   stored;                 // written, not yet read from the store
    reg  [ADDR_BITS:0]   used;                   // written, not yet sent or dropped
    reg  [FATE_BITS:0]   packets;                // headers written, fate not yet applied

    wire [ITEM_BITS-1:0] write_item = {beat_marker, beat_sop, beat_eop, beat_bad, beat_blank,
                                       beat_words, beat_tag, beat_data};

    // HEAD REGISTERS
    reg  [ITEM_BITS-1:0] head;
    reg  [ITEM_BITS-1:0] second;
    reg                  head_valid;
    reg                  second_valid;

    wire       head_marker = head[141];
    wire       head_sop    = head[140];
    wire       head_eop    = head[139];
    wire       head_bad    = head[138];
    wire       head_blank  = head[137];
    wire [2:0] head_words  = head[136:134];
    wire [5:0] head_tag    = head[133:128];

    // FATE QUEUE
    reg  [7:0]           fates [0:PACKETS-1];
    reg  [FATE_BITS-1:0] fate_write;
    reg  [FATE_BITS-1:0] fate_read;
    reg  [FATE_BITS:0]   fate_count;
    reg  [1:0]           packet_code;

    // A fate that finds the queue empty is used in the cycle it arrives,
    // and is written and read in the same cycle.
    wire [7:0] fate_head   = (fate_count == 0) ? {fate_tag, fate_code} : fates[fate_read];
    wire       fate_accept = fate_valid && fate_count < packets;

    always @(posedge clk) begin
        if (fate_accept)
            fates[fate_write] <= {fate_tag, fate_code};
    end

    // GRANT FIFO
    reg  [31:0]           grants [0:GRANTS-1];
    reg  [GRANT_BITS-1:0] grant_write;
    reg  [GRANT_BITS-1:0] grant_read;
    reg  [GRANT_BITS:0]   grant_count;
    reg                   frame_open;            // a START has left and its last beat has not

    // FATE APPLICATION
    wire [1:0] code     = head_sop ? fate_head[1:0] : packet_code;
    wire       sends    = head_marker || code == FORWARD || code == TRIM;
    wire       tx_free  = !tx_valid || tx_ready;
    wire       has_fate = head_marker || !head_sop || fate_count != 0 || fate_valid;
    wire       advance  = head_valid && has_fate && (tx_free || !sends);
    wire       retire   = advance && head_sop && !head_marker;
    wire       filler   = !head_marker && !head_sop && code == TRIM;

    // The store is read ahead so that the head registers can move one
    // item a cycle. A read is started only when the item it brings has a
    // free head register waiting for it.
    wire [1:0] held      = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, fetched} - {1'b0, advance};
    wire       read      = stored != 0 && held < 2'd2;

    always @(posedge clk) begin
        if (beat_valid)
            store[write_address] <= write_item;
        if (read)
            fetched_item <= store[read_address];
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            write_address <= {ADDR_BITS{1'b0}};
            read_address  <= {ADDR_BITS{1'b0}};
            stored        <= {(ADDR_BITS+1){1'b0}};
            used          <= {(ADDR_BITS+1){1'b0}};
            packets       <= {(FATE_BITS+1){1'b0}};
            fetched       <= 1'b0;
        end else begin
            if (beat_valid)
                write_address <= write_address + 1'b1;
            if (read)
                read_address <= read_address + 1'b1;
            fetched <= read;

            case ({beat_valid, read})
            2'b10:   stored <= stored + 1'b1;
            2'b01:   stored <= stored - 1'b1;
            default: ;
            endcase

            case ({beat_valid, advance})
            2'b10:   used <= used + 1'b1;
            2'b01:   used <= used - 1'b1;
            default: ;
            endcase

            case ({beat_valid && beat_sop && !beat_marker, retire})
            2'b10:   packets <= packets + 1'b1;
            2'b01:   packets <= packets - 1'b1;
            default: ;
            endcase
        end
    end

    // ROOM FLAGS
    // The flags are registered from the previous cycle's counts, which can
    // have grown by one item or packet since, so each keeps one in hand.
    // This keeps the parser's decision off the count adders.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            room_for_one    <= 1'b1;
            room_for_two    <= 1'b1;
            room_for_packet <= 1'b1;
        end else begin
            room_for_one    <= used <= DEPTH - 2;
            room_for_two    <= used <= DEPTH - 3;
            room_for_packet <= packets < PACKETS - 1;
        end
    end

    // HEAD AND SECOND
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            case ({fetched, advance})
            2'b01: begin
                head_valid   <= second_valid;
                second_valid <= 1'b0;
            end
            2'b10: begin
                if (head_valid)
                    second_valid <= 1'b1;
                else
                    head_valid <= 1'b1;
            end
            default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        case ({fetched, advance})
        2'b01: head <= second;
        2'b10: begin
            if (head_valid)
                second <= fetched_item;
            else
                head <= fetched_item;
        end
        2'b11: begin
            if (second_valid) begin
                head   <= second;
                second <= fetched_item;
            end else begin
                head <= fetched_item;
            end
        end
        default: ;
        endcase
    end

    // FATE BOOKKEEPING
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            fate_write  <= {FATE_BITS{1'b0}};
            fate_read   <= {FATE_BITS{1'b0}};
            fate_count  <= {(FATE_BITS+1){1'b0}};
            packet_code <= FORWARD;
            fate_errors <= 16'd0;
        end else begin
            if (fate_accept)
                fate_write <= fate_write + 1'b1;
            if (retire) begin
                fate_read   <= fate_read + 1'b1;
                packet_code <= fate_head[1:0];
            end
            fate_count <= fate_count + {{FATE_BITS{1'b0}}, fate_accept} - {{FATE_BITS{1'b0}}, retire};

            if (((fate_valid && !fate_accept) || (retire && (fate_head[7:2] != head_tag || fate_head[1:0] == 2'd3)))
                    && fate_errors != 16'hFFFF)
                fate_errors <= fate_errors + 16'd1;
        end
    end

    // GRANT INSERTION
    wire send_item    = advance && sends;
    wire send_start   = send_item && head_sop && !head_marker;
    wire grant_waits  = grant_count != 0;

    // A grant-only frame takes the output only in a cycle where the head has
    // nothing to send and no frame is open, so it never holds up a beat.
    // A grant-only frame goes only into an empty egress, so that it never
    // takes a word the packets need.
    wire send_grant   = tx_free && grant_waits && !send_item && !frame_open && egress_empty;
    wire grant_pop    = grant_waits && (send_start || send_grant);
    wire grant_accept = grant_valid && (grant_count != GRANTS || grant_pop);

    always @(posedge clk) begin
        if (grant_accept)
            grants[grant_write] <= grant_word;
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            grant_write <= {GRANT_BITS{1'b0}};
            grant_read  <= {GRANT_BITS{1'b0}};
            grant_count <= {(GRANT_BITS+1){1'b0}};
            grant_room  <= 1'b0;
            frame_open  <= 1'b0;
        end else begin
            if (grant_accept)
                grant_write <= grant_write + 1'b1;
            if (grant_pop)
                grant_read <= grant_read + 1'b1;
            grant_count <= grant_count + {{GRANT_BITS{1'b0}}, grant_accept} - {{GRANT_BITS{1'b0}}, grant_pop};

            // Registered like the room flags, so the count can be one grant
            // ahead of it. With the one grant the scheduler may have in
            // flight, that makes two entries in hand.
            grant_room <= grant_count <= GRANTS - 2;

            if (send_item && !head_marker)
                frame_open <= (head_sop || frame_open) && !head_eop;
        end
    end

    // TRANSMIT OUTPUT
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            tx_valid  <= 1'b0;
            tx_marker <= 1'b0;
            tx_sop    <= 1'b0;
            tx_eop    <= 1'b0;
            tx_words  <= 3'd0;
            tx_filler <= 1'b0;
            tx_bad    <= 1'b0;
            tx_grant  <= 32'd0;
        end else if (send_item) begin
            tx_valid  <= 1'b1;
            tx_marker <= head_marker;
            tx_sop    <= head_sop && !head_marker;
            tx_eop    <= head_eop && !head_marker;
            tx_words  <= head_marker ? 3'd0 : head_words;
            tx_filler <= filler;
            tx_bad    <= head_eop && head_bad && !head_marker;
            tx_grant  <= (send_start && grant_waits) ? grants[grant_read] : 32'd0;
        end else if (send_grant) begin
            tx_valid  <= 1'b1;
            tx_marker <= 1'b0;
            tx_sop    <= 1'b1;
            tx_eop    <= 1'b1;
            tx_words  <= 3'd0;
            tx_filler <= 1'b0;
            tx_bad    <= 1'b0;
            tx_grant  <= grants[grant_read];
        end else if (tx_ready) begin
            tx_valid  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (send_item)
            tx_data <= (filler || head_blank || head_marker) ? 128'd0 : head[127:0];
        else if (send_grant)
            tx_data <= 128'd0;
    end

endmodule
