module ctr_pkt_rx (
  input  logic        scan_en,
  input  logic        osc_clk,
  input  logic        osc_rst_n,
  input  logic        packet_clear,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,

  output logic        core_reset_request,
  output logic        tdc_reset_request,
  output logic        select_request,
  output logic        select_target,
  input  logic        sequence_busy,
  input  logic        select_pending,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_read,
  output logic        rx_empty,
  output logic [32:0] rx_data
);

  localparam int ADDR_WIDTH = 4;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  localparam logic [7:0] TYPE_CORE_RESET   = 8'h10;
  localparam logic [7:0] TYPE_TDC_RESET    = 8'h11;
  localparam logic [7:0] TYPE_CLOCK_SELECT = 8'h12;

  logic                beat;
  logic                header;
  logic                local_command;
  logic                write;
  logic [32:0]         write_data;
  logic [7:0]          remaining;
  logic [ADDR_WIDTH:0] used;
  logic                unused_full;

  assign beat   = pkt_in_valid & pkt_in_ready;
  assign header = beat & (remaining == '0);

  // commands that act here and never reach the core
  assign local_command = header & (pkt_in_data[23:16] == 8'd0) &
                         ((pkt_in_data[31:24] == TYPE_CORE_RESET) |
                          (pkt_in_data[31:24] == TYPE_TDC_RESET) |
                          (pkt_in_data[31:24] == TYPE_CLOCK_SELECT));

  // framing, with each accepted word registered once before the FIFO and
  // counted as written by the ready flag
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      remaining          <= '0;
      pkt_in_ready       <= 1'b0;
      write              <= 1'b0;
      write_data         <= '0;
      core_reset_request <= 1'b0;
      tdc_reset_request  <= 1'b0;
      select_request     <= 1'b0;
      select_target      <= 1'b0;
    end else begin
      if (header) begin
        remaining <= local_command ? 8'd0 : pkt_in_data[23:16];
      end else if (beat) begin
        remaining <= remaining - 8'd1;
      end
      write              <= beat & ~local_command;
      write_data         <= {header, pkt_in_data};
      core_reset_request <= local_command & (pkt_in_data[31:24] == TYPE_CORE_RESET);
      tdc_reset_request  <= local_command & (pkt_in_data[31:24] == TYPE_TDC_RESET);
      select_request     <= local_command & (pkt_in_data[31:24] == TYPE_CLOCK_SELECT);
      select_target      <= pkt_in_data[0];
      pkt_in_ready       <= ~local_command & ~core_reset_request & ~tdc_reset_request & ~select_request &
                            ~sequence_busy & ~select_pending &
                            ((used + (ADDR_WIDTH + 1)'(write) + (ADDR_WIDTH + 1)'(beat)) <
                             (ADDR_WIDTH + 1)'(DEPTH));
    end
  end

  ctr_async_fifo #(
    .WIDTH      (33),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (osc_clk),
    .write_rst_n (osc_rst_n),
    .write_clear (packet_clear),
    .write       (write),
    .write_data  (write_data),
    .full        (unused_full),
    .write_used  (used),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (1'b0),
    .read        (rx_read),
    .read_data   (rx_data),
    .empty       (rx_empty)
  );

endmodule
