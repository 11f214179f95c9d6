module quad_lags #(
  parameter int LAG_COUNT = 24
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          count,
  input  logic                          activate,
  input  logic                          odd,
  input  logic [LAG_COUNT/2:0]          chips,

  output logic [LAG_COUNT*20-1:0]       snapshots
);

  localparam int COUNTER_BITS = 20;

  logic [LAG_COUNT-1:0] hit;

  // lag j uses chip (j + odd) / 2 of the window
  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_hit
    assign hit[lag] = count && (odd ? chips[(lag + 1) / 2] : chips[lag / 2]);
  end

  // counters
  logic                    counter_clk;
  logic [COUNTER_BITS-1:0] counter [LAG_COUNT];

  // the gate also opens during reset, so that a reset held from power-up
  // reaches the bank in simulation too
  ctr_clock_gate u_counter_gate (
    .clk         (core_clk),
    .enable      (count || activate || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        counter[lag] <= '0;
      end
    end else if (activate) begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        counter[lag] <= COUNTER_BITS'(hit[lag]);
      end
    end else begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        counter[lag] <= counter[lag] + COUNTER_BITS'(hit[lag]);
      end
    end
  end

  // snapshots of the epoch that just ended
  logic                    snapshot_clk;
  logic [COUNTER_BITS-1:0] snapshot [LAG_COUNT];

  ctr_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (activate || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        snapshot[lag] <= '0;
      end
    end else begin
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        snapshot[lag] <= counter[lag];
      end
    end
  end

  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_snapshot_out
    assign snapshots[lag*COUNTER_BITS +: COUNTER_BITS] = snapshot[lag];
  end

endmodule
