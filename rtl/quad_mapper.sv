module quad_mapper (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        epoch_toggle,
  input  logic [31:0] epoch_time,
  input  logic [31:0] epoch_phase,
  input  logic [23:0] epoch_rate,
  input  logic [1:0]  epoch_flags,
  input  logic        hold_start,
  output logic        pending_empty,

  input  logic        entry_valid,
  input  logic        entry_marker,
  input  logic [31:0] entry_time,

  output logic        popped_tag,
  output logic        noepoch_tag,
  output logic        unbinned_tag,
  output logic        late_tag,

  output logic        map_tag,
  output logic        map_activate,
  output logic        map_bin,
  output logic        map_thawed,
  output logic [14:0] map_half_chip
);

  localparam int TIME_BITS = 32;
  localparam int PHASE_BITS = 32;
  localparam int RATE_BITS = 24;
  localparam int DIFF_BITS = 24;
  localparam int SLICE_BITS = 8;
  localparam int SLICE_PRODUCT_BITS = DIFF_BITS + SLICE_BITS;
  localparam int PRODUCT_BITS = DIFF_BITS + RATE_BITS;
  localparam int PHASE_SHIFT = 15;
  localparam int HALF_CHIP_BITS = 15;
  localparam int FREEZE = 0;
  localparam int THAW = 1;

  // epoch broadcast, registered on entry
  logic                  toggle_in;
  logic                  toggle_seen;
  logic [TIME_BITS-1:0]  time_in;
  logic [PHASE_BITS-1:0] phase_in;
  logic [RATE_BITS-1:0]  rate_in;
  logic [1:0]            flags_in;
  logic                  epoch_arrived;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_in <= 1'b0;
      toggle_seen <= 1'b0;
      time_in <= '0;
      phase_in <= '0;
      rate_in <= '0;
      flags_in <= '0;
    end else begin
      toggle_in <= epoch_toggle;
      toggle_seen <= toggle_in;
      time_in <= epoch_time;
      phase_in <= epoch_phase;
      rate_in <= epoch_rate;
      flags_in <= epoch_flags;
    end
  end

  assign epoch_arrived = toggle_in ^ toggle_seen;

  // pending epoch
  logic                  pending_clk;
  logic [TIME_BITS-1:0]  pending_time;
  logic [PHASE_BITS-1:0] pending_phase;
  logic [RATE_BITS-1:0]  pending_rate;
  logic [1:0]            pending_flags;
  logic [1:0]            carried_flags;

  // the gate also opens during reset, so that a reset held from power-up
  // reaches the bank in simulation too
  ctr_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (epoch_arrived || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_time <= '0;
      pending_phase <= '0;
      pending_rate <= '0;
      pending_flags <= '0;
    end else begin
      pending_time <= time_in;
      pending_phase <= phase_in;
      pending_rate <= rate_in;
      pending_flags <= (flags_in != 2'b00) ? flags_in : carried_flags;
    end
  end

  // activation test
  logic [TIME_BITS-1:0] pending_diff;
  logic [TIME_BITS-1:0] current_diff;
  logic                 activate;

  assign pending_diff = entry_time - pending_time;
  assign activate = entry_valid && !pending_empty && !pending_diff[TIME_BITS-1];

  // An epoch replaced before its activation hands its FREEZE and THAW to a
  // new one without flags. A new one with flags keeps its own, which leaves
  // binning as activating both in turn would.
  assign carried_flags = (pending_empty || activate) ? 2'b00 : pending_flags;

  // current epoch
  logic                  current_clk;
  logic                  current_valid;
  logic [TIME_BITS-1:0]  current_time;
  logic [PHASE_BITS-1:0] current_phase;
  logic [RATE_BITS-1:0]  current_rate;
  logic                  thawed;
  logic                  thawed_next;
  logic                  held;
  logic                  held_next;
  logic                  binning_next;

  ctr_clock_gate u_current_gate (
    .clk         (core_clk),
    .enable      (activate || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_time <= '0;
      current_phase <= '0;
      current_rate <= '0;
    end else begin
      current_time <= pending_time;
      current_phase <= pending_phase;
      current_rate <= pending_rate;
    end
  end

  assign current_diff = entry_time - current_time;

  // FREEZE and THAW set the binning state that frozen reports. A stream's
  // hold stops binning on its own, until the next THAW activation.
  always_comb begin
    thawed_next = thawed;
    held_next = held;
    if (activate && pending_flags[THAW]) begin
      thawed_next = 1'b1;
      held_next = 1'b0;
    end else begin
      if (activate && pending_flags[FREEZE]) begin
        thawed_next = 1'b0;
      end
      if (hold_start) begin
        held_next = 1'b1;
      end
    end
  end

  assign binning_next = thawed_next && !held_next;

  // an arrival in the cycle of an activation stays pending
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_empty <= 1'b1;
      current_valid <= 1'b0;
      thawed <= 1'b1;
      held <= 1'b0;
    end else begin
      if (epoch_arrived) begin
        pending_empty <= 1'b0;
      end else if (activate) begin
        pending_empty <= 1'b1;
      end
      if (activate) begin
        current_valid <= 1'b1;
      end
      thawed <= thawed_next;
      held <= held_next;
    end
  end

  // cycle 1: epoch select and difference
  logic                  mapped;
  logic                  s1_tag;
  logic                  s1_activate;
  logic                  s1_bin;
  logic                  s1_thawed;
  logic [DIFF_BITS-1:0]  s1_diff;
  logic [RATE_BITS-1:0]  s1_rate;
  logic [PHASE_BITS-1:0] s1_phase;
  logic [TIME_BITS-1:0]  diff;

  assign mapped = activate || current_valid;
  assign diff = activate ? pending_diff : current_diff;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_tag <= 1'b0;
      s1_activate <= 1'b0;
      s1_bin <= 1'b0;
      s1_thawed <= 1'b0;
      s1_diff <= '0;
      s1_rate <= '0;
      s1_phase <= '0;
      popped_tag <= 1'b0;
      noepoch_tag <= 1'b0;
      unbinned_tag <= 1'b0;
      late_tag <= 1'b0;
    end else begin
      s1_tag <= entry_valid && !entry_marker && mapped;
      s1_activate <= activate;
      s1_bin <= binning_next;
      s1_thawed <= thawed_next;
      s1_diff <= diff[DIFF_BITS-1:0];
      s1_rate <= activate ? pending_rate : current_rate;
      s1_phase <= activate ? pending_phase : current_phase;
      popped_tag <= entry_valid && !entry_marker;
      noepoch_tag <= entry_valid && !entry_marker && !mapped;
      unbinned_tag <= entry_valid && !entry_marker && mapped && !binning_next;
      late_tag <= entry_valid && !entry_marker && mapped && (diff[TIME_BITS-1:DIFF_BITS] != '0);
    end
  end

  // cycle 2: one partial product per rate slice
  logic                          s2_tag;
  logic                          s2_activate;
  logic                          s2_bin;
  logic                          s2_thawed;
  logic [PHASE_BITS-1:0]         s2_phase;
  logic [SLICE_PRODUCT_BITS-1:0] s2_product [3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_tag <= 1'b0;
      s2_activate <= 1'b0;
      s2_bin <= 1'b0;
      s2_thawed <= 1'b0;
      s2_phase <= '0;
      for (int slice = 0; slice < 3; slice++) begin
        s2_product[slice] <= '0;
      end
    end else begin
      s2_tag <= s1_tag;
      s2_activate <= s1_activate;
      s2_bin <= s1_bin;
      s2_thawed <= s1_thawed;
      s2_phase <= s1_phase;
      for (int slice = 0; slice < 3; slice++) begin
        s2_product[slice] <= SLICE_PRODUCT_BITS'(s1_diff) * SLICE_PRODUCT_BITS'(s1_rate[slice*SLICE_BITS +: SLICE_BITS]);
      end
    end
  end

  // cycle 3: sum of the partial products
  logic                    s3_tag;
  logic                    s3_activate;
  logic                    s3_bin;
  logic                    s3_thawed;
  logic [PHASE_BITS-1:0]   s3_phase;
  logic [PHASE_BITS-1:0]   s3_product;
  logic [PRODUCT_BITS-1:0] product;

  assign product = PRODUCT_BITS'(s2_product[0])
                 + (PRODUCT_BITS'(s2_product[1]) << SLICE_BITS)
                 + (PRODUCT_BITS'(s2_product[2]) << (2 * SLICE_BITS));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_tag <= 1'b0;
      s3_activate <= 1'b0;
      s3_bin <= 1'b0;
      s3_thawed <= 1'b0;
      s3_phase <= '0;
      s3_product <= '0;
    end else begin
      s3_tag <= s2_tag;
      s3_activate <= s2_activate;
      s3_bin <= s2_bin;
      s3_thawed <= s2_thawed;
      s3_phase <= s2_phase;
      s3_product <= PHASE_BITS'(product >> PHASE_SHIFT);
    end
  end

  // cycle 4: epoch phase added, half-chip index kept
  logic [PHASE_BITS-1:0] phase;

  assign phase = s3_phase + s3_product;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_tag <= 1'b0;
      map_activate <= 1'b0;
      map_bin <= 1'b0;
      map_thawed <= 1'b0;
      map_half_chip <= '0;
    end else begin
      map_tag <= s3_tag;
      map_activate <= s3_activate;
      map_bin <= s3_bin;
      map_thawed <= s3_thawed;
      map_half_chip <= HALF_CHIP_BITS'(phase >> (PHASE_BITS - HALF_CHIP_BITS));
    end
  end

endmodule
