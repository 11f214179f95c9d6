`timescale 1ns/1ps

// the clock mux is watched through probes bound into its two cells, whose
// instance names survive flattening when the rest of the dut hierarchy does not
package ctr_ctl_probes;
  int    merge_count = 0;
  int    latch_count = 0;
  string merge_path = "";
  string latch_path = "";
  logic  core_clk;
  logic  nav_enable;
  logic  nav_clear_n;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction
endpackage

module ctr_ctl_merge_probe (
  input logic x
);
  bit mine = 1'b0;

  initial begin
    mine = ctr_ctl_probes::path_has($sformatf("%m"), "u_clock_mux.u_merge");
    if (mine) begin
      ctr_ctl_probes::merge_count++;
      ctr_ctl_probes::merge_path = $sformatf("%m");
    end
  end

  always @(x or mine) if (mine) ctr_ctl_probes::core_clk = x;
endmodule

module ctr_ctl_latch_probe (
  input logic d,
  input logic reset_n
);
  bit mine = 1'b0;

  initial begin
    mine = ctr_ctl_probes::path_has($sformatf("%m"), "u_nav_leg.u_enable_latch");
    if (mine) begin
      ctr_ctl_probes::latch_count++;
      ctr_ctl_probes::latch_path = $sformatf("%m");
    end
  end

  always @(d or mine) if (mine) ctr_ctl_probes::nav_enable = d;
  always @(reset_n or mine) if (mine) ctr_ctl_probes::nav_clear_n = reset_n;
endmodule

bind sg13g2_or2_1 ctr_ctl_merge_probe u_ctl_probe (.x(X));
bind sg13g2_dllrq_1 ctr_ctl_latch_probe u_ctl_probe (.d(D), .reset_n(RESET_B));

module ctr_top_ctl_tb;

  localparam int LAG_COUNT = 24;
  localparam int HOLD_CYCLES = 64;
  localparam int HOLD_MAX = 4096;
  localparam int RESET_CYCLES = 64;
  localparam int CLEAR_CYCLES = 1536;
  localparam int CORE_RESET_LEN = HOLD_CYCLES + RESET_CYCLES + CLEAR_CYCLES;
  localparam int CORE_RESET_MAX = HOLD_MAX + RESET_CYCLES + CLEAR_CYCLES;
  localparam int TDC_RESET_LEN = HOLD_CYCLES + RESET_CYCLES;
  localparam int POR_LEN = RESET_CYCLES + CLEAR_CYCLES;
  localparam int SWITCH_HOLDOFF = 480;
  localparam int MIN_PERIOD = 1 << 18;
  localparam int HISTORY = 16384;
  localparam logic [31:0] FILL_WORD = 32'hDEAD_BEEF;
  localparam logic [31:0] ID_VALUE = 32'h5E1C_0001;

  // reset lengths may be one cycle short for where the count starts, and a few cycles long for the
  // registered ready output and, after rst_n, its synchronizer
  localparam int SOFT_EARLY = 1;
  localparam int SOFT_LATE = 4;
  localparam int POR_EARLY = 1;
  localparam int POR_LATE = 6;
  // a CORE_RESET's hold ends once the core has drained, which it learns through a synchronizer
  localparam int DRAIN_LATE = 8;

  // packet types
  localparam logic [7:0] T_REG_WRITE = 8'h01;
  localparam logic [7:0] T_REG_READ = 8'h02;
  localparam logic [7:0] T_CORE_RESET = 8'h10;
  localparam logic [7:0] T_TDC_RESET = 8'h11;
  localparam logic [7:0] T_CLOCK_SELECT = 8'h12;
  localparam logic [7:0] T_DUMP = 8'h20;
  localparam logic [7:0] T_READ_DATA = 8'h82;
  localparam logic [7:0] T_TELEMETRY = 8'h90;
  localparam logic [7:0] T_SEARCH_RESULT = 8'hA0;
  localparam logic [7:0] T_ERROR = 8'hE0;

  // top registers
  localparam logic [15:0] R_ID = 16'h000;
  localparam logic [15:0] R_CTRL = 16'h001;
  localparam logic [15:0] R_EPOCH_PERIOD = 16'h002;
  localparam logic [15:0] R_EPOCH_TIME0 = 16'h003;
  localparam logic [15:0] R_PHASE0 = 16'h004;
  localparam logic [15:0] R_RATE0 = 16'h005;
  localparam logic [15:0] R_DLL_GAIN = 16'h006;
  localparam logic [15:0] R_DLL_SPACING = 16'h007;
  localparam logic [15:0] R_POISSON_W = 16'h008;
  localparam logic [15:0] R_STATUS = 16'h009;
  localparam logic [15:0] R_STATUS_CLEAR = 16'h00A;
  localparam logic [15:0] R_EPOCH_NUM = 16'h00B;
  localparam logic [15:0] R_RATE = 16'h00C;
  localparam logic [15:0] R_PHASE = 16'h00D;
  localparam logic [15:0] R_SEARCH_START = 16'h00E;
  localparam logic [15:0] R_SEARCH_SPAN = 16'h00F;
  localparam logic [15:0] R_TELEM_LOST = 16'h010;
  localparam logic [15:0] R_FOLD = 16'h400;
  localparam logic [15:0] R_SUM = 16'h800;

  // quadrant registers
  localparam logic [11:0] Q_CODE = 12'h000;
  localparam logic [11:0] Q_QCTRL = 12'h200;
  localparam logic [11:0] Q_QSTATUS = 12'h201;
  localparam logic [11:0] Q_QSTATUS_CLEAR = 12'h202;
  localparam logic [11:0] Q_PROCESSED = 12'h203;
  localparam logic [11:0] Q_DROPPED = 12'h204;
  localparam logic [11:0] Q_UNBINNED = 12'h205;
  localparam logic [11:0] Q_NOEPOCH = 12'h206;
  localparam logic [11:0] Q_SNAP_COUNT = 12'h207;
  localparam logic [11:0] Q_LAST_TIME = 12'h208;
  localparam logic [11:0] Q_OCCUPIED = 12'h209;
  localparam logic [11:0] Q_POPPED = 12'h20A;
  localparam logic [11:0] Q_LAG_SNAP = 12'h220;

  // status bits
  localparam logic [31:0] S_NAV = 32'h01;
  localparam logic [31:0] S_BUSY = 32'h02;
  localparam logic [31:0] S_NAV_LOST = 32'h04;

  // receive modes
  localparam int RX_ON = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_HOLD = 2;
  localparam int RX_CUT = 3;

  // pins
  logic        clk_osc = 1'b0;
  logic        clk_nav = 1'b0;
  logic        tdc_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;
  logic [3:0]  tag_valid = '0;
  logic [31:0] tag_time [4] = '{default: '0};
  logic        pkt_in_valid = 1'b0;
  wire         pkt_in_ready;
  logic [31:0] pkt_in_data = '0;
  wire         pkt_out_valid;
  logic        pkt_out_ready = 1'b0;
  wire  [31:0] pkt_out_data;

  ctr_top dut (
    .clk_osc       (clk_osc),
    .clk_nav       (clk_nav),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tdc_clk       (tdc_clk),
    .tag_valid     (tag_valid),
    .tag_time0     (tag_time[0]),
    .tag_time1     (tag_time[1]),
    .tag_time2     (tag_time[2]),
    .tag_time3     (tag_time[3]),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data)
  );

  // run options
  string test_name = "regs";
  int    seed = 1;
  real   osc_period = 8.333;
  real   nav_period = 9.775;
  real   tdc_period = 10.0;
  real   nav_phase = 0.0;
  real   tdc_phase = 0.0;
  real   watchdog_us = 4000.0;
  int    sweep_count = 24;
  int    cut_from = 30;
  int    cut_to = 72;
  int    cut_step = 1;
  bit    clocks_ready = 1'b0;
  bit    osc_run = 1'b1;
  bit    nav_run = 1'b1;
  bit    tdc_run = 1'b1;
  bit    nav_stop_high = 1'b0;
  bit    nav_hold = 1'b0;
  bit    trace = 1'b0;
  string fault = "";

  int errors = 0;

  // loop bounds held in variables, so that Verilator keeps these loops rolled
  int quads = 4;
  int lags = LAG_COUNT;

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", osc_period));
    void'($value$plusargs("nav_period_ns=%f", nav_period));
    void'($value$plusargs("tdc_period_ns=%f", tdc_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("sweep=%d", sweep_count));
    void'($value$plusargs("cut_from=%d", cut_from));
    void'($value$plusargs("cut_to=%d", cut_to));
    void'($value$plusargs("cut_step=%d", cut_step));
    trace = $test$plusargs("trace");
    void'($value$plusargs("fault=%s", fault));
    void'($urandom(seed));
    nav_phase = real'($urandom_range(0, 9000)) / 1000.0;
    tdc_phase = real'($urandom_range(0, 9000)) / 1000.0;
    clocks_ready = 1'b1;
  end

  // clocks
  initial begin
    wait (clocks_ready);
    forever #(osc_period / 2.0) clk_osc = osc_run ? ~clk_osc : 1'b0;
  end

  // a held clk_nav restarts with an edge at the moment nav_hold falls
  initial begin
    wait (clocks_ready);
    #(nav_phase);
    forever begin
      #(nav_period / 2.0);
      if (nav_hold) begin
        clk_nav = nav_stop_high;
        wait (!nav_hold);
        clk_nav = ~clk_nav;
      end else if (nav_run) begin
        clk_nav = ~clk_nav;
      end else begin
        clk_nav = nav_stop_high;
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #(tdc_phase);
    forever #(tdc_period / 2.0) tdc_clk = tdc_run ? ~tdc_clk : 1'b0;
  end

  initial begin
    wait (clocks_ready);
    forever #20.0 scan_clk = ~scan_clk;
  end

  // reporting
  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d checks failed in test %s)", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("CHECK FAIL at %t: %s", $realtime, msg);
    if (errors >= 200) begin
      $display("too many failures, stopping");
      finish_bench();
    end
  endfunction

  function automatic void note(string msg);
    $display("[%t] %s", $realtime, msg);
  endfunction

  function automatic logic [15:0] qreg(int q, logic [11:0] offset);
    return {4'(q + 1), offset};
  endfunction

  function automatic logic [31:0] header(logic [7:0] kind, int len, logic [15:0] arg = 16'h0);
    return {kind, 8'(len), arg};
  endfunction

  // tags
  int unsigned tdc_edge = 0;
  int unsigned tdc_base = 0;
  event        tdc_sampled;
  int          tag_rate [4] = '{default: 0};
  int          tag_burst [4] = '{default: 0};
  bit          tag_quiet = 1'b0;
  bit          count_tags = 1'b0;
  int unsigned presented [4] = '{default: 0};
  int unsigned tag_cum [4][HISTORY];
  logic [31:0] last_tag_time [4] = '{default: '0};
  int unsigned last_tag_edge [4] = '{default: 0};

  initial begin
    for (int q = 0; q < quads; q++)
      for (int i = 0; i < HISTORY; i++) tag_cum[q][i] = 0;
  end

  always @(posedge tdc_clk) begin
    tdc_edge++;
    #2.0;
    for (int q = 0; q < quads; q++) begin
      bit v;
      v = !tag_quiet && (tag_burst[q] > 0 || (tag_rate[q] > 0 && $urandom_range(0, 99) < tag_rate[q]));
      if (tag_burst[q] > 0) tag_burst[q]--;
      tag_valid[q] = v;
      tag_time[q] = v ? {24'(tdc_base + tdc_edge + 1), 8'($urandom)} : $urandom;
    end
  end

  always @(negedge tdc_clk) begin
    for (int q = 0; q < quads; q++) begin
      if (tag_valid[q] && rst_n && count_tags) begin
        presented[q]++;
        last_tag_time[q] = tag_time[q];
        last_tag_edge[q] = tdc_edge + 1;
      end
      tag_cum[q][(tdc_edge + 1) % HISTORY] = presented[q];
    end
    -> tdc_sampled;
  end

  function automatic int unsigned tags_between(int q, int unsigned first, int unsigned last);
    if (last < first) return 0;
    return tag_cum[q][last % HISTORY] - tag_cum[q][(first - 1) % HISTORY];
  endfunction

  function automatic void set_rate(int rate);
    for (int q = 0; q < quads; q++) tag_rate[q] = rate;
  endfunction

  // responses the host expects, in command order
  typedef struct packed {
    logic [7:0]  kind;
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] m1;
    logic [31:0] id;
  } resp_t;

  resp_t       expect_q [$];
  resp_t       maybe_q [$];
  logic [31:0] cap_data [int];
  int          next_id = 1;
  int          maybe_hits = 0;
  int          maybe_reads = 0;

  // host transmit side
  int unsigned osc_cycle = 0;
  event        osc_sampled;
  bit          judge = 1'b0;
  int          rst_low_samples = 0;
  logic [31:0] tx_q [$];
  int          tx_left = 0;
  logic [31:0] tx_hdr = '0;
  bit          tx_fired = 1'b0;
  int          tx_gap_pct = 0;
  bit          want_next_hdr = 1'b0;
  int unsigned next_hdr_cycle = 0;
  int          select_arm = 0;
  int unsigned core_reset_starts [$];

  // reset and hold lengths seen at pkt_in_ready
  bit          meas_active = 1'b0;
  string       meas_kind = "";
  int unsigned meas_start = 0;
  int unsigned meas_tdc_start = 0;
  int          meas_len = 0;
  int unsigned meas_end_cycle = 0;
  int unsigned meas_end_tdc = 0;
  int          meas_count = 0;

  // host receive side
  int          rx_mode = RX_ON;
  int          rx_stall_pct = 0;
  logic [31:0] rx_pkt [$];
  int          rx_len = 0;
  int unsigned rx_hdr_cycle = 0;
  int          rx_packets = 0;
  int          search_results = 0;
  logic [7:0]  cut_type = '0;
  int          cut_k = 0;
  bit          cut_hit = 1'b0;
  bit          cut_open = 1'b0;
  bit          cut_done = 1'b0;
  int          cut_fill = 0;
  int          cut_len = 0;

  // telemetry shadow of the loop settings
  bit          tel_allowed = 1'b0;
  bit          tel_shadow = 1'b0;
  logic [31:0] tel_t0 = '0;
  logic [31:0] tel_phi0 = '0;
  logic [23:0] tel_r0 = '0;
  longint      tel_period = MIN_PERIOD;
  int          tel_kp = 0;
  int          tel_ki = 0;
  longint      tel_w = 0;
  bit          tel_loop = 1'b0;
  int          tel_last_n = -1;
  logic [31:0] tel_last_phi = '0;
  logic [23:0] tel_last_r = '0;
  int          tel_first_n = -1;
  int          tel_received = 0;
  int          tel_gaps = 0;
  int          tel_chained = 0;

  function automatic string pkt_text();
    string s;
    s = "";
    foreach (rx_pkt[i]) s = {s, $sformatf(" %h", rx_pkt[i])};
    return s;
  endfunction

  function automatic string resp_text(resp_t e);
    if (e.kind == T_READ_DATA) return $sformatf("READ_DATA %h data %h mask %h", e.w0, e.w1, e.m1);
    return $sformatf("ERROR %0d", e.w0);
  endfunction

  // the output stage can hold the start of a packet through the reset and send it afterwards
  function automatic bit fill_window(int unsigned first, int unsigned last);
    foreach (core_reset_starts[i])
      if (first <= core_reset_starts[i] + CORE_RESET_MAX + 64 && last >= core_reset_starts[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit resp_match(resp_t e, int fill);
    if (rx_pkt[0][31:24] != e.kind) return 1'b0;
    if (e.kind == T_READ_DATA) begin
      if (fill < 2 && rx_pkt[1] != e.w0) return 1'b0;
      if (fill < 1 && ((rx_pkt[2] ^ e.w1) & e.m1) != 0) return 1'b0;
    end else if (fill < 1 && rx_pkt[1] != e.w0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void response(int fill);
    resp_t e;
    if (maybe_q.size() > 0) begin
      if (resp_match(maybe_q[0], fill)) begin
        if (maybe_q[0].kind == T_READ_DATA) maybe_reads++;
        void'(maybe_q.pop_front());
        maybe_hits++;
        return;
      end
      maybe_q.delete();
    end
    if (expect_q.size() == 0) begin
      fail({"unexpected response:", pkt_text()});
      return;
    end
    // an extra error packet is reported and the expectation kept, so one fault does not shift every later match
    if (rx_pkt[0][31:24] == T_ERROR && expect_q[0].kind == T_READ_DATA) begin
      fail({"extra response", pkt_text(), " ahead of ", resp_text(expect_q[0])});
      return;
    end
    if (rx_pkt[0][31:24] == T_READ_DATA && expect_q[0].kind == T_ERROR && expect_q.size() > 1 &&
        resp_match(expect_q[1], fill)) begin
      fail({"response", pkt_text(), " arrived without the expected ", resp_text(expect_q[0])});
      void'(expect_q.pop_front());
    end
    e = expect_q.pop_front();
    if (!resp_match(e, fill)) fail({"response", pkt_text(), ", expected ", resp_text(e)});
    if (e.id != 0) cap_data[e.id] = (rx_pkt[0][31:24] == T_READ_DATA) ? rx_pkt[2] : rx_pkt[1];
  endfunction

  function automatic longint clamp(longint v, longint lo, longint hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  function automatic void telemetry(int fill);
    int          n;
    longint      e_sum, la_sum, f_sum, num, den, d_exp, d_got;
    logic [31:0] t_exp, phi_prev, phi_exp;
    logic [23:0] r_prev;
    longint      r_exp;
    bit          have_prev;
    tel_received++;
    n = int'(rx_pkt[1]);
    if (!tel_allowed) fail({"telemetry while the loop should be stopped:", pkt_text()});
    if (!tel_shadow || fill > 0) return;
    if (tel_last_n >= 0 && n <= tel_last_n) fail($sformatf("telemetry epoch %0d after %0d", n, tel_last_n));
    if (tel_last_n >= 0 && n > tel_last_n) tel_gaps += n - tel_last_n - 1;
    if (tel_first_n < 0) tel_first_n = n;
    t_exp = tel_t0 + 32'(longint'(n) * tel_period);
    if (rx_pkt[8] != t_exp) fail($sformatf("telemetry %0d: T %h, expected %h", n, rx_pkt[8], t_exp));
    if (rx_pkt[6][31:24] != 0) fail($sformatf("telemetry %0d: rate word %h wider than 24 bits", n, rx_pkt[6]));

    d_got = longint'($signed(rx_pkt[5]));
    if (n >= 2) begin
      e_sum = longint'(rx_pkt[2]);
      la_sum = longint'(rx_pkt[3]);
      f_sum = longint'(rx_pkt[4]);
      num = la_sum - e_sum;
      den = e_sum + la_sum - 2 * f_sum + tel_w;
      if (den < 1) den = 1;
      d_exp = clamp((num * 4096) / den, -32768, 32767);
      if (d_got != d_exp)
        fail($sformatf("telemetry %0d: D %0d, expected %0d from E %0d La %0d F %0d", n, d_got, d_exp, e_sum, la_sum, f_sum));
    end

    have_prev = 1'b1;
    if (tel_last_n >= 0 && n == tel_last_n + 1) begin
      r_prev = tel_last_r;
      phi_prev = tel_last_phi;
    end else if (n == 1 || n == 2) begin
      r_prev = tel_r0;
      phi_prev = tel_phi0;
      if (n == 2) phi_prev = tel_phi0 + 32'((longint'(tel_r0) * tel_period) >> 15);
    end else begin
      have_prev = 1'b0;
    end
    if (have_prev) begin
      phi_exp = phi_prev + 32'((longint'(r_prev) * tel_period) >> 15);
      r_exp = longint'(r_prev);
      if (tel_loop && n >= 2) begin
        phi_exp = phi_exp + 32'(d_got <<< tel_kp);
        r_exp = clamp(r_exp + (d_got >>> tel_ki), 0, (1 << 24) - 1);
      end
      if (rx_pkt[7] != phi_exp) fail($sformatf("telemetry %0d: phase %h, expected %h", n, rx_pkt[7], phi_exp));
      if (longint'(rx_pkt[6]) != r_exp) fail($sformatf("telemetry %0d: rate %h, expected %h", n, rx_pkt[6], r_exp));
      tel_chained++;
    end
    tel_last_n = n;
    tel_last_r = rx_pkt[6][23:0];
    tel_last_phi = rx_pkt[7];
  endfunction

  function automatic void rx_packet();
    int fill;
    fill = 0;
    if (fill_window(rx_hdr_cycle, osc_cycle))
      for (int i = rx_pkt.size() - 1; i >= 1 && rx_pkt[i] == FILL_WORD; i--) fill++;
    rx_packets++;
    if (trace) note({"received", pkt_text()});
    if (cut_open) begin
      cut_open = 1'b0;
      cut_done = 1'b1;
      cut_fill = fill;
      cut_len = rx_len;
    end
    case (rx_pkt[0][31:24])
      T_TELEMETRY: telemetry(fill);
      T_SEARCH_RESULT: search_results++;
      T_READ_DATA, T_ERROR: response(fill);
      default: ;
    endcase
  endfunction

  function automatic void rx_word(logic [31:0] w);
    int want;
    if (rx_pkt.size() == 0) begin
      rx_hdr_cycle = osc_cycle;
      case (w[31:24])
        T_READ_DATA: want = 2;
        T_TELEMETRY: want = 8;
        T_SEARCH_RESULT: want = 4;
        T_ERROR: want = 1;
        default: begin
          want = int'(w[23:16]);
          fail($sformatf("outgoing header %h has an unknown type", w));
        end
      endcase
      if (int'(w[23:16]) != want) fail($sformatf("outgoing header %h: len %0d, expected %0d", w, w[23:16], want));
      if (w[15:0] != 0) fail($sformatf("outgoing header %h: argument not zero", w));
      rx_len = int'(w[23:16]);
    end
    rx_pkt.push_back(w);
    if (rx_mode == RX_CUT && !cut_hit && rx_pkt[0][31:24] == cut_type && rx_pkt.size() == cut_k) begin
      cut_hit = 1'b1;
      cut_open = 1'b1;
      rx_mode = RX_HOLD;
    end
    if (rx_pkt.size() == rx_len + 1) begin
      rx_packet();
      rx_pkt.delete();
    end
  endfunction

  function automatic void tx_packet_end();
    logic [7:0] kind;
    kind = tx_hdr[31:24];
    if (tx_hdr[23:16] != 0) return;
    if (kind == T_CORE_RESET || kind == T_TDC_RESET) begin
      meas_active = 1'b1;
      meas_kind = (kind == T_CORE_RESET) ? "CORE_RESET" : "TDC_RESET";
      meas_start = osc_cycle;
      meas_tdc_start = tdc_edge;
      want_next_hdr = 1'b1;
      if (kind == T_CORE_RESET) begin
        core_reset_starts.push_back(osc_cycle);
        if (core_reset_starts.size() > 8) void'(core_reset_starts.pop_front());
      end
    end else if (kind == T_CLOCK_SELECT && select_arm > 0) begin
      select_arm--;
      if (select_arm == 0) begin
        meas_active = 1'b1;
        meas_kind = "CLOCK_SELECT";
        meas_start = osc_cycle;
        meas_tdc_start = tdc_edge;
        want_next_hdr = 1'b1;
      end
    end
  endfunction

  function automatic void tx_accept();
    logic [31:0] w;
    if (tx_q.size() == 0) begin
      fail("word accepted with nothing to send");
      return;
    end
    w = tx_q.pop_front();
    tx_fired = 1'b1;
    if (trace) note($sformatf("sent %h", w));
    if (tx_left == 0) begin
      tx_hdr = w;
      tx_left = int'(w[23:16]);
      if (want_next_hdr) begin
        next_hdr_cycle = osc_cycle;
        want_next_hdr = 1'b0;
      end
    end else begin
      tx_left--;
    end
    if (tx_left == 0) tx_packet_end();
  endfunction

  // the packet side runs on scan_clk in test mode, and the host follows it there
  bit  host_scan = 1'b0;
  wire host_clk = host_scan ? scan_clk : clk_osc;

  // sample just before each rising edge of the host clock
  always @(negedge host_clk) begin
    osc_cycle++;
    if (!rst_n) rst_low_samples++;
    else rst_low_samples = 0;
    if (judge) begin
      if ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))
        fail($sformatf("unknown level on pkt_in_ready %b or pkt_out_valid %b", pkt_in_ready, pkt_out_valid));
      if (rst_n && pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) fail("pkt_out_data unknown while valid");
      if (rst_low_samples > 1 && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0))
        fail("packet port active while rst_n is low");
    end
    if (meas_active && rst_n && pkt_in_ready === 1'b1) begin
      meas_len = int'(osc_cycle - meas_start) - 1;
      meas_end_cycle = osc_cycle;
      meas_end_tdc = tdc_edge;
      meas_active = 1'b0;
      meas_count++;
    end
    if (rst_n && pkt_in_valid && pkt_in_ready === 1'b1) tx_accept();
    if (rst_n && pkt_out_valid === 1'b1 && pkt_out_ready) rx_word(pkt_out_data);
    -> osc_sampled;
  end

  // drive 1 ns after each rising edge
  always @(posedge host_clk) begin
    #1.0;
    if (rst_n && (tx_fired || !pkt_in_valid)) begin
      if (tx_q.size() > 0 && (tx_gap_pct == 0 || $urandom_range(0, 99) >= tx_gap_pct)) begin
        pkt_in_valid = 1'b1;
        pkt_in_data = tx_q[0];
      end else begin
        pkt_in_valid = 1'b0;
        pkt_in_data = $urandom;
      end
    end
    tx_fired = 1'b0;
    case (rx_mode)
      RX_ON, RX_CUT: pkt_out_ready = 1'b1;
      RX_RANDOM: pkt_out_ready = $urandom_range(0, 99) >= rx_stall_pct;
      default: pkt_out_ready = 1'b0;
    endcase
  end

  always @(negedge rst_n) begin
    tx_q.delete();
    tx_left = 0;
    tx_fired = 1'b0;
    pkt_in_valid = 1'b0;
    want_next_hdr = 1'b0;
    select_arm = 0;
    rx_pkt.delete();
    expect_q.delete();
    maybe_q.delete();
    meas_active = 1'b0;
    tel_allowed = 1'b0;
    tel_shadow = 1'b0;
  end

  always @(posedge rst_n) begin
    meas_active = 1'b1;
    meas_kind = "rst_n";
    meas_start = osc_cycle;
    meas_tdc_start = tdc_edge;
    want_next_hdr = 1'b1;
    for (int q = 0; q < quads; q++) begin
      presented[q] = 0;
      for (int i = 0; i < HISTORY; i++) tag_cum[q][i] = 0;
    end
  end

  // host commands
  task automatic osc_wait(int cycles);
    repeat (cycles) @(osc_sampled);
  endtask

  task automatic tdc_wait(int cycles);
    repeat (cycles) @(tdc_sampled);
  endtask

  function automatic void send_word(logic [31:0] w);
    tx_q.push_back(w);
  endfunction

  function automatic void send_write(logic [15:0] addr, logic [31:0] data);
    tx_q.push_back({T_REG_WRITE, 8'd2, 16'h0});
    tx_q.push_back({16'h0, addr});
    tx_q.push_back(data);
  endfunction

  function automatic resp_t read_resp(logic [15:0] addr, logic [31:0] data, logic [31:0] mask);
    return {T_READ_DATA, {16'h0, addr}, data, mask, 32'h0};
  endfunction

  function automatic resp_t error_resp(int code);
    return {T_ERROR, 32'(code), 96'h0};
  endfunction

  function automatic int send_read(logic [15:0] addr, logic [31:0] data = '0, logic [31:0] mask = '0, bit capture = 1'b0);
    int id;
    id = 0;
    if (capture) begin
      id = next_id;
      next_id++;
    end
    tx_q.push_back({T_REG_READ, 8'd1, 16'h0});
    tx_q.push_back({16'h0, addr});
    expect_q.push_back({T_READ_DATA, {16'h0, addr}, data, mask, 32'(id)});
    return id;
  endfunction

  function automatic void expect_reg(logic [15:0] addr, logic [31:0] data, logic [31:0] mask = '1);
    void'(send_read(addr, data, mask));
  endfunction

  function automatic void expect_error(int code);
    expect_q.push_back({T_ERROR, 32'(code), 96'h0});
  endfunction

  function automatic void send_unmapped_read(logic [15:0] addr);
    tx_q.push_back({T_REG_READ, 8'd1, 16'h0});
    tx_q.push_back({16'h0, addr});
    expect_q.push_back({T_ERROR, 32'd5, 96'h0});
    expect_q.push_back({T_READ_DATA, {16'h0, addr}, 32'h0, 32'hFFFF_FFFF, 32'h0});
  endfunction

  // discarded payloads look like commands, so a framing slip shows up as a register change or a reset
  function automatic void send_junk(logic [7:0] kind, int len, logic [15:0] arg = 16'h0);
    tx_q.push_back(header(kind, len, arg));
    for (int i = 0; i < len; i++) begin
      case (i % 4)
        0: tx_q.push_back(header(T_REG_WRITE, 2));
        1: tx_q.push_back({16'h0, R_FOLD + 16'd20});
        2: tx_q.push_back(32'hBAD0_0000 | i);
        default: tx_q.push_back(header(T_CORE_RESET, 0));
      endcase
    end
  endfunction

  task automatic wait_cap(int id, output logic [31:0] data, input int limit = 4000);
    int n;
    n = 0;
    while (!cap_data.exists(id)) begin
      @(osc_sampled);
      n++;
      if (n > limit) begin
        fail($sformatf("no response to request %0d after %0d cycles", id, limit));
        data = '0;
        return;
      end
    end
    data = cap_data[id];
    cap_data.delete(id);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int id;
    id = send_read(addr, '0, '0, 1'b1);
    wait_cap(id, data);
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] v;
    reg_read(addr, v);
    if (((v ^ value) & mask) != 0) fail($sformatf("%s (%h): read %h, expected %h under mask %h", what, addr, v, value, mask));
  endtask

  task automatic wait_quiet(int limit = 20000);
    int n;
    n = 0;
    while (tx_q.size() > 0 || tx_left != 0 || expect_q.size() > 0) begin
      @(osc_sampled);
      n++;
      if (n > limit) begin
        if (expect_q.size() > 0) fail($sformatf("%0d responses missing, first %s", expect_q.size(), resp_text(expect_q[0])));
        else fail($sformatf("%0d words not accepted by the block", tx_q.size()));
        expect_q.delete();
        return;
      end
    end
  endtask

  task automatic wait_meas(int mark, int limit, string what);
    int n;
    n = 0;
    while (meas_count <= mark) begin
      @(osc_sampled);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: pkt_in_ready still low after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic void check_len(string what, int expected, int early, int late);
    if (meas_len < expected - early || meas_len > expected + late)
      fail($sformatf("%s: pkt_in_ready low for %0d cycles, expected %0d (-%0d/+%0d)", what, meas_len, expected, early, late));
    else
      note($sformatf("%s: pkt_in_ready low for %0d cycles (stated %0d)", what, meas_len, expected));
  endfunction

  function automatic void check_range(string what, int low, int high);
    if (meas_len < low || meas_len > high)
      fail($sformatf("%s: pkt_in_ready low for %0d cycles, expected %0d to %0d", what, meas_len, low, high));
    else
      note($sformatf("%s: pkt_in_ready low for %0d cycles (%0d to %0d)", what, meas_len, low, high));
  endfunction

  function automatic void check_first_cycle(string what);
    if (next_hdr_cycle != meas_end_cycle)
      fail($sformatf("%s: next packet accepted in cycle %0d, ready rose in cycle %0d", what, next_hdr_cycle, meas_end_cycle));
  endfunction

  // a reset command, then a read that waits at the port for the first ready cycle
  task automatic soft_reset(logic [7:0] kind, logic [15:0] probe, logic [31:0] probe_value, logic [31:0] probe_mask,
                            string what);
    int mark, id;
    logic [31:0] v;
    mark = meas_count;
    send_word(header(kind, 0));
    id = send_read(probe, probe_value, probe_mask, 1'b1);
    wait_meas(mark, 4000, what);
    if (kind == T_CORE_RESET) check_len(what, CORE_RESET_LEN, SOFT_EARLY, SOFT_LATE + DRAIN_LATE);
    else check_len(what, TDC_RESET_LEN, SOFT_EARLY, SOFT_LATE);
    check_first_cycle(what);
    wait_cap(id, v);
  endtask

  task automatic pulse_rst_n(real width_ns);
    rst_n = 1'b0;
    #(width_ns - 15.0);
    tag_quiet = 1'b1;
    #15.0;
    rst_n = 1'b1;
    tdc_wait(3);
    tag_quiet = 1'b0;
  endtask

  task automatic init_bench(int rate_after = 0);
    rst_n = 1'b0;
    rx_mode = RX_ON;
    count_tags = 1'b0;
    set_rate(0);
    osc_wait(3);
    judge = 1'b1;
    #(200.0);
    begin
      int mark;
      mark = meas_count;
      rst_n = 1'b1;
      count_tags = 1'b1;
      wait_meas(mark, 4000, "rst_n at start");
    end
    check_len("rst_n at start", POR_LEN, POR_EARLY, POR_LATE);
    set_rate(rate_after);
  endtask

  // register tables
  function automatic logic [31:0] top_mask(logic [15:0] addr);
    case (addr)
      R_CTRL: return 32'hF3;
      R_EPOCH_PERIOD, R_RATE0, R_RATE: return 32'hFF_FFFF;
      R_DLL_GAIN: return 32'hFF;
      R_DLL_SPACING: return 32'hF;
      R_POISSON_W: return 32'hFFFF;
      R_STATUS: return 32'h1F;
      R_SEARCH_START: return 32'h7FF;
      R_SEARCH_SPAN: return 32'hFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void expect_top_reset(logic [31:0] status);
    expect_reg(R_ID, ID_VALUE);
    expect_reg(R_CTRL, 32'hF0, top_mask(R_CTRL));
    expect_reg(R_EPOCH_PERIOD, MIN_PERIOD, top_mask(R_EPOCH_PERIOD));
    expect_reg(R_EPOCH_TIME0, 0);
    expect_reg(R_PHASE0, 0);
    expect_reg(R_RATE0, 0, top_mask(R_RATE0));
    expect_reg(R_DLL_GAIN, 0, top_mask(R_DLL_GAIN));
    expect_reg(R_DLL_SPACING, 1, top_mask(R_DLL_SPACING));
    expect_reg(R_POISSON_W, 0, top_mask(R_POISSON_W));
    expect_reg(R_STATUS, status, top_mask(R_STATUS));
    expect_reg(R_EPOCH_NUM, 0);
    expect_reg(R_RATE, 0, top_mask(R_RATE));
    expect_reg(R_PHASE, 0);
    expect_reg(R_SEARCH_START, 0, top_mask(R_SEARCH_START));
    expect_reg(R_SEARCH_SPAN, 2048, top_mask(R_SEARCH_SPAN));
    expect_reg(R_TELEM_LOST, 0);
  endfunction

  function automatic void expect_quad_reset(int q, bit idle);
    expect_reg(qreg(q, Q_QCTRL), 0, 32'h1);
    // with no tag popped since the FIFO was cleared, an idle quadrant reads frozen
    expect_reg(qreg(q, Q_QSTATUS), idle ? 32'h08 : 32'h00, idle ? 32'h1F : 32'h0F);
    expect_reg(qreg(q, Q_UNBINNED), 0);
    expect_reg(qreg(q, Q_SNAP_COUNT), 0);
    for (int j = 0; j < lags; j++) expect_reg(qreg(q, Q_LAG_SNAP + 12'(j)), 0);
    if (idle) begin
      expect_reg(qreg(q, Q_PROCESSED), 0);
      expect_reg(qreg(q, Q_DROPPED), 0);
      expect_reg(qreg(q, Q_NOEPOCH), 0);
      expect_reg(qreg(q, Q_LAST_TIME), 0);
      expect_reg(qreg(q, Q_OCCUPIED), 0);
      expect_reg(qreg(q, Q_POPPED), 0);
    end
  endfunction

  // tag accounting
  int unsigned got_processed [4];
  int unsigned got_dropped [4];

  task automatic read_counts();
    int ids [8];
    logic [31:0] v;
    for (int q = 0; q < quads; q++) begin
      ids[2 * q] = send_read(qreg(q, Q_PROCESSED), '0, '0, 1'b1);
      ids[2 * q + 1] = send_read(qreg(q, Q_DROPPED), '0, '0, 1'b1);
    end
    for (int q = 0; q < quads; q++) begin
      wait_cap(ids[2 * q], v);
      got_processed[q] = v;
      wait_cap(ids[2 * q + 1], v);
      got_dropped[q] = v;
    end
  endtask

  task automatic check_balance(string what);
    set_rate(0);
    for (int q = 0; q < quads; q++) tag_burst[q] = 0;
    osc_wait(150);
    read_counts();
    for (int q = 0; q < quads; q++)
      if (got_processed[q] + got_dropped[q] != presented[q])
        fail($sformatf("%s: quadrant %0d PROCESSED %0d + DROPPED %0d != %0d tags presented", what, q,
                       got_processed[q], got_dropped[q], presented[q]));
    note($sformatf("%s: tags %0d/%0d/%0d/%0d, dropped %0d/%0d/%0d/%0d", what, presented[0], presented[1],
                   presented[2], presented[3], got_dropped[0], got_dropped[1], got_dropped[2], got_dropped[3]));
  endtask

  // dropped tags lie between the reset command and ready rising, give or take the synchronizers
  function automatic void check_drop_window(string what, int q, int unsigned dropped, int unsigned from_edge,
                                            int unsigned to_edge);
    int unsigned low, high;
    low = tags_between(q, from_edge + 5, to_edge - 5);
    high = tags_between(q, from_edge - 1, to_edge + 8);
    if (dropped < low || dropped > high)
      fail($sformatf("%s: quadrant %0d dropped %0d tags, expected %0d to %0d", what, q, dropped, low, high));
  endfunction

  // a marker can land between two reads, so POPPED is read on both sides of OCCUPIED until it holds
  task automatic read_popped_occupied(int q, output int unsigned popped, output int unsigned occupied);
    logic [31:0] p1, o, p2;
    for (int i = 0; i < 6; i++) begin
      int a, b, c;
      a = send_read(qreg(q, Q_POPPED), '0, '0, 1'b1);
      b = send_read(qreg(q, Q_OCCUPIED), '0, '0, 1'b1);
      c = send_read(qreg(q, Q_POPPED), '0, '0, 1'b1);
      wait_cap(a, p1);
      wait_cap(b, o);
      wait_cap(c, p2);
      if (p1 == p2) break;
    end
    popped = p1;
    occupied = o;
  endtask

  task automatic check_popped(string what, output int worst);
    int unsigned p, o;
    worst = 1000;
    for (int q = 0; q < quads; q++) begin
      read_popped_occupied(q, p, o);
      if (p != o) fail($sformatf("%s: quadrant %0d POPPED %0d, OCCUPIED %0d", what, q, p, o));
      if (o == 0) begin
        fail($sformatf("%s: quadrant %0d OCCUPIED 0 after traffic", what, q));
        worst = 0;
      end else if (int'((longint'(p) * 1000) / o) < worst) begin
        worst = int'((longint'(p) * 1000) / o);
      end
    end
  endtask

  // idle markers carry the last tag time plus 16 x 256 for every 16 idle cycles
  task automatic check_markers(string what);
    int id [4];
    int unsigned sent_edge, idle_low, idle_high, m;
    logic [31:0] v, step;
    sent_edge = tdc_edge;
    for (int q = 0; q < quads; q++) id[q] = send_read(qreg(q, Q_LAST_TIME), '0, '0, 1'b1);
    for (int q = 0; q < quads; q++) begin
      wait_cap(id[q], v);
      idle_low = sent_edge - last_tag_edge[q];
      idle_high = tdc_edge - last_tag_edge[q];
      step = v - last_tag_time[q];
      m = step >> 12;
      if (step[11:0] != 0 || m > idle_high / 16 || (idle_low > 26 && m < (idle_low - 10) / 16))
        fail($sformatf("%s: quadrant %0d LAST_TIME %h, last tag %h, %0d to %0d idle cycles", what, q, v,
                       last_tag_time[q], idle_low, idle_high));
    end
  endtask

  // loop control
  task automatic start_loop(bit loop, logic [23:0] rate0, logic [31:0] phase0, logic [7:0] gain, logic [15:0] weight,
                            logic [23:0] period = MIN_PERIOD, int lead = 64);
    logic [31:0] t0;
    t0 = {24'(tdc_base + tdc_edge + lead), 8'h00};
    send_write(R_EPOCH_PERIOD, period);
    send_write(R_EPOCH_TIME0, t0);
    send_write(R_PHASE0, phase0);
    send_write(R_RATE0, rate0);
    send_write(R_DLL_GAIN, gain);
    send_write(R_POISSON_W, weight);
    tel_t0 = t0;
    tel_phi0 = phase0;
    tel_r0 = rate0;
    tel_period = period < MIN_PERIOD ? MIN_PERIOD : period;
    tel_kp = gain[3:0];
    tel_ki = gain[7:4];
    tel_w = weight;
    tel_loop = loop;
    tel_last_n = -1;
    tel_first_n = -1;
    tel_received = 0;
    tel_gaps = 0;
    tel_shadow = 1'b1;
    tel_allowed = 1'b1;
    send_write(R_CTRL, {24'h0, 4'hF, 2'b00, loop, 1'b1});
    wait_quiet();
  endtask

  task automatic wait_telemetry(int count, int limit_us, string what);
    int target;
    realtime stop;
    target = tel_received + count;
    stop = $realtime + limit_us * 1000.0;
    while (tel_received < target && $realtime < stop) @(osc_sampled);
    if (tel_received < target) fail($sformatf("%s: %0d telemetry packets in %0d us, expected %0d", what,
                                              tel_received - (target - count), limit_us, count));
  endtask

  task automatic load_code(int words, int unsigned salt);
    for (int w = 0; w < words; w++) send_write({4'hF, 12'(w)}, 32'h9E37_79B9 * (w + 1) ^ salt);
  endtask

  task automatic set_track(bit on);
    send_write({4'hF, Q_QCTRL}, {31'h0, on});
  endtask

  task automatic wait_status(logic [31:0] value, logic [31:0] mask, int tries, string what);
    logic [31:0] v;
    v = '0;
    for (int i = 0; i < tries; i++) begin
      reg_read(R_STATUS, v);
      if (((v ^ value) & mask) == 0) return;
      osc_wait(16);
    end
    fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, v, value, mask));
  endtask

  task automatic stop_nav(bit high, int cycles);
    nav_stop_high = high;
    nav_run = 1'b0;
    osc_wait(cycles);
  endtask

  task automatic select_clock(bit nav);
    send_word(header(T_CLOCK_SELECT, 0, {15'h0, nav}));
  endtask

  // tests

  task automatic test_regs();
    logic [31:0] v, shadow [int], last [int];
    logic [31:0] code [512];
    logic [15:0] rw [10];
    logic [15:0] unmapped [20];
    logic [7:0] kinds [8];

    init_bench();
    note("reset values");
    expect_top_reset(0);
    for (int q = 0; q < quads; q++) expect_quad_reset(q, 1'b1);
    wait_quiet();

    note("top registers");
    rw = '{R_CTRL, R_EPOCH_PERIOD, R_EPOCH_TIME0, R_PHASE0, R_RATE0, R_DLL_GAIN, R_DLL_SPACING, R_POISSON_W,
           R_SEARCH_START, R_SEARCH_SPAN};
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw[i]) begin
        v = $urandom;
        if (rw[i] == R_CTRL) v[0] = 1'b0;
        if (rw[i] == R_EPOCH_PERIOD) v = MIN_PERIOD + $urandom_range(0, (1 << 24) - MIN_PERIOD - 1);
        if (rw[i] == R_SEARCH_SPAN) v = $urandom_range(1, 2048);
        send_write(rw[i], v);
        expect_reg(rw[i], v, top_mask(rw[i]));
        last[rw[i]] = v & top_mask(rw[i]);
      end
    end
    send_write(R_CTRL, 32'hF3);
    expect_reg(R_CTRL, 32'hF3, top_mask(R_CTRL));
    send_write(R_CTRL, 32'h50);
    expect_reg(R_CTRL, 32'h50, top_mask(R_CTRL));
    expect_reg(R_EPOCH_NUM, 0);
    expect_reg(R_RATE, last[R_RATE0], top_mask(R_RATE));
    expect_reg(R_PHASE, last[R_PHASE0]);
    send_write(R_EPOCH_PERIOD, MIN_PERIOD - 1);
    expect_reg(R_EPOCH_PERIOD, MIN_PERIOD, top_mask(R_EPOCH_PERIOD));
    send_write(R_EPOCH_PERIOD, 0);
    expect_reg(R_EPOCH_PERIOD, MIN_PERIOD, top_mask(R_EPOCH_PERIOD));
    send_write(R_SEARCH_SPAN, 2048);
    expect_reg(R_SEARCH_SPAN, 2048, top_mask(R_SEARCH_SPAN));
    wait_quiet();

    note("read-only top registers ignore writes");
    send_write(R_ID, 32'h1234_5678);
    send_write(R_STATUS, 32'hFFFF_FFFF);
    send_write(R_EPOCH_NUM, 32'h0000_0077);
    send_write(R_RATE, 32'h00AB_CDEF);
    send_write(R_PHASE, 32'h8765_4321);
    send_write(R_TELEM_LOST, 32'h0000_0099);
    send_write(R_SUM + 16'd5, 32'h5555_5555);
    send_write(R_STATUS_CLEAR, 32'hFFFF_FFFF);
    expect_reg(R_ID, ID_VALUE);
    expect_reg(R_STATUS, 0, top_mask(R_STATUS));
    expect_reg(R_EPOCH_NUM, 0);
    expect_reg(R_RATE, last[R_RATE0], top_mask(R_RATE));
    expect_reg(R_PHASE, last[R_PHASE0]);
    expect_reg(R_TELEM_LOST, 0);
    wait_quiet();

    note("folded code words");
    for (int i = 0; i < 24; i++) begin
      int w;
      w = (i == 0) ? 0 : (i == 1) ? 511 : (i == 2) ? 20 : int'($urandom_range(0, 511));
      v = $urandom;
      shadow[w] = v;
      send_write(R_FOLD + 16'(w), v);
    end
    foreach (shadow[w]) expect_reg(R_FOLD + 16'(w), shadow[w]);
    wait_quiet();

    note("code load to all quadrants");
    for (int w = 0; w < 512; w++) begin
      code[w] = $urandom;
      send_write({4'hF, 12'(w)}, code[w]);
    end
    for (int q = 0; q < quads; q++)
      for (int w = 0; w < 512; w++) expect_reg(qreg(q, Q_CODE + 12'(w)), code[w]);
    wait_quiet(40000);

    note("quadrant registers by target");
    for (int q = 0; q < quads; q++) begin
      send_write(qreg(q, Q_CODE + 12'd100), 32'hC0DE_0000 | (q << 8));
      send_write(qreg(q, Q_QCTRL), 32'h1);
      expect_reg(qreg(q, Q_QCTRL), 32'h1, 32'h1);
      for (int o = 0; o < quads; o++) if (o > q) expect_reg(qreg(o, Q_QCTRL), 32'h0, 32'h1);
    end
    set_track(1'b0);
    for (int q = 0; q < quads; q++) begin
      expect_reg(qreg(q, Q_QCTRL), 32'h0, 32'h1);
      expect_reg(qreg(q, Q_CODE + 12'd100), 32'hC0DE_0000 | (q << 8));
    end
    set_track(1'b1);
    for (int q = 0; q < quads; q++) expect_reg(qreg(q, Q_QCTRL), 32'h1, 32'h1);
    set_track(1'b0);
    for (int q = 0; q < quads; q++) begin
      send_write(qreg(q, Q_QSTATUS), 32'hFFFF_FFFF);
      send_write(qreg(q, Q_PROCESSED), 32'h0000_1111);
      send_write(qreg(q, Q_DROPPED), 32'h0000_2222);
      send_write(qreg(q, Q_UNBINNED), 32'h0000_3333);
      send_write(qreg(q, Q_NOEPOCH), 32'h0000_4444);
      send_write(qreg(q, Q_SNAP_COUNT), 32'h0000_5555);
      send_write(qreg(q, Q_LAST_TIME), 32'h0000_6666);
      send_write(qreg(q, Q_OCCUPIED), 32'h0000_7777);
      send_write(qreg(q, Q_POPPED), 32'h0000_8888);
      send_write(qreg(q, Q_LAG_SNAP), 32'h0000_9999);
      send_write(qreg(q, Q_LAG_SNAP + 12'(LAG_COUNT - 1)), 32'h0000_AAAA);
      send_write(qreg(q, Q_QSTATUS_CLEAR), 32'hFFFF_FFFF);
    end
    for (int q = 0; q < quads; q++) expect_quad_reset(q, 1'b1);
    wait_quiet();

    note("code write while tracking");
    send_write(qreg(2, Q_QCTRL), 32'h1);
    send_write(qreg(2, Q_CODE + 12'd77), 32'h0BAD_C0DE);
    expect_error(2);
    expect_reg(qreg(2, Q_CODE + 12'd77), 32'h0);
    expect_reg(qreg(2, Q_QSTATUS), 32'h4, 32'h7);
    for (int q = 0; q < quads; q++) if (q != 2) expect_reg(qreg(q, Q_QSTATUS), 32'h0, 32'h7);
    send_write(qreg(2, Q_QSTATUS_CLEAR), 32'h0);
    expect_reg(qreg(2, Q_QSTATUS), 32'h4, 32'h7);
    send_write(qreg(2, Q_QCTRL), 32'h0);
    expect_reg(qreg(2, Q_CODE + 12'd77), code[77]);
    expect_reg(qreg(2, Q_QSTATUS), 32'h4, 32'h7);
    send_write(qreg(2, Q_QSTATUS_CLEAR), 32'hFFFF_FFFF);
    expect_reg(qreg(2, Q_QSTATUS), 32'h0, 32'h7);
    wait_quiet();

    note("unmapped addresses");
    unmapped = '{16'h0011, 16'h03FF, 16'h0600, 16'h07FF, 16'h0C00, 16'h0FFF, 16'h5000, 16'h8123, 16'hE001,
                 16'hF200, 16'hF000, 16'h120B, 16'h221F, 16'h1FFF, 16'h43FF, 16'h1400,
                 16'h1220 + 16'(LAG_COUNT), 16'h2220 + 16'(LAG_COUNT), 16'h3220 + 16'(LAG_COUNT),
                 16'h4220 + 16'(LAG_COUNT)};
    foreach (unmapped[i]) send_unmapped_read(unmapped[i]);
    send_write(16'h0011, 32'h1);
    expect_error(5);
    send_write(16'h6000, 32'h1);
    expect_error(5);
    send_write({4'hF, 12'h20B}, 32'h1);
    expect_error(5);
    expect_reg(R_ID, ID_VALUE);
    wait_quiet();

    note("unknown types and wrong lengths");
    send_write(R_POISSON_W, 32'h0000_1357);
    send_junk(8'h33, 3);
    expect_error(1);
    expect_reg(R_ID, ID_VALUE);
    send_word(header(T_REG_WRITE, 1));
    send_word({16'h0, R_POISSON_W});
    expect_error(1);
    send_word(header(T_REG_WRITE, 3));
    send_word({16'h0, R_POISSON_W});
    send_word(32'h0000_2468);
    send_word(32'h0000_0000);
    expect_error(1);
    expect_reg(R_POISSON_W, 32'h1357, 32'hFFFF);
    send_word(header(T_REG_READ, 0));
    expect_error(1);
    send_word(header(T_REG_READ, 2));
    send_word({16'h0, R_ID});
    send_word({16'h0, R_ID});
    expect_error(1);
    send_write(R_DLL_SPACING, 32'h5);
    send_junk(T_CORE_RESET, 1);
    expect_error(1);
    send_junk(T_TDC_RESET, 2);
    expect_error(1);
    send_junk(T_CLOCK_SELECT, 1, 16'h1);
    expect_error(1);
    send_junk(T_DUMP, 0);
    expect_error(1);
    send_junk(T_DUMP, 3);
    expect_error(1);
    kinds = '{8'h00, 8'h03, 8'h13, 8'h21, 8'h82, 8'h90, 8'hE0, 8'hFF};
    foreach (kinds[i]) begin
      send_junk(kinds[i], i);
      expect_error(1);
    end
    send_junk(8'h7E, 255);
    expect_error(1);
    expect_reg(R_DLL_SPACING, 32'h5, 32'hF);
    expect_reg(R_STATUS, 32'h0, 32'h1F);
    expect_reg(R_FOLD + 16'd20, shadow[20]);
    wait_quiet();
    if (meas_count != 1) fail("a reset sequence ran on a refused reset command");

    note("refused dump");
    send_write(R_EPOCH_PERIOD, MIN_PERIOD);
    send_word(header(T_DUMP, 2));
    send_word(32'd5);
    send_word(32'd6);
    expect_error(3);
    expect_reg(R_STATUS, 32'h0, 32'h18);
    wait_quiet();
  endtask

  task automatic test_backpressure();
    logic [31:0] top_shadow [int];
    logic [31:0] fold_shadow [int];
    logic [31:0] v, lost, epoch_num, rate, phase;
    bit qtrack [4];
    int base, worst;
    logic [15:0] rw [8];

    tdc_base = (1 << 24) - 4000;
    init_bench();
    rw = '{R_EPOCH_PERIOD, R_EPOCH_TIME0, R_PHASE0, R_RATE0, R_DLL_GAIN, R_DLL_SPACING, R_POISSON_W, R_SEARCH_START};
    foreach (rw[i]) top_shadow[rw[i]] = (rw[i] == R_EPOCH_PERIOD) ? MIN_PERIOD : (rw[i] == R_DLL_SPACING ? 1 : 0);
    for (int q = 0; q < quads; q++) qtrack[q] = 1'b0;
    for (int w = 0; w < 16; w++) begin
      fold_shadow[w] = $urandom;
      send_write(R_FOLD + 16'(w), fold_shadow[w]);
    end

    note("random traffic with gaps and stalls");
    tx_gap_pct = 30;
    rx_mode = RX_RANDOM;
    rx_stall_pct = 45;
    for (int i = 0; i < 400; i++) begin
      int pick, q, w;
      logic [15:0] a;
      pick = $urandom_range(0, 9);
      case (pick)
        0, 1: begin
          a = rw[$urandom_range(0, 7)];
          v = $urandom;
          if (a == R_EPOCH_PERIOD) v = MIN_PERIOD + $urandom_range(0, 1000);
          send_write(a, v);
          top_shadow[a] = v & top_mask(a);
        end
        2, 3: begin
          a = rw[$urandom_range(0, 7)];
          expect_reg(a, top_shadow[a], top_mask(a));
        end
        4: begin
          q = $urandom_range(0, 3);
          qtrack[q] = $urandom_range(0, 1);
          send_write(qreg(q, Q_QCTRL), {31'h0, qtrack[q]});
        end
        5: begin
          q = $urandom_range(0, 3);
          expect_reg(qreg(q, Q_QCTRL), {31'h0, qtrack[q]}, 32'h1);
        end
        6: begin
          w = $urandom_range(0, 15);
          if ($urandom_range(0, 1)) begin
            fold_shadow[w] = $urandom;
            send_write(R_FOLD + 16'(w), fold_shadow[w]);
          end else begin
            expect_reg(R_FOLD + 16'(w), fold_shadow[w]);
          end
        end
        7: begin
          send_junk(8'h40 + 8'($urandom_range(0, 15)), $urandom_range(0, 20));
          expect_error(1);
        end
        8: send_unmapped_read(16'h0011 + 16'($urandom_range(0, 100)));
        default: expect_reg(R_ID, ID_VALUE);
      endcase
      if (tx_q.size() > 200) osc_wait(100);
    end
    wait_quiet(100000);
    tx_gap_pct = 0;
    rx_mode = RX_ON;
    note($sformatf("random traffic done, %0d packets received", rx_packets));

    note("loop with the host stalling");
    set_track(1'b0);
    load_code(512, 32'h1357_9BDF);
    set_track(1'b1);
    send_write(R_DLL_SPACING, 32'h2);
    set_rate(90);
    start_loop(1'b1, 24'h20_0000, 32'h1234_5678, 8'h32, 16'h40);
    wait_telemetry(1, 40, "loop start");
    base = tel_first_n;
    note($sformatf("first telemetry is for epoch %0d", base));
    tx_gap_pct = 20;
    rx_mode = RX_RANDOM;
    rx_stall_pct = 60;
    for (int i = 0; i < 20; i++) begin
      expect_reg(R_CTRL, 32'hF3, top_mask(R_CTRL));
      osc_wait(60);
    end
    rx_mode = RX_HOLD;
    for (int i = 0; i < quads; i++) expect_reg(R_ID, ID_VALUE);
    #(35000.0);
    rx_mode = RX_RANDOM;
    wait_quiet(40000);
    rx_mode = RX_ON;
    tx_gap_pct = 0;
    wait_telemetry(1, 30, "after the stall");
    send_write(R_CTRL, 32'hF2);
    wait_quiet();
    osc_wait(400);
    tel_allowed = 1'b0;
    reg_read(R_TELEM_LOST, lost);
    reg_read(R_EPOCH_NUM, epoch_num);
    reg_read(R_RATE, rate);
    reg_read(R_PHASE, phase);
    note($sformatf("epochs to %0d, telemetry received %0d, lost %0d, gaps %0d", epoch_num, tel_received, lost, tel_gaps));
    if (tel_received + int'(lost) != int'(epoch_num) - base + 1)
      fail($sformatf("telemetry received %0d + TELEM_LOST %0d != epochs %0d to %0d", tel_received, lost, base, epoch_num));
    if (int'(lost) != tel_gaps) fail($sformatf("TELEM_LOST %0d, but %0d epochs missing in the stream", lost, tel_gaps));
    if (lost < 2) fail($sformatf("TELEM_LOST %0d after a stall of three epoch periods", lost));
    if (tel_last_n == int'(epoch_num)) begin
      if (rate[23:0] != tel_last_r || phase != tel_last_phi)
        fail($sformatf("RATE %h PHASE %h differ from the last telemetry %h %h", rate, phase, tel_last_r, tel_last_phi));
    end else begin
      fail($sformatf("last telemetry for epoch %0d, EPOCH_NUM %0d", tel_last_n, epoch_num));
    end
    check_popped("throughput", worst);
    $display("FIGURE detections_per_kcycle %0d", worst);
    if (worst != 1000) fail($sformatf("detections per 1000 occupied cycles %0d", worst));
    check_balance("backpressure");
  endtask

  // the single-reset runs start with the loop running, tags flowing and, if asked, clk_nav selected after a loss
  task automatic busy_start(bit nav, int rate);
    if (nav) begin
      stop_nav(1'b1, 60);
      nav_run = 1'b1;
      osc_wait(40);
      select_clock(1'b1);
      wait_status(S_NAV | S_NAV_LOST, S_NAV | S_BUSY | S_NAV_LOST, 40, "switch to clk_nav");
    end
    send_write(R_DLL_SPACING, 32'h3);
    send_write(R_SEARCH_START, 32'h123);
    send_write(R_SEARCH_SPAN, 32'h40);
    for (int w = 0; w < 8; w++) send_write(R_FOLD + 16'(w), 32'hF01D_0000 + w);
    load_code(64, 32'h0F0F_3C3C);
    set_track(1'b1);
    set_rate(rate);
    start_loop(1'b1, 24'h18_0000, 32'h0, 8'h21, 16'h10);
    wait_telemetry(1, 40, "loop start");
  endtask

  task automatic test_core_reset();
    logic [31:0] v, processed_before [4], dropped_before [4], noepoch, unbinned;
    int unsigned e_cmd, e_ready, p, o;
    logic [31:0] status;

    init_bench();
    busy_start(1'b1, 60);
    for (int q = 0; q < quads; q++) begin
      reg_read(qreg(q, Q_PROCESSED), processed_before[q]);
      reg_read(qreg(q, Q_DROPPED), dropped_before[q]);
      if (dropped_before[q] != 0) fail($sformatf("quadrant %0d dropped %0d tags before any reset", q, dropped_before[q]));
    end

    note("CORE_RESET with packets in flight");
    send_write(R_POISSON_W, 32'h0BEE);
    expect_reg(R_POISSON_W, 32'h0BEE, 32'hFFFF);
    expect_reg(qreg(2, Q_QCTRL), 32'h1, 32'h1);
    expect_reg(R_DLL_SPACING, 32'h3, 32'hF);
    soft_reset(T_CORE_RESET, R_CTRL, 32'hF0, 32'hF3, "CORE_RESET");
    e_cmd = meas_tdc_start;
    e_ready = meas_end_tdc;
    osc_wait(40);
    tel_allowed = 1'b0;

    note("state after the core reset");
    status = S_NAV | S_NAV_LOST;
    expect_top_reset(status);
    for (int q = 0; q < quads; q++) expect_quad_reset(q, 1'b0);
    for (int w = 0; w < 8; w++) expect_reg(R_FOLD + 16'(w), 32'hF01D_0000 + w);
    wait_quiet();
    for (int q = 0; q < quads; q++) begin
      reg_read(qreg(q, Q_PROCESSED), v);
      if (v < processed_before[q]) fail($sformatf("quadrant %0d PROCESSED fell from %0d to %0d", q, processed_before[q], v));
    end
    osc_wait(600);

    check_balance("CORE_RESET");
    for (int q = 0; q < quads; q++) begin
      int unsigned high, low;
      check_drop_window("CORE_RESET", q, got_dropped[q] - dropped_before[q], e_cmd, e_ready);
      reg_read(qreg(q, Q_NOEPOCH), noepoch);
      reg_read(qreg(q, Q_UNBINNED), unbinned);
      low = tags_between(q, e_ready + 8, tdc_edge);
      high = tags_between(q, e_ready - 5, tdc_edge);
      if (noepoch < low || noepoch > high)
        fail($sformatf("quadrant %0d NOEPOCH %0d after the core reset, expected %0d to %0d", q, noepoch, low, high));
      if (unbinned != 0) fail($sformatf("quadrant %0d UNBINNED %0d with no epoch", q, unbinned));
      read_popped_occupied(q, p, o);
      if (p != o || p < noepoch) fail($sformatf("quadrant %0d POPPED %0d OCCUPIED %0d NOEPOCH %0d", q, p, o, noepoch));
    end
    osc_wait(200);
    check_markers("CORE_RESET");
    check_reg(R_EPOCH_NUM, 0, '1, "EPOCH_NUM with the loop stopped");
  endtask

  task automatic test_tdc_reset();
    logic [31:0] v, snap_before [4], epoch_before, dropped_before [4], popped [4], last [4];
    int unsigned e_cmd, e_ready;
    int tel_before;

    init_bench();
    busy_start(1'b0, 60);
    send_write(R_CTRL, 32'hF1);
    wait_quiet();
    tel_loop = 1'b0;
    wait_telemetry(1, 30, "loop");
    reg_read(R_EPOCH_NUM, epoch_before);
    for (int q = 0; q < quads; q++) begin
      reg_read(qreg(q, Q_SNAP_COUNT), snap_before[q]);
      reg_read(qreg(q, Q_DROPPED), dropped_before[q]);
    end

    note("TDC_RESET with packets in flight");
    send_write(R_POISSON_W, 32'h0777);
    tel_w = 32'h0777;
    expect_reg(R_POISSON_W, 32'h0777, 32'hFFFF);
    expect_reg(qreg(1, Q_QCTRL), 32'h1, 32'h1);
    tel_before = tel_received;
    soft_reset(T_TDC_RESET, R_CTRL, 32'hF1, 32'hF3, "TDC_RESET");
    e_cmd = meas_tdc_start;
    e_ready = meas_end_tdc;

    note("core state kept");
    expect_reg(R_DLL_SPACING, 32'h3, 32'hF);
    expect_reg(R_SEARCH_START, 32'h123, 32'h7FF);
    for (int q = 0; q < quads; q++) expect_reg(qreg(q, Q_QCTRL), 32'h1, 32'h1);
    wait_quiet();
    for (int q = 0; q < quads; q++) begin
      reg_read(qreg(q, Q_SNAP_COUNT), v);
      if (v < snap_before[q]) fail($sformatf("quadrant %0d SNAP_COUNT fell from %0d to %0d", q, snap_before[q], v));
    end
    wait_telemetry(2, 40, "loop after TDC_RESET");
    reg_read(R_EPOCH_NUM, v);
    if (v <= epoch_before) fail($sformatf("EPOCH_NUM %0d did not advance past %0d", v, epoch_before));

    check_balance("TDC_RESET");
    for (int q = 0; q < quads; q++) check_drop_window("TDC_RESET", q, got_dropped[q] - dropped_before[q], e_cmd, e_ready);
    osc_wait(200);
    check_markers("TDC_RESET");

    note("no markers after a tdc reset until a tag arrives");
    send_write(R_CTRL, 32'hF0);
    wait_quiet();
    osc_wait(300);
    tel_allowed = 1'b0;
    for (int q = 0; q < quads; q++) begin
      int unsigned o;
      read_popped_occupied(q, popped[q], o);
      reg_read(qreg(q, Q_LAST_TIME), last[q]);
    end
    soft_reset(T_TDC_RESET, R_ID, ID_VALUE, '1, "TDC_RESET while idle");
    osc_wait(200);
    for (int q = 0; q < quads; q++) begin
      int unsigned p1, o1, p2, o2;
      logic [31:0] t1, t2;
      read_popped_occupied(q, p1, o1);
      reg_read(qreg(q, Q_LAST_TIME), t1);
      if (t1 == last[q] || t1 - last_tag_time[q] > 32'h10_0000)
        fail($sformatf("quadrant %0d: LAST_TIME %h before the reset, %h after, last tag %h", q, last[q], t1,
                       last_tag_time[q]));
      if (p1 <= popped[q]) fail($sformatf("quadrant %0d: POPPED %0d did not grow with idle markers", q, p1));
      osc_wait(400);
      read_popped_occupied(q, p2, o2);
      reg_read(qreg(q, Q_LAST_TIME), t2);
      if (p2 != p1 || t2 != t1)
        fail($sformatf("quadrant %0d: markers after TDC_RESET with no tag (POPPED %0d to %0d, LAST_TIME %h to %h)", q,
                       p1, p2, t1, t2));
    end
  endtask

  task automatic test_por_reset();
    int unsigned e_rise, e_ready;
    int mark, id;
    logic [31:0] v;

    init_bench();
    busy_start(1'b1, 60);
    send_write(R_DLL_GAIN, 32'h77);
    wait_quiet();
    tel_loop = 1'b0;

    note("rst_n for 100 ns with packets in flight");
    for (int i = 0; i < 3; i++) expect_reg(qreg(i, Q_QCTRL), 32'h1, 32'h1);
    osc_wait($urandom_range(2, 6));
    #(real'($urandom_range(0, 8000)) / 1000.0);
    mark = meas_count;
    pulse_rst_n(100.0);
    id = send_read(R_STATUS, 32'h0, top_mask(R_STATUS), 1'b1);
    wait_meas(mark, 4000, "rst_n");
    check_len("rst_n", POR_LEN, POR_EARLY, POR_LATE);
    check_first_cycle("rst_n");
    wait_cap(id, v);
    e_rise = meas_tdc_start;
    e_ready = meas_end_tdc;

    note("state after rst_n");
    expect_top_reset(0);
    for (int q = 0; q < quads; q++) expect_quad_reset(q, 1'b0);
    wait_quiet();
    osc_wait(400);
    check_balance("rst_n");
    for (int q = 0; q < quads; q++) check_drop_window("rst_n", q, got_dropped[q], e_rise, e_ready);
    osc_wait(200);
    check_markers("rst_n");
  endtask

  task automatic test_reset_combo();
    int offsets [3];
    int mark, id;
    logic [31:0] v;

    init_bench(50);
    note("rst_n during a CORE_RESET sequence");
    offsets = '{30, 72, 700};
    foreach (offsets[i]) begin
      mark = meas_count;
      send_word(header(T_CORE_RESET, 0));
      while (meas_count == mark && !(meas_active && meas_kind == "CORE_RESET")) @(osc_sampled);
      osc_wait(offsets[i]);
      mark = meas_count;
      pulse_rst_n(100.0);
      id = send_read(R_CTRL, 32'hF0, top_mask(R_CTRL), 1'b1);
      wait_meas(mark, 4000, "rst_n in CORE_RESET");
      check_len($sformatf("rst_n %0d cycles into CORE_RESET", offsets[i]), POR_LEN, POR_EARLY, POR_LATE);
      check_first_cycle("rst_n in CORE_RESET");
      wait_cap(id, v);
      expect_top_reset(0);
      wait_quiet();
      check_balance("rst_n in CORE_RESET");
      set_rate(50);
    end

    note("TDC_RESET then CORE_RESET back to back");
    send_write(R_DLL_GAIN, 32'h5A);
    wait_quiet();
    mark = meas_count;
    send_word(header(T_TDC_RESET, 0));
    send_word(header(T_CORE_RESET, 0));
    id = send_read(R_DLL_GAIN, 32'h0, 32'hFF, 1'b1);
    wait_meas(mark, 4000, "TDC_RESET");
    check_len("TDC_RESET before CORE_RESET", TDC_RESET_LEN, SOFT_EARLY, SOFT_LATE);
    check_first_cycle("CORE_RESET after TDC_RESET");
    wait_meas(mark + 1, 4000, "CORE_RESET");
    check_len("CORE_RESET after TDC_RESET", CORE_RESET_LEN, SOFT_EARLY, SOFT_LATE + DRAIN_LATE);
    check_first_cycle("read after CORE_RESET");
    wait_cap(id, v);
    check_balance("TDC_RESET then CORE_RESET");
    set_rate(50);

    note("CORE_RESET then TDC_RESET back to back");
    send_write(R_DLL_GAIN, 32'hA5);
    wait_quiet();
    mark = meas_count;
    send_word(header(T_CORE_RESET, 0));
    send_word(header(T_TDC_RESET, 0));
    id = send_read(R_DLL_GAIN, 32'h0, 32'hFF, 1'b1);
    wait_meas(mark, 4000, "CORE_RESET");
    check_len("CORE_RESET before TDC_RESET", CORE_RESET_LEN, SOFT_EARLY, SOFT_LATE + DRAIN_LATE);
    check_first_cycle("TDC_RESET after CORE_RESET");
    wait_meas(mark + 1, 4000, "TDC_RESET");
    check_len("TDC_RESET after CORE_RESET", TDC_RESET_LEN, SOFT_EARLY, SOFT_LATE);
    check_first_cycle("read after TDC_RESET");
    wait_cap(id, v);
    check_balance("CORE_RESET then TDC_RESET");
  endtask

  task automatic sweep_one(logic [7:0] kind, int offset, string what);
    @(tdc_sampled);
    for (int q = 0; q < quads; q++) tag_burst[q] = 6;
    osc_wait(offset);
    soft_reset(kind, qreg(offset % 4, Q_QCTRL), 32'h0, 32'h1, what);
    check_balance(what);
  endtask

  task automatic test_reset_sweep();
    init_bench();
    note("CORE_RESET swept across clk_osc cycles of a tag burst, core on clk_osc");
    for (int i = 0; i < sweep_count; i++) sweep_one(T_CORE_RESET, i, $sformatf("CORE_RESET offset %0d", i));
    note("TDC_RESET swept");
    for (int i = 0; i < sweep_count; i++) sweep_one(T_TDC_RESET, i, $sformatf("TDC_RESET offset %0d", i));
    note("CORE_RESET swept, core on clk_nav");
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "switch to clk_nav");
    for (int i = 0; i < sweep_count / 2; i++) sweep_one(T_CORE_RESET, 2 * i + 1, $sformatf("CORE_RESET on clk_nav offset %0d", 2 * i + 1));
    for (int i = 0; i < sweep_count / 4; i++) sweep_one(T_TDC_RESET, 2 * i, $sformatf("TDC_RESET on clk_nav offset %0d", 2 * i));
  endtask

  localparam int CUT_DRAIN = 800;
  // READ_DATA packets that the egress FIFO and its output buffer hold (18 words), so one
  // more read stalls the core with the CORE_RESET still able to enter the ingress FIFO
  localparam int HELD_READS = 6;

  // held responses back the core up, and pkt_out_ready is released h cycles after CORE_RESET
  task automatic cut_ingress_case(int pairs, int junk_len, bit long_first, int h, output int executed);
    logic [31:0] old_word [8], new_word [8], v;
    int mark, id, reads_seen;
    bit prefix_ok;
    string what, shape;

    if (long_first) shape = "after a 255-word packet";
    else if (junk_len > 0) shape = "in a short packet";
    else shape = "in reads and writes";
    what = $sformatf("ingress cut %s, %0d pairs, release at %0d", shape, pairs, h);
    executed = 0;
    for (int j = 0; j < 8; j++) begin
      old_word[j] = 32'h0100_0000 + (h << 8) + j;
      new_word[j] = 32'h0200_0000 + (h << 8) + j;
      send_write(R_FOLD + 16'(j), old_word[j]);
    end
    send_write(R_FOLD + 16'd20, 32'h20C0_FFEE);
    for (int j = 0; j < 8; j++) send_write(R_FOLD + 16'd32 + 16'(j), 32'h3300_0000 + j);
    send_write(R_FOLD + 16'd40, 32'h4040_4040);
    wait_quiet();

    rx_mode = RX_HOLD;
    maybe_reads = 0;
    maybe_hits = 0;
    if (long_first) begin
      send_junk(8'h3C, 255);
      maybe_q.push_back(error_resp(1));
    end
    for (int j = 0; j < pairs; j++) begin
      send_word(header(T_REG_READ, 1));
      send_word({16'h0, R_FOLD + 16'd32 + 16'(j)});
      maybe_q.push_back(read_resp(R_FOLD + 16'd32 + 16'(j), 32'h3300_0000 + j, '1));
      send_write(R_FOLD + 16'(j), new_word[j]);
    end
    if (junk_len > 0) begin
      send_junk(8'h3C, junk_len);
      maybe_q.push_back(error_resp(1));
    end
    mark = meas_count;
    send_word(header(T_CORE_RESET, 0));
    id = send_read(R_FOLD + 16'd40, 32'h4040_4040, '1, 1'b1);
    begin
      int n;
      n = 0;
      while (!(meas_active && meas_kind == "CORE_RESET") && meas_count == mark) begin
        @(osc_sampled);
        n++;
        if (n > 2000) begin
          fail({what, ": CORE_RESET not accepted with the responses held"});
          rx_mode = RX_ON;
          wait_quiet();
          return;
        end
      end
    end
    while (osc_cycle < meas_start + h) @(osc_sampled);
    rx_mode = RX_ON;
    wait_meas(mark, CORE_RESET_MAX + 100, what);
    // the hold runs on until the core has answered what it took, which it can only do once released
    check_range(what, CORE_RESET_LEN - SOFT_EARLY, CORE_RESET_LEN + h + CUT_DRAIN + SOFT_LATE);
    check_first_cycle(what);
    wait_cap(id, v);
    reads_seen = maybe_reads;
    maybe_q.delete();

    prefix_ok = 1'b1;
    for (int j = 0; j < 8; j++) begin
      reg_read(R_FOLD + 16'(j), v);
      if (j < pairs && v == new_word[j] && executed == j) executed++;
      else if (v != old_word[j]) prefix_ok = 1'b0;
    end
    if (!prefix_ok) fail({what, ": folded-code writes before the reset are not an in-order prefix"});
    if (executed != pairs || reads_seen != pairs)
      fail($sformatf("%s: %0d writes executed, %0d read responses seen, %0d of each sent before the reset", what,
                     executed, reads_seen, pairs));
    check_reg(R_FOLD + 16'd20, 32'h20C0_FFEE, '1, {what, ": discarded payload executed"});
    note($sformatf("%s: %0d writes executed, %0d responses before the reset", what, executed, maybe_hits));
  endtask

  task automatic test_cut_ingress();
    int long_release [5];
    int executed;
    long_release = '{0, 40, 56, 64, 90};
    init_bench(30);

    cut_ingress_case(7, 0, 1'b0, 100, executed);
    for (int h = cut_from; h <= cut_to; h += cut_step) cut_ingress_case(HELD_READS + 1, 8, 1'b0, h, executed);
    foreach (long_release[i]) cut_ingress_case(7, 0, 1'b1, long_release[i], executed);
    check_balance("ingress cuts");
  endtask

  // pkt_out_ready drops after k words of a packet, the core is reset, then the host takes the rest
  task automatic cut_egress_case(logic [7:0] kind, int k);
    int mark, id, remaining;
    logic [31:0] v;
    string what;

    what = $sformatf("egress cut of type %h after %0d words", kind, k);
    cut_type = kind;
    cut_k = k;
    cut_hit = 1'b0;
    cut_done = 1'b0;
    if (kind == T_READ_DATA) begin
      send_write(R_FOLD + 16'd5, 32'h5A5A_0000 + k);
      wait_quiet();
      rx_mode = RX_CUT;
      expect_reg(R_FOLD + 16'd5, 32'h5A5A_0000 + k);
    end else begin
      start_loop(1'b0, 24'h08_0000 + 24'(k), 32'h1000_0000 * k, 8'h00, 16'h0, 24'h1000);
      rx_mode = RX_CUT;
    end
    begin
      realtime stop;
      stop = $realtime + 40000.0;
      while (!cut_hit && $realtime < stop) @(osc_sampled);
    end
    if (!cut_hit) begin
      fail({what, ": no such packet seen"});
      rx_mode = RX_ON;
      return;
    end
    osc_wait(4);
    mark = meas_count;
    send_word(header(T_CORE_RESET, 0));
    id = send_read(R_CTRL, 32'hF0, top_mask(R_CTRL), 1'b1);
    wait_meas(mark, CORE_RESET_MAX + 100, what);
    // with pkt_out_ready low the hold may run to its limit
    check_range(what, CORE_RESET_LEN - SOFT_EARLY, CORE_RESET_MAX + SOFT_LATE);
    check_first_cycle(what);
    osc_wait(20);
    rx_mode = RX_ON;
    wait_cap(id, v);
    tel_allowed = 1'b0;
    if (!cut_done) begin
      fail({what, ": the packet did not complete"});
      return;
    end
    remaining = cut_len + 1 - k;
    if (cut_fill > remaining || cut_fill < remaining - 2)
      fail($sformatf("%s: %0d words filled with DEAD_BEEF of %0d left", what, cut_fill, remaining));
    else
      note($sformatf("%s: %0d of %0d remaining words filled", what, cut_fill, remaining));
    wait_quiet();
  endtask

  task automatic test_cut_egress();
    init_bench(40);
    for (int k = 1; k <= 2; k++) cut_egress_case(T_READ_DATA, k);
    for (int k = 1; k <= 8; k++) cut_egress_case(T_TELEMETRY, k);
    check_balance("egress cuts");
  endtask

  bit chatter_on = 1'b0;

  task automatic chatter();
    while (chatter_on) begin
      if (expect_q.size() < 4) begin
        expect_reg(R_ID, ID_VALUE);
        expect_reg(qreg($urandom_range(0, 3), Q_QCTRL), 32'h0, 32'h1);
        expect_reg(R_DLL_SPACING, 32'h1, 32'hF);
      end
      osc_wait(40);
    end
  endtask

  task automatic test_clock_switch();
    int mark, id, worst;
    logic [31:0] v;

    init_bench(100);
    chatter_on = 1'b1;
    fork chatter(); join_none
    osc_wait(300);

    note("select clk_nav");
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "switch to clk_nav");
    send_write(R_POISSON_W, 32'h0A0A);
    expect_reg(R_POISSON_W, 32'h0A0A, 32'hFFFF);
    send_write(qreg(3, Q_CODE + 12'd9), 32'h0909_0909);
    expect_reg(qreg(3, Q_CODE + 12'd9), 32'h0909_0909);
    #(4500.0);

    note("two selects back to back");
    mark = meas_count;
    select_arm = 2;
    select_clock(1'b0);
    select_clock(1'b1);
    for (int i = 0; i < quads; i++) expect_reg(R_ID, ID_VALUE);
    id = send_read(R_POISSON_W, 32'h0A0A, 32'hFFFF, 1'b1);
    wait_meas(mark, 2000, "second select");
    if (meas_len < SWITCH_HOLDOFF - 2 || meas_len > SWITCH_HOLDOFF + 80)
      fail($sformatf("second CLOCK_SELECT held ready low for %0d cycles, expected %0d plus the switch", meas_len, SWITCH_HOLDOFF));
    else
      note($sformatf("second CLOCK_SELECT held for %0d cycles", meas_len));
    check_first_cycle("packet behind the held select");
    wait_cap(id, v);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "second select executed");
    #(4500.0);

    note("back to clk_osc, then a select of the source in use");
    select_clock(1'b0);
    wait_status(0, S_NAV | S_BUSY, 40, "switch to clk_osc");
    #(4500.0);
    mark = meas_count;
    select_arm = 1;
    select_clock(1'b0);
    expect_reg(R_ID, ID_VALUE);
    begin
      int n;
      n = 0;
      while (!meas_active && meas_count == mark && n < 2000) begin
        @(osc_sampled);
        n++;
      end
    end
    osc_wait(20);
    if (meas_active || meas_count == mark || meas_len > 3)
      fail($sformatf("a select of the running source held the port for %0d cycles",
                     meas_active ? int'(osc_cycle - meas_start) : meas_len));
    select_arm = 0;
    meas_active = 1'b0;
    wait_status(0, S_NAV | S_BUSY, 4, "select of the running source");
    chatter_on = 1'b0;
    wait_quiet();
    check_balance("clock switching");
    for (int q = 0; q < quads; q++)
      if (got_dropped[q] != 0) fail($sformatf("quadrant %0d dropped %0d tags across clock switches", q, got_dropped[q]));
    check_popped("clock switching", worst);
  endtask

  task automatic nav_loss_case(bit high);
    int unsigned stop_cycle;
    string what;
    what = high ? "clk_nav stopped high" : "clk_nav stopped low";
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, {what, ": switch to clk_nav"});
    #(4500.0);
    nav_stop_high = high;
    nav_run = 1'b0;
    stop_cycle = osc_cycle;
    for (int i = 0; i < 3; i++) expect_reg(qreg(i, Q_QCTRL), 32'h0, 32'h1);
    expect_reg(R_ID, ID_VALUE);
    wait_quiet(400);
    if (osc_cycle - stop_cycle > 250) fail($sformatf("%s: reads answered only %0d cycles after the stop", what, osc_cycle - stop_cycle));
    check_reg(R_STATUS, S_NAV_LOST, S_NAV | S_BUSY | S_NAV_LOST, {what, ": fallback"});
    osc_wait(100);
    nav_run = 1'b1;
    osc_wait(40);
    send_write(R_STATUS_CLEAR, 32'hFFFF_FFFF);
    // the clear crosses to clk_osc and back before STATUS shows it
    osc_wait(20);
    check_reg(R_STATUS, 0, S_NAV | S_BUSY | S_NAV_LOST, {what, ": after STATUS_CLEAR"});
    #(4500.0);
  endtask

  // core clock pulses and the source of each rising edge
  realtime core_edge = 0.0;
  realtime osc_rise = 0.0;
  realtime pulse_min = 1.0e9;
  realtime sweep_min = 1.0e9;
  bit      pulse_watch = 1'b0;
  int      pulse_short = 0;
  realtime run_start = 0.0;
  int      run_length = 0;
  int      foreign_edges = 0;

  always @(posedge clk_osc) osc_rise = $realtime;

  // probes register at time zero, so they are counted a picosecond later
  initial begin
    #0.001;
    if (ctr_ctl_probes::merge_count != 1 || ctr_ctl_probes::latch_count != 1) begin
      fail($sformatf("clock mux probes bound %0d times to u_merge (%s) and %0d times to u_enable_latch (%s), once each expected",
                     ctr_ctl_probes::merge_count, ctr_ctl_probes::merge_path, ctr_ctl_probes::latch_count,
                     ctr_ctl_probes::latch_path));
      finish_bench();
    end
  end

  always @(ctr_ctl_probes::core_clk) begin
    realtime width;
    width = $realtime - core_edge;
    if (pulse_watch) begin
      if (width < pulse_min) pulse_min = width;
      if (width < osc_period / 2.0 - 0.002) begin
        pulse_short++;
        if (pulse_short <= 10)
          fail($sformatf("core_clk %0s phase of %0.3f ns, below half the clk_osc period",
                         ctr_ctl_probes::core_clk ? "low" : "high", width));
      end
    end
    core_edge = $realtime;
  end

  // clk_osc's own edge comes in the same time step, so the source is judged a picosecond later
  always @(posedge ctr_ctl_probes::core_clk) begin
    realtime rise;
    rise = $realtime;
    #0.001;
    if (rise - osc_rise < 0.0005) begin
      if (run_length == 0) run_start = rise;
      run_length++;
    end else begin
      if (pulse_watch && run_length >= 8) foreign_edges++;
      run_length = 0;
    end
  end

  // +fault=no_clear holds the nav latch clear off, so that a clk_nav stopped
  // high leaves the nav leg open. The pulse and fallback checks must then fail.
  // The force names the RTL hierarchy, which a flat netlist lacks, so it is
  // built only with CTL_BENCH_FAULTS.
  initial begin
    wait (clocks_ready);
    if (fault == "no_clear") begin
`ifdef CTL_BENCH_FAULTS
      note("fault: the nav latch clear never asserts");
      force dut.u_clkrst.u_clock_mux.nav_clear_n = 1'b1;
