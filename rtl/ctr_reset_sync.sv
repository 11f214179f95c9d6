module ctr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;
  logic source_n;

  // The reset sources include registers that sit in scan chains, so in test
  // mode the source is held off; otherwise shifting through them would clear
  // this synchronizer's own flops, which are in chains too.
  assign source_n = arst_n | test_mode;

  // asserts asynchronously, releases on the second edge
  ctr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (source_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n = released | test_mode;

endmodule
