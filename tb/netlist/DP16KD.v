// DP16KD block RAM, simulation model in the modes that synth_ecp5 maps.
`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // SUPPORTED MODES
    // The pseudo dual-port x36 mode, and each port on its own at 1, 2, 4, 9 or
    // 18 bits, without output registers, with either reset mode and no
    // initial contents. Any other setting stops the run, because a netlist
    // that uses it would otherwise be simulated with the wrong behaviour.
    localparam WIDE = (DATA_WIDTH_A == 36) && (DATA_WIDTH_B == 36);
    localparam WIDTH_A_OK = DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 ||
                            DATA_WIDTH_A == 18;
    localparam WIDTH_B_OK = DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 ||
                            DATA_WIDTH_B == 18;
    localparam SYNC_RESET = RESETMODE == "SYNC";
    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
        INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
        INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
        INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
        INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
        INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
        INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
        INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    initial begin
        if (!(WIDE || (WIDTH_A_OK && WIDTH_B_OK)) || REGMODE_A != "NOREG" || REGMODE_B != "NOREG"
            || !(RESETMODE == "ASYNC" || RESETMODE == "SYNC") || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
            || INITVAL != 20480'd0) begin
            $display("FAIL DP16KD %m: unsupported mode (widths %0d and %0d, %0s, %0s, %0s, %0s)",
                     DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, RESETMODE, CLKAMUX);
            $fatal(1);
        end
    end

    // PINS
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};

    // The last character of each decode string is chip select bit 0, and the
    // low bit of an ASCII digit is its value.
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [17:0] out_wide = 18'd0;              // low half of a x36 read

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_wide : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // ARRAY
    // 1,024 words of 18 bits. A x36 word is the pair at 2n and 2n + 1, the
    // nine-bit bytes selected by AD3 to AD0 in the x36 mode and AD1 to AD0 in
    // the x18 mode. A narrower word is half of the next wider one, low half at
    // the even address, and a x4 word leaves out bit 8 of its x9 word, as the
    // Yosys memory library for this block assumes. Bits 8 and 17 are then
    // reached only at 9 and 18 bits.
    reg [17:0] memory [0:1023];
    integer i;

    initial
        for (i = 0; i < 1024; i = i + 1)
            memory[i] = 18'd0;

    function [17:0] merge;
        input [17:0] old_word;
        input [17:0] new_word;
        input [1:0]  enables;
        merge = {enables[1] ? new_word[17:9] : old_word[17:9],
                 enables[0] ? new_word[8:0] : old_word[8:0]};
    endfunction

    // Lowest bit of the access in its 18-bit word
    function [4:0] offset_of;
        input integer width;
        input [13:0] address;
        case (width)
            18:      offset_of = 5'd0;
            9:       offset_of = address[3] ? 5'd9 : 5'd0;
            4:       offset_of = (address[3] ? 5'd9 : 5'd0) + (address[2] ? 5'd4 : 5'd0);
            2:       offset_of = (address[3] ? 5'd9 : 5'd0) + (address[2] ? 5'd4 : 5'd0) +
                                 (address[1] ? 5'd2 : 5'd0);
            default: offset_of = (address[3] ? 5'd9 : 5'd0) + (address[2] ? 5'd4 : 5'd0) + {3'd0, address[1:0]};
        endcase
    endfunction

    function [17:0] mask_of;
        input integer width;
        mask_of = (width == 18) ? 18'h3FFFF : ((18'd1 << width) - 18'd1);
    endfunction

    // Write of one port at its width
    function [17:0] written;
        input integer width;
        input [17:0] old_word;
        input [17:0] data;
        input [13:0] address;
        reg [4:0] offset;
        begin
            offset = offset_of(width, address);
            if (width == 18)
                written = merge(old_word, data, address[1:0]);
            else
                written = (old_word & ~(mask_of(width) << offset)) | ((data & mask_of(width)) << offset);
        end
    endfunction

    function [17:0] read_of;
        input integer width;
        input [17:0] word;
        input [13:0] address;
        read_of = (word >> offset_of(width, address)) & mask_of(width);
    endfunction

    // PORT A
    // Read and write port at its own width, or the x36 write port
    wire       reset_a_async = !SYNC_RESET && RSTA;
    wire [9:0] word_a = address_a[13:4];

    always @(posedge CLKA or posedge reset_a_async) begin
        if (reset_a_async || (SYNC_RESET && RSTA)) begin
            out_a <= 18'd0;
        end else if (CEA && select_a) begin
            if (WIDE) begin
                if (WEA) begin
                    memory[{address_a[13:5], 1'b0}] <= merge(memory[{address_a[13:5], 1'b0}], data_a, address_a[1:0]);
                    memory[{address_a[13:5], 1'b1}] <= merge(memory[{address_a[13:5], 1'b1}], data_b, address_a[3:2]);
                end
            end else if (WEA) begin
                memory[word_a] <= written(DATA_WIDTH_A, memory[word_a], data_a, address_a);
                if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= read_of(DATA_WIDTH_A, written(DATA_WIDTH_A, memory[word_a], data_a, address_a),
                                     address_a);
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= read_of(DATA_WIDTH_A, memory[word_a], address_a);
            end else begin
                out_a <= read_of(DATA_WIDTH_A, memory[word_a], address_a);
            end
        end
    end

    // PORT B
    // Read and write port at its own width, or the x36 read port on both
    // output halves
    wire       reset_b_async = !SYNC_RESET && RSTB;
    wire [9:0] word_b = address_b[13:4];

    always @(posedge CLKB or posedge reset_b_async) begin
        if (reset_b_async || (SYNC_RESET && RSTB)) begin
            out_b <= 18'd0;
            out_wide <= 18'd0;
        end else if (CEB && select_b) begin
            if (WIDE) begin
                out_wide <= memory[{address_b[13:5], 1'b0}];
                out_b <= memory[{address_b[13:5], 1'b1}];
            end else if (WEB) begin
                memory[word_b] <= written(DATA_WIDTH_B, memory[word_b], data_b, address_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= read_of(DATA_WIDTH_B, written(DATA_WIDTH_B, memory[word_b], data_b, address_b),
                                     address_b);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= read_of(DATA_WIDTH_B, memory[word_b], address_b);
            end else begin
                out_b <= read_of(DATA_WIDTH_B, memory[word_b], address_b);
            end
        end
    end

endmodule
