module ctr_async_fifo #(
  parameter int WIDTH      = 33,
  parameter int ADDR_WIDTH = 4
) (
  input  logic                  scan_en,

  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic [ADDR_WIDTH:0]   write_used,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read,
  output logic [WIDTH-1:0]      read_data,
  output logic                  empty
);

  localparam int DEPTH   = 1 << ADDR_WIDTH;
  localparam int POINTER = ADDR_WIDTH + 1;

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] write_gray_seen;
  logic [POINTER-1:0] read_gray_seen;
  logic [POINTER-1:0] read_binary_seen;
  logic [POINTER-1:0] write_binary_next;
  logic [POINTER-1:0] read_binary_next;
  logic               write_accept;
  logic               read_accept;

  function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary[POINTER-1] = gray[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  assign write_accept      = write & ~full & ~write_clear;
  assign write_binary_next = write_binary + POINTER'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate per entry in place of a load enable on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ctr_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept & (write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign memory[i] = entry;
  end

  assign read_binary_seen = to_binary(read_gray_seen);
  assign write_used       = write_binary - read_binary_seen;
  assign full             = write_used[ADDR_WIDTH];

  // pointer crossings
  for (genvar i = 0; i < POINTER; i++) begin : g_pointer_sync
    ctr_sync u_read_pointer (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );

    ctr_sync u_write_pointer (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  // read side
  assign empty            = read_clear | (read_gray == write_gray_seen);
  assign read_accept      = read & ~empty;
  assign read_binary_next = read_binary + POINTER'(1);
  assign read_data        = memory[read_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
