// Pre-filter array

module iqp_prefilter #(
    parameter int TAPS = 2
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic [127:0]           sc_in_data,
    input  logic                   sc_in_valid,

    input  logic [8*TAPS*16-1:0]   active_taps,
    input  logic                   taps_loaded,

    output logic [159:0]           iq_out_data,
    output logic                   iq_out_valid,

    output logic [127:0]           ref_data,
    output logic                   ref_valid
);

    // Register the inputs (P1)
    logic [127:0] input_data;
    logic         input_valid;

    always_ff @(posedge clk) begin
        input_data <= sc_in_data;
    end

    // Keep the P1 valid apart from its per-stream copies below, which synthesis would otherwise merge into it.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sc_in_valid;
        end
    end

    assign ref_data = input_data;
    assign ref_valid = input_valid;

    // Delay the samples on valid clocks
    logic [TAPS*16-1:0] window [8];

    for (genvar s = 0; s < 8; s++) begin : g_stream
        assign window[s][15:0] = input_data[16*s +: 16];

        if (TAPS > 1) begin : g_history
            logic                   history_enable;
            logic [(TAPS-1)*16-1:0] history;

            // Give each delay line its own copy of the P1 valid, so that it gets a clock gate of its own nearby.
            (* keep *)
            always_ff @(posedge clk) begin
                if (rst) begin
                    history_enable <= 1'b0;
                end else begin
                    history_enable <= sc_in_valid;
                end
            end

            always_ff @(posedge clk) begin
                if (history_enable) begin
                    history <= window[s][(TAPS-1)*16-1:0];
                end
            end

            assign window[s][TAPS*16-1:16] = history;
        end
    end

    // Exchange the mirror windows (P2)
    // Each lane gets its own copy of the mirror window per output component, so a sample bit drives the Booth rows of
    // one component only. The copies are marked keep against register merging in synthesis.
    localparam int WINDOW = TAPS * 16;

    logic [8*WINDOW-1:0] mirror_re;
    logic [8*WINDOW-1:0] mirror_im;
    logic [19:0]         lane_result [8];

    for (genvar k = 0; k < 8; k++) begin : g_lane
        (* keep *)
        always_ff @(posedge clk) begin
            mirror_re[k*WINDOW +: WINDOW] <= window[7-k];
        end

        (* keep *)
        always_ff @(posedge clk) begin
            mirror_im[k*WINDOW +: WINDOW] <= window[7-k];
        end

        // Multiply and add (P3 to P6)
        // The input term of lane k is taken from the partner lane's copies of the same sample, which adds one load
        // to each and saves a third copy.
        iqp_prefilter_lane #(
            .TAPS (TAPS)
        ) u_lane (
            .clk         (clk),
            .rst         (rst),
            .taps        (active_taps[k*WINDOW +: WINDOW]),
            .taps_loaded (taps_loaded),
            .own_sample  ({mirror_im[(7-k)*WINDOW+8 +: 8], mirror_re[(7-k)*WINDOW +: 8]}),
            .mirror_re   (mirror_re[k*WINDOW +: WINDOW]),
            .mirror_im   (mirror_im[k*WINDOW +: WINDOW]),
            .result      (lane_result[k])
        );
    end

    // Register the outputs (P7)
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            iq_out_data[20*k +: 20] <= lane_result[k];
        end
    end

    // Delay the valid (P2 to P7)
    logic [5:0] valid_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], input_valid};
        end
    end

    assign iq_out_valid = valid_pipe[5];

endmodule
