module status_counters
  import reduce_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            response_error,
  input  logic                  group_error,
  input  logic [GROUP_BITS-1:0] register_index,
  output logic                  register_exists,
  output logic [31:0]           register_value
);

  localparam logic [31:0] SIZES = {8'(RESPONSE_CREDITS), 8'(RESULT_FIFO_DEPTH), 8'(TAG_COUNT), 4'b0, 4'(MEMBERS_PER_CYCLE)};

  logic [31:0] response_error_count;
  logic [31:0] group_error_count;
  logic [32:0] response_error_sum;
  logic [31:0] group_error_next;

  // saturating counts
  assign response_error_sum = {1'b0, response_error_count} + 33'(response_error[0]) + 33'(response_error[1]);

  // a group error arrives one cycle after its table read, and a status read in that cycle
  // must already include it
  always_comb begin
    group_error_next = group_error_count;
    if (group_error && group_error_count != '1) begin
      group_error_next = group_error_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_error_count <= '0;
      group_error_count <= '0;
    end else begin
      if (response_error_sum[32]) begin
        response_error_count <= '1;
      end else begin
        response_error_count <= response_error_sum[31:0];
      end
      group_error_count <= group_error_next;
    end
  end

  // register read
  always_comb begin
    register_exists = 1'b1;
    case (register_index)
      5'd0: register_value = response_error_count;
      5'd1: register_value = group_error_next;
      5'd2: register_value = SIZES;
      default: begin
        register_exists = 1'b0;
        register_value = '0;
      end
    endcase
  end

endmodule
