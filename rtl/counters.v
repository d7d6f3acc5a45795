// Event counters, 64 bits each, kept in block RAM and fed from small running sums.
module counters #(
    parameter CLASSES    = 4,                     // 4 or 8
    parameter CLASS_BITS = (CLASSES > 4) ? 3 : 2  // follows CLASSES
) (
    input  wire                  clk,
    input  wire                  reset,   // asynchronous assert, released on clk

    // PORT A EVENTS
    input  wire                  porta_fate_valid,
    input  wire [1:0]            porta_fate_code,
    input  wire [3:0]            porta_fate_reason,
    input  wire [CLASS_BITS-1:0] porta_fate_class,
    input  wire [12:0]           porta_fate_length,
    input  wire                  porta_fate_proto,
    input  wire                  porta_count_cancel,
    input  wire                  porta_count_crc,
    input  wire [1:0]            porta_count_ecc_cor,
    input  wire [1:0]            porta_count_ecc_unc,
    input  wire                  porta_count_all_holes,
    input  wire                  porta_count_relock,
    input  wire                  porta_grant_valid,
    input  wire                  porta_grant_fresh,
    input  wire                  porta_count_lost,

    // PORT B EVENTS
    input  wire                  portb_fate_valid,
    input  wire [1:0]            portb_fate_code,
    input  wire [3:0]            portb_fate_reason,
    input  wire [CLASS_BITS-1:0] portb_fate_class,
    input  wire [12:0]           portb_fate_length,
    input  wire                  portb_fate_proto,
    input  wire                  portb_count_cancel,
    input  wire                  portb_count_crc,
    input  wire [1:0]            portb_count_ecc_cor,
    input  wire [1:0]            portb_count_ecc_unc,
    input  wire                  portb_count_all_holes,
    input  wire                  portb_count_relock,
    input  wire                  portb_grant_valid,
    input  wire                  portb_grant_fresh,
    input  wire                  portb_count_lost,

    input  wire                  release_error,

    // REGISTER FILE
    input  wire                  counter_read,
    input  wire [7:0]            counter_address,
    output reg  [63:0]           counter_data,
    output reg                   counter_data_valid,
    input  wire                  counter_clear,
    input  wire [7:0]            counter_clear_address
);

    function integer bits_for;            // bits to hold 0 to value
        input integer value;
        integer remaining;
        begin
            bits_for = 0;
            for (remaining = value; remaining > 0; remaining = remaining / 2)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam KEY_BITS    = CLASS_BITS + 2;              // {class, fate}
    localparam KEYS        = 1 << KEY_BITS;
    localparam SINGLES     = 25;                          // 12 per port and the release errors
    localparam COUNTERS    = SINGLES + 12 * CLASSES;

    // A counter is served at least once every 2 * COUNTERS cycles, so a sum
    // covers that many cycles of its largest event before its difference wraps.
    localparam SINGLE_BITS = bits_for(2 * 2 * COUNTERS);
    localparam PACKET_BITS = bits_for(2 * COUNTERS);
    localparam BYTE_BITS   = bits_for(2 * COUNTERS * 8191);

    localparam [2:0] LAST_CLASS      = CLASSES[2:0] - 3'd1;
    localparam [7:0] RELEASE_ADDRESS = 8'h0F;
    localparam [7:0] LAST_SINGLE_A   = 8'h0B;
    localparam [7:0] LAST_SINGLE_B   = 8'h1B;
    localparam [7:0] FIRST_CLASS_A   = 8'h40;
    localparam [7:0] FIRST_CLASS_B   = 8'h80;

    // INPUT REGISTERS
    reg [1:0]              fate_valid;
    reg [3:0]              fate_code;
    reg [2*CLASS_BITS-1:0] fate_class;
    reg [25:0]             fate_length;
    reg [2*SINGLES-1:0]    increment;     // two bits per single counter
    reg                    request_read;
    reg                    request_clear;
    reg [7:0]              request_address;

    // Port-local order of the single counters, also their address within the port
    function [23:0] single_events;
        input       valid;
        input [3:0] reason;
        input       proto;
        input       cancel;
        input       crc;
        input [1:0] ecc_cor;
        input [1:0] ecc_unc;
        input       all_holes;
        input       relock;
        input       grant_valid;
        input       grant_fresh;
        input       lost;
        begin
            single_events = {
                {1'b0, lost},
                {1'b0, grant_valid && !grant_fresh},
                {1'b0, grant_valid && grant_fresh},
                {1'b0, relock},
                {1'b0, all_holes},
                ecc_unc,
                ecc_cor,
                {1'b0, crc},
                {1'b0, valid && reason == 4'd4},
                {1'b0, valid && reason == 4'd3},
                {1'b0, valid && proto},
                {1'b0, cancel}
            };
        end
    endfunction

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            fate_valid    <= 2'b00;
            increment     <= {(2 * SINGLES){1'b0}};
            request_read  <= 1'b0;
            request_clear <= 1'b0;
        end else begin
            fate_valid    <= {portb_fate_valid && portb_fate_code != 2'd3,
                              porta_fate_valid && porta_fate_code != 2'd3};
            increment     <= {
                {1'b0, release_error},
                single_events(portb_fate_valid, portb_fate_reason, portb_fate_proto, portb_count_cancel,
                              portb_count_crc, portb_count_ecc_cor, portb_count_ecc_unc,
                              portb_count_all_holes, portb_count_relock, portb_grant_valid,
                              portb_grant_fresh, portb_count_lost),
                single_events(porta_fate_valid, porta_fate_reason, porta_fate_proto, porta_count_cancel,
                              porta_count_crc, porta_count_ecc_cor, porta_count_ecc_unc,
                              porta_count_all_holes, porta_count_relock, porta_grant_valid,
                              porta_grant_fresh, porta_count_lost)
            };
            request_read  <= counter_read;
            request_clear <= counter_clear && !counter_read;
        end
    end

    always @(posedge clk) begin
        fate_code       <= {portb_fate_code, porta_fate_code};
        fate_class      <= {portb_fate_class, porta_fate_class};
        fate_length     <= {portb_fate_length, porta_fate_length};
        request_address <= counter_read ? counter_address : counter_clear_address;
    end

    // SLOT SELECTION
    // Each cycle serves one counter: the requested one, else the next in the
    // round robin. The first pass after reset takes the RAM as zero, and a
    // read of a counter that the pass has not reached yet leaves its
    // difference in place for the pass.
    reg  [7:0] pointer;
    reg        first_pass;

    function [7:0] next_address;
        input [7:0] address;
        begin
            if (address == LAST_SINGLE_A)
                next_address = RELEASE_ADDRESS;
            else if (address == LAST_SINGLE_B)
                next_address = FIRST_CLASS_A;
            else if (address[7:6] != 2'b00 && address[2:0] == 3'd5)
                if (address[5:3] == LAST_CLASS)
                    next_address = address[7] ? 8'h00 : FIRST_CLASS_B;
                else
                    next_address = {address[7:6], address[5:3] + 3'd1, 3'd0};
            else
                next_address = address + 8'd1;
        end
    endfunction

    wire       forced       = request_read || request_clear;
    wire [7:0] slot_address = forced ? request_address : pointer;

    wire       slot_single  = slot_address[7:5] == 3'b000 &&
                              (slot_address[3:0] < 4'd12 || slot_address == RELEASE_ADDRESS);
    wire       slot_group   = (slot_address[7:6] == 2'b01 || slot_address[7:6] == 2'b10) &&
                              slot_address[2:1] != 2'd3 && {1'b0, slot_address[5:3]} < CLASSES[3:0];
    wire       slot_port    = slot_address[7];
    wire       slot_bytes   = slot_address[0];
    wire [KEY_BITS-1:0] slot_key = {slot_address[3 +: CLASS_BITS], slot_address[2:1]};
    wire [4:0] slot_number  = (slot_address == RELEASE_ADDRESS) ? 5'd24 :
                              (slot_address[4] ? 5'd12 : 5'd0) + {1'b0, slot_address[3:0]};

    wire       slot_known   = slot_single || slot_group;
    wire       not_reached  = first_pass && slot_address >= pointer;
    wire       slot_peek    = request_read && not_reached;
    wire       slot_take    = slot_known && !slot_peek;
    wire       slot_clear   = request_clear && slot_known;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            pointer    <= 8'h00;
            first_pass <= 1'b1;
        end else if (!forced) begin
            pointer <= next_address(pointer);
            if (next_address(pointer) == 8'h00)
                first_pass <= 1'b0;
        end
    end

    // SINGLE COUNTERS
    // Each counter keeps a free-running sum of its events in registers. A
    // take stores the sum as the last value taken, and the difference goes to
    // the RAM. A clear also drops the event of its own cycle, because the
    // clear wins. The written flags stand in for a reset of the LUT RAM.
    wire [SINGLES*SINGLE_BITS-1:0] single_sums;
    reg  [SINGLE_BITS-1:0] single_last [0:31];
    reg  [SINGLES-1:0]     single_last_written;
    reg  [SINGLE_BITS-1:0] single_value;
    reg  [SINGLES-1:0]     single_hit;
    integer single;

    always @(*) begin
        single_value = {SINGLE_BITS{1'b0}};
        for (single = 0; single < SINGLES; single = single + 1) begin
            single_hit[single] = slot_single && slot_number == single[4:0];
            if (single_hit[single])
                single_value = single_sums[SINGLE_BITS * single +: SINGLE_BITS];
        end
    end

    genvar counter;
    generate
        for (counter = 0; counter < SINGLES; counter = counter + 1) begin : g_single
            reg  [SINGLE_BITS-1:0] sum;
            wire [1:0] added = (single_hit[counter] && slot_clear) ? 2'd0 : increment[2 * counter +: 2];

            always @(posedge clk or posedge reset) begin
                if (reset)
                    sum <= {SINGLE_BITS{1'b0}};
                else
                    sum <= sum + {{(SINGLE_BITS - 2){1'b0}}, added};
            end

            assign single_sums[SINGLE_BITS * counter +: SINGLE_BITS] = sum;
        end
    endgenerate

    always @(posedge clk)
        if (slot_single && slot_take)
            single_last[slot_number] <= single_value;

    always @(posedge clk or posedge reset) begin
        if (reset)
            single_last_written <= {SINGLES{1'b0}};
        else if (slot_single && slot_take)
            single_last_written <= single_last_written | single_hit;
    end

    // CLASS COUNTERS
    // Per port, the packets and bytes of each class and fate accumulate in
    // LUT RAM as free-running sums. A take reads the sum, stores it as the
    // last value taken, and drains the difference. At most one fate per port
    // and cycle, so one write port suffices. The written flags stand in for
    // a reset of the LUT RAM.
    wire [2*BYTE_BITS-1:0] group_sum;
    wire [2*BYTE_BITS-1:0] group_last;
    wire [1:0]             group_sum_written;
    wire [1:0]             group_last_written;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : g_port
            reg [PACKET_BITS-1:0] sum_packets  [0:KEYS-1];
            reg [BYTE_BITS-1:0]   sum_bytes    [0:KEYS-1];
            reg [PACKET_BITS-1:0] last_packets [0:KEYS-1];
            reg [BYTE_BITS-1:0]   last_bytes   [0:KEYS-1];
            reg [KEYS-1:0]        sum_written;
            reg [KEYS-1:0]        last_packets_written;
            reg [KEYS-1:0]        last_bytes_written;

            // Event side
            wire [KEY_BITS-1:0]    event_key    = {fate_class[CLASS_BITS * port +: CLASS_BITS],
                                                   fate_code[2 * port +: 2]};
            wire                   event_known  = sum_written[event_key];
            wire [PACKET_BITS-1:0] old_packets  = event_known ? sum_packets[event_key] : {PACKET_BITS{1'b0}};
            wire [BYTE_BITS-1:0]   old_bytes    = event_known ? sum_bytes[event_key] : {BYTE_BITS{1'b0}};
            wire                   cleared_here = slot_clear && slot_group && slot_port == port &&
                                                  slot_key == event_key;
            wire                   drop_packets = cleared_here && !slot_bytes;
            wire                   drop_bytes   = cleared_here && slot_bytes;

            always @(posedge clk)
                if (fate_valid[port]) begin
                    sum_packets[event_key] <= old_packets + (drop_packets ? {PACKET_BITS{1'b0}} :
                                                             {{(PACKET_BITS - 1){1'b0}}, 1'b1});
                    sum_bytes[event_key]   <= old_bytes + (drop_bytes ? {BYTE_BITS{1'b0}} :
                                                           {{(BYTE_BITS - 13){1'b0}}, fate_length[13 * port +: 13]});
                end

            // Take side
            wire                   slot_here    = slot_group && slot_port == port;
            wire                   seen_known   = sum_written[slot_key];
            wire [PACKET_BITS-1:0] seen_packets = seen_known ? sum_packets[slot_key] : {PACKET_BITS{1'b0}};
            wire [BYTE_BITS-1:0]   seen_bytes   = seen_known ? sum_bytes[slot_key] : {BYTE_BITS{1'b0}};

            always @(posedge clk)
                if (slot_here && slot_take) begin
                    if (slot_bytes)
                        last_bytes[slot_key] <= seen_bytes;
                    else
                        last_packets[slot_key] <= seen_packets;
                end

            always @(posedge clk or posedge reset) begin
                if (reset) begin
                    sum_written          <= {KEYS{1'b0}};
                    last_packets_written <= {KEYS{1'b0}};
                    last_bytes_written   <= {KEYS{1'b0}};
                end else begin
                    if (fate_valid[port])
                        sum_written[event_key] <= 1'b1;
                    if (slot_here && slot_take && slot_bytes)
                        last_bytes_written[slot_key] <= 1'b1;
                    if (slot_here && slot_take && !slot_bytes)
                        last_packets_written[slot_key] <= 1'b1;
                end
            end

            // Flags are applied after the port is chosen, one stage later
            assign group_sum[BYTE_BITS * port +: BYTE_BITS]  = slot_bytes ? sum_bytes[slot_key] :
                                                               {{(BYTE_BITS - PACKET_BITS){1'b0}}, sum_packets[slot_key]};
            assign group_last[BYTE_BITS * port +: BYTE_BITS] = slot_bytes ? last_bytes[slot_key] :
                                                               {{(BYTE_BITS - PACKET_BITS){1'b0}}, last_packets[slot_key]};
            assign group_sum_written[port]  = seen_known;
            assign group_last_written[port] = slot_bytes ? last_bytes_written[slot_key] : last_packets_written[slot_key];
        end
    endgenerate

    // COUNTER RAM
    // Three stages behind the slot: the RAM read, the increment, then the
    // add and write. A slot takes the sum of either of the two slots before
    // it on the same address, because their writes land too late for its read.
    (* ram_style = "block" *) reg [63:0] counter_ram [0:255];

    reg [63:0]            ram_word;
    reg                   read_write;
    reg                   read_report;
    reg                   read_known;
    reg                   read_zero;
    reg                   read_clear;
    reg                   read_group;
    reg                   read_bytes;
    reg [7:0]             read_address;
    reg [BYTE_BITS-1:0]   read_sum;
    reg                   read_sum_known;
    reg [BYTE_BITS-1:0]   read_last;
    reg                   read_last_known;

    reg [63:0]            add_ram;
    reg                   add_write;
    reg                   add_report;
    reg                   add_from_ram;
    reg                   add_from_first;
    reg                   add_from_second;
    reg [7:0]             add_address;
    reg [BYTE_BITS-1:0]   add_increment;

    reg [63:0]            written_first;    // sum of the slot before
    reg                   written_first_valid;
    reg [7:0]             written_first_address;
    reg [63:0]            written_second;   // sum of the slot two before

    // The difference wraps at the width of the counter's sum
    wire [BYTE_BITS-1:0] difference     = (read_sum_known ? read_sum : {BYTE_BITS{1'b0}}) -
                                          (read_last_known ? read_last : {BYTE_BITS{1'b0}});
    wire [BYTE_BITS-1:0] read_increment =
        read_clear  ? {BYTE_BITS{1'b0}} :
        !read_group ? {{(BYTE_BITS - SINGLE_BITS){1'b0}}, difference[SINGLE_BITS-1:0]} :
        read_bytes  ? difference :
                      {{(BYTE_BITS - PACKET_BITS){1'b0}}, difference[PACKET_BITS-1:0]};

    // Base selects, one hot or none (zero)
    wire from_first  = add_write && add_address == read_address && !read_clear;
    wire from_second = written_first_valid && written_first_address == read_address && !read_clear && !from_first;
    wire from_ram    = read_known && !read_zero && !read_clear && !from_first && !from_second;

    wire [63:0] add_base   = ({64{add_from_first}} & written_first) |
                             ({64{add_from_second}} & written_second) |
                             ({64{add_from_ram}} & add_ram);
    wire [63:0] add_result = add_base + {{(64 - BYTE_BITS){1'b0}}, add_increment};

    always @(posedge clk)
        ram_word <= counter_ram[slot_address];

    always @(posedge clk)
        if (add_write)
            counter_ram[add_address] <= add_result;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_write          <= 1'b0;
            read_report         <= 1'b0;
            add_write           <= 1'b0;
            add_report          <= 1'b0;
            written_first_valid <= 1'b0;
            counter_data_valid  <= 1'b0;
        end else begin
            read_write          <= slot_take;
            read_report         <= request_read;
            add_write           <= read_write;
            add_report          <= read_report;
            written_first_valid <= add_write;
            counter_data_valid  <= add_report;
        end
    end

    always @(posedge clk) begin
        read_known            <= slot_known;
        read_zero             <= not_reached;
        read_clear            <= slot_clear;
        read_group            <= slot_group;
        read_bytes            <= slot_bytes;
        read_address          <= slot_address;
        read_sum              <= slot_group ? group_sum[BYTE_BITS * slot_port +: BYTE_BITS] :
                                               {{(BYTE_BITS - SINGLE_BITS){1'b0}}, single_value};
        read_sum_known        <= slot_group ? group_sum_written[slot_port] : 1'b1;
        read_last             <= slot_group ? group_last[BYTE_BITS * slot_port +: BYTE_BITS] :
                                               {{(BYTE_BITS - SINGLE_BITS){1'b0}}, single_last[slot_number]};
        read_last_known       <= slot_group ? group_last_written[slot_port] : |(single_last_written & single_hit);

        add_ram               <= ram_word;
        add_address           <= read_address;
        add_increment         <= read_increment;
        add_from_first        <= from_first;
        add_from_second       <= from_second;
        add_from_ram          <= from_ram;

        written_first         <= add_result;
        written_first_address <= add_address;
        written_second        <= written_first;

        counter_data          <= add_result;
    end

endmodule
