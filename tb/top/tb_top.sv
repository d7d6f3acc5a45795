`timescale 1ns / 1ps

`include "tb_paths.svh"

module tb_top (
    input  wire        osc_100m,
    input  wire        reset_n,

    input  wire        porta_rx_clk,
    input  wire        porta_rx_frame,
    input  wire [7:0]  porta_rx_data,
    output wire        porta_tx_clk,
    output wire        porta_tx_frame,
    output wire [7:0]  porta_tx_data,

    input  wire        portb_rx_clk,
    input  wire        portb_rx_frame,
    input  wire [7:0]  portb_rx_data,
    output wire        portb_tx_clk,
    output wire        portb_tx_frame,
    output wire [7:0]  portb_tx_data,

    input  wire        rel_clk,
    input  wire        rel_valid,
    input  wire [7:0]  rel_data,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_out,
    input  wire        qspi_out_en,
    output wire [3:0]  qspi_in,

    output wire        sram_clk,
    output wire [18:0] sram_addr,
    input  wire [35:0] sram_q,           // from the SRAM model
    input  wire        sram_q_en,
    output wire [35:0] sram_dq_seen,     // resolved bus
    output wire        sram_rtl_drive,
    output wire [35:0] sram_rtl_value,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz,
    output wire        sram_mode,

    input  wire        tb_fast_init,
    input  wire        tb_stall_a,
    input  wire        tb_stall_b
);

    wire [35:0] sram_dq;
    wire [3:0]  qspi_io;

    // BOARD
    // The controller's own drive is taken from its pads, so that the SRAM
    // model can check for contention instead of resolving it.
`ifdef TB_PHY
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : rtl_pad
            assign sram_rtl_value[bit_index] = `TB_PHY.data_pin[bit_index].out;
        end
    endgenerate
    assign sram_rtl_drive = ~`TB_PHY.data_pin[0].hiz;
`else
    assign sram_rtl_value = sram_dq;
    assign sram_rtl_drive = 1'b0;
