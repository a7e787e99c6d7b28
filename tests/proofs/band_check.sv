// Band level check rewrite

module band_check (
    input  logic [39:0] power,
    input  logic [39:0] gain_re,
    input  logic [39:0] gain_im,
    output logic        same
);

    logic        power_ok;
    logic [39:0] abs_re;
    logic [39:0] abs_im;
    logic [39:0] larger;
    logic        ratio_ok;
    logic [34:0] limit;
    logic        re_ok;
    logic        im_ok;
    logic        compare_ok;

    // Compare the larger magnitude, times 32, with the power
    assign power_ok = $signed(power) >= 40'sd16384;
    assign abs_re = gain_re[39] ? -gain_re : gain_re;
    assign abs_im = gain_im[39] ? -gain_im : gain_im;
    assign larger = (abs_re > abs_im) ? abs_re : abs_im;
    assign ratio_ok = power_ok & ({larger, 5'b0} >= {5'b0, power});

    // Compare each part with the registered limit, as iqp_adapt_update does
    assign limit = 35'((power - 40'd1) >> 5);
    assign re_ok = ($signed(gain_re) > $signed({5'b0, limit})) | ($signed(~gain_re) >= $signed({5'b0, limit}));
    assign im_ok = ($signed(gain_im) > $signed({5'b0, limit})) | ($signed(~gain_im) >= $signed({5'b0, limit}));
    assign compare_ok = power_ok & (re_ok | im_ok);

    assign same = ratio_ok == compare_ok;

endmodule
