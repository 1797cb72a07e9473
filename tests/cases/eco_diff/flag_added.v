module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _11_;
  wire _12_;
  wire _53_;
  AND2x2_ASAP7_75t_L _21_ (
    .A(a),
    .B(b),
    .Y(_11_)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(_11_),
    .QN(_12_)
  );
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (
    .CLK(clk),
    .D(_11_),
    .QN(_53_)
  );
  INVx1_ASAP7_75t_L _22_ (
    .A(_12_),
    .Y(y)
  );
endmodule
