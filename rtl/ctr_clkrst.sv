module ctr_clkrst (
  input  logic clk_osc,
  input  logic clk_nav,
  input  logic tdc_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,

  output logic osc_clk,
  output logic core_clk,
  output logic tdc_root_clk,

  output logic osc_rst_n,
  output logic core_rst_n,
  output logic core_por_n,
  output logic tdc_rst_n,
  output logic tdc_por_n,

  output logic tag_hold,
  output logic fifo_clear_tdc,
  output logic fifo_clear_core,
  output logic packet_clear,

  input  logic core_reset_request,
  input  logic tdc_reset_request,
  input  logic select_request,
  input  logic select_target,
  output logic sequence_busy,
  output logic select_pending,
  input  logic command_idle,

  input  logic nav_lost_clear,
  output logic status_nav_selected,
  output logic status_switch_busy,
  output logic status_nav_lost
);

  localparam int HOLD_CYCLES    = 64;
  localparam int HOLD_LIMIT     = 4096;
  localparam int RESET_CYCLES   = 64;
  localparam int CLEAR_CYCLES   = 1536;
  localparam int HOLDOFF_CYCLES = 480;
  localparam int PHASE_WIDTH    = $clog2(HOLD_LIMIT);
  localparam int HOLDOFF_WIDTH  = $clog2(HOLDOFF_CYCLES + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_RESET,
    PHASE_CLEAR
  } phase_t;

  logic                     nav_root_clk;
  logic                     mux_clk;
  phase_t                   phase;
  phase_t                   phase_next;
  logic [PHASE_WIDTH-1:0]   phase_count;
  logic [PHASE_WIDTH-1:0]   phase_count_next;
  logic                     core_kind;
  logic                     core_kind_next;
  logic                     tdc_kind;
  logic                     tdc_kind_next;
  logic                     core_reset_osc_n;
  logic                     core_soft_rst_n;
  logic                     tdc_soft_rst_n;
  logic                     tdc_reset_osc_n;
  logic                     tag_hold_osc;
  logic                     fifo_clear_osc;
  logic                     select_nav;
  logic                     switch_busy;
  logic                     nav_running;
  logic                     nav_lost_event;
  logic                     select_write;
  logic                     select_allowed;
  logic                     pending_target;
  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic                     nav_lost;
  logic                     clear_seen;
  logic                     clear_last;
  logic                     busy_status;
  logic                     core_idle;
  logic                     drained;

  // clock roots, scan_clk on every tree in scan shift
  ctr_test_clock_mux u_osc_test_mux (
    .functional_clk (clk_osc),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (osc_clk)
  );

  ctr_test_clock_mux u_nav_test_mux (
    .functional_clk (clk_nav),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (nav_root_clk)
  );

  ctr_test_clock_mux u_core_test_mux (
    .functional_clk (mux_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  ctr_test_clock_mux u_tdc_test_mux (
    .functional_clk (tdc_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (tdc_root_clk)
  );

  // core clock selection
  ctr_clock_mux u_clock_mux (
    .osc_clk        (osc_clk),
    .nav_clk        (nav_root_clk),
    .rst_n          (rst_n),
    .osc_rst_n      (osc_rst_n),
    .test_mode      (test_mode),
    .select_write   (select_write),
    .select_value   (pending_target),
    .select_nav     (select_nav),
    .switch_busy    (switch_busy),
    .nav_running    (nav_running),
    .nav_lost_event (nav_lost_event),
    .core_clk       (mux_clk)
  );

  // reset synchronizers
  ctr_reset_sync u_osc_rst_sync (
    .clk       (osc_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (osc_rst_n)
  );

  ctr_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_reset_osc_n),
    .test_mode (test_mode),
    .rst_n     (core_soft_rst_n)
  );

  ctr_reset_sync u_core_por_sync (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_por_n)
  );

  ctr_reset_sync u_tdc_rst_sync (
    .clk       (tdc_root_clk),
    .arst_n    (tdc_reset_osc_n),
    .test_mode (test_mode),
    .rst_n     (tdc_soft_rst_n)
  );

  ctr_reset_sync u_tdc_por_sync (
    .clk       (tdc_root_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (tdc_por_n)
  );

  // The power-on reset reaches each domain through its own synchronizer, not
  // only behind the clk_osc sequence registers, so a domain is in reset from
  // the moment rst_n falls.
  assign core_rst_n = core_soft_rst_n & core_por_n;
  assign tdc_rst_n = tdc_soft_rst_n & tdc_por_n;

  // A core reset holds until the commands ahead of it are answered, at least
  // HOLD_CYCLES so that the idle flag has seen the last of them, and at most
  // HOLD_LIMIT, which only back-pressured responses reach.
  ctr_sync u_command_idle_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (command_idle),
    .q     (core_idle)
  );

  assign drained = core_idle & (phase_count <= PHASE_WIDTH'(HOLD_LIMIT - HOLD_CYCLES));

  // reset sequence
  always_comb begin
    phase_next       = phase;
    phase_count_next = phase_count;
    core_kind_next   = core_kind;
    tdc_kind_next    = tdc_kind;
    if ((phase_count != '0) && !((phase == PHASE_HOLD) && core_kind && drained)) begin
      phase_count_next = phase_count - PHASE_WIDTH'(1);
    end else begin
      unique case (phase)
        PHASE_IDLE: begin
          if (core_reset_request || tdc_reset_request) begin
            phase_next       = PHASE_HOLD;
            phase_count_next = core_reset_request ? PHASE_WIDTH'(HOLD_LIMIT - 1) : PHASE_WIDTH'(HOLD_CYCLES - 1);
            core_kind_next   = core_reset_request;
            tdc_kind_next    = tdc_reset_request;
          end
        end
        PHASE_HOLD: begin
          phase_next       = PHASE_RESET;
          phase_count_next = PHASE_WIDTH'(RESET_CYCLES - 1);
        end
        PHASE_RESET: begin
          if (core_kind) begin
            phase_next       = PHASE_CLEAR;
            phase_count_next = PHASE_WIDTH'(CLEAR_CYCLES - 1);
          end else begin
            phase_next = PHASE_IDLE;
          end
        end
        PHASE_CLEAR: begin
          phase_next = PHASE_IDLE;
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  // decoded outputs are registered, because some of them assert resets asynchronously
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      phase            <= PHASE_RESET;
      phase_count      <= PHASE_WIDTH'(RESET_CYCLES - 1);
      core_kind        <= 1'b1;
      tdc_kind         <= 1'b1;
      sequence_busy    <= 1'b1;
      tag_hold_osc     <= 1'b1;
      fifo_clear_osc   <= 1'b1;
      packet_clear     <= 1'b1;
      core_reset_osc_n <= 1'b0;
      tdc_reset_osc_n  <= 1'b0;
    end else begin
      phase            <= phase_next;
      phase_count      <= phase_count_next;
      core_kind        <= core_kind_next;
      tdc_kind         <= tdc_kind_next;
      sequence_busy    <= phase_next != PHASE_IDLE;
      tag_hold_osc     <= phase_next != PHASE_IDLE;
      fifo_clear_osc   <= phase_next == PHASE_RESET;
      packet_clear     <= (phase_next == PHASE_RESET) & core_kind_next;
      core_reset_osc_n <= ~((phase_next == PHASE_RESET) & core_kind_next);
      tdc_reset_osc_n  <= ~((phase_next == PHASE_RESET) & tdc_kind_next);
    end
  end

  ctr_sync #(
    .RESET_VALUE (1'b1)
  ) u_tag_hold_sync (
    .clk   (tdc_root_clk),
    .rst_n (tdc_por_n),
    .d     (tag_hold_osc),
    .q     (tag_hold)
  );

  ctr_sync #(
    .RESET_VALUE (1'b1)
  ) u_fifo_clear_tdc_sync (
    .clk   (tdc_root_clk),
    .rst_n (tdc_por_n),
    .d     (fifo_clear_osc),
    .q     (fifo_clear_tdc)
  );

  ctr_sync #(
    .RESET_VALUE (1'b1)
  ) u_fifo_clear_core_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (fifo_clear_osc),
    .q     (fifo_clear_core)
  );

  // clock select, held behind a running switch and its hold-off
  assign select_allowed = ~switch_busy & (holdoff_count == '0) & (~pending_target | nav_running);
  assign select_write   = select_pending & select_allowed & (pending_target != select_nav);

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      select_pending <= 1'b0;
      pending_target <= 1'b0;
      holdoff_count  <= '0;
      busy_status    <= 1'b0;
    end else begin
      busy_status <= switch_busy;
      if (select_request) begin
        select_pending <= 1'b1;
        pending_target <= select_target;
      end else if (select_allowed) begin
        select_pending <= 1'b0;
      end
      if (switch_busy) begin
        holdoff_count <= HOLDOFF_WIDTH'(HOLDOFF_CYCLES);
      end else if (holdoff_count != '0) begin
        holdoff_count <= holdoff_count - HOLDOFF_WIDTH'(1);
      end
    end
  end

  // NAV_LOST, kept across core resets
  ctr_sync u_nav_lost_clear_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (nav_lost_clear),
    .q     (clear_seen)
  );

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      nav_lost   <= 1'b0;
      clear_last <= 1'b0;
    end else begin
      clear_last <= clear_seen;
      if (nav_lost_event) begin
        nav_lost <= 1'b1;
      end else if (clear_seen != clear_last) begin
        nav_lost <= 1'b0;
      end
    end
  end

  // status into the core
  ctr_sync u_nav_selected_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (select_nav),
    .q     (status_nav_selected)
  );

  ctr_sync u_switch_busy_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (busy_status),
    .q     (status_switch_busy)
  );

  ctr_sync u_nav_lost_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (nav_lost),
    .q     (status_nav_lost)
  );

endmodule
