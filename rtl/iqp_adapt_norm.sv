// Leading-bit normalizer for a complex pair

module iqp_adapt_norm (
    input  logic        clk,
    input  logic        issue,
    input  logic        joint,
    input  logic [39:0] in_re,
    input  logic [39:0] in_im,
    output logic [15:0] out_re,
    output logic [15:0] out_im,
    output logic [4:0]  shift_re,
    output logic [4:0]  shift_im
);

    logic [39:0] held_re;
    logic [39:0] held_im;
    logic [23:0] magnitude_re;
    logic [23:0] magnitude_im;
    logic [23:0] field_re;
    logic [23:0] field_im;
    logic [4:0]  next_re;
    logic [4:0]  next_im;

    // Mark bits 38 to 15 that differ from the sign
    assign magnitude_re = in_re[38:15] ^ {24{in_re[39]}};
    assign magnitude_im = in_im[38:15] ^ {24{in_im[39]}};
    assign field_re = joint ? (magnitude_re | magnitude_im) : magnitude_re;
    assign field_im = joint ? (magnitude_re | magnitude_im) : magnitude_im;

    // Find the shift that leaves 15 magnitude bits
    always_comb begin
        next_re = '0;
        next_im = '0;
        for (int i = 0; i < 24; i++) begin
            if (field_re[i]) begin
                next_re = 5'(i + 1);
            end
            if (field_im[i]) begin
                next_im = 5'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            held_re <= in_re;
            held_im <= in_im;
            shift_re <= next_re;
            shift_im <= next_im;
        end
    end

    // Shift right, keeping the sign
    assign out_re = 16'($signed(held_re) >>> shift_re);
    assign out_im = 16'($signed(held_im) >>> shift_im);

endmodule
