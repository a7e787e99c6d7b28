// Correlation, gain and power sums

module iqp_adapt_sums #(
    parameter int TAPS = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         enable,
    input  logic         restart,
    input  logic         ch_valid,
    input  logic [143:0] ch_bands,
    input  logic [9:0]   ch_index,
    input  logic [127:0] ch_ref,
    output logic         done,
    input  logic [2:0]   read_band,
    input  logic [2:0]   read_entry,
    output logic [39:0]  read_re,
    output logic [39:0]  read_im
);

    localparam int FIRST = 2;
    localparam int LAST = 767;

    logic         take;
    logic [143:0] bands;
    logic [127:0] reference [TAPS];
    logic         stage0_valid;
    logic         stage0_first;
    logic         stage0_sum;
    logic         stage0_last;
    logic         stage1_first;
    logic         stage1_sum;
    logic         stage1_last;
    logic         accumulate;
    logic         first;
    logic         carry_valid;
    logic         final_add;
    logic         started;

    logic [11:0] digits_re [TAPS][8];
    logic [11:0] digits_im [TAPS][8];

    logic [39:0] c_re [8][TAPS];
    logic [39:0] c_im [8][TAPS];
    logic [39:0] b_re [8][TAPS];
    logic [39:0] b_im [8][TAPS];
    logic [39:0] d_re [8];
    logic [39:0] d_im [8];
    logic [39:0] power [8];

    logic [63:0][39:0] table_re;
    logic [63:0][39:0] table_im;

    // Recode a reference component into radix-4 Booth digits {neg, two, one}
    function automatic logic [11:0] booth_digits(input logic [7:0] b);
        logic [8:0]  b_ext;
        logic [11:0] digits;

        b_ext = {b, 1'b0};
        for (int i = 0; i < 4; i++) begin
            digits[3*i] = b_ext[2*i+1] ^ b_ext[2*i];
            digits[3*i+1] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
            digits[3*i+2] = b_ext[2*i+2];
        end
        return digits;
    endfunction

    assign take = ch_valid & enable;

    // Register the block and delay the reference
    always_ff @(posedge clk) begin
        if (take) begin
            bands <= ch_bands;
            reference[0] <= ch_ref;
        end
    end

    for (genvar t = 1; t < TAPS; t++) begin : g_delay
        always_ff @(posedge clk) begin
            if (take) begin
                reference[t] <= reference[t-1];
            end
        end
    end

    // Flag the first, summed and last blocks
    always_ff @(posedge clk) begin
        stage0_valid <= rst ? 1'b0 : take;
        stage0_first <= rst ? 1'b0 : take & (ch_index == 10'(FIRST));
        stage0_sum <= rst ? 1'b0 : take & (ch_index >= 10'(FIRST));
        stage0_last <= rst ? 1'b0 : take & (ch_index == 10'(LAST));
        stage1_first <= rst ? 1'b0 : stage0_first;
        stage1_sum <= rst ? 1'b0 : stage0_sum;
        stage1_last <= rst ? 1'b0 : stage0_last;
        carry_valid <= rst ? 1'b0 : accumulate;
        final_add <= rst ? 1'b0 : accumulate & stage1_last & (started | first);
        done <= rst ? 1'b0 : final_add;
    end

    assign accumulate = stage1_sum;
    assign first = stage1_first;

    // Blocks left in a stopped channelizer can arrive ahead of a new capture, so completion
    // also needs the first summed block of this iteration
    always_ff @(posedge clk) begin
        if (restart || first || rst) begin
            started <= rst ? 1'b0 : first;
        end
    end

    // Recode every reference component once for all accumulators
    for (genvar t = 0; t < TAPS; t++) begin : g_recode
        for (genvar k = 0; k < 8; k++) begin : g_stream
            assign digits_re[t][k] = booth_digits(reference[t][16*k +: 8]);
            assign digits_im[t][k] = booth_digits(reference[t][16*k+8 +: 8]);
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_band
        localparam int M = 7 - k;

        logic [8:0] band_re;
        logic [8:0] band_im;
        logic [7:0] own_re;
        logic [7:0] own_im;

        assign band_re = bands[18*k +: 9];
        assign band_im = bands[18*k+9 +: 9];
        assign own_re = reference[0][16*k +: 8];
        assign own_im = reference[0][16*k+8 +: 8];

        for (genvar t = 0; t < TAPS; t++) begin : g_tap
            logic [11:0] mirror_re;
            logic [11:0] mirror_im;

            assign mirror_re = digits_re[t][M];
            assign mirror_im = digits_im[t][M];

            // Correlate the band with the mirror reference
            iqp_adapt_mac #(
                .A_WIDTH  (9),
                .SUBTRACT (1'b1)
            ) u_c_re (
                .clk         (clk),
                .load        (stage0_valid),
                .accumulate  (accumulate),
                .first       (first),
                .carry_valid (carry_valid),
                .a0          (band_re),
                .b0          (mirror_re),
                .a1          (band_im),
                .b1          (mirror_im),
                .total       (c_re[k][t])
            );

            iqp_adapt_mac #(
                .A_WIDTH  (9),
                .SUBTRACT (1'b0)
            ) u_c_im (
                .clk         (clk),
                .load        (stage0_valid),
                .accumulate  (accumulate),
                .first       (first),
                .carry_valid (carry_valid),
                .a0          (band_re),
                .b0          (mirror_im),
                .a1          (band_im),
                .b1          (mirror_re),
                .total       (c_im[k][t])
            );

            // Correlate the own reference with the mirror reference, once per pair at tap 0
            if (t > 0 || k < 4) begin : g_own
                iqp_adapt_mac #(
                    .A_WIDTH  (8),
                    .SUBTRACT (1'b1)
                ) u_b_re (
                    .clk         (clk),
                    .load        (stage0_valid),
                    .accumulate  (accumulate),
                    .first       (first),
                    .carry_valid (carry_valid),
                    .a0          (own_re),
                    .b0          (mirror_re),
                    .a1          (own_im),
                    .b1          (mirror_im),
                    .total       (b_re[k][t])
                );

                iqp_adapt_mac #(
                    .A_WIDTH  (8),
                    .SUBTRACT (1'b0)
                ) u_b_im (
                    .clk         (clk),
                    .load        (stage0_valid),
                    .accumulate  (accumulate),
                    .first       (first),
                    .carry_valid (carry_valid),
                    .a0          (own_re),
                    .b0          (mirror_im),
                    .a1          (own_im),
                    .b1          (mirror_re),
                    .total       (b_im[k][t])
                );
            end
        end

        // Correlate the band with its own reference, conjugated
        iqp_adapt_mac #(
            .A_WIDTH  (9),
            .SUBTRACT (1'b0)
        ) u_d_re (
            .clk         (clk),
            .load        (stage0_valid),
            .accumulate  (accumulate),
            .first       (first),
            .carry_valid (carry_valid),
            .a0          (band_re),
            .b0          (digits_re[0][k]),
            .a1          (band_im),
            .b1          (digits_im[0][k]),
            .total       (d_re[k])
        );

        iqp_adapt_mac #(
            .A_WIDTH  (9),
            .SUBTRACT (1'b1)
        ) u_d_im (
            .clk         (clk),
            .load        (stage0_valid),
            .accumulate  (accumulate),
            .first       (first),
            .carry_valid (carry_valid),
            .a0          (band_im),
            .b0          (digits_re[0][k]),
            .a1          (band_re),
            .b1          (digits_im[0][k]),
            .total       (d_im[k])
        );

        // Sum the reference power
        iqp_adapt_mac #(
            .A_WIDTH  (8),
            .SUBTRACT (1'b0)
        ) u_power (
            .clk         (clk),
            .load        (stage0_valid),
            .accumulate  (accumulate),
            .first       (first),
            .carry_valid (carry_valid),
            .a0          (own_re),
            .b0          (digits_re[0][k]),
            .a1          (own_im),
            .b1          (digits_im[0][k]),
            .total       (power[k])
        );
    end

    // Select a sum: entry 0 holds the powers of the band and its mirror, 1 the gain, then C and B per tap
    for (genvar k = 0; k < 8; k++) begin : g_table
        for (genvar e = 0; e < 8; e++) begin : g_entry
            if (e == 0) begin : g_power
                assign table_re[8*k+e] = power[k];
                assign table_im[8*k+e] = power[7-k];
            end else if (e == 1) begin : g_gain
                assign table_re[8*k+e] = d_re[k];
                assign table_im[8*k+e] = d_im[k];
            end else if (e < 2 + TAPS) begin : g_correlation
                assign table_re[8*k+e] = c_re[k][e-2];
                assign table_im[8*k+e] = c_im[k][e-2];
            end else if (e == 2 + TAPS && k >= 4) begin : g_own_shared
                assign table_re[8*k+e] = b_re[7-k][0];
                assign table_im[8*k+e] = b_im[7-k][0];
            end else if (e < 2 + 2 * TAPS) begin : g_own
                assign table_re[8*k+e] = b_re[k][e-2-TAPS];
                assign table_im[8*k+e] = b_im[k][e-2-TAPS];
            end else begin : g_unused
                assign table_re[8*k+e] = '0;
                assign table_im[8*k+e] = '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        read_re <= table_re[{read_band, read_entry}];
        read_im <= table_im[{read_band, read_entry}];
    end

endmodule
