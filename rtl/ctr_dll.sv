module ctr_dll #(
  parameter int LAG_COUNT = 24
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             start,
  output logic             busy,
  output logic             ready,
  input  logic             loop,
  input  logic [3:0]       quadrant_mask,
  input  logic [3:0]       spacing,
  input  logic [7:0]       gain,
  input  logic [15:0]      poisson_weight,

  output logic             bus_request,
  output logic [3:0]       bus_mask,
  output logic [9:0]       bus_addr,
  input  logic             bus_done,
  input  logic [3:0][31:0] bus_response,

  output logic [21:0]      early_sum,
  output logic [21:0]      late_sum,
  output logic [21:0]      floor_sum,
  output logic [15:0]      discriminator,
  output logic [31:0]      phase_step,
  output logic [15:0]      rate_step
);

  localparam int PROMPT         = LAG_COUNT / 2;
  localparam int COUNTER_WIDTH  = 20;
  localparam int SUM_WIDTH      = COUNTER_WIDTH + 2;
  localparam int DIVIDEND_WIDTH = SUM_WIDTH + 12;
  localparam int DIVISOR_WIDTH  = SUM_WIDTH + 2;
  localparam int STEP_WIDTH     = $clog2(DIVIDEND_WIDTH + 1);
  localparam logic [9:0] LAG_BASE = 10'h220;

  typedef enum logic [2:0] {
    DLL_IDLE,
    DLL_READ,
    DLL_SUM,
    DLL_PREPARE,
    DLL_DENOMINATOR,
    DLL_DIVIDE,
    DLL_FINISH,
    DLL_SHIFT
  } dll_state_t;

  dll_state_t                 state;
  logic [1:0]                 read_index;
  logic [3:0]                 used_mask;
  logic [3:0]                 spacing_valid;
  logic [4:0]                 lag_index;
  logic [SUM_WIDTH-1:0]       snapshot_sum;
  logic [SUM_WIDTH-1:0]       first_sum;
  logic [SUM_WIDTH-1:0]       last_sum;
  logic [SUM_WIDTH-1:0]       edge_half;
  logic signed [SUM_WIDTH:0]  numerator;
  logic signed [SUM_WIDTH+3:0] denominator;
  logic [SUM_WIDTH:0]         outer_sum;
  logic [DIVIDEND_WIDTH-1:0]  quotient;
  logic [DIVISOR_WIDTH-1:0]   divisor;
  logic [DIVISOR_WIDTH-1:0]   remainder;
  logic [DIVISOR_WIDTH:0]     remainder_shifted;
  logic [DIVISOR_WIDTH+1:0]   remainder_trial;
  logic [STEP_WIDTH-1:0]      step;
  logic                       negative;
  logic signed [15:0]         clamped;
  logic [3:0]                 phase_shift;
  logic [3:0]                 rate_shift;

  // spacing outside 1 to L/2 - 1 acts as 1
  assign spacing_valid = ((spacing == '0) || (32'(spacing) >= PROMPT)) ? 4'd1 : spacing;

  always_comb begin
    unique case (read_index)
      2'd0:    lag_index = 5'd0;
      2'd1:    lag_index = 5'(LAG_COUNT - 1);
      2'd2:    lag_index = 5'(PROMPT) - 5'(spacing_valid);
      default: lag_index = 5'(PROMPT) + 5'(spacing_valid);
    endcase
  end

  assign bus_mask = used_mask;
  assign bus_addr = LAG_BASE + 10'(lag_index);

  always_comb begin
    snapshot_sum = '0;
    for (int q = 0; q < 4; q++) begin
      if (used_mask[q]) begin
        snapshot_sum = snapshot_sum + SUM_WIDTH'(bus_response[q][COUNTER_WIDTH-1:0]);
      end
    end
  end

  assign edge_half = SUM_WIDTH'(({1'b0, first_sum} + {1'b0, last_sum}) >> 1);

  // restoring division of |num| * 4096 by den
  assign remainder_shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign remainder_trial   = {1'b0, remainder_shifted} - {2'b00, divisor};

  always_comb begin
    if (negative) begin
      clamped = (quotient >= DIVIDEND_WIDTH'(32768)) ? -16'sd32768 : -$signed(quotient[15:0]);
    end else begin
      clamped = (quotient >= DIVIDEND_WIDTH'(32767)) ? 16'sd32767 : $signed(quotient[15:0]);
    end
  end

  assign busy = state != DLL_IDLE;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= DLL_IDLE;
      read_index    <= '0;
      used_mask     <= '0;
      outer_sum     <= '0;
      first_sum     <= '0;
      last_sum      <= '0;
      early_sum     <= '0;
      late_sum      <= '0;
      floor_sum     <= '0;
      numerator     <= '0;
      denominator   <= '0;
      quotient      <= '0;
      divisor       <= '0;
      remainder     <= '0;
      step          <= '0;
      negative      <= 1'b0;
      discriminator <= '0;
      phase_step    <= '0;
      rate_step     <= '0;
      bus_request   <= 1'b0;
      ready         <= 1'b0;
      phase_shift   <= '0;
      rate_shift    <= '0;
    end else begin
      ready <= 1'b0;
      unique case (state)
        DLL_IDLE: begin
          if (start) begin
            used_mask  <= quadrant_mask;
            read_index  <= '0;
            state       <= DLL_READ;
            bus_request <= quadrant_mask != '0;
          end
        end
        DLL_READ: begin
          if (bus_done || !bus_request) begin
            bus_request <= 1'b0;
            state       <= DLL_SUM;
          end
        end
        DLL_SUM: begin
          unique case (read_index)
            2'd0:    first_sum <= snapshot_sum;
            2'd1:    last_sum  <= snapshot_sum;
            2'd2:    early_sum <= snapshot_sum;
            default: late_sum  <= snapshot_sum;
          endcase
          read_index <= read_index + 2'd1;
          if (read_index == 2'd3) begin
            state <= DLL_PREPARE;
          end else begin
            state       <= DLL_READ;
            bus_request <= used_mask != '0;
          end
        end
        DLL_PREPARE: begin
          floor_sum <= edge_half;
          numerator <= $signed({1'b0, late_sum}) - $signed({1'b0, early_sum});
          outer_sum <= {1'b0, early_sum} + {1'b0, late_sum};
          state     <= DLL_DENOMINATOR;
        end
        DLL_DENOMINATOR: begin
          denominator <= $signed((SUM_WIDTH + 4)'(outer_sum)) - $signed((SUM_WIDTH + 4)'({floor_sum, 1'b0})) +
                         $signed((SUM_WIDTH + 4)'(poisson_weight));
          state       <= DLL_DIVIDE;
          step        <= '0;
        end
        DLL_DIVIDE: begin
          if (step == '0) begin
            negative  <= numerator < 0;
            quotient  <= {((numerator < 0) ? SUM_WIDTH'(-numerator) : SUM_WIDTH'(numerator)), 12'd0};
            divisor   <= (denominator < 1) ? DIVISOR_WIDTH'(1) : DIVISOR_WIDTH'(denominator);
            remainder <= '0;
            step      <= STEP_WIDTH'(1);
          end else begin
            if (remainder_trial[DIVISOR_WIDTH+1]) begin
              remainder <= remainder_shifted[DIVISOR_WIDTH-1:0];
              quotient  <= {quotient[DIVIDEND_WIDTH-2:0], 1'b0};
            end else begin
              remainder <= remainder_trial[DIVISOR_WIDTH-1:0];
              quotient  <= {quotient[DIVIDEND_WIDTH-2:0], 1'b1};
            end
            step <= step + STEP_WIDTH'(1);
            if (step == STEP_WIDTH'(DIVIDEND_WIDTH)) begin
              state <= DLL_FINISH;
            end
          end
        end
        DLL_FINISH: begin
          discriminator <= clamped;
          phase_step    <= loop ? {{16{clamped[15]}}, clamped} : '0;
          rate_step     <= loop ? clamped : '0;
          phase_shift   <= gain[3:0];
          rate_shift    <= gain[7:4];
          state         <= DLL_SHIFT;
        end
        DLL_SHIFT: begin
          // gains are applied one bit a cycle, as a whole epoch is available
          if (phase_shift != '0) begin
            phase_step  <= phase_step << 1;
            phase_shift <= phase_shift - 4'd1;
          end
          if (rate_shift != '0) begin
            rate_step  <= {rate_step[15], rate_step[15:1]};
            rate_shift <= rate_shift - 4'd1;
          end
          if ((phase_shift <= 4'd1) && (rate_shift <= 4'd1)) begin
            ready <= 1'b1;
            state <= DLL_IDLE;
          end
        end
        default: begin
          state <= DLL_IDLE;
        end
      endcase
    end
  end

endmodule
