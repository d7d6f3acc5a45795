// Register port and register file joined for out-of-context timing.
module qspi_fit_top (
    input  wire         clk,
    input  wire         reset,

    input  wire         sck,
    input  wire         cs_n,
    input  wire [3:0]   io_in,
    output wire [3:0]   io_out,
    output wire         io_oe,

    output wire         counter_read,
    output wire [7:0]   counter_address,
    input  wire [63:0]  counter_data,
    input  wire         counter_data_valid,
    output wire         counter_clear,
    output wire [7:0]   counter_clear_address,

    input  wire [6:0]   status,
    input  wire [1:0]   ecc_valid,
    input  wire [31:0]  ecc_sender,
    input  wire [1:0]   ecc_uncorrectable,

    output wire [1:0]   cfg_pending,
    input  wire [1:0]   cfg_apply,
    output wire [709:0] cfg_live
);

    wire        reg_write;
    wire        reg_read;
    wire [15:0] reg_address;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    qspi_port #(
        .READ_LATENCY (7)
    ) port (
        .clk         (clk),
        .reset       (reset),
        .sck         (sck),
        .cs_n        (cs_n),
        .io_in       (io_in),
        .io_out      (io_out),
        .io_oe       (io_oe),
        .reg_write   (reg_write),
        .reg_read    (reg_read),
        .reg_address (reg_address),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata)
    );

    register_file #(
        .CLASSES         (4),
        .COUNTER_LATENCY (4)
    ) registers (
        .clk                      (clk),
        .reset                    (reset),
        .reg_write                (reg_write),
        .reg_read                 (reg_read),
        .reg_address              (reg_address),
        .reg_wdata                (reg_wdata),
        .reg_rdata                (reg_rdata),
        .counter_read             (counter_read),
        .counter_address          (counter_address),
        .counter_data             (counter_data),
        .counter_data_valid       (counter_data_valid),
        .counter_clear            (counter_clear),
        .counter_clear_address    (counter_clear_address),
        .init_done                (status[6]),
        .porta_aligned            (status[0]),
        .porta_frozen             (status[1]),
        .porta_clock_alive        (status[2]),
        .porta_ecc_valid          (ecc_valid[0]),
        .porta_ecc_sender         (ecc_sender[15:0]),
        .porta_ecc_uncorrectable  (ecc_uncorrectable[0]),
        .portb_aligned            (status[3]),
        .portb_frozen             (status[4]),
        .portb_clock_alive        (status[5]),
        .portb_ecc_valid          (ecc_valid[1]),
        .portb_ecc_sender         (ecc_sender[31:16]),
        .portb_ecc_uncorrectable  (ecc_uncorrectable[1]),
        .cfg_pending              (cfg_pending),
        .cfg_apply                (cfg_apply),
        .porta_cfg_default_credit (cfg_live[15:0]),
        .porta_cfg_hole_timeout   (cfg_live[39:16]),
        .porta_cfg_age_period     (cfg_live[55:40]),
        .porta_cfg_age_magic      (cfg_live[88:56]),
        .porta_cfg_age_shift      (cfg_live[94:89]),
        .porta_cfg_meter_rate     (cfg_live[158:95]),
        .porta_cfg_meter_burst    (cfg_live[254:159]),
        .porta_cfg_trim_enable    (cfg_live[258:255]),
        .porta_cfg_pool_size      (cfg_live[354:259]),
        .portb_cfg_default_credit (cfg_live[370:355]),
        .portb_cfg_hole_timeout   (cfg_live[394:371]),
        .portb_cfg_age_period     (cfg_live[410:395]),
        .portb_cfg_age_magic      (cfg_live[443:411]),
        .portb_cfg_age_shift      (cfg_live[449:444]),
        .portb_cfg_meter_rate     (cfg_live[513:450]),
        .portb_cfg_meter_burst    (cfg_live[609:514]),
        .portb_cfg_trim_enable    (cfg_live[613:610]),
        .portb_cfg_pool_size      (cfg_live[709:614])
    );

endmodule
