module quad_hist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        increment,
  input  logic [10:0] bin,

  input  logic        frozen,
  input  logic        dump_read,
  input  logic [9:0]  dump_addr,
  output logic [31:0] dump_data,

  output logic        overflow,
  output logic        clear_busy
);

  localparam int WORD_ADDRESS_BITS = 10;
  localparam int MACRO_ADDRESS_BITS = WORD_ADDRESS_BITS - 1;
  localparam int WORD_BITS = 32;
  localparam int BIN_BITS = 16;
  localparam logic [WORD_ADDRESS_BITS-1:0] LAST_WORD = '1;

  // dump requests, registered on entry
  logic                         dump_request;
  logic [WORD_ADDRESS_BITS-1:0] dump_address;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_request <= 1'b0;
      dump_address <= '0;
    end else begin
      dump_request <= dump_read && frozen;
      dump_address <= dump_addr;
    end
  end

  // cycle 5: port A read
  logic                         read;
  logic [WORD_ADDRESS_BITS-1:0] read_address;

  assign read = increment || dump_request;
  assign read_address = increment ? bin[10:1] : dump_address;

  // write port, driven in cycle 7
  logic                         write;
  logic [WORD_ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]         write_data;
  logic [WORD_BITS-1:0]         low_rdata;
  logic [WORD_BITS-1:0]         high_rdata;

  ctr_sram_2p512x32 u_hist_low (
    .clk          (core_clk),
    .read_enable  (read && !read_address[MACRO_ADDRESS_BITS]),
    .read_addr    (read_address[MACRO_ADDRESS_BITS-1:0]),
    .rdata        (low_rdata),
    .write_enable (write && !write_address[MACRO_ADDRESS_BITS]),
    .write_addr   (write_address[MACRO_ADDRESS_BITS-1:0]),
    .wdata        (write_data)
  );

  ctr_sram_2p512x32 u_hist_high (
    .clk          (core_clk),
    .read_enable  (read && read_address[MACRO_ADDRESS_BITS]),
    .read_addr    (read_address[MACRO_ADDRESS_BITS-1:0]),
    .rdata        (high_rdata),
    .write_enable (write && write_address[MACRO_ADDRESS_BITS]),
    .write_addr   (write_address[MACRO_ADDRESS_BITS-1:0]),
    .wdata        (write_data)
  );

  // write history for forwarding
  logic                         last_write;
  logic [WORD_ADDRESS_BITS-1:0] last_address;
  logic [WORD_BITS-1:0]         last_data;
  logic [WORD_BITS-1:0]         prior_data;

  // cycle 6: macro read
  logic                         s6_increment;
  logic                         s6_dump;
  logic                         s6_half;
  logic [WORD_ADDRESS_BITS-1:0] s6_address;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_increment <= 1'b0;
      s6_dump <= 1'b0;
      s6_half <= 1'b0;
      s6_address <= '0;
    end else begin
      s6_increment <= increment;
      s6_dump <= dump_request && !increment;
      s6_half <= bin[0];
      s6_address <= read_address;
    end
  end

  // a read sampled on the edge of a write to its word collides and one sampled an
  // edge earlier is stale, so both of those writes are forwarded in place of the macro data
  logic s6_read;
  logic forward_newer_next;
  logic forward_older_next;

  assign s6_read = s6_increment || s6_dump;
  assign forward_newer_next = s6_read && write && (s6_address == write_address);
  assign forward_older_next = s6_read && last_write && (s6_address == last_address);

  logic                 capture_clk;
  logic [WORD_BITS-1:0] low_word;
  logic [WORD_BITS-1:0] high_word;

  // the gate also opens during reset, so that a reset held from power-up
  // reaches the bank in simulation too
  ctr_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (s6_read || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      low_word <= '0;
      high_word <= '0;
    end else begin
      low_word <= low_rdata;
      high_word <= high_rdata;
    end
  end

  logic                         s7_increment;
  logic                         s7_dump;
  logic                         s7_half;
  logic [WORD_ADDRESS_BITS-1:0] s7_address;
  logic                         forward_newer;
  logic                         forward_older;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s7_increment <= 1'b0;
      s7_dump <= 1'b0;
      s7_half <= 1'b0;
      s7_address <= '0;
      forward_newer <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      s7_increment <= s6_increment;
      s7_dump <= s6_dump;
      s7_half <= s6_half;
      s7_address <= s6_address;
      forward_newer <= forward_newer_next;
      forward_older <= forward_older_next;
    end
  end

  // cycle 7: saturating increment of one bin, no carry into the other
  logic [WORD_BITS-1:0] word;
  logic [BIN_BITS-1:0]  target_bin;
  logic                 target_full;
  logic [BIN_BITS-1:0]  target_next;
  logic [WORD_BITS-1:0] incremented;

  always_comb begin
    if (forward_newer) begin
      word = last_data;
    end else if (forward_older) begin
      word = prior_data;
    end else if (s7_address[MACRO_ADDRESS_BITS]) begin
      word = high_word;
    end else begin
      word = low_word;
    end
  end

  assign target_bin = s7_half ? word[WORD_BITS-1:BIN_BITS] : word[BIN_BITS-1:0];
  assign target_full = (target_bin == '1);
  assign target_next = target_bin + BIN_BITS'(!target_full);
  assign incremented = s7_half ? {target_next, word[BIN_BITS-1:0]} : {word[WORD_BITS-1:BIN_BITS], target_next};

  assign overflow = s7_increment && target_full;
  assign dump_data = word;

  // memory clear after reset
  logic [WORD_ADDRESS_BITS-1:0] clear_address;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == LAST_WORD) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign write = clear_busy || s7_increment || s7_dump;
  assign write_address = clear_busy ? clear_address : s7_address;
  assign write_data = (s7_increment && !clear_busy) ? incremented : '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_write <= 1'b0;
      last_address <= '0;
      last_data <= '0;
      prior_data <= '0;
    end else begin
      last_write <= write;
      last_address <= write_address;
      last_data <= write_data;
      prior_data <= last_data;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(read && write && (read_address == write_address), 2) |-> (forward_newer || forward_older));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(increment && (dump_request || clear_busy)));

endmodule
