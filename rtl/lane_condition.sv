// Unsigned test of a signal word against a waiter's value under its condition code.
module lane_condition
  import swe_pkg::*;
(
  input  logic [63:0] word,
  input  logic [63:0] value,
  input  logic [2:0]  condition,
  output logic        met
);

  logic [63:0] bit_above;
  logic [63:0] bit_equal;
  logic [15:0] nibble_above;
  logic [15:0] nibble_equal;
  logic [3:0]  quarter_above;
  logic [3:0]  quarter_equal;
  logic        above;             // word > value
  logic        equal;

  // Four digits, most significant first, give {above, equal}.
  function automatic logic [1:0] merge(input logic [3:0] digit_above, input logic [3:0] digit_equal);
    logic merged_above;
    merged_above = digit_above[3]
                 | (digit_equal[3] & digit_above[2])
                 | (digit_equal[3] & digit_equal[2] & digit_above[1])
                 | (digit_equal[3] & digit_equal[2] & digit_equal[1] & digit_above[0]);
    return {merged_above, &digit_equal};
  endfunction

  // BIT LEVEL
  assign bit_above = word & ~value;
  assign bit_equal = ~(word ^ value);

  // GROUP LEVELS
  // The compare is a tree of 4-bit groups, three levels deep, because
  // synthesis built word < value as a carry chain that was too slow behind
  // the bucket read.
  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_nibble
    assign {nibble_above[nibble], nibble_equal[nibble]} = merge(bit_above[4*nibble +: 4],
                                                                bit_equal[4*nibble +: 4]);
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign {quarter_above[quarter], quarter_equal[quarter]} = merge(nibble_above[4*quarter +: 4],
                                                                    nibble_equal[4*quarter +: 4]);
  end

  assign {above, equal} = merge(quarter_above, quarter_equal);

  // CONDITION
  always_comb begin
    case (condition)
      COND_EQ: met = equal;
      COND_NE: met = ~equal;
      COND_GT: met = above;
      COND_GE: met = above | equal;
      COND_LT: met = ~above & ~equal;
      COND_LE: met = ~above;
      default: met = 1'b0;
    endcase
  end

endmodule
