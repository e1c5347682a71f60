module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
