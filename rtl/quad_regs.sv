module quad_regs #(
  parameter int LAG_COUNT = 24
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_por_n,

  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    rd_valid,
  output logic [31:0]             rd_data,

  output logic                    track,
  output logic                    code_access,
  output logic                    code_write,
  output logic [8:0]              code_address,
  output logic [31:0]             code_wdata,
  input  logic [31:0]             code_rdata,

  input  logic                    fifo_occupied,
  input  logic                    fifo_clear_core,
  input  logic                    entry_valid,
  input  logic                    entry_marker,
  input  logic [31:0]             entry_time,
  input  logic                    popped_tag,
  input  logic                    noepoch_tag,
  input  logic                    unbinned_tag,
  input  logic                    late_tag,
  input  logic                    snapshot_taken,
  input  logic                    snapshot_thawed,
  input  logic                    overflow,
  input  logic                    clear_busy,
  input  logic                    pending_empty,
  input  logic [31:0]             dropped_gray,
  input  logic [LAG_COUNT*20-1:0] snapshots,
  input  logic                    dump_read,

  output logic                    frozen,
  output logic                    hold_start,
  output logic [31:0]             stat_tag_time,
  output logic [7:0]              stat_flags
);

  localparam int DATA_BITS = 32;
  localparam int COUNTER_BITS = 20;
  localparam int ADDRESS_BITS = 10;
  localparam int LAG_INDEX_BITS = 5;
  localparam logic [ADDRESS_BITS-1:0] QCTRL = 10'h200;
  localparam logic [ADDRESS_BITS-1:0] QSTATUS = 10'h201;
  localparam logic [ADDRESS_BITS-1:0] QSTATUS_CLEAR = 10'h202;
  localparam logic [ADDRESS_BITS-1:0] PROCESSED = 10'h203;
  localparam logic [ADDRESS_BITS-1:0] DROPPED = 10'h204;
  localparam logic [ADDRESS_BITS-1:0] UNBINNED = 10'h205;
  localparam logic [ADDRESS_BITS-1:0] NOEPOCH = 10'h206;
  localparam logic [ADDRESS_BITS-1:0] SNAP_COUNT = 10'h207;
  localparam logic [ADDRESS_BITS-1:0] LAST_TIME = 10'h208;
  localparam logic [ADDRESS_BITS-1:0] OCCUPIED = 10'h209;
  localparam logic [ADDRESS_BITS-1:0] POPPED = 10'h20A;
  localparam logic [ADDRESS_BITS-LAG_INDEX_BITS-1:0] LAG_SNAP_PAGE = 5'b10001;

  // request, registered on entry
  logic                    request;
  logic                    request_write;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [DATA_BITS-1:0]    request_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request <= cfg_valid;
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // decode
  logic code_target;
  logic refused;
  logic register_write;
  logic clear_write;

  assign code_target = !request_address[ADDRESS_BITS-1];
  assign code_access = request && code_target && !track;
  assign code_write = request_write;
  assign code_address = request_address[8:0];
  assign code_wdata = request_data;
  assign refused = request && request_write && code_target && track;
  assign register_write = request && request_write && (request_address == QCTRL);
  assign clear_write = request && request_write && (request_address == QSTATUS_CLEAR);

  // counters and status
  logic [DATA_BITS-1:0] processed;
  logic [DATA_BITS-1:0] unbinned;
  logic [DATA_BITS-1:0] noepoch;
  logic [DATA_BITS-1:0] snap_count;
  logic [DATA_BITS-1:0] last_time;
  logic                 occupied_delayed;
  logic [DATA_BITS-1:0] occupied_cycles;
  logic [DATA_BITS-1:0] occupied_captured;
  logic [DATA_BITS-1:0] popped_entries;
  logic                 hist_overflow;
  logic                 stream_overflow;
  logic                 epoch_late;
  logic                 code_refused;
  logic                 seen_tag;
  logic                 binning_off;
  logic                 tag_since_clear;
  logic                 snapshot_toggle;

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      processed <= '0;
    end else if (popped_tag) begin
      processed <= processed + 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unbinned <= '0;
      noepoch <= '0;
      snap_count <= '0;
      last_time <= '0;
      occupied_delayed <= 1'b0;
      occupied_cycles <= '0;
      occupied_captured <= '0;
      popped_entries <= '0;
      hist_overflow <= 1'b0;
      stream_overflow <= 1'b0;
      epoch_late <= 1'b0;
      code_refused <= 1'b0;
      seen_tag <= 1'b0;
      snapshot_toggle <= 1'b0;
      binning_off <= 1'b0;
      track <= 1'b0;
    end else begin
      if (unbinned_tag) begin
        unbinned <= unbinned + 1'b1;
      end
      if (noepoch_tag) begin
        noepoch <= noepoch + 1'b1;
      end
      if (entry_valid) begin
        last_time <= entry_time;
      end

      // throughput: pops against cycles with the read side not empty. The
      // occupancy is delayed to line up with the popped entry, and a read of
      // POPPED captures it, so that the pair is read from one instant.
      occupied_delayed <= fifo_occupied;
      if (occupied_delayed) begin
        occupied_cycles <= occupied_cycles + 1'b1;
      end
      if (entry_valid) begin
        popped_entries <= popped_entries + 1'b1;
      end
      if (request && !request_write && (request_address == POPPED)) begin
        occupied_captured <= occupied_cycles;
      end
      if (entry_valid && !entry_marker) begin
        seen_tag <= 1'b1;
      end

      // status follows the lag snapshot, so it is read after the snapshot registers change
      if (snapshot_taken) begin
        snap_count <= snap_count + 1'b1;
        snapshot_toggle <= !snapshot_toggle;
        binning_off <= !snapshot_thawed;
      end

      // sticky flags, a set wins over a clear in the same cycle
      if (overflow) begin
        hist_overflow <= 1'b1;
      end else if (clear_write && request_data[0]) begin
        hist_overflow <= 1'b0;
      end
      // the search's own record of overflows, which a stream clears
      if (overflow) begin
        stream_overflow <= 1'b1;
      end else if (dump_read) begin
        stream_overflow <= 1'b0;
      end
      if (late_tag) begin
        epoch_late <= 1'b1;
      end else if (clear_write && request_data[1]) begin
        epoch_late <= 1'b0;
      end
      if (refused) begin
        code_refused <= 1'b1;
      end else if (clear_write && request_data[2]) begin
        code_refused <= 1'b0;
      end

      if (register_write) begin
        track <= request_data[0];
      end
    end
  end

  // a quadrant with no tag since its FIFO was cleared has nothing in flight
  // and would never reach the freeze epoch, so it counts as frozen
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_since_clear <= 1'b0;
    end else if (fifo_clear_core) begin
      tag_since_clear <= 1'b0;
    end else if (entry_valid && !entry_marker) begin
      tag_since_clear <= 1'b1;
    end
  end

  logic frozen_idle_or_off;
  logic frozen_seen;
  logic read_hold;
  logic dump_held;

  // the popped entry stands between the FIFO and the flag for one cycle,
  // so that frozen does not rise for a cycle after the first tag's pop
  assign frozen_idle_or_off = binning_off || (!tag_since_clear && !fifo_occupied && !(entry_valid && !entry_marker));

  // The top reads word 0 in the cycle after the edge at which it saw frozen,
  // so a read that follows a frozen cycle holds frozen for as long as the
  // reads follow each other, even if a tag arrives meanwhile.
  assign read_hold = dump_read && frozen_seen;
  assign hold_start = read_hold && !dump_held;
  assign frozen = frozen_idle_or_off || dump_held || read_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frozen_seen <= 1'b0;
      dump_held <= 1'b0;
    end else begin
      frozen_seen <= frozen;
      dump_held <= (dump_held || read_hold) && dump_read;
    end
  end

  assign stat_tag_time = last_time;
  assign stat_flags = {1'b0, stream_overflow, pending_empty, clear_busy, seen_tag, hist_overflow, frozen, snapshot_toggle};

  // dropped count back to binary
  logic [DATA_BITS-1:0] dropped;

  always_comb begin
    dropped = dropped_gray;
    for (int shift = 1; shift < DATA_BITS; shift = shift * 2) begin
      dropped = dropped ^ (dropped >> shift);
    end
  end

  // read multiplexer, lag snapshots padded to the full page
  logic [COUNTER_BITS-1:0] lag_table [1 << LAG_INDEX_BITS];
  logic [DATA_BITS-1:0]    read_data;

  for (genvar lag = 0; lag < (1 << LAG_INDEX_BITS); lag++) begin : g_lag_table
    if (lag < LAG_COUNT) begin : g_used
      assign lag_table[lag] = snapshots[lag*COUNTER_BITS +: COUNTER_BITS];
    end else begin : g_unused
      assign lag_table[lag] = '0;
    end
  end

  always_comb begin
    read_data = '0;
    if (request_write) begin
      read_data[0] = refused;
    end else if (request_address[ADDRESS_BITS-1 -: ADDRESS_BITS-LAG_INDEX_BITS] == LAG_SNAP_PAGE) begin
      read_data = DATA_BITS'(lag_table[request_address[LAG_INDEX_BITS-1:0]]);
    end else begin
      case (request_address)
        QCTRL:      read_data[0] = track;
        QSTATUS:    read_data[4:0] = {seen_tag, frozen, code_refused, epoch_late, hist_overflow};
        PROCESSED:  read_data = processed;
        DROPPED:    read_data = dropped;
        UNBINNED:   read_data = unbinned;
        NOEPOCH:    read_data = noepoch;
        SNAP_COUNT: read_data = snap_count;
        LAST_TIME:  read_data = last_time;
        OCCUPIED:   read_data = occupied_captured;
        POPPED:     read_data = popped_entries;
        default:    read_data = '0;
      endcase
    end
  end

  // every request answered four cycles after it, the latency of a code read;
  // the read data waits in place, as only one request is outstanding
  logic                 s1_valid;
  logic                 s1_code_read;
  logic [DATA_BITS-1:0] s1_data;
  logic                 s2_valid;
  logic                 s2_code_read;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_code_read <= 1'b0;
      s1_data <= '0;
      s2_valid <= 1'b0;
      s2_code_read <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      s1_valid <= request;
      s1_code_read <= code_access && !request_write;
      if (request) begin
        s1_data <= read_data;
      end
      s2_valid <= s1_valid;
      s2_code_read <= s1_code_read;
      rd_valid <= s2_valid;
      rd_data <= s2_code_read ? code_rdata : s1_data;
    end
  end

endmodule
