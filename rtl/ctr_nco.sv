module ctr_nco (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic [3:0]  quadrant_mask,
  input  logic [23:0] epoch_period,
  input  logic [31:0] epoch_time0,
  input  logic [31:0] phase0,
  input  logic [23:0] rate0,
  input  logic [3:0]  activation_flags,
  input  logic        broadcast_hold,

  input  logic        freeze_armed,
  input  logic        thaw_armed,
  input  logic [31:0] freeze_epoch,
  input  logic [31:0] thaw_epoch,
  input  logic        late_thaw_armed,
  input  logic [31:0] late_thaw_epoch,
  input  logic        thaw_hold,

  output logic        dll_start,
  input  logic        dll_busy,
  input  logic        dll_ready,
  input  logic [31:0] phase_step,
  input  logic [15:0] rate_step,

  output logic        epoch_toggle,
  output logic [31:0] epoch_time,
  output logic [31:0] epoch_phase,
  output logic [23:0] epoch_rate,
  output logic [1:0]  epoch_flags,
  output logic [31:0] epoch_number,
  output logic        broadcast,
  output logic [2:0]  broadcast_flags,
  output logic [31:0] committed_number,
  output logic        committed,
  output logic [3:0]  snapshot_mask,

  output logic        telemetry_request,
  input  logic        telemetry_taken
);

  localparam int RATE_WIDTH    = 24;
  localparam int PRODUCT_WIDTH = 2 * RATE_WIDTH;

  typedef enum logic [2:0] {
    NCO_IDLE,
    NCO_MULTIPLY,
    NCO_SETTLE,
    NCO_WAIT,
    NCO_LOOP,
    NCO_SEND
  } nco_state_t;

  nco_state_t               state;
  logic                     run_last;
  logic [3:0]               activated;
  logic [3:0]               flags_last;
  logic                     all_activated;
  logic [PRODUCT_WIDTH-1:1] product;
  logic [RATE_WIDTH:0]      product_upper;
  logic [RATE_WIDTH-1:0]    addend;
  logic [31:0]              time_advanced;
  logic [31:0]              phase_advanced;
  logic [31:0]              phase_corrected;
  logic [4:0]               step;
  logic [31:0]              next_time;
  logic [31:0]              next_phase;
  logic [23:0]              next_rate;
  logic [31:0]              next_number;
  logic                     with_telemetry;
  logic [25:0]              rate_sum;
  logic                     load;
  logic                     epoch_clk;
  logic [1:0]               next_flags;
  logic                     thaw_next;
  logic                     late_thaw_next;
  logic [23:0]              step_period;
  logic                     broadcast_seen;
  logic [3:0]               epoch_mask;

  // activation of the current epoch in every quadrant whose snapshot is used
  assign all_activated = &(activated | ~snapshot_mask);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_last <= '0;
      activated  <= '0;
      run_last   <= 1'b0;
    end else begin
      flags_last <= activation_flags;
      run_last   <= run;
      if (broadcast) begin
        activated <= '0;
      end else begin
        activated <= activated | (activation_flags ^ flags_last);
      end
    end
  end

  assign rate_sum      = {2'b00, epoch_rate} + {{10{rate_step[15]}}, rate_step};
  assign product_upper   = {1'b0, product[PRODUCT_WIDTH-1:RATE_WIDTH]} + {1'b0, addend};
  assign phase_corrected = phase_advanced + phase_step;

  // the sums of each epoch step are kept in their own registers, so that no
  // adder is shared through a multiplexer on the state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_advanced  <= '0;
      phase_advanced <= '0;
    end else begin
      time_advanced  <= epoch_time + 32'(step_period);
      phase_advanced <= epoch_phase + product[46:15];
    end
  end

  assign thaw_next      = thaw_armed & (next_number == thaw_epoch);
  assign late_thaw_next = late_thaw_armed & (next_number == late_thaw_epoch);
  assign next_flags     = {thaw_next | late_thaw_next, freeze_armed & (next_number == freeze_epoch)};

  // epoch k+1 from epoch k, the loop's corrections and r_k * P
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state             <= NCO_IDLE;
      product           <= '0;
      addend            <= '0;
      step              <= '0;
      next_time         <= '0;
      next_phase        <= '0;
      next_rate         <= '0;
      next_number       <= '0;
      with_telemetry    <= 1'b0;
      dll_start         <= 1'b0;
      load              <= 1'b0;
      broadcast_seen    <= 1'b0;
      telemetry_request <= 1'b0;
      step_period       <= '0;
    end else begin
      dll_start <= 1'b0;
      load      <= 1'b0;
      if (telemetry_taken) begin
        telemetry_request <= 1'b0;
      end
      if (load) begin
        broadcast_seen <= 1'b1;
      end

      if (!run) begin
        state <= NCO_IDLE;
      end else begin
        unique case (state)
          NCO_IDLE: begin
            if (!run_last) begin
              next_time      <= epoch_time0;
              next_phase     <= phase0;
              next_rate      <= rate0;
              next_number    <= '0;
              with_telemetry <= 1'b0;
              state          <= NCO_SEND;
            end
          end
          NCO_MULTIPLY: begin
            // shift and add with the period in the low half. The addend is
            // chosen one step ahead, so bit 0 of the product is never kept.
            product <= {product_upper, product[RATE_WIDTH-1:2]};
            addend  <= product[1] ? next_rate : '0;
            step    <= step - 5'd1;
            if (step == 5'd1) begin
              state <= NCO_SETTLE;
            end
          end
          NCO_SETTLE: begin
            state <= NCO_WAIT;
          end
          NCO_WAIT: begin
            if (all_activated) begin
              next_time   <= time_advanced;
              next_phase  <= phase_advanced;
              next_rate   <= epoch_rate;
              next_number <= epoch_number + 32'd1;
              if (epoch_number == '0) begin
                with_telemetry <= 1'b0;
                state          <= NCO_SEND;
              end else if (!dll_busy && !telemetry_request) begin
                with_telemetry <= 1'b1;
                dll_start      <= 1'b1;
                state          <= NCO_LOOP;
              end
            end
          end
          NCO_LOOP: begin
            if (dll_ready) begin
              next_phase <= phase_corrected;
              if (rate_sum[25]) begin
                next_rate <= '0;
              end else if (rate_sum[24]) begin
                next_rate <= '1;
              end else begin
                next_rate <= rate_sum[23:0];
              end
              state <= NCO_SEND;
            end
          end
          NCO_SEND: begin
            // telemetry is read from the broadcast registers, so they wait for
            // the previous packet. A dump being decided must see the number it may flag.
            // The period taken here serves both sums of the next step.
            if (!broadcast_hold && !telemetry_request && !(thaw_hold && next_flags[1])) begin
              load              <= 1'b1;
              telemetry_request <= with_telemetry;
              step_period       <= epoch_period;
              product           <= {24'd0, epoch_period[23:1]};
              addend            <= epoch_period[0] ? next_rate : '0;
              step              <= 5'(RATE_WIDTH);
              state             <= NCO_MULTIPLY;
            end
          end
          default: begin
            state <= NCO_IDLE;
          end
        endcase
      end
    end
  end

  // broadcast registers, loaded together with the toggle and clocked in reset
  ctr_clock_gate u_epoch_gate (
    .clk         (core_clk),
    .enable      (load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_toggle <= 1'b0;
      epoch_time   <= '0;
      epoch_phase  <= '0;
      epoch_rate   <= '0;
      epoch_flags  <= '0;
      epoch_number <= '0;
      epoch_mask   <= '0;
      snapshot_mask <= '0;
    end else begin
      epoch_toggle <= ~epoch_toggle;
      epoch_time   <= next_time;
      epoch_phase  <= next_phase;
      epoch_rate   <= next_rate;
      epoch_flags  <= next_flags;
      epoch_number <= next_number;
      // a mask write acts from the next epoch, and the loop reads the
      // snapshot of epoch k-1 with the mask of that epoch
      epoch_mask    <= quadrant_mask;
      snapshot_mask <= (next_number == '0) ? quadrant_mask : epoch_mask;
    end
  end

  assign broadcast        = load;
  assign broadcast_flags  = {late_thaw_next, thaw_next, next_flags[0]};
  assign committed_number = load ? next_number : epoch_number;
  assign committed        = load | broadcast_seen;

endmodule
