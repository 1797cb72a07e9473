// Unsigned test of a signal word against a waiter's value under its condition code.
module lane_condition
  import swe_pkg::*;
(
  input  logic [63:0] word,
  input  logic [63:0] value,
  input  logic [2:0]  condition,
  output logic        met
);

  logic equal;
  logic below;                      // word < value

  assign equal = (word == value);
  assign below = (word < value);

  always_comb begin
    case (condition)
      COND_EQ: met = equal;
      COND_NE: met = ~equal;
      COND_GT: met = ~below & ~equal;
      COND_GE: met = ~below;
      COND_LT: met = below;
      COND_LE: met = below | equal;
      default: met = 1'b0;
    endcase
  end

endmodule
