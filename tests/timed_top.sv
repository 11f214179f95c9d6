`timescale 1ns/1ps

// The shift of the packet inputs is the mean clk_osc arrival at the top's
// clk_osc registers at the corner that the run's delays come from (the
// final stage's insertion table); the timed runs name it.
`ifndef PORT_SHIFT_NS
  `define PORT_SHIFT_NS 2.5
`endif

module ctr_top #(
  parameter real PORT_SHIFT_NS = `PORT_SHIFT_NS
) (
  input  logic        clk_osc,
  input  logic        clk_nav,
  input  logic        tdc_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  input  logic [3:0]  tag_valid,
  input  logic [31:0] tag_time0,
  input  logic [31:0] tag_time1,
  input  logic [31:0] tag_time2,
  input  logic [31:0] tag_time3,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data
);

  logic        in_valid, out_ready;
  logic [31:0] in_data;

  // The packet ports are timed against the mean clk_osc arrival at the port
  // registers, while the benches drive them just after the pin edge. With
  // annotated delays the inputs are moved later by that arrival, or they
  // would change inside the registers' hold window (a fixed 2.5 ns stood
  // here up to R23, whose arrival was 3.06 ns at the slow corner). The
  // outputs are not moved: the benches read them 0.1 ns before the rising
  // pin edge that acts on them, which is later than the interface budget
  // lets them leave (4.2 ns after the mean arrival) and earlier than the
  // next change (the arrival plus the clock-to-output).

  always @(pkt_in_valid) in_valid <= #(PORT_SHIFT_NS) pkt_in_valid;
  always @(pkt_in_data) in_data <= #(PORT_SHIFT_NS) pkt_in_data;
  always @(pkt_out_ready) out_ready <= #(PORT_SHIFT_NS) pkt_out_ready;

  ctr_top_routed routed (
    .clk_osc       (clk_osc),
    .clk_nav       (clk_nav),
    .tdc_clk       (tdc_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tag_valid     (tag_valid),
    .tag_time0     (tag_time0),
    .tag_time1     (tag_time1),
    .tag_time2     (tag_time2),
    .tag_time3     (tag_time3),
    .pkt_in_valid  (in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (out_ready),
    .pkt_out_data  (pkt_out_data)
  );

endmodule
