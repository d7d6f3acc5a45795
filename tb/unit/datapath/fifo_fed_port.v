// One port's datapath behind a receive crossing FIFO, so that the parser is timed from its block RAM.
module fifo_fed_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_clk,
    input  wire         link_reset,
    input  wire         link_write,
    input  wire [133:0] link_item,
    input  wire         rx_up,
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
    output wire         port_frozen,
    input  wire         fate_valid,
    input  wire [5:0]   fate_tag,
    input  wire [1:0]   fate_code,
    input  wire         grant_valid,
    input  wire [31:0]  grant_word,
    output wire         grant_room,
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
    output wire [79:0]  counters
);

    wire [31:0]  stamp;
    wire         rx_valid;
    wire         rx_ready;
    wire [133:0] out;

    stamp_counter stamper (.clk(clk), .reset(reset), .stamp(stamp));

    // Item layout of the link receiver: marker, sop, eop, bad, words - 1, data
    cdc_fifo #(.WIDTH(134), .ADDR_BITS(9), .USE_BRAM(1)) fifo (
        .wr_clk(link_clk), .wr_rst(link_reset), .wr_en(link_write), .wr_data(link_item),
        .wr_full(), .wr_level(), .wr_active(),
        .rd_clk(clk), .rd_rst(reset), .rd_valid(rx_valid), .rd_ready(rx_ready), .rd_data(out), .rd_level(), .rd_more());

    port_datapath dp (
        .clk(clk), .reset(reset), .stamp(stamp),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_marker(out[133]), .rx_data(out[127:0]),
        .rx_sop(out[132]), .rx_eop(out[131]), .rx_words({1'b0, out[129:128]} + 3'd1), .rx_bad(out[130]), .rx_up(rx_up),
        .port_frozen(port_frozen),
        .op_valid(op_valid), .op_ready(op_ready), .op_kind(op_kind), .op_sender(op_sender), .op_class(op_class),
        .op_epoch(op_epoch), .op_seq(op_seq), .op_length(op_length), .op_remaining(op_remaining),
        .op_stamp(op_stamp), .op_tag(op_tag), .backlog(backlog),
        .fate_valid(fate_valid), .fate_tag(fate_tag), .fate_code(fate_code),
        .grant_valid(grant_valid), .grant_word(grant_word), .grant_room(grant_room),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_marker(tx_marker), .tx_data(tx_data), .tx_sop(tx_sop),
        .tx_eop(tx_eop), .tx_words(tx_words), .tx_filler(tx_filler), .tx_bad(tx_bad), .tx_grant(tx_grant),
        .lost_packets(counters[15:0]), .cut_packets(counters[31:16]), .lost_markers(counters[47:32]),
        .framing_errors(counters[63:48]), .fate_errors(counters[79:64]));

endmodule
