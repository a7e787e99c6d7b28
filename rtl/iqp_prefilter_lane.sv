// Pre-filter lane

module iqp_prefilter_lane #(
    parameter int TAPS = 2
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic [TAPS*16-1:0]   taps,
    input  logic                 taps_loaded,

    input  logic [15:0]          own_sample,
    input  logic [TAPS*16-1:0]   mirror_re,
    input  logic [TAPS*16-1:0]   mirror_im,

    output logic [19:0]          result
);

    // Count rows left after some 3:2 levels
    function automatic int rows_after(int rows, int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    // Count 3:2 levels down to two rows
    function automatic int levels_to_two(int rows);
        int count;
        int levels;
        count = rows;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int PRODUCTS = 2 * TAPS;
    localparam int ROWS = 4 * PRODUCTS + 2;
    // The largest sum is 65,536 + 2 TAPS x 16,384 in magnitude, which needs 19 bits only at TAPS = 3.
    localparam int WIDTH = (TAPS == 3) ? 19 : 18;
    localparam int LEVELS = levels_to_two(ROWS);

    // Run every counter level but the last in P3 to keep the P3 register small. The Booth select ahead of them is
    // short, so P3 still closes with a wide margin.
    localparam int EARLY_LEVELS = LEVELS - 1;
    localparam int MIDDLE_ROWS = rows_after(ROWS, EARLY_LEVELS);

    // Every Booth row and the input term are kept as unsigned rows with the sign bit inverted. The offsets that this
    // adds sum to a constant whose low ten bits are zero, so it shares one row with the negation carries.
    localparam logic [WIDTH-1:0] ROW_OFFSET = WIDTH'(-(PRODUCTS * (2 ** 9 + 2 ** 11 + 2 ** 13 + 2 ** 15) + 2 ** 16));

    // Recode a coefficient into radix-4 Booth digits
    function automatic logic [11:0] booth_recode(logic [7:0] value, logic negate);
        logic [8:0] bits;
        logic [3:0] one;
        logic [3:0] two;
        logic [3:0] negative;
        logic       low;
        logic       middle;
        logic       high;
        bits = {value, 1'b0};
        for (int j = 0; j < 4; j++) begin
            low = bits[2*j];
            middle = bits[2*j+1];
            high = bits[2*j+2];
            one[j] = middle ^ low;
            two[j] = (high & ~middle & ~low) | (~high & middle & low);
            negative[j] = negate ? (~high & (middle | low)) : (high & ~(middle & low));
        end
        return {negative, two, one};
    endfunction

    // Reduce rows by one level of 3:2 counters
    function automatic logic [ROWS*WIDTH-1:0] reduce_rows(logic [ROWS*WIDTH-1:0] rows, int count);
        logic [ROWS*WIDTH-1:0] reduced;
        logic [WIDTH-1:0]      a;
        logic [WIDTH-1:0]      b;
        logic [WIDTH-1:0]      c;
        int                    groups;
        groups = count / 3;
        reduced = '0;
        for (int g = 0; g < groups; g++) begin
            a = rows[3*g*WIDTH +: WIDTH];
            b = rows[(3*g+1)*WIDTH +: WIDTH];
            c = rows[(3*g+2)*WIDTH +: WIDTH];
            reduced[2*g*WIDTH +: WIDTH] = a ^ b ^ c;
            reduced[(2*g+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int r = 0; r < count % 3; r++) begin
            reduced[(2*groups+r)*WIDTH +: WIDTH] = rows[(3*groups+r)*WIDTH +: WIDTH];
        end
        return reduced;
    endfunction

    logic [1:0][9:0] saturated;

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic [TAPS*16-1:0]           mirror;
        logic [PRODUCTS*12-1:0]       recoded;
        logic [PRODUCTS*4-1:0]        coef_one;
        logic [PRODUCTS*4-1:0]        coef_two;
        logic [PRODUCTS*4-1:0]        coef_negative;
        logic [8:0]                   carries_next;
        logic [8:0]                   coef_carries;
        logic [ROWS*WIDTH-1:0]        partial_rows;
        logic [MIDDLE_ROWS*WIDTH-1:0] middle_rows;
        logic [WIDTH-1:0]             sum_row;
        logic [WIDTH-1:0]             carry_row;
        logic [WIDTH-1:0]             total;
        logic [WIDTH-8:0]             quotient;
        logic                         tie;
        logic [WIDTH-8:0]             rounded;
        logic                         above;
        logic                         below;

        assign mirror = (c == 0) ? mirror_re : mirror_im;

        // Place the input term and constant rows
        // Add half an output LSB (bit 6) in the free low bits of the input term, so that P5 only truncates and
        // P6 only has to pull exact ties back to even.
        assign partial_rows[WIDTH-1:0] = (WIDTH'({~own_sample[8*c+7], own_sample[8*c +: 7]}) << 9) | WIDTH'(64);
        assign partial_rows[2*WIDTH-1:WIDTH] = ROW_OFFSET | WIDTH'(coef_carries);

        // Product 2t takes the real part of mirror sample t and product 2t+1 its imaginary part. The imaginary
        // component uses wi for the first and -wr for the second, which is wr with every nonzero digit's sign flipped.
        for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
            localparam int TAP = p / 2;
            localparam int TAP_BYTE = (c == 0) ? (p % 2) : (1 - p % 2);
            localparam bit NEGATE = (c == 1) && (p % 2 == 1);

            logic [7:0] sample;
            logic [9:0] extended;
            logic [9:0] doubled;

            // Recode the coefficient
            assign recoded[12*p +: 12] = booth_recode(taps[16*TAP+8*TAP_BYTE +: 8], NEGATE);

            // Load on a tap swap, clear on reset
            // The copies in the two components hold partly equal bits and must stay apart for fanout, so they are
            // marked keep against register merging in synthesis.
            (* keep *)
            always_ff @(posedge clk) begin
                if (taps_loaded || rst) begin
                    coef_one[4*p +: 4] <= rst ? '0 : recoded[12*p +: 4];
                    coef_two[4*p +: 4] <= rst ? '0 : recoded[12*p+4 +: 4];
                    coef_negative[4*p +: 4] <= rst ? '0 : recoded[12*p+8 +: 4];
                end
            end

            // Form the Booth rows (P3)
            assign sample = mirror[16*TAP+8*(p%2) +: 8];
            assign extended = {{2{sample[7]}}, sample};
            assign doubled = {sample[7], sample, 1'b0};

            for (genvar j = 0; j < 4; j++) begin : g_digit
                logic [9:0] selected;

                assign selected = (({10{coef_one[4*p+j]}} & extended) | ({10{coef_two[4*p+j]}} & doubled)) ^ {10{coef_negative[4*p+j]}};
                assign partial_rows[(2+j*PRODUCTS+p)*WIDTH +: WIDTH] = WIDTH'({~selected[9], selected[8:0]}) << (2 * j);
            end
        end

        // Sum the negation carries
        always_comb begin
            carries_next = '0;
            for (int p = 0; p < PRODUCTS; p++) begin
                carries_next = carries_next + 9'({recoded[12*p+11], 1'b0, recoded[12*p+10], 1'b0, recoded[12*p+9], 1'b0, recoded[12*p+8]});
            end
        end

        always_ff @(posedge clk) begin
            if (taps_loaded || rst) begin
                coef_carries <= rst ? '0 : carries_next;
            end
        end

        // Compress all but one level (P3)
        for (genvar level = 0; level <= EARLY_LEVELS; level++) begin : g_early
            localparam int LEVEL_ROWS = rows_after(ROWS, level);

            logic [LEVEL_ROWS*WIDTH-1:0] rows;

            if (level == 0) begin : g_first
                assign rows = partial_rows;
            end else begin : g_next
                localparam int PREVIOUS_ROWS = rows_after(ROWS, level - 1);

                assign rows = (LEVEL_ROWS*WIDTH)'(reduce_rows((ROWS*WIDTH)'(g_early[level-1].rows), PREVIOUS_ROWS));
            end
        end

        always_ff @(posedge clk) begin
            middle_rows <= g_early[EARLY_LEVELS].rows;
        end

        // Compress to two rows (P4)
        for (genvar level = 0; level <= LEVELS - EARLY_LEVELS; level++) begin : g_late
            localparam int LEVEL_ROWS = rows_after(MIDDLE_ROWS, level);

            logic [LEVEL_ROWS*WIDTH-1:0] rows;

            if (level == 0) begin : g_first
                assign rows = middle_rows;
            end else begin : g_next
                localparam int PREVIOUS_ROWS = rows_after(MIDDLE_ROWS, level - 1);

                assign rows = (LEVEL_ROWS*WIDTH)'(reduce_rows((ROWS*WIDTH)'(g_late[level-1].rows), PREVIOUS_ROWS));
            end
        end

        always_ff @(posedge clk) begin
            sum_row <= g_late[LEVELS-EARLY_LEVELS].rows[WIDTH-1:0];
            carry_row <= g_late[LEVELS-EARLY_LEVELS].rows[2*WIDTH-1:WIDTH];
        end

        // Add the two rows (P5)
        assign total = sum_row + carry_row;

        always_ff @(posedge clk) begin
            quotient <= total[WIDTH-1:7];
            tie <= (total[6:0] == 7'd0);
        end

        // Round to even and saturate (P6)
        // The sum already holds half an LSB, so an exact tie has rounded up and clearing bit 0 gives the even neighbour.
        assign rounded = {quotient[WIDTH-8:1], quotient[0] & ~tie};
        assign above = ~rounded[WIDTH-8] & (|rounded[WIDTH-9:9]);
        assign below = rounded[WIDTH-8] & ~(&rounded[WIDTH-9:9]);
        assign saturated[c] = above ? 10'h1ff : (below ? 10'h200 : rounded[9:0]);
    end

    always_ff @(posedge clk) begin
        result <= saturated;
    end

endmodule
