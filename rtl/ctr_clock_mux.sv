module ctr_clock_mux (
  input  logic osc_clk,
  input  logic nav_clk,
  input  logic rst_n,
  input  logic osc_rst_n,
  input  logic test_mode,

  input  logic select_write,
  input  logic select_value,
  output logic select_nav,
  output logic switch_busy,
  output logic nav_running,
  output logic nav_lost_event,

  output logic core_clk
);

  localparam int LOST_CYCLES = 16;
  localparam int COUNT_WIDTH = $clog2(LOST_CYCLES + 1);

  logic                   nav_por_n;
  logic                   nav_rst_n;
  logic                   nav_toggle;
  logic                   toggle_seen;
  logic                   toggle_last;
  logic                   nav_change;
  logic [COUNT_WIDTH-1:0] idle_count;
  logic                   nav_stop;
  logic                   nav_side_run;
  logic                   osc_enable;
  logic                   nav_enable;
  logic                   osc_enable_seen;
  logic                   nav_enable_seen;
  logic                   select_seen;
  logic                   osc_gated;
  logic                   nav_gated;
  logic                   nav_clear_n;
  logic [1:0]             pass_delay;

  // nav side resets
  ctr_reset_sync u_nav_por_sync (
    .clk       (nav_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (nav_por_n)
  );

  // a stopped clk_nav holds the nav side in reset until it toggles again,
  // through a flop of its own that drives nothing but this reset
  ctr_reset_sync u_nav_rst_sync (
    .clk       (nav_clk),
    .arst_n    (nav_side_run),
    .test_mode (test_mode),
    .rst_n     (nav_rst_n)
  );

  // clk_nav monitor
  always_ff @(posedge nav_clk or negedge nav_por_n) begin
    if (!nav_por_n) begin
      nav_toggle <= 1'b0;
    end else begin
      nav_toggle <= ~nav_toggle;
    end
  end

  ctr_sync u_toggle_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (nav_toggle),
    .q     (toggle_seen)
  );

  assign nav_change = toggle_seen ^ toggle_last;
  assign nav_stop   = ~nav_change & (idle_count == COUNT_WIDTH'(LOST_CYCLES - 1));

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      toggle_last    <= 1'b0;
      idle_count     <= '0;
      nav_running    <= 1'b0;
      nav_side_run   <= 1'b0;
      nav_lost_event <= 1'b0;
    end else begin
      toggle_last    <= toggle_seen;
      nav_lost_event <= nav_stop;
      if (nav_change) begin
        idle_count   <= '0;
        nav_running  <= 1'b1;
        nav_side_run <= 1'b1;
      end else begin
        if (idle_count != COUNT_WIDTH'(LOST_CYCLES)) begin
          idle_count <= idle_count + COUNT_WIDTH'(1);
        end
        if (nav_stop) begin
          nav_running  <= 1'b0;
          nav_side_run <= 1'b0;
        end
      end
    end
  end

  // osc side of the handshake
  ctr_sync u_nav_enable_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (nav_enable),
    .q     (nav_enable_seen)
  );

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      select_nav <= 1'b0;
      osc_enable <= 1'b1;
    end else begin
      if (nav_stop) begin
        select_nav <= 1'b0;
      end else if (select_write) begin
        select_nav <= select_value;
      end
      osc_enable <= ~select_nav & ~nav_enable_seen;
    end
  end

  assign switch_busy = select_nav ? (osc_enable | ~nav_enable_seen) : (~osc_enable | nav_enable_seen);

  // nav side of the handshake
  ctr_sync u_select_sync (
    .clk   (nav_clk),
    .rst_n (nav_rst_n),
    .d     (select_nav),
    .q     (select_seen)
  );

  ctr_sync #(
    .RESET_VALUE (1'b1)
  ) u_osc_enable_sync (
    .clk   (nav_clk),
    .rst_n (nav_rst_n),
    .d     (osc_enable),
    .q     (osc_enable_seen)
  );

  always_ff @(posedge nav_clk or negedge nav_rst_n) begin
    if (!nav_rst_n) begin
      nav_enable <= 1'b0;
    end else begin
      nav_enable <= select_seen & ~osc_enable_seen;
    end
  end

  // gates latch their enable while the clock is low, so they pass whole pulses only
  sg13g2_lgcp_1 u_osc_gate (
    .CLK  (osc_clk),
    .GATE (osc_enable),
    .GCLK (osc_gated)
  );

  // clk_nav may stop high with its gate open, so the monitor also clears the
  // nav gate's latch, two clk_osc cycles after the nav side is reset. By then
  // the handshake has closed a gate whose clock runs or stopped low, and
  // only one whose clock stopped high is still open.
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      pass_delay <= '0;
    end else begin
      pass_delay <= {pass_delay[0], nav_running};
    end
  end

  ctr_reset_sync u_nav_clear_sync (
    .clk       (nav_clk),
    .arst_n    (pass_delay[1]),
    .test_mode (test_mode),
    .rst_n     (nav_clear_n)
  );

  ctr_nav_clock_leg u_nav_leg (
    .clk       (nav_clk),
    .enable    (nav_enable),
    .clear_n   (nav_clear_n),
    .gated_clk (nav_gated)
  );

  sg13g2_or2_1 u_merge (
    .A (osc_gated),
    .B (nav_gated),
    .X (core_clk)
  );

endmodule
