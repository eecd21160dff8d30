// Configuration registers and the drain for victim enable and invalidate-all.
module tl1_cfg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_cfg,        // port 0 head is a configuration packet
  input  logic [2:0]  head_sel,        // register select, request address bits 10:8
  input  logic [5:0]  head_value,      // request address bits 5:0
  output logic        pop,

  input  logic [3:0]  bank_idle,
  input  logic        l2_quiet,
  input  logic        rob_quiet,
  output logic        drain_stall,

  output logic        victim_en,
  output logic [3:0]  threshold,
  output logic [5:0]  sensor_trim,
  output logic [5:0]  alarm_level,
  output logic        invalidate
);

  localparam logic [2:0] SEL_VICTIM_EN  = 3'd0;
  localparam logic [2:0] SEL_THRESHOLD  = 3'd1;
  localparam logic [2:0] SEL_TRIM       = 3'd2;
  localparam logic [2:0] SEL_LEVEL      = 3'd3;
  localparam logic [2:0] SEL_INVALIDATE = 3'd4;

  typedef enum logic [1:0] {
    RUN,
    STOP,     // dispatch stopped, bank idle flags not yet current
    WAIT,     // waiting for the block to drain
    RESUME    // applied, dispatch held one more cycle
  } state_t;

  state_t     state_q;
  logic       needs_drain;
  logic       drained;
  logic       apply;

  logic       victim_en_q;
  logic [3:0] threshold_q;
  logic [5:0] trim_q;
  logic [5:0] level_q;
  logic       invalidate_q;

  // PACKET DECODE
  assign needs_drain = (head_sel == SEL_VICTIM_EN) | (head_sel == SEL_INVALIDATE);
  assign drained     = (&bank_idle) & l2_quiet & rob_quiet;

  always_comb begin
    apply = 1'b0;
    if (head_cfg) begin
      if (state_q == RUN) begin
        apply = ~needs_drain;
      end else if (state_q == WAIT) begin
        apply = drained;
      end
    end
  end

  assign pop = apply;

  // DRAIN SEQUENCE
  // The bank idle flags are registered, so a request dispatched in the last cycle before STOP is only seen from WAIT
  // on. RESUME keeps dispatch stopped for one more cycle so that the first new request reaches a bank after the bank
  // has taken the new setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RUN;
    end else begin
      case (state_q)
        RUN: begin
          if (head_cfg && needs_drain) begin
            state_q <= STOP;
          end
        end
        STOP: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (drained) begin
            state_q <= RESUME;
          end
        end
        default: begin
          state_q <= RUN;
        end
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_en_q  <= 1'b1;
      threshold_q  <= 4'd8;
      trim_q       <= 6'd32;
      level_q      <= 6'd63;
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= apply & (head_sel == SEL_INVALIDATE);
      if (apply) begin
        case (head_sel)
          SEL_VICTIM_EN: victim_en_q <= head_value[0];
          SEL_THRESHOLD: threshold_q <= head_value[3:0];
          SEL_TRIM:      trim_q      <= head_value;
          SEL_LEVEL:     level_q     <= head_value;
          default:       ;
        endcase
      end
    end
  end

  // OUTPUTS
  assign drain_stall = state_q != RUN;
  assign victim_en   = victim_en_q;
  assign threshold   = threshold_q;
  assign sensor_trim = trim_q;
  assign alarm_level = level_q;
  assign invalidate  = invalidate_q;

  // CHECKS
  invalidate_drained: assert property (@(posedge clk) disable iff (!rst_n)
    invalidate |-> state_q == RESUME && drained);

  drain_head_held: assert property (@(posedge clk) disable iff (!rst_n)
    state_q == STOP || state_q == WAIT |-> head_cfg && needs_drain);

endmodule
