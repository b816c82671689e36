module group_table
  import reduce_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // access, one per cycle from the lookup command register
  input  logic                         enable_a,
  input  logic                         enable_b,
  input  logic                         write_enable,
  input  logic [GROUP_BITS-1:0]        address,
  input  logic [43:0]                  fields,

  // the cycle after a read
  output logic [45:0]                  entry_a,
  output logic [45:0]                  entry_b,
  output logic                         valid_a,
  output logic                         valid_b,
  output logic                         parity_ok_a,
  output logic                         parity_ok_b,

  // memory self-test
  input  logic                         table_invalidate,
  input  logic                         bist_select,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic                         bist_access,
  input  logic [BIST_ADDRESS_BITS-1:0] bist_address,
  input  logic                         bist_invert,
  input  logic                         bist_checker,
  input  logic                         bist_clear,
  input  logic                         bist_final,
  output logic                         fail_a,
  output logic                         fail_b
);

  logic [45:0]            write_entry;
  logic [GROUP_COUNT-1:0] entry_valid_a;
  logic [GROUP_COUNT-1:0] entry_valid_b;

  // odd parity over each half
  assign write_entry = {~^fields[43:22], ~^fields[21:0], fields};

  assign parity_ok_a = ^{entry_a[45], entry_a[43:22]} && ^{entry_a[44], entry_a[21:0]};
  assign parity_ok_b = ^{entry_b[45], entry_b[43:22]} && ^{entry_b[44], entry_b[21:0]};

  // valid bits, sampled at the same edge as the macro read
  always_ff @(posedge clk) begin
    if (reset || table_invalidate) begin
      entry_valid_a <= '0;
      entry_valid_b <= '0;
    end else if (write_enable) begin
      if (enable_a) begin
        entry_valid_a[address] <= 1'b1;
      end
      if (enable_b) begin
        entry_valid_b[address] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_a) begin
      valid_a <= entry_valid_a[address];
    end
    if (enable_b) begin
      valid_b <= entry_valid_b[address];
    end
  end

  // table A holds members 0 to 3, table B members 4 to 7
  memory_collar_single #(
    .DEPTH (GROUP_COUNT),
    .WIDTH (46)
  ) u_group_table_a (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (enable_a),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_entry),
    .read_data    (entry_a),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_access  (bist_access),
    .bist_address (bist_address),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_final   (bist_final),
    .fail         (fail_a)
  );

  memory_collar_single #(
    .DEPTH (GROUP_COUNT),
    .WIDTH (46)
  ) u_group_table_b (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (enable_b),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_entry),
    .read_data    (entry_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_access  (bist_access),
    .bist_address (bist_address),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_final   (bist_final),
    .fail         (fail_b)
  );

endmodule
