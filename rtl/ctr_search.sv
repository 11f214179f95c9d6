module ctr_search (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             dump_start,
  input  logic [31:0]      dump_first,
  input  logic [31:0]      dump_last,
  output logic             freeze_armed,
  output logic             thaw_armed,
  output logic [31:0]      freeze_epoch,
  output logic [31:0]      thaw_epoch,
  output logic             late_thaw_armed,
  output logic [31:0]      late_thaw_epoch,
  output logic             thaw_hold,
  output logic             dump_pending,
  output logic             search_busy,
  input  logic             broadcast,
  input  logic [2:0]       broadcast_flags,

  input  logic [3:0]       quadrant_mask,
  input  logic [3:0]       frozen,
  input  logic [3:0]       overflow,
  input  logic [3:0]       pending_empty,
  output logic             dump_read,
  output logic [9:0]       dump_addr,
  input  logic [3:0][31:0] dump_data,

  output logic             bus_request,
  output logic [3:0]       bus_mask,
  output logic [9:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic             bus_done,

  input  logic [10:0]      search_start,
  input  logic [11:0]      search_span,

  input  logic             memory_request,
  input  logic             memory_write,
  input  logic             memory_sum,
  input  logic [9:0]       memory_addr,
  input  logic [31:0]      memory_wdata,
  output logic             memory_done,
  output logic [31:0]      memory_rdata,

  output logic             result_request,
  output logic [3:0][31:0] result_words,
  input  logic             result_taken
);

  localparam int DUMP_LATENCY  = 3;
  localparam int WORDS         = 1024;
  localparam int ROWS          = 512;
  localparam int BIN_WIDTH     = 16;
  localparam int TOTAL_WIDTH   = 36;
  localparam int PART_WIDTH    = BIN_WIDTH + 4;
  localparam int ROW_SUM_WIDTH = BIN_WIDTH + 8 + 2;
  localparam int DRAIN_CYCLES  = DUMP_LATENCY + 5;
  localparam int FLUSH_CYCLES  = 10;
  localparam logic [9:0]  QSTATUS_CLEAR = 10'h202;
  localparam logic [11:0] SPAN_FULL     = 12'd2048;
  localparam logic [BIN_WIDTH+1:0] BIN_MAXIMUM = (BIN_WIDTH + 2)'(16'hFFFF);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_ARMED,
    SEARCH_STREAM,
    SEARCH_DRAIN,
    SEARCH_CORRELATE,
    SEARCH_FLUSH,
    SEARCH_RESULT
  } search_state_t;

  search_state_t             state;
  logic                      freeze_sent;
  logic [1:0]                freeze_age;
  logic [3:0]                e1_activated;
  logic [3:0]                dump_mask;
  logic [10:0]               stream_count;
  logic [3:0]                drain_count;
  logic [DUMP_LATENCY-1:0]   arrive_valid;
  logic                      saturated;
  logic                      start_ready;
  logic [11:0]               span;

  // summed-bin pipeline
  logic                      capture_clk;
  logic [3:0][31:0]          captured;
  logic                      captured_valid;
  logic [9:0]                captured_index;
  logic [BIN_WIDTH+1:0]      total_low;
  logic [BIN_WIDTH+1:0]      total_high;
  logic [31:0]               summed;
  logic                      summed_valid;
  logic [9:0]                summed_index;
  logic                      row_clk;
  logic [31:0]               row_low;
  logic                      stream_write;

  // memory ports
  logic                      sum_enable;
  logic [8:0]                sum_addr;
  logic                      sum_pin_enable;
  logic [8:0]                sum_pin_addr;
  logic [63:0]               sum_rdata;
  logic                      fold_enable;
  logic                      fold_write;
  logic [8:0]                fold_addr;
  logic [31:0]               fold_rdata;
  logic [1:0]                host_phase;
  logic                      host_sum;
  logic                      host_half;

  // correlation
  logic [11:0]               offsets_left;
  logic [10:0]               offset;
  logic [9:0]                position;
  logic                      token_valid;
  logic                      token_first;
  logic                      token_last;
  logic [8:0]                token_row;
  logic [10:0]               token_offset;
  logic [1:0]                tag_valid;
  logic [1:0]                tag_first;
  logic [1:0]                tag_last;
  logic [1:0][10:0]          tag_offset;
  logic [31:0]               fold_current;
  logic [31:0]               fold_previous;
  logic [63:0]               histogram_row;
  logic [31:0]               select_fold;
  logic                      select_valid;
  logic                      select_first;
  logic                      select_last;
  logic [10:0]               select_offset;
  logic [3:0][PART_WIDTH-1:0] part_low;
  logic [3:0][PART_WIDTH-1:0] part_high;
  logic                      part_valid;
  logic                      part_first;
  logic                      part_last;
  logic [10:0]               part_offset;
  logic [ROW_SUM_WIDTH-1:0]  row_sum;
  logic                      row_sum_valid;
  logic                      row_sum_first;
  logic                      row_sum_last;
  logic [10:0]               row_sum_offset;
  logic [TOTAL_WIDTH-1:0]    accumulator;
  logic [TOTAL_WIDTH-1:0]    accumulator_next;
  logic [TOTAL_WIDTH-1:0]    candidate;
  logic                      candidate_valid;
  logic [10:0]               candidate_offset;
  logic [TOTAL_WIDTH-1:0]    best;
  logic [10:0]               best_offset;
  logic                      best_valid;

  assign dump_pending = (state == SEARCH_ARMED) | (state == SEARCH_STREAM) | (state == SEARCH_DRAIN);
  // E2 waits for the end of the stream, so that no quadrant thaws while it is read
  assign thaw_hold    = dump_pending & freeze_sent;
  assign search_busy  = (state == SEARCH_CORRELATE) | (state == SEARCH_FLUSH) | (state == SEARCH_RESULT);
  assign span         = ((search_span == '0) || (search_span > SPAN_FULL)) ? SPAN_FULL : search_span;
  // every quadrant is frozen before the stream, so that a masked one is cleared too
  assign start_ready  = freeze_sent & (&frozen) & (|e1_activated);

  assign bus_mask  = dump_mask;
  assign bus_addr  = QSTATUS_CLEAR;
  assign bus_wdata = 32'd1;

  // dump and search sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= SEARCH_IDLE;
      freeze_armed   <= 1'b0;
      thaw_armed     <= 1'b0;
      freeze_epoch   <= '0;
      thaw_epoch     <= '0;
      late_thaw_armed <= 1'b0;
      late_thaw_epoch <= '0;
      freeze_sent    <= 1'b0;
      freeze_age     <= '0;
      e1_activated   <= '0;
      dump_mask      <= '0;
      stream_count   <= '0;
      drain_count    <= '0;
      dump_read      <= 1'b0;
      dump_addr      <= '0;
      bus_request    <= 1'b0;
      saturated      <= 1'b0;
      offsets_left   <= '0;
      offset         <= '0;
      position       <= '0;
      result_request <= 1'b0;
    end else begin
      dump_read <= 1'b0;
      if (bus_done) begin
        bus_request <= 1'b0;
      end
      // the dump takes the mask of its freeze epoch, as the epoch does
      if (broadcast && broadcast_flags[0] && freeze_armed) begin
        freeze_armed <= 1'b0;
        freeze_sent  <= 1'b1;
        dump_mask    <= quadrant_mask;
        freeze_age   <= '0;
        e1_activated <= '0;
      end else if (freeze_age != 2'd2) begin
        // a quadrant registers the toggle an edge after the broadcast and loads the
        // epoch an edge later, so its pending flag is E1's only from the third edge
        freeze_age <= freeze_age + 2'd1;
      end else begin
        e1_activated <= e1_activated | pending_empty;
      end
      if (broadcast && broadcast_flags[1]) begin
        thaw_armed <= 1'b0;
      end
      if (broadcast && broadcast_flags[2]) begin
        late_thaw_armed <= 1'b0;
      end
      if (captured_valid && ((total_low > BIN_MAXIMUM) || (total_high > BIN_MAXIMUM))) begin
        saturated <= 1'b1;
      end

      unique case (state)
        SEARCH_IDLE: begin
          if (dump_start) begin
            // the THAW of the dump before, if its E2 is still to come, is kept apart
            late_thaw_armed <= thaw_armed && !(broadcast && broadcast_flags[1]);
            late_thaw_epoch <= thaw_epoch;
            freeze_armed <= 1'b1;
            thaw_armed   <= 1'b1;
            freeze_epoch <= dump_first;
            thaw_epoch   <= dump_last;
            freeze_sent  <= 1'b0;
            state        <= SEARCH_ARMED;
          end
        end
        SEARCH_ARMED: begin
          // the quadrant overflow flags are taken once binning has stopped, then cleared
          if (start_ready) begin
            saturated    <= |(overflow & dump_mask);
            bus_request  <= 1'b1;
            // a quadrant sees the decision only by this read of word 0 in the next cycle
            dump_read    <= 1'b1;
            dump_addr    <= '0;
            stream_count <= 11'd1;
            state        <= SEARCH_STREAM;
          end
        end
        SEARCH_STREAM: begin
          dump_read    <= 1'b1;
          dump_addr    <= stream_count[9:0];
          stream_count <= stream_count + 11'd1;
          if (stream_count == 11'(WORDS - 1)) begin
            drain_count <= 4'(DRAIN_CYCLES);
            state       <= SEARCH_DRAIN;
          end
        end
        SEARCH_DRAIN: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 4'd1;
          end else if (!bus_request) begin
            offsets_left <= span;
            offset       <= search_start;
            position     <= '0;
            state        <= SEARCH_CORRELATE;
          end
        end
        SEARCH_CORRELATE: begin
          if (position == 10'(ROWS)) begin
            position     <= '0;
            offset       <= offset + 11'd1;
            offsets_left <= offsets_left - 12'd1;
            if (offsets_left == 12'd1) begin
              drain_count <= 4'(FLUSH_CYCLES);
              state       <= SEARCH_FLUSH;
            end
          end else begin
            position <= position + 10'd1;
          end
        end
        SEARCH_FLUSH: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 4'd1;
          end else begin
            result_request <= 1'b1;
            state          <= SEARCH_RESULT;
          end
        end
        SEARCH_RESULT: begin
          if (result_taken) begin
            result_request <= 1'b0;
            state          <= SEARCH_IDLE;
          end
        end
        default: begin
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // stream arrival, dump_data comes DUMP_LATENCY cycles after dump_read
  ctr_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (arrive_valid[DUMP_LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int q = 0; q < 4; q++) begin
      captured[q] <= dump_mask[q] ? dump_data[q] : 32'd0;
    end
  end

  assign total_low  = (BIN_WIDTH + 2)'(captured[0][15:0]) + (BIN_WIDTH + 2)'(captured[1][15:0]) +
                      (BIN_WIDTH + 2)'(captured[2][15:0]) + (BIN_WIDTH + 2)'(captured[3][15:0]);
  assign total_high = (BIN_WIDTH + 2)'(captured[0][31:16]) + (BIN_WIDTH + 2)'(captured[1][31:16]) +
                      (BIN_WIDTH + 2)'(captured[2][31:16]) + (BIN_WIDTH + 2)'(captured[3][31:16]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrive_valid   <= '0;
      captured_valid <= 1'b0;
      captured_index <= '0;
      summed_valid   <= 1'b0;
      summed_index   <= '0;
      summed         <= '0;
    end else begin
      arrive_valid   <= {arrive_valid[DUMP_LATENCY-2:0], dump_read};
      captured_valid <= arrive_valid[DUMP_LATENCY-1];
      summed_valid   <= captured_valid;
      if (state == SEARCH_ARMED) begin
        captured_index <= '0;
      end else if (arrive_valid[DUMP_LATENCY-1]) begin
        captured_index <= captured_index + 10'd1;
      end
      if (captured_valid) begin
        summed_index <= captured_index - 10'd1;
        summed[15:0]  <= (total_low > BIN_MAXIMUM) ? 16'hFFFF : total_low[15:0];
        summed[31:16] <= (total_high > BIN_MAXIMUM) ? 16'hFFFF : total_high[15:0];
      end
    end
  end

  // word 2r fills bits 31:0 of row r, word 2r+1 bits 63:32
  ctr_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (summed_valid & ~summed_index[0]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_low <= summed;
  end

  assign stream_write = summed_valid & summed_index[0];

  // memory ports, written by the stream straight from the summed-bin registers
  assign sum_pin_enable = sum_enable | stream_write;
  assign sum_pin_addr   = stream_write ? summed_index[9:1] : sum_addr;

  ctr_sram_1p512x64 u_sum_memory (
    .clk    (core_clk),
    .enable (sum_pin_enable),
    .write  (stream_write),
    .addr   (sum_pin_addr),
    .wdata  ({summed, row_low}),
    .rdata  (sum_rdata)
  );

  ctr_sram_1p512x32 u_fold_memory (
    .clk    (core_clk),
    .enable (fold_enable),
    .write  (fold_write),
    .addr   (fold_addr),
    .wdata  (memory_wdata),
    .rdata  (fold_rdata)
  );

  // host access when idle, a read answered from the output registers
  assign memory_rdata = ~host_sum ? fold_current : (host_half ? histogram_row[63:32] : histogram_row[31:0]);

  // a histogram row is read one cycle after the second folded-code word it
  // needs, so that both reach the select stage together
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_enable   <= 1'b0;
      sum_addr     <= '0;
      fold_enable  <= 1'b0;
      fold_write   <= 1'b0;
      fold_addr    <= '0;
      host_phase   <= '0;
      host_sum     <= 1'b0;
      host_half    <= 1'b0;
      memory_done  <= 1'b0;
      token_valid  <= 1'b0;
      token_first  <= 1'b0;
      token_last   <= 1'b0;
      token_row    <= '0;
      token_offset <= '0;
      tag_valid    <= '0;
      tag_first    <= '0;
      tag_last     <= '0;
      tag_offset   <= '0;
    end else begin
      fold_enable <= 1'b0;
      fold_write  <= 1'b0;
      memory_done <= 1'b0;

      token_valid  <= (state == SEARCH_CORRELATE) & (position != '0);
      token_first  <= position == 10'd1;
      token_last   <= position == 10'(ROWS);
      token_row    <= 9'(position - 10'd1);
      token_offset <= offset;
      if (state == SEARCH_CORRELATE) begin
        fold_enable <= 1'b1;
        fold_addr   <= offset[10:2] + position[8:0];
      end

      sum_enable <= token_valid;
      sum_addr   <= token_row;
      tag_valid  <= {tag_valid[0], token_valid};
      tag_first  <= {tag_first[0], token_first};
      tag_last   <= {tag_last[0], token_last};
      tag_offset <= {tag_offset[0], token_offset};

      unique case (host_phase)
        2'd0: begin
          if (memory_request && (state == SEARCH_IDLE)) begin
            host_phase  <= 2'd1;
            host_sum    <= memory_sum;
            host_half   <= memory_addr[0];
            sum_enable  <= memory_sum;
            sum_addr    <= memory_addr[9:1];
            fold_enable <= ~memory_sum;
            fold_write  <= ~memory_sum & memory_write;
            fold_addr   <= memory_addr[8:0];
          end
        end
        2'd1: begin
          host_phase <= 2'd2;
        end
        2'd2: begin
          host_phase  <= 2'd3;
          memory_done <= 1'b1;
        end
        default: begin
          host_phase <= 2'd0;
        end
      endcase
    end
  end

  // correlation pipeline
  assign accumulator_next = (row_sum_first ? '0 : accumulator) + TOTAL_WIDTH'(row_sum);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fold_current     <= '0;
      fold_previous    <= '0;
      histogram_row    <= '0;
      select_fold      <= '0;
      select_valid     <= 1'b0;
      select_first     <= 1'b0;
      select_last      <= 1'b0;
      select_offset    <= '0;
      part_low         <= '0;
      part_high        <= '0;
      part_valid       <= 1'b0;
      part_first       <= 1'b0;
      part_last        <= 1'b0;
      part_offset      <= '0;
      row_sum          <= '0;
      row_sum_valid    <= 1'b0;
      row_sum_first    <= 1'b0;
      row_sum_last     <= 1'b0;
      row_sum_offset   <= '0;
      accumulator      <= '0;
      candidate        <= '0;
      candidate_valid  <= 1'b0;
      candidate_offset <= '0;
      best             <= '0;
      best_offset      <= '0;
      best_valid       <= 1'b0;
    end else begin
      // macro outputs go straight into flops
      fold_current  <= fold_rdata;
      fold_previous <= fold_current;
      histogram_row <= sum_rdata;

      select_valid  <= tag_valid[1];
      select_first  <= tag_first[1];
      select_last   <= tag_last[1];
      select_offset <= tag_offset[1];
      select_fold   <= 32'({fold_current, fold_previous} >> {tag_offset[1][1:0], 3'b000});

      // 16 x 8 products split by code nibble to keep each stage short
      part_valid  <= select_valid;
      part_first  <= select_first;
      part_last   <= select_last;
      part_offset <= select_offset;
      for (int i = 0; i < 4; i++) begin
        part_low[i]  <= PART_WIDTH'(histogram_row[16*i +: 16]) * PART_WIDTH'(select_fold[8*i +: 4]);
        part_high[i] <= PART_WIDTH'(histogram_row[16*i +: 16]) * PART_WIDTH'(select_fold[8*i+4 +: 4]);
      end

      row_sum_valid  <= part_valid;
      row_sum_first  <= part_first;
      row_sum_last   <= part_last;
      row_sum_offset <= part_offset;
      row_sum        <= ROW_SUM_WIDTH'(part_low[0]) + ROW_SUM_WIDTH'(part_low[1]) +
                        ROW_SUM_WIDTH'(part_low[2]) + ROW_SUM_WIDTH'(part_low[3]) +
                        ((ROW_SUM_WIDTH'(part_high[0]) + ROW_SUM_WIDTH'(part_high[1]) +
                          ROW_SUM_WIDTH'(part_high[2]) + ROW_SUM_WIDTH'(part_high[3])) << 4);

      candidate_valid <= 1'b0;
      if (row_sum_valid) begin
        accumulator <= accumulator_next;
        if (row_sum_last) begin
          candidate        <= accumulator_next;
          candidate_valid  <= 1'b1;
          candidate_offset <= row_sum_offset;
        end
      end

      // first offset in search order wins a tie
      if (candidate_valid && (!best_valid || (candidate > best))) begin
        best        <= candidate;
        best_offset <= candidate_offset;
        best_valid  <= 1'b1;
      end
      if (state == SEARCH_DRAIN) begin
        best_valid <= 1'b0;
      end
    end
  end

  assign result_words[0] = freeze_epoch;
  assign result_words[1] = {21'd0, best_offset};
  assign result_words[2] = best[31:0];
  assign result_words[3] = {saturated, 27'd0, best[35:32]};

endmodule