`else
      fail("+fault=no_clear needs a bench built with CTL_BENCH_FAULTS");
      finish_bench();
`endif
    end else if (fault != "") begin
      fail({"unknown fault ", fault});
      finish_bench();
    end
  end

  realtime clear_delay = 0.0;
  realtime clear_fall = 0.0;
  int      sweep_points = 0;
  int      clear_misses = 0;

  always @(negedge ctr_ctl_probes::nav_clear_n) clear_fall = $realtime;

  // one stop of a selected clk_nav, restarted `offset` ns after the nav handshake reset.
  // nav_rst_n is taken from the fall of the latch's D: nav_enable is reset by it
  // and, with clk_nav selected and stopped, falls at no other time.
  task automatic nav_restart(bit high, realtime offset, string what);
    realtime reset_at, clear_at, restart_at, fallback_at;
    bit      seen;
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 60, {what, ": switch to clk_nav"});
    osc_wait(60);
    if (ctr_ctl_probes::nav_enable !== 1'b1) begin
      fail($sformatf("%s: nav_enable is %b before the stop, so its fall cannot mark nav_rst_n", what,
                     ctr_ctl_probes::nav_enable));
      return;
    end

    pulse_min = 1.0e9;
    pulse_watch = 1'b1;
    foreign_edges = 0;
    nav_stop_high = high;
    nav_hold = 1'b1;
    seen = 1'b0;
    fork
      begin
        fork
          begin
            @(negedge ctr_ctl_probes::nav_enable);
            seen = 1'b1;
          end
          osc_wait(400);
        join_any
        disable fork;
      end
    join
    if (!seen) begin
      fail({what, ": nav_rst_n did not fall (nav_enable stayed high)"});
      nav_hold = 1'b0;
      pulse_watch = 1'b0;
      return;
    end
    reset_at = $realtime;
    #(offset);
    nav_hold = 1'b0;
    restart_at = $realtime;
    #(400.0);
    pulse_watch = 1'b0;
    clear_at = clear_fall >= reset_at ? clear_fall : -1.0;

    fallback_at = run_start;
    if (run_length < 8 || foreign_edges > 0)
      fail($sformatf("%s: core_clk not on clk_osc after the restart (%0d edges from clk_osc, %0d from elsewhere)", what,
                     run_length, foreign_edges));
    else if (fallback_at - reset_at > 5 * osc_period)
      fail($sformatf("%s: core_clk on clk_osc %0.3f ns after nav_rst_n fell", what, fallback_at - reset_at));
    if (clear_at < 0.0) clear_misses++;
    else if (clear_at < restart_at && clear_at - reset_at > clear_delay) clear_delay = clear_at - reset_at;
    if (pulse_min < sweep_min) sweep_min = pulse_min;
    sweep_points++;
    if (trace)
      note($sformatf("%s: restart %0.3f ns after nav_rst_n, %0.3f ns after the clear, shortest phase %0.3f ns", what,
                     offset, clear_at < 0.0 ? 0.0 : restart_at - clear_at, pulse_min));

    check_reg(R_STATUS, S_NAV_LOST, S_NAV | S_BUSY | S_NAV_LOST, {what, ": fallback"});
    send_write(R_STATUS_CLEAR, 32'h4);
    while (tx_q.size() > 0) @(osc_sampled);
    osc_wait(30);
    check_reg(R_STATUS, 0, S_NAV_LOST, {what, ": NAV_LOST cleared"});
  endtask

  // Restarts across one clk_osc period after the fallback come first and
  // measure the delay from nav_rst_n to the clear. Then clk_nav restarts at
  // every point from nav_rst_n to 5 ns after the clear, in 0.5 ns steps.
  task automatic nav_restart_sweep(bit high);
    string   level;
    realtime offset;
    int      first;
    level = high ? "stopped high" : "stopped low";
    first = sweep_points;
    clear_delay = 0.0;
    for (int k = 0; k * 0.5 < osc_period + 0.5; k++)
      nav_restart(high, 60.0 + k * 0.5, $sformatf("clk_nav %s, restart at %0.1f ns", level, 60.0 + k * 0.5));
    if (clear_delay <= 0.0) fail($sformatf("clk_nav %s: nav_clear_n never fell before a restart", level));
    offset = 0.0;
    while (offset < clear_delay + 5.5) begin
      nav_restart(high, offset, $sformatf("clk_nav %s, restart at %0.1f ns", level, offset));
      offset += 0.5;
    end
    note($sformatf("clk_nav %s: %0d restarts, the clear %0.3f ns after nav_rst_n, restarts from %0.3f to %0.3f ns after the clear",
                   level, sweep_points - first, clear_delay, -clear_delay, offset - 0.5 - clear_delay));
  endtask

  task automatic test_nav_loss();
    int mark, id;
    int unsigned restart;
    logic [31:0] v;

    init_bench(50);
    note("clk_nav stops while clk_osc drives the core");
    stop_nav(1'b1, 60);
    nav_run = 1'b1;
    osc_wait(40);
    check_reg(R_STATUS, S_NAV_LOST, S_NAV | S_NAV_LOST, "NAV_LOST with clk_osc selected");
    send_write(R_STATUS_CLEAR, 32'h0);
    check_reg(R_STATUS, S_NAV_LOST, S_NAV_LOST, "STATUS_CLEAR with 0");
    send_write(R_STATUS_CLEAR, 32'hFFFF_FFFF);
    osc_wait(20);
    check_reg(R_STATUS, 0, S_NAV_LOST, "STATUS_CLEAR");

    note("clk_nav stops while selected");
    nav_loss_case(1'b1);
    nav_loss_case(1'b0);

    note("clk_nav restarts around the fallback, with tags and register reads running");
    chatter_on = 1'b1;
    fork chatter(); join_none
    nav_restart_sweep(1'b1);
    nav_restart_sweep(1'b0);
    chatter_on = 1'b0;
    wait_quiet();
    note($sformatf("%0d restarts, shortest core_clk phase %0.3f ns, %0d phases below %0.3f ns, %0d restarts with no clear seen",
                   sweep_points, sweep_min, pulse_short, osc_period / 2.0, clear_misses));

    note("select of clk_nav while it is lost");
    stop_nav(1'b0, 40);
    #(4500.0);
    mark = meas_count;
    select_arm = 1;
    select_clock(1'b1);
    id = send_read(R_ID, ID_VALUE, '1, 1'b1);
    osc_wait(300);
    if (!meas_active) fail("select of a lost clk_nav not held");
    nav_run = 1'b1;
    restart = osc_cycle;
    wait_meas(mark, 1200, "select held for clk_nav");
    if (meas_end_cycle < restart || meas_end_cycle - restart > 600)
      fail($sformatf("held select released %0d cycles after clk_nav restarted", int'(meas_end_cycle - restart)));
    check_first_cycle("packet behind the held select");
    wait_cap(id, v);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "switch after clk_nav returned");
    #(4500.0);
    select_clock(1'b0);
    wait_status(0, S_NAV | S_BUSY, 40, "switch back to clk_osc");
    check_balance("clk_nav loss");
  endtask

  // reads back to back, then a CORE_RESET: every read is answered before the reset clears the egress side
  // the first `slow` reads go to quadrants, the rest to ID, which the core answers sooner than
  // the egress side sends them, so that answers queue there at the end of the hold
  task automatic reset_reads_case(int count, string clock, int slow = 99);
    int mark, outstanding;
    string what;
    what = $sformatf("%0d read%s ahead of CORE_RESET on %s", count, count == 1 ? "" : "s", clock);
    if (slow < count) what = $sformatf("%s, the last %0d of ID", what, count - slow);
    read_counts();
    wait_quiet();
    mark = meas_count;
    for (int i = 0; i < count; i++)
      if (i >= slow) expect_reg(R_ID, ID_VALUE);
      else expect_reg(qreg(i % 4, Q_PROCESSED), got_processed[i % 4]);
    send_word(header(T_CORE_RESET, 0));
    while (!(meas_active && meas_kind == "CORE_RESET") && meas_count == mark) @(osc_sampled);
    outstanding = expect_q.size();
    wait_meas(mark, CORE_RESET_MAX + 100, what);
    osc_wait(20);
    if (expect_q.size() > 0) begin
      fail($sformatf("%s: %0d of %0d reads not answered (%0d outstanding when the reset was taken), first %s",
                     what, expect_q.size(), count, outstanding, resp_text(expect_q[0])));
      expect_q.delete();
    end else begin
      note($sformatf("%s: all answered, %0d outstanding when the reset was taken", what, outstanding));
    end
    // pkt_out_ready stays high, so the hold ends short of its limit
    check_range(what, CORE_RESET_LEN - SOFT_EARLY, CORE_RESET_MAX - 1 + SOFT_LATE);
    check_reg(R_CTRL, 32'hF0, top_mask(R_CTRL), {what, ": CTRL after the reset"});
  endtask

  task automatic test_reset_reads();
    int counts [5];
    init_bench(30);
    tdc_wait(200);
    check_balance("tags before the reads");

    note("reads ahead of CORE_RESET, core on clk_osc");
    for (int n = 1; n <= 12; n++) reset_reads_case(n, "clk_osc");
    for (int slow = 0; slow <= 8; slow++) reset_reads_case(12, "clk_osc", slow);

    note("reads ahead of CORE_RESET, core on clk_nav");
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "switch to clk_nav");
    counts = '{1, 4, 5, 8, 12};
    foreach (counts[i]) reset_reads_case(counts[i], "clk_nav");
    for (int slow = 0; slow <= 8; slow += 2) reset_reads_case(12, "clk_nav", slow);
    check_reg(R_STATUS, S_NAV, S_NAV | S_BUSY | S_NAV_LOST, "clk_nav kept across the resets");
    check_balance("reads ahead of CORE_RESET");
  endtask

  int unsigned base_counted [4];
  int unsigned base_presented [4];

  // PROCESSED + DROPPED against the tags presented, both counted from the last call
  task automatic check_balance_step(string what);
    int unsigned counted, offered;
    osc_wait(150);
    read_counts();
    for (int q = 0; q < quads; q++) begin
      counted = got_processed[q] + got_dropped[q] - base_counted[q];
      offered = presented[q] - base_presented[q];
      if (counted != offered)
        fail($sformatf("%s: quadrant %0d PROCESSED + DROPPED grew by %0d (PROCESSED %0d, DROPPED %0d), %0d tags presented",
                       what, q, counted, got_processed[q], got_dropped[q], offered));
      base_counted[q] = got_processed[q] + got_dropped[q];
      base_presented[q] = presented[q];
    end
  endtask

  // clk_nav stops `stop_at` clk_osc cycles after the TDC_RESET word is taken and stays stopped
  task automatic nav_stop_case(bit high, int stop_at);
    int mark;
    string what;
    what = $sformatf("clk_nav stopped %0s %0d cycles into TDC_RESET", high ? "high" : "low", stop_at);
    for (int q = 0; q < quads; q++) tag_burst[q] = $urandom_range(1, 12);
    tdc_wait(16);
    osc_wait(40);
    mark = meas_count;
    send_word(header(T_TDC_RESET, 0));
    while (!(meas_active && meas_kind == "TDC_RESET") && meas_count == mark) @(osc_sampled);
    osc_wait(stop_at);
    nav_stop_high = high;
    nav_run = 1'b0;
    wait_meas(mark, 2000, what);
    osc_wait(60);
    check_balance_step(what);

    nav_run = 1'b1;
    osc_wait(40);
    send_write(R_STATUS_CLEAR, 32'h4);
    osc_wait(20);
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY | S_NAV_LOST, 80, {what, ": clk_nav selected again"});
  endtask

  task automatic test_nav_stop_tdc_reset();
    int first, last, step;
    first = 0;
    last = TDC_RESET_LEN + 24;
    step = 1;
    void'($value$plusargs("stop_from=%d", first));
    void'($value$plusargs("stop_to=%d", last));
    void'($value$plusargs("stop_step=%d", step));
    init_bench();
    nav_run = 1'b1;
    select_clock(1'b1);
    wait_status(S_NAV, S_NAV | S_BUSY, 40, "switch to clk_nav");
    check_balance_step("before the sweep");
    note($sformatf("TDC_RESET with clk_nav stopping %0d to %0d cycles after its word", first, last));
    for (int k = first; k <= last; k += step) begin
      nav_stop_case(1'b1, k);
      nav_stop_case(1'b0, k);
    end
    check_balance("end of the sweep");
  endtask

  // test mode
  int unsigned scan_entry = 0;

  // clk_osc, clk_nav and tdc_clk stop low and the switch falls in a low phase
  // of scan_clk, so that no tree sees a short pulse. scan_en stays low, as in
  // capture: the functional paths then run on scan_clk, and the RTL has no
  // chains for it to switch.
  task automatic enter_test_mode();
    wait_quiet();
    nav_stop_high = 1'b0;
    nav_run = 1'b0;
    osc_run = 1'b0;
    tdc_run = 1'b0;
    #(osc_period + nav_period + tdc_period);
    if (clk_osc !== 1'b0 || clk_nav !== 1'b0 || tdc_clk !== 1'b0)
      fail($sformatf("clocks not stopped low before test mode: clk_osc %b clk_nav %b tdc_clk %b", clk_osc, clk_nav,
                     tdc_clk));
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    host_scan = 1'b1;
    scan_entry = osc_cycle;
  endtask

  task automatic leave_test_mode(bit nav);
    wait_quiet();
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b0;
    host_scan = 1'b0;
    osc_run = 1'b1;
    tdc_run = 1'b1;
    nav_run = nav;
    osc_wait(40);
  endtask

  // STATUS read back to back until `cycles` host cycles have passed
  task automatic hold_status(logic [31:0] value, int cycles, string what);
    int unsigned start;
    int reads;
    start = osc_cycle;
    reads = 0;
    while (osc_cycle - start < cycles) begin
      check_reg(R_STATUS, value, S_NAV | S_BUSY | S_NAV_LOST, what);
      reads++;
    end
    note($sformatf("%s: %0d reads over %0d cycles", what, reads, osc_cycle - start));
  endtask

  // one tag a quadrant in each of `count` scan_clk cycles, with tdc_clk stopped
  task automatic scan_tags(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge scan_clk);
      #2.0;
      for (int q = 0; q < quads; q++) begin
        tag_valid[q] = 1'b1;
        tag_time[q] = {24'(tdc_base + tdc_edge + i + 1), 8'(q)};
      end
    end
    @(posedge scan_clk);
    #2.0;
    tag_valid = '0;
  endtask

  task automatic test_scan_clocks();
    int unsigned processed_before [4], dropped_before [4];
    int tags;

    tags = 8;
    init_bench();
    check_reg(R_STATUS, 0, S_NAV | S_BUSY | S_NAV_LOST, "STATUS after rst_n");

    // with the monitor fresh at the switch, a nav tree without scan_clk
    // shows as NAV_LOST some 20 cycles later
    note("test mode, clk_nav running up to the switch");
    enter_test_mode();
    check_reg(R_ID, ID_VALUE, '1, "ID on scan_clk");
    hold_status(0, 120, "STATUS on scan_clk");
    send_write(R_POISSON_W, 32'h5CA7);
    expect_reg(R_POISSON_W, 32'h5CA7, 32'hFFFF);
    wait_quiet();
    if (osc_cycle - scan_entry < 100)
      fail($sformatf("only %0d scan_clk cycles in test mode", osc_cycle - scan_entry));

    note("tags on scan_clk");
    read_counts();
    for (int q = 0; q < quads; q++) begin
      processed_before[q] = got_processed[q];
      dropped_before[q] = got_dropped[q];
    end
    scan_tags(tags);
    osc_wait(40);
    read_counts();
    for (int q = 0; q < quads; q++)
      if (got_processed[q] - processed_before[q] + got_dropped[q] - dropped_before[q] != tags)
        fail($sformatf("quadrant %0d: PROCESSED %0d to %0d, DROPPED %0d to %0d after %0d tags on scan_clk", q,
                       processed_before[q], got_processed[q], dropped_before[q], got_dropped[q], tags));
    leave_test_mode(1'b1);

    note("functional mode again");
    check_reg(R_POISSON_W, 32'h5CA7, 32'hFFFF, "POISSON_W written on scan_clk");
    hold_status(0, 100, "STATUS after test mode");

    note("NAV_LOST from functional mode, cleared on scan_clk");
    stop_nav(1'b0, 60);
    check_reg(R_STATUS, S_NAV_LOST, S_NAV | S_BUSY | S_NAV_LOST, "NAV_LOST before test mode");
    enter_test_mode();
    check_reg(R_STATUS, S_NAV_LOST, S_NAV | S_BUSY | S_NAV_LOST, "NAV_LOST kept into test mode");
    send_write(R_STATUS_CLEAR, 32'h0);
    check_reg(R_STATUS, S_NAV_LOST, S_NAV_LOST, "STATUS_CLEAR with 0 on scan_clk");
    send_write(R_STATUS_CLEAR, 32'h4);
    osc_wait(20);
    hold_status(0, 120, "STATUS after STATUS_CLEAR on scan_clk");
    leave_test_mode(1'b1);
    hold_status(0, 100, "STATUS with clk_nav back");
    check_reg(R_ID, ID_VALUE, '1, "ID after test mode");
  endtask

  // each test stands in its own process, which keeps the generated code in smaller pieces.
  // +test= takes a comma-separated list, run in order, each from its own rst_n.
  string test_names [$] = '{"regs", "backpressure", "core_reset", "tdc_reset", "por_reset", "reset_combo", "reset_sweep", "cut_ingress", "cut_egress", "clock_switch", "nav_loss", "scan_clocks", "reset_reads", "nav_stop_tdc_reset"};
  int    test_index = -1;
  bit    test_done = 1'b0;

  initial forever begin
    wait (test_index == 0);
    test_regs();
    test_done = 1'b1;
    wait (test_index != 0);
  end

  initial forever begin
    wait (test_index == 1);
    test_backpressure();
    test_done = 1'b1;
    wait (test_index != 1);
  end

  initial forever begin
    wait (test_index == 2);
    test_core_reset();
    test_done = 1'b1;
    wait (test_index != 2);
  end

  initial forever begin
    wait (test_index == 3);
    test_tdc_reset();
    test_done = 1'b1;
    wait (test_index != 3);
  end

  initial forever begin
    wait (test_index == 4);
    test_por_reset();
    test_done = 1'b1;
    wait (test_index != 4);
  end

  initial forever begin
    wait (test_index == 5);
    test_reset_combo();
    test_done = 1'b1;
    wait (test_index != 5);
  end

  initial forever begin
    wait (test_index == 6);
    test_reset_sweep();
    test_done = 1'b1;
    wait (test_index != 6);
  end

  initial forever begin
    wait (test_index == 7);
    test_cut_ingress();
    test_done = 1'b1;
    wait (test_index != 7);
  end

  initial forever begin
    wait (test_index == 8);
    test_cut_egress();
    test_done = 1'b1;
    wait (test_index != 8);
  end

  initial forever begin
    wait (test_index == 9);
    test_clock_switch();
    test_done = 1'b1;
    wait (test_index != 9);
  end

  initial forever begin
    wait (test_index == 10);
    test_nav_loss();
    test_done = 1'b1;
    wait (test_index != 10);
  end

  initial forever begin
    wait (test_index == 11);
    test_scan_clocks();
    test_done = 1'b1;
    wait (test_index != 11);
  end

  initial forever begin
    wait (test_index == 12);
    test_reset_reads();
    test_done = 1'b1;
    wait (test_index != 12);
  end

  initial forever begin
    wait (test_index == 13);
    test_nav_stop_tdc_reset();
    test_done = 1'b1;
    wait (test_index != 13);
  end

  initial begin
    wait (clocks_ready);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog at %t in test %s", $realtime, test_name);
        $fatal(1, "watchdog");
      end
    join_none
    note($sformatf("test %s, seed %0d, clk_osc %0.3f ns, clk_nav %0.3f ns, tdc_clk %0.3f ns", test_name, seed,
                   osc_period, nav_period, tdc_period));
    begin
      string list [$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          list.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (list[i]) begin
        int found [$];
        found = test_names.find_first_index(x) with (x == list[i]);
        if (found.size() == 0) begin
          fail({"unknown test ", list[i]});
          continue;
        end
        note({"start of test ", list[i]});
        test_done = 1'b0;
        test_index = found[0];
        wait (test_done);
        test_index = -1;
      end
    end
    osc_wait(50);
    if (expect_q.size() != 0) fail($sformatf("%0d responses outstanding at the end", expect_q.size()));
    note($sformatf("%0d packets received, %0d telemetry with %0d chained, %0d search results", rx_packets,
                   tel_received, tel_chained, search_results));
    finish_bench();
  end

endmodule
