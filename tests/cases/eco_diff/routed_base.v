module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire net1;
  wire net2;
  wire _11_;
  wire _12_;
  AND2x2_ASAP7_75t_L _21_ (
    .A(a),
    .B(b),
    .Y(net1)
  );
  INVx1_ASAP7_75t_L rebuffer1 (
    .A(net1),
    .Y(_11_)
  );
  INVx1_ASAP7_75t_L rebuffer2 (
    .A(_11_),
    .Y(net2)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(net2),
    .QN(_12_)
  );
  INVx1_ASAP7_75t_L _22_ (
    .A(_12_),
    .Y(y)
  );
endmodule
