module reorder_buffer
  import reduce_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic [SLICE_BITS-1:0]                   rsp0_data,
  input  logic [SLICE_BITS-1:0]                   rsp1_data,

  input  logic                                    rob_write0_valid,
  input  logic [TAG_BITS-1:0]                     rob_write0_tag,
  input  logic [1:0]                              rob_write0_member,
  input  logic                                    rob_write1_valid,
  input  logic [TAG_BITS-1:0]                     rob_write1_tag,
  input  logic [1:0]                              rob_write1_member,

  input  logic [MEMBER_COUNT-1:0]                 read_enable,
  input  logic [TAG_BITS-1:0]                     read_tag,
  output logic [MEMBER_COUNT-1:0][SLICE_BITS-1:0] read_data,

  input  logic                                    bist_select,
  input  logic                                    bist_write,
  input  logic                                    bist_read,
  input  logic [BIST_ADDRESS_BITS-1:0]            bist_address,
  input  logic                                    bist_invert,
  input  logic                                    bist_checker,
  input  logic                                    bist_clear,
  output logic [MEMBER_COUNT-1:0]                 bist_fail
);

  // response data, delayed to meet its write command
  logic [1:0][SLICE_BITS-1:0] response_sampled;
  logic [1:0][SLICE_BITS-1:0] response_delayed;
  logic [1:0][SLICE_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    response_sampled <= {rsp1_data, rsp0_data};
    response_delayed <= response_sampled;
    write_data <= response_delayed;
  end

  // write commands, decoded to one enable per member
  logic [MEMBER_COUNT-1:0] write_enable;
  logic [1:0][TAG_BITS-1:0] write_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      for (int member = 0; member < MEMBER_COUNT / 2; member++) begin
        write_enable[member] <= rob_write0_valid & (rob_write0_member == 2'(member));
        write_enable[MEMBER_COUNT / 2 + member] <= rob_write1_valid & (rob_write1_member == 2'(member));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= {rob_write1_tag, rob_write0_tag};
  end

  // self-test bus
  logic bist_select_q;
  logic bist_write_q;
  logic bist_read_q;
  logic [BIST_ADDRESS_BITS-1:0] bist_address_q;
  logic bist_invert_q;
  logic bist_checker_q;
  logic bist_clear_q;

  always_ff @(posedge clk) begin
    bist_select_q <= bist_select;
    bist_write_q <= bist_write;
    bist_read_q <= bist_read;
    bist_address_q <= bist_address;
    bist_invert_q <= bist_invert;
    bist_checker_q <= bist_checker;
    bist_clear_q <= bist_clear;
  end

  // one macro per member, addressed by tag
  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_tag[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_tag),
    .read_data     (read_data[0]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[0])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_tag[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[1]),
    .read_address  (read_tag),
    .read_data     (read_data[1]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[1])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member2 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[2]),
    .write_address (write_tag[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[2]),
    .read_address  (read_tag),
    .read_data     (read_data[2]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[2])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member3 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[3]),
    .write_address (write_tag[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[3]),
    .read_address  (read_tag),
    .read_data     (read_data[3]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[3])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member4 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[4]),
    .write_address (write_tag[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[4]),
    .read_address  (read_tag),
    .read_data     (read_data[4]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[4])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member5 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[5]),
    .write_address (write_tag[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[5]),
    .read_address  (read_tag),
    .read_data     (read_data[5]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[5])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member6 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[6]),
    .write_address (write_tag[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[6]),
    .read_address  (read_tag),
    .read_data     (read_data[6]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[6])
  );

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (SLICE_BITS)
  ) u_rob_member7 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable[7]),
    .write_address (write_tag[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[7]),
    .read_address  (read_tag),
    .read_data     (read_data[7]),
    .bist_select   (bist_select_q),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_address  (bist_address_q),
    .bist_invert   (bist_invert_q),
    .bist_checker  (bist_checker_q),
    .bist_clear    (bist_clear_q),
    .bist_final    (1'b0),
    .fail          (bist_fail[7])
  );

endmodule
