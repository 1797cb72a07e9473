module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _31_;
  wire _32_;
  wire _33_;
  wire _12_;
  INVx1_ASAP7_75t_L _41_ (
    .A(a),
    .Y(_31_)
  );
  INVx1_ASAP7_75t_L _42_ (
    .A(_31_),
    .Y(_32_)
  );
  AND2x2_ASAP7_75t_L _43_ (
    .A(b),
    .B(_32_),
    .Y(_33_)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(_33_),
    .QN(_12_)
  );
  INVx1_ASAP7_75t_L _22_ (
    .A(_12_),
    .Y(y)
  );
endmodule
