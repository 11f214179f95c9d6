`timescale 1ns/1ps

module ctr_quad_tb;

  // the partition is built with its default of 24 lag counters
  localparam int LAG_COUNT   = 24;
  localparam int MARKER_IDLE = 16;
  localparam int FIFO_DEPTH  = 16;
  localparam real DRIVE      = 1.0;

  localparam logic [9:0] REG_CODE          = 10'h000;
  localparam logic [9:0] REG_QCTRL         = 10'h200;
  localparam logic [9:0] REG_QSTATUS       = 10'h201;
  localparam logic [9:0] REG_QSTATUS_CLEAR = 10'h202;
  localparam logic [9:0] REG_PROCESSED     = 10'h203;
  localparam logic [9:0] REG_DROPPED       = 10'h204;
  localparam logic [9:0] REG_UNBINNED      = 10'h205;
  localparam logic [9:0] REG_NOEPOCH       = 10'h206;
  localparam logic [9:0] REG_SNAP_COUNT    = 10'h207;
  localparam logic [9:0] REG_LAST_TIME     = 10'h208;
  localparam logic [9:0] REG_OCCUPIED      = 10'h209;
  localparam logic [9:0] REG_POPPED        = 10'h20A;
  localparam logic [9:0] REG_LAG_SNAP      = 10'h220;

  localparam logic [1:0] FREEZE = 2'b01;
  localparam logic [1:0] THAW   = 2'b10;

  // run options
  string test_name    = "workload";
  int    seed         = 1;
  real   core_period  = 8.333;
  real   tdc_period   = 10.0;
  int    max_errors   = 4;
  real   watchdog_us  = 2000.0;
  int    error_count  = 0;
  bit    finished     = 1'b0;

  // clocks
  logic core_clk   = 1'b0;
  logic tdc_clk    = 1'b0;
  bit   clocks_go  = 1'b0;
  bit   core_run   = 1'b1;
  bit   tdc_run    = 1'b1;
  bit   core_idle  = 1'b0;
  bit   tdc_idle   = 1'b0;
  real  core_phase = 0.0;
  real  tdc_phase  = 0.0;

  initial begin
    wait (clocks_go);
    #(core_phase);
    forever begin
      if (!core_run) begin
        core_idle = 1'b1;
        wait (core_run);
        core_idle = 1'b0;
      end
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_go);
    #(tdc_phase);
    forever begin
      if (!tdc_run) begin
        tdc_idle = 1'b1;
        wait (tdc_run);
        tdc_idle = 1'b0;
      end
      #(tdc_period / 2.0) tdc_clk = 1'b1;
      #(tdc_period / 2.0) tdc_clk = 1'b0;
    end
  end

  // partition ports
  logic        core_rst_n      = 1'b0;
  logic        core_por_n      = 1'b0;
  logic        tdc_rst_n       = 1'b0;
  logic        tdc_por_n       = 1'b0;
  logic        tag_hold        = 1'b1;
  logic        fifo_clear_tdc  = 1'b1;
  logic        fifo_clear_core = 1'b1;
  logic        tag_valid       = 1'b0;
  logic [31:0] tag_time        = 32'd0;
  logic        epoch_toggle    = 1'b0;
  logic [31:0] epoch_time      = 32'd0;
  logic [31:0] epoch_phase     = 32'd0;
  logic [23:0] epoch_rate      = 24'd0;
  logic [1:0]  epoch_flags     = 2'd0;
  logic        cfg_valid       = 1'b0;
  logic        cfg_write       = 1'b0;
  logic [9:0]  cfg_addr        = 10'd0;
  logic [31:0] cfg_wdata       = 32'd0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        dump_read       = 1'b0;
  logic [9:0]  dump_addr       = 10'd0;
  logic [31:0] dump_data;
  logic [31:0] stat_tag_time;
  logic [7:0]  stat_flags;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [3:0]  scan_in         = 4'd0;
  logic [3:0]  scan_out;

  ctr_quad dut (
    .core_clk        (core_clk),
    .tdc_clk         (tdc_clk),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .fifo_clear_core (fifo_clear_core),
    .tag_valid       (tag_valid),
    .tag_time        (tag_time),
    .epoch_toggle    (epoch_toggle),
    .epoch_time      (epoch_time),
    .epoch_phase     (epoch_phase),
    .epoch_rate      (epoch_rate),
    .epoch_flags     (epoch_flags),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data),
    .stat_tag_time   (stat_tag_time),
    .stat_flags      (stat_flags),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    if (error_count >= max_errors && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped early)", error_count);
      $fatal(1, "bench stopped at %0d errors", error_count);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  initial begin
    wait (clocks_go);
    #(watchdog_us * 1000.0);
    $display("[%0.3f us] ERROR watchdog: %s did not finish", $realtime / 1000.0, test_name);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

  // random numbers: one generator for each process, so both simulators draw the same stimulus
  logic [63:0] main_state = 64'd1;
  logic [63:0] tdc_state  = 64'd2;

  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] z;
    main_state = main_state + 64'h9E37_79B9_7F4A_7C15;
    z = scramble(main_state);
    return z[63:32];
  endfunction

  function automatic logic [31:0] tdc_random32();
    logic [63:0] z;
    tdc_state = tdc_state + 64'h9E37_79B9_7F4A_7C15;
    z = scramble(tdc_state);
    return z[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic logic [23:0] random_rate();
    logic [31:0] value;
    value = random32();
    case (below(5))
      0:       return value[23:0];
      1:       return 24'hFF_FFFF - 24'(below(4096));
      2:       return 24'(value[23:0] >> below(24));
      3:       return 24'(value[23:0] >> 4);
      default: return value[23:0];
    endcase
  endfunction

  // ------------------------------------------------------------------
  // scoreboard state

  logic [31:0] m_code [512];
  logic [15:0] m_bin [2048];
  logic [31:0] m_lag [LAG_COUNT];
  logic [31:0] m_snap [LAG_COUNT];

  bit          m_cur_valid  = 1'b0;
  logic [31:0] m_cur_time   = 32'd0;
  logic [31:0] m_cur_phase  = 32'd0;
  logic [23:0] m_cur_rate   = 24'd0;
  bit          m_pend_valid = 1'b0;
  logic [31:0] m_pend_time  = 32'd0;
  logic [31:0] m_pend_phase = 32'd0;
  logic [23:0] m_pend_rate  = 24'd0;
  logic [1:0]  m_pend_flags = 2'd0;

  bit m_track    = 1'b0;
  bit m_binning  = 1'b1;
  bit m_frozen   = 1'b0;
  bit m_overflow = 1'b0;
  bit m_overflow_since_stream = 1'b0;
  bit m_late     = 1'b0;
  bit m_refused  = 1'b0;

  logic [31:0] m_processed  = 32'd0;
  logic [31:0] m_dropped    = 32'd0;
  logic [31:0] m_presented  = 32'd0;
  logic [31:0] m_unbinned   = 32'd0;
  logic [31:0] m_noepoch    = 32'd0;
  logic [31:0] m_snap_count = 32'd0;
  logic [31:0] m_popped     = 32'd0;
  logic [31:0] m_last_time  = 32'd0;
  logic [31:0] m_tags_since_por = 32'd0;
  bit          m_tag_popped     = 1'b0;
  logic [10:0] m_tag_bin        = 11'd0;
  bit          m_tag_mapped     = 1'b0;

  // what the specification leaves open is tracked and left unchecked until it is known again
  bit m_last_known     = 1'b0;
  bit m_last_unknown   = 1'b0;
  bit m_popped_unknown = 1'b0;
  bit m_late_unknown   = 1'b0;
  bit m_unbinned_unknown = 1'b0;
  bit m_seen_known     = 1'b0;
  bit m_toggle_ref     = 1'b0;

  // tdc side: idle markers and the fifo fill while the core clock is stopped
  bit          m_seen        = 1'b0;
  bit          m_amb         = 1'b0;
  int          m_idle        = 0;
  int          m_since_tag   = 0;
  int          m_since_accept = 0;
  logic [31:0] m_next_marker = 32'd0;
  bit          m_fill_mode   = 1'b0;
  int          m_fill        = 0;
  logic [31:0] m_fifo_writes = 32'd0;
  logic [31:0] m_markers     = 32'd0;
  logic [31:0] m_markers_lost = 32'd0;

  // forwarding patterns: four earlier pipeline slots, each none, same bin or other bin of the word
  bit        burst_tracking = 1'b0;
  bit        slot_valid  [4];
  bit        slot_binned [4];
  logic [10:0] slot_bin  [4];
  bit        pattern_seen [81];
  int        alias_seen [4];
  int        hazard_hits [4];

  function automatic logic [14:0] half_chip(logic [31:0] t, logic [31:0] epoch_t, logic [31:0] phi,
                                            logic [23:0] rate);
    logic [31:0] d;
    logic [47:0] product;
    logic [31:0] h;
    d = t - epoch_t;
    product = 48'(d[23:0]) * 48'(rate);
    h = phi + product[46:15];
    return h[31:17];
  endfunction

  function automatic logic [31:0] phase_of(logic [31:0] t, logic [31:0] epoch_t, logic [31:0] phi,
                                           logic [23:0] rate);
    logic [31:0] d;
    logic [47:0] product;
    d = t - epoch_t;
    product = 48'(d[23:0]) * 48'(rate);
    return phi + product[46:15];
  endfunction

  function automatic logic [31:0] hist_word(int word);
    return {m_bin[2 * word + 1], m_bin[2 * word]};
  endfunction

  function automatic void clear_history();
    for (int p = 0; p < 4; p++) begin
      slot_valid[p] = 1'b0;
      slot_binned[p] = 1'b0;
      slot_bin[p] = 11'd0;
    end
  endfunction

  function automatic void note_slot(bit binned, logic [10:0] bin);
    int index;
    int weight;
    int code;
    if (burst_tracking && binned) begin
      index = 0;
      weight = 1;
      for (int p = 0; p < 4; p++) begin
        code = 0;
        if (slot_valid[p] && slot_binned[p] && slot_bin[p][10:1] == bin[10:1]) begin
          code = (slot_bin[p][0] == bin[0]) ? 1 : 2;
          hazard_hits[p]++;
        end
        if (slot_valid[p] && slot_binned[p] && slot_bin[p][10:1] == (bin[10:1] ^ 10'h200))
          alias_seen[p]++;
        index += code * weight;
        weight *= 3;
      end
      pattern_seen[index] = 1'b1;
    end
    for (int p = 3; p > 0; p--) begin
      slot_valid[p] = slot_valid[p - 1];
      slot_binned[p] = slot_binned[p - 1];
      slot_bin[p] = slot_bin[p - 1];
    end
    slot_valid[0] = 1'b1;
    slot_binned[0] = binned;
    slot_bin[0] = bin;
  endfunction

  function automatic void model_activate();
    for (int j = 0; j < LAG_COUNT; j++) begin
      m_snap[j] = m_lag[j];
      m_lag[j] = 32'd0;
    end
    m_cur_valid = 1'b1;
    m_cur_time = m_pend_time;
    m_cur_phase = m_pend_phase;
    m_cur_rate = m_pend_rate;
    m_pend_valid = 1'b0;
    if (m_pend_flags == FREEZE) m_binning = 1'b0;
    if (m_pend_flags == THAW) m_binning = 1'b1;
    if (m_pend_flags[1]) m_frozen = 1'b0;
    else if (m_pend_flags[0]) m_frozen = 1'b1;
    m_snap_count++;
  endfunction

  // one entry at the fifo output, in order
  function automatic void model_entry(bit marker, logic [31:0] t);
    logic [31:0] d;
    logic [14:0] hc;
    logic [14:0] c;
    logic [13:0] chip;
    logic [10:0] bin;
    bit binned;
    if (m_pend_valid && (t - m_pend_time) < 32'h8000_0000) model_activate();
    m_last_time = t;
    m_last_known = 1'b1;
    if (!marker) m_last_unknown = 1'b0;
    m_popped++;
    if (!marker) m_processed++;
    if (!m_cur_valid) begin
      if (!marker) m_noepoch++;
      note_slot(1'b0, 11'd0);
      return;
    end
    d = t - m_cur_time;
    if (d >= 32'h0100_0000) begin
      if (marker) m_late_unknown = 1'b1;
      else m_late = 1'b1;
    end
    if (marker) begin
      note_slot(1'b0, 11'd0);
      return;
    end
    hc = half_chip(t, m_cur_time, m_cur_phase, m_cur_rate);
    bin = hc[10:0];
    binned = 1'b0;
    m_tag_bin = bin;
    m_tag_mapped = m_track;
    if (!m_binning) begin
      m_unbinned++;
      if (!m_track) m_unbinned_unknown = 1'b1;
    end
    if (m_track) begin
      for (int j = 0; j < LAG_COUNT; j++) begin
        c = hc + 15'(j) - 15'(LAG_COUNT / 2);
        chip = c[14:1];
        if (m_code[chip[13:5]][chip[4:0]]) m_lag[j]++;
      end
      if (m_binning) begin
        binned = 1'b1;
        if (m_bin[bin] == 16'hFFFF) begin
          m_overflow = 1'b1;
          m_overflow_since_stream = 1'b1;
        end else begin
          m_bin[bin] = m_bin[bin] + 16'd1;
        end
      end
    end
    note_slot(binned, bin);
  endfunction

  function automatic void fifo_write(bit marker, logic [31:0] t);
    if (m_fill_mode) begin
      if (m_fill >= FIFO_DEPTH) begin
        m_markers_lost++;
        return;
      end
      m_fill++;
    end
    m_fifo_writes++;
    if (marker) m_markers++;
    if (!marker) m_tag_popped = 1'b1;
    model_entry(marker, t);
  endfunction

  // one tdc cycle as presented to the partition
  function automatic void model_present(bit valid, logic [31:0] t, logic [23:0] count);
    bit in_reset;
    bit accepted;
    in_reset = !tdc_rst_n || !tdc_por_n;
    accepted = 1'b0;
    if (in_reset) begin
      m_seen = 1'b0;
      m_amb = 1'b0;
      m_idle = 0;
    end
    if (valid && tdc_por_n) begin
      m_presented++;
      if (in_reset || tag_hold || (m_fill_mode && m_fill >= FIFO_DEPTH)) begin
        m_dropped++;
        // whether a dropped tag restarts the idle count is left open
        if (!in_reset) m_amb = 1'b1;
      end else begin
        accepted = 1'b1;
      end
    end
    if (accepted) begin
      m_seen = 1'b1;
      m_amb = 1'b0;
      m_idle = 0;
      m_since_accept = 0;
      m_next_marker = t + 32'd4096;
      m_tags_since_por++;
      fifo_write(1'b0, t);
    end else begin
      m_since_accept++;
      if (!valid && !in_reset && m_seen && !m_amb) begin
        m_idle++;
        if (m_idle == MARKER_IDLE) begin
          m_idle = 0;
          fifo_write(1'b1, m_next_marker);
          m_next_marker = m_next_marker + 32'd4096;
        end
      end
    end
    m_since_tag = valid ? 0 : m_since_tag + 1;
    // markers while tags are held are left open too
    if (!in_reset && tag_hold && m_seen) m_amb = 1'b1;
    if (m_amb && (m_since_accept >= MARKER_IDLE || m_since_tag >= MARKER_IDLE)) begin
      m_popped_unknown = 1'b1;
      m_last_unknown = 1'b1;
      if (m_pend_valid && ({count, 8'hFF} - m_pend_time) < 32'h8000_0000)
        fail("bench: markers of unknown number may reach a pending epoch");
    end
  endfunction

  // the sending registers at the top are in the core domain too
  task automatic reset_core_inputs();
    epoch_toggle = 1'b0;
    epoch_time = 32'd0;
    epoch_phase = 32'd0;
    epoch_rate = 24'd0;
    epoch_flags = 2'd0;
    cfg_valid = 1'b0;
    dump_read = 1'b0;
  endtask

  function automatic void model_core_reset();
    m_cur_valid = 1'b0;
    m_pend_valid = 1'b0;
    for (int j = 0; j < LAG_COUNT; j++) begin
      m_lag[j] = 32'd0;
      m_snap[j] = 32'd0;
    end
    for (int b = 0; b < 2048; b++) m_bin[b] = 16'd0;
    m_track = 1'b0;
    m_binning = 1'b1;
    m_frozen = 1'b0;
    m_overflow = 1'b0;
    m_overflow_since_stream = 1'b0;
    m_late = 1'b0;
    m_late_unknown = 1'b0;
    m_refused = 1'b0;
    m_unbinned = 32'd0;
    m_unbinned_unknown = 1'b0;
    m_noepoch = 32'd0;
    m_snap_count = 32'd0;
    m_popped = 32'd0;
    m_last_known = 1'b0;
  endfunction

  function automatic void model_power_on();
    model_core_reset();
    for (int w = 0; w < 512; w++) m_code[w] = 32'd0;
    m_processed = 32'd0;
    m_dropped = 32'd0;
    m_presented = 32'd0;
    m_tags_since_por = 32'd0;
    m_popped_unknown = 1'b0;
    m_last_unknown = 1'b0;
    m_seen = 1'b0;
    m_amb = 1'b0;
    m_idle = 0;
    m_since_tag = 0;
    m_since_accept = 0;
    m_fill_mode = 1'b0;
    m_fill = 0;
    m_fifo_writes = 32'd0;
    m_seen_known = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // tdc side driver

  typedef struct packed {
    logic       valid;
    logic [7:0] fine;
  } script_item_t;

  script_item_t script[$];
  int          script_left     = 0;
  logic [23:0] tdc_count       = 24'd0;
  bit          tags_on         = 1'b0;
  int          tag_density     = 1024;
  int          tag_max_gap     = 12;
  int          gap_run         = 0;
  bit          pause_req       = 1'b0;
  bit          req_tag_hold    = 1'b1;
  bit          req_tdc_rst_n   = 1'b0;
  bit          req_tdc_por_n   = 1'b0;
  bit          req_fifo_clear_tdc = 1'b1;
  bit          release_tag     = 1'b0;
  int          hold_guard      = 0;
  longint      tdc_steps       = 0;

  function automatic bit pause_allowed();
    if (script_left > 0 || m_since_tag < 6) return 1'b0;
    if (!m_seen || m_amb) return 1'b1;
    return m_idle >= 4 && m_idle <= 11;
  endfunction

  task automatic tdc_step();
    bit valid;
    bit suppress;
    bit releasing;
    logic [7:0] fine;
    logic [31:0] junk;
    tdc_count = tdc_count + 24'd1;
    tdc_steps++;
    releasing = req_tdc_rst_n && !tdc_rst_n;
    tdc_por_n = req_tdc_por_n;
    tdc_rst_n = req_tdc_rst_n;
    fifo_clear_tdc = req_fifo_clear_tdc;
    if (fifo_clear_tdc) m_fifo_writes = 32'd0;
    // tag_hold moves only with three tag-free cycles on either side
    suppress = 1'b0;
    if (req_tag_hold != tag_hold) begin
      suppress = 1'b1;
      if (m_since_tag >= 3) begin
        tag_hold = req_tag_hold;
        hold_guard = 3;
      end
    end
    if (hold_guard > 0) begin
      suppress = 1'b1;
      hold_guard--;
    end
    valid = 1'b0;
    junk = tdc_random32();
    fine = junk[7:0];
    if (releasing && release_tag) begin
      valid = 1'b1;
      release_tag = 1'b0;
    end else if (script_left > 0 && !suppress) begin
      valid = script[0].valid;
      fine = script[0].fine;
      void'(script.pop_front());
      script_left--;
    end else if (tags_on && !pause_req && !suppress && script_left == 0) begin
      if (tag_max_gap > 0 && gap_run >= tag_max_gap) valid = 1'b1;
      else valid = (junk[31:22] < 10'(tag_density)) || tag_density >= 1024;
    end
    gap_run = valid ? 0 : gap_run + 1;
    tag_valid = valid;
    tag_time = valid ? {tdc_count, fine} : tdc_random32();
    model_present(valid, {tdc_count, fine}, tdc_count);
    if (pause_req && !valid && pause_allowed()) begin
      pause_req = 1'b0;
      tdc_run = 1'b0;
    end
  endtask

  always @(posedge tdc_clk) begin
    #(DRIVE);
    tdc_step();
  end

  task automatic tdc_edges(int count);
    repeat (count) @(posedge tdc_clk);
  endtask

  task automatic set_traffic(int density, int max_gap);
    tag_density = density;
    tag_max_gap = max_gap;
  endtask

  // stop the tdc clock at a point where no marker is due, so registers can be read at rest
  bit drained = 1'b0;

  task automatic tdc_pause();
    if (!tdc_run) begin
      wait (tdc_idle);
      return;
    end
    pause_req = 1'b1;
    wait (tdc_idle);
  endtask

  task automatic tdc_resume();
    drained = 1'b0;
    tdc_run = 1'b1;
  endtask

  task automatic settle();
    tdc_pause();
    repeat (48) @(posedge core_clk);
    drained = 1'b1;
  endtask

  task automatic run_script(script_item_t items[$]);
    foreach (items[i]) script.push_back(items[i]);
    script_left = script.size();
    tdc_resume();
    while (script_left > 0) @(posedge tdc_clk);
  endtask

  // the read side stops, and four idle cycles let the write side see the drained read pointer
  task automatic run_script_core_stopped(script_item_t items[$]);
    script_item_t lead[$];
    core_run = 1'b0;
    wait (core_idle);
    m_fill_mode = 1'b1;
    m_fill = 0;
    for (int i = 0; i < 4; i++) lead.push_back(idle_item());
    foreach (items[i]) lead.push_back(items[i]);
    run_script(lead);
  endtask

  function automatic script_item_t tag_item(logic [7:0] fine);
    script_item_t item;
    item.valid = 1'b1;
    item.fine = fine;
    return item;
  endfunction

  function automatic script_item_t idle_item();
    script_item_t item;
    item.valid = 1'b0;
    item.fine = 8'd0;
    return item;
  endfunction

  // ------------------------------------------------------------------
  // core side monitors

  longint      core_cycle     = 0;
  bit          monitors_on    = 1'b0;
  bit          cfg_open       = 1'b0;
  int          cfg_age        = 0;
  bit          cfg_done       = 1'b0;
  logic [31:0] cfg_result     = 32'd0;
  longint      broadcast_cycle = 0;
  int          missing_run    = 0;
  int          dump_errors    = 0;
  int          dump_words     = 0;

  typedef struct {
    longint      due;
    logic [9:0]  address;
    logic [31:0] expected;
  } dump_check_t;

  dump_check_t dump_queue[$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (monitors_on && core_rst_n === 1'b1 && !finished) begin
      // configuration bus: exactly one rd_valid, two to four cycles after the request
      if (cfg_open) begin
        cfg_age++;
        if (rd_valid === 1'b1) begin
          if (cfg_age < 2) fail($sformatf("rd_valid %0d cycle after the request", cfg_age));
          cfg_result = rd_data;
          cfg_open = 1'b0;
          cfg_done = 1'b1;
        end else if (rd_valid !== 1'b0) begin
          fail("rd_valid is unknown");
        end else if (cfg_age >= 4) begin
          fail($sformatf("no rd_valid within 4 cycles of the request to %h", cfg_addr));
          cfg_result = 32'hxxxx_xxxx;
          cfg_open = 1'b0;
          cfg_done = 1'b1;
        end
      end else if (rd_valid !== 1'b0) begin
        fail("rd_valid without a request");
      end
      if (cfg_valid) begin
        cfg_open = 1'b1;
        cfg_age = 0;
      end

      // dump stream: the word three cycles after the read
      if (dump_queue.size() > 0 && dump_queue[0].due == core_cycle) begin
        dump_words++;
        if (dump_data !== dump_queue[0].expected) begin
          dump_errors++;
          fail($sformatf("dump word %0d: got %h expected %h", dump_queue[0].address,
                         dump_data, dump_queue[0].expected));
        end
        void'(dump_queue.pop_front());
      end
      if (dump_read) begin
        dump_check_t entry;
        if (m_binning) fail("bench: dump while binning is on");
        entry.due = core_cycle + 3;
        entry.address = dump_addr;
        entry.expected = hist_word(int'(dump_addr));
        dump_queue.push_back(entry);
        // nothing is binned while frozen. HIST_OVERFLOW stays: the partition can't tell
        // whether it is masked at E1, so the top clears the flag with a register write.
        m_bin[2 * int'(dump_addr)] = 16'd0;
        m_bin[2 * int'(dump_addr) + 1] = 16'd0;
      end

      if (stat_flags[7] !== 1'b0) fail($sformatf("stat_flags[7] = %b", stat_flags[7]));

      // an epoch must not take effect before the tag or marker that reaches it
      if (m_pend_valid && stat_flags[5] === 1'b1 && core_cycle > broadcast_cycle + 8)
        fail($sformatf("epoch at %h activated before any entry reached it", m_pend_time));
      if (!m_pend_valid && stat_flags[5] === 1'b0) begin
        missing_run++;
        if (missing_run == 600) fail("epoch reached in tag time but still pending after 600 cycles");
      end else begin
        missing_run = 0;
      end
    end
  end

  // fifo pointer clear
  always @(posedge core_clk)
    if (fifo_clear_core === 1'b1 || core_rst_n === 1'b0) m_tag_popped = 1'b0;

  // ------------------------------------------------------------------
  // configuration bus

  task automatic cfg_issue(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] result);
    logic [31:0] junk;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_done = 1'b0;
    @(posedge core_clk);
    #(DRIVE);
    junk = random32();
    cfg_valid = 1'b0;
    cfg_write = junk[0];
    cfg_addr = junk[31:22];
    cfg_wdata = random32();
    wait (cfg_done);
    result = cfg_result;
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] value);
    @(posedge core_clk);
    #(DRIVE);
    cfg_issue(1'b0, address, 32'd0, value);
  endtask

  // a run of reads, each issued in the cycle after the previous rd_valid
  task automatic reg_read_chain(logic [9:0] first, int count, output logic [31:0] values[$]);
    logic [31:0] value;
    values.delete();
    @(posedge core_clk);
    #(DRIVE);
    for (int i = 0; i < count; i++) begin
      cfg_issue(1'b0, first + 10'(i), 32'd0, value);
      values.push_back(value);
      #(DRIVE);
    end
  endtask

  task automatic reg_write_raw(logic [9:0] address, logic [31:0] data, output logic [31:0] result);
    @(posedge core_clk);
    #(DRIVE);
    cfg_issue(1'b1, address, data, result);
  endtask

  // a write with its effect on the scoreboard
  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] result;
    reg_write_raw(address, data, result);
    if (address < 10'h200) begin
      if (m_track) begin
        if (result[0] !== 1'b1) fail($sformatf("CODE write to word %0d with TRACK=1 not refused", address));
        m_refused = 1'b1;
      end else begin
        if (result[0] !== 1'b0) fail($sformatf("CODE write to word %0d with TRACK=0 refused", address));
        m_code[address[8:0]] = data;
      end
    end else if (address == REG_QCTRL) begin
      if (!drained) fail("bench: TRACK changed while detections are in flight");
      if (result[0] !== 1'b0) fail("QCTRL write refused");
      m_track = data[0];
    end else if (address == REG_QSTATUS_CLEAR) begin
      if (result[0] !== 1'b0) fail("QSTATUS_CLEAR write refused");
      if (data[0]) m_overflow = 1'b0;
      if (data[1]) begin
        m_late = 1'b0;
        m_late_unknown = 1'b0;
      end
      if (data[2]) m_refused = 1'b0;
    end
  endtask

  task automatic expect_reg(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %h, expected %h", what, value & mask, expected & mask));
  endtask

  task automatic set_track(bit on);
    settle();
    reg_write(REG_QCTRL, {31'd0, on});
    tdc_resume();
  endtask

  task automatic load_code(bit verify);
    logic [31:0] values[$];
    for (int w = 0; w < 512; w++) reg_write(REG_CODE + 10'(w), random32());
    if (verify) begin
      for (int part = 0; part < 8; part++) begin
        reg_read_chain(REG_CODE + 10'(part * 64), 64, values);
        foreach (values[i])
          if (values[i] !== m_code[part * 64 + i])
            fail($sformatf("CODE word %0d read %h, expected %h", part * 64 + i, values[i], m_code[part * 64 + i]));
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        int w;
        w = below(512);
        expect_reg(REG_CODE + 10'(w), m_code[w], 32'hFFFF_FFFF, $sformatf("CODE word %0d", w));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // epochs

  task automatic broadcast(logic [31:0] t, logic [31:0] phi, logic [23:0] rate, logic [1:0] flags);
    logic [31:0] now;
    now = {tdc_count, 8'hFF};
    if (m_pend_valid) fail("bench: broadcast while an epoch is pending");
    // an epoch must lie ahead of every tag already presented, unless all of them have been taken
    if (!drained && !((t - now) < 32'h8000_0000 && (t - now) >= 32'd2048))
      fail("bench: epoch too close to the tags in flight");
    @(posedge core_clk);
    #(DRIVE);
    epoch_time = t;
    epoch_phase = phi;
    epoch_rate = rate;
    epoch_flags = flags;
    epoch_toggle = ~epoch_toggle;
    m_pend_time = t;
    m_pend_phase = phi;
    m_pend_rate = rate;
    m_pend_flags = flags;
    m_pend_valid = 1'b1;
    broadcast_cycle = core_cycle;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic broadcast_ahead(int cycles, logic [1:0] flags);
    logic [31:0] t;
    t = {tdc_count + 24'(cycles), 8'(random32())};
    broadcast(t, random32(), random_rate(), flags);
  endtask

  // an epoch whose time has passed; it takes effect at the next entry
  task automatic broadcast_past(logic [31:0] age, logic [1:0] flags);
    settle();
    broadcast({tdc_count, 8'hFF} - age, random32(), random_rate(), flags);
    tdc_resume();
  endtask

  task automatic wait_activation(string where);
    int n;
    n = 0;
    while (n < 30000 && (m_pend_valid || stat_flags[5] !== 1'b1)) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= 30000) begin
      fail($sformatf("%s: epoch not activated", where));
      return;
    end
    repeat (12) @(posedge core_clk);
    if (stat_flags[0] !== (m_toggle_ref ^ m_snap_count[0]))
      fail($sformatf("%s: stat_flags[0] did not toggle with activation %0d", where, m_snap_count));
  endtask

  task automatic check_snaps(string where);
    logic [31:0] values[$];
    string got;
    string expected;
    int wrong;
    reg_read_chain(REG_LAG_SNAP, LAG_COUNT, values);
    wrong = 0;
    got = "";
    expected = "";
    foreach (values[j]) begin
      if (values[j] !== m_snap[j]) wrong++;
      got = {got, $sformatf(" %0d", values[j])};
      expected = {expected, $sformatf(" %0d", m_snap[j])};
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d LAG_SNAP registers wrong\n  read    %s\n  expected%s",
                                  where, wrong, LAG_COUNT, got, expected));
  endtask

  // ------------------------------------------------------------------
  // registers at rest

  // An idle quadrant reads frozen, which the bench can only tell with the fifo at rest.
  // A quadrant held for a stream bins nothing until its next THAW, but reads frozen
  // after the hold only if it has activated a FREEZE epoch.
  function automatic bit frozen_known();
    return m_frozen || m_tag_popped || drained;
  endfunction

  function automatic bit frozen_expected();
    return m_frozen || !m_tag_popped;
  endfunction

  task automatic check_state(string where);
    logic [31:0] value;
    logic [31:0] occupied;
    logic [31:0] popped;
    logic [31:0] processed;
    logic [31:0] dropped;
    logic [4:0]  status_mask;
    logic [4:0]  status;
    reg_read(REG_PROCESSED, processed);
    if (processed !== m_processed) fail($sformatf("%s: PROCESSED %0d, expected %0d", where, processed, m_processed));
    reg_read(REG_DROPPED, dropped);
    if (dropped !== m_dropped) fail($sformatf("%s: DROPPED %0d, expected %0d", where, dropped, m_dropped));
    if (processed + dropped !== m_presented)
      fail($sformatf("%s: PROCESSED + DROPPED = %0d, tags presented %0d", where, processed + dropped, m_presented));
    reg_read(REG_UNBINNED, value);
    if (m_unbinned_unknown) m_unbinned = value;
    else if (value !== m_unbinned) fail($sformatf("%s: UNBINNED %0d, expected %0d", where, value, m_unbinned));
    expect_reg(REG_NOEPOCH, m_noepoch, 32'hFFFF_FFFF, {where, ": NOEPOCH"});
    expect_reg(REG_SNAP_COUNT, m_snap_count, 32'hFFFF_FFFF, {where, ": SNAP_COUNT"});
    reg_read(REG_LAST_TIME, value);
    if (m_last_known && !m_last_unknown && value !== m_last_time)
      fail($sformatf("%s: LAST_TIME %h, expected %h", where, value, m_last_time));
    if (stat_tag_time !== value) fail($sformatf("%s: stat_tag_time %h, LAST_TIME %h", where, stat_tag_time, value));
    // a read of POPPED captures OCCUPIED at the same instant
    reg_read(REG_POPPED, popped);
    reg_read(REG_OCCUPIED, occupied);
    if (occupied !== popped) fail($sformatf("%s: OCCUPIED %0d, POPPED %0d", where, occupied, popped));
    if (m_popped_unknown) begin
      if (popped < m_popped) fail($sformatf("%s: POPPED %0d below %0d", where, popped, m_popped));
      m_popped = popped;
      m_popped_unknown = m_amb;
    end else if (popped !== m_popped) begin
      fail($sformatf("%s: POPPED %0d, expected %0d", where, popped, m_popped));
    end
    status_mask = {m_seen_known, frozen_known(), 1'b1, !m_late_unknown, 1'b1};
    status = {m_tags_since_por != 0, frozen_expected(), m_refused, m_late, m_overflow};
    reg_read(REG_QSTATUS, value);
    if ((value[4:0] & status_mask) !== (status & status_mask))
      fail($sformatf("%s: QSTATUS %b, expected %b (mask %b)", where, value[4:0], status, status_mask));
    expect_reg(REG_QCTRL, {31'd0, m_track}, 32'd1, {where, ": QCTRL"});
    if (frozen_known() && stat_flags[1] !== frozen_expected())
      fail($sformatf("%s: stat_flags[1] frozen = %b, expected %b", where, stat_flags[1], frozen_expected()));
    if (stat_flags[2] !== m_overflow) fail($sformatf("%s: stat_flags[2] = %b", where, stat_flags[2]));
    if (stat_flags[6] !== m_overflow_since_stream)
      fail($sformatf("%s: stat_flags[6] bin overflow since the last stream = %b, expected %b", where, stat_flags[6],
                     m_overflow_since_stream));
    if (m_seen_known && stat_flags[3] !== (m_tags_since_por != 0))
      fail($sformatf("%s: stat_flags[3] = %b", where, stat_flags[3]));
    if (stat_flags[4] !== 1'b0) fail($sformatf("%s: stat_flags[4] clear busy", where));
    if (stat_flags[5] !== !m_pend_valid) fail($sformatf("%s: stat_flags[5] = %b", where, stat_flags[5]));
    if (stat_flags[0] !== (m_toggle_ref ^ m_snap_count[0])) fail($sformatf("%s: stat_flags[0]", where));
    check_snaps(where);
  endtask

  task automatic quiet_check(string where);
    settle();
    check_state(where);
    tdc_resume();
  endtask

  // ------------------------------------------------------------------
  // histogram dump

  task automatic dump_histogram(bit shuffled, string where);
    int order[1024];
    int n;
    int swap;
    int errors_before;
    if (m_binning) begin
      fail($sformatf("bench: %s dump outside a freeze window", where));
      return;
    end
    n = 0;
    while (stat_flags[1] !== 1'b1 && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= 4000) begin
      fail($sformatf("%s: frozen flag not raised", where));
      return;
    end
    repeat (16) @(posedge core_clk);
    for (int i = 0; i < 1024; i++) order[i] = i;
    if (shuffled) begin
      for (int i = 1023; i > 0; i--) begin
        int j;
        j = below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    errors_before = dump_errors;
    @(posedge core_clk);
    #(DRIVE);
    for (int i = 0; i < 1024; i++) begin
      dump_read = 1'b1;
      dump_addr = 10'(order[i]);
      @(posedge core_clk);
      #(DRIVE);
      if (shuffled && below(4) == 0) begin
        dump_read = 1'b0;
        dump_addr = 10'(random32());
        repeat (below(3) + 1) begin
          @(posedge core_clk);
          #(DRIVE);
        end
      end
    end
    dump_read = 1'b0;
    dump_addr = 10'(random32());
    m_overflow_since_stream = 1'b0;
    repeat (6) @(posedge core_clk);
    if (dump_queue.size() != 0) fail($sformatf("%s: dump words left unchecked", where));
    if (shuffled) progress($sformatf("%s: dump of 1,024 words in random order, %0d mismatches", where,
                                     dump_errors - errors_before));
    else progress($sformatf("%s: dump of 1,024 words, %0d mismatches", where, dump_errors - errors_before));
  endtask

  // freeze, dump and thaw with tags running
  task automatic freeze_and_dump(bit shuffled, bit second, string where);
    broadcast_ahead(between(60, 300), FREEZE);
    wait_activation({where, " freeze"});
    dump_histogram(shuffled, where);
    if (second) dump_histogram(!shuffled, {where, " again"});
    broadcast_ahead(between(60, 300), THAW);
    wait_activation({where, " thaw"});
  endtask

  // ------------------------------------------------------------------
  // resets

  int clear_limit = 1500;

  task automatic check_clear(string where);
    int n;
    bit busy;
    n = 0;
    busy = 1'b0;
    while (n < clear_limit) begin
      @(posedge core_clk);
      n++;
      if (stat_flags[4] === 1'b1) busy = 1'b1;
      else if (busy && stat_flags[4] === 1'b0) break;
      if (n == 16 && !busy) fail($sformatf("%s: clear busy flag not raised", where));
    end
    if (n >= clear_limit) fail($sformatf("%s: histogram clear still busy after %0d cycles", where, n));
    else progress($sformatf("%s: histogram clear took %0d cycles", where, n));
    repeat (4) @(posedge core_clk);
    m_toggle_ref = stat_flags[0];
  endtask

  task automatic hold_tags(bit on);
    req_tag_hold = on;
    while (tag_hold !== on) @(posedge tdc_clk);
  endtask

  task automatic power_on(string where);
    monitors_on = 1'b0;
    core_por_n = 1'b0;
    core_rst_n = 1'b0;
    fifo_clear_core = 1'b1;
    reset_core_inputs();
    req_tdc_por_n = 1'b0;
    req_tdc_rst_n = 1'b0;
    req_fifo_clear_tdc = 1'b1;
    req_tag_hold = 1'b1;
    tag_hold = 1'b1;
    tags_on = 1'b0;
    if (!tdc_run) tdc_resume();
    repeat (20) @(posedge core_clk);
    while (tdc_por_n !== 1'b0 || tdc_rst_n !== 1'b0) @(posedge tdc_clk);
    tdc_edges(4);
    model_power_on();
    req_tdc_por_n = 1'b1;
    req_tdc_rst_n = 1'b1;
    req_fifo_clear_tdc = 1'b0;
    tdc_edges(2);
    @(posedge core_clk);
    #(DRIVE);
    core_por_n = 1'b1;
    core_rst_n = 1'b1;
    fifo_clear_core = 1'b0;
    monitors_on = 1'b1;
    check_clear(where);
    hold_tags(1'b0);
    progress($sformatf("%s: out of reset", where));
  endtask

  // a reset sequence as the top runs it: hold, reset with both fifo clears, release
  task automatic soft_reset(bit core, bit tdc, string where);
    logic [31:0] result;
    logic [31:0] code_value;
    logic [8:0]  code_word;
    progress($sformatf("%s: reset sequence (core %0d, tdc %0d)", where, core, tdc));
    hold_tags(1'b1);
    repeat (64) @(posedge core_clk);
    @(posedge core_clk);
    #(DRIVE);
    fifo_clear_core = 1'b1;
    if (core) begin
      core_rst_n = 1'b0;
      reset_core_inputs();
      model_core_reset();
      m_seen_known = 1'b0;
    end
    req_fifo_clear_tdc = 1'b1;
    if (tdc) begin
      req_tdc_rst_n = 1'b0;
      m_seen_known = 1'b0;
    end
    repeat (16) @(posedge core_clk);
    // a tdc reset alone ends the hold; drop it while the domain is still in reset
    if (tdc && !core) hold_tags(1'b0);
    repeat (2) @(posedge core_clk);

    // release, with an access in the first cycle
    @(posedge core_clk);
    #(DRIVE);
    fifo_clear_core = 1'b0;
    code_word = 9'(below(512));
    code_value = random32();
    if (core) begin
      core_rst_n = 1'b1;
      if (tdc) cfg_issue(1'b1, REG_CODE + 10'(code_word), code_value, result);
      else cfg_issue(1'b0, REG_PROCESSED, 32'd0, result);
      if (tdc) begin
        if (result[0] !== 1'b0) fail($sformatf("%s: CODE write in the first cycle refused", where));
        m_code[code_word] = code_value;
      end else if (result !== m_processed) begin
        fail($sformatf("%s: PROCESSED in the first cycle %0d, expected %0d (kept)", where, result, m_processed));
      end
    end
    release_tag = tdc;
    req_fifo_clear_tdc = 1'b0;
    if (tdc) req_tdc_rst_n = 1'b1;
    tdc_edges(3);
    if (core) begin
      check_clear(where);
      hold_tags(1'b0);
      if (tdc) expect_reg(REG_CODE + 10'(code_word), code_value, 32'hFFFF_FFFF, {where, ": CODE word written in the first cycle"});
    end
  endtask

  // ------------------------------------------------------------------
  // forwarding bursts: the fifo fills while the core clock is stopped, then drains back to back

  typedef struct {
    bit          marker;
    logic [31:0] time_value;
  } planned_t;

  task automatic forwarding_burst(int index);
    planned_t    entries[$];
    script_item_t items[$];
    int          idle;
    int          target;
    int          gap;
    int          k;
    int          reference;
    logic [31:0] next_marker;
    logic [31:0] t;
    logic [31:0] epoch_t;
    logic [31:0] phi;
    logic [31:0] wanted;
    logic [47:0] product;
    logic [23:0] count;
    logic [23:0] rate;
    logic [10:0] bin;
    logic [7:0]  fine;
    logic [14:0] hc;

    settle();
    idle = m_idle;
    next_marker = m_next_marker;
    count = tdc_count;
    target = (below(3) == 0) ? FIFO_DEPTH : between(5, FIFO_DEPTH);

    // the lead-in of run_script_core_stopped
    count += 24'd4;
    idle += 4;
    while (entries.size() < target) begin
      int room;
      room = target - entries.size();
      case (below(10))
        0, 1, 2, 3: gap = 0;
        4, 5, 6:    gap = between(1, 5);
        7, 8:       gap = (room >= 2) ? between(16, 20) : between(1, 9);
        default:    gap = (room >= 3) ? between(32, 36) : 0;
      endcase
      for (int g = 0; g < gap; g++) begin
        count++;
        items.push_back(idle_item());
        idle++;
        if (idle == MARKER_IDLE) begin
          planned_t marker;
          marker.marker = 1'b1;
          marker.time_value = next_marker;
          entries.push_back(marker);
          next_marker = next_marker + 32'd4096;
          idle = 0;
        end
      end
      begin
        planned_t tag;
        count++;
        fine = 8'(random32());
        t = {count, fine};
        items.push_back(tag_item(fine));
        tag.marker = 1'b0;
        tag.time_value = t;
        entries.push_back(tag);
        idle = 0;
        next_marker = t + 32'd4096;
      end
    end

    // the next epoch takes over at entry k and lands near an earlier word
    k = between(1, entries.size() - 1);
    epoch_t = entries[k - 1].time_value + 32'd1 + (random32() % (entries[k].time_value - entries[k - 1].time_value));
    reference = k - between(1, (k < 4) ? k : 4);
    hc = half_chip(entries[reference].time_value, m_cur_time, m_cur_phase, m_cur_rate);
    bin = hc[10:0];
    case (below(8))
      0, 1, 2: bin = bin;
      3, 4:    bin = bin ^ 11'd1;
      5:       bin = bin + 11'd2;
      6:       bin = bin ^ 11'h400;
      default: bin = 11'(random32());
    endcase
    case (below(5))
      0:       rate = 24'd0;
      1:       rate = 24'(below(1 << 19));
      2, 3:    rate = 24'(between(1 << 19, 1 << 21));
      default: rate = 24'(random32() >> 10);
    endcase
    wanted = {4'(random32()), bin, 17'(random32())};
    product = 48'(24'(entries[k].time_value - epoch_t)) * 48'(rate);
    phi = wanted - product[46:15];
    broadcast(epoch_t, phi, rate, 2'b00);

    clear_history();
    burst_tracking = 1'b1;
    run_script_core_stopped(items);
    tdc_edges(2);
    burst_tracking = 1'b0;
    m_fill_mode = 1'b0;
    core_run = 1'b1;
    wait_activation($sformatf("burst %0d", index));
    if (index % 8 == 0) check_snaps($sformatf("burst %0d", index));
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    logic [31:0] occupied;
    logic [31:0] popped;
    power_on("workload");
    load_code(1'b0);
    set_track(1'b1);
    set_traffic(between(300, 1024), 12);
    tags_on = 1'b1;
    tdc_edges(between(60, 200));
    quiet_check("before the first epoch");
    for (int k = 0; k < 16; k++) begin
      logic [1:0] flags;
      flags = 2'b00;
      if (k == 6 || k == 13) flags = FREEZE;
      if (k == 7 || k == 14) flags = THAW;
      set_traffic(between(100, 1024), between(1, 12));
      if (k == 3 || k == 9 || k == 10) broadcast_past(32'(between(0, 16'hFFFF)) << 8, flags);
      else broadcast_ahead(between(40, 1500), flags);
      wait_activation($sformatf("epoch %0d", k));
      check_snaps($sformatf("epoch %0d", k));
      if (flags == FREEZE) begin
        progress($sformatf("epoch %0d froze the histogram", k));
        dump_histogram(k == 13, $sformatf("epoch %0d", k));
      end
      if (k == 9) set_track(1'b0);
      if (k == 11) set_track(1'b1);
      if (k % 4 == 2) quiet_check($sformatf("epoch %0d", k));
    end
    broadcast_ahead(between(40, 400), FREEZE);
    wait_activation("final freeze");
    dump_histogram(1'b0, "final");
    quiet_check("end of workload");
    // a read of POPPED captures OCCUPIED at the same instant
    reg_read(REG_POPPED, popped);
    reg_read(REG_OCCUPIED, occupied);
    progress($sformatf("%0d tags presented, %0d processed, %0d markers, %0d epochs",
                       m_presented, m_processed, m_markers, m_snap_count));
    if (occupied == 0) fail("OCCUPIED is zero after the workload");
    else $display("FIGURE detections_per_kcycle %0d", (64'(popped) * 1000) / 64'(occupied));
  endtask

  task automatic run_histogram();
    power_on("histogram");
    load_code(1'b0);
    set_track(1'b1);
    set_traffic(1024, 1);
    tags_on = 1'b1;
    broadcast_ahead(50, 2'b00);
    wait_activation("first epoch");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 3; k++) begin
        set_traffic(between(200, 1024), between(1, 12));
        broadcast_ahead(between(200, 1500), 2'b00);
        wait_activation($sformatf("round %0d epoch %0d", round, k));
      end
      broadcast_ahead(between(100, 300), FREEZE);
      wait_activation($sformatf("round %0d freeze", round));
      dump_histogram(round == 1, $sformatf("round %0d", round));
      // tags keep arriving while frozen; a second dump reads zeros
      tdc_edges(between(100, 400));
      dump_histogram(round != 1, $sformatf("round %0d second", round));
      if (round == 0) begin
        broadcast_ahead(between(100, 300), FREEZE);
        wait_activation("freeze while frozen");
        quiet_check("freeze while frozen");
      end
      quiet_check($sformatf("round %0d frozen", round));
      broadcast_ahead(between(100, 300), THAW);
      wait_activation($sformatf("round %0d thaw", round));
      if (round == 1) begin
        broadcast_ahead(between(100, 300), THAW);
        wait_activation("thaw while binning");
      end
      quiet_check($sformatf("round %0d thawed", round));
    end
    freeze_and_dump(1'b0, 1'b0, "final");
    quiet_check("end of histogram run");
  endtask

  task automatic run_forwarding();
    int covered;
    power_on("forwarding");
    load_code(1'b0);
    set_track(1'b1);
    for (int i = 0; i < 81; i++) pattern_seen[i] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      alias_seen[p] = 0;
      hazard_hits[p] = 0;
    end
    set_traffic(1024, 1);
    tags_on = 1'b1;
    broadcast_ahead(50, 2'b00);
    wait_activation("first epoch");
    tags_on = 1'b0;
    for (int b = 0; b < 360; b++) begin
      forwarding_burst(b);
      if (b % 90 == 89) begin
        tags_on = 1'b1;
        set_traffic(1024, 1);
        freeze_and_dump(b == 179, 1'b0, $sformatf("after burst %0d", b));
        tags_on = 1'b0;
        quiet_check($sformatf("after burst %0d", b));
      end
    end
    covered = 0;
    for (int i = 0; i < 81; i++) covered += pattern_seen[i];
    progress($sformatf("same-word hits at distance 1..4: %0d %0d %0d %0d, other memory at the same address: %0d %0d %0d %0d",
                       hazard_hits[0], hazard_hits[1], hazard_hits[2], hazard_hits[3],
                       alias_seen[0], alias_seen[1], alias_seen[2], alias_seen[3]));
    progress($sformatf("forwarding patterns over four earlier slots: %0d of 81", covered));
    // every set of distances with a hit on the same word, first on the same bin, then on the other
    for (int mask = 1; mask < 16; mask++) begin
      int same_index;
      int other_index;
      int weight;
      same_index = 0;
      other_index = 0;
      weight = 1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          same_index += weight;
          other_index += 2 * weight;
        end
        weight *= 3;
      end
      if (!pattern_seen[same_index]) fail($sformatf("bench: no burst with same-bin hits at distances %b", 4'(mask)));
      if (!pattern_seen[other_index]) fail($sformatf("bench: no burst with other-bin hits at distances %b", 4'(mask)));
    end
    tags_on = 1'b1;
    freeze_and_dump(1'b0, 1'b0, "final");
    quiet_check("end of forwarding run");
  endtask

  task automatic hits_on(int bin, int target_count, string where);
    logic [31:0] phi;
    phi = {4'(random32()), 11'(bin), 17'(random32())};
    broadcast({tdc_count + 24'd40, 8'(random32())}, phi, 24'd0, 2'b00);
    wait_activation(where);
    check_snaps(where);
    while (m_bin[bin] < 16'(target_count) && m_bin[bin] != 16'hFFFF) @(posedge tdc_clk);
  endtask

  task automatic exact_hits(int count);
    script_item_t items[$];
    for (int i = 0; i < count; i++) items.push_back(tag_item(8'(random32())));
    settle();
    run_script(items);
  endtask

  task automatic run_saturation();
    int word;
    int even;
    int odd;
    power_on("saturation");
    load_code(1'b0);
    set_track(1'b1);
    word = below(1024);
    even = 2 * word;
    odd = even + 1;
    progress($sformatf("saturating bins %0d and %0d of word %0d", even, odd, word));
    set_traffic(1024, 1);
    tags_on = 1'b1;
    hits_on(even, 40000, "even bin");
    hits_on(odd, 1000, "odd bin");
    hits_on(even, 65000, "even bin again");
    tags_on = 1'b0;
    exact_hits(65535 - int'(m_bin[even]));
    quiet_check("even bin at 65,535");
    exact_hits(1);
    quiet_check("even bin past 65,535");
    if (!m_overflow) fail("bench: saturation not reached");
    settle();
    reg_write(REG_QSTATUS_CLEAR, 32'd1);
    check_state("overflow cleared");
    tdc_resume();
    exact_hits(10);
    quiet_check("overflow again");

    // a core reset clears the overflow since the last stream
    soft_reset(1'b1, 1'b0, "core reset after an overflow");
    quiet_check("core reset after an overflow");
    load_code(1'b0);
    set_track(1'b1);
    tags_on = 1'b1;
    hits_on(odd, 40000, "odd bin");
    hits_on(odd, 65535, "odd bin again");
    tdc_edges(200);
    quiet_check("odd bin past 65,535");
    hits_on((even + 2) % 2048, 300, "next word");
    hits_on((even + 2047) % 2048, 300, "previous word");
    set_traffic(600, 8);
    broadcast_ahead(40, FREEZE);
    wait_activation("freeze");
    dump_histogram(1'b0, "saturated");
    settle();
    check_state("end of saturation run");
    reg_write(REG_QSTATUS_CLEAR, 32'd1);
    check_state("overflow cleared at the end");
  endtask

  task automatic gap_test(int gap, string where);
    script_item_t items[$];
    settle();
    items.push_back(tag_item(8'(random32())));
    for (int i = 0; i < gap; i++) items.push_back(idle_item());
    items.push_back(tag_item(8'(random32())));
    run_script(items);
    quiet_check(where);
  endtask

  task automatic marker_epoch(int offset, logic [1:0] flags, int idles, string where);
    script_item_t items[$];
    logic [31:0] first;
    logic [7:0]  fine;
    settle();
    fine = 8'(random32());
    first = {tdc_count + 24'd1, fine};
    broadcast(first + 32'(offset), random32(), random_rate(), flags);
    items.push_back(tag_item(fine));
    for (int i = 0; i < idles; i++) items.push_back(idle_item());
    run_script(items);
    settle();
    if (m_pend_valid) fail($sformatf("bench: %s epoch not reached by the markers", where));
    check_state(where);
    tdc_resume();
  endtask

  // the first tag after a fifo clear ends the idle frozen state, with binning on
  task automatic first_tag_unfreezes(string where);
    script_item_t items[$];
    int lag;
    int after;
    int raised;
    bit early;
    settle();
    if (!m_binning || m_tag_popped) fail($sformatf("bench: %s: quadrant not idle with binning on", where));
    if (stat_flags[1] !== 1'b1) fail($sformatf("%s: idle, stat_flags[1] frozen = %b, expected 1", where, stat_flags[1]));
    items.push_back(tag_item(8'(random32())));
    for (int i = 0; i < 40; i++) items.push_back(idle_item());
    lag = 0;
    after = 0;
    raised = 0;
    early = 1'b0;
    fork
      run_script(items);
      begin
        while (!m_tag_popped) begin
          @(posedge core_clk);
          if (!m_tag_popped && stat_flags[1] !== 1'b1) early = 1'b1;
        end
        while (stat_flags[1] !== 1'b0 && lag < 40) begin
          @(posedge core_clk);
          lag++;
        end
        while (script_left > 0) begin
          @(posedge core_clk);
          after++;
          if (stat_flags[1] !== 1'b0 && raised == 0) raised = after;
        end
      end
    join
    if (early) fail($sformatf("%s: frozen dropped before the first tag", where));
    // the write pointer crosses a two-stage synchronizer, so eight core cycles are allowed
    if (lag > 8) fail($sformatf("%s: frozen still 1 %0d core cycles after the first tag", where, lag));
    else progress($sformatf("%s: frozen dropped %0d core cycles after the first tag", where, lag));
    if (raised > 0)
      fail($sformatf("%s: frozen back to 1 in core cycle %0d after it dropped, with binning on", where, raised));
    quiet_check(where);
  endtask

  // tdc reset with both fifo clears, as the top's TDC_RESET sequence gives them
  task automatic tdc_fifo_clear();
    settle();
    tdc_resume();
    req_tdc_rst_n = 1'b0;
    req_fifo_clear_tdc = 1'b1;
    @(posedge core_clk);
    #(DRIVE);
    fifo_clear_core = 1'b1;
    m_seen_known = 1'b0;
    repeat (16) @(posedge core_clk);
    #(DRIVE);
    fifo_clear_core = 1'b0;
    req_tdc_rst_n = 1'b1;
    req_fifo_clear_tdc = 1'b0;
  endtask

  // The top reads word 0 in the cycle after the edge at which it saw
  // frozen, then one word a cycle. The first tag after a fifo clear goes in `lead` core
  // edges before that edge, and counts as held until the bench knows whether a stream
  // started; pop is the edge of its pop, counted from that edge.
  task automatic stream_meets_first_tag(int lead, output bit decided, output int pop);
    script_item_t items[$];
    logic [31:0] tag;
    int low;
    bit kept;
    string where;
    where = $sformatf("stream decided %0d core edges after the first tag", lead + 1);
    tdc_fifo_clear();
    tdc_edges(40);
    settle();
    if (!m_binning || m_tag_popped) fail($sformatf("bench: %s: quadrant not idle with binning on", where));
    if (stat_flags[1] !== 1'b1) fail($sformatf("%s: idle, stat_flags[1] frozen = %b, expected 1", where, stat_flags[1]));
    m_binning = 1'b0;
    items.push_back(tag_item(8'(random32())));
    for (int i = 0; i < 40; i++) items.push_back(idle_item());
    decided = 1'b0;
    pop = -99;
    low = 0;
    kept = 1'b0;
    fork
      run_script(items);
      begin
        wait (m_tag_popped);
        tag = m_last_time;
        repeat (lead + 1) @(posedge core_clk);
        decided = stat_flags[1] === 1'b1;
        if (stat_tag_time === tag) pop = -2;
        #(DRIVE);
        dump_read = decided;
        dump_addr = 10'd0;
        // frozen through the cycle after the read of word 1023, then the tag ends it
        for (int edge_index = 1; edge_index <= (decided ? 1026 : 12); edge_index++) begin
          @(posedge core_clk);
          if (decided && edge_index <= 1025 && stat_flags[1] !== 1'b1 && low == 0) low = edge_index;
          if (decided && edge_index == 1026 && pop != -99 && stat_flags[1] !== 1'b0) kept = 1'b1;
          if (pop == -99 && stat_tag_time === tag) pop = edge_index - 2;
          #(DRIVE);
          if (decided && edge_index < 1024) dump_addr = 10'(edge_index);
          else dump_read = 1'b0;
        end
        dump_addr = 10'(random32());
      end
    join
    repeat (6) @(posedge core_clk);
    if (decided) begin
      progress($sformatf("%s: held, tag popped at edge %0d of the stream", where, pop));
      m_overflow_since_stream = 1'b0;
      if (low != 0) fail($sformatf("%s: stat_flags[1] low in cycle %0d of the stream, tag popped at edge %0d",
                                   where, low, pop));
      if (kept) fail($sformatf("%s: stat_flags[1] still high two cycles after the last read", where));
      quiet_check($sformatf("%s, held", where));
      broadcast_ahead(between(60, 300), THAW);
      wait_activation($sformatf("%s, thaw", where));
    end else begin
      progress($sformatf("%s: frozen low at the decision, tag popped at edge %0d", where, pop));
      m_binning = 1'b1;
      m_unbinned--;
      if (m_tag_mapped) begin
        if (m_bin[m_tag_bin] == 16'hFFFF) begin
          m_overflow = 1'b1;
          m_overflow_since_stream = 1'b1;
        end else begin
          m_bin[m_tag_bin] = m_bin[m_tag_bin] + 16'd1;
        end
      end
    end
    quiet_check(where);
  endtask

  // decisions from before the idle quadrant's first tag pops to after, so that one meets it
  task automatic streams_meet_first_tag();
    bit decided;
    int pop;
    bit met;
    met = 1'b0;
    for (int lead = 0; lead < 8; lead++) begin
      stream_meets_first_tag(lead, decided, pop);
      if (decided && (pop == 0 || pop == 1)) met = 1'b1;
    end
    if (!met) fail("bench: no stream decision met the first tag's pop");
  endtask

  task automatic run_markers();
    script_item_t items[$];
    power_on("markers");
    load_code(1'b0);
    set_track(1'b1);
    set_traffic(700, 10);
    tags_on = 1'b1;
    broadcast_ahead(60, 2'b00);
    wait_activation("first epoch");
    tags_on = 1'b0;
    quiet_check("first epoch");
    gap_test(15, "gap of 15");
    gap_test(16, "gap of 16");
    gap_test(17, "gap of 17");
    gap_test(40, "gap of 40");
    gap_test(31, "gap of 31");
    gap_test(32, "gap of 32");
    gap_test(48, "gap of 48");

    // marker times mid-gap
    settle();
    items.delete();
    items.push_back(tag_item(8'(random32())));
    for (int i = 0; i < 20; i++) items.push_back(idle_item());
    run_script(items);
    quiet_check("one marker");
    items.delete();
    for (int i = 0; i < 16; i++) items.push_back(idle_item());
    settle();
    run_script(items);
    quiet_check("two markers");

    // epochs reached by markers, at and around the boundary
    marker_epoch(1 + below(4095), 2'b00, 20, "epoch reached by the first marker");
    marker_epoch(4096, 2'b00, 20, "epoch at the first marker time");
    marker_epoch(4097, 2'b00, 36, "epoch reached by the second marker");
    marker_epoch(between(10, 4000), FREEZE, 20, "freeze by a marker");
    dump_histogram(1'b0, "frozen by a marker");
    marker_epoch(between(10, 4000), THAW, 20, "thaw by a marker");

    // markers are neither counted nor binned nor lag-counted
    set_traffic(70, 40);
    tags_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      broadcast_ahead(between(300, 800), 2'b00);
      wait_activation($sformatf("sparse epoch %0d", k));
      check_snaps($sformatf("sparse epoch %0d", k));
    end
    tags_on = 1'b0;
    quiet_check("sparse tags");

    // a full fifo discards markers
    settle();
    items.delete();
    for (int i = 0; i < FIFO_DEPTH; i++) items.push_back(tag_item(8'(random32())));
    for (int i = 0; i < 34; i++) items.push_back(idle_item());
    run_script_core_stopped(items);
    m_fill_mode = 1'b0;
    core_run = 1'b1;
    tdc_edges(18);
    if (m_markers_lost != 2) fail($sformatf("bench: %0d markers met the full fifo, 2 planned", m_markers_lost));
    quiet_check("markers against a full fifo");

    // no markers after a tdc reset until the first tag
    tdc_fifo_clear();
    tdc_edges(60);
    quiet_check("60 idle cycles after a tdc reset");
    items.delete();
    for (int i = 0; i < 60; i++) items.push_back(idle_item());
    settle();
    run_script(items);
    quiet_check("120 idle cycles after a tdc reset");
    first_tag_unfreezes("markers after the first tag");
    streams_meet_first_tag();

    set_traffic(1024, 1);
    tags_on = 1'b1;
    freeze_and_dump(1'b1, 1'b0, "final");
    quiet_check("end of marker run");
  endtask

  task automatic fill_fifo(int tags, string where);
    script_item_t items[$];
    settle();
    for (int i = 0; i < tags; i++) begin
      items.push_back(tag_item(8'(random32())));
      if (below(4) == 0) begin
        repeat (between(1, 3)) items.push_back(idle_item());
      end
    end
    run_script_core_stopped(items);
    tdc_edges(2);
    m_fill_mode = 1'b0;
    core_run = 1'b1;
    items.delete();
    for (int i = 0; i < 8; i++) items.push_back(idle_item());
    for (int i = 0; i < 6; i++) items.push_back(tag_item(8'(random32())));
    run_script(items);
    quiet_check(where);
  endtask

  task automatic run_fifo();
    script_item_t items[$];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] first_time;
    power_on("fifo");
    load_code(1'b0);
    set_track(1'b1);
    set_traffic(800, 10);
    tags_on = 1'b1;
    broadcast_ahead(60, 2'b00);
    wait_activation("first epoch");
    tags_on = 1'b0;
    quiet_check("first epoch");

    // core clock stopped: sixteen entries, the rest dropped
    fill_fifo(FIFO_DEPTH, "exactly full");
    fill_fifo(FIFO_DEPTH + 1, "one over");
    fill_fifo(FIFO_DEPTH + between(2, 5), "several over");
    fill_fifo(between(4, 15), "part full");

    // tag_hold drops, and DROPPED read while drops go on
    set_traffic(1024, 1);
    tags_on = 1'b1;
    tdc_edges(20);
    hold_tags(1'b1);
    for (int i = 0; i < 12; i++) begin
      low = m_dropped;
      reg_read(REG_DROPPED, value);
      if (value > m_dropped || value + 32'd5 < low)
        fail($sformatf("DROPPED read %0d during drops, model between %0d and %0d", value, low, m_dropped));
    end
    hold_tags(1'b0);
    tdc_edges(40);
    quiet_check("after tag_hold");

    // short holds with tags in between
    for (int i = 0; i < 4; i++) begin
      hold_tags(1'b1);
      tdc_edges(between(1, 4));
      hold_tags(1'b0);
      tdc_edges(between(5, 30));
    end
    quiet_check("short holds");

    // fifo pointer clear on both sides, with the pointers away from zero
    for (int round = 0; round < 2; round++) begin
      settle();
      if (m_fifo_writes % 16 == 0) begin
        items.delete();
        items.push_back(tag_item(8'(random32())));
        run_script(items);
        settle();
      end
      progress($sformatf("fifo clear with %0d entries written since the last clear", m_fifo_writes));
      tdc_resume();
      tags_on = 1'b0;
      hold_tags(1'b1);
      req_fifo_clear_tdc = 1'b1;
      @(posedge core_clk);
      #(DRIVE);
      fifo_clear_core = 1'b1;
      repeat (16) @(posedge core_clk);
      #(DRIVE);
      fifo_clear_core = 1'b0;
      req_fifo_clear_tdc = 1'b0;
      tdc_edges(2);
      hold_tags(1'b0);
      tags_on = 1'b1;
      tdc_edges(between(200, 400));
      quiet_check($sformatf("after fifo clear %0d", round));
    end

    // EPOCH_LATE at the 2^24 boundary; the checks run before any marker can follow
    tags_on = 1'b0;
    settle();
    first_time = {tdc_count + 24'd1, 8'(random32())};
    broadcast(first_time - 32'h00FF_FFFF, random32(), random_rate(), 2'b00);
    items.delete();
    items.push_back(tag_item(first_time[7:0]));
    run_script(items);
    settle();
    check_state("a tag 2^24 - 1 after its epoch");
    first_time = {tdc_count + 24'd1, 8'(random32())};
    broadcast(first_time - 32'h0100_0000, random32(), random_rate(), 2'b00);
    items.delete();
    items.push_back(tag_item(first_time[7:0]));
    run_script(items);
    settle();
    check_state("a tag 2^24 after its epoch");
    if (!m_late) fail("bench: EPOCH_LATE not reached");
    reg_write(REG_QSTATUS_CLEAR, 32'd5);
    reg_write(REG_QSTATUS_CLEAR, 32'd2);
    check_state("EPOCH_LATE cleared");
    tdc_resume();

    // late epochs keep mapping with d[23:0]
    set_traffic(900, 6);
    tags_on = 1'b1;
    for (int k = 0; k < 3; k++) begin
      broadcast_past(32'h0100_0000 + (random32() % 32'h7E00_0000), 2'b00);
      wait_activation($sformatf("late epoch %0d", k));
      check_snaps($sformatf("late epoch %0d", k));
    end
    freeze_and_dump(1'b0, 1'b0, "late epochs");
    quiet_check("late epochs");

    // an epoch half the range behind activates, one exactly half the range away never does
    tags_on = 1'b0;
    settle();
    first_time = {tdc_count + 24'd1, 8'h00};
    broadcast(first_time - 32'h7FFF_FFFF, random32(), random_rate(), 2'b00);
    items.delete();
    items.push_back(tag_item(8'h00));
    run_script(items);
    quiet_check("epoch 2^31 - 1 behind");
    settle();
    first_time = {tdc_count + 24'd1, 8'h00};
    broadcast(first_time - 32'h8000_0000, random32(), random_rate(), 2'b00);
    tdc_resume();
    tags_on = 1'b1;
    tdc_edges(300);
    quiet_check("epoch 2^31 away stays pending");
  endtask

  task automatic run_resets();
    power_on("resets");
    load_code(1'b1);
    set_track(1'b1);
    set_traffic(between(500, 1024), 8);
    tags_on = 1'b1;
    broadcast_ahead(60, 2'b00);
    wait_activation("first epoch");
    broadcast_ahead(between(300, 800), 2'b00);
    wait_activation("second epoch");
    tdc_edges(200);
    quiet_check("before the core reset");

    // core reset mid-traffic
    soft_reset(1'b1, 1'b0, "core reset");
    quiet_check("after the core reset");
    load_code(1'b0);
    set_track(1'b1);
    broadcast_ahead(60, 2'b00);
    wait_activation("epoch after the core reset");
    freeze_and_dump(1'b0, 1'b0, "after the core reset");
    quiet_check("traffic after the core reset");

    // tdc reset mid-traffic, with an epoch pending across it
    broadcast_ahead(3000, 2'b00);
    soft_reset(1'b0, 1'b1, "tdc reset");
    wait_activation("epoch pending across the tdc reset");
    check_snaps("epoch pending across the tdc reset");
    quiet_check("after the tdc reset");

    // both
    broadcast_ahead(200, 2'b00);
    wait_activation("epoch before both resets");
    soft_reset(1'b1, 1'b1, "core and tdc reset");
    quiet_check("after both resets");
    load_code(1'b0);
    set_track(1'b1);
    broadcast_ahead(60, 2'b00);
    wait_activation("epoch after both resets");
    tdc_edges(500);
    freeze_and_dump(1'b1, 1'b0, "after both resets");
    quiet_check("traffic after both resets");

    // power-on reset mid-traffic clears PROCESSED and DROPPED
    power_on("second power-on");
    quiet_check("after the second power-on");
    tags_on = 1'b1;
    load_code(1'b0);
    set_track(1'b1);
    broadcast_ahead(60, 2'b00);
    wait_activation("epoch after the second power-on");
    tdc_edges(300);
    freeze_and_dump(1'b0, 1'b0, "after the second power-on");
    quiet_check("end of reset run");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] values[$];
    int words[8];
    logic [9:0] read_only[11];
    power_on("registers");
    quiet_check("after power-on");
    load_code(1'b1);

    // refused code writes leave the memory unchanged
    set_track(1'b1);
    for (int i = 0; i < 8; i++) begin
      words[i] = below(512);
      expect_reg(REG_CODE + 10'(words[i]), 32'd0, 32'hFFFF_FFFF, "CODE read with TRACK=1");
      reg_write(REG_CODE + 10'(words[i]), ~m_code[words[i]]);
    end
    quiet_check("refused code writes");
    set_track(1'b0);
    for (int i = 0; i < 8; i++)
      expect_reg(REG_CODE + 10'(words[i]), m_code[words[i]], 32'hFFFF_FFFF, "CODE after a refused write");

    // sticky bits clear one at a time
    set_track(1'b1);
    set_traffic(900, 4);
    tags_on = 1'b1;
    broadcast_past(32'h0100_0000 + 32'(below(1 << 20)), 2'b00);
    wait_activation("late epoch");
    tags_on = 1'b0;
    settle();
    check_state("EPOCH_LATE and CODE_REFUSED set");
    reg_write(REG_QSTATUS_CLEAR, 32'd1);
    reg_write(REG_QSTATUS_CLEAR, 32'hFFFF_FFF8);
    check_state("no sticky bit cleared");
    reg_write(REG_QSTATUS_CLEAR, 32'd4);
    check_state("CODE_REFUSED cleared");
    reg_write(REG_QSTATUS_CLEAR, 32'd2);
    check_state("EPOCH_LATE cleared");
    tdc_resume();

    // writes to read-only registers are ignored
    read_only = '{REG_QSTATUS, REG_PROCESSED, REG_DROPPED, REG_UNBINNED, REG_NOEPOCH, REG_SNAP_COUNT,
                  REG_LAST_TIME, REG_OCCUPIED, REG_POPPED, REG_LAG_SNAP, REG_LAG_SNAP + 10'(LAG_COUNT - 1)};
    settle();
    foreach (read_only[i]) reg_write_raw(read_only[i], random32(), value);
    for (int i = 0; i < 4; i++) reg_write_raw(REG_LAG_SNAP + 10'(below(LAG_COUNT)), random32(), value);
    check_state("after writes to read-only registers");
    reg_write(REG_QCTRL, 32'hFFFF_FFFE);
    expect_reg(REG_QCTRL, 32'd0, 32'd1, "QCTRL with only upper bits written");
    reg_write(REG_QCTRL, 32'd1);
    tdc_resume();

    // one tag every tdc cycle: POPPED follows OCCUPIED exactly
    set_traffic(1024, 1);
    tags_on = 1'b1;
    broadcast_ahead(60, 2'b00);
    wait_activation("epoch under full rate");
    tdc_edges(3000);
    quiet_check("one tag per cycle");

    // reads issued back to back
    settle();
    reg_read_chain(REG_PROCESSED, 8, values);
    if (values[0] !== m_processed || values[1] !== m_dropped || values[4] !== m_snap_count ||
        values[5] !== m_last_time || values[6] !== values[7])
      fail("back-to-back register reads disagree with the scoreboard");
    tdc_resume();
    freeze_and_dump(1'b0, 1'b0, "final");
    quiet_check("end of register run");
  endtask

  // The first tag after a fifo clear reaches a quadrant held for a stream and activates
  // the epoch that was pending at the decision. After the hold the quadrant reads frozen
  // only if that epoch was a FREEZE, and it bins nothing until its next THAW.
  task automatic held_stream(int delay, logic [1:0] flags, string where);
    script_item_t items[$];
    bit decided;
    bit after;
    int low;
    int wrong;
    tags_on = 1'b0;
    tdc_fifo_clear();
    tdc_edges(40);
    settle();
    if (!m_binning || m_tag_popped || m_pend_valid) fail($sformatf("bench: %s: quadrant not idle and binning", where));
    if (stat_flags[1] !== 1'b1) fail($sformatf("%s: idle, stat_flags[1] frozen = %b, expected 1", where, stat_flags[1]));
    broadcast({tdc_count, 8'hFF} - 32'(between(1, 4000)), random32(), random_rate(), flags);
    m_binning = 1'b0;
    for (int i = 0; i < delay; i++) items.push_back(idle_item());
    for (int i = 0; i < 12; i++) begin
      items.push_back(tag_item(8'(random32())));
      repeat (below(3)) items.push_back(idle_item());
    end
    decided = 1'b0;
    low = 0;
    wrong = 0;
    fork
      run_script(items);
      begin
        @(posedge core_clk);
        decided = stat_flags[1] === 1'b1;
        #(DRIVE);
        dump_read = 1'b1;
        dump_addr = 10'd0;
        for (int edge_index = 1; edge_index <= 1090; edge_index++) begin
          @(posedge core_clk);
          if (edge_index <= 1025 && stat_flags[1] !== 1'b1 && low == 0) low = edge_index;
          if (edge_index == 1026) after = frozen_expected();
          if (edge_index >= 1026 && stat_flags[1] !== after && wrong == 0) wrong = edge_index;
          #(DRIVE);
          if (edge_index < 1024) begin
            dump_addr = 10'(edge_index);
          end else begin
            dump_read = 1'b0;
            dump_addr = 10'(random32());
          end
        end
      end
    join
    m_overflow_since_stream = 1'b0;
    if (!decided) fail($sformatf("%s: stat_flags[1] low at the decision", where));
    if (!m_tag_popped || m_pend_valid) fail($sformatf("bench: %s: the first tag did not reach the epoch in the stream", where));
    if (low != 0) fail($sformatf("%s: stat_flags[1] low in cycle %0d of the stream", where, low));
    if (wrong != 0)
      fail($sformatf("%s: stat_flags[1] = %b at edge %0d of the stream, %0d after the hold, expected %b (%0s activated in the stream)",
                     where, !after, wrong, wrong - 1025, after, flags == FREEZE ? "FREEZE" : "no FREEZE"));
    else progress($sformatf("%s: stat_flags[1] %b after the hold", where, after));
    quiet_check($sformatf("%s, after the hold", where));

    // tags before the next THAW are counted in UNBINNED
    items.delete();
    for (int i = 0; i < 20; i++) begin
      items.push_back(tag_item(8'(random32())));
      repeat (below(4)) items.push_back(idle_item());
    end
    settle();
    run_script(items);
    quiet_check($sformatf("%s, tags before the thaw", where));
    set_traffic(between(300, 1024), 8);
    tags_on = 1'b1;
    broadcast_ahead(between(60, 300), THAW);
    wait_activation($sformatf("%s, thaw", where));
    tdc_edges(between(100, 300));
    quiet_check($sformatf("%s, binning after the thaw", where));
  endtask

  task automatic run_stream_hold();
    power_on("stream hold");
    load_code(1'b0);
    set_track(1'b1);
    set_traffic(between(300, 1024), 8);
    tags_on = 1'b1;
    broadcast_ahead(60, 2'b00);
    wait_activation("first epoch");
    tdc_edges(300);
    freeze_and_dump(1'b0, 1'b0, "before the held streams");
    quiet_check("before the held streams");
    held_stream(2, 2'b00, "first tag 2 tdc cycles into the stream, epoch without flags");
    held_stream(between(200, 400), 2'b00, "first tag mid-stream, epoch without flags");
    held_stream(between(650, 750), 2'b00, "first tag late in the stream, epoch without flags");
    held_stream(between(100, 600), FREEZE, "first tag in the stream, FREEZE epoch");
    freeze_and_dump(1'b0, 1'b0, "final");
    quiet_check("end of stream hold run");
  endtask

  // ------------------------------------------------------------------

  initial begin
    real value;
    int number;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("core_ns=%f", value)) core_period = value;
    if ($value$plusargs("tdc_ns=%f", value)) tdc_period = value;
    if ($value$plusargs("max_errors=%d", number)) max_errors = number;
    main_state = scramble(64'(seed) * 64'h1000_0001 + 64'd17);
    tdc_state = scramble(main_state ^ 64'h5DEE_CE66_D1CE_4E5B);
    core_phase = real'(below(1000)) * core_period / 1000.0;
    tdc_phase = real'(below(1000)) * tdc_period / 1000.0;
    tdc_count = 24'(random32());
    clear_limit = int'(12800.0 / core_period) - 20;
    for (int b = 0; b < 2048; b++) m_bin[b] = 16'd0;
    for (int w = 0; w < 512; w++) m_code[w] = 32'd0;
    for (int j = 0; j < LAG_COUNT; j++) begin
      m_lag[j] = 32'd0;
      m_snap[j] = 32'd0;
    end
    clear_history();
    case (test_name)
      "workload", "mapping": watchdog_us = 2000.0;
      "histogram":  watchdog_us = 1500.0;
      "forwarding": watchdog_us = 2500.0;
      "saturation": watchdog_us = 4000.0;
      "markers":    watchdog_us = 1000.0;
      "fifo":       watchdog_us = 1000.0;
      "resets":     watchdog_us = 1500.0;
      "registers":  watchdog_us = 1000.0;
      "stream_hold": watchdog_us = 1000.0;
      default:      watchdog_us = 100.0;
    endcase
    $display("test %s, seed %0d, core_clk %0.3f ns, tdc_clk %0.3f ns, tdc count from %h",
             test_name, seed, core_period, tdc_period, tdc_count);
    clocks_go = 1'b1;
    case (test_name)
      "workload", "mapping": run_workload();
      "histogram":  run_histogram();
      "forwarding": run_forwarding();
      "saturation": run_saturation();
      "markers":    run_markers();
      "fifo":       run_fifo();
      "resets":     run_resets();
      "registers":  run_registers();
      "stream_hold": run_stream_hold();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge core_clk);
    finished = 1'b1;
    progress($sformatf("%0d tags presented, %0d processed, %0d dropped, %0d markers, %0d dump words checked",
                       m_presented, m_processed, m_dropped, m_markers, dump_words));
    // the simulator goes on to the end of this block after $finish
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "bench found %0d errors", error_count);
    end
  end

endmodule
