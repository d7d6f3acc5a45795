// Outcome of a grant to a pending sender, taken after its hole expiry.
module grant_rules #(
    parameter CLASSES = 4
) (
    input  wire [63:0]            ledger,
    input  wire                   eligible,     // taken in tst
    input  wire [10:0]            power,        // 2^grant_level, or more than any share
    input  wire [CLASSES-1:0]     class_hot,    // the ledger's class, one bit per class
    input  wire [11*CLASSES-1:0]  shares,       // fair share of each class, units
    input  wire [11*CLASSES-1:0]  pools,        // pool of each class, units

    output reg  [63:0]            ledger_next,
    output wire                   fresh,        // new epoch
    output wire                   waiting,      // eligible, but the pool is short
    output wire [3:0]             epoch,
    output wire [10:0]            units,
    output wire [15:0]            discarded
);

    integer c;

    // SIZE AND ROOM
    // The size is the smaller of the power and the share, and both pool
    // tests are made at once. Every class is tested and the ledger's class
    // is picked last, because the shares and pools come late in the cycle.
    reg  [CLASSES-1:0] class_room;
    reg  [10:0]        size;
    reg                room;
    reg  [10:0]        share;
    reg  [10:0]        pool;
    reg                by_power;

    always @(*) begin
        size = 11'd0;
        room = 1'b0;
        for (c = 0; c < CLASSES; c = c + 1) begin
            share = shares[11 * c +: 11];
            pool = pools[11 * c +: 11];
            by_power = power < share;
            class_room[c] = by_power ? pool >= power : share != 11'd0 && pool >= share;
            if (class_hot[c]) begin
                size = size | (by_power ? power : share);
                room = room | class_room[c];
            end
        end
    end

    assign fresh   = eligible && room;
    assign waiting = eligible && !room;

    // GRANT FIELDS
    wire [3:0]  level      = ledger[63:60];
    wire [15:0] credit_cur = ledger[43:28];
    wire [9:0]  resent     = credit_cur[15:6] == 10'd0 ? 10'd1 : credit_cur[15:6];

    wire [3:0]  epoch_next = ledger[11:8] + 4'd1;
    wire [3:0]  level_next = level < 4'd10 ? level + 4'd1 : level;

    assign epoch     = fresh ? epoch_next : ledger[11:8];
    assign units     = fresh ? size : {1'b0, resent};
    assign discarded = ledger[59:44];

    // NEW EPOCH
    always @(*) begin
        ledger_next = ledger;
        if (fresh) begin
            ledger_next[11:8]  = epoch_next;
            ledger_next[59:44] = credit_cur;
            ledger_next[43:28] = {size[9:0], 6'd0};
            ledger_next[4]     = 1'b0;
            ledger_next[63:60] = level_next;
        end
    end

endmodule
