module ctr_quad #(
  parameter int LAG_COUNT = 24
) (
  input  logic        core_clk,
  input  logic        tdc_clk,

  input  logic        core_rst_n,
  input  logic        core_por_n,
  input  logic        tdc_rst_n,
  input  logic        tdc_por_n,
  input  logic        tag_hold,
  input  logic        fifo_clear_tdc,
  input  logic        fifo_clear_core,

  input  logic        tag_valid,
  input  logic [31:0] tag_time,

  input  logic        epoch_toggle,
  input  logic [31:0] epoch_time,
  input  logic [31:0] epoch_phase,
  input  logic [23:0] epoch_rate,
  input  logic [1:0]  epoch_flags,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        dump_read,
  input  logic [9:0]  dump_addr,
  output logic [31:0] dump_data,

  output logic [31:0] stat_tag_time,
  output logic [7:0]  stat_flags,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
