module ctr_nav_clock_leg (
  input  logic clk,
  input  logic enable,
  input  logic clear_n,
  output logic gated_clk
);

  logic open_gate;

  // a latch and not a falling-edge register, so that the handshake reset
  // closes the gate at once while clk is stopped low
  sg13g2_dllrq_1 u_enable_latch (
    .D       (enable),
    .GATE_N  (clk),
    .RESET_B (clear_n),
    .Q       (open_gate)
  );

  sg13g2_and2_1 u_gate (
    .A (open_gate),
    .B (clk),
    .X (gated_clk)
  );

endmodule
