`timescale 1ns / 1ps

module tb_counters;

    parameter CLASSES = 4;

    localparam CLASS_BITS = (CLASSES > 4) ? 3 : 2;
    localparam COUNTERS   = 25 + 12 * CLASSES;
    localparam BOUND      = 2 * COUNTERS + 3;   // cycles from an event to the RAM
    localparam LATENCY    = 4;
    localparam HISTORY    = 512;                // cycles of model values kept

    // RUN SETTINGS
    integer seed;
    integer seed_start;
    integer cycles_to_run;
    reg [8*16-1:0] test;
    integer errors = 0;
    integer checks = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_start = seed;
        if (!$value$plusargs("cycles=%d", cycles_to_run))
            cycles_to_run = 40000;
        if (!$value$plusargs("test=%s", test))
            test = "random";
    end

    task fail;
        input [8*72-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t ERROR: %0s", $realtime, what);
        end
    endtask

    task check;
        input            condition;
        input [8*72-1:0] what;
        begin
            checks = checks + 1;
            if (!condition)
                fail(what);
        end
    endtask

    // CLOCK AND RESET
    reg  clk = 1'b0;
    reg  reset_request = 1'b1;
    wire reset;

    always #6.66667 clk = ~clk;

    reset_sync u_reset (.clk(clk), .async_reset(reset_request), .sync_reset(reset));

    // DUT
    reg  [1:0]            fate_valid = 2'b00;
    reg  [1:0]            fate_code [0:1];
    reg  [3:0]            fate_reason [0:1];
    reg  [CLASS_BITS-1:0] fate_class [0:1];
    reg  [12:0]           fate_length [0:1];
    reg  [1:0]            fate_proto = 2'b00;
    reg  [1:0]            cancel = 2'b00;
    reg  [1:0]            crc = 2'b00;
    reg  [1:0]            ecc_cor [0:1];
    reg  [1:0]            ecc_unc [0:1];
    reg  [1:0]            all_holes = 2'b00;
    reg  [1:0]            relock = 2'b00;
    reg  [1:0]            grant_valid = 2'b00;
    reg  [1:0]            grant_fresh = 2'b00;
    reg  [1:0]            lost = 2'b00;
    reg                   release_error = 1'b0;
    reg                   counter_read = 1'b0;
    reg  [7:0]            counter_address = 8'd0;
    reg                   counter_clear = 1'b0;
    reg  [7:0]            counter_clear_address = 8'd0;
    wire [63:0]           counter_data;
    wire                  counter_data_valid;

    integer port;
    initial
        for (port = 0; port < 2; port = port + 1) begin
            fate_code[port] = 2'd0;
            fate_reason[port] = 4'd0;
            fate_class[port] = {CLASS_BITS{1'b0}};
            fate_length[port] = 13'd0;
            ecc_cor[port] = 2'd0;
            ecc_unc[port] = 2'd0;
        end

    counters #(.CLASSES(CLASSES)) dut (
        .clk(clk),
        .reset(reset),
        .porta_fate_valid(fate_valid[0]),
        .porta_fate_code(fate_code[0]),
        .porta_fate_reason(fate_reason[0]),
        .porta_fate_class(fate_class[0]),
        .porta_fate_length(fate_length[0]),
        .porta_fate_proto(fate_proto[0]),
        .porta_count_cancel(cancel[0]),
        .porta_count_crc(crc[0]),
        .porta_count_ecc_cor(ecc_cor[0]),
        .porta_count_ecc_unc(ecc_unc[0]),
        .porta_count_all_holes(all_holes[0]),
        .porta_count_relock(relock[0]),
        .porta_grant_valid(grant_valid[0]),
        .porta_grant_fresh(grant_fresh[0]),
        .porta_count_lost(lost[0]),
        .portb_fate_valid(fate_valid[1]),
        .portb_fate_code(fate_code[1]),
        .portb_fate_reason(fate_reason[1]),
        .portb_fate_class(fate_class[1]),
        .portb_fate_length(fate_length[1]),
        .portb_fate_proto(fate_proto[1]),
        .portb_count_cancel(cancel[1]),
        .portb_count_crc(crc[1]),
        .portb_count_ecc_cor(ecc_cor[1]),
        .portb_count_ecc_unc(ecc_unc[1]),
        .portb_count_all_holes(all_holes[1]),
        .portb_count_relock(relock[1]),
        .portb_grant_valid(grant_valid[1]),
        .portb_grant_fresh(grant_fresh[1]),
        .portb_count_lost(lost[1]),
        .release_error(release_error),
        .counter_read(counter_read),
        .counter_address(counter_address),
        .counter_data(counter_data),
        .counter_data_valid(counter_data_valid),
        .counter_clear(counter_clear),
        .counter_clear_address(counter_clear_address)
    );

    // ADDRESS MAP
    // Written from the counters note, apart from the RTL's decode.
    function [7:0] single_address;
        input integer port_index;
        input integer number;           // 0 cancelled to 11 lost
        single_address = port_index * 16 + number;
    endfunction

    function [7:0] class_address;
        input integer port_index;
        input integer class_index;
        input integer fate;             // 0 forward, 1 trim, 2 drop
        input integer bytes;
        class_address = 8'h40 + port_index * 8'h40 + class_index * 8 + fate * 2 + bytes;
    endfunction

    function implemented;
        input [7:0] address;
        begin
            if (address == 8'h0F)
                implemented = 1'b1;
            else if (address < 8'h20)
                implemented = address[3:0] < 4'd12;
            else if (address >= 8'h40 && address < 8'hC0)
                implemented = address[5:3] < CLASSES && address[2:1] != 2'd3;
            else
                implemented = 1'b0;
        end
    endfunction

    // MODEL
    reg [63:0] model [0:255];
    reg [63:0] history [0:256*HISTORY-1];
    integer    last_clear [0:255];      // cycle of the last clear of each address
    integer    cycle = 0;
    integer    reset_cycle = 0;
    integer    address;

    reg [7:0]  listed [0:255];          // implemented addresses
    integer    listed_count = 0;
    integer    entry;

    initial
        for (address = 0; address < 256; address = address + 1) begin
            model[address] = 64'd0;
            last_clear[address] = -100000;
            if (implemented(address)) begin
                listed[listed_count] = address;
                listed_count = listed_count + 1;
            end
        end

    task add_to;
        input [7:0]   where;
        input integer amount;
        model[where] = model[where] + amount;
    endtask

    task apply_events;
        begin
            for (port = 0; port < 2; port = port + 1) begin
                if (fate_valid[port] && fate_code[port] != 2'd3) begin
                    add_to(class_address(port, fate_class[port], fate_code[port], 0), 1);
                    add_to(class_address(port, fate_class[port], fate_code[port], 1), fate_length[port]);
                end
                add_to(single_address(port, 0), cancel[port]);
                add_to(single_address(port, 1), fate_valid[port] && fate_proto[port]);
                add_to(single_address(port, 2), fate_valid[port] && fate_reason[port] == 4'd3);
                add_to(single_address(port, 3), fate_valid[port] && fate_reason[port] == 4'd4);
                add_to(single_address(port, 4), crc[port]);
                add_to(single_address(port, 5), ecc_cor[port]);
                add_to(single_address(port, 6), ecc_unc[port]);
                add_to(single_address(port, 7), all_holes[port]);
                add_to(single_address(port, 8), relock[port]);
                add_to(single_address(port, 9), grant_valid[port] && grant_fresh[port]);
                add_to(single_address(port, 10), grant_valid[port] && !grant_fresh[port]);
                add_to(single_address(port, 11), lost[port]);
            end
            add_to(8'h0F, release_error);
        end
    endtask

    // STIMULUS SETTINGS
    // Percent chances per cycle. fate_key fixes class and fate when not -1.
    integer fate_percent = 40;
    integer single_percent = 20;
    integer request_gap_min = 2;
    integer request_gap_max = 30;
    integer fate_key = -1;
    integer long_percent = 20;        // fates of 8,191 bytes
    integer target = -1;              // requests on this address when not -1
    integer traffic_on = 1;
    integer requests_on = 1;
    integer sweep_on = 0;
    integer sweep_address = 0;
    integer ecc_largest = 0;
    integer next_request = 10;

    function chance;
        input integer percent;
        chance = ({$random(seed)} % 100) < percent;
    endfunction

    task randomize_events;
        begin
            for (port = 0; port < 2; port = port + 1) begin
                fate_valid[port]  = traffic_on && chance(fate_percent);
                fate_code[port]   = (fate_key >= 0) ? fate_key % 4 : (chance(5) ? 2'd3 : {$random(seed)} % 3);
                fate_class[port]  = (fate_key >= 0) ? fate_key / 4 : {$random(seed)} % CLASSES;
                fate_reason[port] = chance(70) ? {$random(seed)} % 5 : $random(seed);
                fate_length[port] = chance(long_percent) ? 13'd8191 : $random(seed);
                fate_proto[port]  = chance(10);
                cancel[port]      = traffic_on && chance(single_percent);
                crc[port]         = traffic_on && chance(single_percent);
                ecc_cor[port]     = traffic_on ? (chance(single_percent) ? (ecc_largest ? 2 : ({$random(seed)} % 2) + 1) : 0) : 0;
                ecc_unc[port]     = traffic_on ? (chance(single_percent) ? (ecc_largest ? 2 : ({$random(seed)} % 2) + 1) : 0) : 0;
                all_holes[port]   = traffic_on && chance(single_percent);
                relock[port]      = traffic_on && chance(single_percent);
                grant_valid[port] = traffic_on && chance(single_percent * 2);
                grant_fresh[port] = chance(50);
                lost[port]        = traffic_on && chance(single_percent);
            end
            release_error = traffic_on && chance(single_percent);
        end
    endtask

    // Requests follow each other by at least two cycles
    function [7:0] pick_address;
        input dummy;
        begin
            if (target >= 0 && chance(80))
                pick_address = target;
            else if (chance(90))
                pick_address = chance(50) ? single_address({$random(seed)} % 2, {$random(seed)} % 16) :
                               class_address({$random(seed)} % 2, {$random(seed)} % CLASSES, {$random(seed)} % 4,
                                             {$random(seed)} % 2);
            else
                pick_address = $random(seed);
        end
    endfunction

    task randomize_request;
        begin
            counter_read = 1'b0;
            counter_clear = 1'b0;
            if (sweep_on && cycle >= next_request) begin
                next_request = cycle + 2;
                counter_read = 1'b1;
                counter_address = sweep_address;
                sweep_address = sweep_address + 1;
            end else if (requests_on && cycle >= next_request) begin
                next_request = cycle + request_gap_min + {$random(seed)} % (request_gap_max - request_gap_min + 1);
                if (chance(70)) begin
                    counter_read = 1'b1;
                    counter_address = pick_address(0);
                end else begin
                    counter_clear = 1'b1;
                    counter_clear_address = pick_address(0);
                end
            end
            counter_address = counter_read ? counter_address : $random(seed);
            counter_clear_address = counter_clear ? counter_clear_address : $random(seed);
        end
    endtask

    // CYCLE
    // Inputs change at the falling edge. The model takes a read before the
    // events of its cycle and a clear after them, because the clear wins.
    reg [63:0] expect_data  [0:15];
    reg [7:0]  read_address_at [0:15];
    reg        expect_valid [0:15];
    integer    reads = 0;
    integer    clears = 0;
    integer    slot;

    initial
        for (slot = 0; slot < 16; slot = slot + 1)
            expect_valid[slot] = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        // Outputs of the cycle now ending
        if (!reset) begin
            check(counter_data_valid === expect_valid[cycle % 16], "counter_data_valid not at the fixed latency");
            if (expect_valid[cycle % 16])
                check(counter_data === expect_data[cycle % 16], "counter read differs from the bench's count");
            if (expect_valid[cycle % 16] && counter_data !== expect_data[cycle % 16] && errors < 20)
                $display("  address %h: read %0d, expected %0d", read_address_at[cycle % 16],
                         counter_data, expect_data[cycle % 16]);
        end else begin
            check(counter_data_valid === 1'b0, "counter_data_valid during reset");
        end
        expect_valid[cycle % 16] = 1'b0;

        // Inputs of the next cycle
        randomize_events;
        randomize_request;
        if (reset || reset_request) begin
            counter_read = 1'b0;
            counter_clear = 1'b0;
        end
        if (counter_read) begin
            expect_valid[(cycle + LATENCY) % 16] = 1'b1;
            expect_data[(cycle + LATENCY) % 16]  = implemented(counter_address) ? model[counter_address] : 64'd0;
            read_address_at[(cycle + LATENCY) % 16] = counter_address;
            reads = reads + 1;
        end
        if (!reset && !reset_request)
            apply_events;
        if (counter_clear) begin
            model[counter_clear_address] = 64'd0;
            last_clear[counter_clear_address] = cycle + 1;
            clears = clears + 1;
        end
        for (entry = 0; entry < listed_count; entry = entry + 1)
            history[((cycle + 1) % HISTORY) * 256 + listed[entry]] = model[listed[entry]];
    end

    // LAG CHECK
    // Every few cycles the RAM must hold at least each counter's value of
    // BOUND cycles ago, and never more than its value now. Counters cleared
    // in that time and the first pass after reset are left out.
    integer lag_checks = 0;
    integer quiet_since = 0;

    always @(posedge clk) begin
        #0.1;
        if (!reset && cycle % 37 == 0 && cycle - reset_cycle > 2 * BOUND) begin
            for (entry = 0; entry < listed_count; entry = entry + 1) begin
                address = listed[entry];
                if (cycle - last_clear[address] > BOUND + 4) begin
                    check(dut.counter_ram[address] >= history[((cycle - BOUND) % HISTORY) * 256 + address],
                          "a counter lags its events by more than the bound");
                    check(dut.counter_ram[address] <= history[(cycle % HISTORY) * 256 + address],
                          "a counter in RAM is ahead of its events");
                    lag_checks = lag_checks + 1;
                end
            end
        end
    end

    // COVERAGE
    // Each race that the design resolves must have happened at least once.
    integer from_first = 0;
    integer from_second = 0;
    integer clear_drops_fate = 0;
    integer clear_drops_single = 0;
    integer peeks = 0;
    integer early_takes = 0;

    always @(posedge clk) begin
        if (dut.add_from_first && dut.add_write)
            from_first = from_first + 1;
        if (dut.add_from_second && dut.add_write)
            from_second = from_second + 1;
        if ((dut.g_port[0].cleared_here && dut.fate_valid[0]) || (dut.g_port[1].cleared_here && dut.fate_valid[1]))
            clear_drops_fate = clear_drops_fate + 1;
        if (dut.slot_clear && dut.slot_single && dut.increment[2 * dut.slot_number +: 2] != 2'd0)
            clear_drops_single = clear_drops_single + 1;
        if (dut.slot_peek)
            peeks = peeks + 1;
        if (dut.request_read && dut.first_pass && !dut.not_reached && dut.slot_known)
            early_takes = early_takes + 1;
    end

    // RESET IN MID-TRAFFIC
    // The model restarts from zero. The first request lands in the first
    // cycle out of reset.
    task core_reset;
        input integer hold;
        begin
            @(negedge clk);
            reset_request = 1'b1;
            repeat (hold) @(negedge clk);
            for (address = 0; address < 256; address = address + 1)
                model[address] = 64'd0;
            reset_request = 1'b0;
            @(negedge reset);
            reset_cycle = cycle;
            next_request = cycle;
        end
    endtask

    // Reads every address with traffic stopped, after the RAM has caught up
    task read_all;
        begin
            traffic_on = 0;
            requests_on = 0;
            target = -1;
            repeat (BOUND + 10) @(negedge clk);
            for (address = 0; address < 256; address = address + 1)
                if (implemented(address))
                    check(dut.counter_ram[address] == model[address], "RAM differs from the count after the bound");
            sweep_address = 0;
            sweep_on = 1;
            wait (sweep_address == 256);
            sweep_on = 0;
            repeat (LATENCY + 2) @(negedge clk);
            requests_on = 1;
            traffic_on = 1;
        end
    endtask

    // SCENARIOS
    integer round;

    initial begin
        #30;
        reset_request = 1'b0;
        @(negedge reset);
        reset_cycle = cycle;

        if (test == "random") begin
            repeat (cycles_to_run) @(negedge clk);
            read_all;
        end else if (test == "worst") begin
            // Every input at its largest in every cycle, one class and fate
            // per port, requests every other cycle on other counters, so the
            // round robin runs at half speed for the whole run.
            fate_percent = 100;
            single_percent = 100;
            long_percent = 100;
            fate_key = 1;
            ecc_largest = 1;
            request_gap_max = 2;
            target = 8'h20;
            repeat (cycles_to_run) @(negedge clk);
            read_all;
        end else if (test == "race") begin
            // Reads and clears on counters that change in most cycles
            fate_percent = 90;
            single_percent = 60;
            request_gap_max = 4;
            for (round = 0; round < cycles_to_run / 200; round = round + 1) begin
                fate_key = {$random(seed)} % (4 * CLASSES);
                if (fate_key % 4 == 3)
                    fate_key = fate_key - 1;
                target = chance(50) ? class_address({$random(seed)} % 2, fate_key / 4, fate_key % 4, {$random(seed)} % 2) :
                                      single_address({$random(seed)} % 2, {$random(seed)} % 12);
                repeat (200) @(negedge clk);
            end
            read_all;
        end else if (test == "reset") begin
            for (round = 0; round < 8; round = round + 1) begin
                repeat (cycles_to_run / 8) @(negedge clk);
                request_gap_max = 3;
                core_reset(1 + round);
                repeat (3 * COUNTERS) @(negedge clk);
                request_gap_max = 30;
            end
            read_all;
            check(peeks > 0, "no read met a counter before the first pass");
            check(early_takes > 0, "no read met a swept counter in the first pass");
        end else begin
            fail("unknown test");
        end

        check(reads > 100 && clears > 10, "too few requests");
        if (test == "race" || test == "worst") begin
            check(from_first > 0, "no slot took the sum of the slot before");
            check(from_second > 0, "no slot took the sum of the slot two before");
        end
        if (test == "race") begin
            check(clear_drops_fate > 0, "no clear met a fate of its counter");
            check(clear_drops_single > 0, "no clear met an event of its single counter");
        end
        $display("%0d cycles, %0d reads, %0d clears, %0d lag checks (bound %0d cycles)",
                 cycle, reads, clears, lag_checks, BOUND);
        $display("forwarded from one slot before %0d, two before %0d; clears dropping a fate %0d, a single %0d;",
                 from_first, from_second, clear_drops_fate, clear_drops_single);
        $display("reads before the first pass reached them %0d, after %0d", peeks, early_takes);
        if (errors == 0)
            $display("PASS counters %0s CLASSES=%0d seed=%0d, %0d checks", test, CLASSES, seed_start, checks);
        else
            $display("FAIL counters %0s: %0d errors in %0d checks", test, errors, checks);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL counters: timed out");
        $finish;
    end

endmodule
