module quad_code_fetch #(
  parameter int LAG_COUNT = 24
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   lookup,
  input  logic                   activate,
  input  logic                   thawed,
  input  logic [14:0]            half_chip,

  input  logic                   code_access,
  input  logic                   code_write,
  input  logic [8:0]             code_address,
  input  logic [31:0]            code_wdata,
  output logic [31:0]            code_rdata,

  output logic                   window_count,
  output logic                   window_activate,
  output logic                   window_thawed,
  output logic                   window_odd,
  output logic [LAG_COUNT/2:0]   window_chips
);

  localparam int HALF_LAGS = LAG_COUNT / 2;
  localparam int CHIPS = HALF_LAGS + 1;
  localparam int WORD_BITS = 32;
  localparam int WINDOW_BITS = 2 * WORD_BITS;
  localparam int OFFSET_BITS = 6;
  localparam int LOW_PHASE_BITS = OFFSET_BITS + 1;

  // cycle 5: window of words first and first + 1, even words in memory 0;
  // the first word is the chip's own word or the one before, by chip bit 4
  logic [8:0]                first_word;
  logic [7:0]                even_address;
  logic [7:0]                odd_address;
  logic [LOW_PHASE_BITS-1:0] earliest;
  logic [OFFSET_BITS-1:0]    offset;
  logic                      even_enable;
  logic                      odd_enable;
  logic                      write;

  assign first_word = half_chip[14:6] - {8'd0, ~half_chip[5]};
  assign odd_address = first_word[8:1];
  assign even_address = first_word[8:1] + {7'd0, first_word[0]};
  assign earliest = half_chip[LOW_PHASE_BITS-1:0] - LOW_PHASE_BITS'(HALF_LAGS);
  assign offset = earliest[LOW_PHASE_BITS-1:1] - {first_word[0], 5'd0};

  // host access only while tracking is off, so never together with a lookup
  assign even_enable = lookup || (code_access && !code_address[0]);
  assign odd_enable = lookup || (code_access && code_address[0]);
  assign write = code_access && code_write;

  logic [WORD_BITS-1:0] even_rdata;
  logic [WORD_BITS-1:0] odd_rdata;

  ctr_sram_1p256x32 u_code_even (
    .clk    (core_clk),
    .enable (even_enable),
    .write  (write),
    .addr   (code_access ? code_address[8:1] : even_address),
    .wdata  (code_wdata),
    .rdata  (even_rdata)
  );

  ctr_sram_1p256x32 u_code_odd (
    .clk    (core_clk),
    .enable (odd_enable),
    .write  (write),
    .addr   (code_access ? code_address[8:1] : odd_address),
    .wdata  (code_wdata),
    .rdata  (odd_rdata)
  );

  // cycle 6: macro read
  logic                   s6_count;
  logic                   s6_activate;
  logic                   s6_thawed;
  logic                   s6_odd;
  logic                   s6_first_odd;
  logic [OFFSET_BITS-1:0] s6_offset;
  logic                   s6_read;
  logic                   s6_access_odd;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_count <= 1'b0;
      s6_activate <= 1'b0;
      s6_thawed <= 1'b0;
      s6_odd <= 1'b0;
      s6_first_odd <= 1'b0;
      s6_offset <= '0;
      s6_read <= 1'b0;
      s6_access_odd <= 1'b0;
    end else begin
      s6_count <= lookup;
      s6_activate <= activate;
      s6_thawed <= thawed;
      s6_odd <= earliest[0];
      s6_first_odd <= first_word[0];
      s6_offset <= offset;
      s6_read <= lookup || (code_access && !code_write);
      s6_access_odd <= code_address[0];
    end
  end

  // read data captured straight from the macro pins
  logic                 capture_clk;
  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;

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
      even_word <= '0;
      odd_word <= '0;
    end else begin
      even_word <= even_rdata;
      odd_word <= odd_rdata;
    end
  end

  logic                   s7_count;
  logic                   s7_activate;
  logic                   s7_thawed;
  logic                   s7_odd;
  logic                   s7_first_odd;
  logic [OFFSET_BITS-1:0] s7_offset;
  logic                   s7_access_odd;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s7_count <= 1'b0;
      s7_activate <= 1'b0;
      s7_thawed <= 1'b0;
      s7_odd <= 1'b0;
      s7_first_odd <= 1'b0;
      s7_offset <= '0;
      s7_access_odd <= 1'b0;
    end else begin
      s7_count <= s6_count;
      s7_activate <= s6_activate;
      s7_thawed <= s6_thawed;
      s7_odd <= s6_odd;
      s7_first_odd <= s6_first_odd;
      s7_offset <= s6_offset;
      s7_access_odd <= s6_access_odd;
    end
  end

  assign code_rdata = s7_access_odd ? odd_word : even_word;

  // cycle 7: window shifted to the chips the lags use
  logic [WINDOW_BITS-1:0] window;

  assign window = s7_first_odd ? {even_word, odd_word} : {odd_word, even_word};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_count <= 1'b0;
      window_activate <= 1'b0;
      window_thawed <= 1'b0;
      window_odd <= 1'b0;
      window_chips <= '0;
    end else begin
      window_count <= s7_count;
      window_activate <= s7_activate;
      window_thawed <= s7_thawed;
      window_odd <= s7_odd;
      window_chips <= CHIPS'(window >> s7_offset);
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(lookup && code_access));

endmodule
