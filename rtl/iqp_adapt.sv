// Adaptation engine

module iqp_adapt #(
    parameter int TAPS = 2
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         ch_valid,
    input  logic [143:0] ch_bands,
    input  logic [9:0]   ch_index,
    input  logic [127:0] ch_ref,

    output logic         capture_start,
    output logic         capture_abort,
    output logic [5:0]   offset,
    input  logic         capture_started,
    input  logic         capture_error,

    input  logic         cmd_trigger,
    input  logic         cmd_stop,
    input  logic         cmd_swap,
    input  logic [5:0]   cfg_offset,
    input  logic [2:0]   cfg_step,
    input  logic [7:0]   cfg_iterations,
    input  logic         fabric_in_reset,

    output logic         ev_iter_done,
    output logic         ev_run_done,
    output logic         ev_capture_error,
    output logic         core_busy,
    output logic [15:0]  iterations_done,
    output logic [7:0]   low_signal,

    output logic         tap_copy,
    output logic         tap_swap,
    output logic         tap_read,
    output logic [4:0]   tap_raddr,
    input  logic [29:0]  tap_rdata,
    output logic         tap_we,
    output logic [4:0]   tap_waddr,
    output logic [29:0]  tap_wdata
);

    logic        start_run;
    logic        capturing;
    logic        seeking;
    logic        next_capture;
    logic        early_stop;
    logic        updating;
    logic        stop_pending;
    logic        quiet;
    logic        silent;
    logic [2:0]  step;
    logic [7:0]  iterations;
    logic        sums_done;
    logic        update_done;
    logic        swap_in_run;
    logic        last_iteration;
    logic        run_error;
    logic [2:0]  read_band;
    logic [2:0]  read_entry;
    logic [39:0] read_re;
    logic [39:0] read_im;

    assign start_run = cmd_trigger & ~core_busy;
    assign silent = quiet | fabric_in_reset;
    assign swap_in_run = tap_swap & core_busy;
    assign run_error = capture_error & capturing;
    assign last_iteration = stop_pending | cmd_stop | silent | (iterations != 8'd0 && iterations_done + 16'd1 == 16'(iterations));
    assign next_capture = start_run | (swap_in_run & ~last_iteration);

    // End the run at once on STOP before block 0. A block 0 taken in the clock of STOP wins and the iteration runs to its swap.
    assign early_stop = seeking & ~capture_started & cmd_stop;

    // Sample the configuration at the trigger
    always_ff @(posedge clk) begin
        if (start_run || rst) begin
            offset <= rst ? '0 : cfg_offset;
            step <= rst ? '0 : cfg_step;
            iterations <= rst ? '0 : cfg_iterations;
        end
    end

    // Track the run
    always_ff @(posedge clk) begin
        if (start_run || run_error || (swap_in_run && last_iteration) || early_stop || rst) begin
            core_busy <= rst ? 1'b0 : start_run;
        end
        if (start_run || swap_in_run || run_error || sums_done || early_stop || rst) begin
            capturing <= rst ? 1'b0 : next_capture;
        end
        if (next_capture || (seeking && capture_started) || early_stop || rst) begin
            seeking <= rst ? 1'b0 : next_capture;
        end
        if (sums_done || update_done || rst) begin
            updating <= rst ? 1'b0 : sums_done & capturing;
        end
        if (start_run || (core_busy && cmd_stop) || rst) begin
            stop_pending <= rst ? 1'b0 : ~start_run;
        end
        if (start_run || (core_busy && fabric_in_reset) || rst) begin
            quiet <= rst ? 1'b0 : ~start_run;
        end
        if (start_run || (swap_in_run && iterations_done != 16'hffff) || rst) begin
            iterations_done <= (rst || start_run) ? '0 : iterations_done + 16'd1;
        end
    end

    // Start captures, copies and swaps
    always_ff @(posedge clk) begin
        capture_start <= rst ? 1'b0 : next_capture;
        capture_abort <= rst ? 1'b0 : early_stop;
        tap_copy <= rst ? 1'b0 : start_run;
        tap_swap <= rst ? 1'b0 : (update_done & updating) | (cmd_swap & ~core_busy & ~cmd_trigger);
    end

    // Raise events, none once the fabric reset has been seen in this run
    always_ff @(posedge clk) begin
        ev_iter_done <= rst ? 1'b0 : swap_in_run & ~silent;
        ev_run_done <= rst ? 1'b0 : ((swap_in_run & last_iteration) | early_stop) & ~silent;
        ev_capture_error <= rst ? 1'b0 : run_error & ~silent;
    end

    // Accumulate the sums
    iqp_adapt_sums #(
        .TAPS (TAPS)
    ) u_sums (
        .clk        (clk),
        .rst        (rst),
        .enable     (capturing),
        .restart    (capture_start),
        .ch_valid   (ch_valid),
        .ch_bands   (ch_bands),
        .ch_index   (ch_index),
        .ch_ref     (ch_ref),
        .done       (sums_done),
        .read_band  (read_band),
        .read_entry (read_entry),
        .read_re    (read_re),
        .read_im    (read_im)
    );

    // Update the shadow taps
    iqp_adapt_update #(
        .TAPS (TAPS)
    ) u_update (
        .clk        (clk),
        .rst        (rst),
        .start      (sums_done & capturing),
        .step       (step),
        .read_band  (read_band),
        .read_entry (read_entry),
        .read_re    (read_re),
        .read_im    (read_im),
        .tap_read   (tap_read),
        .tap_raddr  (tap_raddr),
        .tap_rdata  (tap_rdata),
        .tap_we     (tap_we),
        .tap_waddr  (tap_waddr),
        .tap_wdata  (tap_wdata),
        .low_signal (low_signal),
        .done       (update_done)
    );

endmodule
