// One port's parser and cut-through buffer, as the unit test and the timing run see them.
module port_datapath (
    input  wire         clk,
    input  wire         reset,
    input  wire [31:0]  stamp,

    // RECEIVE FIFO
    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire         rx_marker,
    input  wire [127:0] rx_data,
    input  wire         rx_sop,
    input  wire         rx_eop,
    input  wire [2:0]   rx_words,
    input  wire         rx_bad,
    input  wire         rx_up,
    output wire         port_frozen,

    // LEDGER ENGINE
    output wire         op_valid,
    input  wire         op_ready,
    output wire [1:0]   op_kind,
    output wire [15:0]  op_sender,
    output wire [2:0]   op_class,
    output wire [3:0]   op_epoch,
    output wire [15:0]  op_seq,
    output wire [12:0]  op_length,
    output wire [31:0]  op_remaining,
    output wire [31:0]  op_stamp,
    output wire [5:0]   op_tag,
    output wire         backlog,
    input  wire         fate_valid,
    input  wire [5:0]   fate_tag,
    input  wire [1:0]   fate_code,
    input  wire         grant_valid,
    input  wire [31:0]  grant_word,
    output wire         grant_room,

    // TRANSMIT FIFO
    output wire         tx_valid,
    input  wire         tx_ready,
    output wire         tx_marker,
    output wire [127:0] tx_data,
    output wire         tx_sop,
    output wire         tx_eop,
    output wire [2:0]   tx_words,
    output wire         tx_filler,
    output wire         tx_bad,
    output wire [31:0]  tx_grant,

    // COUNTERS
    output wire [15:0]  lost_packets,
    output wire [15:0]  cut_packets,
    output wire [15:0]  lost_markers,
    output wire [15:0]  framing_errors,
    output wire [15:0]  fate_errors
);

    wire         beat_valid;
    wire         beat_marker;
    wire [127:0] beat_data;
    wire         beat_sop;
    wire         beat_eop;
    wire [2:0]   beat_words;
    wire         beat_bad;
    wire         beat_blank;
    wire [5:0]   beat_tag;
    wire         room_for_one;
    wire         room_for_two;
    wire         room_for_packet;

    header_parser parser (
        .clk             (clk),
        .reset           (reset),
        .stamp           (stamp),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .rx_marker       (rx_marker),
        .rx_data         (rx_data),
        .rx_sop          (rx_sop),
        .rx_eop          (rx_eop),
        .rx_words        (rx_words),
        .rx_bad          (rx_bad),
        .rx_up           (rx_up),
        .port_frozen     (port_frozen),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_kind         (op_kind),
        .op_sender       (op_sender),
        .op_class        (op_class),
        .op_epoch        (op_epoch),
        .op_seq          (op_seq),
        .op_length       (op_length),
        .op_remaining    (op_remaining),
        .op_stamp        (op_stamp),
        .op_tag          (op_tag),
        .backlog         (backlog),
        .busy            (),
        .hold            (1'b0),
        .beat_valid      (beat_valid),
        .beat_marker     (beat_marker),
        .beat_data       (beat_data),
        .beat_sop        (beat_sop),
        .beat_eop        (beat_eop),
        .beat_words      (beat_words),
        .beat_bad        (beat_bad),
        .beat_blank      (beat_blank),
        .beat_tag        (beat_tag),
        .room_for_one    (room_for_one),
        .room_for_two    (room_for_two),
        .room_for_packet (room_for_packet),
        .lost_packets    (lost_packets),
        .cut_packets     (cut_packets),
        .lost_markers    (lost_markers),
        .count_crc       (),
        .count_lost      (),
        .framing_errors  (framing_errors)
    );

    cut_through buffer (
        .clk             (clk),
        .reset           (reset),
        .beat_valid      (beat_valid),
        .beat_marker     (beat_marker),
        .beat_data       (beat_data),
        .beat_sop        (beat_sop),
        .beat_eop        (beat_eop),
        .beat_words      (beat_words),
        .beat_bad        (beat_bad),
        .beat_blank      (beat_blank),
        .beat_tag        (beat_tag),
        .room_for_one    (room_for_one),
        .room_for_two    (room_for_two),
        .room_for_packet (room_for_packet),
        .fate_valid      (fate_valid),
        .fate_tag        (fate_tag),
        .fate_code       (fate_code),
        .grant_valid     (grant_valid),
        .grant_word      (grant_word),
        .grant_room      (grant_room),
        .egress_empty    (1'b1),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .tx_marker       (tx_marker),
        .tx_data         (tx_data),
        .tx_sop          (tx_sop),
        .tx_eop          (tx_eop),
        .tx_words        (tx_words),
        .tx_filler       (tx_filler),
        .tx_bad          (tx_bad),
        .tx_grant        (tx_grant),
        .fate_errors     (fate_errors)
    );

endmodule
