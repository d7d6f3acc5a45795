// Window, epoch, credit and meter tests of one arrival, made in tst on the ledger that src selected.
module ledger_tests (
    input  wire        unsync,
    input  wire [15:0] next_seq,        // before hole expiry
    input  wire [3:0]  epoch,
    input  wire [15:0] credit_cur,
    input  wire [15:0] credit_prev,
    input  wire [63:0] window,
    input  wire        expired,
    input  wire [5:0]  highest,
    input  wire [3:0]  op_epoch,
    input  wire [15:0] op_seq,
    input  wire [12:0] op_length,
    input  wire [15:0] default_credit,
    input  wire [23:0] allowance,       // meter tokens in whole bytes

    output wire [5:0]  offset,          // sequence number less next_seq, after expiry and resynchronization
    output wire        in_order,
    output wire        near,            // offset below 64
    output wire        beyond,          // offset 64 to 32,767
    output wire        duplicate,
    output wire        use_cur,
    output wire        use_prev,
    output wire [15:0] credit,          // credit of the packet's epoch, zero for a protocol error
    output wire        fits,
    output wire        room             // the meter holds the bytes above the credit
);

    // OFFSET
    wire [15:0] offset_plain   = op_seq - next_seq;
    wire [15:0] offset_expired = op_seq - next_seq - {10'd0, highest} - 16'd1;
    wire [15:0] distance       = unsync ? 16'd0 : expired ? offset_expired : offset_plain;

    assign offset   = distance[5:0];
    assign in_order = distance == 16'd0;
    assign near     = distance[15:6] == 10'd0;
    assign beyond   = !distance[15] && !near;

    // An expired or resynchronized window is empty, so only the plain
    // offset can find a duplicate. Its low bits come from a short
    // subtraction, which starts the 64-bit multiplexer early.
    wire [5:0] position = op_seq[5:0] - next_seq[5:0];

    assign duplicate = !unsync && !expired && offset_plain[15:6] == 10'd0 && window[position];

    // EPOCH
    assign use_cur  = unsync || op_epoch == epoch;
    assign use_prev = !unsync && op_epoch == epoch - 4'd1;

    // CREDIT AND METER
    // 256 u <= tokens is u <= tokens / 256, that is length <= credit + tokens / 256.
    wire [15:0] synced_cur  = unsync ? default_credit : credit_cur;
    wire [15:0] synced_prev = unsync ? default_credit : credit_prev;
    wire        fits_cur    = {3'd0, op_length} <= synced_cur;
    wire        fits_prev   = {3'd0, op_length} <= synced_prev;
    wire        room_cur    = {12'd0, op_length} <= {9'd0, synced_cur} + {1'd0, allowance};
    wire        room_prev   = {12'd0, op_length} <= {9'd0, synced_prev} + {1'd0, allowance};
    wire        room_none   = {12'd0, op_length} <= {1'd0, allowance};

    assign credit = use_cur ? synced_cur : use_prev ? synced_prev : 16'd0;
    assign fits   = use_cur ? fits_cur : use_prev ? fits_prev : op_length == 13'd0;
    assign room   = use_cur ? room_cur : use_prev ? room_prev : room_none;

endmodule
