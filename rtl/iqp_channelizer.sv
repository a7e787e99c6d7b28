// Loopback channelizer

module iqp_channelizer #(
    parameter int SIDE = 138
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            enable,     // Clock enable of every register; low while the core is idle
    input  logic            in_valid,
    input  logic [127:0]    in_block,
    input  logic [SIDE-1:0] in_side,
    output logic            out_valid,
    output logic [143:0]    out_bands,
    output logic [SIDE-1:0] out_side
);

    // Halve, rounding half to even
    function automatic logic signed [8:0] rne2(input logic signed [9:0] value);
        return value[9:1] + {8'd0, value[0] & value[1]};
    endfunction

    // Divide by 256, rounding half to even
    function automatic logic signed [8:0] rne256(input logic signed [16:0] value);
        return value[16:8] + {8'd0, value[7] & (value[8] | (|value[6:0]))};
    endfunction

    // Multiply by 91 (cos pi/4 in Q7) with shifts and adds
    function automatic logic signed [16:0] times91(input logic signed [9:0] value);
        logic signed [16:0] wide;
        wide = 17'(value);
        return (wide <<< 6) + (wide <<< 5) - (wide <<< 2) - wide;
    endfunction

    // Unpack the eight samples
    logic signed [7:0] s_re [8];
    logic signed [7:0] s_im [8];

    for (genvar j = 0; j < 8; j++) begin : g_sample
        assign s_re[j] = in_block[16*j +: 8];
        assign s_im[j] = in_block[16*j+8 +: 8];
    end

    // First stage: sums and differences
    logic signed [9:0] sum_re [4];
    logic signed [9:0] sum_im [4];
    logic signed [9:0] diff_re [4];
    logic signed [9:0] diff_im [4];

    for (genvar j = 0; j < 4; j++) begin : g_first
        assign sum_re[j] = 10'(s_re[j]) + 10'(s_re[j+4]);
        assign sum_im[j] = 10'(s_im[j]) + 10'(s_im[j+4]);
        assign diff_re[j] = 10'(s_re[j]) - 10'(s_re[j+4]);
        assign diff_im[j] = 10'(s_im[j]) - 10'(s_im[j+4]);
    end

    // First stage register. Butterflies 1 and 3 keep their twiddle operands (dr+di, di-dr) unrounded until the
    // 91/128 multiply in the next stage.
    logic              a_valid;
    logic signed [8:0] a_re [8];
    logic signed [8:0] a_im [8];
    logic signed [9:0] rotate1_re;
    logic signed [9:0] rotate1_im;
    logic signed [9:0] rotate3_re;
    logic signed [9:0] rotate3_im;

    always_ff @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else if (enable) begin
            a_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && in_valid) begin
            for (int j = 0; j < 4; j++) begin
                a_re[j] <= rne2(sum_re[j]);
                a_im[j] <= rne2(sum_im[j]);
            end
            a_re[4] <= rne2(diff_re[0]);
            a_im[4] <= rne2(diff_im[0]);
            a_re[6] <= rne2(diff_im[2]);
            a_im[6] <= rne2(-diff_re[2]);
            rotate1_re <= diff_re[1] + diff_im[1];
            rotate1_im <= diff_im[1] - diff_re[1];
            rotate3_re <= diff_im[3] - diff_re[3];
            rotate3_im <= diff_re[3] + diff_im[3];
        end
    end

    // Twiddle multiply
    logic              u_valid;
    logic signed [8:0] u_re [8];
    logic signed [8:0] u_im [8];

    always_ff @(posedge clk) begin
        if (rst) begin
            u_valid <= 1'b0;
        end else if (enable) begin
            u_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && a_valid) begin
            for (int j = 0; j < 5; j++) begin
                u_re[j] <= a_re[j];
                u_im[j] <= a_im[j];
            end
            u_re[6] <= a_re[6];
            u_im[6] <= a_im[6];
            u_re[5] <= rne256(times91(rotate1_re));
            u_im[5] <= rne256(times91(rotate1_im));
            u_re[7] <= rne256(times91(rotate3_re));
            u_im[7] <= -rne256(times91(rotate3_im));
        end
    end

    // Second stage
    logic signed [9:0] pair_sum_re [8];
    logic signed [9:0] pair_sum_im [8];
    logic signed [9:0] pair_diff_re [8];
    logic signed [9:0] pair_diff_im [8];

    for (genvar b = 0; b < 8; b = b + 4) begin : g_second
        for (genvar i = 0; i < 2; i++) begin : g_pair
            assign pair_sum_re[b+i] = 10'(u_re[b+i]) + 10'(u_re[b+i+2]);
            assign pair_sum_im[b+i] = 10'(u_im[b+i]) + 10'(u_im[b+i+2]);
            assign pair_diff_re[b+i] = 10'(u_re[b+i]) - 10'(u_re[b+i+2]);
            assign pair_diff_im[b+i] = 10'(u_im[b+i]) - 10'(u_im[b+i+2]);
        end
    end

    logic              v_valid;
    logic signed [8:0] v_re [8];
    logic signed [8:0] v_im [8];

    always_ff @(posedge clk) begin
        if (rst) begin
            v_valid <= 1'b0;
        end else if (enable) begin
            v_valid <= u_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && u_valid) begin
            for (int b = 0; b < 8; b = b + 4) begin
                v_re[b] <= rne2(pair_sum_re[b]);
                v_im[b] <= rne2(pair_sum_im[b]);
                v_re[b+1] <= rne2(pair_sum_re[b+1]);
                v_im[b+1] <= rne2(pair_sum_im[b+1]);
                v_re[b+2] <= rne2(pair_diff_re[b]);
                v_im[b+2] <= rne2(pair_diff_im[b]);
                v_re[b+3] <= rne2(pair_diff_im[b+1]);
                v_im[b+3] <= rne2(-pair_diff_re[b+1]);
            end
        end
    end

    // Third stage
    logic signed [9:0] last_sum_re [4];
    logic signed [9:0] last_sum_im [4];
    logic signed [9:0] last_diff_re [4];
    logic signed [9:0] last_diff_im [4];

    for (genvar p = 0; p < 4; p++) begin : g_third
        assign last_sum_re[p] = 10'(v_re[2*p]) + 10'(v_re[2*p+1]);
        assign last_sum_im[p] = 10'(v_im[2*p]) + 10'(v_im[2*p+1]);
        assign last_diff_re[p] = 10'(v_re[2*p]) - 10'(v_re[2*p+1]);
        assign last_diff_im[p] = 10'(v_im[2*p]) - 10'(v_im[2*p+1]);
    end

    logic signed [8:0] y_re [8];
    logic signed [8:0] y_im [8];

    for (genvar p = 0; p < 4; p++) begin : g_round
        assign y_re[2*p] = rne2(last_sum_re[p]);
        assign y_im[2*p] = rne2(last_sum_im[p]);
        assign y_re[2*p+1] = rne2(last_diff_re[p]);
        assign y_im[2*p+1] = rne2(last_diff_im[p]);
    end

    // Put the bands in order, band k taken from y[bitrev(k)]
    logic [143:0] bands;

    for (genvar k = 0; k < 8; k++) begin : g_band
        localparam int SOURCE = 4 * (k % 2) + 2 * ((k / 2) % 2) + k / 4;

        assign bands[18*k +: 9] = y_re[SOURCE];
        assign bands[18*k+9 +: 9] = y_im[SOURCE];
    end

    // Output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (enable) begin
            out_valid <= v_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && v_valid) begin
            out_bands <= bands;
        end
    end

    // Side band, delayed with the data
    logic [SIDE-1:0] a_side;
    logic [SIDE-1:0] u_side;
    logic [SIDE-1:0] v_side;

    always_ff @(posedge clk) begin
        if (enable && in_valid) begin
            a_side <= in_side;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && a_valid) begin
            u_side <= a_side;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && u_valid) begin
            v_side <= u_side;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && v_valid) begin
            out_side <= v_side;
        end
    end

endmodule
