// Scheduler under test with one fault planted at its ports.
module scheduler_fault #(
    parameter FAULT = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        event_valid,
    input  wire [2:0]  event_kind,
    input  wire [15:0] event_sender,
    input  wire        event_judged,
    input  wire [2:0]  event_old_class,
    input  wire [2:0]  event_class,
    input  wire        event_request,
    input  wire        event_withdraw,
    input  wire [15:0] event_unsolicited,
    input  wire [1:0]  event_outcome,
    input  wire [10:0] event_units,
    input  wire [15:0] event_discarded,
    input  wire        event_uncached,
    input  wire [31:0] event_count,
    input  wire        early_valid,
    input  wire [2:0]  early_kind,
    input  wire [15:0] early_sender,
    output wire        early_ready,
    output wire        grant_pending,
    output wire [43:0] class_share,
    output wire [43:0] class_pool,
    output wire        sched_valid,
    output wire        sched_sweep,
    output wire [15:0] sched_sender,
    input  wire        sched_ready,
    input  wire        frozen,
    input  wire        grant_room,
    input  wire        engine_idle,
    input  wire [95:0] cfg_pool_size,
    output wire [12:0] queue_depth,
    output wire [16:0] unqueued_count
);

    // FAULTS
    // 1 withdrawals lost, 2 frozen ignored, 3 releases credited to the even
    // class, 4 uncached grants not reported
    wire       withdraw = FAULT == 1 ? 1'b0 : event_withdraw;
    wire       port_frozen = FAULT == 2 ? 1'b0 : frozen;
    wire [2:0] event_class_seen = FAULT == 3 && event_kind == 3'd4 ? {event_class[2:1], 1'b0} : event_class;
    wire       uncached = FAULT == 4 ? 1'b0 : event_uncached;

    grant_scheduler #(
        .CLASSES(4)
    ) dut (
        .clk              (clk),
        .reset            (reset),
        .event_valid      (event_valid),
        .event_kind       (event_kind),
        .event_sender     (event_sender),
        .event_judged     (event_judged),
        .event_old_class  (event_old_class),
        .event_class      (event_class_seen),
        .event_request    (event_request),
        .event_withdraw   (withdraw),
        .event_unsolicited(event_unsolicited),
        .event_outcome    (event_outcome),
        .event_units      (event_units),
        .event_discarded  (event_discarded),
        .event_uncached   (uncached),
        .event_count      (event_count),
        .early_valid      (early_valid),
        .early_kind       (early_kind),
        .early_sender     (early_sender),
        .early_ready      (early_ready),
        .grant_pending    (grant_pending),
        .class_share      (class_share),
        .class_pool       (class_pool),
        .sched_valid      (sched_valid),
        .sched_sweep      (sched_sweep),
        .sched_sender     (sched_sender),
        .sched_ready      (sched_ready),
        .frozen           (port_frozen),
        .grant_room       (grant_room),
        .engine_idle      (engine_idle),
        .cfg_pool_size    (cfg_pool_size),
        .queue_depth      (queue_depth),
        .unqueued_count   (unqueued_count)
    );

endmodule
