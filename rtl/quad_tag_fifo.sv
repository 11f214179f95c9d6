module quad_tag_fifo (
  input  logic        tdc_clk,
  input  logic        tdc_rst_n,
  input  logic        tdc_por_n,
  input  logic        tag_hold,
  input  logic        fifo_clear_tdc,
  input  logic        tag_valid,
  input  logic [31:0] tag_time,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_clear_core,
  output logic        entry_valid,
  output logic        entry_marker,
  output logic [31:0] entry_time,
  output logic [31:0] dropped_gray,
  output logic        occupied,

  input  logic        scan_en
);

  localparam int ADDRESS_BITS = 4;
  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int TIME_BITS = 32;
  localparam int ENTRY_BITS = TIME_BITS + 1;
  localparam int IDLE_BITS = 4;
  localparam logic [TIME_BITS-1:0] MARKER_STEP = 32'd4096;

  // tag capture at the pins
  logic                 capture_valid;
  logic [TIME_BITS-1:0] capture_time;

  // the capture flops see every tag, also during a tdc reset, so that each one is counted
  always_ff @(posedge tdc_clk or negedge tdc_por_n) begin
    if (!tdc_por_n) begin
      capture_valid <= 1'b0;
      capture_time <= '0;
    end else begin
      capture_valid <= tag_valid;
      capture_time <= tag_time;
    end
  end

  // writes open a cycle after the tdc reset ends
  logic tdc_ready;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      tdc_ready <= 1'b0;
    end else begin
      tdc_ready <= 1'b1;
    end
  end

  // idle markers
  logic                 seen_tag;
  logic [IDLE_BITS-1:0] idle_count;
  logic [TIME_BITS-1:0] marker_base;
  logic [TIME_BITS-1:0] marker_time;
  logic                 marker_due;

  assign marker_time = marker_base + MARKER_STEP;
  assign marker_due = seen_tag && !capture_valid && (idle_count == {IDLE_BITS{1'b1}});

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      seen_tag <= 1'b0;
      idle_count <= '0;
      marker_base <= '0;
    end else if (capture_valid) begin
      seen_tag <= 1'b1;
      idle_count <= '0;
      marker_base <= capture_time;
    end else if (seen_tag) begin
      idle_count <= idle_count + 1'b1;
      if (marker_due) begin
        marker_base <= marker_time;
      end
    end
  end

  // write side
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_tdc;
  logic                    full;
  logic                    write_open;
  logic                    tag_accept;
  logic                    tag_drop;
  logic                    push;
  logic [ENTRY_BITS-1:0]   write_entry;

  assign full = (write_gray == {~read_gray_tdc[POINTER_BITS-1:POINTER_BITS-2], read_gray_tdc[POINTER_BITS-3:0]});
  assign write_open = tdc_ready && !tag_hold && !fifo_clear_tdc && !full;
  assign tag_accept = capture_valid && write_open;
  assign tag_drop = capture_valid && !write_open;
  assign push = tag_accept || (marker_due && write_open);
  assign write_entry = capture_valid ? {1'b0, capture_time} : {1'b1, marker_time};
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (fifo_clear_tdc) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one gated row per entry
  logic [ENTRY_BITS-1:0] storage [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] row_entry;

    // the gate also opens during reset, so that a reset held from power-up
    // reaches the row in simulation too
    ctr_clock_gate u_row_gate (
      .clk         (tdc_clk),
      .enable      ((push && (write_binary[ADDRESS_BITS-1:0] == row)) || !tdc_rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge tdc_rst_n) begin
      if (!tdc_rst_n) begin
        row_entry <= '0;
      end else begin
        row_entry <= write_entry;
      end
    end

    assign storage[row] = row_entry;
  end

  // drop count, cleared by power-on reset only
  logic [TIME_BITS-1:0] dropped_binary;
  logic [TIME_BITS-1:0] dropped_gray_tdc;

  always_ff @(posedge tdc_clk or negedge tdc_por_n) begin
    if (!tdc_por_n) begin
      dropped_binary <= '0;
      dropped_gray_tdc <= '0;
    end else begin
      if (tag_drop) begin
        dropped_binary <= dropped_binary + 1'b1;
      end
      dropped_gray_tdc <= dropped_binary ^ (dropped_binary >> 1);
    end
  end

  // read side
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    pop;

  // a clear empties the read side, so its cycles count as empty
  assign occupied = (read_gray != write_gray_core) && !fifo_clear_core;
  assign pop = occupied;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      entry_valid <= 1'b0;
      entry_marker <= 1'b0;
      entry_time <= '0;
    end else begin
      entry_valid <= pop;
      if (fifo_clear_core) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        {entry_marker, entry_time} <= storage[read_binary[ADDRESS_BITS-1:0]];
      end
    end
  end

  // crossings
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    ctr_sync u_read_sync (
      .clk   (tdc_clk),
      .rst_n (tdc_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_tdc[bit_index])
    );

    ctr_sync u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < TIME_BITS; bit_index++) begin : g_dropped_sync
    ctr_sync u_dropped_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (dropped_gray_tdc[bit_index]),
      .q     (dropped_gray[bit_index])
    );
  end

endmodule
