// Detector arithmetic for the testbench, kept apart from the Python model.
package nnd_tb_model;

  localparam int POSITIONS = 4608;

  typedef logic [1023:0] weight_set_t;

  // PASS DATA
  // The caller fills the inputs, calls detect and reads model_llr.
  byte model_a [POSITIONS];
  byte model_b [POSITIONS];
  byte model_e [POSITIONS];
  byte model_llr [POSITIONS];
  byte model_plain [POSITIONS];   // sat6(y - E) before the pass limit
  bit  model_bounded [POSITIONS]; // y - E lay beyond the pass's bound
  bit  model_clipped;             // some LLR of the pass bounded
  int  model_hidden_value [5][POSITIONS];

  function automatic int field_signed(weight_set_t set, int low, int width);
    int value = 0;
    for (int i = 0; i < width; i++)
      value[i] = set[low + i];
    if (value[width - 1])
      value = value - (1 << width);
    return value;
  endfunction

  function automatic int field_unsigned(weight_set_t set, int low, int width);
    int value = 0;
    for (int i = 0; i < width; i++)
      value[i] = set[low + i];
    return value;
  endfunction

  function automatic int saturate(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  // COMMAND LIMIT of the pass: 0 leaves the value as it is.
  function automatic int bound(int value, int limit);
    if (limit == 0)
      return value;
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // Judged on y - E before the cut, so a value at a bound is not bounded.
  function automatic bit beyond(int value, int limit);
    if (limit == 0)
      return value > 31 || value < -32;
    return value > limit || value < -limit;
  endfunction

  // Division by 2^shift, nearest, halves away from zero, then saturation.
  function automatic int round_shift(int value, int shift);
    int magnitude = (value < 0) ? -value : value;
    int quotient = magnitude >>> shift;
    int remainder = magnitude - (quotient << shift);
    if (shift > 0 && remainder * 2 >= (1 << shift))
      quotient++;
    return saturate((value < 0) ? -quotient : quotient);
  endfunction

  function automatic int sample(int channel, int position);
    if (position < 0 || position >= POSITIONS)
      return 0;
    case (channel)
      0: return int'(model_a[position]);
      1: return int'(model_b[position]);
      default: return int'(model_e[position]);
    endcase
  endfunction

  function automatic void detect(weight_set_t set, int hidden, bit first, int limit = 0);
    int w1 [5][3][7];
    int w2 [5][3];
    int b1 [5];
    int b2 = field_signed(set, 780, 12);
    int s1 = field_unsigned(set, 792, 4);
    int s2 = field_unsigned(set, 796, 4);

    // FIELDS
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 7; t++)
          w1[k][c][t] = field_signed(set, 6 * ((3 * k + c) * 7 + t), 6);
      for (int t = 0; t < 3; t++)
        w2[k][t] = field_signed(set, 630 + 6 * (3 * k + t), 6);
      b1[k] = field_signed(set, 720 + 12 * k, 12);
    end

    if (first)
      for (int n = 0; n < POSITIONS; n++)
        model_e[n] = 0;

    // LAYER ONE
    for (int k = 0; k < hidden; k++)
      for (int n = 0; n < POSITIONS; n++) begin
        int total = b1[k];
        int rounded;
        for (int c = 0; c < 3; c++)
          for (int t = 0; t < 7; t++)
            total += w1[k][c][t] * sample(c, n + t - 3);
        rounded = round_shift(total, s1);
        model_hidden_value[k][n] = (rounded < 0) ? 0 : rounded;
      end

    // LAYER TWO AND OUTPUT
    model_clipped = 0;
    for (int n = 0; n < POSITIONS; n++) begin
      int total = b2;
      int difference;
      for (int k = 0; k < hidden; k++)
        for (int t = 0; t < 3; t++)
          if (n + t - 1 >= 0 && n + t - 1 < POSITIONS)
            total += w2[k][t] * model_hidden_value[k][n + t - 1];
      difference = round_shift(total, s2) - int'(model_e[n]);
      model_plain[n] = byte'(saturate(difference));
      model_llr[n] = byte'(bound(int'(model_plain[n]), limit));
      model_bounded[n] = beyond(difference, limit);
      if (model_bounded[n])
        model_clipped = 1;
    end
  endfunction

endpackage
