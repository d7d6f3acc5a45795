`timescale 1ns / 1ps
// QSPI register port and register file against a host model with pin delays.
module tb_qspi;

    parameter integer COUNTER_LATENCY = 4;          // register file's bound
    parameter integer COUNTER_DELAY   = 4;          // behavioural counter block's delay

    localparam integer READ_LATENCY = COUNTER_LATENCY + 3;
    localparam integer FAST         = 3;
    localparam [63:0]  STEP         = 64'd67108859;

    localparam [7:0]  READ  = 8'h0B;
    localparam [7:0]  WRITE = 8'h32;
    localparam [31:0] ID    = 32'h5249_4F31;

    localparam [15:0] PORT_BASE_A = 16'h0100;
    localparam [15:0] PORT_BASE_B = 16'h0200;
    localparam [15:0] COUNTER_BASE = 16'h0400;

    // CHECK BOOKKEEPING
    integer passes   = 0;
    integer failures = 0;
    integer monitor_errors = 0;

    task check;
        input              ok;
        input [8*72-1:0]   what;
        begin
            if (ok)
                passes = passes + 1;
            else begin
                failures = failures + 1;
                $display("FAIL at %0t: %0s", $realtime, what);

                // A broken port fails every check after, and each waits out
                // its transfer, so the run stops here
                if (failures == 20) begin
                    $display("RESULT: FAIL");
                    $finish;
                end
            end
        end
    endtask

    task check_word;
        input [31:0]       got;
        input [31:0]       expected;
        input [8*72-1:0]   what;
        begin
            if (got !== expected)
                $display("  got %08h, expected %08h", got, expected);
            check(got === expected, what);
        end
    endtask

    // TIMING, NS
    // Host and board figures are assumed, the same as in the interface budget.
    real    core_half   = 6.6667;
    real    sck_half    = 33.334;
    real    board       = 1.0;
    real    input_delay = 2.0;
    real    output_delay = 8.0;
    real    host_valid  = 3.0;
    real    host_setup  = 5.0;
    real    host_hold   = 1.0;
    real    cs_high     = 66.7;
    integer seed        = 1;

    // The slow run repeats every test with fewer words and rounds, because
    // its 15 times longer SCK period costs simulation time, not coverage.
    integer sweep_words   = 512;
    integer pair_rounds   = 20;
    integer period_count  = 32;
    integer random_rounds = 60;

    // CLOCK AND RESET
    reg clk   = 1'b0;
    reg reset = 1'b0;

    always #(core_half) clk = ~clk;

    // HOST AND PINS
    reg        host_sck  = 1'b0;
    reg        host_cs_n = 1'b1;
    reg  [3:0] host_out  = 4'hF;
    reg  [3:0] host_oe   = 4'h0;

    reg        sck_fpga  = 1'b0;
    reg        cs_n_fpga = 1'b1;
    reg  [3:0] io_fpga   = 4'hF;
    reg  [3:0] host_out_pin = 4'hF;
    reg  [3:0] host_oe_pin  = 4'h0;
    reg  [3:0] dut_out_pin  = 4'h0;
    reg        dut_oe_pin   = 1'b0;
    reg  [3:0] io_host      = 4'hF;
    tri1 [3:0] io_pin;

    wire [3:0] io_out;
    wire       io_oe;

    always @(host_sck)  sck_fpga     <= #(board + input_delay) host_sck;
    always @(host_cs_n) cs_n_fpga    <= #(board + input_delay) host_cs_n;
    always @(host_out)  host_out_pin <= #(board) host_out;
    always @(host_oe)   host_oe_pin  <= #(board) host_oe;
    always @(io_out)    dut_out_pin  <= #(output_delay) io_out;
    always @(io_oe)     dut_oe_pin   <= #(output_delay) io_oe;
    always @(io_pin)    io_fpga      <= #(input_delay) io_pin;
    always @(io_pin)    io_host      <= #(board) io_pin;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_pin
            assign io_pin[b] = host_oe_pin[b] ? host_out_pin[b] : 1'bz;
            assign io_pin[b] = dut_oe_pin ? dut_out_pin[b] : 1'bz;
        end
    endgenerate

    // DESIGN
    wire        reg_write;
    wire        reg_read;
    wire [15:0] reg_address;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    wire        counter_read;
    wire [7:0]  counter_address;
    wire [63:0] counter_data;
    wire        counter_data_valid;
    wire        counter_clear;
    wire [7:0]  counter_clear_address;

    reg  [1:0]  status_aligned     = 2'b00;
    reg  [1:0]  status_frozen      = 2'b00;
    reg  [1:0]  status_clock_alive = 2'b00;
    reg         status_init_done   = 1'b0;
    reg  [1:0]  ecc_pulse          = 2'b00;
    reg  [1:0]  ecc_uncorrectable  = 2'b00;
    reg  [15:0] ecc_sender_a       = 16'd0;
    reg  [15:0] ecc_sender_b       = 16'd0;
    reg         ecc_race           = 1'b0;

    wire [1:0]  cfg_pending;
    wire [1:0]  cfg_apply;
    reg  [1:0]  apply_manual = 2'b00;
    reg  [1:0]  apply_auto   = 2'b00;
    reg         auto_apply   = 1'b0;
    reg         apply_race   = 1'b0;

    wire race_write_a = reg_write && reg_address == 16'h0108;
    wire ecc_race_hit = ecc_race && reg_write && reg_address == 16'h0104;

    assign cfg_apply = apply_manual | apply_auto | {1'b0, apply_race & race_write_a};

    wire [15:0] a_default_credit, b_default_credit;
    wire [23:0] a_hole_timeout,   b_hole_timeout;
    wire [15:0] a_age_period,     b_age_period;
    wire [32:0] a_age_magic,      b_age_magic;
    wire [5:0]  a_age_shift,      b_age_shift;
    wire [63:0] a_meter_rate,     b_meter_rate;
    wire [95:0] a_meter_burst,    b_meter_burst;
    wire [3:0]  a_trim_enable,    b_trim_enable;
    wire [95:0] a_pool_size,      b_pool_size;

    qspi_port #(
        .READ_LATENCY (READ_LATENCY)
    ) port (
        .clk         (clk),
        .reset       (reset),
        .sck         (sck_fpga),
        .cs_n        (cs_n_fpga),
        .io_in       (io_fpga),
        .io_out      (io_out),
        .io_oe       (io_oe),
        .reg_write   (reg_write),
        .reg_read    (reg_read),
        .reg_address (reg_address),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata)
    );

    register_file #(
        .CLASSES         (4),
        .COUNTER_LATENCY (COUNTER_LATENCY)
    ) registers (
        .clk                      (clk),
        .reset                    (reset),
        .reg_write                (reg_write),
        .reg_read                 (reg_read),
        .reg_address              (reg_address),
        .reg_wdata                (reg_wdata),
        .reg_rdata                (reg_rdata),
        .counter_read             (counter_read),
        .counter_address          (counter_address),
        .counter_data             (counter_data),
        .counter_data_valid       (counter_data_valid),
        .counter_clear            (counter_clear),
        .counter_clear_address    (counter_clear_address),
        .init_done                (status_init_done),
        .porta_aligned            (status_aligned[0]),
        .porta_frozen             (status_frozen[0]),
        .porta_clock_alive        (status_clock_alive[0]),
        .porta_ecc_valid          (ecc_pulse[0] | ecc_race_hit),
        .porta_ecc_sender         (ecc_sender_a),
        .porta_ecc_uncorrectable  (ecc_uncorrectable[0] | ecc_race_hit),
        .portb_aligned            (status_aligned[1]),
        .portb_frozen             (status_frozen[1]),
        .portb_clock_alive        (status_clock_alive[1]),
        .portb_ecc_valid          (ecc_pulse[1]),
        .portb_ecc_sender         (ecc_sender_b),
        .portb_ecc_uncorrectable  (ecc_uncorrectable[1]),
        .cfg_pending              (cfg_pending),
        .cfg_apply                (cfg_apply),
        .porta_cfg_default_credit (a_default_credit),
        .porta_cfg_hole_timeout   (a_hole_timeout),
        .porta_cfg_age_period     (a_age_period),
        .porta_cfg_age_magic      (a_age_magic),
        .porta_cfg_age_shift      (a_age_shift),
        .porta_cfg_meter_rate     (a_meter_rate),
        .porta_cfg_meter_burst    (a_meter_burst),
        .porta_cfg_trim_enable    (a_trim_enable),
        .porta_cfg_pool_size      (a_pool_size),
        .portb_cfg_default_credit (b_default_credit),
        .portb_cfg_hole_timeout   (b_hole_timeout),
        .portb_cfg_age_period     (b_age_period),
        .portb_cfg_age_magic      (b_age_magic),
        .portb_cfg_age_shift      (b_age_shift),
        .portb_cfg_meter_rate     (b_meter_rate),
        .portb_cfg_meter_burst    (b_meter_burst),
        .portb_cfg_trim_enable    (b_trim_enable),
        .portb_cfg_pool_size      (b_pool_size)
    );

    counter_model #(
        .DELAY (COUNTER_DELAY),
        .FAST  (FAST),
        .STEP  (STEP)
    ) counters (
        .clk                   (clk),
        .counter_read          (counter_read),
        .counter_address       (counter_address),
        .counter_data          (counter_data),
        .counter_data_valid    (counter_data_valid),
        .counter_clear         (counter_clear),
        .counter_clear_address (counter_clear_address)
    );

    // AGE RECIPROCAL, AS THE LEDGER ENGINE DEFINES IT
    function [32:0] magic_of;
        input [15:0] period;
        integer      k;
        reg   [64:0] reciprocal;
        begin
            k = 0;
            while ((65'd1 << k) < period)
                k = k + 1;
            reciprocal = (65'd1 << (32 + k)) / period + 65'd1;
            magic_of = reciprocal[32:0];
        end
    endfunction

    function [5:0] shift_of;
        input [15:0] period;
        integer      k;
        begin
            k = 0;
            while ((65'd1 << k) < period)
                k = k + 1;
            shift_of = 32 + k;
        end
    endfunction

    localparam integer ENGINE_AGE_SHIFT = 32 + $clog2(375);
    localparam [64:0]  ENGINE_AGE_RECIPROCAL = (65'd1 << ENGINE_AGE_SHIFT) / 375 + 65'd1;

    // CONFIGURATION MODEL
    // Indexed by port and word offset in the port's block. The model follows
    // the bus: a write changes the shadow, and an apply copies the shadow to
    // the live copy before a write in the same cycle. An apply is ignored in
    // the 34 cycles after an age_period write, while the reciprocal is
    // computed.
    reg [31:0] model_shadow [0:1][0:63];
    reg [31:0] model_live   [0:1][0:63];
    integer    since_write [0:1];
    integer    since_age_write [0:1];
    integer    since_take  [0:1];
    integer    applies     [0:1];
    integer    race_applies;
    integer    ecc_races;

    function configurable;
        input [5:0] word;
        begin
            configurable = word == 6'd2 || word == 6'd3 || word == 6'd4 || (word >= 6'd16 && word < 6'd32);
        end
    endfunction

    function [31:0] mask_of;
        input [5:0] word;
        begin
            if (word == 6'd2 || word == 6'd4)
                mask_of = 32'hFFFF;
            else if (word == 6'd3)
                mask_of = 32'hFF_FFFF;
            else if (word[1:0] == 2'd0)
                mask_of = 32'hFFFF;
            else if (word[1:0] == 2'd2)
                mask_of = 32'h1;
            else
                mask_of = 32'hFF_FFFF;
        end
    endfunction

    function [31:0] reset_of;
        input [5:0] word;
        begin
            case (word)
                6'd2:    reset_of = 4096;
                6'd3:    reset_of = 7500;
                6'd4:    reset_of = 375;
                default: reset_of = word[1:0] == 2'd0 ? 64 : word[1:0] == 2'd1 ? 8192 :
                                    word[1:0] == 2'd2 ? 1 : 16384;
            endcase
        end
    endfunction

    function model_differs;
        input integer p;
        integer w;
        begin
            model_differs = 1'b0;
            for (w = 0; w < 64; w = w + 1)
                if (configurable(w) && model_shadow[p][w] !== model_live[p][w])
                    model_differs = 1'b1;
        end
    endfunction

    task model_reset;
        integer p;
        integer w;
        begin
            for (p = 0; p < 2; p = p + 1) begin
                for (w = 0; w < 64; w = w + 1) begin
                    model_shadow[p][w] = configurable(w) ? reset_of(w) : 32'd0;
                    model_live[p][w]   = configurable(w) ? reset_of(w) : 32'd0;
                end
                since_write[p] = 1000;
                since_age_write[p] = 1000;
                since_take[p]  = 1000;
            end
        end
    endtask

    initial begin
        model_reset;
        applies[0] = 0;
        applies[1] = 0;
        race_applies = 0;
        ecc_races = 0;
    end

    // EXPECTED BUS WRITES
    reg [15:0] expected_address [0:1023];
    reg [31:0] expected_data    [0:1023];
    integer    expected_head = 0;
    integer    expected_tail = 0;
    integer    bus_writes = 0;
    integer    bus_reads  = 0;
    integer    last_read_cycle = -1000;
    integer    cycle = 0;

    // BUS MONITOR
    integer   mp;
    integer   port_index;
    reg [5:0] word;
    reg [1:0] model_apart;

    initial model_apart = 2'b00;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (reset) begin
            model_reset;
            model_apart = 2'b00;
            expected_head = expected_tail;
        end else begin
            for (mp = 0; mp < 2; mp = mp + 1) begin
                since_write[mp] = since_write[mp] + 1;
                since_age_write[mp] = since_age_write[mp] + 1;
                since_take[mp]  = since_take[mp] + 1;

                if (cfg_pending[mp] && !model_apart[mp]) begin
                    monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: port %0d pending with shadow equal to live", $realtime, mp);
                end
                if (cfg_pending[mp] && since_age_write[mp] < 34) begin
                    monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: port %0d pending %0d cycles after an age_period write",
                             $realtime, mp, since_age_write[mp]);
                end
                if (!cfg_pending[mp] && model_apart[mp] && since_write[mp] > 40 && since_take[mp] > 2) begin
                    monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: port %0d not pending with shadow and live apart", $realtime, mp);
                end

                if (cfg_apply[mp] && !(since_age_write[mp] >= 1 && since_age_write[mp] <= 34)) begin
                    for (port_index = 0; port_index < 64; port_index = port_index + 1)
                        model_live[mp][port_index] = model_shadow[mp][port_index];
                    since_take[mp] = 0;
                    applies[mp] = applies[mp] + 1;
                    model_apart[mp] = 1'b0;
                    if (mp == 0 && apply_race && race_write_a)
                        race_applies = race_applies + 1;
                end
            end

            if (ecc_race_hit)
                ecc_races = ecc_races + 1;

            if (reg_read) begin
                bus_reads = bus_reads + 1;
                if (cycle - last_read_cycle < READ_LATENCY) begin
                    monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: reads %0d cycles apart", $realtime, cycle - last_read_cycle);
                end
                last_read_cycle = cycle;
            end

            if (reg_write) begin
                bus_writes = bus_writes + 1;
                if (expected_head == expected_tail) begin
                    monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: unexpected write %08h to %04h", $realtime, reg_wdata, reg_address);
                end else begin
                    if (reg_address !== expected_address[expected_head % 1024] ||
                        reg_wdata !== expected_data[expected_head % 1024]) begin
                        monitor_errors = monitor_errors + 1;
                        $display("MONITOR at %0t: write %08h to %04h, expected %08h to %04h", $realtime,
                                 reg_wdata, reg_address, expected_data[expected_head % 1024],
                                 expected_address[expected_head % 1024]);
                    end
                    expected_head = expected_head + 1;
                end

                word = reg_address[7:2];
                port_index = reg_address[15:8] == 8'h01 ? 0 : reg_address[15:8] == 8'h02 ? 1 : -1;
                if (port_index >= 0 && reg_address[1:0] == 2'd0 && configurable(word) &&
                    !(word == 6'd4 && reg_wdata[15:0] == 16'd0)) begin
                    model_shadow[port_index][word] = reg_wdata & mask_of(word);
                    model_apart[port_index] = model_differs(port_index);
                    since_write[port_index] = 0;
                    if (word == 6'd4)
                        since_age_write[port_index] = 0;
                end else if (port_index >= 0) begin
                    since_write[port_index] = 0;
                end
            end
        end
    end

    // LIVE OUTPUT MONITOR
    reg [15:0] checked_period [0:1];
    reg [32:0] checked_magic  [0:1];
    reg [5:0]  checked_shift  [0:1];

    task compare_live;
        input integer      p;
        input [15:0]       default_credit;
        input [23:0]       hole_timeout;
        input [15:0]       age_period;
        input [32:0]       age_magic;
        input [5:0]        age_shift;
        input [63:0]       meter_rate;
        input [95:0]       meter_burst;
        input [3:0]        trim_enable;
        input [95:0]       pool_size;
        integer c;
        reg bad;
        begin
            bad = default_credit !== model_live[p][2][15:0] || hole_timeout !== model_live[p][3][23:0] ||
                  age_period !== model_live[p][4][15:0];
            for (c = 0; c < 4; c = c + 1)
                bad = bad || meter_rate[16*c +: 16] !== model_live[p][16 + 4*c][15:0] ||
                      meter_burst[24*c +: 24] !== model_live[p][17 + 4*c][23:0] ||
                      trim_enable[c] !== model_live[p][18 + 4*c][0] ||
                      pool_size[24*c +: 24] !== model_live[p][19 + 4*c][23:0];
            if (bad) begin
                monitor_errors = monitor_errors + 1;
                $display("MONITOR at %0t: port %0d live configuration differs from the model", $realtime, p);
            end
            if (age_period !== checked_period[p] || age_magic !== checked_magic[p] ||
                age_shift !== checked_shift[p]) begin
                checked_period[p] = age_period;
                checked_magic[p]  = age_magic;
                checked_shift[p]  = age_shift;
                if (age_magic !== magic_of(age_period) || age_shift !== shift_of(age_period)) begin
                monitor_errors = monitor_errors + 1;
                    $display("MONITOR at %0t: port %0d live magic %09h shift %0d for period %0d", $realtime, p,
                             age_magic, age_shift, age_period);
                end
            end
        end
    endtask

    // The live outputs are compared whenever they change and in the cycle
    // after every apply that the model takes.
    wire [709:0] live_outputs = {a_default_credit, a_hole_timeout, a_age_period, a_age_magic, a_age_shift,
                                 a_meter_rate, a_meter_burst, a_trim_enable, a_pool_size,
                                 b_default_credit, b_hole_timeout, b_age_period, b_age_magic, b_age_shift,
                                 b_meter_rate, b_meter_burst, b_trim_enable, b_pool_size};
    reg          live_changed = 1'b0;

    always @(live_outputs)
        live_changed = 1'b1;

    always @(negedge clk) begin
        if (!reset && (live_changed || since_take[0] == 0 || since_take[1] == 0)) begin
            compare_live(0, a_default_credit, a_hole_timeout, a_age_period, a_age_magic, a_age_shift,
                         a_meter_rate, a_meter_burst, a_trim_enable, a_pool_size);
            compare_live(1, b_default_credit, b_hole_timeout, b_age_period, b_age_magic, b_age_shift,
                         b_meter_rate, b_meter_burst, b_trim_enable, b_pool_size);
            live_changed = 1'b0;
        end
        apply_auto[0] <= auto_apply && cfg_pending[0] && ($random(seed) & 1);
        apply_auto[1] <= auto_apply && cfg_pending[1] && ($random(seed) & 1);
    end

    // PIN MONITORS
    integer contention = 0;
    integer drive_in_reset = 0;

    always @(host_oe_pin or dut_oe_pin)
        if (|host_oe_pin && dut_oe_pin === 1'b1) begin
            contention = contention + 1;
            $display("MONITOR at %0t: host and port both drive IO", $realtime);
        end

    always @(posedge clk)
        if (reset && io_oe !== 1'b0)
            drive_in_reset = drive_in_reset + 1;

    // HOST SAMPLING
    realtime io_changed_at  = 0.0;
    realtime last_sample_at = -1000.0;
    realtime worst_setup    = 1000.0;
    realtime worst_hold     = 1000.0;
    reg      data_phase     = 1'b0;
    integer  samples        = 0;
    integer  setup_misses   = 0;
    integer  hold_misses    = 0;

    always @(io_host) begin
        if (data_phase) begin
            if ($realtime - last_sample_at < worst_hold)
                worst_hold = $realtime - last_sample_at;
            if ($realtime - last_sample_at < host_hold)
                hold_misses = hold_misses + 1;
        end
        io_changed_at = $realtime;
    end

    // One SCK period from a falling edge. The host changes its outputs
    // host_valid after the falling edge and samples at the rising edge.
    task host_cycle;
        input  [3:0] out;
        input  [3:0] enable;
        input        sample;
        output [3:0] got;
        begin
            host_out <= #(host_valid) out;
            host_oe  <= #(host_valid) enable;
            #(sck_half);
            host_sck = 1'b1;
            got = io_host;
            if (sample) begin
                samples = samples + 1;
                if ($realtime - io_changed_at < worst_setup)
                    worst_setup = $realtime - io_changed_at;
                if ($realtime - io_changed_at < host_setup)
                    setup_misses = setup_misses + 1;
                last_sample_at = $realtime;
            end
            #(sck_half);
            host_sck = 1'b0;
        end
    endtask

    // One transfer. cut is the number of SCK periods after which CS# rises
    // early, or -1. With expect_writes set, every whole word of a write is
    // queued for the bus monitor.
    reg [31:0] write_words [0:1023];
    reg [31:0] read_words  [0:1023];
    reg        random_phase  = 1'b1;
    reg        expect_writes = 1'b1;

    task host_transfer;
        input [7:0]  command;
        input [15:0] address;
        input integer words;
        input integer cut;
        integer i;
        integer w;
        integer n;
        integer periods;
        reg [3:0] got;
        begin
            if (random_phase)
                #((($random(seed) & 32'h7FFF_FFFF) % 13334) * 0.001);
            host_cs_n = 1'b0;
            periods = 0;

            for (i = 0; i < 24 && periods != cut; i = i + 1) begin
                host_cycle({3'b111, i < 8 ? command[7 - i] : address[23 - i]}, 4'b0001, 1'b0, got);
                periods = periods + 1;
            end

            if (command == READ) begin
                for (i = 0; i < 8 && periods != cut; i = i + 1) begin
                    host_cycle(4'hF, 4'h0, 1'b0, got);
                    periods = periods + 1;
                end
                data_phase = 1'b1;
                for (w = 0; w < words; w = w + 1)
                    for (n = 0; n < 8; n = n + 1)
                        if (periods != cut) begin
                            host_cycle(4'hF, 4'h0, 1'b1, got);
                            read_words[w] = {read_words[w][27:0], got};
                            periods = periods + 1;
                        end
            end else if (command == WRITE) begin
                for (w = 0; w < words; w = w + 1)
                    for (n = 0; n < 8; n = n + 1)
                        if (periods != cut) begin
                            // Queued ahead of the last nibble, which the port
                            // may write out before this SCK period ends.
                            if (n == 7 && expect_writes) begin
                                expected_address[expected_tail % 1024] = {address[15:2], 2'b00} + 4*w;
                                expected_data[expected_tail % 1024]    = write_words[w];
                                expected_tail = expected_tail + 1;
                            end
                            host_cycle(write_words[w][31 - 4*n -: 4], 4'hF, 1'b0, got);
                            periods = periods + 1;
                        end
            end else begin
                // Any other command: the port must neither answer nor drive.
                data_phase = 1'b1;
                for (w = 0; w < words; w = w + 1)
                    for (n = 0; n < 8; n = n + 1)
                        if (periods != cut) begin
                            host_cycle(4'hF, 4'h0, 1'b1, got);
                            read_words[w] = {read_words[w][27:0], got};
                            periods = periods + 1;
                        end
            end

            #(sck_half);
            host_oe <= #(host_valid) 4'h0;
            host_cs_n = 1'b1;
            #(host_hold + 0.001);
            data_phase = 1'b0;
            #(cs_high);
        end
    endtask

    task read_block;
        input [15:0]  address;
        input integer words;
        begin
            host_transfer(READ, address, words, -1);
        end
    endtask

    task read_one;
        input  [15:0] address;
        output [31:0] data;
        begin
            host_transfer(READ, address, 1, -1);
            data = read_words[0];
        end
    endtask

    task write_one;
        input [15:0] address;
        input [31:0] data;
        begin
            write_words[0] = data;
            host_transfer(WRITE, address, 1, -1);
        end
    endtask

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task wait_pending;
        input integer p;
        input [8*72-1:0] what;
        integer waited;
        begin
            waited = 0;
            while (!cfg_pending[p] && waited < 200) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check(cfg_pending[p] === 1'b1, what);
        end
    endtask

    task apply_port;
        input integer p;
        begin
            @(negedge clk);
            apply_manual[p] = 1'b1;
            @(negedge clk);
            apply_manual[p] = 1'b0;
            wait_cycles(3);
        end
    endtask

    task check_writes_done;
        input [8*72-1:0] what;
        begin
            wait_cycles(4);
            check(expected_head == expected_tail, what);
            expected_head = expected_tail;
        end
    endtask

    function [15:0] base_of;
        input integer p;
        begin
            base_of = p == 0 ? PORT_BASE_A : PORT_BASE_B;
        end
    endfunction

    // TESTS
    integer    p;
    integer    t;
    integer    i;
    integer    q;
    integer    w;
    reg [31:0] data;
    reg [31:0] before;
    reg [63:0] pair;
    reg [63:0] first_step;
    reg [63:0] last_step;
    integer    straddles;
    integer    reads_before;
    integer    writes_before;
    integer    clears_before;
    integer    cycles_low;
    integer    cycles_high;
    reg [15:0] periods [0:31];
    reg        ok;

    task read_all_config;
        input [8*72-1:0] what;
        integer pp;
        integer ww;
        reg good;
        begin
            good = 1'b1;
            for (pp = 0; pp < 2; pp = pp + 1) begin
                read_block(base_of(pp), 32);
                for (ww = 2; ww < 32; ww = ww + 1)
                    if (configurable(ww) && read_words[ww] !== model_shadow[pp][ww]) begin
                        $display("  port %0d word %0d reads %08h, model %08h", pp, ww, read_words[ww],
                                 model_shadow[pp][ww]);
                        good = 1'b0;
                    end
            end
            check(good, what);
        end
    endtask

    // Consistent counter read. A pair is good if it is STEP times a step
    // count reached between the start and the end of its reads.
    task check_fast_pair;
        input [63:0]     value;
        input [8*72-1:0] what;
        begin
            ok = value % STEP == 64'd0 && value / STEP >= first_step && value / STEP <= last_step;
            if (!ok)
                $display("  pair %016h, steps %0d to %0d", value, first_step, last_step);
            check(ok, what);
        end
    endtask

    // Cycles between the fast counter's low and high reads, to show that a
    // pair straddled a carry out of the low word.
    integer low_read_cycle;
    integer high_read_cycle;

    always @(posedge clk)
        if (counter_read && counter_address == FAST[7:0]) begin
            high_read_cycle = cycle;
            if (!registers.read_high_word)
                low_read_cycle = cycle;
        end

    initial begin
        if ($test$plusargs("slow")) begin
            sck_half      = 500.0;
            cs_high       = 1000.0;
            sweep_words   = 64;
            pair_rounds   = 5;
            period_count  = 24;
            random_rounds = 12;
        end
        if ($test$plusargs("min_delays")) begin
            board        = 0.3;
            input_delay  = 0.8;
            output_delay = 3.0;
            host_valid   = 1.0;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        $timeformat(-9, 1, " ns", 0);
        $display("QSPI at %0.2f MHz, board %0.1f ns, input %0.1f ns, output %0.1f ns, counter delay %0d",
                 1000.0 / (2.0 * sck_half), board, input_delay, output_delay, COUNTER_DELAY);

        // RESET
        #1 reset = 1'b1;
        wait_cycles(8);
        @(posedge clk) reset <= 1'b0;
        wait_cycles(4);

        // RESET VALUES
        read_one(16'h0000, data);
        check_word(data, ID, "id");
        for (p = 0; p < 2; p = p + 1) begin
            read_block(base_of(p), 32);
            check_word(read_words[0], 32'd0, "status at reset");
            check_word(read_words[1], 32'd0, "ECC sender at reset");
            for (w = 2; w < 32; w = w + 1)
                if (configurable(w))
                    check_word(read_words[w], reset_of(w), "configuration reset value");
        end
        check({a_age_magic, a_age_shift} === {ENGINE_AGE_RECIPROCAL[32:0], ENGINE_AGE_SHIFT[5:0]} &&
              {b_age_magic, b_age_shift} === {ENGINE_AGE_RECIPROCAL[32:0], ENGINE_AGE_SHIFT[5:0]},
              "reset magic equals the engine's constant for 375");
        check(cfg_pending === 2'b00, "nothing pending at reset");

        // EVERY CONFIGURATION REGISTER, ONE WORD AT A TIME
        for (p = 0; p < 2; p = p + 1)
            for (w = 2; w < 32; w = w + 1)
                if (configurable(w)) begin
                    data = $random(seed);
                    if (w == 4 && data[15:0] == 16'd0)
                        data[0] = 1'b1;
                    write_one(base_of(p) + 4*w, data);
                    read_one(base_of(p) + 4*w, before);
                    check_word(before, data & mask_of(w), "single-word write and read back");
                end
        check_writes_done("every single-word write reached the bus");
        wait_pending(0, "port A pending after writes");
        wait_pending(1, "port B pending after writes");
        apply_port(0);
        check(cfg_pending === 2'b10, "port A applied, port B still pending");
        apply_port(1);
        check(cfg_pending === 2'b00, "both applied");
        check(applies[0] == 1 && applies[1] == 1, "one apply per port");

        // MULTI-WORD TRANSFERS
        for (w = 0; w < 16; w = w + 1)
            write_words[w] = $random(seed);
        host_transfer(WRITE, PORT_BASE_B + 16'h40, 16, -1);
        check_writes_done("16-word write reached the bus in order");
        read_block(PORT_BASE_B + 16'h40, 16);
        ok = 1'b1;
        for (w = 0; w < 16; w = w + 1)
            if (read_words[w] !== (write_words[w] & mask_of(16 + w)))
                ok = 1'b0;
        check(ok, "16-word read returns the 16-word write");
        write_words[0] = 32'hFFFF_1234;
        write_words[1] = 32'hFF98_7654;
        write_words[2] = 32'h0000_2EE0;
        host_transfer(WRITE, PORT_BASE_A + 16'h08, 3, -1);
        check_writes_done("3-word write reached the bus");
        read_block(PORT_BASE_A, 5);
        check_word(read_words[2], 32'h1234, "3-word write, default_credit");
        check_word(read_words[3], 32'h98_7654, "3-word write, hole_timeout");
        check_word(read_words[4], 32'h2EE0, "3-word write, age_period");
        read_all_config("all configuration registers read back after multi-word writes");

        // WRITES CUT SHORT BY CS#
        read_one(PORT_BASE_A + 16'h08, before);
        write_words[0] = 32'h0000_4321;
        expect_writes = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            writes_before = bus_writes;
            q = i == 0 ? 12 : i == 1 ? 24 : i == 2 ? 25 : i == 3 ? 29 : 31;
            host_transfer(WRITE, PORT_BASE_A + 16'h08, 1, q);
            wait_cycles(6);
            check(bus_writes == writes_before, "a write cut short reaches no register");
        end
        expect_writes = 1'b1;
        read_one(PORT_BASE_A + 16'h08, data);
        check_word(data, before, "register unchanged after cut writes");
        write_words[0] = 32'h0000_0777;
        write_words[1] = 32'h0000_0999;
        expected_address[expected_tail % 1024] = PORT_BASE_A + 16'h0C;
        expected_data[expected_tail % 1024]    = 32'h0000_0777;
        expected_tail = expected_tail + 1;
        expect_writes = 1'b0;
        read_one(PORT_BASE_A + 16'h10, before);
        host_transfer(WRITE, PORT_BASE_A + 16'h0C, 2, 24 + 8 + 7);
        expect_writes = 1'b1;
        check_writes_done("the whole first word of a cut transfer is written");
        read_block(PORT_BASE_A + 16'h0C, 2);
        check_word(read_words[0], 32'h777, "first word of a cut transfer taken");
        check_word(read_words[1], before, "cut second word has no effect");

        // APPLY HANDSHAKE
        wait_pending(0, "port A pending after the cut test");
        apply_port(0);
        wait_pending(1, "port B pending after the multi-word write");
        apply_port(1);
        write_one(PORT_BASE_A + 16'h08, 32'h0000_1111);
        wait_pending(0, "port A pending after one write");
        check(cfg_pending[1] === 1'b0, "port B not pending for a port A write");
        q = applies[1];
        before = b_default_credit;
        apply_port(1);
        check(applies[1] == q + 1 && b_default_credit === before[15:0], "apply with nothing pending changes nothing");
        check(a_default_credit !== 16'h1111, "live copy waits for the apply");
        apply_port(0);
        check(a_default_credit === 16'h1111 && cfg_pending[0] === 1'b0, "apply takes the shadow");

        write_one(PORT_BASE_A + 16'h08, 32'h0000_2222);
        wait_pending(0, "pending before the racing write");
        q = race_applies;
        apply_race = 1'b1;
        write_one(PORT_BASE_A + 16'h08, 32'h0000_3333);
        apply_race = 1'b0;
        check(race_applies == q + 1, "an apply met a write in the same cycle");
        check(a_default_credit === 16'h2222, "the apply took the shadow before the racing write");
        wait_pending(0, "the racing write stays pending");
        apply_port(0);
        check(a_default_credit === 16'h3333, "the racing write applies next");

        q = applies[0];
        fork
            write_one(PORT_BASE_A + 16'h10, 32'd1000);
            begin
                @(posedge clk);
                while (!(reg_write && reg_address == PORT_BASE_A + 16'h10))
                    @(posedge clk);
                for (i = 0; i < 34; i = i + 1)
                    @(negedge clk) apply_manual[0] = 1'b1;
                @(negedge clk) apply_manual[0] = 1'b0;
            end
        join
        check(applies[0] == q && a_age_period === model_live[0][4][15:0], "no apply while the divider runs");
        wait_pending(0, "pending once the divider is done");
        apply_port(0);
        check(a_age_period === 16'd1000 && a_age_magic === magic_of(16'd1000), "age_period 1000 applied");

        // AGE RECIPROCAL
        periods[0] = 1;      periods[1] = 2;      periods[2] = 3;      periods[3] = 4;
        periods[4] = 5;      periods[5] = 7;      periods[6] = 100;    periods[7] = 255;
        periods[8] = 256;    periods[9] = 257;    periods[10] = 375;   periods[11] = 1000;
        periods[12] = 4095;  periods[13] = 4096;  periods[14] = 4097;  periods[15] = 32767;
        periods[16] = 32768; periods[17] = 32769; periods[18] = 65534; periods[19] = 65535;
        for (i = 20; i < 32; i = i + 1) begin
            periods[i] = $random(seed);
            if (periods[i] == 16'd0)
                periods[i] = 16'd9;
        end
        for (i = 0; i < period_count; i = i + 1) begin
            p = i % 2;
            write_one(base_of(p) + 16'h10, {16'hABCD, periods[i]});
            if (model_live[p][4][15:0] != periods[i]) begin
                wait_pending(p, "pending after an age_period write");
                apply_port(p);
            end
            if (p == 0)
                ok = a_age_period === periods[i] && a_age_magic === magic_of(periods[i]) &&
                     a_age_shift === shift_of(periods[i]);
            else
                ok = b_age_period === periods[i] && b_age_magic === magic_of(periods[i]) &&
                     b_age_shift === shift_of(periods[i]);
            if (!ok)
                $display("  period %0d", periods[i]);
            check(ok, "live magic and shift match the formula");
        end
        read_one(PORT_BASE_B + 16'h10, before);
        write_one(PORT_BASE_B + 16'h10, 32'h0001_0000);
        read_one(PORT_BASE_B + 16'h10, data);
        check_word(data, before, "age_period 0 is ignored");
        wait_cycles(60);
        check(cfg_pending[1] === 1'b0, "age_period 0 leaves nothing pending");

        // COUNTERS
        read_block(COUNTER_BASE, sweep_words);
        ok = 1'b1;
        for (i = 0; i < sweep_words / 2; i = i + 1)
            if (i != FAST && {read_words[2*i + 1], read_words[2*i]} !== counters.pattern(i)) begin
                $display("  counter %0d reads %08h %08h", i, read_words[2*i + 1], read_words[2*i]);
                ok = 1'b0;
            end
        check(ok, "multi-word read of the counters");

        straddles = 0;
        for (i = 0; i < 2 * pair_rounds; i = i + 1) begin
            first_step = counters.fast_steps;
            read_block(COUNTER_BASE + 8*FAST, 2);
            last_step = counters.fast_steps;
            pair = {read_words[1], read_words[0]};
            check_fast_pair(pair, "two-word counter read in one transfer is consistent");
            if ({32'd0, pair[31:0]} + STEP * (high_read_cycle - low_read_cycle) >= 64'h1_0000_0000)
                straddles = straddles + 1;
        end
        for (i = 0; i < pair_rounds; i = i + 1) begin
            first_step = counters.fast_steps;
            read_one(COUNTER_BASE + 8*FAST, data);
            cycles_low = low_read_cycle;
            read_one(COUNTER_BASE + 8*FAST + 4, before);
            last_step = counters.fast_steps;
            pair = {before, data};
            check_fast_pair(pair, "counter read as two transfers is consistent");
            if ({32'd0, pair[31:0]} + STEP * (high_read_cycle - cycles_low) >= 64'h1_0000_0000)
                straddles = straddles + 1;
        end
        $display("  %0d of %0d pairs had a carry out of the low word between their reads", straddles,
                 3 * pair_rounds);
        check(straddles > 0, "some pairs straddled a carry");

        read_one(COUNTER_BASE + 8*7 + 4, data);
        before = counters.pattern(7) >> 32;
        check_word(data, before, "high word read alone");

        clears_before = counters.clears;
        write_one(COUNTER_BASE + 8*9, 32'h1234_5678);
        write_one(COUNTER_BASE + 8*10 + 4, 32'h1234_5678);
        check_writes_done("counter writes reached the bus");
        check(counters.clears == clears_before + 1, "one clear for a low-word write, none for a high-word write");
        read_block(COUNTER_BASE + 8*9, 4);
        check({read_words[1], read_words[0]} === 64'd0, "cleared counter reads zero");
        check({read_words[3], read_words[2]} === counters.pattern(10), "high-word write leaves the counter");
        read_one(COUNTER_BASE + 8*11, data);
        write_one(COUNTER_BASE + 8*11, 32'd0);
        read_one(COUNTER_BASE + 8*11 + 4, data);
        check_word(data, 32'd0, "a clear drops the latched high word");

        // STATUS AND ECC SENDER
        for (i = 0; i < 4; i = i + 1) begin
            @(negedge clk);
            {status_aligned, status_frozen, status_clock_alive, status_init_done} = $random(seed);
            read_one(PORT_BASE_A, data);
            check_word(data, {27'd0, cfg_pending[0], status_clock_alive[0], status_init_done,
                              status_frozen[0], status_aligned[0]}, "port A status");
            read_one(PORT_BASE_B, data);
            check_word(data, {27'd0, cfg_pending[1], status_clock_alive[1], status_init_done,
                              status_frozen[1], status_aligned[1]}, "port B status");
        end
        @(negedge clk);
        ecc_sender_a = 16'h1111; ecc_pulse = 2'b01; ecc_uncorrectable = 2'b00;
        @(negedge clk);
        ecc_pulse = 2'b00;
        read_one(PORT_BASE_A + 16'h04, data);
        check_word(data, 32'd0, "a corrected error is not kept");
        @(negedge clk);
        ecc_sender_a = 16'h2222; ecc_pulse = 2'b01; ecc_uncorrectable = 2'b01;
        @(negedge clk);
        ecc_sender_a = 16'h3333; ecc_sender_b = 16'h4444; ecc_pulse = 2'b11; ecc_uncorrectable = 2'b11;
        @(negedge clk);
        ecc_pulse = 2'b00; ecc_uncorrectable = 2'b00;
        read_one(PORT_BASE_A + 16'h04, data);
        check_word(data, 32'h8000_3333, "port A keeps its last uncorrectable sender");
        read_one(PORT_BASE_B + 16'h04, data);
        check_word(data, 32'h8000_4444, "port B keeps its last uncorrectable sender");
        write_one(PORT_BASE_A + 16'h04, 32'hFFFF_FFFF);
        read_one(PORT_BASE_A + 16'h04, data);
        check_word(data, 32'h0000_3333, "a write clears the valid bit");
        ecc_sender_a = 16'h5555;
        q = ecc_races;
        ecc_race = 1'b1;
        write_one(PORT_BASE_A + 16'h04, 32'd0);
        ecc_race = 1'b0;
        check(ecc_races == q + 1, "an ECC error met a clearing write");
        read_one(PORT_BASE_A + 16'h04, data);
        check_word(data, 32'h8000_5555, "the error wins over the clearing write");

        // UNMAPPED, READ-ONLY AND UNKNOWN
        for (i = 0; i < 7; i = i + 1) begin
            q = i == 0 ? 16'h0004 : i == 1 ? 16'h01FC : i == 2 ? 16'h0300 : i == 3 ? 16'h0C00 :
                i == 4 ? 16'h1100 : i == 5 ? 16'h8000 : 16'hFFFC;
            read_one(q, data);
            check_word(data, 32'd0, "unmapped address reads zero");
        end
        read_block(16'hFFFC, 2);
        check(read_words[0] === 32'd0 && read_words[1] === ID, "address wraps from 0xFFFC to 0x0000");
        read_one(PORT_BASE_A + 16'h09, data);
        check_word(data, model_shadow[0][2], "address bits 1:0 are ignored");
        write_one(16'h0000, 32'h0);
        write_one(PORT_BASE_B, 32'hFFFF_FFFF);
        write_one(16'h1108, 32'h0000_0055);
        write_one(16'h0C00, 32'h0000_0055);
        check_writes_done("writes to read-only and unmapped words reach the bus");
        read_one(16'h0000, data);
        check_word(data, ID, "id is read-only");
        read_all_config("unmapped writes change no configuration register");
        check(counters.clears == clears_before + 2, "no clear from unmapped writes");
        reads_before = bus_reads;
        writes_before = bus_writes;
        host_transfer(8'h03, 16'h0108, 2, -1);
        host_transfer(8'h9F, 16'h0108, 2, -1);
        check(read_words[0] === 32'hFFFF_FFFF && read_words[1] === 32'hFFFF_FFFF, "unknown command is not answered");
        check(bus_reads == reads_before && bus_writes == writes_before, "unknown command makes no bus access");

        // RANDOM WRITES WITH THE EVENT MERGE APPLYING
        auto_apply = 1'b1;
        for (i = 0; i < random_rounds; i = i + 1) begin
            p = $random(seed) & 1;
            q = $random(seed) & 31;
            while (!configurable(q))
                q = $random(seed) & 31;
            w = 1 + (($random(seed) & 32'hFF) % 3);
            for (t = 0; t < 3; t = t + 1) begin
                write_words[t] = $random(seed);
                if (q + t == 4 && write_words[t][15:0] == 16'd0)
                    write_words[t][3] = 1'b1;
            end
            if (q + w > 32)
                w = 32 - q;
            host_transfer(WRITE, base_of(p) + 4*q, w, -1);
            if (($random(seed) & 3) == 0)
                read_block(base_of(p), 32);
        end
        check_writes_done("random writes reached the bus");
        auto_apply = 1'b0;
        wait_cycles(2);
        for (p = 0; p < 2; p = p + 1)
            if (model_differs(p)) begin
                wait_pending(p, "pending after the random writes");
                apply_port(p);
            end
        check(cfg_pending === 2'b00 && !model_differs(0) && !model_differs(1), "random writes all applied");
        read_all_config("configuration read back after random writes");

        // CORE RESET DURING A TRANSFER
        random_phase = 1'b0;
        expect_writes = 1'b0;
        writes_before = bus_writes;
        // Every word carries 0x32 on IO0, so a port that took up the transfer
        // after the reset would find a write command at one of the 8 offsets.
        for (w = 0; w < 6; w = w + 1)
            write_words[w] = 32'h0011_0010;
        for (i = 0; i < 8; i = i + 1) begin
            fork
                host_transfer(WRITE, PORT_BASE_A + 16'h08, 6, -1);
                begin
                    #(2.0 * sck_half * (24 + i));
                    reset = 1'b1;
                    wait_cycles(5);
                    @(posedge clk) reset <= 1'b0;
                end
            join
        end
        wait_cycles(4);
        check(bus_writes == writes_before, "a write under way at reset is ignored to its end");
        read_block(PORT_BASE_A, 5);
        check_word(read_words[2], 32'd4096, "default_credit back to its reset value");

        fork
            host_transfer(READ, PORT_BASE_A + 16'h08, 4, -1);
            begin
                #(2.0 * sck_half * 44);
                reset = 1'b1;
                wait_cycles(5);
                @(posedge clk) reset <= 1'b0;
            end
        join
        check(read_words[2] === 32'hFFFF_FFFF && read_words[3] === 32'hFFFF_FFFF,
              "the port stops driving at reset and not again in that transfer");
        check(drive_in_reset == 0, "IO never driven during reset");

        reset = 1'b1;
        wait_cycles(3);
        host_cs_n = 1'b0;
        wait_cycles(3);
        @(posedge clk) reset <= 1'b0;
        host_transfer(WRITE, PORT_BASE_A + 16'h08, 1, -1);
        wait_cycles(4);
        check(bus_writes == writes_before, "a transfer that starts during reset is ignored");
        host_cs_n = 1'b1;
        expect_writes = 1'b1;

        reset = 1'b1;
        wait_cycles(5);
        @(posedge clk) reset <= 1'b0;
        #0.001;
        write_one(PORT_BASE_A + 16'h08, 32'h0000_0ACE);
        check_writes_done("a write whose CS# falls in the first cycle after reset is taken");
        reset = 1'b1;
        wait_cycles(5);
        @(posedge clk) reset <= 1'b0;
        #0.001;
        read_one(PORT_BASE_A + 16'h08, data);
        check_word(data, 32'd4096, "a read whose CS# falls in the first cycle after reset is answered");
        random_phase = 1'b1;

        // PIN TIMING AND MONITORS
        wait_cycles(10);
        $display("  %0d read samples, worst setup %0.2f ns (needs %0.1f), worst hold %0.2f ns (needs %0.1f)",
                 samples, worst_setup, host_setup, worst_hold, host_hold);
        check(setup_misses == 0, "read data meets the host's setup time");
        check(hold_misses == 0, "read data meets the host's hold time");
        check(contention == 0, "host and port never drive IO together");
        check(monitor_errors == 0, "bus, pending and live-output monitors saw no error");
        check(counters.reads > 0 && bus_writes > 0, "bus was exercised");

        $display("%0d checks passed, %0d failed", passes, failures);
        if (failures == 0)
            $display("RESULT: PASS");
        else
            $display("RESULT: FAIL");
        $finish;
    end

    initial begin
        #200_000_000;
        $display("time-out");
        $display("RESULT: FAIL");
        $finish;
    end

endmodule
