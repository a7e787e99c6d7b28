// Correlation accumulator for a0*b0 +/- a1*b1

module iqp_adapt_mac #(
    parameter int A_WIDTH  = 9,
    parameter bit SUBTRACT = 1'b0
) (
    input  logic               clk,
    input  logic               load,
    input  logic               accumulate,
    input  logic               first,
    input  logic               carry_valid,
    input  logic [A_WIDTH-1:0] a0,
    input  logic [11:0]        b0,
    input  logic [A_WIDTH-1:0] a1,
    input  logic [11:0]        b1,
    output logic [39:0]        total
);

    localparam int LOW = 18;
    localparam int BLOCKS = 766;

    // Every Booth row is biased by 2^A_WIDTH so that it is never negative, 85 * 2^A_WIDTH per product.
    // The low word starts at minus the bias of all blocks, so the total needs no correction.
    localparam longint BIAS = 2 * 85 * (longint'(1) << A_WIDTH);
    localparam logic [39:0] START = 40'(-(BLOCKS * BIAS));

    logic [3:0]          negs0;
    logic [3:0]          negs1;
    logic [8:0][LOW-1:0] terms;
    logic [LOW-1:0]      level1 [6];
    logic [LOW-1:0]      level2 [4];
    logic [LOW-1:0]      level3 [3];
    logic [LOW-1:0]      tree_sum;
    logic [LOW-1:0]      tree_carry;
    logic [LOW-1:0]      product_sum;
    logic [LOW-1:0]      product_carry;
    logic [LOW-1:0]      low;
    logic [LOW:0]        low_in;
    logic [LOW:0]        add_sum;
    logic [LOW:0]        add_carry;
    logic [LOW:0]        low_next;
    logic                overflow;
    logic [39-LOW:0]     high;

    // Select a multiple of a for one Booth digit {neg, two, one}
    function automatic logic [A_WIDTH:0] booth_row(input logic [A_WIDTH-1:0] a, input logic [2:0] digit, input logic negate);
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] row;

        magnitude = ({(A_WIDTH + 1){digit[0]}} & {a[A_WIDTH-1], a}) | ({(A_WIDTH + 1){digit[1]}} & {a, 1'b0});
        row = magnitude ^ {(A_WIDTH + 1){digit[2] ^ negate}};
        return {~row[A_WIDTH], row[A_WIDTH-1:0]};
    endfunction

    // Add three rows into sum and carry
    function automatic logic [2*LOW-1:0] csa(input logic [LOW-1:0] x, input logic [LOW-1:0] y, input logic [LOW-1:0] z);
        logic [LOW-1:0] carry;

        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, x ^ y ^ z};
    endfunction

    // Place the rows, with each negate bit below the next row
    for (genvar i = 0; i < 4; i++) begin : g_digit
        assign negs0[i] = b0[3*i+2];
        assign negs1[i] = b1[3*i+2] ^ SUBTRACT;

        if (i == 0) begin : g_first
            assign terms[i] = LOW'(booth_row(a0, b0[3*i +: 3], 1'b0));
            assign terms[4+i] = LOW'(booth_row(a1, b1[3*i +: 3], SUBTRACT));
        end else begin : g_next
            assign terms[i] = (LOW'(booth_row(a0, b0[3*i +: 3], 1'b0)) << (2 * i)) | (LOW'(negs0[i-1]) << (2 * i - 2));
            assign terms[4+i] = (LOW'(booth_row(a1, b1[3*i +: 3], SUBTRACT)) << (2 * i)) | (LOW'(negs1[i-1]) << (2 * i - 2));
        end
    end

    assign terms[8] = LOW'({negs0[3] & negs1[3], negs0[3] ^ negs1[3]}) << 6;

    // Compress nine rows to two, which is exact because every row is positive and the total stays below 2^18
    assign {level1[1], level1[0]} = csa(terms[0], terms[1], terms[2]);
    assign {level1[3], level1[2]} = csa(terms[3], terms[4], terms[5]);
    assign {level1[5], level1[4]} = csa(terms[6], terms[7], terms[8]);
    assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
    assign {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign {tree_carry, tree_sum} = csa(level3[0], level3[1], level3[2]);

    always_ff @(posedge clk) begin
        if (load) begin
            product_sum <= tree_sum;
            product_carry <= tree_carry;
        end
    end

    // Add into the low word
    assign low_in = {1'b0, first ? START[LOW-1:0] : low};
    assign add_sum = low_in ^ {1'b0, product_sum} ^ {1'b0, product_carry};
    assign add_carry = ((low_in & {1'b0, product_sum}) | (low_in & {1'b0, product_carry}) | ({1'b0, product_sum} & {1'b0, product_carry})) << 1;
    assign low_next = add_sum + add_carry;

    always_ff @(posedge clk) begin
        if (accumulate) begin
            low <= low_next[LOW-1:0];
            overflow <= low_next[LOW];
        end
    end

    // Carry into the high word one clock later
    always_ff @(posedge clk) begin
        if (first) begin
            high <= START[39:LOW];
        end else if (carry_valid) begin
            high <= high + (40 - LOW)'(overflow);
        end
    end

    assign total = {high, low};

endmodule
