module ctr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // asserts asynchronously, releases on the second edge
  ctr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n = released | test_mode;

endmodule
