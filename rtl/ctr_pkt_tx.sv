module ctr_pkt_tx (
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_write,
  input  logic [32:0] tx_data,
  output logic [4:0]  tx_used,

  input  logic        osc_clk,
  input  logic        osc_rst_n,
  input  logic        packet_clear,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic        egress_empty
);

  localparam logic [31:0] FILL_WORD = 32'hDEAD_BEEF;

  logic        unused_full;
  logic        empty;
  logic [32:0] word;
  logic        fill;
  logic        forward;
  logic        orphan;
  logic        push;
  logic        pop;
  logic        send;
  logic        padding;
  logic [7:0]  remaining;
  logic [31:0] pushed;
  logic [31:0] second_data;
  logic        second_valid;
  logic        first_free;

  ctr_async_fifo #(
    .WIDTH      (33),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (1'b0),
    .write       (tx_write),
    .write_data  (tx_data),
    .full        (unused_full),
    .write_used  (tx_used),
    .read_clk    (osc_clk),
    .read_rst_n  (osc_rst_n),
    .read_clear  (packet_clear),
    .read        (pop),
    .read_data   (word),
    .empty       (empty)
  );

  assign egress_empty = empty;

  // a packet whose header left is always completed, with fill words if a
  // core reset cleared the rest of it
  assign fill    = (remaining != '0) & (padding | packet_clear | (~empty & word[32]));
  assign forward = ~fill & ~empty & ((remaining != '0) | word[32]);
  assign orphan  = ~empty & (remaining == '0) & ~word[32];

  // two-entry output buffer, so that pkt_out_ready reaches no FIFO pointer
  assign push   = ~second_valid & (fill | forward);
  assign pop    = (~second_valid & forward) | orphan;
  assign send   = pkt_out_valid & pkt_out_ready;
  assign pushed = fill ? FILL_WORD : word[31:0];

  assign first_free = send ? ~second_valid : ~pkt_out_valid;

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      remaining     <= '0;
      padding       <= 1'b0;
      pkt_out_valid <= 1'b0;
      pkt_out_data  <= '0;
      second_valid  <= 1'b0;
      second_data   <= '0;
    end else begin
      if ((remaining != '0) & (packet_clear | (~empty & word[32]))) begin
        padding <= 1'b1;
      end
      if (push) begin
        if (remaining != '0) begin
          remaining <= remaining - 8'd1;
          if (remaining == 8'd1) begin
            padding <= 1'b0;
          end
        end else begin
          remaining <= word[23:16];
        end
      end

      if (send) begin
        pkt_out_valid <= second_valid;
        pkt_out_data  <= second_data;
        second_valid  <= 1'b0;
      end
      if (push) begin
        if (first_free) begin
          pkt_out_valid <= 1'b1;
          pkt_out_data  <= pushed;
        end else begin
          second_valid <= 1'b1;
          second_data  <= pushed;
        end
      end
    end
  end

endmodule
