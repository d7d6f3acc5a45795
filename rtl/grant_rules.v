// Outcome of a grant to a pending sender, taken after its hole expiry.
module grant_rules (
    input  wire [63:0] ledger,
    input  wire        eligible,        // taken in tst
    input  wire [10:0] power,           // 2^grant_level, or more than any share
    input  wire [10:0] share,           // fair share of the ledger's class, units
    input  wire [10:0] pool,            // pool of that class, units

    output reg  [63:0] ledger_next,
    output wire        fresh,           // new epoch
    output wire        waiting,         // eligible, but the pool is short
    output wire [3:0]  epoch,
    output wire [10:0] units,
    output wire [15:0] discarded
);

    // SIZE AND ROOM
    // The size is the smaller of the power and the share, and both pool
    // tests are made at once.
    wire        by_power = power < share;
    wire [10:0] size     = by_power ? power : share;
    wire        room     = by_power ? pool >= power : share != 11'd0 && pool >= share;

    assign fresh   = eligible && room;
    assign waiting = eligible && !room;

    // GRANT FIELDS
    wire [3:0]  level      = ledger[63:60];
    wire [15:0] credit_cur = ledger[43:28];
    wire [9:0]  resent     = credit_cur[15:6] == 10'd0 ? 10'd1 : credit_cur[15:6];

    assign epoch     = ledger[11:8] + {3'd0, fresh};
    assign units     = fresh ? size : {1'b0, resent};
    assign discarded = ledger[59:44];

    // NEW EPOCH
    always @(*) begin
        ledger_next = ledger;
        if (fresh) begin
            ledger_next[11:8]  = epoch;
            ledger_next[59:44] = credit_cur;
            ledger_next[43:28] = {size[9:0], 6'd0};
            ledger_next[4]     = 1'b0;
            if (level < 4'd10)
                ledger_next[63:60] = level + 4'd1;
        end
    end

endmodule

