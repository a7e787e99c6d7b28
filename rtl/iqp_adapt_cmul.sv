// Complex multiplier for 16-bit mantissas

module iqp_adapt_cmul (
    input  logic        clk,
    input  logic        rst,
    input  logic        issue,
    input  logic        conjugate,
    input  logic [15:0] a_re,
    input  logic [15:0] a_im,
    input  logic [15:0] b_re,
    input  logic [15:0] b_im,
    output logic [33:0] p_re,
    output logic [33:0] p_im
);

    localparam int WIDTH = 34;
    localparam int ROWS = 18;
    localparam int LEVELS = 6;

    // Every Booth row is biased by 2^16 so that it is never negative, 21845 * 2^16 per product
    localparam logic [WIDTH-1:0] BIAS = WIDTH'(-(64'd2 * 64'd21845 * (64'd1 << 16)));

    logic [15:0]                op_a_re;
    logic [15:0]                op_a_im;
    logic [15:0]                op_b_re;
    logic [15:0]                op_b_im;
    logic                       op_conjugate;
    logic                       compress_valid;
    logic                       add_valid;
    logic [16:0]                b_re_ext;
    logic [16:0]                b_im_ext;
    logic [7:0][16:0]           rows_rr;
    logic [7:0][16:0]           rows_ii;
    logic [7:0][16:0]           rows_ir;
    logic [7:0][16:0]           rows_ri;
    logic [7:0]                 negs_rr;
    logic [7:0]                 negs_ii;
    logic [7:0]                 negs_ir;
    logic [7:0]                 negs_ri;
    logic [ROWS-1:0][WIDTH-1:0] terms_re;
    logic [ROWS-1:0][WIDTH-1:0] terms_im;
    logic [WIDTH-1:0]           tree_sum_re;
    logic [WIDTH-1:0]           tree_carry_re;
    logic [WIDTH-1:0]           tree_sum_im;
    logic [WIDTH-1:0]           tree_carry_im;
    logic [WIDTH-1:0]           sum_re;
    logic [WIDTH-1:0]           carry_re;
    logic [WIDTH-1:0]           sum_im;
    logic [WIDTH-1:0]           carry_im;

    // Select a multiple of a for the Booth digit b[2i+1], b[2i], b[2i-1]
    function automatic logic [16:0] booth_row(input logic [15:0] a, input logic [2:0] bits, input logic negate);
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] row;

        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        magnitude = ({17{one}} & {a[15], a}) | ({17{two}} & {a, 1'b0});
        row = magnitude ^ {17{bits[2] ^ negate}};
        return {~row[16], row[15:0]};
    endfunction

    // Register the operands
    always_ff @(posedge clk) begin
        if (issue) begin
            op_a_re <= a_re;
            op_a_im <= a_im;
            op_b_re <= b_re;
            op_b_im <= b_im;
            op_conjugate <= conjugate;
        end
    end

    always_ff @(posedge clk) begin
        compress_valid <= rst ? 1'b0 : issue;
        add_valid <= rst ? 1'b0 : compress_valid;
    end

    // Form a_re*b_re -/+ a_im*b_im and a_im*b_re +/- a_re*b_im
    assign b_re_ext = {op_b_re, 1'b0};
    assign b_im_ext = {op_b_im, 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_digit
        assign rows_rr[i] = booth_row(op_a_re, b_re_ext[2*i +: 3], 1'b0);
        assign rows_ii[i] = booth_row(op_a_im, b_im_ext[2*i +: 3], ~op_conjugate);
        assign rows_ir[i] = booth_row(op_a_im, b_re_ext[2*i +: 3], 1'b0);
        assign rows_ri[i] = booth_row(op_a_re, b_im_ext[2*i +: 3], op_conjugate);
        assign negs_rr[i] = b_re_ext[2*i+2];
        assign negs_ii[i] = b_im_ext[2*i+2] ^ ~op_conjugate;
        assign negs_ir[i] = b_re_ext[2*i+2];
        assign negs_ri[i] = b_im_ext[2*i+2] ^ op_conjugate;
    end

    // Place the rows, with each negate bit below the next row
    for (genvar i = 0; i < 8; i++) begin : g_place
        if (i == 0) begin : g_first
            assign terms_re[i] = WIDTH'(rows_rr[i]);
            assign terms_re[8+i] = WIDTH'(rows_ii[i]);
            assign terms_im[i] = WIDTH'(rows_ir[i]);
            assign terms_im[8+i] = WIDTH'(rows_ri[i]);
        end else begin : g_next
            assign terms_re[i] = (WIDTH'(rows_rr[i]) << (2 * i)) | (WIDTH'(negs_rr[i-1]) << (2 * i - 2));
            assign terms_re[8+i] = (WIDTH'(rows_ii[i]) << (2 * i)) | (WIDTH'(negs_ii[i-1]) << (2 * i - 2));
            assign terms_im[i] = (WIDTH'(rows_ir[i]) << (2 * i)) | (WIDTH'(negs_ir[i-1]) << (2 * i - 2));
            assign terms_im[8+i] = (WIDTH'(rows_ri[i]) << (2 * i)) | (WIDTH'(negs_ri[i-1]) << (2 * i - 2));
        end
    end

    assign terms_re[16] = WIDTH'({negs_rr[7] & negs_ii[7], negs_rr[7] ^ negs_ii[7]}) << 14;
    assign terms_im[16] = WIDTH'({negs_ir[7] & negs_ri[7], negs_ir[7] ^ negs_ri[7]}) << 14;
    assign terms_re[17] = BIAS;
    assign terms_im[17] = BIAS;

    // Compress eighteen rows to two in six levels of carry-save adders
    function automatic int rows_after(input int levels);
        int count;

        count = ROWS;
        for (int l = 0; l < levels; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [WIDTH-1:0] level_re [LEVELS+1][ROWS];
    logic [WIDTH-1:0] level_im [LEVELS+1][ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_input
        assign level_re[0][r] = terms_re[r];
        assign level_im[0][r] = terms_im[r];
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int COUNT = rows_after(l);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] x_re;
            logic [WIDTH-1:0] y_re;
            logic [WIDTH-1:0] z_re;
            logic [WIDTH-1:0] x_im;
            logic [WIDTH-1:0] y_im;
            logic [WIDTH-1:0] z_im;

            assign x_re = level_re[l][3*g];
            assign y_re = level_re[l][3*g+1];
            assign z_re = level_re[l][3*g+2];
            assign x_im = level_im[l][3*g];
            assign y_im = level_im[l][3*g+1];
            assign z_im = level_im[l][3*g+2];
            assign level_re[l+1][2*g] = x_re ^ y_re ^ z_re;
            assign level_re[l+1][2*g+1] = ((x_re & y_re) | (x_re & z_re) | (y_re & z_re)) << 1;
            assign level_im[l+1][2*g] = x_im ^ y_im ^ z_im;
            assign level_im[l+1][2*g+1] = ((x_im & y_im) | (x_im & z_im) | (y_im & z_im)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
            assign level_re[l+1][r-GROUPS] = level_re[l][r];
            assign level_im[l+1][r-GROUPS] = level_im[l][r];
        end

        for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_spare
            assign level_re[l+1][r] = '0;
            assign level_im[l+1][r] = '0;
        end
    end

    assign tree_sum_re = level_re[LEVELS][0];
    assign tree_carry_re = level_re[LEVELS][1];
    assign tree_sum_im = level_im[LEVELS][0];
    assign tree_carry_im = level_im[LEVELS][1];

    always_ff @(posedge clk) begin
        if (compress_valid) begin
            sum_re <= tree_sum_re;
            carry_re <= tree_carry_re;
            sum_im <= tree_sum_im;
            carry_im <= tree_carry_im;
        end
    end

    // Add the carry-save rows
    always_ff @(posedge clk) begin
        if (add_valid) begin
            p_re <= sum_re + carry_re;
            p_im <= sum_im + carry_im;
        end
    end

endmodule
