// Quad SPI register port, mode 0, oversampled in core_clk.
module qspi_port #(
    parameter integer READ_LATENCY = 7          // reg_read to reg_rdata, core cycles, 2 to 16
) (
    input  wire        clk,
    input  wire        reset,

    // PINS, ASYNCHRONOUS
    input  wire        sck,
    input  wire        cs_n,
    input  wire [3:0]  io_in,
    output reg  [3:0]  io_out,
    output reg         io_oe,

    // REGISTER BUS
    output reg         reg_write,
    output reg         reg_read,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata
);

    localparam [7:0] COMMAND_READ  = 8'h0B;
    localparam [7:0] COMMAND_WRITE = 8'h32;

    // PIN SAMPLING
    // The synchronizer and the edge history have no reset and keep sampling
    // through a core reset. At its end they show whether CS# is already low,
    // and a transfer that was under way is then ignored up to its end.
    wire [5:0] pins;

    cdc_sync #(
        .WIDTH (6)
    ) u_pin_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({cs_n, sck, io_in}),
        .q   (pins)
    );

    wire       cs_n_sync = pins[5];
    wire       sck_sync  = pins[4];
    wire [3:0] io_sync   = pins[3:0];

    reg cs_n_last;
    reg sck_last;

    always @(posedge clk) begin
        cs_n_last <= cs_n_sync;
        sck_last  <= sck_sync;
    end

    wire select_edge = cs_n_last & ~cs_n_sync;
    wire sck_rise    = sck_sync & ~sck_last;

    // TRANSFER STATE
    // edge_count counts the rising edges of the transfer and stops at 31.
    // Edges 1 to 8 carry the command and 9 to 24 the address on IO0. A read
    // has 8 dummy edges, and its first nibble leaves at the last of them.
    reg        selected;
    reg [4:0]  edge_count;
    reg [21:0] header;                     // command and address bits 15:2
    reg [7:0]  command;
    reg [2:0]  nibble;
    reg [27:0] write_shift;
    reg [15:0] next_address;

    wire        clock_edge   = selected & ~cs_n_sync & sck_rise;
    wire        header_done  = clock_edge && edge_count == 5'd23;
    wire [7:0]  header_command = header[21:14];
    wire [15:0] word_address = {header[13:0], 2'b00};
    wire        write_nibble = clock_edge && command == COMMAND_WRITE && edge_count >= 5'd24;
    wire        launch       = clock_edge && command == COMMAND_READ && edge_count == 5'd31;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            selected    <= 1'b0;
            edge_count  <= 5'd0;
            header      <= 22'd0;
            command     <= 8'd0;
            nibble      <= 3'd0;
            write_shift <= 28'd0;
        end else if (select_edge) begin
            selected   <= 1'b1;
            edge_count <= 5'd0;
            command    <= 8'd0;
            nibble     <= 3'd0;
        end else if (cs_n_sync) begin
            selected <= 1'b0;
        end else if (clock_edge) begin
            if (edge_count != 5'd31)
                edge_count <= edge_count + 5'd1;
            if (edge_count < 5'd22)
                header <= {header[20:0], io_sync[0]};
            if (header_done)
                command <= header_command;
            if (write_nibble || launch)
                nibble <= nibble + 3'd1;
            if (write_nibble)
                write_shift <= {write_shift[23:0], io_sync};
        end
    end

    // REGISTER BUS
    // A write goes out with its last nibble, so a word cut short by CS# is
    // never written. A read fetches the next word once the host has taken the
    // first nibble of the present one. Nibble 0 of a word leaves at the edge
    // that takes nibble 7 of the word before, so fetching earlier would read
    // two words past the end of a transfer instead of one.
    reg [READ_LATENCY-1:0] read_wait;
    reg [31:0]             read_word;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            reg_write    <= 1'b0;
            reg_read     <= 1'b0;
            reg_address  <= 16'd0;
            reg_wdata    <= 32'd0;
            next_address <= 16'd0;
        end else begin
            reg_write <= 1'b0;
            reg_read  <= 1'b0;

            if (header_done && header_command == COMMAND_READ) begin
                reg_read     <= 1'b1;
                reg_address  <= word_address;
                next_address <= word_address + 16'd4;
            end else if (header_done) begin
                next_address <= word_address;
            end else if (launch && nibble == 3'd1) begin
                reg_read     <= 1'b1;
                reg_address  <= next_address;
                next_address <= next_address + 16'd4;
            end else if (write_nibble && nibble == 3'd7) begin
                reg_write    <= 1'b1;
                reg_address  <= next_address;
                reg_wdata    <= {write_shift, io_sync};
                next_address <= next_address + 16'd4;
            end
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_wait <= {READ_LATENCY{1'b0}};
            read_word <= 32'd0;
        end else begin
            read_wait <= {read_wait[READ_LATENCY-2:0], reg_read};
            if (read_wait[READ_LATENCY-1])
                read_word <= reg_rdata;
        end
    end

    // READ DATA OUT
    // Each nibble is launched from the detected rising edge at which the host
    // takes the nibble before, a whole SCK period ahead of the edge that
    // samples it. Launching from the falling edge leaves half a period, which
    // the synchronizer delay alone uses up at 15 MHz.
    reg [27:0] read_shift;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            io_out     <= 4'd0;
            io_oe      <= 1'b0;
            read_shift <= 28'd0;
        end else if (cs_n_sync || !selected) begin
            io_oe <= 1'b0;
        end else if (launch) begin
            io_oe <= 1'b1;
            if (nibble == 3'd0) begin
                io_out     <= read_word[31:28];
                read_shift <= read_word[27:0];
            end else begin
                io_out     <= read_shift[27:24];
                read_shift <= {read_shift[23:0], 4'd0};
            end
        end
    end

endmodule
