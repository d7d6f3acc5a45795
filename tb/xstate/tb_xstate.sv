`timescale 1ns / 1ps

module tb_xstate;

    localparam [3:0]  CODE_IDLE  = 4'b1001,
                      CODE_TRAIN = 4'b1100;
    localparam [31:0] TRAIN_DATA = 32'hFFFF0000;

    // BOARD
    // Every input pin is driven to a known level from time 0, so that an
    // unknown value inside can only come from the design.
    reg         osc_100m = 1'b0;
    reg         reset_n = 1'b0;
    reg         porta_rx_clk = 1'b0;
    reg         porta_rx_frame = 1'b0;
    reg  [7:0]  porta_rx_data = 8'd0;
    reg         portb_rx_clk = 1'b0;
    reg         portb_rx_frame = 1'b0;
    reg  [7:0]  portb_rx_data = 8'd0;
    wire        porta_tx_clk;
    wire        porta_tx_frame;
    wire [7:0]  porta_tx_data;
    wire        portb_tx_clk;
    wire        portb_tx_frame;
    wire [7:0]  portb_tx_data;
    wire [3:0]  qspi_io;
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

    // The SRAM is not modelled. Its data pins are pulled low, so that a read
    // returns zeros instead of a float.
    pulldown dq_pull [35:0] (sram_dq);
    pullup   qspi_pull [3:0] (qspi_io);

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

    // INGRESS
    // Each link chip sends 8 TRAIN words every 512 words and IDLE otherwise,
    // with no skew. Port B runs 100 ppm slower than port A.
    reg ingress_on = 1'b0;

    task automatic send_link(input integer port, input real bit_time);
        integer count;
        integer bit_index;
        integer lane;
        reg [35:0] word;
        count = 0;
        forever begin
            word = (count % 512 < 8) ? {CODE_TRAIN, TRAIN_DATA} : {CODE_IDLE, 32'd0};
            for (bit_index = 0; bit_index < 4; bit_index++) begin
                if (port == 0) begin
                    porta_rx_clk = bit_index[0];
                    porta_rx_frame = word[35 - bit_index];
                    for (lane = 0; lane < 8; lane++)
                        porta_rx_data[lane] = word[31 - 8 * bit_index - lane];
                end else begin
                    portb_rx_clk = bit_index[0];
                    portb_rx_frame = word[35 - bit_index];
                    for (lane = 0; lane < 8; lane++)
                        portb_rx_data[lane] = word[31 - 8 * bit_index - lane];
                end
                #(bit_time);
            end
            count++;
        end
    endtask

    initial begin
        wait (ingress_on);
        send_link(0, 1.6667);
    end

    initial begin
        wait (ingress_on);
        #(0.4);
        send_link(1, 1.6669);
    end

    // WATCHES
    // Core and SRAM pins from the end of the core reset, each transmit port
    // from the end of its own reset. Data pins of the SRAM are left out,
    // because they carry data only while a write drives them.
    reg core_armed = 1'b0;
    reg porta_armed = 1'b0;
    reg portb_armed = 1'b0;

    xstate_watch #(.NAME("sram_clk"))                 w00 (core_armed, sram_clk);
    xstate_watch #(.NAME("sram_addr"), .WIDTH(19))    w01 (core_armed, sram_addr);
    xstate_watch #(.NAME("sram_ce_n"))                w02 (core_armed, sram_ce_n);
    xstate_watch #(.NAME("sram_we_n"))                w03 (core_armed, sram_we_n);
    xstate_watch #(.NAME("sram_adv_ld_n"))            w04 (core_armed, sram_adv_ld_n);
    xstate_watch #(.NAME("sram_oe_n"))                w05 (core_armed, sram_oe_n);
    xstate_watch #(.NAME("sram_cen_n"))               w06 (core_armed, sram_cen_n);
    xstate_watch #(.NAME("sram_zz"))                  w07 (core_armed, sram_zz);
    xstate_watch #(.NAME("sram_mode"))                w08 (core_armed, sram_mode);
    xstate_watch #(.NAME("porta_rx_valid"))           w09 (core_armed, dut.porta_rx_valid);
    xstate_watch #(.NAME("porta_rx_ready"))           w10 (core_armed, dut.porta_rx_ready);
    xstate_watch #(.NAME("portb_rx_valid"))           w11 (core_armed, dut.portb_rx_valid);
    xstate_watch #(.NAME("portb_rx_ready"))           w12 (core_armed, dut.portb_rx_ready);
    xstate_watch #(.NAME("port_a.engine.op_valid"))        w13 (core_armed, dut.core.port_a.engine.op_valid);
    xstate_watch #(.NAME("port_a.engine.op_ready"))        w14 (core_armed, dut.core.port_a.engine.op_ready);
    xstate_watch #(.NAME("port_a.engine.fate_valid"))      w15 (core_armed, dut.core.port_a.engine.fate_valid);
    xstate_watch #(.NAME("port_b.engine.op_valid"))        w16 (core_armed, dut.core.port_b.engine.op_valid);
    xstate_watch #(.NAME("port_b.engine.op_ready"))        w17 (core_armed, dut.core.port_b.engine.op_ready);
    xstate_watch #(.NAME("port_b.engine.fate_valid"))      w18 (core_armed, dut.core.port_b.engine.fate_valid);
    xstate_watch #(.NAME("porta_tx_clk"))             w19 (porta_armed, porta_tx_clk);
    xstate_watch #(.NAME("porta_tx_frame"))           w20 (porta_armed, porta_tx_frame);
    xstate_watch #(.NAME("porta_tx_data"), .WIDTH(8)) w21 (porta_armed, porta_tx_data);
    xstate_watch #(.NAME("portb_tx_clk"))             w22 (portb_armed, portb_tx_clk);
    xstate_watch #(.NAME("portb_tx_frame"))           w23 (portb_armed, portb_tx_frame);
    xstate_watch #(.NAME("portb_tx_data"), .WIDTH(8)) w24 (portb_armed, portb_tx_data);
    xstate_watch #(.NAME("port_a.engine.grant_valid")) w25 (core_armed, dut.core.port_a.engine.grant_valid);
    xstate_watch #(.NAME("port_b.engine.grant_valid")) w26 (core_armed, dut.core.port_b.engine.grant_valid);
    xstate_watch #(.NAME("porta_tx_valid"))            w27 (core_armed, dut.porta_tx_valid);
    xstate_watch #(.NAME("portb_tx_valid"))            w28 (core_armed, dut.portb_tx_valid);
    xstate_watch #(.NAME("porta_release_valid"))       w29 (core_armed, dut.porta_release_valid);
    xstate_watch #(.NAME("portb_release_valid"))       w30 (core_armed, dut.portb_release_valid);
    xstate_watch #(.NAME("release_error"))             w31 (core_armed, dut.release_error);
    xstate_watch #(.NAME("porta_cfg_apply"))           w32 (core_armed, dut.porta_cfg_apply);
    xstate_watch #(.NAME("portb_cfg_apply"))           w33 (core_armed, dut.portb_cfg_apply);
    xstate_watch #(.NAME("cfg_pending"), .WIDTH(2))    w34 (core_armed, dut.cfg_pending);
    xstate_watch #(.NAME("control"), .WIDTH(3))        w35 (core_armed, dut.control);
    xstate_watch #(.NAME("counter_data_valid"))        w36 (core_armed, dut.counter_data_valid);
    xstate_watch #(.NAME("qspi.io_oe"))                w37 (core_armed, dut.qspi.io_oe);
    xstate_watch #(.NAME("qspi.reg_write"))            w38 (core_armed, dut.qspi.reg_write);
    xstate_watch #(.NAME("qspi.reg_read"))             w39 (core_armed, dut.qspi.reg_read);

    // PLANTED FAULT
    // +plant=op_valid forces port A's operation valid unknown for 100 ns.
    string plant;

    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        if (plant == "op_valid") begin
            wait (core_armed);
            #(1000.0);
            force dut.core.port_a.engine.op_valid = 1'bx;
            #(100.0);
            release dut.core.port_a.engine.op_valid;
        end
    end

    // SEQUENCE
    integer errors = 0;
    integer failed;
    integer run_us;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_xstate.vcd");
            $dumpvars(0, tb_xstate);
        end
    end

    initial begin
        if (!$value$plusargs("run_us=%d", run_us))
            run_us = 20;

        #200;
        reset_n = 1'b1;
        ingress_on = 1'b1;

        fork
            begin
                wait (dut.core_reset === 1'b0);
                core_armed = 1'b1;
                $display("core reset released at %0.3f us", $realtime / 1000.0);
            end
            begin
                wait (dut.porta_tx_reset === 1'b0);
                porta_armed = 1'b1;
                $display("port A transmit reset released at %0.3f us", $realtime / 1000.0);
            end
            begin
                wait (dut.portb_tx_reset === 1'b0);
                portb_armed = 1'b1;
                $display("port B transmit reset released at %0.3f us", $realtime / 1000.0);
            end
        join_none

        #(run_us * 1000.0 - 200.0);
        $display("run ends at %0.3f us, port A receive %0s, port B receive %0s", $realtime / 1000.0,
                 dut.porta_rx_up === 1'b1 ? "up" : "down", dut.portb_rx_up === 1'b1 ? "up" : "down");

        w00.report(failed); errors += failed;
        w01.report(failed); errors += failed;
        w02.report(failed); errors += failed;
        w03.report(failed); errors += failed;
        w04.report(failed); errors += failed;
        w05.report(failed); errors += failed;
        w06.report(failed); errors += failed;
        w07.report(failed); errors += failed;
        w08.report(failed); errors += failed;
        w09.report(failed); errors += failed;
        w10.report(failed); errors += failed;
        w11.report(failed); errors += failed;
        w12.report(failed); errors += failed;
        w13.report(failed); errors += failed;
        w14.report(failed); errors += failed;
        w15.report(failed); errors += failed;
        w16.report(failed); errors += failed;
        w17.report(failed); errors += failed;
        w18.report(failed); errors += failed;
        w19.report(failed); errors += failed;
        w20.report(failed); errors += failed;
        w21.report(failed); errors += failed;
        w22.report(failed); errors += failed;
        w23.report(failed); errors += failed;
        w24.report(failed); errors += failed;
        w25.report(failed); errors += failed;
        w26.report(failed); errors += failed;
        w27.report(failed); errors += failed;
        w28.report(failed); errors += failed;
        w29.report(failed); errors += failed;
        w30.report(failed); errors += failed;
        w31.report(failed); errors += failed;
        w32.report(failed); errors += failed;
        w33.report(failed); errors += failed;
        w34.report(failed); errors += failed;
        w35.report(failed); errors += failed;
        w36.report(failed); errors += failed;
        w37.report(failed); errors += failed;
        w38.report(failed); errors += failed;
        w39.report(failed); errors += failed;

        if (errors == 0)
            $display("PASS four-state run, no unknown control output");
        else
            $display("FAIL four-state run, %0d signals unknown or never checked", errors);
        $finish;
    end

endmodule
