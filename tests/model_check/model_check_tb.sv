module model_check_tb;
  import reduce_model_pkg::*;

  localparam int CASE_LIMIT = 8192;
  localparam int REPORT_LIMIT = 20;

  // kind 0 marks the end of the cases
  logic [115:0] addition_cases[CASE_LIMIT];
  logic [155:0] reduction_cases[CASE_LIMIT];

  int passed;
  int failed;

  function automatic void note_failure(input string text);
    if (failed < REPORT_LIMIT) begin
      $display("FAIL %s", text);
    end
    failed++;
  endfunction

  task automatic check_addition(input int index);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected_sum;
    logic [15:0] expected_bf16;
    logic [31:0] sum;
    logic [31:0] swapped;
    logic [15:0] rounded;
    bit sum_ok;

    {a, b, expected_sum, expected_bf16} = addition_cases[index][111:0];
    sum = fp32_add(a, b);
    swapped = fp32_add(b, a);
    rounded = fp32_to_bf16(expected_sum);

    // a nan sum is checked as a nan, its payload is free
    if (fp32_is_nan(expected_sum[30:0])) begin
      sum_ok = fp32_is_nan(sum[30:0]) && fp32_is_nan(swapped[30:0]);
    end else begin
      sum_ok = sum == expected_sum && swapped == expected_sum;
    end

    if (!sum_ok) begin
      note_failure($sformatf("addition %0d kind %0d: %h + %h gave %h (swapped %h), expected %h",
                             index, addition_cases[index][115:112], a, b, sum, swapped, expected_sum));
    end else if (rounded != expected_bf16) begin
      note_failure($sformatf("rounding %0d kind %0d: %h gave %h, expected %h",
                             index, addition_cases[index][115:112], expected_sum, rounded, expected_bf16));
    end else begin
      passed++;
    end
  endtask

  task automatic check_reduction(input int index);
    logic [7:0] mask;
    logic [7:0][15:0] members;
    logic [15:0] expected;
    logic [15:0] element;
    logic [7:0][255:0] flits;
    logic [255:0] flit_result;
    int position;

    {mask, members, expected} = reduction_cases[index][151:0];
    element = reduce_element(members, mask);

    // the same members in one element of a flit, garbage in the others
    position = index % 16;
    for (int m = 0; m < 8; m++) begin
      for (int e = 0; e < 16; e++) begin
        flits[m][16*e +: 16] = 16'(32'h9E37 * (index + 1) * (m + 3) * (e + 5));
      end
      flits[m][16*position +: 16] = members[m];
    end
    flit_result = reduce_flit(flits, mask);

    if (element != expected) begin
      note_failure($sformatf("reduction %0d kind %0d: mask %b members %h gave %h, expected %h",
                             index, reduction_cases[index][155:152], mask, members, element, expected));
    end else if (flit_result[16*position +: 16] != expected) begin
      note_failure($sformatf("reduction %0d kind %0d: element %0d of the flit gave %h, expected %h",
                             index, reduction_cases[index][155:152], position,
                             flit_result[16*position +: 16], expected));
    end else begin
      passed++;
    end
  endtask

  initial begin
    string directory;
    int addition_count;
    int reduction_count;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    for (int i = 0; i < CASE_LIMIT; i++) begin
      addition_cases[i] = '0;
      reduction_cases[i] = '0;
    end
    $readmemh({directory, "/fp32_add_vectors.hex"}, addition_cases);
    $readmemh({directory, "/reduce_vectors.hex"}, reduction_cases);

    passed = 0;
    failed = 0;
    addition_count = 0;
    reduction_count = 0;
    while (addition_count < CASE_LIMIT && addition_cases[addition_count][115:112] != 0) begin
      check_addition(addition_count);
      addition_count++;
    end
    while (reduction_count < CASE_LIMIT && reduction_cases[reduction_count][155:152] != 0) begin
      check_reduction(reduction_count);
      reduction_count++;
    end

    // an empty or unread file is a failure, not a pass
    if (addition_count == 0) begin
      note_failure({"no addition cases in ", directory});
    end
    if (reduction_count == 0) begin
      note_failure({"no reduction cases in ", directory});
    end

    $display("%0d addition and %0d reduction cases", addition_count, reduction_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $stop;
    end
    $finish;
  end
endmodule
