module ctr_cfg_bus #(
  parameter int REQUESTERS = 3
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  input  logic [REQUESTERS-1:0]            request,
  input  logic [REQUESTERS-1:0][3:0]       request_mask,
  input  logic [REQUESTERS-1:0]            request_write,
  input  logic [REQUESTERS-1:0][9:0]       request_addr,
  input  logic [REQUESTERS-1:0][31:0]      request_wdata,
  output logic [REQUESTERS-1:0]            done,
  output logic [3:0][31:0]                 response,
  output logic                             refused,

  output logic [3:0]                       cfg_valid,
  output logic                             cfg_write,
  output logic [9:0]                       cfg_addr,
  output logic [31:0]                      cfg_wdata,
  input  logic [3:0]                       rd_valid,
  input  logic [3:0][31:0]                 rd_data
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  bus_state_t            state;
  logic [REQUESTERS-1:0] owner;
  logic [REQUESTERS-1:0] grant;
  logic [3:0]            grant_mask;
  logic                  grant_write;
  logic [9:0]            grant_addr;
  logic [31:0]           grant_wdata;
  logic [3:0]            pending;
  logic [3:0]            refusal;

  // lowest index wins
  always_comb begin
    grant       = '0;
    grant_mask  = '0;
    grant_write = 1'b0;
    grant_addr  = '0;
    grant_wdata = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant       = '0;
        grant[i]    = 1'b1;
        grant_mask  = request_mask[i];
        grant_write = request_write[i];
        grant_addr  = request_addr[i];
        grant_wdata = request_wdata[i];
      end
    end
  end

  assign done    = (state == BUS_DONE) ? owner : '0;
  assign refusal = {rd_data[3][0], rd_data[2][0], rd_data[1][0], rd_data[0][0]};

  // answers, one gated register per quadrant
  for (genvar q = 0; q < 4; q++) begin : g_response
    ctr_gated_register #(
      .WIDTH (32)
    ) u_response (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .enable  ((state == BUS_WAIT) & rd_valid[q] & pending[q]),
      .d       (rd_data[q]),
      .q       (response[q])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state     <= BUS_IDLE;
      owner     <= '0;
      pending   <= '0;
      refused   <= 1'b0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= '0;
      unique case (state)
        BUS_IDLE: begin
          if (request != '0) begin
            state     <= BUS_WAIT;
            owner     <= grant;
            pending   <= grant_mask;
            refused   <= 1'b0;
            cfg_valid <= grant_mask;
            cfg_write <= grant_write;
            cfg_addr  <= grant_addr;
            cfg_wdata <= grant_wdata;
          end
        end
        BUS_WAIT: begin
          if (cfg_write && ((rd_valid & pending & refusal) != '0)) begin
            refused <= 1'b1;
          end
          pending <= pending & ~rd_valid;
          if ((pending & ~rd_valid) == '0) begin
            state <= BUS_DONE;
          end
        end
        BUS_DONE: begin
          state <= BUS_IDLE;
        end
        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
