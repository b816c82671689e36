package partition_test_pkg;

  // every finite binary32 value is an integer multiple of 2^-149
  typedef logic signed [299:0] exact_t;

  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_CANONICAL_NAN = 16'h7FC0;
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    if (random_state == 64'd0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // classes
  function automatic logic fp32_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp32_infinite(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // exact values
  function automatic exact_t fp32_exact(input logic [31:0] value);
    exact_t magnitude;
    int scale;
    magnitude = exact_t'({value[30:23] != 8'd0, value[22:0]});
    scale = value[30:23] == 8'd0 ? 0 : int'(value[30:23]) - 1;
    magnitude = magnitude <<< scale;
    return value[31] ? -magnitude : magnitude;
  endfunction

  // round an exact value to a format with the binary32 exponent range and the given fraction width
  function automatic logic [31:0] round_exact(input exact_t value, input int fraction_bits, input logic zero_sign);
    logic sign;
    exact_t magnitude;
    exact_t kept;
    exact_t remainder;
    exact_t half;
    int top;
    int quantum;
    int exponent;
    if (value == 0) begin
      return {zero_sign, 31'd0};
    end
    sign = value < 0;
    magnitude = sign ? -value : value;
    top = 0;
    for (int position = 0; position < 300; position++) begin
      if (magnitude[position]) begin
        top = position;
      end
    end
    quantum = top - fraction_bits;
    if (quantum < 23 - fraction_bits) begin
      quantum = 23 - fraction_bits;
    end
    kept = magnitude >>> quantum;
    remainder = magnitude - (kept <<< quantum);
    half = quantum == 0 ? exact_t'(0) : exact_t'(1) <<< (quantum - 1);
    if (quantum > 0 && (remainder > half || (remainder == half && kept[0]))) begin
      kept = kept + 1;
    end
    magnitude = kept <<< quantum;
    top = 0;
    for (int position = 0; position < 300; position++) begin
      if (magnitude[position]) begin
        top = position;
      end
    end
    if (top <= 23) begin
      return {sign, magnitude[30:0]};
    end
    exponent = top - 22;
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    magnitude = magnitude >>> (top - 23);
    return {sign, 8'(exponent), magnitude[22:0]};
  endfunction

  // binary32 addition, round to nearest even
  function automatic logic [31:0] fp32_add_model(input logic [31:0] augend, input logic [31:0] addend);
    if (fp32_nan(augend) || fp32_nan(addend)) begin
      return FP32_CANONICAL_NAN;
    end
    if (fp32_infinite(augend) && fp32_infinite(addend) && augend[31] != addend[31]) begin
      return FP32_CANONICAL_NAN;
    end
    if (fp32_infinite(augend)) begin
      return augend;
    end
    if (fp32_infinite(addend)) begin
      return addend;
    end
    return round_exact(fp32_exact(augend) + fp32_exact(addend), 23, augend[31] & addend[31]);
  endfunction

  // binary32 to BF16, round to nearest even
  function automatic logic [15:0] bf16_model(input logic [31:0] value);
    logic [31:0] rounded;
    if (fp32_nan(value)) begin
      return BF16_CANONICAL_NAN;
    end
    if (fp32_infinite(value)) begin
      return value[31:16];
    end
    rounded = round_exact(fp32_exact(value), 7, value[31]);
    return rounded[31:16];
  endfunction

  // one element of a result
  function automatic logic [15:0] reduce_model(input logic [7:0][15:0] members, input logic [7:0] mask);
    logic [7:0][31:0] widened;
    logic [31:0] low;
    logic [31:0] high;
    for (int member = 0; member < 8; member++) begin
      widened[member] = mask[member] ? {members[member], 16'd0} : FP32_NEGATIVE_ZERO;
    end
    low = fp32_add_model(fp32_add_model(widened[0], widened[1]), fp32_add_model(widened[2], widened[3]));
    high = fp32_add_model(fp32_add_model(widened[4], widened[5]), fp32_add_model(widened[6], widened[7]));
    return bf16_model(fp32_add_model(low, high));
  endfunction

  // operands that reach the corners of the adder
  function automatic logic [31:0] random_fp32(input logic [31:0] partner);
    logic [31:0] value;
    int exponent;
    value = random_word();
    case (random_below(10))
      0: begin
      end
      1: value[30:23] = 8'd0;
      2: begin
        case (random_below(4))
          0: value[30:0] = 31'd0;
          1: value[30:0] = 31'h7F80_0000;
          2: value[30:23] = 8'hFF;
          default: value[30:0] = 31'(random_below(4));
        endcase
      end
      3: value[30:23] = partner[30:23] - 8'(random_below(2));
      4: begin
        exponent = int'(partner[30:23]) - random_below(31);
        value[30:23] = exponent < 0 ? 8'd0 : 8'(exponent);
      end
      5: value[30:23] = 8'(250 + random_below(5));
      6: value[30:23] = 8'(1 + random_below(3));
      7: value = {~partner[31], partner[30:0] + 31'(random_below(5)) - 31'd2};
      8: value[22:0] = {partner[22:1], random_word() < 32'h8000_0000};
      default: value[30:23] = 8'(random_below(255));
    endcase
    return value;
  endfunction

endpackage
