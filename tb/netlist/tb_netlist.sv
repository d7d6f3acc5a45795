`timescale 1ns / 1ps

module tb_netlist;

    localparam [3:0] CODE_START  = 4'b0011,
                     CODE_DATA   = 4'b0110,
                     CODE_END    = 4'b0101,
                     CODE_IDLE   = 4'b1001,
                     CODE_TRAIN  = 4'b1100,
                     CODE_FILLER = 4'b1010;

    localparam [31:0] TRAIN_DATA = 32'hFFFF0000;
    localparam real   BIT_TIME   = 1.6667;        // 600 Mb/s, 200 ppm slow
    localparam [15:0] SENDER     = 16'd4;         // even, and among the first ledgers initialized
    localparam        DATA_WORDS = 16;

    // CHECKS
    integer errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
    endtask

    function automatic [31:0] crc_word(input [31:0] crc, input [31:0] word);
        integer byte_index;
        integer bit_index;
        reg [31:0] value;
        value = crc;
        for (byte_index = 0; byte_index < 4; byte_index++) begin
            value = value ^ {24'd0, word[31 - 8 * byte_index -: 8]};
            for (bit_index = 0; bit_index < 8; bit_index++)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
        end
        return value;
    endfunction

    // BOARD
    reg        osc_100m = 1'b0;
    reg        reset_n = 1'b0;
    reg        porta_rx_clk = 1'b0;
    reg        porta_rx_frame = 1'b0;
    reg  [7:0] porta_rx_data = 8'd0;
    wire       porta_tx_clk;
    wire       porta_tx_frame;
    wire [7:0] porta_tx_data;
    wire       portb_tx_clk;
    wire       portb_tx_frame;
    wire [7:0] portb_tx_data;
    wire [3:0] qspi_io;
    wire        sram_clk;
    wire [18:0] sram_addr;
    wire [35:0] sram_dq;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_adv_ld_n;
    wire        sram_oe_n;
    wire        sram_cen_n;
    wire        sram_zz;
    wire        sram_mode;

    always #5 osc_100m = ~osc_100m;

    policer_top dut (
        .osc_100m       (osc_100m),
        .reset_n        (reset_n),
        .porta_rx_clk   (porta_rx_clk),
        .porta_rx_frame (porta_rx_frame),
        .porta_rx_data  (porta_rx_data),
        .porta_tx_clk   (porta_tx_clk),
        .porta_tx_frame (porta_tx_frame),
        .porta_tx_data  (porta_tx_data),
        .portb_rx_clk   (1'b0),
        .portb_rx_frame (1'b0),
        .portb_rx_data  (8'd0),
        .portb_tx_clk   (portb_tx_clk),
        .portb_tx_frame (portb_tx_frame),
        .portb_tx_data  (portb_tx_data),
        .rel_clk        (1'b0),
        .rel_valid      (1'b0),
        .rel_data       (8'd0),
        .qspi_sck       (1'b0),
        .qspi_cs_n      (1'b1),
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

    // SRAM ON THE BOARD
    // Pad and trace delays of the typical case in the SRAM interface budget.
    localparam real OUT_DELAY    = 2.958;
    localparam real ENABLE_DELAY = 3.276;
    localparam real IN_DELAY     = 1.321;

    reg         far_clk = 1'b0;
    reg  [18:0] far_addr = 19'd0;
    reg         far_ce_n = 1'b1;
    reg         far_we_n = 1'b1;
    reg         far_adv_ld_n = 1'b0;
    reg         far_oe_n = 1'b1;
    reg  [35:0] far_dq = 36'd0;
    reg         far_host_on = 1'b0;
    reg  [35:0] near_value = 36'd0;
    reg         near_on = 1'b0;
    reg         sram_checks = 1'b0;
    wire [35:0] sram_dq_out;
    wire        sram_dq_oe;
    wire        host_hiz = dut.\ledger_sram.data_pin[0].hiz ;

    always @(posedge sram_clk) far_clk <= #(OUT_DELAY) 1'b1;
    always @(negedge sram_clk) far_clk <= #(OUT_DELAY) 1'b0;
    always @(sram_addr) far_addr <= #(OUT_DELAY) sram_addr;
    always @(sram_ce_n) far_ce_n <= #(OUT_DELAY) sram_ce_n;
    always @(sram_we_n) far_we_n <= #(OUT_DELAY) sram_we_n;
    always @(sram_adv_ld_n) far_adv_ld_n <= #(OUT_DELAY) sram_adv_ld_n;
    always @(sram_oe_n) far_oe_n <= #(OUT_DELAY) sram_oe_n;
    always @(sram_dq) far_dq <= #(OUT_DELAY) sram_dq;
    always @(host_hiz) far_host_on <= #(ENABLE_DELAY) ~host_hiz;
    always @(sram_dq_out) near_value <= #(IN_DELAY) sram_dq_out;
    always @(sram_dq_oe) near_on <= #(IN_DELAY) sram_dq_oe;

    // The pads switch with no buffer delay, so the SRAM's drive is applied
    // only while ours is off, and overlap is checked at the SRAM pins.
    assign sram_dq = (near_on && host_hiz) ? near_value : {36{1'bz}};

    zbt_model sram (
        .clk        (far_clk),
        .addr       (far_addr),
        .ce_n       (far_ce_n),
        .we_n       (far_we_n),
        .adv_ld_n   (far_adv_ld_n),
        .oe_n       (far_oe_n),
        .cen_n      (sram_cen_n),
        .zz         (sram_zz),
        .dq_in      (far_host_on ? far_dq : 36'd0),
        .host_drive (far_host_on),
        .checks_on  (sram_checks),
        .dq_out     (sram_dq_out),
        .dq_oe      (sram_dq_oe)
    );

    // NETLIST NAMES
    // Synthesis keeps only some register names, so transmit start is seen at
    // the pins instead.
    wire        porta_unfrozen = dut.\core.port_a.parser.port_frozen  === 1'b0;
    wire        init_busy = dut.\core.sram.init_busy ;
    wire        init_finished = dut.\core.sram.init_drain [2];
    wire        ledger_read = dut.\core.sram.a_rd_valid ;
    wire [1:0]  ledger_read_error = dut.\core.sram.a_rd_error ;
    wire        core_clock = dut.core_clk;

    // SHORT INITIALIZATION
    // Unless +full_init is given, the initialization counter jumps from the
    // ninth ledger of port A to the last 16 of port B, as in the RTL smoke
    // test. Its registers have lost their name, so the run script finds them
    // by their enable and lists them in init_counter.svh. The counter must be
    // seen to count from 0 to 8 and to continue after the jump, to prove that
    // the list is the counter and in bit order.
`include "init_counter.svh"

    localparam [16:0] INIT_JUMP = 17'h1FFF0;

    wire [16:0] init_counter = `INIT_COUNTER;
    reg  [16:0] init_last = 17'd0;
    reg         full_init;
    reg         init_jumped = 1'b0;

    initial full_init = $test$plusargs("full_init");

    always @(posedge core_clock) begin
        if (!full_init && !init_jumped && init_busy === 1'b1 && init_counter !== init_last) begin
            if (init_counter !== init_last + 17'd1)
                fail($sformatf("initialization counter went from %h to %h", init_last, init_counter));
            init_last = init_counter;
            if (init_counter == 17'd8) begin
                init_jumped = 1'b1;
                `INIT_COUNTER_FORCE(INIT_JUMP)
                @(posedge core_clock);
                @(negedge core_clock);
                `INIT_COUNTER_RELEASE
                #(0.1);
                if (init_counter !== INIT_JUMP + 17'd1)
                    fail($sformatf("initialization counter is %h after the jump", init_counter));
            end
        end
    end

    // PORT A INGRESS
    // The link chip sends 8 TRAIN words every 512 words and IDLE otherwise,
    // and a frame only where it ends before the next burst. Data lane i lags
    // the clock lane by 0.15 i ns, the frame lane by 0.15 ns.
    reg  [35:0] ingress_queue [$];            // code, data
    reg  [35:0] ingress_word;
    integer     ingress_count = 0;
    integer     ingress_burst_slot;
    realtime    ingress_header_time = 0.0;
    reg         ingress_on = 1'b0;

    reg         ingress_frame = 1'b0;
    reg  [7:0]  ingress_data = 8'd0;

    // Each lane is a separate process, because Verilator holds a process
    // for the length of an intra-assignment delay.
    always @(ingress_frame) porta_rx_frame <= #(0.15) ingress_frame;

    for (genvar lane = 0; lane < 8; lane++) begin : ingress_lane
        always @(ingress_data[lane]) porta_rx_data[lane] <= #(0.15 * lane) ingress_data[lane];
    end

    initial begin : ingress
        integer bit_time;
        integer lane;
        reg [7:0] data_bits;
        wait (ingress_on);
        forever begin
            ingress_burst_slot = ingress_count % 512;
            if (ingress_burst_slot < 8)
                ingress_word = {CODE_TRAIN, TRAIN_DATA};
            else if (ingress_queue.size() != 0 && 512 - ingress_burst_slot > ingress_queue.size())
                ingress_word = ingress_queue.pop_front();
            else
                ingress_word = {CODE_IDLE, 32'd0};
            if (ingress_word[35:32] == CODE_DATA && ingress_header_time == 0.0)
                ingress_header_time = $realtime;
            for (bit_time = 0; bit_time < 4; bit_time++) begin
                for (lane = 0; lane < 8; lane++)
                    data_bits[lane] = ingress_word[31 - 8 * bit_time - lane];
                porta_rx_clk = bit_time[0];
                ingress_frame = ingress_word[35 - bit_time];
                ingress_data = data_bits;
                #(BIT_TIME);
            end
            ingress_count++;
        end
    end

    // PORT A EGRESS
    // Every lane is sampled in the middle of its bit. The word boundary is
    // taken from the first TRAIN word, the only word with 1100 on every lane.
    reg  [3:0]  lane_window [0:8];            // lane 8 is the frame lane
    reg         clock_last = 1'b0;
    reg         egress_locked = 1'b0;
    integer     egress_phase = 0;
    integer     egress_words = 0;
    integer     egress_bursts = 0;
    integer     clock_errors = 0;
    reg         in_frame = 1'b0;
    reg  [31:0] frame_crc;
    reg  [31:0] frame_grant;
    reg  [31:0] frame_words [$];
    reg  [3:0]  frame_codes [$];
    integer     frames_seen = 0;
    realtime    egress_header_time = 0.0;
    reg  [31:0] egress_data;
    reg  [3:0]  egress_code;
    reg  [31:0] sent_words [$];

    always @(porta_tx_clk) begin : egress_sample
        integer lane;
        #(BIT_TIME / 2);

        // The pin starts at X in Icarus, and its change to 0 at time 0 is not
        // an edge, so it is not counted.
        if (porta_tx_clk == clock_last && $realtime > BIT_TIME)
            clock_errors++;
        clock_last = porta_tx_clk;
        for (lane = 0; lane < 8; lane++)
            lane_window[lane] = {lane_window[lane][2:0], porta_tx_data[lane]};
        lane_window[8] = {lane_window[8][2:0], porta_tx_frame};
        for (lane = 0; lane < 4; lane++)
            egress_data[31 - 8 * lane -: 8] = {lane_window[0][3 - lane], lane_window[1][3 - lane],
                                               lane_window[2][3 - lane], lane_window[3][3 - lane],
                                               lane_window[4][3 - lane], lane_window[5][3 - lane],
                                               lane_window[6][3 - lane], lane_window[7][3 - lane]};
        egress_code = lane_window[8];
        if (!egress_locked && egress_code == CODE_TRAIN && egress_data == TRAIN_DATA) begin
            egress_locked = 1'b1;
            egress_phase = 3;
        end
        if (egress_locked) begin
            if (egress_phase == 3)
                egress_word(egress_code, egress_data);
            egress_phase = (egress_phase + 1) % 4;
        end
    end

    task automatic egress_word(input [3:0] code, input [31:0] data);
        integer index;
        egress_words++;
        case (code)
            CODE_START: begin
                if (in_frame)
                    fail("START inside a frame on port A egress");
                in_frame = 1'b1;
                frame_grant = data;
                frame_crc = crc_word(32'hFFFFFFFF, data);
                frame_words.delete();
                frame_codes.delete();
            end
            CODE_DATA, CODE_FILLER: begin
                if (!in_frame)
                    fail($sformatf("frame word %b outside a frame on port A egress", code));
                if (frame_words.size() == 0)
                    egress_header_time = $realtime - (3.5 * BIT_TIME);
                frame_words.push_back(data);
                frame_codes.push_back(code);
                frame_crc = crc_word(frame_crc, data);
            end
            CODE_END: begin
                if (!in_frame)
                    fail("END outside a frame on port A egress");
                in_frame = 1'b0;
                frames_seen++;
                if (data != ~frame_crc)
                    fail($sformatf("frame %0d ended with a bad CRC (%08h, expected %08h)", frames_seen, data, ~frame_crc));
                if (frame_words.size() != sent_words.size())
                    fail($sformatf("frame %0d has %0d words, %0d were sent", frames_seen, frame_words.size(), sent_words.size()));
                else
                    for (index = 0; index < frame_words.size(); index++)
                        if (frame_codes[index] != CODE_DATA || frame_words[index] != sent_words[index])
                            fail($sformatf("frame %0d word %0d is %b %08h, sent %08h", frames_seen, index,
                                           frame_codes[index], frame_words[index], sent_words[index]));
                if (frame_grant[31])
                    fail($sformatf("frame %0d carries a grant (%08h), none is issued in this release", frames_seen, frame_grant));
            end
            CODE_IDLE: begin
                if (in_frame)
                    fail("IDLE inside a frame on port A egress");
            end
            CODE_TRAIN: begin
                if (in_frame)
                    fail("TRAIN inside a frame on port A egress");
                if (data != TRAIN_DATA)
                    fail($sformatf("TRAIN word with data %08h", data));
                egress_bursts++;
            end
            default:
                fail($sformatf("invalid frame code %b on port A egress", code));
        endcase
    endtask

    // LEDGER READS
    // Every ledger read back for port A must be clean, since the SRAM holds
    // only what the initialization wrote.
    integer ledger_reads = 0;

    always @(posedge core_clock) begin
        if (ledger_read) begin
            ledger_reads++;
            if (ledger_read_error != 2'd0)
                fail($sformatf("ledger read with error class %0d", ledger_read_error));
        end
    end

    // PORT B EGRESS
    integer portb_clock_edges = 0;
    reg     portb_running = 1'b0;

    always @(portb_tx_clk) begin
        portb_clock_edges++;
        if (portb_clock_edges == 100)
            portb_running = 1'b1;
    end

    // SEQUENCE
`define WAIT_FOR(what, signal, limit) \
        fork \
            wait (signal === 1'b1); \
            #(limit); \
        join_any \
        disable fork; \
        if (signal !== 1'b1) begin \
            fail($sformatf("%s not seen within %0.1f us", what, (limit) / 1000.0)); \
            finish_run; \
        end \
        $display("%-28s at %9.3f us", what, $realtime / 1000.0); \
        $fflush;

    task automatic finish_run;
        if (sram.errors != 0)
            fail($sformatf("SRAM model reported %0d pin errors", sram.errors));
        if (errors == 0)
            $display("PASS netlist smoke test");
        else
            $display("FAIL %0d errors", errors);
        $finish;
        forever #1000;
    endtask

    initial begin : sequence_run
        integer index;
        reg [31:0] header [0:3];
        reg [31:0] crc;
        reg [31:0] link_field;
        string plant;

        if (!$value$plusargs("plant=%s", plant))
            plant = "";

        // Reset and clocks
        #200;
        reset_n = 1'b1;
        `WAIT_FOR("left PLL locked", dut.left_locked, 5000.0)
        `WAIT_FOR("port A egress aligned", egress_locked, 20000.0)
        `WAIT_FOR("port B transmit running", portb_running, 20000.0)
        sram_checks = 1'b1;

        // Link up and SRAM ready
        ingress_on = 1'b1;
        `WAIT_FOR("port A receive up", porta_unfrozen, 150000.0)
        `WAIT_FOR("SRAM initialized", init_finished, (full_init ? 2500000.0 : 50000.0))
        if (!full_init && !init_jumped)
            fail("initialization counter never reached the jump");

        // One packet
        link_field = 32'h0000_1234;
        header[0] = {SENDER, 3'd1, 4'd3, 9'd0};
        header[1] = {16'd100, 16'd64};
        header[2] = 32'd0;
        header[3] = 32'hC0DE_0001;
        for (index = 0; index < DATA_WORDS; index++)
            sent_words.push_back(index < 4 ? header[index] : 32'h5A00_0000 + index * 32'h0101_0101);
        crc = crc_word(32'hFFFFFFFF, link_field);
        for (index = 0; index < DATA_WORDS; index++)
            crc = crc_word(crc, sent_words[index]);
        if (plant == "crc")
            crc = crc ^ 32'h0000_0100;
        ingress_queue.push_back({CODE_START, link_field});
        for (index = 0; index < DATA_WORDS; index++)
            ingress_queue.push_back({CODE_DATA, sent_words[index]});
        ingress_queue.push_back({CODE_END, ~crc});
        $display("packet of sender %-8d sent at %9.3f us", SENDER, $realtime / 1000.0);

        fork
            wait (frames_seen != 0);
            #(20000.0);
        join_any
        disable fork;
        if (frames_seen == 0)
            fail("the packet never left on port A egress");
        else
            $display("packet left port A          at %9.3f us, header latency %0.1f ns",
                     $realtime / 1000.0, egress_header_time - ingress_header_time);

        // Nothing more may follow
        #(5000.0);
        if (frames_seen > 1)
            fail($sformatf("%0d frames left port A egress, 1 was sent", frames_seen));
        if (clock_errors != 0)
            fail($sformatf("port A forwarded clock missed %0d edges", clock_errors));
        if (portb_clock_edges < 1000)
            fail("port B forwarded clock is not running");
        if (ledger_reads == 0)
            fail("no ledger was read from the SRAM");
        $display("port A egress: %0d words, %0d TRAIN words, %0d frames, %0d ledger reads",
                 egress_words, egress_bursts, frames_seen, ledger_reads);
        finish_run;
    end

    // PROGRESS
    // A gate-level run takes many minutes, so its log shows where it is.
    initial
        forever begin
            #(100000.0);
            $display("progress %9.3f us", $realtime / 1000.0);
            $fflush;
        end

    initial begin
        #(4000000.0);
        fail("time limit");
        finish_run;
    end

endmodule
