library (cells) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
}
