// Highest delivered number and the run of delivered numbers from next_seq in a reorder window.
module ledger_scan (
    input  wire [63:0] window,
    output wire        gap,
    output wire [5:0]  highest,
    output wire [6:0]  run              // 64 when every number of the window is delivered
);

    integer g;
    integer b;

    // GROUPS OF EIGHT
    // Each group is scanned on its own and the groups are then ranked by
    // a tree, which keeps the depth at a few LUT levels instead of a chain.
    wire [63:0] arrived = window | 64'd1;
    reg  [7:0]  any_set;
    reg  [7:0]  any_clear;
    reg  [2:0]  top [0:7];
    reg  [2:0]  low [0:7];

    always @(*) begin
        for (g = 0; g < 8; g = g + 1) begin
            any_set[g] = |window[8 * g +: 8];
            any_clear[g] = ~&arrived[8 * g +: 8];
            top[g] = 3'd0;
            for (b = 0; b < 8; b = b + 1)
                if (window[8 * g + b])
                    top[g] = b[2:0];
            low[g] = 3'd0;
            for (b = 7; b >= 0; b = b - 1)
                if (!arrived[8 * g + b])
                    low[g] = b[2:0];
        end
    end

    // HIGHEST SET GROUP
    wire       set_high = |any_set[7:4];
    wire [3:1] set_half = set_high ? any_set[7:5] : any_set[3:1];
    wire       set_mid  = |set_half[3:2];
    wire       set_low  = set_mid ? set_half[3] : set_half[1];
    wire [2:0] set_group = {set_high, set_mid, set_low};

    // LOWEST CLEAR GROUP
    wire       clear_high  = ~|any_clear[3:0];
    wire [2:0] clear_half  = clear_high ? any_clear[6:4] : any_clear[2:0];
    wire       clear_mid   = ~|clear_half[1:0];
    wire       clear_low   = clear_mid ? !clear_half[2] : !clear_half[0];
    wire [2:0] clear_group = {clear_high, clear_mid, clear_low};

    assign gap     = |any_set;
    assign highest = {set_group, top[set_group]};
    assign run     = |any_clear ? {1'b0, clear_group, low[clear_group]} : 7'd64;

endmodule
