`timescale 1ns/1ps

module ctr_top_tb;

  localparam int SCRIPT_WORDS = 32768;
  localparam int TAG_WORDS    = 8192;
  localparam int TELEM_WORDS  = 8192;
  localparam int SEARCH_WORDS = 256;
  localparam int QUEUE_DEPTH  = 8192;
  localparam int SEGMENTS     = 64;

  // script operations
  localparam int OP_RESET        = 'h01;
  localparam int OP_WRITE        = 'h02;
  localparam int OP_READ         = 'h03;
  localparam int OP_EXPECT_ERROR = 'h04;
  localparam int OP_RAW          = 'h05;
  localparam int OP_START_TAGS   = 'h07;
  localparam int OP_WAIT_CYCLE   = 'h08;
  localparam int OP_WAIT_TELEM   = 'h09;
  localparam int OP_WAIT_SEARCH  = 'h0A;
  localparam int OP_WAIT_RESP    = 'h0B;
  localparam int OP_WAIT_NS      = 'h0C;
  localparam int OP_MARK         = 'h0D;
  localparam int OP_CHECK_GAP    = 'h0E;
  localparam int OP_FIGURE       = 'h0F;
  localparam int OP_END          = 'h10;
  localparam int OP_BACKPRESSURE = 'h11;
  localparam int OP_DUMP_STORM   = 'h12;
  localparam int OP_LOOSE        = 'h13;

  localparam int READ_EXACT     = 0;
  localparam int READ_LAST_TIME = 1;
  localparam int READ_CAPTURE   = 2;
  localparam int READ_SAME      = 3;
  localparam int READ_MORE      = 4;

  localparam logic [7:0] TYPE_REG_WRITE     = 8'h01;
  localparam logic [7:0] TYPE_REG_READ      = 8'h02;
  localparam logic [7:0] TYPE_DUMP          = 8'h20;
  localparam logic [7:0] TYPE_READ_DATA     = 8'h82;
  localparam logic [7:0] TYPE_TELEMETRY     = 8'h90;
  localparam logic [7:0] TYPE_SEARCH_RESULT = 8'hA0;
  localparam logic [7:0] TYPE_ERROR         = 8'hE0;

  localparam int RESET_MIN_CYCLES = 64 + 1536;

  // ports
  logic        clk_osc, clk_nav, tdc_clk, scan_clk, rst_n;
  logic        test_mode, scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic [3:0]  tag_valid;
  logic [31:0] tag_time [4];
  logic        pkt_in_valid, pkt_in_ready;
  logic [31:0] pkt_in_data;
  logic        pkt_out_valid, pkt_out_ready;
  logic [31:0] pkt_out_data;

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

  // case data
  string       test_name;
  string       case_names [$];
  int          case_index;
  bit          case_open;
  int          total_errors;
  string       failed_cases;
  logic [31:0] script_mem [SCRIPT_WORDS];
  logic [31:0] tag_mem    [TAG_WORDS];
  logic [31:0] code_mem   [512];
  logic [31:0] telem_mem  [TELEM_WORDS];
  logic [31:0] search_mem [SEARCH_WORDS];

  real osc_half_ns, nav_half_ns, tdc_half_ns;
  longint osc_cycles;
  int     errors;
  bit     monitor_on;

  // checks

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %0.3f us: %s", now_us(), message);
  endfunction

  // clocks

  initial begin
    real period;
    clk_osc = 1'b0;
    clk_nav = 1'b0;
    tdc_clk = 1'b0;
    scan_clk = 1'b0;
    osc_half_ns = 8.333 / 2.0;
    nav_half_ns = 9.775 / 2.0;
    tdc_half_ns = 10.0 / 2.0;
    if ($value$plusargs("period_ns=%f", period))
      osc_half_ns = period / 2.0;
    fork
      forever #(osc_half_ns) clk_osc = ~clk_osc;
      begin
        #1.3;
        forever #(nav_half_ns) clk_nav = ~clk_nav;
      end
      begin
        #2.7;
        forever #(tdc_half_ns) tdc_clk = ~tdc_clk;
      end
    join_none
  end

  initial osc_cycles = 0;
  always @(posedge clk_osc) osc_cycles <= osc_cycles + 1;

  // tag stimulus

  logic [31:0] origin, true_phase, true_rate;
  logic [31:0] seed_word [4];
  logic [31:0] expect_count [4];
  logic [31:0] expect_hash [4];
  int          seg_count [4];
  logic [31:0] seg_start [4][SEGMENTS];
  logic [31:0] seg_length [4][SEGMENTS];
  logic [31:0] seg_density [4][SEGMENTS];
  logic [31:0] seg_kind [4][SEGMENTS];
  int          craft_base, craft_count, craft_next;

  bit          tags_start, tags_running;
  longint      tl_cycle;
  logic [31:0] rng [4];
  int          seg_index [4];
  logic [31:0] sent_count [4];
  logic [31:0] sent_hash [4];

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit true_chip(input longint cycle, input logic [7:0] fine);
    longint unsigned rel, product;
    logic [31:0] phase;
    logic [13:0] chip;
    logic [31:0] word;
    rel = longint'(cycle) * 256 + longint'(fine);
    product = rel * longint'(true_rate);
    phase = true_phase + product[46:15];
    chip = phase[31:18];
    word = code_mem[chip[13:5]];
    return word[chip[4:0]];
  endfunction

  task automatic load_tags();
    int n, p;
    origin = tag_mem[0];
    true_phase = tag_mem[1];
    true_rate = tag_mem[2];
    for (int q = 0; q < 4; q++) begin
      seed_word[q] = tag_mem[3 + q];
      expect_count[q] = tag_mem[7 + q];
      expect_hash[q] = tag_mem[11 + q];
      seg_count[q] = 0;
    end
    n = int'(tag_mem[15]);
    p = 16;
    for (int i = 0; i < n; i++) begin
      int q;
      q = int'(tag_mem[p]);
      seg_start[q][seg_count[q]] = tag_mem[p + 1];
      seg_length[q][seg_count[q]] = tag_mem[p + 2];
      seg_density[q][seg_count[q]] = tag_mem[p + 3];
      seg_kind[q][seg_count[q]] = tag_mem[p + 4];
      seg_count[q]++;
      p += 5;
    end
    craft_count = int'(tag_mem[p]);
    craft_base = p + 1;
  endtask

  task automatic drive_cycle(input longint cycle);
    logic [3:0] valid;
    logic [7:0] fine [4];
    for (int q = 0; q < 4; q++) begin
      valid[q] = 1'b0;
      fine[q] = 8'h00;
    end

    while (craft_next < craft_count
           && longint'(tag_mem[craft_base + craft_next][29:8]) == cycle) begin
      logic [31:0] entry;
      entry = tag_mem[craft_base + craft_next];
      valid[entry[31:30]] = 1'b1;
      fine[entry[31:30]] = entry[7:0];
      craft_next++;
    end

    for (int q = 0; q < 4; q++) begin
      int i;
      while (seg_index[q] < seg_count[q]
             && cycle >= longint'(seg_start[q][seg_index[q]]) + longint'(seg_length[q][seg_index[q]]))
        seg_index[q]++;
      i = seg_index[q];
      if (i < seg_count[q] && cycle >= longint'(seg_start[q][i])) begin
        rng[q] = xorshift32(rng[q]);
        if (seg_density[q][i] >= 256 || rng[q][7:0] < seg_density[q][i][7:0]) begin
          fine[q] = rng[q][15:8];
          valid[q] = 1'b1;
          if (seg_kind[q][i] == 1 && !true_chip(cycle, fine[q])) begin
            rng[q] = xorshift32(rng[q]);
            fine[q] = rng[q][15:8];
            if (seg_density[q][i] < 256 && !rng[q][16]) valid[q] = 1'b0;
          end
        end
      end
    end

    for (int q = 0; q < 4; q++) begin
      logic [31:0] t;
      t = origin + 32'(cycle * 256) + {24'd0, fine[q]};
      if (valid[q]) begin
        tag_time[q] = t;
        sent_count[q]++;
        sent_hash[q] = (sent_hash[q] ^ t) * 32'h0100_0193;
      end else begin
        tag_time[q] = ~t;
      end
    end
    tag_valid = valid;
  endtask

  // tags change 2 ns after the edge, inside the 1.0 to 4.5 ns window
  always @(posedge tdc_clk) begin
    if (tags_running || tags_start) begin
      #2.0;
      // the next case may have stopped the stimulus during the delay
      if (tags_running) begin
        tl_cycle++;
        drive_cycle(tl_cycle);
      end else if (tags_start) begin
        tags_running = 1'b1;
        tl_cycle = 0;
        drive_cycle(tl_cycle);
      end
    end
  end

  // outgoing packets

  logic [31:0] queue_header [QUEUE_DEPTH];
  logic [31:0] queue_address [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  int          queue_kind [QUEUE_DEPTH];
  int          queue_aux [QUEUE_DEPTH];
  int          queue_head, queue_tail;
  logic [31:0] slot [64];

  int          telem_count, telem_received, search_count, search_received;
  logic [7:0]  telem_loose;
  logic [3:0]  search_loose;
  longint      telem_last;
  bit          in_packet;
  logic [31:0] rx_header;
  logic [31:0] rx_payload [256];
  int          rx_length, rx_index;

  function automatic bit last_time_ok(input logic [31:0] got, input logic [31:0] last_tag);
    logic [31:0] distance, horizon;
    distance = got - last_tag;
    horizon = origin + 32'(tl_cycle * 256) + 32'd255 - last_tag;
    return distance[11:0] == 12'd0 && distance <= horizon;
  endfunction

  task automatic check_response();
    string what;
    int i;
    if (queue_head == queue_tail) begin
      fail($sformatf("unexpected response %08h %08h", rx_header, rx_payload[0]));
      return;
    end
    i = queue_head;
    // an extra or a missing ERROR packet must not shift every later comparison
    if (rx_header[31:24] == TYPE_ERROR && queue_header[i][31:24] == TYPE_READ_DATA) begin
      fail($sformatf("ERROR %0d before the READ_DATA of %08h, none expected", rx_payload[0],
                     queue_address[i]));
      return;
    end
    if (rx_header[31:24] == TYPE_READ_DATA && queue_header[i][31:24] == TYPE_ERROR
        && queue_tail - queue_head > 1) begin
      fail($sformatf("ERROR %0d expected before the READ_DATA of %08h, none came",
                     queue_data[i], rx_payload[0]));
      queue_head++;
      i = queue_head;
    end
    queue_head++;
    if (rx_header !== queue_header[i]) begin
      fail($sformatf("response %0d header %08h payload %08h, expected %08h (address %08h)",
                     i, rx_header, rx_payload[0], queue_header[i], queue_address[i]));
      return;
    end
    if (rx_header[31:24] == TYPE_ERROR) begin
      if (rx_payload[0] !== queue_data[i])
        fail($sformatf("ERROR code %0d, expected %0d", rx_payload[0], queue_data[i]));
      return;
    end
    if (rx_payload[0] !== queue_address[i]) begin
      fail($sformatf("READ_DATA address %08h, expected %08h", rx_payload[0], queue_address[i]));
      return;
    end
    case (queue_kind[i])
      READ_EXACT:
        if (rx_payload[1] !== queue_data[i])
          fail($sformatf("read %04h = %08h, expected %08h", queue_address[i][15:0],
                         rx_payload[1], queue_data[i]));
      READ_LAST_TIME:
        if ($isunknown(rx_payload[1]) || !last_time_ok(rx_payload[1], queue_data[i]))
          fail($sformatf("LAST_TIME %04h = %08h, last tag %08h", queue_address[i][15:0],
                         rx_payload[1], queue_data[i]));
      READ_CAPTURE:
        slot[queue_aux[i]] = rx_payload[1];
      READ_SAME:
        if (rx_payload[1] !== slot[queue_aux[i]])
          fail($sformatf("read %04h = %08h, expected it unchanged from %08h",
                         queue_address[i][15:0], rx_payload[1], slot[queue_aux[i]]));
      READ_MORE:
        if ($isunknown(rx_payload[1]) || $signed(rx_payload[1] - slot[queue_aux[i]]) <= 0)
          fail($sformatf("read %04h = %08h, expected it above %08h", queue_address[i][15:0],
                         rx_payload[1], slot[queue_aux[i]]));
      default:
        fail("bad read kind in script");
    endcase
  endtask

  task automatic check_telemetry();
    int base;
    if (telem_received >= telem_count) begin
      fail($sformatf("unexpected TELEMETRY for epoch %0d", rx_payload[0]));
      return;
    end
    base = 1 + 9 * telem_received;
    if (rx_header !== telem_mem[base]) fail($sformatf("TELEMETRY header %08h", rx_header));
    for (int w = 0; w < 8; w++)
      if (!telem_loose[w] && rx_payload[w] !== telem_mem[base + 1 + w])
        fail($sformatf("TELEMETRY for epoch %0d word %0d = %08h, expected %08h",
                       telem_mem[base + 1], w, rx_payload[w], telem_mem[base + 1 + w]));
    $display("%0.3f us: telemetry epoch %0d D %0d rate %06h", now_us(), rx_payload[0],
             $signed(rx_payload[4]), rx_payload[5]);
    telem_received++;
    telem_last = longint'(rx_payload[0]);
  endtask

  task automatic check_search();
    int base;
    if (search_received >= search_count) begin
      fail("unexpected SEARCH_RESULT");
      return;
    end
    base = 1 + 5 * search_received;
    if (rx_header !== search_mem[base]) fail($sformatf("SEARCH_RESULT header %08h", rx_header));
    for (int w = 0; w < 4; w++)
      if (!search_loose[w] && rx_payload[w] !== search_mem[base + 1 + w])
        fail($sformatf("SEARCH_RESULT word %0d = %08h, expected %08h", w, rx_payload[w],
                       search_mem[base + 1 + w]));
    $display("%0.3f us: search result E1 %0d offset %0d C %0h%08h", now_us(), rx_payload[0],
             rx_payload[1], rx_payload[3][3:0], rx_payload[2]);
    search_received++;
  endtask

  task automatic packet_done();
    if (rx_header[15:0] !== 16'h0000)
      fail($sformatf("header %08h has a non-zero argument", rx_header));
    case (rx_header[31:24])
      TYPE_TELEMETRY:     check_telemetry();
      TYPE_SEARCH_RESULT: check_search();
      TYPE_READ_DATA, TYPE_ERROR: check_response();
      default: fail($sformatf("unknown packet header %08h", rx_header));
    endcase
  endtask

  // The bench reads the block's outputs SAMPLE_LEAD_NS before the rising
  // clk_osc pin edge that acts on them, as a receiver clocked at that edge
  // would, and not at the falling edge: an output may leave its register as
  // late as the interface budget allows after the internal clk_osc arrival,
  // which with routed delays can be later than half a period after the pin
  // edge. Without delays both points read the same values.
  localparam real SAMPLE_LEAD_NS = 0.1;

  task automatic wait_sample();
    @(negedge clk_osc);
    #(osc_half_ns - SAMPLE_LEAD_NS);
  endtask

  always @(negedge clk_osc) begin
    #(osc_half_ns - SAMPLE_LEAD_NS);
    if (monitor_on) begin
      if ($isunknown(pkt_out_valid) || $isunknown(pkt_in_ready)) begin
        fail("pkt_out_valid or pkt_in_ready unknown");
      end else if (pkt_out_valid && pkt_out_ready) begin
        if (!in_packet) begin
          rx_header = pkt_out_data;
          rx_length = int'(pkt_out_data[23:16]);
          rx_index = 0;
          if ($isunknown(pkt_out_data)) fail("unknown header word");
          if (rx_length == 0) packet_done();
          else in_packet = 1'b1;
        end else begin
          rx_payload[rx_index] = pkt_out_data;
          rx_index++;
          if (rx_index == rx_length) begin
            in_packet = 1'b0;
            packet_done();
          end
        end
      end
    end
  end

  // host stalls egress about one cycle in three while backpressure is set
  bit          backpressure;
  logic [31:0] ready_rng;

  always @(posedge clk_osc) begin
    #0.2;
    ready_rng = xorshift32(ready_rng);
    pkt_out_ready = !backpressure || ready_rng[3:0] > 4'd5;
  end

  // incoming packets

  longint last_header_cycle, mark_cycle;

  task automatic send_packet(input logic [31:0] words [], input int count);
    @(posedge clk_osc);
    #0.2;
    for (int w = 0; w < count; w++) begin
      bit accepted;
      pkt_in_data = words[w];
      pkt_in_valid = 1'b1;
      accepted = 1'b0;
      while (!accepted) begin
        wait_sample();
        accepted = pkt_in_ready === 1'b1;
        @(posedge clk_osc);
        if (accepted && w == 0) last_header_cycle = osc_cycles;
        #0.2;
      end
    end
    pkt_in_valid = 1'b0;
    pkt_in_data = 32'h0;
  endtask

  task automatic push_expect(input logic [31:0] head, input logic [31:0] address,
                             input logic [31:0] data, input int kind, input int aux);
    queue_header[queue_tail] = head;
    queue_address[queue_tail] = address;
    queue_data[queue_tail] = data;
    queue_kind[queue_tail] = kind;
    queue_aux[queue_tail] = aux;
    queue_tail++;
  endtask

  // two responses at most in flight, so that a telemetry packet always finds room
  task automatic pace();
    while (queue_tail - queue_head > 1) @(posedge clk_osc);
  endtask

  // DUMPs back to back until a few after the given search result has arrived.
  // Every DUMP but the first that the block decodes after the search has
  // ended must be refused, so exactly one of the pushed ERROR 3 responses
  // never comes and is taken off the queue once the last response is in.
  task automatic dump_storm(input logic [31:0] first, input logic [31:0] last, input int count);
    logic [31:0] words [];
    int sent, after, waiting;
    words = new[3];
    words[0] = {TYPE_DUMP, 8'd2, 16'd0};
    words[1] = first;
    words[2] = last;
    sent = 0;
    after = 0;
    while (after < 4) begin
      if (search_received >= count) after++;
      push_expect({TYPE_ERROR, 8'd1, 16'd0}, 32'd0, 32'd3, READ_EXACT, 0);
      send_packet(words, 3);
      sent++;
    end

    repeat (400) @(posedge clk_osc);
    waiting = queue_tail - queue_head;
    $display("%0.3f us: %0d DUMPs across the end of search %0d, %0d not refused", now_us(),
             sent, count, waiting);
    if (waiting != 1)
      fail($sformatf("%0d of %0d DUMPs across the end of search %0d not refused, expected 1",
                     waiting, sent, count));
    queue_tail = queue_head;
  endtask

  task automatic power_on_reset();
    longint rise;
    bit ready;
    monitor_on = 1'b0;
    // a falling edge, so that asynchronous resets act before the first clock edge
    if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      #0.5;
    end
    rst_n = 1'b0;
    repeat (24) @(posedge clk_osc);
    #1.0;
    rst_n = 1'b1;
    rise = osc_cycles;
    monitor_on = 1'b1;
    ready = 1'b0;
    while (!ready) begin
      wait_sample();
      ready = pkt_in_ready === 1'b1;
      if (osc_cycles - rise > RESET_MIN_CYCLES + 2000) begin
        fail("pkt_in_ready did not rise after rst_n");
        finish_run();
      end
    end
    if (osc_cycles - rise < RESET_MIN_CYCLES)
      fail($sformatf("reset sequence took %0d clk_osc cycles, below %0d", osc_cycles - rise,
                     RESET_MIN_CYCLES));
    $display("%0.3f us: reset done after %0d clk_osc cycles", now_us(), osc_cycles - rise);
  endtask

  task automatic figure();
    longint worst;
    worst = -1;
    for (int q = 0; q < 4; q++) begin
      longint popped, occupied, ratio;
      popped = longint'(slot[4 * q + 2] - slot[4 * q]);
      occupied = longint'(slot[4 * q + 3] - slot[4 * q + 1]);
      if (occupied <= 0) begin
        fail($sformatf("quadrant %0d OCCUPIED did not advance (%0d to %0d, POPPED %0d to %0d)", q,
                       slot[4 * q + 1], slot[4 * q + 3], slot[4 * q], slot[4 * q + 2]));
        continue;
      end
      ratio = 1000 * popped / occupied;
      $display("quadrant %0d popped %0d in %0d occupied cycles", q, popped, occupied);
      if (worst < 0 || ratio < worst) worst = ratio;
    end
    $display("FIGURE detections_per_kcycle %0d", worst);
    if (worst != 1000) fail($sformatf("throughput %0d detections per 1000 cycles", worst));
  endtask

  task automatic close_case();
    if (!case_open) return;
    case_open = 1'b0;
    total_errors += errors;
    if (errors != 0) failed_cases = {failed_cases, failed_cases == "" ? "" : ", ", test_name};
    if (case_names.size() > 1)
      $display("%0.3f us: case %s %s (%0d mismatches)", now_us(), test_name,
               errors == 0 ? "passed" : "failed", errors);
  endtask

  task automatic finish_run();
    close_case();
    if (case_names.size() <= 1) begin
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d mismatches)", errors);
    end else begin
      if (total_errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL in %s (%0d mismatches)", failed_cases, total_errors);
    end
    $finish;
  endtask

  task automatic end_checks();
    #1000.0;
    if (in_packet) fail("packet left incomplete");
    if (telem_received != telem_count)
      fail($sformatf("%0d of %0d TELEMETRY packets received", telem_received, telem_count));
    if (search_received != search_count)
      fail($sformatf("%0d of %0d SEARCH_RESULT packets received", search_received, search_count));
    if (queue_head != queue_tail)
      fail($sformatf("%0d responses missing", queue_tail - queue_head));
    for (int q = 0; q < 4; q++)
      if (sent_count[q] !== expect_count[q] || sent_hash[q] !== expect_hash[q])
        fail($sformatf("quadrant %0d stimulus %0d tags hash %08h, model %0d tags hash %08h",
                       q, sent_count[q], sent_hash[q], expect_count[q], expect_hash[q]));
    $display("%0.3f us: %0d telemetry, %0d search results, %0d responses checked", now_us(),
             telem_received, search_received, queue_tail);
  endtask

  // script

  task automatic run_script();
    int pc;
    bit done;
    pc = 1;
    done = 1'b0;
    while (!done) begin
      logic [31:0] op;
      logic [31:0] words [];
      op = script_mem[pc];
      case (int'(op))
        OP_RESET: begin
          power_on_reset();
          pc += 1;
        end
        OP_WRITE: begin
          words = new[3];
          words[0] = {TYPE_REG_WRITE, 8'd2, 16'd0};
          words[1] = script_mem[pc + 1];
          words[2] = script_mem[pc + 2];
          send_packet(words, 3);
          pc += 3;
        end
        OP_READ: begin
          pace();
          push_expect({TYPE_READ_DATA, 8'd2, 16'd0}, script_mem[pc + 1], script_mem[pc + 3],
                      int'(script_mem[pc + 2]), int'(script_mem[pc + 4]));
          words = new[2];
          words[0] = {TYPE_REG_READ, 8'd1, 16'd0};
          words[1] = script_mem[pc + 1];
          send_packet(words, 2);
          pc += 5;
        end
        OP_EXPECT_ERROR: begin
          pace();
          push_expect({TYPE_ERROR, 8'd1, 16'd0}, 32'd0, script_mem[pc + 1], READ_EXACT, 0);
          pc += 2;
        end
        OP_RAW: begin
          int n;
          n = int'(script_mem[pc + 1]);
          words = new[n];
          for (int w = 0; w < n; w++) words[w] = script_mem[pc + 2 + w];
          send_packet(words, n);
          pc += 2 + n;
        end
        OP_START_TAGS: begin
          @(posedge tdc_clk);
          tags_start = 1'b1;
          wait (tags_running);
          $display("%0.3f us: tags started", now_us());
          pc += 1;
        end
        OP_WAIT_CYCLE: begin
          wait (tags_running && tl_cycle >= longint'(script_mem[pc + 1]));
          $display("%0.3f us: tag cycle %0d", now_us(), tl_cycle);
          pc += 2;
        end
        OP_WAIT_TELEM: begin
          wait (telem_last >= longint'(script_mem[pc + 1]));
          pc += 2;
        end
        OP_WAIT_SEARCH: begin
          wait (search_received >= int'(script_mem[pc + 1]));
          pc += 2;
        end
        OP_WAIT_RESP: begin
          wait (queue_head == queue_tail);
          pc += 1;
        end
        OP_WAIT_NS: begin
          #(real'(script_mem[pc + 1]));
          pc += 2;
        end
        OP_MARK: begin
          mark_cycle = last_header_cycle;
          pc += 1;
        end
        OP_CHECK_GAP: begin
          $display("%0.3f us: next packet accepted %0d clk_osc cycles after the mark", now_us(),
                   last_header_cycle - mark_cycle);
          if (last_header_cycle - mark_cycle < longint'(script_mem[pc + 1]))
            fail($sformatf("held packet accepted after %0d clk_osc cycles, expected at least %0d",
                           last_header_cycle - mark_cycle, script_mem[pc + 1]));
          pc += 2;
        end
        OP_FIGURE: begin
          wait (queue_head == queue_tail);
          figure();
          pc += 1;
        end
        OP_BACKPRESSURE: begin
          backpressure = script_mem[pc + 1][0];
          pc += 2;
        end
        OP_DUMP_STORM: begin
          dump_storm(script_mem[pc + 1], script_mem[pc + 2], int'(script_mem[pc + 3]));
          pc += 4;
        end
        // words that core timing decides, left to the case's own property reads
        OP_LOOSE: begin
          telem_loose = script_mem[pc + 1][7:0];
          search_loose = script_mem[pc + 2][3:0];
          pc += 3;
        end
        OP_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("unknown script word %08h at %0d", op, pc));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // bench state as at time zero
  task automatic reset_bench();
    errors = 0;
    monitor_on = 1'b0;
    tags_start = 1'b0;
    tags_running = 1'b0;
    tl_cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tag_valid = '0;
    for (int q = 0; q < 4; q++) begin
      tag_time[q] = '0;
      rng[q] = '0;
      seg_index[q] = 0;
      sent_count[q] = '0;
      sent_hash[q] = 32'h811C_9DC5;
    end
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b1;
    backpressure = 1'b0;
    ready_rng = 32'h2545_F491;
    craft_next = 0;
    queue_head = 0;
    queue_tail = 0;
    telem_received = 0;
    search_received = 0;
    telem_loose = '0;
    search_loose = '0;
    telem_last = -1;
    in_packet = 1'b0;
    rx_length = 0;
    rx_index = 0;
    last_header_cycle = 0;
    mark_cycle = 0;
    for (int i = 0; i < 64; i++) slot[i] = '0;
  endtask

  // a shorter file leaves the previous case's words behind, so clear first
  task automatic load_case();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
    folder = {folder, test_name, "/"};
    for (int i = 0; i < SCRIPT_WORDS; i++) script_mem[i] = 'x;
    for (int i = 0; i < TAG_WORDS; i++) tag_mem[i] = 'x;
    for (int i = 0; i < 512; i++) code_mem[i] = 'x;
    for (int i = 0; i < TELEM_WORDS; i++) telem_mem[i] = 'x;
    for (int i = 0; i < SEARCH_WORDS; i++) search_mem[i] = 'x;
    $readmemh({folder, "script.hex"}, script_mem);
    $readmemh({folder, "tags.hex"}, tag_mem);
    $readmemh({folder, "code.hex"}, code_mem);
    $readmemh({folder, "telem.hex"}, telem_mem);
    $readmemh({folder, "search.hex"}, search_mem);
    telem_count = int'(telem_mem[0]);
    search_count = int'(search_mem[0]);
    load_tags();
    for (int q = 0; q < 4; q++) rng[q] = seed_word[q];
    $display("test %s: %0d telemetry and %0d search results expected, clk_osc %0.3f ns",
             test_name, telem_count, search_count, 2.0 * osc_half_ns);
  endtask

  // an earlier case's timer must not end a later one, hence the case number
  task automatic start_watchdog();
    real watchdog_ns;
    int owner;
    watchdog_ns = real'(script_mem[0]) * 1000.0;
    owner = case_index;
    fork
      begin
        #(watchdog_ns);
        if (case_index == owner && case_open) begin
          fail($sformatf("watchdog after %0.0f us (telemetry %0d of %0d, search %0d of %0d, responses %0d of %0d, tag cycle %0d)",
                         watchdog_ns / 1000.0, telem_received, telem_count, search_received,
                         search_count, queue_head, queue_tail, tl_cycle));
          if (case_names.size() > 1) $display("BENCH FAIL watchdog in %s", test_name);
          else $display("BENCH FAIL watchdog");
          $finish;
        end
      end
    join_none
  endtask

  function automatic void split_names(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first) case_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string list;
    rst_n = 1'b1;
    total_errors = 0;
    failed_cases = "";
    case_open = 1'b0;
    reset_bench();

    if (!$value$plusargs("test=%s", list)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    split_names(list);
    if (case_names.size() == 0) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

    // case scripts open with the power-on reset, and rst_n is high between
    // cases as at time zero, so every case starts from the same reset
    for (case_index = 0; case_index < case_names.size(); case_index++) begin
      test_name = case_names[case_index];
      if (case_index > 0) reset_bench();
      case_open = 1'b1;
      load_case();
      start_watchdog();
      if (case_index > 0 && script_mem[1] !== OP_RESET) power_on_reset();
      run_script();
      end_checks();
      close_case();
    end
    finish_run();
  end

endmodule
