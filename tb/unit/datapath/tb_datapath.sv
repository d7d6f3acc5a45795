// Unit testbench for one port's parser and cut-through buffer.
`timescale 1ns / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
module tb_datapath;

    localparam DEPTH       = 64;

    localparam FORWARD = 0;
    localparam TRIM    = 1;
    localparam DROP    = 2;

    localparam IDLE = 0;
    localparam OPEN = 1;
    localparam SKIP = 2;

    // CLOCK, RESET AND STAMP
    logic clk = 1'b0;
    always #6.667 clk = ~clk;

    logic       reset = 1'b1;
    wire [31:0] stamp;

    stamp_counter stamper (.clk(clk), .reset(reset), .stamp(stamp));

    // DUT
    logic         rx_valid = 1'b0;
    wire          rx_ready;
    logic         rx_marker = 1'b0;
    logic [127:0] rx_data = 128'd0;
    logic         rx_sop = 1'b0;
    logic         rx_eop = 1'b0;
    logic [2:0]   rx_words = 3'd0;
    logic         rx_bad = 1'b0;
    logic         rx_up = 1'b0;
    wire          port_frozen;

    wire          op_valid;
    logic         op_ready = 1'b0;
    wire [1:0]    op_kind;
    wire [15:0]   op_sender;
    wire [2:0]    op_class;
    wire [3:0]    op_epoch;
    wire [15:0]   op_seq;
    wire [12:0]   op_length;
    wire [31:0]   op_remaining;
    wire [31:0]   op_stamp;
    wire [5:0]    op_tag;
    wire          backlog;
    logic         fate_valid = 1'b0;
    logic [5:0]   fate_tag = 6'd0;
    logic [1:0]   fate_code = 2'd0;
    logic         grant_valid = 1'b0;
    logic [31:0]  grant_word = 32'd0;
    wire          grant_room;

    wire          tx_valid;
    logic         tx_ready = 1'b0;
    wire          tx_marker;
    wire [127:0]  tx_data;
    wire          tx_sop;
    wire          tx_eop;
    wire [2:0]    tx_words;
    wire          tx_filler;
    wire          tx_bad;
    wire [31:0]   tx_grant;

    wire [15:0]   lost_packets;
    wire [15:0]   cut_packets;
    wire [15:0]   lost_markers;
    wire [15:0]   framing_errors;
    wire [15:0]   fate_errors;

    port_datapath dut (
        .clk(clk), .reset(reset), .stamp(stamp),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_marker(rx_marker), .rx_data(rx_data),
        .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_words(rx_words), .rx_bad(rx_bad), .rx_up(rx_up),
        .port_frozen(port_frozen),
        .op_valid(op_valid), .op_ready(op_ready), .op_kind(op_kind), .op_sender(op_sender),
        .op_class(op_class), .op_epoch(op_epoch), .op_seq(op_seq), .op_length(op_length),
        .op_remaining(op_remaining), .op_stamp(op_stamp), .op_tag(op_tag), .backlog(backlog),
        .fate_valid(fate_valid), .fate_tag(fate_tag), .fate_code(fate_code),
        .grant_valid(grant_valid), .grant_word(grant_word), .grant_room(grant_room),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_marker(tx_marker), .tx_data(tx_data),
        .tx_sop(tx_sop), .tx_eop(tx_eop), .tx_words(tx_words), .tx_filler(tx_filler),
        .tx_bad(tx_bad), .tx_grant(tx_grant),
        .lost_packets(lost_packets), .cut_packets(cut_packets), .lost_markers(lost_markers),
        .framing_errors(framing_errors), .fate_errors(fate_errors)
    );

    // TEST SETTINGS
    string phase;
    int    packet_total;
    int    rx_rate;                 // percent of cycles in which the link delivers an item
    int    tx_rate;                 // percent of cycles with tx_ready, outside stalls
    int    op_rate;
    int    fate_min;
    int    fate_max;
    int    bad_rate;
    int    single_rate;             // one-beat bad frames
    int    marker_rate;
    int    stall_rate;              // per mille of cycles that start a transmit stall
    int    stall_max;
    int    engine_stall_rate;
    int    freeze_rate;             // per mille of cycles that drop rx_up
    int    framing_rate;
    int    reset_count;
    bit    expect_loss;
    bit    exact_latency;
    bit    fate_faults;
    bit    manual_traffic;
    int    grant_rate;              // percent of free cycles in which a grant is requested
    int    grant_delay_max;         // cycles from request to grant_valid
    bit    expect_grant_full;       // the phase must see grant_room low

    // RECEIVE ITEMS
    typedef struct {
        bit           marker;
        int           packet;
        int           beat;
        logic [127:0] data;
        bit           sop;
        bit           eop;
        bit           bad;
        logic [2:0]   words;
    } item_t;

    typedef struct {
        logic [15:0] sender;
        logic [2:0]  class_;
        logic [3:0]  epoch;
        logic [15:0] seq;
        logic [15:0] length;
        logic [31:0] remaining;
    } header_t;

    item_t   fifo[$];
    int      available;
    header_t headers[int];
    int      next_packet;

    // REFERENCE RESULTS
    typedef struct {
        int          kind;              // 0 arrival, 1 cancel
        int          packet;
        logic [15:0] sender;
        logic [2:0]  class_;
        logic [3:0]  epoch;
        logic [15:0] seq;
        logic [12:0] length;
        logic [31:0] remaining;
        logic [31:0] stamp;
        logic [5:0]  tag;
        int          reason;
    } op_t;

    typedef struct {
        bit           marker;
        int           packet;
        bit           sop;
        bit           eop;
        bit           bad;
        bit           blank;
        logic [2:0]   words;
        logic [127:0] data;
    } write_t;

    typedef struct {
        longint      cycle;
        int          packet;
        logic [5:0]  tag;
        int          code;
    } fate_t;

    op_t     expected_ops[$];
    write_t  written[$];
    fate_t   fate_plan[$];
    int      fate_of[int];
    longint  fate_cycle[int];
    longint  header_cycle[int];
    bit      frozen_stamp[longint];

    int      ref_state;
    logic [5:0] ref_tag;
    int      open_packet;
    logic [5:0] open_tag;
    int      ref_lost_packets;
    int      ref_cut;
    int      ref_lost_markers;
    int      ref_framing;
    int      ref_waiting;
    int      pushed_now;
    int      pushed_previous;
    bit      backlog_expected;
    int      expected_fate_errors;

    // Cancel reasons, for coverage
    localparam R_NONE = 0, R_BAD = 1, R_SINGLE = 2, R_TRUNC = 3, R_CUT = 4, R_FRAMING = 5;
    int      cover_reason[6];
    int      cover_arrivals;
    int      cover_forward;
    int      cover_trim;
    int      cover_drop;
    int      cover_markers;
    int      cover_backlog;
    int      cover_frozen_items;
    int      cover_clipped;
    int      latency_min;
    int      latency_max;

    int      errors;
    longint  cycle;
    logic [31:0] last_op_stamp;
    bit      op_stamp_started;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // PACKET GENERATION
    function automatic int random_words();
        int pick = $urandom_range(99);
        if (pick < 60)
            return $urandom_range(64, 16);
        else if (pick < 90)
            return $urandom_range(256, 65);
        return $urandom_range(1024, 257);
    endfunction

    function automatic void add_marker();
        item_t it;
        it = '{default: 0};
        it.marker = 1'b1;
        it.packet = -1;
        it.data = {$urandom, $urandom, $urandom, $urandom};
        fifo.push_back(it);
    endfunction

    function automatic void add_packet(int words, bit bad, bit single, bit no_end);
        item_t   it;
        header_t h;
        int      id;
        int      beats;
        logic [31:0] w [4];

        id = next_packet;
        next_packet++;
        h.sender    = $urandom;
        h.class_    = $urandom;
        h.epoch     = $urandom;
        h.seq       = id[15:0];
        h.remaining = ($urandom_range(3) == 0) ? 32'd0 : $urandom;
        h.length    = words * 4;
        if (bad && $urandom_range(3) == 0)
            h.length = $urandom_range(65535, 8192);
        headers[id] = h;

        w[0] = {h.sender, h.class_, h.epoch, 9'd0};
        w[1] = {h.seq, h.length};
        w[2] = h.remaining;
        w[3] = $urandom;

        beats = single ? 1 : (words + 3) / 4;
        for (int b = 0; b < beats; b++) begin
            it = '{default: 0};
            it.packet = id;
            it.beat = b;
            it.sop = (b == 0);
            it.eop = (b == beats - 1) && !no_end;
            it.bad = it.eop && bad;
            if (b == 0)
                it.data = {w[0], w[1], w[2], w[3]};
            else
                for (int k = 0; k < 4; k++)
                    it.data[127 - 32*k -: 32] = {id[15:0], 16'(4*b + k)};
            if (single)
                it.words = $urandom_range(4, 1);
            else if (b == beats - 1)
                it.words = words - 4 * (beats - 1);
            else
                it.words = 3'd4;
            fifo.push_back(it);
        end
    endfunction

    function automatic void add_stray_beat();
        item_t it;
        it = '{default: 0};
        it.packet = -1;
        it.data = {$urandom, $urandom, $urandom, $urandom};
        it.words = 3'd4;
        fifo.push_back(it);
    endfunction

    function automatic void add_traffic();
        int pick = $urandom_range(99);
        if (framing_rate > 0 && pick < framing_rate) begin
            case ($urandom_range(2))
            0: add_stray_beat();
            // The last packet always ends, so that no frame is left open
            1: add_packet(random_words(), 1'b0, 1'b0, next_packet + 1 < packet_total);
            default: begin
                // marker inside a packet
                int start = fifo.size();
                add_packet(random_words(), 1'b0, 1'b0, 1'b0);
                if (fifo.size() - start > 2) begin
                    item_t m;
                    m = '{default: 0};
                    m.marker = 1'b1;
                    m.packet = -1;
                    fifo.insert(start + 1, m);
                end
            end
            endcase
        end else if ($urandom_range(99) < single_rate) begin
            add_packet($urandom_range(4, 1), 1'b1, 1'b1, 1'b0);
        end else begin
            add_packet(random_words(), $urandom_range(99) < bad_rate, 1'b0, 1'b0);
        end
        if ($urandom_range(99) < marker_rate)
            add_marker();
    endfunction

    // REFERENCE PARSER
    function automatic void push_op(int kind, int packet, logic [31:0] at, logic [5:0] tag, int reason);
        op_t o;
        o = '{default: 0};
        o.kind = kind;
        o.packet = packet;
        o.stamp = at;
        o.tag = tag;
        o.reason = reason;
        o.sender = headers[packet].sender;
        if (kind == 0) begin
            o.class_ = {1'b0, headers[packet].class_[1:0]};
            o.epoch = headers[packet].epoch;
            o.seq = headers[packet].seq;
            o.length = (headers[packet].length > 16'd8191) ? 13'd8191 : headers[packet].length[12:0];
            o.remaining = headers[packet].remaining;
            pushed_now++;
        end
        expected_ops.push_back(o);
    endfunction

    function automatic void write_item(item_t it, int packet, bit eop, bit bad, bit blank);
        write_t w;
        w.marker = it.marker;
        w.packet = packet;
        w.sop = it.sop && !blank;
        w.eop = eop;
        w.bad = bad;
        w.blank = blank;
        w.words = blank ? 3'd1 : it.words;
        w.data = it.data;
        written.push_back(w);
    endfunction

    function automatic void close_open(logic [31:0] at, int reason);
        item_t none;
        none = '{default: 0};
        write_item(none, open_packet, 1'b1, 1'b1, 1'b1);
        push_op(1, open_packet, at, open_tag, reason);
        cover_reason[reason]++;
    endfunction

    function automatic void reference_step(bit up, bit take, item_t it, bit room_one, bit room_two,
                                           bit room_packet, bit queue_room, logic [31:0] now);
        if (!up) begin
            if (ref_state == OPEN)
                close_open(now, R_TRUNC);
            ref_state = IDLE;
            if (take)
                cover_frozen_items++;
        end else if (take) begin
            if (it.marker) begin
                if (ref_state != IDLE)
                    ref_framing++;
                else if (room_one)
                    write_item(it, -1, 1'b0, 1'b0, 1'b0);
                else
                    ref_lost_markers++;
            end else if (it.sop && ref_state == OPEN) begin
                close_open(now, R_FRAMING);
                ref_framing++;
                ref_state = it.eop ? IDLE : SKIP;
            end else if (it.sop) begin
                if (ref_state == SKIP)
                    ref_framing++;
                if (room_two && room_packet && queue_room) begin
                    header_cycle[it.packet] = cycle;
                    write_item(it, it.packet, it.eop, it.eop && it.bad, 1'b0);
                    push_op(0, it.packet, now, ref_tag, R_NONE);
                    packet_of_tag[ref_tag] = it.packet;
                    if (it.eop && it.bad) begin
                        push_op(1, it.packet, now + 1, ref_tag, R_SINGLE);
                        cover_reason[R_SINGLE]++;
                    end
                    open_packet = it.packet;
                    open_tag = ref_tag;
                    ref_tag = ref_tag + 1;
                    ref_state = it.eop ? IDLE : OPEN;
                end else begin
                    ref_lost_packets++;
                    ref_state = it.eop ? IDLE : SKIP;
                end
            end else if (ref_state == OPEN) begin
                if (it.eop) begin
                    write_item(it, open_packet, 1'b1, it.bad, 1'b0);
                    if (it.bad) begin
                        push_op(1, open_packet, now, open_tag, R_BAD);
                        cover_reason[R_BAD]++;
                    end else begin
                        push_op(3, open_packet, now, open_tag, R_NONE);
                    end
                    ref_state = IDLE;
                end else if (!room_two) begin
                    write_item(it, open_packet, 1'b1, 1'b1, 1'b0);
                    push_op(1, open_packet, now, open_tag, R_CUT);
                    cover_reason[R_CUT]++;
                    ref_cut++;
                    ref_state = SKIP;
                end else begin
                    write_item(it, open_packet, 1'b0, 1'b0, 1'b0);
                end
            end else if (ref_state == SKIP) begin
                if (it.eop)
                    ref_state = IDLE;
            end else begin
                ref_framing++;
            end
        end
    endfunction

    function automatic void reference_reset();
        expected_ops.delete();
        written.delete();
        fate_plan.delete();
        ref_state = IDLE;
        ref_tag = 6'd0;
        open_packet = -1;
        ref_lost_packets = 0;
        ref_cut = 0;
        ref_lost_markers = 0;
        ref_framing = 0;
        ref_waiting = 0;
        pushed_now = 0;
        pushed_previous = 0;
        backlog_expected = 1'b0;
        op_stamp_started = 1'b0;
        frozen_stamp.delete();
    endfunction

    // OPERATION CHECK
    function automatic void check_op();
        op_t e;
        if (expected_ops.size() == 0) begin
            fail($sformatf("unexpected op kind %0d sender %h tag %0d", op_kind, op_sender, op_tag));
            return;
        end
        e = expected_ops.pop_front();
        if (op_kind != 2'(e.kind) || op_sender != e.sender || op_tag != e.tag || op_stamp != e.stamp)
            fail($sformatf("op mismatch: got kind %0d sender %h tag %0d stamp %0d, expected kind %0d sender %h tag %0d stamp %0d (packet %0d reason %0d)",
                           op_kind, op_sender, op_tag, op_stamp, e.kind, e.sender, e.tag, e.stamp, e.packet, e.reason));
        else if (op_class != e.class_ || op_epoch != e.epoch || op_seq != e.seq ||
                 op_length != e.length || op_remaining != e.remaining)
            fail($sformatf("op fields mismatch for packet %0d: class %0d/%0d epoch %0d/%0d seq %0d/%0d length %0d/%0d remaining %0d/%0d",
                           e.packet, op_class, e.class_, op_epoch, e.epoch, op_seq, e.seq,
                           op_length, e.length, op_remaining, e.remaining));
        if (op_stamp_started && op_stamp < last_op_stamp)
            fail($sformatf("op stamp %0d before previous %0d", op_stamp, last_op_stamp));
        last_op_stamp = op_stamp;
        op_stamp_started = 1'b1;

        if (op_kind == 2'd0 && frozen_stamp.exists(longint'(op_stamp)))
            fail($sformatf("arrival stamped %0d, a cycle in which rx_up was low", op_stamp));

        if (e.kind == 0) begin
            fate_t f;
            int    code;
            int    pick = $urandom_range(99);
            cover_arrivals++;
            if (e.length == 13'd8191)
                cover_clipped++;
            code = (pick < 60) ? FORWARD : (pick < 85) ? TRIM : DROP;
            f.cycle = cycle + $urandom_range(fate_max, fate_min);
            if (fate_plan.size() > 0 && f.cycle <= fate_plan[$].cycle)
                f.cycle = fate_plan[$].cycle + 1;
            f.packet = e.packet;
            f.tag = e.tag;
            f.code = code;
            fate_plan.push_back(f);
        end
    endfunction

    // TRANSMIT CHECK
    function automatic void check_tx();
        write_t w;
        int     code;
        bit     filler;
        logic [127:0] data;

        // Grant-only frames are checked when they are loaded
        if (!tx_marker && tx_sop && tx_words == 3'd0)
            return;

        while (written.size() > 0 && !written[0].marker && fate_of.exists(written[0].packet) &&
               fate_of[written[0].packet] == DROP)
            void'(written.pop_front());

        if (written.size() == 0) begin
            fail("transmit item with nothing expected");
            return;
        end
        w = written.pop_front();

        if (w.marker) begin
            if (!tx_marker)
                fail($sformatf("expected a marker, got a beat sop %0d data %h", tx_sop, tx_data));
            cover_markers++;
            return;
        end
        if (!fate_of.exists(w.packet)) begin
            fail($sformatf("packet %0d sent before its fate", w.packet));
            return;
        end
        code = fate_of[w.packet];
        filler = (code == TRIM) && !w.sop;
        data = (filler || w.blank) ? 128'd0 : w.data;
        if (tx_marker || tx_sop != w.sop || tx_eop != w.eop || tx_words != w.words ||
            tx_filler != filler || tx_bad != (w.eop && w.bad) || tx_data != data)
            fail($sformatf("packet %0d beat mismatch: got marker %0d sop %0d eop %0d words %0d filler %0d bad %0d data %h, expected sop %0d eop %0d words %0d filler %0d bad %0d data %h",
                           w.packet, tx_marker, tx_sop, tx_eop, tx_words, tx_filler, tx_bad, tx_data,
                           w.sop, w.eop, w.words, filler, w.eop && w.bad, data));

        if (w.sop) begin
            int latency = int'(cycle - header_cycle[w.packet]);
            int fate_delay = int'(fate_cycle[w.packet] - header_cycle[w.packet]);
            if (cycle < fate_cycle[w.packet] + 1)
                fail($sformatf("packet %0d left %0d cycles after its fate", w.packet, cycle - fate_cycle[w.packet]));
            if (exact_latency) begin
                // The header reaches the head registers in cycle 3
                if (latency != ((fate_delay < 3) ? 4 : fate_delay + 1))
                    fail($sformatf("packet %0d latency %0d with fate after %0d", w.packet, latency, fate_delay));
                if (latency_min < 0 || latency < latency_min)
                    latency_min = latency;
                if (latency > latency_max)
                    latency_max = latency;
            end
            if (code == TRIM)
                cover_trim++;
            else
                cover_forward++;
        end
    endfunction

    // GRANTS
    // The stand-in scheduler keeps one request in flight, and the grant, if
    // any, comes on grant_valid 1 to grant_delay_max cycles after the request.
    typedef struct {
        logic [31:0] word;
        longint      cycle;             // cycle with grant_valid
    } grant_t;

    grant_t  grants_waiting[$];
    bit      grant_busy;
    longint  grant_due;
    bit      grant_none;
    int      grant_fifo_last;           // grants in the buffer in the previous cycle
    bit      grant_written_last;
    bit      tx_valid_last;
    bit      tx_ready_last;
    bit      frame_out_open;            // the items loaded so far leave a frame open
    bit      head_valid_last;
    bit      head_marker_last;
    bit      head_sop_last;
    logic [5:0] head_tag_last;
    int      packet_of_tag[64];
    int      cover_grants;
    int      cover_grant_starts;
    int      cover_grant_only;
    int      cover_grant_full;

    function automatic void grants_reset();
        grants_waiting.delete();
        grant_busy = 1'b0;
        grant_fifo_last = 0;
        grant_written_last = 1'b0;
        tx_valid_last = 1'b0;
        tx_ready_last = 1'b0;
        frame_out_open = 1'b0;
        head_valid_last = 1'b0;
    endfunction

    // Checks an item in the cycle after it was loaded into the output
    // register, and returns 1 if it took a grant.
    function automatic bit check_load();
        longint load = cycle - 1;
        bit     grant_only = !tx_marker && tx_sop && tx_words == 3'd0;
        bit     carries;
        bit     ready;
        int     packet;

        carries = 1'b0;
        if (tx_marker || !tx_sop) begin
            if (tx_grant != 32'd0)
                fail($sformatf("grant field %h on an item that is not a START", tx_grant));
        end else if (grant_only || tx_grant != 32'd0) begin
            if (grants_waiting.size() == 0 || grants_waiting[0].cycle >= load)
                fail($sformatf("START carries grant %h with none waiting", tx_grant));
            else if (tx_grant != grants_waiting[0].word)
                fail($sformatf("START carries grant %h, oldest waiting is %h", tx_grant, grants_waiting[0].word));
            else begin
                void'(grants_waiting.pop_front());
                carries = 1'b1;
            end
        end else if (grants_waiting.size() > 0 && grants_waiting[0].cycle < load) begin
            fail($sformatf("START left without grant %h, waiting since cycle %0d",
                           grants_waiting[0].word, grants_waiting[0].cycle));
        end

        if (grant_only) begin
            cover_grant_only++;
            if (!tx_eop || tx_filler || tx_bad || tx_data != 128'd0)
                fail("grant-only frame with eop clear, filler, bad or data");
            if (frame_out_open)
                fail("grant-only frame between the beats of a packet");

            // The head is known from the buffer, readiness from the fates sent
            packet = packet_of_tag[head_tag_last];
            ready = head_valid_last &&
                    (head_marker_last || (!head_sop_last && frame_out_open) ||
                     (head_sop_last && fate_cycle.exists(packet) && fate_cycle[packet] <= load &&
                      fate_of[packet] != DROP));
            if (ready)
                fail($sformatf("grant-only frame while a %s was ready", head_marker_last ? "marker" : "packet beat"));
        end else if (carries) begin
            cover_grant_starts++;
        end

        if (!tx_marker && !grant_only)
            frame_out_open = (tx_sop || frame_out_open) && !tx_eop;
        return carries;
    endfunction

    // SEQUENCING
    int  stall_left;
    int  engine_stall_left;
    int  frozen_left;
    int  resets_done;
    int  reset_left;
    bit  up_last;
    bit  link_up;
    bit  ready_expected;
    int  after_reset;
    int  quiet;
    bit  traffic_done;
    bit  extra_fate_sent;
    int  fate_number;
    longint reset_at[$];

    function automatic void freeze_link();
        item_t kept[$];
        int keep = $urandom_range(2);
        for (int i = 0; i < keep && fifo.size() > 0; i++)
            kept.push_back(fifo.pop_front());
        while (fifo.size() > 0 && !fifo[0].sop && !fifo[0].marker)
            void'(fifo.pop_front());
        fifo = {kept, fifo};
        available = kept.size();
    endfunction

    always @(posedge clk) begin
        item_t it;
        bit    take;
        bit    in_reset;

        cycle = cycle + 1;
        in_reset = reset;

        if (in_reset) begin
            if (rx_ready || op_valid || tx_valid)
                fail("interface active during reset");
            reference_reset();
            grants_reset();
            after_reset = 0;
            fate_valid <= 1'b0;
            grant_valid <= 1'b0;
            if (grant_room)
                fail("grant_room during reset");
        end else begin
            after_reset++;
            if (stamp != 32'(after_reset - 1))
                fail($sformatf("stamp %0d in cycle %0d after reset", stamp, after_reset));

            // receive handshake and reference
            take = rx_valid && rx_ready;
            if (after_reset == 1 && rx_ready)
                fail("rx_ready in the first cycle after reset");
            if (after_reset > 1 && !rx_ready)
                fail("rx_ready low after reset");
            it = '{default: 0};
            if (take) begin
                it = fifo.pop_front();
                available--;
            end
            if (!rx_up)
                frozen_stamp[longint'(stamp)] = 1'b1;
            reference_step(rx_up, take, it, dut.room_for_one, dut.room_for_two, dut.room_for_packet,
                           dut.parser.queue_room, stamp);

            // frozen output follows rx_up one cycle later
            if (after_reset > 1 && port_frozen != !up_last)
                fail($sformatf("port_frozen %0d with rx_up %0d in the previous cycle", port_frozen, up_last));

            // engine side
            if (after_reset > 1 && backlog != backlog_expected)
                fail($sformatf("backlog %0d, expected %0d", backlog, backlog_expected));
            if (backlog)
                cover_backlog++;
            // arrivals count toward the backlog a cycle after their push
            ref_waiting += pushed_previous;
            pushed_previous = pushed_now;
            pushed_now = 0;
            if (op_valid && op_ready) begin
                if (op_kind == 2'd0)
                    ref_waiting--;
                check_op();
            end
            backlog_expected = ref_waiting >= 2;

            if (trace && op_valid && op_ready)
                $display("%0d op kind %0d tag %0d stamp %0d", cycle, op_kind, op_tag, op_stamp);
            if (trace && fate_valid)
                $display("%0d fate tag %0d code %0d", cycle, fate_tag, fate_code);
            if (trace && tx_valid && tx_ready)
                $display("%0d tx marker %0d sop %0d eop %0d words %0d bad %0d filler %0d data %h", cycle, tx_marker, tx_sop, tx_eop, tx_words, tx_bad, tx_filler, tx_data[127:96]);
            if (trace && take)
                $display("%0d rx marker %0d sop %0d eop %0d packet %0d beat %0d stamp %0d", cycle, it.marker, it.sop, it.eop, it.packet, it.beat, stamp);

            // transmit side
            if (tx_valid && tx_ready)
                check_tx();

            // grants
            begin
                bit popped;
                int fifo_now;
                popped = 1'b0;
                if (tx_valid && (!tx_valid_last || tx_ready_last))
                    popped = check_load();
                fifo_now = grant_fifo_last + int'(grant_written_last) - int'(popped);
                if (after_reset == 1 && grant_room)
                    fail("grant_room in the first cycle after reset");
                if (after_reset > 1 && grant_room != (grant_fifo_last <= 2))
                    fail($sformatf("grant_room %0d with %0d grants held in the previous cycle", grant_room, grant_fifo_last));
                if (!grant_room)
                    cover_grant_full++;
                if (grant_valid) begin
                    grant_t g;
                    g.word = grant_word;
                    g.cycle = cycle;
                    grants_waiting.push_back(g);
                    cover_grants++;
                    if (fifo_now >= 4)
                        fail($sformatf("grant written while the buffer holds %0d", fifo_now));
                end
                grant_fifo_last = fifo_now;
                grant_written_last = grant_valid;
                tx_valid_last = tx_valid;
                tx_ready_last = tx_ready;
                head_valid_last = dut.buffer.head_valid;
                head_marker_last = dut.buffer.head_marker;
                head_sop_last = dut.buffer.head_sop;
                head_tag_last = dut.buffer.head_tag;

                // The next request comes in the cycle after the grant at the earliest
                grant_valid <= 1'b0;
                if (!grant_busy && !traffic_done && grant_room && $urandom_range(99) < grant_rate) begin
                    grant_busy = 1'b1;
                    grant_due = cycle + $urandom_range(grant_delay_max, 1);
                    grant_none = $urandom_range(9) == 0;
                end
                if (grant_busy && grant_due == cycle + 1 && !grant_none) begin
                    grant_valid <= 1'b1;
                    grant_word <= {1'b1, 31'($urandom)};
                end
                if (grant_busy && grant_due == cycle)
                    grant_busy = 1'b0;
            end

            if (dut.buffer.used > DEPTH)
                fail("buffer holds more than its depth");

            // fate source
            if (fate_plan.size() > 0 && fate_plan[0].cycle <= cycle + 1) begin
                fate_t f;
                f = fate_plan.pop_front();
                fate_number++;
                fate_of[f.packet] = f.code;
                fate_cycle[f.packet] = cycle + 1;
                fate_valid <= 1'b1;
                fate_tag <= f.tag;
                fate_code <= 2'(f.code);
                if (fate_faults && fate_number == 20) begin
                    fate_tag <= f.tag ^ 6'd1;
                    expected_fate_errors++;
                end
                if (f.code == DROP)
                    cover_drop++;
            end else if (fate_faults && traffic_done && !extra_fate_sent && quiet > 50) begin
                fate_valid <= 1'b1;
                fate_tag <= 6'd63;
                fate_code <= 2'd0;
                extra_fate_sent = 1'b1;
                expected_fate_errors++;
            end else begin
                fate_valid <= 1'b0;
            end
        end
        up_last = rx_up;

        // traffic
        if (!manual_traffic && fifo.size() < 600 && next_packet < packet_total)
            add_traffic();
        if (next_packet >= packet_total && fifo.size() == 0)
            traffic_done = 1'b1;

        // link delivery and freezes
        if (frozen_left > 0) begin
            frozen_left--;
            if (frozen_left == 0)
                link_up = 1'b1;
        end else if (!traffic_done && link_up && $urandom_range(999) < freeze_rate) begin
            link_up = 1'b0;
            frozen_left = $urandom_range(300, 20);
            freeze_link();
        end
        rx_up <= link_up;
        if (link_up && available < fifo.size() && $urandom_range(99) < rx_rate)
            available++;
        if (available > 0) begin
            rx_valid  <= 1'b1;
            rx_marker <= fifo[0].marker;
            rx_data   <= fifo[0].data;
            rx_sop    <= fifo[0].sop;
            rx_eop    <= fifo[0].eop;
            rx_words  <= fifo[0].words;
            rx_bad    <= fifo[0].bad;
        end else begin
            rx_valid  <= 1'b0;
            rx_marker <= $urandom;
            rx_data   <= {$urandom, $urandom, $urandom, $urandom};
            rx_sop    <= $urandom;
            rx_eop    <= $urandom;
            rx_bad    <= $urandom;
        end

        // transmit and engine readiness
        if (traffic_done) begin
            tx_ready <= 1'b1;
            op_ready <= 1'b1;
        end else begin
            if (stall_left > 0)
                stall_left--;
            else if ($urandom_range(999) < stall_rate)
                stall_left = $urandom_range(stall_max, 1);
            tx_ready <= stall_left == 0 && $urandom_range(99) < tx_rate;

            if (engine_stall_left > 0)
                engine_stall_left--;
            else if ($urandom_range(999) < engine_stall_rate)
                engine_stall_left = $urandom_range(stall_max, 1);
            op_ready <= engine_stall_left == 0 && $urandom_range(99) < op_rate;
        end

        if (traffic_done && expected_ops.size() == 0 && fate_plan.size() == 0 && !tx_valid &&
            grants_waiting.size() == 0 && !grant_busy)
            quiet++;
        else
            quiet = 0;
    end

    // MID-TRAFFIC RESETS
    always @(posedge clk) begin
        if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0)
                reset <= 1'b0;
        end else if (resets_done < reset_count && !reset && !traffic_done && cycle > 2000 &&
                     $urandom_range(1999) == 0) begin
            resets_done++;
            reset_left = $urandom_range(5, 1);
            #3 reset = 1'b1;
        end
    end

    // PHASES
    function automatic void settings();
        packet_total = 300;
        rx_rate = 50;
        tx_rate = 90;
        op_rate = 70;
        fate_min = 1;
        fate_max = 20;
        bad_rate = 10;
        single_rate = 0;
        marker_rate = 15;
        stall_rate = 0;
        stall_max = 0;
        engine_stall_rate = 0;
        freeze_rate = 0;
        framing_rate = 0;
        reset_count = 0;
        expect_loss = 0;
        exact_latency = 0;
        fate_faults = 0;
        manual_traffic = 0;
        grant_rate = 10;
        grant_delay_max = 12;
        expect_grant_full = 0;

        case (phase)
        "basic": ;
        "burst": begin
            rx_rate = 100;
            tx_rate = 100;
            op_rate = 30;
            fate_max = 24;
        end
        "short": begin
            single_rate = 30;
            bad_rate = 30;
        end
        "freeze": freeze_rate = 4;
        "overflow": begin
            packet_total = 500;
            rx_rate = 70;
            stall_rate = 1;
            stall_max = 800;
            engine_stall_rate = 1;
            fate_max = 150;
            marker_rate = 40;
            expect_loss = 1;
            expect_grant_full = 1;
        end
        "framing": framing_rate = 8;
        "latency": begin
            packet_total = 200;
            tx_rate = 100;
            op_rate = 100;
            fate_max = 40;
            bad_rate = 0;
            marker_rate = 0;
            exact_latency = 1;
            manual_traffic = 1;
        end
        "reset": reset_count = 3;
        "fate": fate_faults = 1;
        "grants": begin
            packet_total = 150;
            rx_rate = 15;
            tx_rate = 60;
            stall_rate = 3;
            stall_max = 60;
            grant_rate = 50;
            grant_delay_max = 3;
            expect_grant_full = 1;
        end
        default: begin
            $display("FAIL unknown phase %s", phase);
            $fatal(1);
        end
        endcase
    endfunction

    bit trace;

    initial begin
        if (!$value$plusargs("phase=%s", phase))
            phase = "basic";
        settings();
        trace = $test$plusargs("trace");
        for (int i = 0; i < 6; i++)
            cover_reason[i] = 0;
        latency_min = -1;
        latency_max = 0;
        reference_reset();

        repeat (4) @(posedge clk);
        #3 reset = 1'b0;
        link_up = 1'b1;

        // One packet at a time, each after the last has left
        if (manual_traffic) begin
            for (int i = 0; i < packet_total; i++) begin
                add_packet(16, 1'b0, 1'b0, 1'b0);
                repeat (70) @(posedge clk);
            end
        end

        wait (traffic_done && quiet > 200);
        @(posedge clk);

        // END CHECKS
        if (expected_ops.size() != 0)
            fail($sformatf("%0d operations never issued", expected_ops.size()));
        foreach (written[i])
            if (written[i].marker || !fate_of.exists(written[i].packet) || fate_of[written[i].packet] != DROP)
                fail($sformatf("item for packet %0d never sent", written[i].packet));
        if (lost_packets != 16'(ref_lost_packets))
            fail($sformatf("lost_packets %0d, expected %0d", lost_packets, ref_lost_packets));
        if (cut_packets != 16'(ref_cut))
            fail($sformatf("cut_packets %0d, expected %0d", cut_packets, ref_cut));
        if (lost_markers != 16'(ref_lost_markers))
            fail($sformatf("lost_markers %0d, expected %0d", lost_markers, ref_lost_markers));
        if (framing_errors != 16'(ref_framing))
            fail($sformatf("framing_errors %0d, expected %0d", framing_errors, ref_framing));
        if (fate_errors != 16'(expected_fate_errors))
            fail($sformatf("fate_errors %0d, expected %0d", fate_errors, expected_fate_errors));
        if (dut.buffer.used != 0 || dut.buffer.packets != 0 || dut.parser.queue_count != 0 || op_valid)
            fail("buffer or operation queue not empty at the end");

        if (grants_waiting.size() != 0)
            fail($sformatf("%0d grants never sent", grants_waiting.size()));

        // COVERAGE
        if (cover_grants < 20 || cover_grant_only == 0 || (!exact_latency && cover_grant_starts == 0))
            fail($sformatf("too few grants: %0d fed, %0d in packet STARTs, %0d grant-only",
                           cover_grants, cover_grant_starts, cover_grant_only));
        if (expect_grant_full && cover_grant_full == 0)
            fail("grant_room never low");
        if (!expect_loss && (ref_lost_packets != 0 || ref_cut != 0 || ref_lost_markers != 0))
            fail($sformatf("unexpected loss: %0d packets lost, %0d cut, %0d markers lost",
                           ref_lost_packets, ref_cut, ref_lost_markers));
        if (expect_loss && (ref_lost_packets == 0 || ref_cut == 0))
            fail("overflow phase produced no lost or cut packet");
        if (cover_arrivals < 100 || cover_forward == 0 || (!exact_latency && (cover_trim == 0 || cover_drop == 0)))
            fail("too few arrivals or fates of each kind");
        if (marker_rate > 0 && cover_markers == 0)
            fail("no marker was sent");
        if (bad_rate > 0 && cover_reason[R_BAD] == 0)
            fail("no bad frame was cancelled");
        if (single_rate > 0 && (cover_reason[R_SINGLE] == 0 || cover_clipped == 0))
            fail("no one-beat bad frame or clipped length");
        if (freeze_rate > 0 && (cover_reason[R_TRUNC] == 0 || cover_frozen_items == 0))
            fail("no truncation or no item flushed while frozen");
        if (framing_rate > 0 && (cover_reason[R_FRAMING] == 0 || ref_framing < 10))
            fail("too few framing errors");
        if (reset_count > 0 && resets_done != reset_count)
            fail($sformatf("%0d of %0d resets done", resets_done, reset_count));
        if (rx_rate == 100 && cover_backlog == 0)
            fail("backlog never asserted");

        $display("%s: arrivals %0d forward %0d trim %0d drop %0d markers %0d, cancels bad %0d single %0d trunc %0d cut %0d framing %0d, lost %0d/%0d markers, framing errors %0d, fate errors %0d, backlog cycles %0d, resets %0d",
                 phase, cover_arrivals, cover_forward, cover_trim, cover_drop, cover_markers,
                 cover_reason[R_BAD], cover_reason[R_SINGLE], cover_reason[R_TRUNC], cover_reason[R_CUT],
                 cover_reason[R_FRAMING], ref_lost_packets, ref_lost_markers, ref_framing, fate_errors,
                 cover_backlog, resets_done);
        $display("%s: grants %0d, in packet STARTs %0d, grant-only %0d, cycles without grant_room %0d",
                 phase, cover_grants, cover_grant_starts, cover_grant_only, cover_grant_full);
        if (exact_latency)
            $display("%s: header to first beat out %0d to %0d cycles", phase, latency_min, latency_max);

        if (errors != 0) begin
            $display("FAIL %s with %0d errors", phase, errors);
            $fatal(1);
        end
        $display("PASS %s", phase);
        $finish;
    end

    initial begin
        #40ms;
        if (expected_ops.size() != 0)
            $display("first operation never issued: kind %0d packet %0d tag %0d stamp %0d",
                     expected_ops[0].kind, expected_ops[0].packet, expected_ops[0].tag, expected_ops[0].stamp);
        $display("at time-out: traffic_done %0d, fates planned %0d, tx_valid %0d, grants waiting %0d, grant_busy %0d",
                 traffic_done, fate_plan.size(), tx_valid, grants_waiting.size(), grant_busy);
        $display("FAIL %s timed out", phase);
        $fatal(1);
    end

endmodule
