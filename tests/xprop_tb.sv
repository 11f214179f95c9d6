`timescale 1ns/1ps

module xprop_tb;

  localparam real OSC_NS = 8.333;
  localparam real NAV_NS = 9.775;
  localparam real TDC_NS = 10.0;
  localparam real SCAN_NS = 40.0;
  localparam real RESET_NS = 100.0;
  localparam int  SEQUENCE_CYCLES = 64 + 1536;
  localparam int  LATE_CYCLES = 8;
  localparam int  WATCH_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h5E1C_0001;

  logic        clk_osc, clk_nav, tdc_clk, scan_clk, rst_n;
  logic [20:0] scan_out;
  logic        pkt_in_valid, pkt_in_ready;
  logic [31:0] pkt_in_data;
  logic        pkt_out_valid;
  logic [31:0] pkt_out_data;

  ctr_top dut (
    .clk_osc       (clk_osc),
    .clk_nav       (clk_nav),
    .tdc_clk       (tdc_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out),
    .tag_valid     (4'd0),
    .tag_time0     (32'd0),
    .tag_time1     (32'd0),
    .tag_time2     (32'd0),
    .tag_time3     (32'd0),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .pkt_out_data  (pkt_out_data)
  );

  // clocks, all running from time 0
  initial begin
    clk_osc = 1'b0;
    clk_nav = 1'b0;
    tdc_clk = 1'b0;
    scan_clk = 1'b0;
    fork
      forever #(OSC_NS / 2.0) clk_osc = ~clk_osc;
      begin
        #1.3;
        forever #(NAV_NS / 2.0) clk_nav = ~clk_nav;
      end
      begin
        #2.7;
        forever #(TDC_NS / 2.0) tdc_clk = ~tdc_clk;
      end
      forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // unknown outputs, counted on the falling clk_osc edge
  bit     watching;
  int     watched_cycles, data_words, read_data_words;
  int     unknown_ready, unknown_valid, unknown_data;
  int     unknown_scan [21];
  logic [31:0] received [4];

  always @(negedge clk_osc) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown(pkt_in_ready)) unknown_ready++;
      if ($isunknown(pkt_out_valid)) unknown_valid++;
      for (int c = 0; c < 21; c++)
        if ($isunknown(scan_out[c])) unknown_scan[c]++;
      if (pkt_out_valid === 1'b1) begin
        if ($isunknown(pkt_out_data)) unknown_data++;
        if (data_words < 4) received[data_words] = pkt_out_data;
        data_words++;
      end
    end
  end

  task automatic send_word(input logic [31:0] word);
    int waited;
    @(posedge clk_osc);
    #0.2;
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_osc);
      waited++;
    end while (pkt_in_ready !== 1'b1 && waited < 64);
    @(posedge clk_osc);
    #0.2;
    pkt_in_valid = 1'b0;
  endtask

  function automatic string verdict(input bit good);
    return good ? "PASS" : "FAIL";
  endfunction

  initial begin
    int  cycles, unknown_before;
    bit  ready;
    rst_n = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    watching = 1'b0;

    // rst_n for its minimum length, then the reset sequence
    #(RESET_NS);
    rst_n = 1'b1;
    cycles = 0;
    unknown_before = 0;
    ready = 1'b0;
    while (!ready && cycles < SEQUENCE_CYCLES + 2000) begin
      @(posedge clk_osc);
      cycles++;
      #0.1;
      ready = pkt_in_ready === 1'b1;
      if ($isunknown(pkt_in_ready)) unknown_before++;
    end
    $display("%s xprop reset sequence: pkt_in_ready %s %0d clk_osc cycles after rst_n (sequence %0d, at most %0d late), %0d cycles unknown before",
             verdict(ready && cycles >= SEQUENCE_CYCLES && cycles <= SEQUENCE_CYCLES + LATE_CYCLES
                     && unknown_before == 0),
             ready ? "rose" : "still low", cycles, SEQUENCE_CYCLES, LATE_CYCLES, unknown_before);

    // outputs for a few hundred cycles, with one register read for output data
    watching = 1'b1;
    repeat (40) @(posedge clk_osc);
    send_word({8'h02, 8'd1, 16'd0});
    send_word(32'h0000_0000);
    while (watched_cycles < WATCH_CYCLES) @(posedge clk_osc);
    watching = 1'b0;

    $display("%s xprop pkt_in_ready: %0d unknown in %0d cycles", verdict(unknown_ready == 0),
             unknown_ready, watched_cycles);
    $display("%s xprop pkt_out_valid: %0d unknown in %0d cycles", verdict(unknown_valid == 0),
             unknown_valid, watched_cycles);
    $display("%s xprop pkt_out_data: %0d unknown in %0d valid beats", verdict(data_words > 0 && unknown_data == 0),
             unknown_data, data_words);
    $display("%s xprop READ_DATA of ID: %08h %08h %08h", verdict(data_words == 3
             && received[0] === 32'h8202_0000 && received[1] === 32'h0 && received[2] === ID_VALUE),
             received[0], received[1], received[2]);
    for (int c = 0; c < 21; c++)
      $display("%s xprop scan_out[%0d]: %0d unknown in %0d cycles", verdict(unknown_scan[c] == 0), c,
               unknown_scan[c], watched_cycles);
    $display("XPROP DONE at %0.3f us", $realtime / 1000.0);
    $finish;
  end

endmodule
