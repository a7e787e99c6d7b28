// Core reset synchronizer

module iqp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  // Keep the raw reset on D so that every flop stays scannable
  iqp_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_async),
    .q(released)
  );

  assign rst = !released;

endmodule
