module ctr_top (
  input  logic        clk_osc,
  input  logic        clk_nav,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,

  input  logic        tdc_clk,
  input  logic [3:0]  tag_valid,
  input  logic [31:0] tag_time0,
  input  logic [31:0] tag_time1,
  input  logic [31:0] tag_time2,
  input  logic [31:0] tag_time3,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data
);

  // the partitions are built with their default LAG_COUNT, which this must equal
  localparam int LAG_COUNT = 24;

  logic                  osc_clk;
  logic                  core_clk;
  logic                  tdc_root_clk;
  logic                  osc_rst_n;
  logic                  core_rst_n;
  logic                  core_por_n;
  logic                  tdc_rst_n;
  logic                  tdc_por_n;
  logic                  tag_hold;
  logic                  fifo_clear_tdc;
  logic                  fifo_clear_core;
  logic                  packet_clear;
  logic                  core_reset_request;
  logic                  tdc_reset_request;
  logic                  select_request;
  logic                  select_target;
  logic                  sequence_busy;
  logic                  select_pending;
  logic                  nav_lost_clear;
  logic                  status_nav_selected;
  logic                  status_switch_busy;
  logic                  status_nav_lost;

  logic                  rx_read;
  logic                  rx_empty;
  logic                  command_idle;
  logic [32:0]           rx_data;
  logic                  tx_write;
  logic [32:0]           tx_data;
  logic [4:0]            tx_used;

  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [9:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [3:0]            rd_valid;
  logic [3:0][31:0]      rd_data;
  logic [3:0][7:0]       stat_flags;
  logic [3:0][31:0]      unused_stat_tag_time;
  logic [4:0]            unused_scan_in;

  logic                  run;
  logic                  loop;
  logic [3:0]            quadrant_mask;
  logic [23:0]           epoch_period;
  logic [31:0]           epoch_time0;
  logic [31:0]           phase0;
  logic [23:0]           rate0;
  logic [7:0]            dll_gain;
  logic [3:0]            dll_spacing;
  logic [15:0]           poisson_weight;
  logic [10:0]           search_start;
  logic [11:0]           search_span;

  logic                  epoch_toggle;
  logic [31:0]           epoch_time;
  logic [31:0]           epoch_phase;
  logic [23:0]           epoch_rate;
  logic [1:0]            epoch_flags;
  logic [31:0]           epoch_number;
  logic                  broadcast;
  logic [2:0]            broadcast_flags;
  logic [31:0]           committed_number;
  logic                  committed;
  logic                  dump_deciding;
  logic                  telemetry_request;
  logic                  telemetry_taken;

  logic                  dll_start;
  logic                  dll_busy;
  logic                  dll_ready;
  logic [31:0]           phase_step;
  logic [15:0]           rate_step;
  logic [21:0]           early_sum;
  logic [21:0]           late_sum;
  logic [21:0]           floor_sum;
  logic [15:0]           discriminator;
  logic                  dll_request;
  logic [3:0]            dll_mask;
  logic [3:0]            snapshot_mask;
  logic [9:0]            dll_addr;
  logic                  dll_done;
  logic [3:0][31:0]      bus_response;

  logic                  dump_start;
  logic [31:0]           dump_first;
  logic [31:0]           dump_last;
  logic                  freeze_armed;
  logic                  thaw_armed;
  logic [31:0]           freeze_epoch;
  logic [31:0]           thaw_epoch;
  logic                  late_thaw_armed;
  logic [31:0]           late_thaw_epoch;
  logic                  thaw_hold;
  logic                  dump_pending;
  logic                  search_busy;
  logic                  dump_read;
  logic [9:0]            dump_addr;
  logic [3:0][31:0]      dump_data;
  logic                  search_bus_request;
  logic [3:0]            search_bus_mask;
  logic [9:0]            search_bus_addr;
  logic [31:0]           search_bus_wdata;
  logic                  search_bus_done;
  logic                  memory_request;
  logic                  memory_write;
  logic                  memory_sum;
  logic [9:0]            memory_addr;
  logic [31:0]           memory_wdata;
  logic                  memory_done;
  logic [31:0]           memory_rdata;
  logic                  result_request;
  logic [3:0][31:0]      result_words;
  logic                  result_taken;

  // clocks and resets
  ctr_clkrst u_clkrst (
    .clk_osc             (clk_osc),
    .clk_nav             (clk_nav),
    .tdc_clk             (tdc_clk),
    .scan_clk            (scan_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .osc_clk             (osc_clk),
    .core_clk            (core_clk),
    .tdc_root_clk        (tdc_root_clk),
    .osc_rst_n           (osc_rst_n),
    .core_rst_n          (core_rst_n),
    .core_por_n          (core_por_n),
    .tdc_rst_n           (tdc_rst_n),
    .tdc_por_n           (tdc_por_n),
    .tag_hold            (tag_hold),
    .fifo_clear_tdc      (fifo_clear_tdc),
    .fifo_clear_core     (fifo_clear_core),
    .packet_clear        (packet_clear),
    .core_reset_request  (core_reset_request),
    .tdc_reset_request   (tdc_reset_request),
    .select_request      (select_request),
    .select_target       (select_target),
    .sequence_busy       (sequence_busy),
    .select_pending      (select_pending),
    .command_idle        (command_idle),
    .nav_lost_clear      (nav_lost_clear),
    .status_nav_selected (status_nav_selected),
    .status_switch_busy  (status_switch_busy),
    .status_nav_lost     (status_nav_lost)
  );

  // packet ports
  ctr_pkt_rx u_pkt_rx (
    .scan_en            (scan_en),
    .osc_clk            (osc_clk),
    .osc_rst_n          (osc_rst_n),
    .packet_clear       (packet_clear),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_ready       (pkt_in_ready),
    .pkt_in_data        (pkt_in_data),
    .core_reset_request (core_reset_request),
    .tdc_reset_request  (tdc_reset_request),
    .select_request     (select_request),
    .select_target      (select_target),
    .sequence_busy      (sequence_busy),
    .select_pending     (select_pending),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_read            (rx_read),
    .rx_empty           (rx_empty),
    .rx_data            (rx_data)
  );

  ctr_pkt_tx u_pkt_tx (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_write      (tx_write),
    .tx_data       (tx_data),
    .tx_used       (tx_used),
    .osc_clk       (osc_clk),
    .osc_rst_n     (osc_rst_n),
    .packet_clear  (packet_clear),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data)
  );

  // commands and registers
  ctr_cmd #(
    .LAG_COUNT (LAG_COUNT)
  ) u_cmd (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_por_n          (core_por_n),
    .scan_en             (scan_en),
    .rx_read             (rx_read),
    .command_idle        (command_idle),
    .rx_empty            (rx_empty),
    .rx_data             (rx_data),
    .tx_write            (tx_write),
    .tx_data             (tx_data),
    .tx_used             (tx_used),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .run                 (run),
    .loop                (loop),
    .quadrant_mask       (quadrant_mask),
    .epoch_period        (epoch_period),
    .epoch_time0         (epoch_time0),
    .phase0              (phase0),
    .rate0               (rate0),
    .dll_gain            (dll_gain),
    .dll_spacing         (dll_spacing),
    .poisson_weight      (poisson_weight),
    .search_start        (search_start),
    .search_span         (search_span),
    .status_nav_selected (status_nav_selected),
    .status_switch_busy  (status_switch_busy),
    .status_nav_lost     (status_nav_lost),
    .nav_lost_clear      (nav_lost_clear),
    .epoch_number        (epoch_number),
    .epoch_time          (epoch_time),
    .epoch_rate          (epoch_rate),
    .epoch_phase         (epoch_phase),
    .early_sum           (early_sum),
    .late_sum            (late_sum),
    .floor_sum           (floor_sum),
    .discriminator       (discriminator),
    .committed_number    (committed_number),
    .committed           (committed),
    .dump_deciding       (dump_deciding),
    .dll_request         (dll_request),
    .dll_mask            (dll_mask),
    .dll_addr            (dll_addr),
    .dll_done            (dll_done),
    .search_bus_request  (search_bus_request),
    .search_bus_mask     (search_bus_mask),
    .search_bus_addr     (search_bus_addr),
    .search_bus_wdata    (search_bus_wdata),
    .search_bus_done     (search_bus_done),
    .bus_response        (bus_response),
    .dump_start          (dump_start),
    .dump_first          (dump_first),
    .dump_last           (dump_last),
    .dump_pending        (dump_pending),
    .thaw_armed          (thaw_armed),
    .thaw_epoch          (thaw_epoch),
    .search_busy         (search_busy),
    .memory_request      (memory_request),
    .memory_write        (memory_write),
    .memory_sum          (memory_sum),
    .memory_addr         (memory_addr),
    .memory_wdata        (memory_wdata),
    .memory_done         (memory_done),
    .memory_rdata        (memory_rdata),
    .telemetry_request   (telemetry_request),
    .telemetry_taken     (telemetry_taken),
    .result_request      (result_request),
    .result_words        (result_words),
    .result_taken        (result_taken)
  );

  // code NCO and delay-lock loop
  ctr_nco u_nco (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .quadrant_mask     (quadrant_mask),
    .epoch_period      (epoch_period),
    .epoch_time0       (epoch_time0),
    .phase0            (phase0),
    .rate0             (rate0),
    .activation_flags  ({stat_flags[3][0], stat_flags[2][0],
                         stat_flags[1][0], stat_flags[0][0]}),
    .broadcast_hold    (dump_deciding),
    .freeze_armed      (freeze_armed),
    .thaw_armed        (thaw_armed),
    .freeze_epoch      (freeze_epoch),
    .thaw_epoch        (thaw_epoch),
    .late_thaw_armed   (late_thaw_armed),
    .late_thaw_epoch   (late_thaw_epoch),
    .thaw_hold         (thaw_hold),
    .dll_start         (dll_start),
    .dll_busy          (dll_busy),
    .dll_ready         (dll_ready),
    .phase_step        (phase_step),
    .rate_step         (rate_step),
    .epoch_toggle      (epoch_toggle),
    .epoch_time        (epoch_time),
    .epoch_phase       (epoch_phase),
    .epoch_rate        (epoch_rate),
    .epoch_flags       (epoch_flags),
    .epoch_number      (epoch_number),
    .broadcast         (broadcast),
    .broadcast_flags   (broadcast_flags),
    .committed_number  (committed_number),
    .committed         (committed),
    .snapshot_mask     (snapshot_mask),
    .telemetry_request (telemetry_request),
    .telemetry_taken   (telemetry_taken)
  );

  ctr_dll #(
    .LAG_COUNT (LAG_COUNT)
  ) u_dll (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .start          (dll_start),
    .busy           (dll_busy),
    .ready          (dll_ready),
    .loop           (loop),
    .quadrant_mask  (snapshot_mask),
    .spacing        (dll_spacing),
    .gain           (dll_gain),
    .poisson_weight (poisson_weight),
    .bus_request    (dll_request),
    .bus_mask       (dll_mask),
    .bus_addr       (dll_addr),
    .bus_done       (dll_done),
    .bus_response   (bus_response),
    .early_sum      (early_sum),
    .late_sum       (late_sum),
    .floor_sum      (floor_sum),
    .discriminator  (discriminator),
    .phase_step     (phase_step),
    .rate_step      (rate_step)
  );

  // dump and coarse search
  ctr_search u_search (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .dump_start      (dump_start),
    .dump_first      (dump_first),
    .dump_last       (dump_last),
    .freeze_armed    (freeze_armed),
    .thaw_armed      (thaw_armed),
    .freeze_epoch    (freeze_epoch),
    .thaw_epoch      (thaw_epoch),
    .late_thaw_armed (late_thaw_armed),
    .late_thaw_epoch (late_thaw_epoch),
    .thaw_hold       (thaw_hold),
    .dump_pending    (dump_pending),
    .search_busy     (search_busy),
    .broadcast       (broadcast),
    .broadcast_flags (broadcast_flags),
    .quadrant_mask   (quadrant_mask),
    .frozen          ({stat_flags[3][1], stat_flags[2][1],
                       stat_flags[1][1], stat_flags[0][1]}),
    .overflow        ({stat_flags[3][6], stat_flags[2][6],
                       stat_flags[1][6], stat_flags[0][6]}),
    .pending_empty   ({stat_flags[3][5], stat_flags[2][5],
                       stat_flags[1][5], stat_flags[0][5]}),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data),
    .bus_request     (search_bus_request),
    .bus_mask        (search_bus_mask),
    .bus_addr        (search_bus_addr),
    .bus_wdata       (search_bus_wdata),
    .bus_done        (search_bus_done),
    .search_start    (search_start),
    .search_span     (search_span),
    .memory_request  (memory_request),
    .memory_write    (memory_write),
    .memory_sum      (memory_sum),
    .memory_addr     (memory_addr),
    .memory_wdata    (memory_wdata),
    .memory_done     (memory_done),
    .memory_rdata    (memory_rdata),
    .result_request  (result_request),
    .result_words    (result_words),
    .result_taken    (result_taken)
  );

  // partitions, driven straight from the epoch, bus and stream registers
  ctr_quad u_quad0 (
    .core_clk        (core_clk),
    .tdc_clk         (tdc_root_clk),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .fifo_clear_core (fifo_clear_core),
    .tag_valid       (tag_valid[0]),
    .tag_time        (tag_time0),
    .epoch_toggle    (epoch_toggle),
    .epoch_time      (epoch_time),
    .epoch_phase     (epoch_phase),
    .epoch_rate      (epoch_rate),
    .epoch_flags     (epoch_flags),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data[0]),
    .stat_tag_time   (unused_stat_tag_time[0]),
    .stat_flags      (stat_flags[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  ctr_quad u_quad1 (
    .core_clk        (core_clk),
    .tdc_clk         (tdc_root_clk),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .fifo_clear_core (fifo_clear_core),
    .tag_valid       (tag_valid[1]),
    .tag_time        (tag_time1),
    .epoch_toggle    (epoch_toggle),
    .epoch_time      (epoch_time),
    .epoch_phase     (epoch_phase),
    .epoch_rate      (epoch_rate),
    .epoch_flags     (epoch_flags),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data[1]),
    .stat_tag_time   (unused_stat_tag_time[1]),
    .stat_flags      (stat_flags[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  ctr_quad u_quad2 (
    .core_clk        (core_clk),
    .tdc_clk         (tdc_root_clk),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .fifo_clear_core (fifo_clear_core),
    .tag_valid       (tag_valid[2]),
    .tag_time        (tag_time2),
    .epoch_toggle    (epoch_toggle),
    .epoch_time      (epoch_time),
    .epoch_phase     (epoch_phase),
    .epoch_rate      (epoch_rate),
    .epoch_flags     (epoch_flags),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data[2]),
    .stat_tag_time   (unused_stat_tag_time[2]),
    .stat_flags      (stat_flags[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  ctr_quad u_quad3 (
    .core_clk        (core_clk),
    .tdc_clk         (tdc_root_clk),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .fifo_clear_core (fifo_clear_core),
    .tag_valid       (tag_valid[3]),
    .tag_time        (tag_time3),
    .epoch_toggle    (epoch_toggle),
    .epoch_time      (epoch_time),
    .epoch_phase     (epoch_phase),
    .epoch_rate      (epoch_rate),
    .epoch_flags     (epoch_flags),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .dump_read       (dump_read),
    .dump_addr       (dump_addr),
    .dump_data       (dump_data[3]),
    .stat_tag_time   (unused_stat_tag_time[3]),
    .stat_flags      (stat_flags[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // top chains are stitched in layout
  assign scan_out[20:16] = '0;
  assign unused_scan_in  = scan_in[20:16];

endmodule
