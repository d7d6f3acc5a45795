`timescale 1ns / 1ps

module link_monitor (
    input  wire       tx_clk,
    input  wire       frame_pad,
    input  wire [7:0] data_pad,
    input  wire       enable
);

    localparam [3:0] CODE_START  = 4'b0011,
                     CODE_DATA   = 4'b0110,
                     CODE_END    = 4'b0101,
                     CODE_IDLE   = 4'b1001,
                     CODE_TRAIN  = 4'b1100,
                     CODE_FILLER = 4'b1010;

    // EXPECTED FRAMES
    // The driver adds one entry per frame: its grant, words, FILLER mask,
    // whether it must end bad, and whether it may be cut short.
    localparam SLOTS = 256;
    localparam WORDS = 1100;

    reg [31:0] expect_grant  [0:SLOTS-1];
    reg [10:0] expect_count  [0:SLOTS-1];
    reg        expect_bad    [0:SLOTS-1];
    reg        expect_cut_ok [0:SLOTS-1];
    reg [31:0] end_data      [0:SLOTS-1];     // END word as seen on the pins
    reg [31:0] expect_word   [0:SLOTS*WORDS-1];
    reg        expect_filler [0:SLOTS*WORDS-1];
    integer    expect_head;
    integer    expect_tail;
    integer    sabotage;

    // RESULTS
    integer errors;
    integer frames;
    integer cut_frames;
    integer bursts;
    integer idles;
    integer words_seen;
    integer last_burst_word;
    integer burst_gap_max;
    integer burst_gap_min;
    integer checked_words;

    initial begin
        expect_head = 0;
        expect_tail = 0;
        errors = 0;
        frames = 0;
        cut_frames = 0;
        bursts = 0;
        idles = 0;
        words_seen = 0;
        last_burst_word = -1;
        burst_gap_max = 0;
        burst_gap_min = 1 << 30;
        checked_words = 0;
        if (!$value$plusargs("sabotage=%d", sabotage))
            sabotage = 0;
    end

    function [31:0] crc_word;                   // bit-serial, reflected
        input [31:0] crc_in;
        input [31:0] word;
        integer i;
        reg [31:0] c;
        reg [31:0] shifted;
        begin
            c = crc_in;
            // Bytes in transmission order, each least significant bit first
            shifted = {word[7:0], word[15:8], word[23:16], word[31:24]};
            for (i = 0; i < 32; i = i + 1) begin
                if (c[0] ^ shifted[i])
                    c = (c >> 1) ^ 32'hEDB88320;
                else
                    c = c >> 1;
            end
            crc_word = c;
        end
    endfunction

    // WORD CAPTURE
    // The ODDRX2F model sends bit time t from 1 ps after the SCLK edge plus
    // t half periods of ECLK, so each bit is sampled near its middle.
    reg [3:0]  code;
    reg [31:0] data;
    reg [8:0]  bits [0:3];

    reg enable_last = 1'b0;

    always @(posedge tx_clk) begin : capture
        integer t;
        integer i;
        reg     active;
        active = enable && enable_last;
        enable_last = enable;
        #0.8   bits[0] = {frame_pad, data_pad};
        #1.667 bits[1] = {frame_pad, data_pad};
        #1.667 bits[2] = {frame_pad, data_pad};
        #1.667 bits[3] = {frame_pad, data_pad};
        for (t = 0; t < 4; t = t + 1) begin
            code[3 - t] = bits[t][8];
            for (i = 0; i < 8; i = i + 1)
                data[31 - 8 * t - i] = bits[t][i];
        end
        if (active)
            decode(code, data);
    end

    // FRAME CHECKS
    reg        in_frame;
    reg        in_burst;
    integer    burst_length;
    reg [31:0] crc;
    integer    word_index;
    reg        frame_error;

    reg        abandoned;                 // frame cut by a reset, ignored up to the next START
    real       first_word_time [0:4095];  // first DATA word of each frame leaving the pins
    integer    first_words;

    initial begin
        in_frame = 1'b0;
        in_burst = 1'b0;
        burst_length = 0;
        abandoned = 1'b0;
        first_words = 0;
    end

    // Called by the testbench when a reset drops every frame not yet on the
    // pins and cuts the one on the pins.
    task resync;
        begin
            abandoned = 1'b1;
            in_frame = 1'b0;
            expect_head = expect_tail;
        end
    endtask

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t MONITOR ERROR: %0s (code %b data %h)", $realtime, what, code, data);
        end
    endtask

    task decode;
        input [3:0]  c;
        input [31:0] d;
        reg   [31:0] want;
        integer      slot;
        begin
            words_seen = words_seen + 1;

            // Training bursts are exactly 8 words long
            if (c == CODE_TRAIN) begin
                if (!in_burst) begin
                    in_burst = 1'b1;
                    burst_length = 0;
                    bursts = bursts + 1;
                    if (last_burst_word >= 0) begin
                        if (words_seen - last_burst_word > burst_gap_max)
                            burst_gap_max = words_seen - last_burst_word;
                        if (words_seen - last_burst_word < burst_gap_min)
                            burst_gap_min = words_seen - last_burst_word;
                    end
                    last_burst_word = words_seen;
                end
                burst_length = burst_length + 1;
                if (d != 32'hFFFF0000)
                    fail("TRAIN word data");
            end else if (in_burst) begin
                in_burst = 1'b0;
                if (burst_length != ((sabotage == 22) ? 7 : 8))
                    fail("training burst not 8 words");
            end

            slot = expect_head % SLOTS;

            if (abandoned && c != CODE_START) begin
                if (c == CODE_IDLE)
                    idles = idles + 1;
            end else begin
                abandoned = 1'b0;
                case (c)
                    CODE_START: begin
                        if (in_frame)
                            fail("START inside a frame");
                        in_frame = 1'b1;
                        word_index = 0;
                        frame_error = 1'b0;
                        crc = crc_word(32'hFFFFFFFF, d);
                        if (expect_head == expect_tail) begin
                            fail("frame with no expected entry");
                            frame_error = 1'b1;
                        end else if (d != expect_grant[slot] + (sabotage == 7 ? 32'd1 : 32'd0)) begin
                            fail("START grant field");
                        end
                    end

                    CODE_DATA, CODE_FILLER: begin
                        if (!in_frame) begin
                            fail("DATA or FILLER outside a frame");
                        end else begin
                            crc = crc_word(crc, d);
                            if (word_index == 0 && c == CODE_DATA) begin
                                first_word_time[first_words % 4096] = $realtime - 5.801;
                                first_words = first_words + 1;
                            end
                            if (!frame_error) begin
                                if (word_index >= expect_count[slot]) begin
                                    fail("frame longer than written");
                                    frame_error = 1'b1;
                                end else begin
                                    want = expect_filler[slot * WORDS + word_index] ? 32'd0
                                         : expect_word[slot * WORDS + word_index];
                                    if ((c == CODE_FILLER) != (expect_filler[slot * WORDS + word_index] ^ (sabotage == 20)))
                                        fail("FILLER code where DATA was written, or the reverse");
                                    if (d != (want ^ ((sabotage == 21) ? 32'h80 : 32'h0)))
                                        fail("frame word differs");
                                    checked_words = checked_words + 1;
                                end
                            end
                            word_index = word_index + 1;
                        end
                    end

                    CODE_END: begin
                        if (!in_frame) begin
                            fail("END outside a frame");
                        end else begin
                            in_frame = 1'b0;
                            frames = frames + 1;
                            end_data[slot] = d;
                            want = ~crc ^ (sabotage == 6 ? 32'h1 : 32'h0);
                            if (!frame_error) begin
                                if (word_index < expect_count[slot]) begin
                                    cut_frames = cut_frames + 1;
                                    if (!expect_cut_ok[slot])
                                        fail("frame cut short");
                                    if (d != ~want)
                                        fail("cut frame must end with the CRC inverted");
                                end else if (expect_bad[slot]) begin
                                    if (d != ~want)
                                        fail("bad frame must end with the CRC inverted");
                                end else if (d != want) begin
                                    fail("END CRC");
                                end
                                expect_head = expect_head + 1;
                            end
                        end
                    end

                    CODE_IDLE: begin
                        idles = idles + 1;
                        if (in_frame)
                            fail("IDLE inside a frame");
                        if (d != 32'd0)
                            fail("IDLE data not zero");
                    end

                    CODE_TRAIN: begin
                        if (in_frame)
                            fail("TRAIN inside a frame");
                    end

                    default:
                        fail("invalid frame code");
                endcase
            end
        end
    endtask

endmodule
