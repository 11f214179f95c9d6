module ctr_quad #(
  parameter int LAG_COUNT = 24
) (
  input  logic        core_clk,
  input  logic        tdc_clk,

  input  logic        core_rst_n,
  input  logic        core_por_n,
  input  logic        tdc_rst_n,
  input  logic        tdc_por_n,
  input  logic        tag_hold,
  input  logic        fifo_clear_tdc,
  input  logic        fifo_clear_core,

  input  logic        tag_valid,
  input  logic [31:0] tag_time,

  input  logic        epoch_toggle,
  input  logic [31:0] epoch_time,
  input  logic [31:0] epoch_phase,
  input  logic [23:0] epoch_rate,
  input  logic [1:0]  epoch_flags,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        dump_read,
  input  logic [9:0]  dump_addr,
  output logic [31:0] dump_data,

  output logic [31:0] stat_tag_time,
  output logic [7:0]  stat_flags,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COUNTER_BITS = 20;

  // chains are stitched in layout
  assign scan_out = '0;

  // tag capture and FIFO
  logic        entry_valid;
  logic        entry_marker;
  logic [31:0] entry_time;
  logic [31:0] dropped_gray;
  logic        fifo_occupied;

  quad_tag_fifo u_tag_fifo (
    .tdc_clk         (tdc_clk),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_por_n       (tdc_por_n),
    .tag_hold        (tag_hold),
    .fifo_clear_tdc  (fifo_clear_tdc),
    .tag_valid       (tag_valid),
    .tag_time        (tag_time),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fifo_clear_core (fifo_clear_core),
    .entry_valid     (entry_valid),
    .entry_marker    (entry_marker),
    .entry_time      (entry_time),
    .dropped_gray    (dropped_gray),
    .occupied        (fifo_occupied),
    .scan_en         (scan_en)
  );

  // phase mapping
  logic        pending_empty;
  logic        popped_tag;
  logic        noepoch_tag;
  logic        unbinned_tag;
  logic        late_tag;
  logic        map_tag;
  logic        map_activate;
  logic        map_bin;
  logic        map_thawed;
  logic [14:0] map_half_chip;
  logic        hold_start;

  quad_mapper u_mapper (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .epoch_toggle  (epoch_toggle),
    .epoch_time    (epoch_time),
    .epoch_phase   (epoch_phase),
    .epoch_rate    (epoch_rate),
    .epoch_flags   (epoch_flags),
    .hold_start    (hold_start),
    .pending_empty (pending_empty),
    .entry_valid   (entry_valid),
    .entry_marker  (entry_marker),
    .entry_time    (entry_time),
    .popped_tag    (popped_tag),
    .noepoch_tag   (noepoch_tag),
    .unbinned_tag  (unbinned_tag),
    .late_tag      (late_tag),
    .map_tag       (map_tag),
    .map_activate  (map_activate),
    .map_bin       (map_bin),
    .map_thawed    (map_thawed),
    .map_half_chip (map_half_chip)
  );

  // tracking is sampled as an entry reaches the macros, in the cycle the host's
  // code access would use them, so the two never meet on the code port
  logic track;
  logic lookup;

  assign lookup = map_tag && track;

  // code window
  logic                 code_access;
  logic                 code_write;
  logic [8:0]           code_address;
  logic [31:0]          code_wdata;
  logic [31:0]          code_rdata;
  logic                 window_count;
  logic                 window_activate;
  logic                 window_thawed;
  logic                 window_odd;
  logic [LAG_COUNT/2:0] window_chips;

  quad_code_fetch #(
    .LAG_COUNT (LAG_COUNT)
  ) u_code_fetch (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .lookup          (lookup),
    .activate        (map_activate),
    .thawed          (map_thawed),
    .half_chip       (map_half_chip),
    .code_access     (code_access),
    .code_write      (code_write),
    .code_address    (code_address),
    .code_wdata      (code_wdata),
    .code_rdata      (code_rdata),
    .window_count    (window_count),
    .window_activate (window_activate),
    .window_thawed   (window_thawed),
    .window_odd      (window_odd),
    .window_chips    (window_chips)
  );

  // lag counters
  logic [LAG_COUNT*COUNTER_BITS-1:0] snapshots;

  quad_lags #(
    .LAG_COUNT (LAG_COUNT)
  ) u_lags (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .count      (window_count),
    .activate   (window_activate),
    .odd        (window_odd),
    .chips      (window_chips),
    .snapshots  (snapshots)
  );

  // histogram
  logic frozen;
  logic overflow;
  logic clear_busy;

  quad_hist u_hist (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .increment  (lookup && map_bin),
    .bin        (map_half_chip[10:0]),
    .frozen     (frozen),
    .dump_read  (dump_read),
    .dump_addr  (dump_addr),
    .dump_data  (dump_data),
    .overflow   (overflow),
    .clear_busy (clear_busy)
  );

  // registers and status
  quad_regs #(
    .LAG_COUNT (LAG_COUNT)
  ) u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_por_n     (core_por_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .track          (track),
    .code_access    (code_access),
    .code_write     (code_write),
    .code_address   (code_address),
    .code_wdata     (code_wdata),
    .code_rdata     (code_rdata),
    .fifo_occupied  (fifo_occupied),
    .fifo_clear_core (fifo_clear_core),
    .entry_valid    (entry_valid),
    .entry_marker   (entry_marker),
    .entry_time     (entry_time),
    .popped_tag     (popped_tag),
    .noepoch_tag    (noepoch_tag),
    .unbinned_tag   (unbinned_tag),
    .late_tag       (late_tag),
    .snapshot_taken (window_activate),
    .snapshot_thawed (window_thawed),
    .overflow       (overflow),
    .clear_busy     (clear_busy),
    .pending_empty  (pending_empty),
    .dropped_gray   (dropped_gray),
    .snapshots      (snapshots),
    .dump_read      (dump_read),
    .frozen         (frozen),
    .hold_start     (hold_start),
    .stat_tag_time  (stat_tag_time),
    .stat_flags     (stat_flags)
  );

endmodule
