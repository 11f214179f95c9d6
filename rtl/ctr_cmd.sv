module ctr_cmd #(
  parameter int LAG_COUNT = 24
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_por_n,
  input  logic                 scan_en,

  output logic                 rx_read,
  output logic                 command_idle,
  input  logic                 rx_empty,
  input  logic [32:0]          rx_data,
  output logic                 tx_write,
  output logic [32:0]          tx_data,
  input  logic [4:0]           tx_used,

  output logic [3:0]           cfg_valid,
  output logic                 cfg_write,
  output logic [9:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [3:0]           rd_valid,
  input  logic [3:0][31:0]     rd_data,

  output logic                 run,
  output logic                 loop,
  output logic [3:0]           quadrant_mask,
  output logic [23:0]          epoch_period,
  output logic [31:0]          epoch_time0,
  output logic [31:0]          phase0,
  output logic [23:0]          rate0,
  output logic [7:0]           dll_gain,
  output logic [3:0]           dll_spacing,
  output logic [15:0]          poisson_weight,
  output logic [10:0]          search_start,
  output logic [11:0]          search_span,

  input  logic                 status_nav_selected,
  input  logic                 status_switch_busy,
  input  logic                 status_nav_lost,
  output logic                 nav_lost_clear,

  input  logic [31:0]          epoch_number,
  input  logic [31:0]          epoch_time,
  input  logic [23:0]          epoch_rate,
  input  logic [31:0]          epoch_phase,
  input  logic [21:0]          early_sum,
  input  logic [21:0]          late_sum,
  input  logic [21:0]          floor_sum,
  input  logic [15:0]          discriminator,
  input  logic [31:0]          committed_number,
  input  logic                 committed,
  output logic                 dump_deciding,

  input  logic                 dll_request,
  input  logic [3:0]           dll_mask,
  input  logic [9:0]           dll_addr,
  output logic                 dll_done,
  input  logic                 search_bus_request,
  input  logic [3:0]           search_bus_mask,
  input  logic [9:0]           search_bus_addr,
  input  logic [31:0]          search_bus_wdata,
  output logic                 search_bus_done,
  output logic [3:0][31:0]     bus_response,

  output logic                 dump_start,
  output logic [31:0]          dump_first,
  output logic [31:0]          dump_last,
  input  logic                 dump_pending,
  input  logic                 thaw_armed,
  input  logic [31:0]          thaw_epoch,
  input  logic                 search_busy,
  output logic                 memory_request,
  output logic                 memory_write,
  output logic                 memory_sum,
  output logic [9:0]           memory_addr,
  output logic [31:0]          memory_wdata,
  input  logic                 memory_done,
  input  logic [31:0]          memory_rdata,

  input  logic                 telemetry_request,
  output logic                 telemetry_taken,
  input  logic                 result_request,
  input  logic [3:0][31:0]     result_words,
  output logic                 result_taken
);

  localparam logic [31:0] CHIP_ID = 32'h5E1C_0001;

  localparam logic [7:0] TYPE_REG_WRITE     = 8'h01;
  localparam logic [7:0] TYPE_REG_READ      = 8'h02;
  localparam logic [7:0] TYPE_DUMP          = 8'h20;
  localparam logic [7:0] TYPE_READ_DATA     = 8'h82;
  localparam logic [7:0] TYPE_TELEMETRY     = 8'h90;
  localparam logic [7:0] TYPE_SEARCH_RESULT = 8'hA0;
  localparam logic [7:0] TYPE_ERROR         = 8'hE0;

  localparam logic [2:0] ERROR_FORMAT  = 3'd1;
  localparam logic [2:0] ERROR_CODE    = 3'd2;
  localparam logic [2:0] ERROR_DUMP    = 3'd3;
  localparam logic [2:0] ERROR_SEARCH  = 3'd4;
  localparam logic [2:0] ERROR_ADDRESS = 3'd5;

  localparam logic [23:0] PERIOD_MINIMUM = 24'h04_0000;
  localparam logic [23:0] PERIOD_SHORT   = 24'h08_0000;
  localparam logic [11:0] SPAN_FULL      = 12'd2048;
  localparam logic [11:0] LAG_BASE       = 12'h220;

  localparam int TELEMETRY_LENGTH = 8;
  localparam int RESULT_LENGTH    = 4;

  typedef enum logic [3:0] {
    CMD_HEADER,
    CMD_PAYLOAD,
    CMD_DISCARD,
    CMD_DECODE,
    CMD_EXECUTE,
    CMD_BUS,
    CMD_MEMORY,
    CMD_ERROR,
    CMD_DATA
  } cmd_state_t;

  typedef enum logic [1:0] {
    SOURCE_RESPONSE,
    SOURCE_TELEMETRY,
    SOURCE_RESULT
  } source_t;

  cmd_state_t  state;
  logic [7:0]  command_type;
  logic [7:0]  count;
  logic        payload_index;
  logic [31:0] address_word;
  logic [31:0] data_word;
  logic [2:0]  error_code;
  logic        data_pending;
  logic [31:0] read_value;
  logic [3:0]  bus_mask;

  logic [7:0]  header_type;
  logic [7:0]  header_length;
  logic        header_valid;
  logic        payload_last;

  logic [3:0]  target;
  logic [11:0] offset;
  logic        is_write;
  logic        is_read;
  logic        is_dump;
  logic        top_target;
  logic        quad_target;
  logic        all_target;
  logic        top_register;
  logic        fold_access;
  logic        sum_access;
  logic        quad_mapped;
  logic        memory_locked;
  logic [31:0] top_read_value;
  logic        register_write;
  logic        dump_refusal;
  logic        dump_refused;
  logic [31:0] dump_distance;

  logic [2:0]  bus_done;
  logic        host_done;
  logic        bus_refused;

  logic        send_active;
  source_t     send_source;
  logic [3:0]  send_index;
  logic [3:0]  send_last;
  logic [4:0]  free;
  logic [31:0] send_word;
  logic        response_request;
  logic        response_done;
  logic [1:0]  response_length;
  logic        telemetry_start;
  logic        result_start;
  logic        telemetry_drop;
  logic        result_drop;
  logic        response_start;
  logic [31:0] telemetry_lost;

  logic [7:0]  control;

  // header decode
  assign header_type   = rx_data[31:24];
  assign header_length = rx_data[23:16];
  assign header_valid  = ((header_type == TYPE_REG_WRITE) & (header_length == 8'd2)) |
                         ((header_type == TYPE_REG_READ) & (header_length == 8'd1)) |
                         ((header_type == TYPE_DUMP) & (header_length == 8'd2));
  assign payload_last  = (count == 8'd1);

  // address decode
  assign target       = address_word[15:12];
  assign offset       = address_word[11:0];
  assign is_write     = command_type == TYPE_REG_WRITE;
  assign is_read      = command_type == TYPE_REG_READ;
  assign is_dump      = command_type == TYPE_DUMP;
  assign top_target   = target == 4'd0;
  assign quad_target  = (target >= 4'd1) & (target <= 4'd4);
  assign all_target   = (target == 4'd15) & is_write;
  assign top_register = offset <= 12'h010;
  assign fold_access  = offset[11:9] == 3'b010;
  assign sum_access   = offset[11:10] == 2'b10;
  assign quad_mapped  = (offset <= 12'h20A) |
                        ((offset >= LAG_BASE) & (offset < LAG_BASE + 12'(LAG_COUNT)));
  assign memory_locked = dump_pending | search_busy;

  assign register_write = (state == CMD_EXECUTE) & is_write & top_target & top_register;

  // dump acceptance, registered in the decode cycle
  assign dump_distance = data_word - address_word;
  assign dump_refusal  = memory_locked |
                         (committed & (address_word <= committed_number)) |
                         (thaw_armed & (address_word <= thaw_epoch)) |
                         dump_distance[31] | (dump_distance == '0) |
                         ((dump_distance == 32'd1) & (epoch_period < PERIOD_SHORT));

  always_comb begin
    top_read_value = '0;
    unique case (offset[4:0])
      5'h00:   top_read_value = CHIP_ID;
      5'h01:   top_read_value = {24'd0, control};
      5'h02:   top_read_value = {8'd0, epoch_period};
      5'h03:   top_read_value = epoch_time0;
      5'h04:   top_read_value = phase0;
      5'h05:   top_read_value = {8'd0, rate0};
      5'h06:   top_read_value = {24'd0, dll_gain};
      5'h07:   top_read_value = {28'd0, dll_spacing};
      5'h08:   top_read_value = {16'd0, poisson_weight};
      5'h09:   top_read_value = {27'd0, dump_pending, search_busy, status_nav_lost,
                                 status_switch_busy, status_nav_selected};
      5'h0B:   top_read_value = epoch_number;
      5'h0C:   top_read_value = {8'd0, epoch_rate};
      5'h0D:   top_read_value = epoch_phase;
      5'h0E:   top_read_value = {21'd0, search_start};
      5'h0F:   top_read_value = {20'd0, search_span};
      5'h10:   top_read_value = telemetry_lost;
      default: top_read_value = '0;
    endcase
  end

  // command sequence
  assign rx_read = ~rx_empty &
                   ((state == CMD_HEADER) | (((state == CMD_PAYLOAD) | (state == CMD_DISCARD)) & ~rx_data[32]));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= CMD_HEADER;
      command_type  <= '0;
      count         <= '0;
      payload_index <= 1'b0;
      address_word  <= '0;
      data_word     <= '0;
      error_code    <= '0;
      data_pending  <= 1'b0;
      read_value    <= '0;
      bus_mask      <= '0;
      dump_refused  <= 1'b0;
      dump_start    <= 1'b0;
    end else begin
      dump_start <= 1'b0;
      unique case (state)
        CMD_HEADER: begin
          if (!rx_empty && rx_data[32]) begin
            command_type  <= header_type;
            count         <= header_length;
            payload_index <= 1'b0;
            data_pending  <= 1'b0;
            error_code    <= ERROR_FORMAT;
            if (header_valid) begin
              state <= CMD_PAYLOAD;
            end else if (header_length != '0) begin
              state <= CMD_DISCARD;
            end else begin
              state <= CMD_ERROR;
            end
          end
        end
        CMD_PAYLOAD: begin
          if (!rx_empty) begin
            if (rx_data[32]) begin
              state <= CMD_HEADER;
            end else begin
              count         <= count - 8'd1;
              payload_index <= 1'b1;
              if (payload_index) begin
                data_word <= rx_data[31:0];
              end else begin
                address_word <= rx_data[31:0];
              end
              if (payload_last) begin
                state <= CMD_DECODE;
              end
            end
          end
        end
        CMD_DISCARD: begin
          if (!rx_empty) begin
            if (rx_data[32]) begin
              state <= CMD_ERROR;
            end else begin
              count <= count - 8'd1;
              if (payload_last) begin
                state <= CMD_ERROR;
              end
            end
          end
        end
        CMD_DECODE: begin
          dump_refused <= dump_refusal;
          state        <= CMD_EXECUTE;
        end
        CMD_EXECUTE: begin
          read_value   <= '0;
          data_pending <= is_read;
          bus_mask     <= all_target ? 4'hF : 4'(1 << (target - 4'd1));
          state        <= CMD_HEADER;
          if (is_dump) begin
            if (dump_refused) begin
              error_code <= ERROR_DUMP;
              state      <= CMD_ERROR;
            end else begin
              dump_start <= 1'b1;
            end
          end else if (top_target & top_register) begin
            read_value <= top_read_value;
            state      <= is_read ? CMD_DATA : CMD_HEADER;
          end else if (top_target & (fold_access | (sum_access & is_read))) begin
            if (memory_locked) begin
              error_code <= ERROR_SEARCH;
              state      <= CMD_ERROR;
            end else begin
              state <= CMD_MEMORY;
            end
          end else if (top_target & sum_access) begin
            state <= CMD_HEADER;
          end else if ((quad_target | all_target) & quad_mapped) begin
            state <= CMD_BUS;
          end else begin
            error_code <= ERROR_ADDRESS;
            state      <= CMD_ERROR;
          end
        end
        CMD_BUS: begin
          if (host_done) begin
            read_value <= bus_response[target[1:0] - 2'd1];
            if (is_write && bus_refused) begin
              error_code <= ERROR_CODE;
              state      <= CMD_ERROR;
            end else begin
              state <= is_read ? CMD_DATA : CMD_HEADER;
            end
          end
        end
        CMD_MEMORY: begin
          if (memory_done) begin
            read_value <= memory_rdata;
            state      <= is_read ? CMD_DATA : CMD_HEADER;
          end
        end
        CMD_ERROR: begin
          if (response_done) begin
            state <= data_pending ? CMD_DATA : CMD_HEADER;
          end
        end
        CMD_DATA: begin
          if (response_done) begin
            state <= CMD_HEADER;
          end
        end
        default: begin
          state <= CMD_HEADER;
        end
      endcase
    end
  end

  // a CORE_RESET's hold waits for this, so that the commands ahead of it are answered
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_idle <= 1'b0;
    end else begin
      command_idle <= (state == CMD_HEADER) & rx_empty;
    end
  end

  assign memory_request = state == CMD_MEMORY;
  assign memory_write   = is_write;
  assign memory_sum     = sum_access;
  assign memory_addr    = offset[9:0];
  assign memory_wdata   = data_word;
  assign dump_deciding  = (((state == CMD_DECODE) | (state == CMD_EXECUTE)) & is_dump) | dump_start;
  assign dump_first     = address_word;
  assign dump_last      = data_word;

  // top registers, one clock gate each
  ctr_gated_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'hF0)
  ) u_control (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h001)),
    .d       ({data_word[7:4], 2'b00, data_word[1:0]}),
    .q       (control)
  );

  ctr_gated_register #(
    .WIDTH       (24),
    .RESET_VALUE (PERIOD_MINIMUM)
  ) u_epoch_period (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h002)),
    .d       ((data_word[23:0] < PERIOD_MINIMUM) ? PERIOD_MINIMUM : data_word[23:0]),
    .q       (epoch_period)
  );

  ctr_gated_register #(
    .WIDTH (32)
  ) u_epoch_time0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h003)),
    .d       (data_word),
    .q       (epoch_time0)
  );

  ctr_gated_register #(
    .WIDTH (32)
  ) u_phase0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h004)),
    .d       (data_word),
    .q       (phase0)
  );

  ctr_gated_register #(
    .WIDTH (24)
  ) u_rate0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h005)),
    .d       (data_word[23:0]),
    .q       (rate0)
  );

  ctr_gated_register #(
    .WIDTH (8)
  ) u_dll_gain (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h006)),
    .d       (data_word[7:0]),
    .q       (dll_gain)
  );

  ctr_gated_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'd1)
  ) u_dll_spacing (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h007)),
    .d       (data_word[3:0]),
    .q       (dll_spacing)
  );

  ctr_gated_register #(
    .WIDTH (16)
  ) u_poisson_weight (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h008)),
    .d       (data_word[15:0]),
    .q       (poisson_weight)
  );

  ctr_gated_register #(
    .WIDTH (11)
  ) u_search_start (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h00E)),
    .d       (data_word[10:0]),
    .q       (search_start)
  );

  ctr_gated_register #(
    .WIDTH       (12),
    .RESET_VALUE (SPAN_FULL)
  ) u_search_span (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (register_write & (offset == 12'h00F)),
    .d       (data_word[11:0]),
    .q       (search_span)
  );

  assign run           = control[0];
  assign loop          = control[1];
  assign quadrant_mask = control[7:4];

  // sticky clear
  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      nav_lost_clear <= 1'b0;
    end else if (register_write && (offset == 12'h00A) && data_word[2]) begin
      nav_lost_clear <= ~nav_lost_clear;
    end
  end

  // partition configuration bus, the loop's snapshot reads first
  ctr_cfg_bus #(
    .REQUESTERS (3)
  ) u_cfg_bus (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .request       ({state == CMD_BUS, search_bus_request, dll_request}),
    .request_mask  ({bus_mask, search_bus_mask, dll_mask}),
    .request_write ({is_write, 1'b1, 1'b0}),
    .request_addr  ({offset[9:0], search_bus_addr, dll_addr}),
    .request_wdata ({data_word, search_bus_wdata, 32'd0}),
    .done          (bus_done),
    .response      (bus_response),
    .refused       (bus_refused),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  assign dll_done        = bus_done[0];
  assign search_bus_done = bus_done[1];
  assign host_done       = bus_done[2];

  // egress, whole packets only
  assign free             = 5'd16 - tx_used;
  assign response_request = (state == CMD_ERROR) | (state == CMD_DATA);
  assign response_length  = (state == CMD_DATA) ? 2'd2 : 2'd1;
  assign response_start   = ~send_active & response_request & (free > 5'(response_length));
  assign telemetry_start  = ~send_active & ~response_start & telemetry_request &
                            (free > 5'(TELEMETRY_LENGTH));
  assign telemetry_drop   = ~send_active & ~response_start & telemetry_request & ~telemetry_start;
  assign result_start     = ~send_active & ~response_start & ~telemetry_request & result_request &
                            (free > 5'(RESULT_LENGTH));
  assign result_drop      = ~send_active & ~response_start & ~telemetry_request & result_request &
                            ~result_start;
  assign response_done    = send_active & (send_source == SOURCE_RESPONSE) & (send_index == send_last);
  assign telemetry_taken  = telemetry_drop |
                            (send_active & (send_source == SOURCE_TELEMETRY) & (send_index == send_last));
  assign result_taken     = result_drop |
                            (send_active & (send_source == SOURCE_RESULT) & (send_index == send_last));

  always_comb begin
    send_word = '0;
    unique case (send_source)
      SOURCE_RESPONSE: begin
        if (state == CMD_DATA) begin
          unique case (send_index[1:0])
            2'd0:    send_word = {TYPE_READ_DATA, 8'd2, 16'd0};
            2'd1:    send_word = address_word;
            default: send_word = read_value;
          endcase
        end else begin
          send_word = (send_index == '0) ? {TYPE_ERROR, 8'd1, 16'd0} : {29'd0, error_code};
        end
      end
      SOURCE_TELEMETRY: begin
        unique case (send_index)
          4'd0:    send_word = {TYPE_TELEMETRY, 8'(TELEMETRY_LENGTH), 16'd0};
          4'd1:    send_word = epoch_number;
          4'd2:    send_word = {10'd0, early_sum};
          4'd3:    send_word = {10'd0, late_sum};
          4'd4:    send_word = {10'd0, floor_sum};
          4'd5:    send_word = {{16{discriminator[15]}}, discriminator};
          4'd6:    send_word = {8'd0, epoch_rate};
          4'd7:    send_word = epoch_phase;
          default: send_word = epoch_time;
        endcase
      end
      default: begin
        send_word = (send_index == '0) ? {TYPE_SEARCH_RESULT, 8'(RESULT_LENGTH), 16'd0} :
                                         result_words[send_index[1:0] - 2'd1];
      end
    endcase
  end

  assign tx_write = send_active;
  assign tx_data  = {send_index == '0, send_word};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_active    <= 1'b0;
      send_source    <= SOURCE_RESPONSE;
      send_index     <= '0;
      send_last      <= '0;
      telemetry_lost <= '0;
    end else begin
      if (send_active) begin
        send_index <= send_index + 4'd1;
        if (send_index == send_last) begin
          send_active <= 1'b0;
        end
      end else if (response_start) begin
        send_active <= 1'b1;
        send_source <= SOURCE_RESPONSE;
        send_index  <= '0;
        send_last   <= 4'(response_length);
      end else if (telemetry_start) begin
        send_active <= 1'b1;
        send_source <= SOURCE_TELEMETRY;
        send_index  <= '0;
        send_last   <= 4'(TELEMETRY_LENGTH);
      end else if (result_start) begin
        send_active <= 1'b1;
        send_source <= SOURCE_RESULT;
        send_index  <= '0;
        send_last   <= 4'(RESULT_LENGTH);
      end
      if (telemetry_drop | result_drop) begin
        telemetry_lost <= telemetry_lost + 32'd1;
      end
    end
  end

endmodule
