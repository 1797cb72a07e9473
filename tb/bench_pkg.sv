`timescale 1ns/1ps

package bench_pkg;

  import swe_pkg::*;

  // SIZES
  localparam int LANE_COUNT       = 4;
  localparam int INDICES          = 2048;
  localparam int BUCKET_WAYS      = 4;
  localparam int OVERFLOW_ENTRIES = 8;
  localparam int INIT_CYCLES      = 256;

  // CYCLE COUNT AND ERRORS
  longint cycle;
  int     error_count;
  int     error_limit;
  string  last_step;                     // the last step that the test waited on

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH ERROR cycle %0d, after \"%s\": %s", cycle, last_step, text);
  endfunction

  // RANDOM NUMBERS
  // The bench draws from its own generators, so a seed repeats a run from any
  // start state. The port models draw from a second generator, because they
  // run at the same edges as the tests and the traffic, and simulators order
  // processes of one edge differently.
  longint unsigned random_state;
  longint unsigned port_state;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    port_state   = 64'h94D0_49BB_1331_11EB ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 64'h1;
    if (port_state == 0)
      port_state = 64'h1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned port_random64();
    port_state ^= port_state >> 12;
    port_state ^= port_state << 25;
    port_state ^= port_state >> 27;
    return port_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit <= 1)
      return 0;
    return int'((random64() >> 16) % 64'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic int unsigned port_random_below(int unsigned limit);
    if (limit <= 1)
      return 0;
    return int'((port_random64() >> 16) % 64'(limit));
  endfunction

  function automatic bit port_chance(int unsigned percent);
    return port_random_below(100) < percent;
  endfunction

  // SERIAL ARITHMETIC
  function automatic bit psn_later(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = a - b;
    return distance != 0 && distance < 24'h80_0000;
  endfunction

  function automatic bit psn_passed(logic [23:0] psn, logic [23:0] acked);
    logic [23:0] distance;
    distance = acked - psn;
    return distance < 24'h80_0000;
  endfunction

  // LANE HASH
  function automatic int lane_of(logic [10:0] index);
    logic [1:0] fold;
    fold = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]};
    return int'(fold);
  endfunction

  function automatic logic [8:0] word_of(logic [10:0] index);
    return index[10:2];
  endfunction

  function automatic logic [10:0] index_in_lane(int lane, logic [8:0] word);
    logic [10:0] index;
    index = {word, 2'b00};
    index[1:0] = 2'(lane) ^ 2'(lane_of(index));
    return index;
  endfunction

  function automatic int bucket_of(logic [10:0] index);
    return int'(index[9:2]);
  endfunction

  // CONDITIONS
  function automatic bit condition_met(logic [2:0] condition, logic [63:0] word, logic [63:0] value);
    case (condition)
      COND_EQ: return word == value;
      COND_NE: return word != value;
      COND_GT: return word > value;
      COND_GE: return word >= value;
      COND_LT: return word < value;
      COND_LE: return word <= value;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit condition_valid(logic [2:0] condition);
    return condition <= COND_LE;
  endfunction

  // FIELD PACKING
  function automatic logic [111:0] pack_descriptor(logic [8:0] connection, logic [23:0] psn,
                                                  logic [10:0] index, logic op, logic [63:0] operand);
    logic [111:0] descriptor;
    descriptor = '0;
    descriptor[DESC_CONN_LSB +: CONN_W]       = connection;
    descriptor[DESC_PSN_LSB +: PSN_W]         = psn;
    descriptor[DESC_INDEX_LSB +: INDEX_W]     = index;
    descriptor[DESC_OP_BIT]                   = op;
    descriptor[DESC_OPERAND_LSB +: VALUE_W]   = operand;
    return descriptor;
  endfunction

  function automatic logic [95:0] pack_wait(logic [10:0] index, logic [2:0] condition,
                                            logic [15:0] tag, logic [63:0] value);
    logic [95:0] request;
    request = '0;
    request[WAIT_INDEX_LSB +: INDEX_W] = index;
    request[WAIT_COND_LSB +: COND_W]   = condition;
    request[WAIT_TAG_LSB +: TAG_W]     = tag;
    request[WAIT_VALUE_LSB +: VALUE_W] = value;
    return request;
  endfunction

endpackage