`endif
    assign sram_dq = (sram_q_en && !sram_rtl_drive) ? sram_q : {36{1'bz}};
    assign sram_dq_seen = sram_dq;
    assign qspi_io = qspi_out_en ? qspi_out : 4'bzzzz;
    assign qspi_in = qspi_io;

    policer_top dut (
        .osc_100m       (osc_100m),
        .reset_n        (reset_n),
        .porta_rx_clk   (porta_rx_clk),
        .porta_rx_frame (porta_rx_frame),
        .porta_rx_data  (porta_rx_data),
        .porta_tx_clk   (porta_tx_clk),
        .porta_tx_frame (porta_tx_frame),
        .porta_tx_data  (porta_tx_data),
        .portb_rx_clk   (portb_rx_clk),
        .portb_rx_frame (portb_rx_frame),
        .portb_rx_data  (portb_rx_data),
        .portb_tx_clk   (portb_tx_clk),
        .portb_tx_frame (portb_tx_frame),
        .portb_tx_data  (portb_tx_data),
        .rel_clk        (rel_clk),
        .rel_valid      (rel_valid),
        .rel_data       (rel_data),
        .qspi_sck       (qspi_sck),
        .qspi_cs_n      (qspi_cs_n),
        .qspi_io        (qspi_io),
        .sram_clk       (sram_clk),
        .sram_addr      (sram_addr),
        .sram_dq        (sram_dq),
        .sram_ce_n      (sram_ce_n),
        .sram_we_n      (sram_we_n),
        .sram_adv_ld_n  (sram_adv_ld_n),
        .sram_oe_n      (sram_oe_n),
        .sram_cen_n     (sram_cen_n),
        .sram_zz        (sram_zz),
        .sram_mode      (sram_mode)
    );

`ifdef TB_SRAM_CTRL
    // FAST INITIALIZATION
    // Jump the initialization counter close to its end. The SRAM model already
    // holds the default ledger in every word, so the result equals a full pass.
    always @(posedge `TB_SRAM_CTRL.clk) begin
        if (tb_fast_init && `TB_SRAM_CTRL.init_busy && `TB_SRAM_CTRL.init_ledger == 17'd8) begin
            force `TB_SRAM_CTRL.init_ledger = 17'h1FFF0;
            @(posedge `TB_SRAM_CTRL.clk);
            release `TB_SRAM_CTRL.init_ledger;
        end
    end
`endif

`ifdef TB_MERGE_A
    // FORCED STALL
    // The engine's view of op_valid and the event merge's view of op_ready
    // are held low together, so neither side sees a transfer and the merge
    // keeps any request it holds.
    always @(tb_stall_a) begin
        if (tb_stall_a) begin
            force `TB_ENGINE_A.op_valid = 1'b0;
            force `TB_MERGE_A.op_ready = 1'b0;
        end else begin
            release `TB_ENGINE_A.op_valid;
            release `TB_MERGE_A.op_ready;
        end
    end

    always @(tb_stall_b) begin
        if (tb_stall_b) begin
            force `TB_ENGINE_B.op_valid = 1'b0;
            force `TB_MERGE_B.op_ready = 1'b0;
        end else begin
            release `TB_ENGINE_B.op_valid;
            release `TB_MERGE_B.op_ready;
        end
    end
`elsif TB_ENGINE_A
    // FORCED STALL
    // The engine's view of op_valid and the parser's view of op_ready are held
    // low together, so neither side sees a transfer.
    always @(tb_stall_a) begin
        if (tb_stall_a) begin
            force `TB_ENGINE_A.op_valid = 1'b0;
            force `TB_PARSER_A.op_ready = 1'b0;
        end else begin
            release `TB_ENGINE_A.op_valid;
            release `TB_PARSER_A.op_ready;
        end
    end

    always @(tb_stall_b) begin
        if (tb_stall_b) begin
            force `TB_ENGINE_B.op_valid = 1'b0;
            force `TB_PARSER_B.op_ready = 1'b0;
        end else begin
            release `TB_ENGINE_B.op_valid;
            release `TB_PARSER_B.op_ready;
        end
    end
`endif

endmodule

// PARSER PROBE
module tb_parser_probe (
    input wire         clk,
    input wire         reset,
    input wire [31:0]  stamp,
    input wire         rx_valid,
    input wire         rx_ready,
    input wire         rx_up,
    input wire         port_frozen,
    input wire         beat_valid,
    input wire         beat_marker,
    input wire         beat_sop,
    input wire         beat_eop,
    input wire         beat_bad,
    input wire         beat_blank,
    input wire [5:0]   beat_tag,
    input wire         backlog
);

    import "DPI-C" context function int tb_probe_port(input string path, input int kind);
    import "DPI-C" function void tb_parser_event(input int port, input int what, input int stamp, input int arg);
    export "DPI-C" function tb_read_stamp;

    function int tb_read_stamp();
        return stamp;
    endfunction

    int port;
    reg reset_seen = 1'b1;
    reg frozen_seen = 1'b1;
    reg valid_seen = 1'b0;
    reg backlog_seen = 1'b0;

    initial port = tb_probe_port($sformatf("%m"), 0);

    always @(posedge clk)
        if (reset && rx_valid && rx_ready)
            tb_parser_event(port, 10, 0, 0);

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            if (!reset_seen)
                tb_parser_event(port, 0, 0, 0);
            reset_seen <= 1'b1;
        end else begin
            if (reset_seen)
                tb_parser_event(port, 1, stamp, 0);
            reset_seen <= 1'b0;
            if (port_frozen != frozen_seen)
                tb_parser_event(port, port_frozen ? 2 : 3, stamp, 0);
            frozen_seen <= port_frozen;
            if (beat_valid && !beat_marker && beat_sop)
                tb_parser_event(port, 4, stamp, {26'd0, beat_tag});
            if (beat_valid && !beat_marker && beat_eop)
                tb_parser_event(port, 5, stamp, {29'd0, rx_up, beat_blank, beat_bad});
            if (rx_valid != valid_seen)
                tb_parser_event(port, rx_valid ? 7 : 6, stamp, 0);
            valid_seen <= rx_valid;
            if (backlog != backlog_seen)
                tb_parser_event(port, backlog ? 9 : 8, stamp, 0);
            backlog_seen <= backlog;
        end
    end

endmodule

// LEDGER ENGINE PROBE
module tb_ledger_probe (
    input wire         clk,
    input wire         rst,
    input wire         op_valid,
    input wire         op_ready,
    input wire [2:0]   op_kind,
    input wire [15:0]  op_sender,
    input wire [2:0]   op_class,
    input wire [3:0]   op_epoch,
    input wire [15:0]  op_seq,
    input wire [12:0]  op_length,
    input wire [31:0]  op_remaining,
    input wire [31:0]  op_stamp,
    input wire [5:0]   op_tag,
    input wire         fate_valid,
    input wire [5:0]   fate_tag,
    input wire [1:0]   fate_code,
    input wire [3:0]   fate_reason,
    input wire         count_proto,
    input wire         ecc_valid,
    input wire [15:0]  ecc_sender,
    input wire         ecc_uncorrectable,
    input wire         init_done
);

    import "DPI-C" context function int tb_probe_port(input string path, input int kind);
    import "DPI-C" function void tb_op(input int port, input int kind, input int sender, input int op_class,
                                       input int epoch, input int seq, input int length, input int remaining,
                                       input int stamp, input int tag);
    import "DPI-C" function void tb_fate(input int port, input int tag, input int code, input int reason,
                                         input int proto);
    import "DPI-C" function void tb_ecc(input int port, input int sender, input int uncorrectable,
                                        input int with_fate);
    import "DPI-C" function void tb_init_done(input int port, input int done);
    import "DPI-C" function void tb_probe_error(input int port, input string text);

    int port;
    reg init_seen = 1'b0;

    initial port = tb_probe_port($sformatf("%m"), 1);

    always @(posedge clk) begin
        if (rst) begin
            if (op_valid && op_ready)
                tb_probe_error(port, "operation taken while the engine is in reset");
            if (fate_valid)
                tb_probe_error(port, "fate presented while the engine is in reset");
        end else begin
            if (op_valid && op_ready)
                tb_op(port, {29'd0, op_kind}, {16'd0, op_sender}, {29'd0, op_class}, {28'd0, op_epoch},
                      {16'd0, op_seq}, {19'd0, op_length}, op_remaining, op_stamp, {26'd0, op_tag});
            if (fate_valid)
                tb_fate(port, {26'd0, fate_tag}, {30'd0, fate_code}, {28'd0, fate_reason}, {31'd0, count_proto});
            if (!fate_valid && count_proto)
                tb_probe_error(port, "protocol error flag without a fate");
            if (ecc_valid)
                tb_ecc(port, {16'd0, ecc_sender}, {31'd0, ecc_uncorrectable}, {31'd0, fate_valid});
        end
        if (init_done != init_seen)
            tb_init_done(port, {31'd0, init_done});
        init_seen <= init_done;
    end

endmodule

bind header_parser tb_parser_probe parser_probe (
    .clk         (clk),
    .reset       (reset),
    .stamp       (stamp),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_up       (rx_up),
    .port_frozen (port_frozen),
    .beat_valid  (beat_valid),
    .beat_marker (beat_marker),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_bad    (beat_bad),
    .beat_blank  (beat_blank),
    .beat_tag    (beat_tag),
    .backlog     (backlog)
);

// GEARING SEQUENCER PROBE
module tb_gear_probe (
    input wire core_clk,
    input wire rx_domain_reset
);

    import "DPI-C" context function int tb_probe_port(input string path, input int kind);
    import "DPI-C" function void tb_gear_event(input int port, input int what);

    int port;
    reg reset_seen = 1'b0;

    initial port = tb_probe_port($sformatf("%m"), 2);

    always @(posedge core_clk) begin
        if (rx_domain_reset != reset_seen)
            tb_gear_event(port, rx_domain_reset ? 1 : 0);
        reset_seen <= rx_domain_reset;
    end

endmodule

bind rx_gear_seq tb_gear_probe gear_probe (
    .core_clk        (core_clk),
    .rx_domain_reset (rx_domain_reset)
);

`ifdef TB_HAVE_LEDGER_ENGINE
bind ledger_engine tb_ledger_probe ledger_probe (
    .clk               (clk),
    .rst               (rst),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_kind           (op_kind),
    .op_sender         (op_sender),
    .op_class          (op_class),
    .op_epoch          (op_epoch),
    .op_seq            (op_seq),
    .op_length         (op_length),
    .op_remaining      (op_remaining),
    .op_stamp          (op_stamp),
    .op_tag            (op_tag),
    .fate_valid        (fate_valid),
    .fate_tag          (fate_tag),
    .fate_code         (fate_code),
    .fate_reason       (fate_reason),
    .count_proto       (count_proto),
    .ecc_valid         (ecc_valid),
    .ecc_sender        (ecc_sender),
    .ecc_uncorrectable (ecc_uncorrectable),
    .init_done         (init_done)
);
`endif

`ifdef POLICER_GRANTS
// GRANT PROBE
module tb_grant_probe (
    input wire         clk,
    input wire         rst,
    input wire         grant_valid,
    input wire [31:0]  grant_word,
    input wire         grant_fresh,
    input wire [31:0]  grant_stamp
);

    import "DPI-C" context function int tb_probe_port(input string path, input int kind);
    import "DPI-C" function void tb_grant(input int port, input int word, input int fresh, input int stamp);
    import "DPI-C" function void tb_probe_error(input int port, input string text);

    int port;

    initial port = tb_probe_port($sformatf("%m"), 3);

    always @(posedge clk) begin
        if (rst && grant_valid)
            tb_probe_error(port, "grant issued while the engine is in reset");
        else if (grant_valid)
            tb_grant(port, grant_word, {31'd0, grant_fresh}, grant_stamp);
    end

endmodule

bind ledger_engine tb_grant_probe grant_probe (
    .clk         (clk),
    .rst         (rst),
    .grant_valid (grant_valid),
    .grant_word  (grant_word),
    .grant_fresh (grant_fresh),
    .grant_stamp (grant_stamp)
);
`endif

`ifdef POLICER_MERGE
// CONFIGURATION APPLY PROBE
module tb_cfg_probe (
    input wire         clk,
    input wire         reset,
    input wire         cfg_apply,
    input wire [31:0]  cfg_stamp
);

    import "DPI-C" context function int tb_probe_port(input string path, input int kind);
    import "DPI-C" function void tb_cfg_apply(input int port, input int stamp);

    int port;
    reg pending = 1'b0;

    initial port = tb_probe_port($sformatf("%m"), 4);

    // cfg_stamp is registered with cfg_apply, so both are read in the same cycle
    always @(posedge clk)
        if (!reset && cfg_apply)
            tb_cfg_apply(port, cfg_stamp);

endmodule

bind event_merge tb_cfg_probe cfg_probe (
    .clk       (clk),
    .reset     (reset),
    .cfg_apply (cfg_apply),
    .cfg_stamp (cfg_stamp)
);
`endif
