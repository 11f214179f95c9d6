`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 21
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam int  MAX_CYCLES = 8192;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file, response_file;
  int                cycles, response;

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL +stimulus, +response or +cycles missing");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN FAIL cannot write %s", response_file);
      $finish;
    end

    // one word a cycle, scan_out taken before the rising edge
    #(PERIOD_NS);
    for (int k = 0; k < cycles; k++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[k];
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $display("SCAN DONE %0d cycles at %0.1f ns", cycles, PERIOD_NS);
    $finish;
  end

endmodule

module scan_shift_quad_tb;

  logic       scan_clk;
  logic [3:0] scan_in, scan_out;

  scan_shifter #(.CHAINS(4)) shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // the top forces the partition's resets inactive and puts scan_clk on both trees
  ctr_quad dut (
    .core_clk        (scan_clk),
    .tdc_clk         (scan_clk),
    .core_rst_n      (1'b1),
    .core_por_n      (1'b1),
    .tdc_rst_n       (1'b1),
    .tdc_por_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tag_valid       (1'b0),
    .tag_time        (32'd0),
    .tag_hold        (1'b0),
    .fifo_clear_tdc  (1'b0),
    .fifo_clear_core (1'b0),
    .epoch_toggle    (1'b0),
    .epoch_time      (32'd0),
    .epoch_phase     (32'd0),
    .epoch_rate      (24'd0),
    .epoch_flags     (2'd0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (10'd0),
    .cfg_wdata       (32'd0),
    .rd_valid        (),
    .rd_data         (),
    .dump_read       (1'b0),
    .dump_addr       (10'd0),
    .dump_data       (),
    .stat_flags      (),
    .stat_tag_time   ()
  );

endmodule

module scan_shift_top_tb;

  logic        scan_clk;
  logic [20:0] scan_in, scan_out;

  scan_shifter #(.CHAINS(21)) shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional clocks stay low, the test clock muxes pass scan_clk
  ctr_top dut (
    .clk_osc       (1'b0),
    .clk_nav       (1'b0),
    .tdc_clk       (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tag_valid     (4'd0),
    .tag_time0     (32'd0),
    .tag_time1     (32'd0),
    .tag_time2     (32'd0),
    .tag_time3     (32'd0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (),
    .pkt_in_data   (32'd0),
    .pkt_out_valid (),
    .pkt_out_ready (1'b1),
    .pkt_out_data  ()
  );

endmodule
