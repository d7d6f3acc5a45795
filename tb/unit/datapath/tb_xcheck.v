// Four-state check that no control output of the port datapath is unknown after reset.
module tb_xcheck;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg  [31:0]  stamp = 32'd0;
    reg          rx_valid = 1'b0;
    reg          rx_marker = 1'b0;
    reg  [127:0] rx_data = 128'd0;
    reg          rx_sop = 1'b0;
    reg          rx_eop = 1'b0;
    reg  [2:0]   rx_words = 3'd4;
    reg          rx_bad = 1'b0;
    reg          rx_up = 1'b0;
    reg          op_ready = 1'b0;
    reg          fate_valid = 1'b0;
    reg  [5:0]   fate_tag = 6'd0;
    reg  [1:0]   fate_code = 2'd0;
    reg          tx_ready = 1'b1;
    reg          grant_valid = 1'b0;
    reg  [31:0]  grant_word = 32'd0;
    wire         grant_room;

    wire         rx_ready;
    wire         port_frozen;
    wire         op_valid;
    wire [1:0]   op_kind;
    wire [15:0]  op_sender;
    wire [2:0]   op_class;
    wire [3:0]   op_epoch;
    wire [15:0]  op_seq;
    wire [12:0]  op_length;
    wire [31:0]  op_remaining;
    wire [31:0]  op_stamp;
    wire [5:0]   op_tag;
    wire         backlog;
    wire         tx_valid;
    wire         tx_marker;
    wire [127:0] tx_data;
    wire         tx_sop;
    wire         tx_eop;
    wire [2:0]   tx_words;
    wire         tx_filler;
    wire         tx_bad;
    wire [31:0]  tx_grant;
    wire [15:0]  lost_packets;
    wire [15:0]  cut_packets;
    wire [15:0]  lost_markers;
    wire [15:0]  framing_errors;
    wire [15:0]  fate_errors;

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

    always #6.667 clk = ~clk;

    always @(posedge clk)
        stamp <= stamp + 32'd1;

    wire [130:0] control = {rx_ready, port_frozen, op_valid, op_kind, backlog,
                            tx_valid, tx_marker, tx_sop, tx_eop, tx_words, tx_filler, tx_bad, tx_grant,
                            lost_packets, cut_packets, lost_markers, framing_errors, fate_errors,
                            dut.room_for_one, dut.room_for_two, dut.room_for_packet, grant_room};

    integer checked = 0;
    integer unknown = 0;
    integer sent = 0;

    always @(posedge clk)
        if (tx_valid && tx_ready)
            sent = sent + 1;

    always @(negedge clk) begin
        if (reset || checked > 0) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("ERROR %0t: unknown control output %b", $time, control);
            end
        end
    end

    integer beat;

    initial begin
        #20;
        @(posedge clk);
        #3 reset = 1'b0;
        @(posedge clk);
        rx_up <= 1'b1;
        op_ready <= 1'b1;

        // one packet of 16 words, forwarded
        for (beat = 0; beat < 4; beat = beat + 1) begin
            @(posedge clk);
            rx_valid <= 1'b1;
            rx_sop <= beat == 0;
            rx_eop <= beat == 3;
            rx_data <= {4{32'h0100_0000 + beat}};
        end
        @(posedge clk);
        rx_valid <= 1'b0;
        repeat (6) @(posedge clk);
        fate_valid <= 1'b1;
        @(posedge clk);
        fate_valid <= 1'b0;
        repeat (20) @(posedge clk);

        // one grant, sent alone
        grant_valid <= 1'b1;
        grant_word <= 32'h8123_4567;
        @(posedge clk);
        grant_valid <= 1'b0;
        repeat (10) @(posedge clk);

        if (unknown != 0 || checked < 20 || sent != 5) begin
            $display("FAIL xcheck: %0d of %0d cycles with an unknown control output, %0d beats sent", unknown, checked, sent);
            $finish;
        end
        $display("PASS xcheck: %0d cycles", checked);
        $finish;
    end

endmodule
