// Bad top netlist: a buffer and an inverter stand for the spine.
module tl1_top(a, y);
  input a;
  output y;
  wire b;
  BUFx2_ASAP7_75t_SL u_buf (
    .A(a),
    .Y(b)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(b),
    .Y(y)
  );
endmodule
