`timescale 1ns/1ps

// the netlist's instance in the bench, one level deeper in the timed runs
`ifndef NETLIST
`define NETLIST dut
`endif

module clock_monitor #(
  parameter string RUN = "switch",
  parameter int    SWITCHES = 5,
  parameter bit    CLEAN = 1'b1,
  parameter real   OSC_NS = 8.333,
  parameter real   NAV_NS = 9.775
) (
  input logic        mux_clk,
  input logic        clk_osc,
  input logic        clk_nav,
  input logic        tdc_clk,
  input logic        rst_n,
  input logic [3:0]  tag_valid,
  input logic        pkt_out_valid,
  input logic        pkt_out_ready,
  input logic [31:0] pkt_out_data
);

  localparam real LIMIT_NS = 4.1667;
  localparam real PERIOD_TOLERANCE_NS = 0.3;

  typedef enum int {SOURCE_NONE, SOURCE_OSC, SOURCE_NAV} source_t;

  bit      armed, rose;
  bit      on_nav, on_osc;
  realtime last_edge, last_rise, osc_edge;
  logic    last_level;
  real     limit_ns, shortest_high, shortest_low, osc_shortest, skew_ns;
  int      unknown_edges, cycles;
  source_t source, candidate;
  int      candidate_count, switches;
  realtime pin_rise [3], pin_fall [3];
  real     rise_delay [3];
  bit      rise_seen [3];
  realtime pulse_time [$];
  real     pulse_width [$];
  bit      pulse_high [$];

  initial begin
    armed = 1'b0;
    rose = 1'b0;
    on_nav = 1'b0;
    on_osc = 1'b0;
    last_level = 1'bx;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    osc_shortest = 1.0e9;
    skew_ns = 0.0;
    unknown_edges = 0;
    cycles = 0;
    source = SOURCE_NONE;
    candidate = SOURCE_NONE;
    candidate_count = 0;
    switches = 0;
    for (int i = 0; i < 3; i++) rise_seen[i] = 1'b0;
  end

  // armed at the first rise of rst_n from low, so the unknown start is left out
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    armed = 1'b1;
  end

  // The limit is half a clk_osc period, or the shortest clk_osc pulse at the
  // pin where the bench's clock rounds below it at 1 ps precision.
  always @(clk_osc) begin
    if (armed && osc_edge > 0 && $realtime - osc_edge < osc_shortest) osc_shortest = $realtime - osc_edge;
    osc_edge = $realtime;
  end

  always @(posedge clk_osc) pin_rise[SOURCE_OSC] = $realtime;
  always @(negedge clk_osc) pin_fall[SOURCE_OSC] = $realtime;
  always @(posedge clk_nav) pin_rise[SOURCE_NAV] = $realtime;
  always @(negedge clk_nav) pin_fall[SOURCE_NAV] = $realtime;

  function automatic source_t classify(input real period);
    if (period > OSC_NS - PERIOD_TOLERANCE_NS && period < OSC_NS + PERIOD_TOLERANCE_NS) return SOURCE_OSC;
    if (period > NAV_NS - PERIOD_TOLERANCE_NS && period < NAV_NS + PERIOD_TOLERANCE_NS) return SOURCE_NAV;
    return SOURCE_NONE;
  endfunction

  function automatic bit steady();
    return source != SOURCE_NONE && candidate == source && candidate_count >= 3;
  endfunction

  // Pulses below half a clk_osc period are kept and judged at the end. With
  // cell delays every pulse of a steady source is shortened by the difference
  // of the rise and fall delays from its pin, so that difference, measured on
  // steady cycles of both sources, comes off the limit.
  always @(mux_clk) begin
    if (armed) begin
      if ($isunknown(mux_clk)) begin
        unknown_edges++;
        if (unknown_edges <= 5) $display("%0.3f us: core clock at the mux is %b", $realtime / 1000.0, mux_clk);
      end else if (!$isunknown(last_level)) begin
        real width;
        width = $realtime - last_edge;
        if (last_level) begin
          if (width < shortest_high) shortest_high = width;
        end else begin
          if (width < shortest_low) shortest_low = width;
        end
        if (width < LIMIT_NS) begin
          pulse_time.push_back($realtime);
          pulse_width.push_back(width);
          pulse_high.push_back(last_level);
        end
        if (!mux_clk && steady() && rise_seen[source]
            && width > (source == SOURCE_NAV ? NAV_NS : OSC_NS) / 2.0 - PERIOD_TOLERANCE_NS
            && width < (source == SOURCE_NAV ? NAV_NS : OSC_NS) / 2.0 + PERIOD_TOLERANCE_NS) begin
          real difference;
          difference = ($realtime - pin_fall[source]) - rise_delay[source];
          if (difference < 0.0) difference = -difference;
          if (difference > skew_ns) skew_ns = difference;
        end
      end
      last_edge = $realtime;
      last_level = mux_clk;
    end
  end

  // source of each period, confirmed by two alike
  always @(posedge mux_clk) begin
    if (armed && rose) begin
      source_t kind;
      cycles++;
      kind = classify($realtime - last_rise);
      if (kind != SOURCE_NONE) begin
        if (kind == candidate) candidate_count++;
        else begin
          candidate = kind;
          candidate_count = 1;
        end
        if (candidate_count == 2 && kind != source) begin
          if (source != SOURCE_NONE) begin
            switches++;
            $display("%0.3f us: core clock now from %s", $realtime / 1000.0,
                     kind == SOURCE_NAV ? "clk_nav" : "clk_osc");
          end
          source = kind;
          on_nav = kind == SOURCE_NAV;
          on_osc = kind == SOURCE_OSC;
        end
      end else begin
        candidate = SOURCE_NONE;
        candidate_count = 0;
      end
      if (steady()) begin
        rise_delay[source] = $realtime - pin_rise[source];
        rise_seen[source] = 1'b1;
      end
    end
    last_rise = $realtime;
    rose = armed;
  end

  // tags presented after rst_n
  int presented [4];

  initial for (int q = 0; q < 4; q++) presented[q] = 0;

  always @(posedge tdc_clk)
    if (rst_n === 1'b1)
      for (int q = 0; q < 4; q++)
        if (tag_valid[q] === 1'b1) presented[q]++;

  // READ_DATA of PROCESSED and DROPPED, sampled where the host samples them
  localparam logic [11:0] PROCESSED = 12'h203;
  localparam logic [11:0] DROPPED   = 12'h204;

  logic [31:0] header, payload [256];
  int          length, index;
  bit          in_packet;
  logic [31:0] processed [4], dropped [4];
  logic [31:0] read_address, read_data;
  int          reads;

  initial begin
    in_packet = 1'b0;
    reads = 0;
    for (int q = 0; q < 4; q++) begin
      processed[q] = 'x;
      dropped[q] = 'x;
    end
  end

  task automatic read_done();
    int q;
    read_address = payload[0];
    read_data = payload[1];
    reads++;
    q = int'(read_address[15:12]) - 1;
    if (q >= 0 && q < 4) begin
      if (read_address[11:0] == PROCESSED) processed[q] = read_data;
      if (read_address[11:0] == DROPPED) dropped[q] = read_data;
    end
  endtask

  // read 0.1 ns before the rising clk_osc pin edge, as the scenario bench does
  always @(negedge clk_osc) begin
    #(OSC_NS / 2.0 - 0.1);
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      if (!in_packet) begin
        header = pkt_out_data;
        length = int'(pkt_out_data[23:16]);
        index = 0;
        in_packet = length != 0;
      end else begin
        payload[index] = pkt_out_data;
        index++;
        if (index == length) begin
          in_packet = 1'b0;
          if (header[31:24] == 8'h82 && length == 2) read_done();
        end
      end
    end
  end

  function automatic string verdict(input bit good);
    return good ? "PASS" : "FAIL";
  endfunction

  final begin
    int short_pulses;
    // one step of the 1 ps precision is allowed for rounding
    limit_ns = (osc_shortest < LIMIT_NS ? osc_shortest : LIMIT_NS) - skew_ns - 0.001;
    short_pulses = 0;
    foreach (pulse_width[i]) begin
      if (pulse_width[i] < limit_ns) begin
        short_pulses++;
        if (short_pulses <= 5)
          $display("%0.3f us: %s pulse of %0.3f ns on the core clock", pulse_time[i] / 1000.0,
                   pulse_high[i] ? "high" : "low", pulse_width[i]);
      end
    end
    $display("%s %s pulses: shortest high %0.3f ns, shortest low %0.3f ns in %0d core clock cycles, limit %0.4f ns (%0.3f ns rise and fall delay difference), %0d shorter, %0d unknown",
             verdict(short_pulses == 0 && unknown_edges == 0 && cycles > 0), RUN, shortest_high,
             shortest_low, cycles, limit_ns, skew_ns, short_pulses, unknown_edges);
    $display("%s %s switches: %0d source changes of the core clock seen, %0d expected",
             verdict(switches == SWITCHES), RUN, switches, SWITCHES);
    for (int q = 0; q < 4; q++) begin
      bit good;
      good = !$isunknown(processed[q]) && !$isunknown(dropped[q]) && presented[q] > 0
             && longint'(processed[q]) + longint'(dropped[q]) == longint'(presented[q])
             && (!CLEAN || dropped[q] == 0);
      $display("%s %s quadrant %0d: tags presented %0d, processed %0d, dropped %0d%s", verdict(good), RUN,
               q, presented[q], processed[q], dropped[q], CLEAN ? ", none may drop" : "");
    end
  end

endmodule

// the scenario bench's switch case, watched from outside
module switch_scenario_probe;

  clock_monitor #(.RUN("switch"), .SWITCHES(5), .CLEAN(1'b1)) monitor (
    .mux_clk       (ctr_top_tb.`NETLIST.\u_clkrst.u_clock_mux.u_merge .X),
    .clk_osc       (ctr_top_tb.clk_osc),
    .clk_nav       (ctr_top_tb.clk_nav),
    .tdc_clk       (ctr_top_tb.tdc_clk),
    .rst_n         (ctr_top_tb.rst_n),
    .tag_valid     (ctr_top_tb.tag_valid),
    .pkt_out_valid (ctr_top_tb.pkt_out_valid),
    .pkt_out_ready (ctr_top_tb.pkt_out_ready),
    .pkt_out_data  (ctr_top_tb.pkt_out_data)
  );

endmodule

// clk_nav stopping high and then low while it drives the core, under full traffic
module switch_tb;

  localparam real OSC_NS = 8.333;
  localparam real NAV_NS = 9.775;
  localparam real TDC_NS = 10.0;
  localparam logic [31:0] CLOCK_SELECT_NAV = 32'h1200_0001;
  localparam logic [31:0] REG_READ = 32'h0201_0000;
  localparam logic [15:0] STATUS = 16'h0009;
  localparam int NAV_LOST = 2;

  logic        clk_osc, clk_nav, tdc_clk, rst_n;
  logic [3:0]  tag_valid;
  logic [31:0] tag_time [4];
  logic        pkt_in_valid, pkt_in_ready;
  logic [31:0] pkt_in_data;
  logic        pkt_out_valid;
  logic [31:0] pkt_out_data;
  int          errors;

  ctr_top dut (
    .clk_osc       (clk_osc),
    .clk_nav       (clk_nav),
    .tdc_clk       (tdc_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (),
    .tag_valid     (tag_valid),
    .tag_time0     (tag_time[0]),
    .tag_time1     (tag_time[1]),
    .tag_time2     (tag_time[2]),
    .tag_time3     (tag_time[3]),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .pkt_out_data  (pkt_out_data)
  );

  clock_monitor #(.RUN("nav_stop"), .SWITCHES(4), .CLEAN(1'b0)) monitor (
    .mux_clk       (`NETLIST.\u_clkrst.u_clock_mux.u_merge .X),
    .clk_osc       (clk_osc),
    .clk_nav       (clk_nav),
    .tdc_clk       (tdc_clk),
    .rst_n         (rst_n),
    .tag_valid     (tag_valid),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .pkt_out_data  (pkt_out_data)
  );

  // clocks, with clk_nav held at stop_level while stopped
  bit   nav_stopped;
  logic stop_level;

  initial begin
    clk_osc = 1'b0;
    clk_nav = 1'b0;
    tdc_clk = 1'b0;
    nav_stopped = 1'b0;
    fork
      forever #(OSC_NS / 2.0) clk_osc = ~clk_osc;
      begin
        #1.3;
        forever begin
          #(NAV_NS / 2.0);
          if (!nav_stopped || clk_nav !== stop_level) clk_nav = ~clk_nav;
        end
      end
      begin
        #2.7;
        forever #(TDC_NS / 2.0) tdc_clk = ~tdc_clk;
      end
    join_none
  end

  // one tag a tdc_clk cycle on every quadrant, 2 ns after the edge
  bit          tags_on;
  int unsigned tag_cycle;
  logic [31:0] fine_rng;

  always @(posedge tdc_clk) begin
    #2.0;
    tag_cycle++;
    fine_rng = fine_rng ^ (fine_rng << 13);
    fine_rng = fine_rng ^ (fine_rng >> 17);
    fine_rng = fine_rng ^ (fine_rng << 5);
    for (int q = 0; q < 4; q++) tag_time[q] = 32'(tag_cycle) * 256 + {24'd0, fine_rng[8 * q +: 8]};
    tag_valid = tags_on ? 4'hF : 4'h0;
  end

  task automatic send(input logic [31:0] word);
    @(posedge clk_osc);
    #0.2;
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    // ready is read 0.1 ns before the rising pin edge, as the monitor reads
    do begin @(negedge clk_osc); #(OSC_NS / 2.0 - 0.1); end while (pkt_in_ready !== 1'b1);
    @(posedge clk_osc);
    #0.2;
    pkt_in_valid = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    int earlier;
    earlier = monitor.reads;
    send(REG_READ);
    send({16'd0, address});
    fork : wait_read
      wait (monitor.reads > earlier);
      #2000.0;
    join_any
    disable wait_read;
    if (monitor.reads > earlier && monitor.read_address === {16'd0, address}) begin
      data = monitor.read_data;
    end else begin
      data = 'x;
      errors++;
      $display("%0.3f us: no READ_DATA for %04h", $realtime / 1000.0, address);
    end
  endtask

  // waits for the core clock to come from clk_nav, then stops clk_nav at a level
  task automatic stop_nav(input logic level);
    fork : wait_nav
      wait (monitor.on_nav);
      #20000.0;
    join_any
    disable wait_nav;
    if (!monitor.on_nav) begin
      errors++;
      $display("%0.3f us: clk_nav never took the core clock", $realtime / 1000.0);
    end
    repeat (50) @(posedge clk_nav);
    stop_level = level;
    nav_stopped = 1'b1;
    wait (clk_nav === level);
    $display("%0.3f us: clk_nav stopped %s", $realtime / 1000.0, level ? "high" : "low");
    #2000.0;
    nav_stopped = 1'b0;
    $display("%0.3f us: clk_nav running again, core clock from %s", $realtime / 1000.0,
             monitor.on_osc ? "clk_osc" : "clk_nav");
    if (!monitor.on_osc) begin
      errors++;
      $display("%0.3f us: no fallback to clk_osc", $realtime / 1000.0);
    end
  endtask

  initial begin
    logic [31:0] data;
    errors = 0;
    rst_n = 1'b0;
    tags_on = 1'b0;
    tag_cycle = 0;
    fine_rng = 32'h1234_5678;
    tag_valid = '0;
    for (int q = 0; q < 4; q++) tag_time[q] = '0;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;

    fork
      begin
        #200000.0;
        $display("FAIL nav_stop bench: watchdog at %0.3f us", $realtime / 1000.0);
        $finish;
      end
    join_none

    #100.0;
    rst_n = 1'b1;
    wait (pkt_in_ready === 1'b1);
    tags_on = 1'b1;
    #1000.0;

    send(CLOCK_SELECT_NAV);
    stop_nav(1'b1);
    read(STATUS, data);
    if (data[NAV_LOST] !== 1'b1) begin
      errors++;
      $display("STATUS %08h after clk_nav stopped high, NAV_LOST not set", data);
    end
    send(CLOCK_SELECT_NAV);
    stop_nav(1'b0);

    #1000.0;
    tags_on = 1'b0;
    #2000.0;
    for (int q = 0; q < 4; q++) begin
      read(16'((q + 1) << 12) | 16'h0203, data);
      read(16'((q + 1) << 12) | 16'h0204, data);
    end
    $display("%s nav_stop bench: %0d errors, %0d tag cycles", errors == 0 ? "PASS" : "FAIL", errors, tag_cycle);
    $finish;
  end

endmodule
