module memory_collar_single #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // functional ports
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data,

  // self-test bus
  input  logic                     bist_select,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic                     bist_access,
  input  logic [6:0]               bist_address,
  input  logic                     bist_invert,
  input  logic                     bist_checker,
  input  logic                     bist_clear,
  input  logic                     bist_final,
  output logic                     fail
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // a group entry with no member enabled and both parity bits set
  localparam logic [WIDTH-1:0] EMPTY_ENTRY = {2'b11, {(WIDTH - 2){1'b0}}};

  logic                    in_range;
  logic [WIDTH-1:0]        pattern;
  logic                    macro_enable;
  logic                    macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [WIDTH-1:0]        macro_write_data;

  // addresses beyond this macro's depth are skipped
  assign in_range = (32'(bist_address) < DEPTH);

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      pattern[bit_index] = bist_invert ^ (bist_checker & (bit_index[0] ^ bist_address[0]));
    end
  end

  // port select; the self-test's access within range comes registered with the address, so
  // that the clock gate's enable is one multiplexer after a register
  assign macro_enable       = bist_select ? bist_access : enable;
  assign macro_write_enable = bist_select ? bist_write : write_enable;
  assign macro_address      = bist_select ? bist_address[ADDRESS_BITS-1:0] : address;
  assign macro_write_data   = bist_select ? (bist_final ? EMPTY_ENTRY : pattern) : write_data;

  logic macro_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  sram_single_32x46 u_sram (
    .clk          (macro_clk),
    .enable       (macro_enable),
    .write_enable (macro_write_enable),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (read_data)
  );

  // compare one cycle after the read
  logic             compare_valid;
  logic             expected_invert;
  logic             expected_checker;
  logic             expected_odd;
  logic [WIDTH-1:0] expected;

  always_ff @(posedge clk) begin
    compare_valid    <= bist_select & bist_read & !bist_write & in_range;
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
