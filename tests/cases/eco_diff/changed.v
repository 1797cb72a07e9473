module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _51_;
  wire _52_;
  wire _12_;
  wire _53_;
  INVx1_ASAP7_75t_L _61_ (
    .A(b),
    .Y(_51_)
  );
  AND2x2_ASAP7_75t_L _62_ (
    .A(a),
    .B(_51_),
    .Y(_52_)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(_52_),
    .QN(_12_)
  );
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (
    .CLK(clk),
    .D(_12_),
    .QN(_53_)
  );
  INVx1_ASAP7_75t_L _22_ (
    .A(_12_),
    .Y(y)
  );
endmodule
