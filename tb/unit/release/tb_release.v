`timescale 1ns / 1ps

module tb_release;

    parameter CLASSES = 4;

    localparam STREAMS     = 16;          // {port, class[2:0]}
    localparam MAX_SENT    = 4096;        // messages kept per stream
    localparam real LATENCY_BOUND = 120.0;    // ns from the end of a message to its offer

    // RUN SETTINGS
    integer seed;
    integer seed_start;
    integer plant;
    integer ppm;
    reg [8*16-1:0] test;
    integer errors = 0;
    integer checks = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_start = seed;
        if (!$value$plusargs("plant=%d", plant))
            plant = 0;
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 150;
        if (!$value$plusargs("test=%s", test))
            test = "traffic";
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
        input             condition;
        input [8*72-1:0]  what;
        begin
            checks = checks + 1;
            if (!condition)
                fail(what);
        end
    endtask

    // CLOCKS
    // rel_clk at 150 MHz, core_clk at 75 MHz off by ppm, so the phase drifts.
    reg  rel_clk  = 1'b0;
    reg  core_clk = 1'b0;
    real core_half;

    initial core_half = 6.66667 * (1.0 + ppm * 1.0e-6);

    always #3.33333 rel_clk = ~rel_clk;

    initial begin
        #1.7;
        forever #(core_half) core_clk = ~core_clk;
    end

    // RESETS
    reg  rel_reset_request  = 1'b1;
    reg  core_reset_request = 1'b1;
    wire rel_reset;
    wire core_reset;

    reset_sync u_rel_reset (.clk(rel_clk), .async_reset(rel_reset_request), .sync_reset(rel_reset));
    reset_sync u_core_reset (.clk(core_clk), .async_reset(core_reset_request), .sync_reset(core_reset));

    // DUT
    reg        rel_valid = 1'b0;
    reg  [7:0] rel_data  = 8'd0;
    reg  [1:0] take      = 2'b00;
    wire [1:0] offer_valid;
    wire [2:0] offer_class [0:1];
    wire [31:0] offer_count [0:1];
    wire       release_error;

    release_rx #(.CLASSES(CLASSES)) dut (
        .rel_clk(rel_clk),
        .rel_reset(rel_reset),
        .rel_valid(rel_valid),
        .rel_data(rel_data),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .porta_release_valid(offer_valid[0]),
        .porta_release_class(offer_class[0]),
        .porta_release_count(offer_count[0]),
        .porta_release_take(take[0]),
        .portb_release_valid(offer_valid[1]),
        .portb_release_class(offer_class[1]),
        .portb_release_count(offer_count[1]),
        .portb_release_take(take[1]),
        .release_error(release_error)
    );

    // CRC-8 BY POLYNOMIAL DIVISION
    // Written apart from the RTL's bytewise form. Bytes in data[79:8] from
    // the top, count of bytes in length.
    function [7:0] crc8;
        input [79:0]  data;
        input integer length;
        reg   [87:0]  dividend;
        integer       position;
        begin
            dividend = {data, 8'h00} >> (8 * (10 - length));
            for (position = 8 * length + 7; position >= 8; position = position - 1)
                if (dividend[position])
                    dividend[position -: 9] = dividend[position -: 9] ^ 9'h107;
            crc8 = dividend[7:0];
        end
    endfunction

    // SCOREBOARD
    // Each stream keeps the counts sent, the time each message ended and
    // whether its arrival is certain (not near a reset).
    reg  [31:0] sent_value [0:STREAMS*MAX_SENT-1];
    real        sent_end   [0:STREAMS*MAX_SENT-1];
    reg         sent_sure  [0:STREAMS*MAX_SENT-1];
    integer     sent_total [0:STREAMS-1];
    integer     taken_last [0:STREAMS-1];   // index of the last count taken
    integer     passed_over [0:STREAMS-1];  // takes of other classes while this one waited
    reg  [31:0] next_count [0:STREAMS-1];
    integer     errors_sent = 0;
    integer     errors_unsure = 0;
    integer     errors_seen = 0;
    integer     messages_good = 0;
    integer     takes = 0;
    integer     same_cycle = 0;
    real        worst_latency = 0.0;
    integer     stream;

    initial begin
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin
            sent_total[stream] = 0;
            taken_last[stream] = -1;
            passed_over[stream] = 0;
            next_count[stream] = $random(seed);
        end
        // Two streams start just below the wrap
        next_count[1]  = 32'hFFFF_F000;
        next_count[10] = 32'hFFFF_FF00;
    end

    // BUS MODEL
    // Bytes are driven at the falling edge, half a period ahead of sampling.
    reg [7:0] message [0:15];
    integer   message_length;
    real      message_end;

    task send_bytes;
        integer index;
        begin
            for (index = 0; index < message_length; index = index + 1) begin
                @(negedge rel_clk);
                rel_valid = 1'b1;
                rel_data  = message[index];
            end
            @(negedge rel_clk);
            rel_valid   = 1'b0;
            rel_data    = $random(seed);
            message_end = $realtime + 3.33333;
        end
    endtask

    task idle;
        input integer cycles;
        integer index;
        begin
            for (index = 1; index < cycles; index = index + 1)
                @(negedge rel_clk);
        end
    endtask

    task build;
        input [7:0]  header;
        input [31:0] count;
        reg   [79:0] data;
        begin
            message[0] = header;
            message[1] = count[31:24];
            message[2] = count[23:16];
            message[3] = count[15:8];
            message[4] = count[7:0];
            data = {header, count, 40'd0};
            message[5] = crc8(data, 5);
            message_length = 6;
        end
    endtask

    // Kinds: 0 good, 1 wrong length, 2 bad CRC, 3 low bits set, 4 class
    // beyond the product, 5 good but repeated, 6 good after lost ones.
    task send_message;
        input integer kind;
        input integer port;
        input integer class_index;
        input         sure;
        integer which;
        integer extra;
        integer index;
        reg [7:0] header;
        begin
            which  = port * 8 + class_index;
            header = {port[0], class_index[2:0], 4'd0};
            case (kind)
                0, 5, 6: begin
                    if (kind == 6)
                        next_count[which] = next_count[which] + 1 + ({$random(seed)} % 50000);
                    else if (kind == 0 || sent_total[which] == 0)
                        next_count[which] = next_count[which] + 1 + ({$random(seed)} % 1500);
                    build(header, next_count[which]);
                    if (plant == 1 && messages_good == 40)
                        message[5] = message[5] ^ 8'h10;
                    if (plant == 2 && messages_good == 40) begin
                        message[0] = {port[0], 3'd5, 4'd0};
                        message[5] = crc8({message[0], next_count[which], 40'd0}, 5);
                    end
                end
                1: begin
                    build(header, $random(seed));
                    extra = {$random(seed)} % 11;
                    message_length = (extra < 5) ? extra + 1 : extra + 2;
                    for (index = 6; index < message_length; index = index + 1)
                        message[index] = $random(seed);
                end
                2: begin
                    build(header, $random(seed));
                    index = {$random(seed)} % 6;
                    message[index] = message[index] ^ (8'd1 << ({$random(seed)} % 8));
                end
                3: begin
                    build({port[0], class_index[2:0], 4'd1 << ({$random(seed)} % 4)}, $random(seed));
                end
                default: begin
                    build({port[0], 3'd4 + class_index[1:0], 4'd0}, $random(seed));
                end
            endcase
            send_bytes;
            if (kind == 0 || kind == 5 || kind == 6) begin
                if (sent_total[which] < MAX_SENT) begin
                    sent_value[which * MAX_SENT + sent_total[which]] = next_count[which];
                    sent_end[which * MAX_SENT + sent_total[which]]  = message_end;
                    sent_sure[which * MAX_SENT + sent_total[which]] = sure;
                    sent_total[which] = sent_total[which] + 1;
                end else begin
                    fail("scoreboard full, shorten the test");
                end
                messages_good = messages_good + 1;
            end else if (sure) begin
                errors_sent = errors_sent + 1;
            end else begin
                errors_unsure = errors_unsure + 1;
            end
        end
    endtask

    // One random message and gap. error_percent sets the share of bad ones.
    integer error_percent = 30;
    integer gap_max = 3;

    task random_message;
        input sure;
        integer roll;
        integer kind;
        begin
            roll = {$random(seed)} % 100;
            if (roll < error_percent)
                kind = 1 + ({$random(seed)} % 4);
            else if (roll < error_percent + 10)
                kind = 5;
            else if (roll < error_percent + 20)
                kind = 6;
            else
                kind = 0;
            if (kind == 4 && CLASSES == 8)
                kind = 2;
            send_message(kind, {$random(seed)} % 2, {$random(seed)} % CLASSES, sure);
            idle(1 + ({$random(seed)} % gap_max));
        end
    endtask

    // CORE SIDE TAKER
    // Modes per port: 0 takes whenever offered, 1 takes at random, 2 stalls.
    integer take_mode [0:1];
    integer take_percent = 30;
    reg [1:0]  seen_valid;
    reg [2:0]  seen_class [0:1];
    reg [31:0] seen_count [0:1];
    reg [1:0]  seen_arrive;
    integer    port_index;

    initial begin
        take_mode[0] = 1;
        take_mode[1] = 1;
    end

    always @(negedge core_clk) begin
        for (port_index = 0; port_index < 2; port_index = port_index + 1) begin
            seen_valid[port_index] = offer_valid[port_index];
            seen_class[port_index] = offer_class[port_index];
            seen_count[port_index] = offer_count[port_index];
            case (take_mode[port_index])
                0: take[port_index] = 1'b1;
                1: take[port_index] = ({$random(seed)} % 100) < take_percent;
                default: take[port_index] = 1'b0;
            endcase
        end
        seen_arrive[0] = dut.g_port[0].arrive && dut.entry_class == seen_class[0];
        seen_arrive[1] = dut.g_port[1].arrive && dut.entry_class == seen_class[1];
    end

    integer which_taken;
    integer search;
    integer found_at;
    integer newest;
    real    now;

    task record_take;
        input integer port;
        begin
            takes = takes + 1;
            now = $realtime;
            which_taken = port * 8 + seen_class[port];
            check(seen_class[port] < CLASSES, "offered class beyond the product");
            // The count must have been sent after the last one taken
            found_at = -1;
            for (search = sent_total[which_taken] - 1; search > taken_last[which_taken]; search = search - 1)
                if (sent_value[which_taken * MAX_SENT + search] == seen_count[port])
                    found_at = search;
            check(found_at >= 0, "offered a count not sent, or one already taken");
            // and be at least as new as every sure message that ended in time
            newest = -1;
            for (search = 0; search < sent_total[which_taken]; search = search + 1)
                if (sent_sure[which_taken * MAX_SENT + search] &&
                    sent_end[which_taken * MAX_SENT + search] <= now - LATENCY_BOUND)
                    newest = search;
            if (found_at >= 0) begin
                check(found_at >= newest || sent_value[which_taken * MAX_SENT + newest] == seen_count[port],
                      "offered count older than one that arrived in time");
                taken_last[which_taken] = found_at;
            end
            if (seen_arrive[port])
                same_cycle = same_cycle + 1;
            // Round robin: a class that has waited since before the latency
            // bound is served within CLASSES - 1 takes of other classes. A
            // repeated count may have been taken with its first copy, so a
            // stream whose newest count equals the one taken is left out.
            passed_over[which_taken] = 0;
            for (search = port * 8; search < port * 8 + CLASSES; search = search + 1)
                if (search != which_taken && sent_total[search] > taken_last[search] + 1 &&
                    (taken_last[search] < 0 || sent_value[search * MAX_SENT + taken_last[search]] !=
                     sent_value[search * MAX_SENT + sent_total[search] - 1]) &&
                    sent_sure[search * MAX_SENT + sent_total[search] - 1] &&
                    sent_end[search * MAX_SENT + sent_total[search] - 1] <= now - LATENCY_BOUND) begin
                    passed_over[search] = passed_over[search] + 1;
                    check(passed_over[search] < CLASSES, "a waiting class passed over by the round robin");
                end
        end
    endtask

    // A port must offer something while one of its classes has a count
    // that arrived in time and has not been taken.
    integer owed;
    always @(negedge core_clk) begin
        for (owed = 0; owed < STREAMS; owed = owed + 1)
            if (!core_reset && owed % 8 < CLASSES && sent_total[owed] > taken_last[owed] + 1 &&
                (taken_last[owed] < 0 || sent_value[owed * MAX_SENT + taken_last[owed]] !=
                 sent_value[owed * MAX_SENT + sent_total[owed] - 1]) &&
                sent_sure[owed * MAX_SENT + sent_total[owed] - 1] &&
                sent_end[owed * MAX_SENT + sent_total[owed] - 1] <= $realtime - LATENCY_BOUND)
                check(offer_valid[owed / 8] === 1'b1, "a count that arrived is not offered");
    end

    always @(posedge core_clk) begin
        for (port_index = 0; port_index < 2; port_index = port_index + 1) begin
            if (core_reset && offer_valid[port_index] !== 1'b0)
                fail("offer while the core is in reset");
            if (!core_reset && offer_valid[port_index] === 1'bx)
                fail("offer valid unknown");
            if (!core_reset && take[port_index] && seen_valid[port_index])
                record_take(port_index);
        end
        if (!core_reset && release_error === 1'bx)
            fail("release_error unknown");
        if (release_error === 1'b1)
            errors_seen = errors_seen + 1;
    end

    // LATENCY PROBE
    // The time from the end of each message to its arrival in the table,
    // measured on the newest count of a stream.
    integer probe_port;
    integer probe_which;
    always @(posedge core_clk) begin
        for (probe_port = 0; probe_port < 2; probe_port = probe_port + 1) begin
            if (probe_port == 0 ? dut.g_port[0].arrive : dut.g_port[1].arrive) begin
                probe_which = probe_port * 8 + dut.entry_class;
                if (sent_total[probe_which] > 0 &&
                    sent_value[probe_which * MAX_SENT + sent_total[probe_which] - 1] == dut.entry_count &&
                    $realtime - sent_end[probe_which * MAX_SENT + sent_total[probe_which] - 1] > worst_latency)
                    worst_latency = $realtime - sent_end[probe_which * MAX_SENT + sent_total[probe_which] - 1];
            end
        end
    end

    // CHECKPOINTS
    // With the bus quiet and both ports taking, every stream must end on
    // its last count and nothing may stay offered.
    task settle_and_check;
        input [8*24-1:0] where;
        integer saved_a;
        integer saved_b;
        begin
            saved_a = take_mode[0];
            saved_b = take_mode[1];
            take_mode[0] = 0;
            take_mode[1] = 0;
            idle(300);
            for (stream = 0; stream < STREAMS; stream = stream + 1)
                if (sent_total[stream] > 0) begin
                    if (taken_last[stream] != sent_total[stream] - 1)
                        $display("stream %0d: %0d sent, last taken %0d", stream, sent_total[stream], taken_last[stream]);
                    check(taken_last[stream] >= 0 &&
                          sent_value[stream * MAX_SENT + taken_last[stream]] ==
                          sent_value[stream * MAX_SENT + sent_total[stream] - 1],
                          "last count of a stream never offered");
                end
            check(offer_valid == 2'b00, "offer left after everything was taken");
            check(errors_seen >= errors_sent && errors_seen <= errors_sent + errors_unsure,
                  "release_error pulses differ from the bad messages sent");
            $display("%0s: %0d good messages, %0d bad sent, %0d bad near a reset, %0d pulses",
                     where, messages_good, errors_sent, errors_unsure, errors_seen);
            errors_sent = errors_seen;
            errors_unsure = 0;
            take_mode[0] = saved_a;
            take_mode[1] = saved_b;
        end
    endtask

    // Every stream gets one fresh count, so a count lost near a reset is
    // made up before the checkpoint.
    task refresh_all;
        integer port;
        integer class_index;
        begin
            for (port = 0; port < 2; port = port + 1)
                for (class_index = 0; class_index < CLASSES; class_index = class_index + 1) begin
                    send_message(0, port, class_index, 1'b1);
                    idle(1);
                end
        end
    endtask

    // RESETS
    // Returns just after the rel_clk edge that releases rel_reset, so the
    // next byte sent is sampled on the first edge out of reset.
    task release_rel_reset;
        begin
            rel_reset_request = 1'b0;
            @(negedge rel_reset);
        end
    endtask

    // With both takers on, the last count of a stream must be taken soon.
    task check_arrived;
        input integer which;
        input [8*40-1:0] what;
        integer saved_a;
        integer saved_b;
        begin
            saved_a = take_mode[0];
            saved_b = take_mode[1];
            take_mode[0] = 0;
            take_mode[1] = 0;
            idle(40);
            check(taken_last[which] == sent_total[which] - 1, what);
            take_mode[0] = saved_a;
            take_mode[1] = saved_b;
        end
    endtask

    // The bench itself must put the first byte on the first edge out of reset.
    reg first_edge_armed  = 1'b0;
    reg expect_first_byte = 1'b0;
    always @(negedge rel_reset)
        first_edge_armed = 1'b1;
    always @(posedge rel_clk)
        if (first_edge_armed) begin
            first_edge_armed = 1'b0;
            if (expect_first_byte)
                check(rel_valid === 1'b1, "bench missed the first cycle after rel_reset");
        end

    // A message cut by rel_reset after some bytes, then a good message whose
    // first byte is sampled on the first rel_clk edge out of reset. The
    // reset also empties the crossing, so the bus is quiet before it.
    task rel_reset_cut;
        input integer cut_after;
        input integer hold;
        integer index;
        begin
            idle(40);
            next_count[1] = next_count[1] + 1;
            build({1'b0, 3'd1, 4'd0}, next_count[1]);
            for (index = 0; index < cut_after; index = index + 1) begin
                @(negedge rel_clk);
                rel_valid = 1'b1;
                rel_data  = message[index];
            end
            #1.1 rel_reset_request = 1'b1;
            for (index = cut_after; index < 6; index = index + 1) begin
                @(negedge rel_clk);
                rel_valid = 1'b1;
                rel_data  = message[index];
            end
            @(negedge rel_clk);
            rel_valid = 1'b0;
            idle(hold);
            expect_first_byte = 1'b1;
            release_rel_reset;
            index = {$random(seed)} % 2 * 8 + {$random(seed)} % CLASSES;
            send_message(0, index / 8, index % 8, 1'b1);
            expect_first_byte = 1'b0;
            check_arrived(index, "message in the first cycle after rel_reset lost");
        end
    endtask

    // A message that starts in reset and runs past the release is dropped
    // and not counted. Then a good one follows one gap later.
    task rel_reset_straddle;
        integer index;
        begin
            idle(40);
            rel_reset_request = 1'b1;
            idle(6);
            next_count[10] = next_count[10] + 1;
            build({1'b1, 3'd2, 4'd0}, next_count[10]);
            @(negedge rel_clk);
            rel_valid = 1'b1;
            rel_data  = message[0];
            rel_reset_request = 1'b0;
            for (index = 1; index < 6; index = index + 1) begin
                @(negedge rel_clk);
                rel_valid = 1'b1;
                rel_data  = message[index];
            end
            @(negedge rel_clk);
            rel_valid = 1'b0;
            check(rel_reset === 1'b0, "rel_reset still high after the straddling message");
            send_message(0, 1, 2, 1'b1);
            check_arrived(10, "message after a straddling one lost");
        end
    endtask

    // A whole good message and a bad one sent during rel_reset must vanish.
    task rel_reset_whole;
        begin
            idle(40);
            rel_reset_request = 1'b1;
            idle(3);
            build({1'b0, 3'd0, 4'd0}, next_count[0] + 1);
            send_bytes;
            idle(1);
            message[5] = 8'h00;
            message[4] = 8'h01;
            send_bytes;
            idle(2);
            next_count[0] = next_count[0] + 1;
            release_rel_reset;
            check_arrived(0, "message sent in rel_reset taken");
        end
    endtask

    // Core reset in mid-traffic. Messages near the reset may go either way.
    integer near;
    task core_reset_mid;
        input integer hold;
        begin
            for (near = 0; near < 20; near = near + 1)
                random_message(1'b1);
            for (near = 0; near < 4; near = near + 1)
                random_message(1'b0);
            @(posedge core_clk);
            #1.0 core_reset_request = 1'b1;
            for (near = 0; near < hold; near = near + 1)
                random_message(1'b0);
            core_reset_request = 1'b0;
            @(negedge core_reset);
            // The table restarts empty. Streams hold their counts, so the
            // bench forgets what was taken before.
            for (stream = 0; stream < STREAMS; stream = stream + 1)
                taken_last[stream] = sent_total[stream] - 1;
            // First message begins in the first rel_clk cycle after the core leaves reset
            send_message(0, 0, 3 % CLASSES, 1'b1);
            check_arrived(3 % CLASSES, "message right after core reset lost");
            for (near = 0; near < 40; near = near + 1)
                random_message(1'b1);
        end
    endtask

    // SCENARIOS
    integer round;

    initial begin
        #40;
        core_reset_request = 1'b0;
        #25;
        release_rel_reset;
        idle(10);

        // CRC reference value of CRC-8 with polynomial 0x07: "123456789" gives 0xF4
        check(crc8({"123456789", 8'h00}, 9) == 8'hF4, "bench CRC-8 fails its check value");

        if (test == "traffic") begin
            // Every port and class_index, gaps of one to three cycles, one error in three
            for (round = 0; round < 2500; round = round + 1)
                random_message(1'b1);
            settle_and_check("traffic");
            // Back to back with one-cycle gaps, the taker slower than the bus
            gap_max = 1;
            take_percent = 10;
            for (round = 0; round < 1500; round = round + 1)
                random_message(1'b1);
            settle_and_check("one-cycle gaps");
        end else if (test == "race") begin
            // One class of one port at a time at the full message rate, taken
            // at random, so takes meet arrivals of the same class.
            take_percent = 30;
            for (round = 0; round < 1000; round = round + 1)
                send_message(({$random(seed)} % 4 == 0) ? 5 : 0, round / 500, 0, 1'b1);
            // Pairs with a pause after each, so a second count lost to a take
            // in its cycle would stay unoffered through the pause.
            for (round = 0; round < 1000; round = round + 1) begin
                send_message(0, round % 2, 0, 1'b1);
                send_message(0, round % 2, 0, 1'b1);
                idle(40);
            end
            settle_and_check("race");
            check(same_cycle > 0, "no take met an arrival of the same class");
            $display("takes meeting an arrival of the same class: %0d", same_cycle);
        end else if (test == "stall") begin
            // Port B stalls for long stretches, so counts pile up and coalesce
            take_mode[1] = 2;
            for (round = 0; round < 1200; round = round + 1) begin
                random_message(1'b1);
                if (round % 300 == 299)
                    take_mode[1] = (take_mode[1] == 2) ? 1 : 2;
            end
            settle_and_check("stall");
        end else if (test == "errors") begin
            // One-byte messages with one-cycle gaps, the fastest bad traffic
            for (round = 0; round < 3000; round = round + 1) begin
                message[0] = $random(seed);
                message_length = 1;
                send_bytes;
                errors_sent = errors_sent + 1;
            end
            for (round = 0; round < 500; round = round + 1)
                random_message(1'b1);
            settle_and_check("errors");
        end else if (test == "rel_reset") begin
            for (round = 0; round < 200; round = round + 1)
                random_message(1'b1);
            settle_and_check("before");
            for (round = 1; round <= 5; round = round + 1) begin
                rel_reset_cut(round, 2 + round);
                for (near = 0; near < 30; near = near + 1)
                    random_message(1'b1);
            end
            settle_and_check("cut messages");
            rel_reset_straddle;
            rel_reset_whole;
            send_message(0, 0, 0, 1'b1);
            idle(2);
            settle_and_check("straddle and whole");
            // Reset in mid-traffic with messages close on both sides
            for (round = 0; round < 3; round = round + 1) begin
                for (near = 0; near < 20; near = near + 1)
                    random_message(1'b1);
                for (near = 0; near < 3; near = near + 1)
                    random_message(1'b0);
                #0.7 rel_reset_request = 1'b1;
                idle(5 + round);
                release_rel_reset;
                for (near = 0; near < 20; near = near + 1)
                    random_message(1'b1);
            end
            refresh_all;
            settle_and_check("mid-traffic");
        end else if (test == "core_reset") begin
            for (round = 0; round < 200; round = round + 1)
                random_message(1'b1);
            settle_and_check("before");
            core_reset_mid(3);
            core_reset_mid(1);
            take_mode[0] = 0;
            take_mode[1] = 2;
            core_reset_mid(6);
            take_mode[1] = 1;
            refresh_all;
            settle_and_check("core resets");
        end else begin
            fail("unknown test");
        end

        $display("%0d takes, worst latency from message end to table %.1f ns (bound %.1f)",
                 takes, worst_latency, LATENCY_BOUND);
        check(worst_latency <= LATENCY_BOUND, "latency above the bound");
        if (errors == 0)
            $display("PASS release %0s CLASSES=%0d seed=%0d ppm=%0d, %0d checks", test, CLASSES, seed_start, ppm, checks);
        else
            $display("FAIL release %0s: %0d errors in %0d checks", test, errors, checks);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL release: timed out");
        $finish;
    end

endmodule
