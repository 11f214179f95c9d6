module ctr_top (
  input  logic        clk_osc,
  input  logic        clk_nav,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        tdc_clk,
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

endmodule
