// Quotient pair |x| * 2^16 / w, one bit per clock

module iqp_adapt_div (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [15:0] x_re,
    input  logic [15:0] x_im,
    input  logic [15:0] w,
    output logic [17:0] q_re,
    output logic [17:0] q_im,
    output logic        busy,
    output logic        done
);

    localparam int BITS = 18;

    logic [15:0] divisor;
    logic [15:0] rest_re;
    logic [15:0] rest_im;
    logic [1:0]  next_re;
    logic [1:0]  next_im;
    logic [4:0]  count;
    logic [16:0] trial_re;
    logic [16:0] trial_im;
    logic [16:0] diff_re;
    logic [16:0] diff_im;
    logic        less_re;
    logic        less_im;
    logic [16:0] magnitude_re;
    logic [16:0] magnitude_im;

    assign magnitude_re = x_re[15] ? 17'(-$signed(x_re)) : 17'(x_re);
    assign magnitude_im = x_im[15] ? 17'(-$signed(x_im)) : 17'(x_im);

    // Shift in the next dividend bit and try the subtraction
    assign trial_re = {rest_re, next_re[1]};
    assign trial_im = {rest_im, next_im[1]};
    assign {less_re, diff_re} = {1'b0, trial_re} - {2'b0, divisor};
    assign {less_im, diff_im} = {1'b0, trial_im} - {2'b0, divisor};

    always_ff @(posedge clk) begin
        if (start) begin
            divisor <= w;
            rest_re <= 16'(magnitude_re >> 2);
            rest_im <= 16'(magnitude_im >> 2);
            next_re <= magnitude_re[1:0];
            next_im <= magnitude_im[1:0];
        end else if (busy) begin
            rest_re <= less_re ? trial_re[15:0] : diff_re[15:0];
            rest_im <= less_im ? trial_im[15:0] : diff_im[15:0];
            next_re <= {next_re[0], 1'b0};
            next_im <= {next_im[0], 1'b0};
            q_re <= {q_re[16:0], ~less_re};
            q_im <= {q_im[16:0], ~less_im};
        end
    end

    // Count the iterations
    always_ff @(posedge clk) begin
        if (start || busy || rst) begin
            count <= rst ? '0 : (start ? 5'(BITS) : count - 5'd1);
        end
        done <= rst ? 1'b0 : busy & (count == 5'd1);
    end

    assign busy = count != '0;

endmodule
