// Two-entry skid buffer of one north request port. Its ready register takes the request crossbar's take rule.
module tl1_port_in #(
  parameter bit HAS_CFG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early, // one cycle ahead of rst_n
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [25:0] in_addr,
  input  logic [1:0]  in_quad,
  input  logic [5:0]  in_tag,
  input  logic        in_cfg,
  output logic        in_ready,

  output logic [3:0]  head_bank,   // one-hot bank of a read at the head, 0 if none
  output logic        head_cfg,    // configuration packet at the head
  output logic [25:0] head_addr,
  output logic [1:0]  head_quad,
  output logic [5:0]  head_tag,
  input  logic        pop,

  output logic        head_read,   // a read is at the head
  output logic        head_any,    // a read or a configuration packet is at the head
  output logic        second_valid,
  output logic        push_now,    // a request is taken at this edge
  output logic [3:0]  free_bank,   // one-hot bank of the read that enters a free head at this edge, 0 if none
  input  logic        take_ok      // the crossbar's rule: the port may take a request in the next cycle
);

  localparam int unsigned WIDTH = 34;

  logic             ready_q;
  logic             second_valid_q;
  logic [3:0]       head_bank_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] second_q;
  logic             head_cfg_q;
  logic             second_cfg_q;

  logic             head_valid;
  logic             push;
  logic             head_free;
  logic             head_load;
  logic             second_valid_next;
  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] head_d;
  logic             in_is_cfg;
  logic             head_cfg_d;
  logic [1:0]       head_bank_num_d;
  logic [3:0]       head_bank_d;

  // HANDSHAKE
  assign in_word   = {in_tag, in_quad, in_addr};
  assign in_is_cfg = HAS_CFG & in_cfg;
  assign push      = in_valid & ready_q;
  assign in_ready  = ready_q;

  assign head_valid = (|head_bank_q) | head_cfg_q;
  assign head_free  = ~head_valid | pop;

  // A freed head takes the second entry if there is one, else the incoming request.
  assign head_load         = head_free & (second_valid_q | push);
  assign second_valid_next = ~head_free & (second_valid_q | push);

  // HEAD SOURCE
  always_comb begin
    if (second_valid_q) begin
      head_d     = second_q;
      head_cfg_d = second_cfg_q;
    end else begin
      head_d     = in_word;
      head_cfg_d = in_is_cfg;
    end
  end

  assign head_bank_num_d = head_d[1:0];

  always_comb begin
    head_bank_d = 4'b0000;
    if (head_load && !head_cfg_d) begin
      head_bank_d[head_bank_num_d] = 1'b1;
    end
  end

  // CONTROL
  // Ready takes the earlier reset, so that it is low in every cycle in which rst_n is active and no request is taken
  // into a buffer that is being reset. Out of reset it follows the crossbar's take rule, which is formed from this
  // cycle's state and pins without the late pop.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= take_ok;
    end
  end

  // TAKE RULE INPUTS
  // The read that enters the head if the head is free at this edge: the second entry, else the request taken now.
  logic [1:0] free_bank_num;

  assign free_bank_num = second_valid_q ? second_q[1:0] : in_addr[1:0];

  always_comb begin
    free_bank = 4'b0000;
    if (second_valid_q ? !second_cfg_q : (push && !in_is_cfg)) begin
      free_bank[free_bank_num] = 1'b1;
    end
  end

  assign head_read    = |head_bank_q;
  assign head_any     = head_valid;
  assign second_valid = second_valid_q;
  assign push_now     = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
      head_bank_q    <= 4'b0000;
    end else begin
      second_valid_q <= second_valid_next;
      if (head_free) begin
        head_bank_q <= head_bank_d;
      end
    end
  end

  // CONFIGURATION FLAG
  if (HAS_CFG) begin : g_cfg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_cfg_q   <= 1'b0;
        second_cfg_q <= 1'b0;
      end else begin
        if (head_free) begin
          head_cfg_q <= head_load & head_cfg_d;
        end
        if (push) begin
          second_cfg_q <= in_is_cfg;
        end
      end
    end
  end else begin : g_no_cfg
    assign head_cfg_q   = 1'b0;
    assign second_cfg_q = 1'b0;
  end

  // ENTRIES
  // The head register has a plain enable because the pop decision arrives too late for a clock gate. The second
  // entry is written on every push, also when the request goes straight to the head, so its gate sees no pop.
  logic second_gclk;

  tl1_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (second_gclk)
  );

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= head_d;
    end
  end

  always_ff @(posedge second_gclk) begin
    second_q <= in_word;
  end

  // OUTPUTS
  assign head_bank = head_bank_q;
  assign head_cfg  = head_cfg_q;
  assign head_addr = head_q[25:0];
  assign head_quad = head_q[27:26];
  assign head_tag  = head_q[33:28];

  // CHECKS
  push_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !second_valid_q);

  pop_has_head: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule
