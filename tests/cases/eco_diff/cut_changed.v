module top(clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire \u_unit.pass_base ;
  wire \u_unit.pass ;
  wire _72_;
  wire _73_;
  wire _74_;
  AND2x2_ASAP7_75t_L _61_ (
    .A(a),
    .B(b),
    .Y(\u_unit.pass_base )
  );
  AND2x2_ASAP7_75t_L _62_ (
    .A(\u_unit.pass_base ),
    .B(_74_),
    .Y(\u_unit.pass )
  );
  AND2x2_ASAP7_75t_L _63_ (
    .A(\u_unit.pass ),
    .B(c),
    .Y(_72_)
  );
  AND2x2_ASAP7_75t_L _64_ (
    .A(\u_unit.pass ),
    .B(d),
    .Y(_73_)
  );
  DFFHQNx1_ASAP7_75t_L \first$_DFF_P_  (
    .CLK(clk),
    .D(_72_),
    .QN(y)
  );
  DFFHQNx1_ASAP7_75t_L \second$_DFF_P_  (
    .CLK(clk),
    .D(_73_),
    .QN(z)
  );
  DFFHQNx1_ASAP7_75t_L \hold$_DFF_P_  (
    .CLK(clk),
    .D(c),
    .QN(_74_)
  );
endmodule
