// Normalized tap update

module iqp_adapt_update #(
    parameter int TAPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [2:0]  step,
    output logic [2:0]  read_band,
    output logic [2:0]  read_entry,
    input  logic [39:0] read_re,
    input  logic [39:0] read_im,
    output logic        tap_read,
    output logic [4:0]  tap_raddr,
    input  logic [29:0] tap_rdata,
    output logic        tap_we,
    output logic [4:0]  tap_waddr,
    output logic [29:0] tap_wdata,
    output logic [7:0]  low_signal,
    output logic        done
);

    // Schedule of one band in clocks after its start, when its powers are read. Tap t starts at TAP_START + 2t.
    localparam int READ_GAIN = 1;
    localparam int POWER_IN = 1;
    localparam int GAIN_IN = 2;
    localparam int POWER_OUT = 2;
    localparam int GAIN_OUT = 3;
    localparam int SQUARE = 4;
    localparam int SQUARE_NORM = 7;
    localparam int PRODUCT = 9;
    localparam int PRODUCT_NORM = 12;
    localparam int TAP_START = 12;
    localparam int TAP_SPACING = 2;
    localparam int LAST = TAP_START + TAP_SPACING * (TAPS - 1) + 16;

    // A band may start once the previous band has issued its last normalization
    localparam int PERIOD = 24 + 2 * TAPS;

    logic              running;
    logic [2:0]        band;
    logic [5:0]        pace;
    logic              band_start;
    logic [LAST:1]     history;
    logic [LAST:0]     at;

    logic [TAPS-1:0]   read_c;
    logic [TAPS-1:0]   read_b;
    logic [TAPS-1:0]   norm_c;
    logic [TAPS-1:0]   norm_b;
    logic [TAPS-1:0]   out_c;
    logic [TAPS-1:0]   out_b;
    logic [TAPS-1:0]   mul_a;
    logic [TAPS-1:0]   mul_g;
    logic [TAPS-1:0]   exponent;
    logic [TAPS-1:0]   hold_a;
    logic [TAPS-1:0]   align;
    logic [TAPS-1:0]   subtract;
    logic [TAPS-1:0]   norm_n;
    logic [TAPS-1:0]   out_n;
    logic [TAPS-1:0]   mul_u;
    logic [TAPS-1:0]   norm_u;
    logic [TAPS-1:0]   out_u;
    logic [TAPS-1:0]   divide;

    logic              norm_issue;
    logic              norm_joint;
    logic [39:0]       norm_in_re;
    logic [39:0]       norm_in_im;
    logic [15:0]       norm_re;
    logic [15:0]       norm_im;
    logic [4:0]        norm_shift_re;
    logic [4:0]        norm_shift_im;

    logic              mul_issue;
    logic              mul_conjugate;
    logic [15:0]       mul_a_re;
    logic [15:0]       mul_a_im;
    logic [15:0]       mul_b_re;
    logic [15:0]       mul_b_im;
    logic [33:0]       mul_re;
    logic [33:0]       mul_im;

    logic [34:0]       gain_limit;
    logic              power_own_ok;
    logic              power_mirror_ok;
    logic              gain_re_ok;
    logic              gain_im_ok;
    logic              band_ok;

    logic [15:0]       p;
    logic [15:0]       pm;
    logic [7:0]        ep;
    logic [7:0]        epm;
    logic [15:0]       dr;
    logic [15:0]       di;
    logic [7:0]        ed;
    logic [15:0]       v;
    logic [7:0]        ev;
    logic [15:0]       w;
    logic [7:0]        ew;
    logic [15:0]       cr;
    logic [15:0]       ci;
    logic [7:0]        ec;
    logic [15:0]       br;
    logic [15:0]       bi;
    logic [7:0]        eb;
    logic [33:0]       ar;
    logic [33:0]       ai;
    logic [15:0]       nr;
    logic [15:0]       ni;
    logic [15:0]       ur;
    logic [15:0]       ui;
    logic [7:0]        eu;

    logic [2:0]        tap_band [TAPS];
    logic              tap_ok [TAPS];
    logic [5:0]        tap_shift [TAPS];
    logic              tap_shift_g [TAPS];
    logic [7:0]        tap_e [TAPS];
    logic [7:0]        tap_en [TAPS];

    logic [5:0]        shift_amount;
    logic              shift_g;
    logic [7:0]        en;
    logic [33:0]       smaller_re;
    logic [33:0]       smaller_im;
    logic [33:0]       aligned_re;
    logic [33:0]       aligned_im;
    logic [33:0]       term_a_re;
    logic [33:0]       term_a_im;
    logic [33:0]       term_g_re;
    logic [33:0]       term_g_im;
    logic [33:0]       diff_re;
    logic [33:0]       diff_im;

    logic [17:0]       quotient_re [TAPS];
    logic [17:0]       quotient_im [TAPS];
    logic [TAPS-1:0]   div_busy;
    logic [TAPS-1:0]   div_done;
    logic signed [9:0] slot_scale [TAPS];
    logic [4:0]        slot_addr [TAPS];
    logic              slot_ok [TAPS];
    logic              slot_neg_re [TAPS];
    logic              slot_neg_im [TAPS];

    logic              finish;
    logic [17:0]       finish_re;
    logic [17:0]       finish_im;
    logic signed [9:0] finish_scale;
    logic [4:0]        finish_addr;
    logic              finish_ok;
    logic              finish_neg_re;
    logic              finish_neg_im;
    logic              round_valid;
    logic [4:0]        round_addr;
    logic              round_ok;
    logic              round_neg_re;
    logic              round_neg_im;
    logic [17:0]       round_re;
    logic [17:0]       round_im;
    logic [29:0]       round_shadow;
    logic              active;
    logic              active_q;

    // Pace the bands
    always_ff @(posedge clk) begin
        if (start || running || rst) begin
            running <= rst ? 1'b0 : start | ~(band == 3'd7 && pace == 6'(PERIOD - 1));
            pace <= (rst || start || pace == 6'(PERIOD - 1)) ? '0 : pace + 6'd1;
            band <= (rst || start) ? '0 : band + 3'(pace == 6'(PERIOD - 1));
        end
    end

    assign band_start = running && pace == '0;

    always_ff @(posedge clk) begin
        history <= rst ? '0 : {history[LAST-1:1], band_start};
    end

    assign at = {history, band_start};

    // Time the steps of each tap
    for (genvar t = 0; t < TAPS; t++) begin : g_steps
        localparam int B = TAP_START + TAP_SPACING * t;

        assign read_c[t] = at[B];
        assign read_b[t] = at[B+1];
        assign norm_c[t] = at[B+1];
        assign norm_b[t] = at[B+2];
        assign out_c[t] = at[B+2];
        assign out_b[t] = at[B+3];
        assign mul_a[t] = at[B+3];
        assign mul_g[t] = at[B+4];
        assign exponent[t] = at[B+4];
        assign hold_a[t] = at[B+6];
        assign align[t] = at[B+7];
        assign subtract[t] = at[B+8];
        assign norm_n[t] = at[B+9];
        assign out_n[t] = at[B+10];
        assign mul_u[t] = at[B+11];
        assign norm_u[t] = at[B+14];
        assign out_u[t] = at[B+15];
        assign divide[t] = at[B+16];
    end

    // Select the sums
    assign read_band = band;

    always_comb begin
        read_entry = 3'd0;
        if (at[READ_GAIN]) begin
            read_entry = 3'd1;
        end
        for (int t = 0; t < TAPS; t++) begin
            if (read_c[t]) begin
                read_entry = 3'(2 + t);
            end
            if (read_b[t]) begin
                read_entry = 3'(2 + TAPS + t);
            end
        end
    end

    // Check the signal level of the band
    // The band passes when both powers reach 16384 and the larger gain magnitude, times 32, reaches the own power P.
    // For P >= 1, 32 * |g| >= P holds exactly when |g| > L with L = floor((P - 1) / 32), and |g| > L holds when
    // g > L or ~g >= L (~g = -g - 1). L is registered with the power, so the gain step only compares, with no
    // negation and no maximum in its path. Where P < 1 the power check already fails.
    assign gain_re_ok = ($signed(read_re) > $signed({5'b0, gain_limit})) | ($signed(~read_re) >= $signed({5'b0, gain_limit}));
    assign gain_im_ok = ($signed(read_im) > $signed({5'b0, gain_limit})) | ($signed(~read_im) >= $signed({5'b0, gain_limit}));

    always_ff @(posedge clk) begin
        if (at[POWER_IN]) begin
            gain_limit <= 35'((read_re - 40'd1) >> 5);
            power_own_ok <= $signed(read_re) >= 40'sd16384;
            power_mirror_ok <= $signed(read_im) >= 40'sd16384;
        end
        if (at[GAIN_IN]) begin
            band_ok <= power_own_ok & power_mirror_ok & (gain_re_ok | gain_im_ok);
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if ((at[GAIN_OUT] && band == 3'(k)) || rst) begin
                low_signal[k] <= rst ? 1'b0 : ~band_ok;
            end
        end
    end

    // Normalize
    always_comb begin
        norm_issue = at[POWER_IN] | at[GAIN_IN] | at[SQUARE_NORM] | at[PRODUCT_NORM] | (|norm_c) | (|norm_b) | (|norm_n) | (|norm_u);
        norm_joint = ~at[POWER_IN];
        if (|norm_n) begin
            norm_in_re = 40'($signed(diff_re));
            norm_in_im = 40'($signed(diff_im));
        end else if (at[SQUARE_NORM] || at[PRODUCT_NORM] || (|norm_u)) begin
            norm_in_re = 40'($signed(mul_re));
            norm_in_im = 40'($signed(mul_im));
        end else begin
            norm_in_re = read_re;
            norm_in_im = read_im;
        end
    end

    iqp_adapt_norm u_norm (
        .clk      (clk),
        .issue    (norm_issue),
        .joint    (norm_joint),
        .in_re    (norm_in_re),
        .in_im    (norm_in_im),
        .out_re   (norm_re),
        .out_im   (norm_im),
        .shift_re (norm_shift_re),
        .shift_im (norm_shift_im)
    );

    // Multiply
    always_comb begin
        mul_issue = at[SQUARE] | at[PRODUCT] | (|mul_a) | (|mul_g) | (|mul_u);
        mul_conjugate = at[SQUARE] | (|mul_u);
        mul_a_re = dr;
        mul_a_im = di;
        mul_b_re = dr;
        mul_b_im = di;
        if (at[PRODUCT]) begin
            mul_a_re = v;
            mul_a_im = '0;
            mul_b_re = pm;
            mul_b_im = '0;
        end
        if (|mul_a) begin
            mul_a_re = cr;
            mul_a_im = ci;
            mul_b_re = p;
            mul_b_im = '0;
        end
        if (|mul_g) begin
            mul_b_re = br;
            mul_b_im = bi;
        end
        if (|mul_u) begin
            mul_a_re = nr;
            mul_a_im = ni;
        end
    end

    iqp_adapt_cmul u_cmul (
        .clk       (clk),
        .rst       (rst),
        .issue     (mul_issue),
        .conjugate (mul_conjugate),
        .a_re      (mul_a_re),
        .a_im      (mul_a_im),
        .b_re      (mul_b_re),
        .b_im      (mul_b_im),
        .p_re      (mul_re),
        .p_im      (mul_im)
    );

    // Keep the band mantissas and exponents
    always_ff @(posedge clk) begin
        if (at[POWER_OUT]) begin
            p <= norm_re;
            pm <= norm_im;
            ep <= 8'(norm_shift_re);
            epm <= 8'(norm_shift_im);
        end
        if (at[GAIN_OUT]) begin
            dr <= norm_re;
            di <= norm_im;
            ed <= 8'(norm_shift_re);
        end
        if (at[SQUARE_NORM + 1]) begin
            v <= norm_re;
            ev <= 8'(norm_shift_re) + (ed << 1);
        end
        if (at[PRODUCT_NORM + 1]) begin
            w <= norm_re;
            ew <= 8'(norm_shift_re) + ev + epm;
        end
    end

    // Keep the tap mantissas and exponents
    always_ff @(posedge clk) begin
        if (|out_c) begin
            cr <= norm_re;
            ci <= norm_im;
            ec <= 8'(norm_shift_re);
        end
        if (|out_b) begin
            br <= norm_re;
            bi <= norm_im;
            eb <= 8'(norm_shift_re);
        end
        if (|hold_a) begin
            ar <= mul_re;
            ai <= mul_im;
        end
        if (|out_n) begin
            nr <= norm_re;
            ni <= norm_im;
        end
        if (|out_u) begin
            ur <= norm_re;
            ui <= norm_im;
        end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
        logic [7:0] ea;
        logic [7:0] eg;

        assign ea = ec + ep;
        assign eg = eb + ed;

        always_ff @(posedge clk) begin
            if (read_c[t]) begin
                tap_band[t] <= band;
                tap_ok[t] <= band_ok;
            end
            if (exponent[t]) begin
                tap_shift_g[t] <= ea >= eg;
                tap_shift[t] <= 6'((ea >= eg) ? ea - eg : eg - ea);
                tap_e[t] <= (ea >= eg) ? ea : eg;
            end
            if (out_n[t]) begin
                tap_en[t] <= 8'(norm_shift_re) + tap_e[t];
            end
        end
    end

    always_comb begin
        shift_amount = '0;
        shift_g = 1'b0;
        en = '0;
        for (int t = 0; t < TAPS; t++) begin
            if (align[t]) begin
                shift_amount = tap_shift[t];
                shift_g = tap_shift_g[t];
            end
            if (out_u[t]) begin
                en = tap_en[t];
            end
        end
    end

    // Align to the larger exponent and subtract
    assign smaller_re = shift_g ? mul_re : ar;
    assign smaller_im = shift_g ? mul_im : ai;
    assign aligned_re = 34'($signed(smaller_re) >>> shift_amount);
    assign aligned_im = 34'($signed(smaller_im) >>> shift_amount);

    always_ff @(posedge clk) begin
        if (|align) begin
            term_a_re <= shift_g ? ar : aligned_re;
            term_a_im <= shift_g ? ai : aligned_im;
            term_g_re <= shift_g ? aligned_re : mul_re;
            term_g_im <= shift_g ? aligned_im : mul_im;
        end
        if (|subtract) begin
            diff_re <= term_a_re - term_g_re;
            diff_im <= term_a_im - term_g_im;
        end
        if (|out_u) begin
            eu <= 8'(norm_shift_re) + en + ed;
        end
    end

    // Divide, one pair per tap
    for (genvar t = 0; t < TAPS; t++) begin : g_divider
        iqp_adapt_div u_div (
            .clk   (clk),
            .rst   (rst),
            .start (divide[t]),
            .x_re  (ur),
            .x_im  (ui),
            .w     (w),
            .q_re  (quotient_re[t]),
            .q_im  (quotient_im[t]),
            .busy  (div_busy[t]),
            .done  (div_done[t])
        );

        always_ff @(posedge clk) begin
            if (divide[t]) begin
                slot_scale[t] <= $signed({2'b0, eu}) - $signed({2'b0, ew}) - $signed({7'b0, step});
                slot_addr[t] <= {tap_band[t], 2'(t)};
                slot_ok[t] <= tap_ok[t];
                slot_neg_re[t] <= ur[15];
                slot_neg_im[t] <= ui[15];
            end
        end
    end

    // Pick the finished divider
    always_comb begin
        finish = |div_done;
        finish_re = '0;
        finish_im = '0;
        finish_scale = '0;
        finish_addr = '0;
        finish_ok = 1'b0;
        finish_neg_re = 1'b0;
        finish_neg_im = 1'b0;
        for (int t = 0; t < TAPS; t++) begin
            if (div_done[t]) begin
                finish_re = quotient_re[t];
                finish_im = quotient_im[t];
                finish_scale = slot_scale[t];
                finish_addr = slot_addr[t];
                finish_ok = slot_ok[t];
                finish_neg_re = slot_neg_re[t];
                finish_neg_im = slot_neg_im[t];
            end
        end
    end

    // Scale by 2^(eu - ew - STEP), rounding half to even, capped at 2^15 for left shifts
    function automatic logic [17:0] scale(input logic [17:0] r, input logic signed [9:0] s);
        logic [33:0] left;
        logic [37:0] right;
        logic [4:0]  amount;
        logic [17:0] kept;
        logic        round_up;

        left = 34'(r) << s[3:0];
        amount = (s < -10'sd19) ? 5'd19 : 5'(-s);
        right = {r, 20'b0} >> amount;
        kept = right[37:20];
        round_up = right[19] & ((|right[18:0]) | kept[0]);
        if (s >= 0) begin
            if (r == '0) begin
                scale = '0;
            end else if (s >= 10'sd16 || (|left[33:15])) begin
                scale = 18'd32768;
            end else begin
                scale = 18'(left[14:0]);
            end
        end else begin
            scale = kept + 18'(round_up);
        end
    endfunction

    assign tap_read = finish;
    assign tap_raddr = finish_addr;

    always_ff @(posedge clk) begin
        round_valid <= rst ? 1'b0 : finish;
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            round_addr <= finish_addr;
            round_ok <= finish_ok;
            round_neg_re <= finish_neg_re;
            round_neg_im <= finish_neg_im;
            round_re <= scale(finish_re, finish_scale);
            round_im <= scale(finish_im, finish_scale);
            round_shadow <= tap_rdata;
        end
    end

    // Subtract from the shadow tap and saturate
    function automatic logic [14:0] apply(input logic [14:0] shadow, input logic [17:0] magnitude, input logic negative);
        logic signed [19:0] delta;
        logic signed [19:0] next;

        delta = negative ? -$signed({2'b0, magnitude}) : $signed({2'b0, magnitude});
        next = $signed(20'($signed(shadow))) - delta;
        if (next > 20'sd16383) begin
            apply = 15'd16383;
        end else if (next < -20'sd16384) begin
            apply = 15'h4000;
        end else begin
            apply = next[14:0];
        end
    endfunction

    assign tap_we = round_valid & round_ok;
    assign tap_waddr = round_addr;
    assign tap_wdata = {apply(round_shadow[29:15], round_im, round_neg_im), apply(round_shadow[14:0], round_re, round_neg_re)};

    // Report the end of the last write
    assign active = running | (|history) | (|div_busy) | (|div_done) | round_valid;

    always_ff @(posedge clk) begin
        active_q <= rst ? 1'b0 : active;
    end

    assign done = active_q & ~active;

endmodule
