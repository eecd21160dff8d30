// Bad bank netlist: its one flop alone overfills the core of the bad bank layout.
module tl1_bank(clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(d),
    .QN(q)
  );
endmodule
