// ABOMEY-IQP top level

module abomey_iqp #(
    parameter int TAPS = 1
) (
    input  logic         clk,
    input  logic         hclk,
    input  logic         rst_n,
    input  logic         hresetn,

    input  logic [127:0] sc_in_data,
    input  logic         sc_in_valid,
    output logic [159:0] iq_out_data,
    output logic         iq_out_valid,

    input  logic [127:0] lb_in_data,
    input  logic         lb_in_valid,

    input  logic [511:0] pt_in_data,
    input  logic         pt_in_valid,
    output logic [511:0] pt_out_data,
    output logic         pt_out_valid,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic         ahb_hready,
    input  logic [31:0]  ahb_hwdata,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic         irq,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int SIDE = 138;

    logic rst;
    logic hrst;

    logic [8*TAPS*16-1:0] active_taps;
    logic                 taps_loaded;
    logic [127:0]         ref_data;
    logic                 ref_valid;

    logic         capture_start;
    logic         capture_abort;
    logic         capture_started;
    logic [5:0]   capture_offset;
    logic         capture_error;
    logic         rb_valid;
    logic [9:0]   rb_index;
    logic [127:0] rb_ref;
    logic [127:0] rb_lb;

    logic            ch_valid;
    logic [143:0]    ch_bands;
    logic [SIDE-1:0] ch_side;

    logic        cmd_trigger;
    logic        cmd_stop;
    logic        cmd_swap;
    logic [5:0]  cfg_offset;
    logic [2:0]  cfg_step;
    logic [7:0]  cfg_iterations;
    logic        fabric_in_reset;
    logic        ev_iter_done;
    logic        ev_run_done;
    logic        ev_capture_error;
    logic        core_busy;
    logic [15:0] iterations_done;
    logic [7:0]  low_signal;

    logic        tap_copy;
    logic        tap_swap;
    logic        tap_read;
    logic [4:0]  tap_raddr;
    logic [29:0] tap_rdata;
    logic        tap_we;
    logic [4:0]  tap_waddr;
    logic [29:0] tap_wdata;

    logic        cs_req;
    logic        cs_write;
    logic [11:0] cs_addr;
    logic [31:0] cs_wdata;
    logic        cs_ack;
    logic        cs_err;
    logic [31:0] cs_rdata;

    logic        f_req;
    logic        f_write;
    logic [11:0] f_addr;
    logic [31:0] f_wdata;
    logic        f_ack;
    logic        f_err;
    logic [31:0] f_rdata;
    logic        f_trigger;
    logic        f_stop;
    logic        f_swap;
    logic [5:0]  f_offset;
    logic [2:0]  f_step;
    logic [7:0]  f_iterations;
    logic        f_ev_iter_done;
    logic        f_ev_run_done;
    logic        f_ev_capture_error;
    logic        f_core_busy;
    logic        f_core_in_reset;
    logic        f_link_up;

    // Resets
    iqp_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst         (rst)
    );

    assign hrst = !hresetn;

    // Scan ports are stitched after placement
    assign scan_out = '0;

    // Pre-filter array
    iqp_prefilter #(
        .TAPS (TAPS)
    ) u_prefilter (
        .clk          (clk),
        .rst          (rst),
        .sc_in_data   (sc_in_data),
        .sc_in_valid  (sc_in_valid),
        .active_taps  (active_taps),
        .taps_loaded  (taps_loaded),
        .iq_out_data  (iq_out_data),
        .iq_out_valid (iq_out_valid),
        .ref_data     (ref_data),
        .ref_valid    (ref_valid)
    );

    // Receive pass-through
    iqp_passthrough u_passthrough (
        .clk          (clk),
        .rst          (rst),
        .pt_in_data   (pt_in_data),
        .pt_in_valid  (pt_in_valid),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid)
    );

    // Capture and read-back
    iqp_capture u_capture (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .capture_start   (capture_start),
        .capture_abort   (capture_abort),
        .offset          (capture_offset),
        .ref_data        (ref_data),
        .ref_valid       (ref_valid),
        .lb_in_data      (lb_in_data),
        .lb_in_valid     (lb_in_valid),
        .capture_started (capture_started),
        .capture_error   (capture_error),
        .rb_valid        (rb_valid),
        .rb_index        (rb_index),
        .rb_ref          (rb_ref),
        .rb_lb           (rb_lb)
    );

    // Channelizer
    iqp_channelizer #(
        .SIDE (SIDE)
    ) u_channelizer (
        .clk       (clk),
        .rst       (rst),
        .enable    (core_busy | rst),
        .in_valid  (rb_valid),
        .in_block  (rb_lb),
        .in_side   ({rb_index, rb_ref}),
        .out_valid (ch_valid),
        .out_bands (ch_bands),
        .out_side  (ch_side)
    );

    // Adaptation engine
    iqp_adapt #(
        .TAPS (TAPS)
    ) u_adapt (
        .clk              (clk),
        .rst              (rst),
        .ch_valid         (ch_valid),
        .ch_bands         (ch_bands),
        .ch_index         (ch_side[137:128]),
        .ch_ref           (ch_side[127:0]),
        .capture_start    (capture_start),
        .capture_abort    (capture_abort),
        .offset           (capture_offset),
        .capture_started  (capture_started),
        .capture_error    (capture_error),
        .cmd_trigger      (cmd_trigger),
        .cmd_stop         (cmd_stop),
        .cmd_swap         (cmd_swap),
        .cfg_offset       (cfg_offset),
        .cfg_step         (cfg_step),
        .cfg_iterations   (cfg_iterations),
        .fabric_in_reset  (fabric_in_reset),
        .ev_iter_done     (ev_iter_done),
        .ev_run_done      (ev_run_done),
        .ev_capture_error (ev_capture_error),
        .core_busy        (core_busy),
        .iterations_done  (iterations_done),
        .low_signal       (low_signal),
        .tap_copy         (tap_copy),
        .tap_swap         (tap_swap),
        .tap_read         (tap_read),
        .tap_raddr        (tap_raddr),
        .tap_rdata        (tap_rdata),
        .tap_we           (tap_we),
        .tap_waddr        (tap_waddr),
        .tap_wdata        (tap_wdata)
    );

    // Shadow and active taps, core-side registers
    iqp_taps #(
        .TAPS (TAPS)
    ) u_taps (
        .clk             (clk),
        .rst             (rst),
        .tap_copy        (tap_copy),
        .tap_swap        (tap_swap),
        .tap_read        (tap_read),
        .tap_raddr       (tap_raddr),
        .tap_rdata       (tap_rdata),
        .tap_we          (tap_we),
        .tap_waddr       (tap_waddr),
        .tap_wdata       (tap_wdata),
        .core_busy       (core_busy),
        .low_signal      (low_signal),
        .iterations_done (iterations_done),
        .cs_req          (cs_req),
        .cs_write        (cs_write),
        .cs_addr         (cs_addr),
        .cs_wdata        (cs_wdata),
        .cs_ack          (cs_ack),
        .cs_err          (cs_err),
        .cs_rdata        (cs_rdata),
        .active_taps     (active_taps),
        .taps_loaded     (taps_loaded)
    );

    // Fabric register file
    iqp_ahb_regs #(
        .TAPS (TAPS)
    ) u_ahb_regs (
        .hclk               (hclk),
        .hrst               (hrst),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hready         (ahb_hready),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .f_req              (f_req),
        .f_write            (f_write),
        .f_addr             (f_addr),
        .f_wdata            (f_wdata),
        .f_ack              (f_ack),
        .f_err              (f_err),
        .f_rdata            (f_rdata),
        .f_trigger          (f_trigger),
        .f_stop             (f_stop),
        .f_swap             (f_swap),
        .f_offset           (f_offset),
        .f_step             (f_step),
        .f_iterations       (f_iterations),
        .f_ev_iter_done     (f_ev_iter_done),
        .f_ev_run_done      (f_ev_run_done),
        .f_ev_capture_error (f_ev_capture_error),
        .f_core_busy        (f_core_busy),
        .f_core_in_reset    (f_core_in_reset),
        .f_link_up          (f_link_up)
    );

    // Clock-domain crossing
    iqp_cdc_handshake u_cdc (
        .hclk               (hclk),
        .hrst               (hrst),
        .clk                (clk),
        .rst                (rst),
        .f_req              (f_req),
        .f_write            (f_write),
        .f_addr             (f_addr),
        .f_wdata            (f_wdata),
        .f_ack              (f_ack),
        .f_err              (f_err),
        .f_rdata            (f_rdata),
        .f_trigger          (f_trigger),
        .f_stop             (f_stop),
        .f_swap             (f_swap),
        .f_offset           (f_offset),
        .f_step             (f_step),
        .f_iterations       (f_iterations),
        .f_ev_iter_done     (f_ev_iter_done),
        .f_ev_run_done      (f_ev_run_done),
        .f_ev_capture_error (f_ev_capture_error),
        .f_core_busy        (f_core_busy),
        .f_core_in_reset    (f_core_in_reset),
        .f_link_up          (f_link_up),
        .cs_req             (cs_req),
        .cs_write           (cs_write),
        .cs_addr            (cs_addr),
        .cs_wdata           (cs_wdata),
        .cs_ack             (cs_ack),
        .cs_err             (cs_err),
        .cs_rdata           (cs_rdata),
        .cmd_trigger        (cmd_trigger),
        .cmd_stop           (cmd_stop),
        .cmd_swap           (cmd_swap),
        .cfg_offset         (cfg_offset),
        .cfg_step           (cfg_step),
        .cfg_iterations     (cfg_iterations),
        .fabric_in_reset    (fabric_in_reset),
        .ev_iter_done       (ev_iter_done),
        .ev_run_done        (ev_run_done),
        .ev_capture_error   (ev_capture_error),
        .core_busy          (core_busy)
    );

endmodule
