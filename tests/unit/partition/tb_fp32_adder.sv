module tb_fp32_adder;

  import partition_test_pkg::*;

  localparam int STAGES = 3;

  // hand-checked sums
  localparam int DIRECTED_COUNT = 16;
  localparam logic [DIRECTED_COUNT-1:0][95:0] DIRECTED = {
    {32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
    {32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
    {32'h3F80_0000, 32'hB380_0000, 32'h3F7F_FFFF},
    {32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},
    {32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    {32'h0000_0000, 32'h8000_0000, 32'h0000_0000},
    {32'h0000_0001, 32'h0000_0001, 32'h0000_0002},
    {32'h007F_FFFF, 32'h0000_0001, 32'h0080_0000},
    {32'h0080_0000, 32'h8000_0001, 32'h007F_FFFF},
    {32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},
    {32'h7F7F_FFFF, 32'h7280_0000, 32'h7F7F_FFFF},
    {32'h7F7F_FFFF, 32'h7300_0000, 32'h7F80_0000},
    {32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
    {32'hFF80_0000, 32'h3F80_0000, 32'hFF80_0000},
    {32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000},
    {32'h4B80_0000, 32'hBF80_0000, 32'h4B7F_FFFF}
  };

  logic clk;
  logic [31:0] augend;
  logic [31:0] addend;
  logic [31:0] sum;

  fp32_adder dut (
    .clk    (clk),
    .augend (augend),
    .addend (addend),
    .sum    (sum)
  );

  logic [15:0] rounded;

  bf16_round u_round (
    .value   (sum),
    .rounded (rounded)
  );

  // BF16 operands, as at the first level of a lane
  logic [31:0] narrow_sum;

  fp32_adder #(
    .FRACTION_BITS (7)
  ) narrow_dut (
    .clk    (clk),
    .augend (augend[31:16]),
    .addend (addend[31:16]),
    .sum    (narrow_sum)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // sums from the project's vector file: kind, augend, addend, sum, sum in BF16
  localparam int VECTOR_LIMIT = 8192;
  logic [115:0] vectors [VECTOR_LIMIT];
  int vector_count;
  string vector_file;

  logic [31:0] expected [$];
  logic [15:0] rounded_expected [$];
  logic [31:0] narrow_expected [$];
  logic [31:0] applied_augend [$];
  logic [31:0] applied_addend [$];

  int count;
  int seed;
  int errors;
  int checked;

  initial begin
    if (!$value$plusargs("count=%d", count)) begin
      count = 200000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    errors = 0;
    checked = 0;

    // a missing or empty vector file fails the test, and entries past its end keep all ones
    vector_count = 0;
    if ($value$plusargs("vectors=%s", vector_file)) begin
      for (int index = 0; index < VECTOR_LIMIT; index++) begin
        vectors[index] = '1;
      end
      $readmemh(vector_file, vectors);
      while (vector_count < VECTOR_LIMIT && vectors[vector_count] !== '1) begin
        vector_count++;
      end
    end
    if (vector_count == 0) begin
      errors++;
      $display("no vectors read");
    end

    for (int step = 0; step < DIRECTED_COUNT + vector_count + count + STAGES; step++) begin
      @(negedge clk);

      // compare
      if (step >= STAGES) begin
        if (sum !== expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: %h + %h gave %h, expected %h", applied_augend[0], applied_addend[0], sum, expected[0]);
          end
        end
        if (rounded !== rounded_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: %h rounded to %h, expected %h", sum, rounded, rounded_expected[0]);
          end
        end
        if (narrow_sum !== narrow_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: BF16 %h + %h gave %h, expected %h", applied_augend[0][31:16], applied_addend[0][31:16], narrow_sum, narrow_expected[0]);
          end
        end
        checked++;
        void'(expected.pop_front());
        void'(rounded_expected.pop_front());
        void'(narrow_expected.pop_front());
        void'(applied_augend.pop_front());
        void'(applied_addend.pop_front());
      end

      // drive
      if (step < DIRECTED_COUNT) begin
        augend = DIRECTED[DIRECTED_COUNT - 1 - step][95:64];
        addend = DIRECTED[DIRECTED_COUNT - 1 - step][63:32];
        if (fp32_add_model(augend, addend) !== DIRECTED[DIRECTED_COUNT - 1 - step][31:0]) begin
          errors++;
          $display("model disagrees with directed case %0d", step);
        end
        expected.push_back(DIRECTED[DIRECTED_COUNT - 1 - step][31:0]);
        rounded_expected.push_back(bf16_model(DIRECTED[DIRECTED_COUNT - 1 - step][31:0]));
      end else if (step < DIRECTED_COUNT + vector_count) begin
        augend = vectors[step - DIRECTED_COUNT][111:80];
        addend = vectors[step - DIRECTED_COUNT][79:48];
        if (fp32_add_model(augend, addend) !== vectors[step - DIRECTED_COUNT][47:16] || bf16_model(vectors[step - DIRECTED_COUNT][47:16]) !== vectors[step - DIRECTED_COUNT][15:0]) begin
          errors++;
          $display("model disagrees with vector %0d", step - DIRECTED_COUNT);
        end
        expected.push_back(vectors[step - DIRECTED_COUNT][47:16]);
        rounded_expected.push_back(vectors[step - DIRECTED_COUNT][15:0]);
      end else begin
        augend = random_fp32(random_word());
        addend = random_word() < 32'h1000_0000 ? random_word() : random_fp32(augend);
        if (random_word() < 32'h8000_0000) begin
          {augend, addend} = {addend, augend};
        end
        expected.push_back(fp32_add_model(augend, addend));
        rounded_expected.push_back(bf16_model(fp32_add_model(augend, addend)));
      end
      narrow_expected.push_back(fp32_add_model({augend[31:16], 16'd0}, {addend[31:16], 16'd0}));
      applied_augend.push_back(augend);
      applied_addend.push_back(addend);
    end

    if (errors == 0) begin
      $display("fp32_adder: PASS, %0d sums", checked);
    end else begin
      $error("fp32_adder: FAIL, %0d errors in %0d sums", errors, checked);
    end
    $finish;
  end

endmodule
