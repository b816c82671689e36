module memory_collar_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // functional ports
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,

  // self-test bus
  input  logic                     bist_select,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [6:0]               bist_address,
  input  logic                     bist_invert,
  input  logic                     bist_checker,
  input  logic                     bist_clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     bist_final,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     fail
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic                    in_range;
  logic [WIDTH-1:0]        pattern;
  logic                    macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [WIDTH-1:0]        macro_write_data;
  logic                    macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_read_address;

  // addresses beyond this macro's depth are skipped
  assign in_range = (32'(bist_address) < DEPTH);

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      pattern[bit_index] = bist_invert ^ (bist_checker & (bit_index[0] ^ bist_address[0]));
    end
  end

  // port select
  assign macro_write_enable  = bist_select ? (bist_write & in_range) : write_enable;
  assign macro_write_address = bist_select ? bist_address[ADDRESS_BITS-1:0] : write_address;
  assign macro_write_data    = bist_select ? pattern : write_data;
  assign macro_read_enable   = bist_select ? (bist_read & in_range) : read_enable;
  assign macro_read_address  = bist_select ? bist_address[ADDRESS_BITS-1:0] : read_address;

  // each port is clocked only in the cycles that use it, and always in scan shift
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  generate
    if (DEPTH == 128) begin : g_macro
      sram_1r1w_128x64 u_sram (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .write_enable  (macro_write_enable),
        .write_address (macro_write_address),
        .write_data    (macro_write_data),
        .read_enable   (macro_read_enable),
        .read_address  (macro_read_address),
        .read_data     (read_data)
      );
    end else if (DEPTH == 64) begin : g_macro
      sram_1r1w_64x64 u_sram (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .write_enable  (macro_write_enable),
        .write_address (macro_write_address),
        .write_data    (macro_write_data),
        .read_enable   (macro_read_enable),
        .read_address  (macro_read_address),
        .read_data     (read_data)
      );
    end
  endgenerate

  // compare one cycle after the read
  logic                    compare_valid;
  logic                    expected_invert;
  logic                    expected_checker;
  logic                    expected_odd;
  logic [WIDTH-1:0]        expected;

  always_ff @(posedge clk) begin
    compare_valid    <= bist_select & bist_read & in_range;
    expected_invert  <= bist_invert;
    expected_checker <= bist_checker;
    expected_odd     <= bist_address[0];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expected[bit_index] = expected_invert ^ (expected_checker & (bit_index[0] ^ expected_odd));
    end
  end

  // sticky fail flag, set by reset so that an untested macro reads as failed
  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b1;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_valid && read_data != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
