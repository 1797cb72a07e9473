module top(clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire _41_;
  wire _42_;
  wire _43_;
  AND2x2_ASAP7_75t_L _31_ (
    .A(a),
    .B(b),
    .Y(_41_)
  );
  AND2x2_ASAP7_75t_L _32_ (
    .A(_41_),
    .B(c),
    .Y(_42_)
  );
  AND2x2_ASAP7_75t_L _33_ (
    .A(_41_),
    .B(d),
    .Y(_43_)
  );
  DFFHQNx1_ASAP7_75t_L \first$_DFF_P_  (
    .CLK(clk),
    .D(_42_),
    .QN(y)
  );
  DFFHQNx1_ASAP7_75t_L \second$_DFF_P_  (
    .CLK(clk),
    .D(_43_),
    .QN(z)
  );
endmodule
