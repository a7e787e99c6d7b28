// Receive pass-through

module iqp_passthrough (
    input  logic         clk,
    input  logic         rst,

    input  logic [511:0] pt_in_data,
    input  logic         pt_in_valid,

    output logic [511:0] pt_out_data,
    output logic         pt_out_valid
);

    // West and east flop columns
    logic [511:0] west_data;
    logic         west_valid;

    always_ff @(posedge clk) begin
        west_data <= pt_in_data;
        pt_out_data <= west_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            west_valid <= 1'b0;
            pt_out_valid <= 1'b0;
        end else begin
            west_valid <= pt_in_valid;
            pt_out_valid <= west_valid;
        end
    end

endmodule
