  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic idle = 1'b1;

  always #0.5 clk = ~clk;

  `include "tap_host.svh"

  // core reset
  logic reset;

  sync_reset u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset     (reset)
  );

  // test access port
  logic        start_toggle;
  logic [39:0] status;

  tap_controller u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (start_toggle),
    .bist_status       (status)
  );

  // controller
  logic        hold_requests;
  logic        table_invalidate;
  logic        bist_select;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_address;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic        bist_final;
  logic [38:0] fail;

  bist_controller u_bist (
    .clk              (clk),
    .reset            (reset),
    .trst_n           (trst_n),
    .start_toggle     (start_toggle),
    .hold_requests    (hold_requests),
    .idle             (idle),
    .bist_select      (bist_select),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_final       (bist_final),
    .table_invalidate (table_invalidate),
    .fail             (fail),
    .status           (status)
  );

  // bus registers: top, then partition input
  typedef struct packed {
    logic       select;
    logic       write;
    logic       read;
    logic [6:0] address;
    logic       invert;
    logic       checkerboard;
    logic       clear;
    logic       final_pass;
  } bist_bus_t;

  bist_bus_t top_bus;
  bist_bus_t partition_bus;
  logic      top_table_access;
  logic      top_reset;
  logic      partition_reset;

  // the group table's access in range is registered with the bus, as in the top
  always_ff @(posedge clk) begin
    top_bus          <= '{bist_select, bist_write, bist_read, bist_address, bist_invert, bist_checker,
                          bist_clear, bist_final};
    top_table_access <= (bist_write | bist_read) & (bist_address < 7'd32);
    partition_bus    <= top_bus;
    top_reset        <= reset;
    partition_reset  <= top_reset;
  end

  // two reorder buffer collars behind the partition registers
  logic [1:0] partition_fail;
  logic [1:0] partition_fail_out;
  logic [1:0] partition_fail_top;

  for (genvar member = 0; member < 2; member++) begin : g_member
    memory_collar_1r1w #(.DEPTH(128), .WIDTH(64)) u_collar (
      .clk           (clk),
      .reset         (partition_reset),
      .scan_en       (1'b0),
      .write_enable  (1'b0),
      .write_address (7'd0),
      .write_data    (64'd0),
      .read_enable   (1'b0),
      .read_address  (7'd0),
      .read_data     (),
      .bist_select   (partition_bus.select),
      .bist_write    (partition_bus.write),
      .bist_read     (partition_bus.read),
      .bist_address  (partition_bus.address),
      .bist_invert   (partition_bus.invert),
      .bist_checker  (partition_bus.checkerboard),
      .bist_clear    (partition_bus.clear),
      .bist_final    (1'b0),
      .fail          (partition_fail[member])
    );
  end

  // result FIFO and group table collars at the top
  logic result_fifo_fail;
  logic table_fail;

  memory_collar_1r1w #(.DEPTH(64), .WIDTH(64)) u_result_fifo (
    .clk           (clk),
    .reset         (top_reset),
    .scan_en       (1'b0),
    .write_enable  (1'b0),
    .write_address (6'd0),
    .write_data    (64'd0),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .read_data     (),
    .bist_select   (top_bus.select),
    .bist_write    (top_bus.write),
    .bist_read     (top_bus.read),
    .bist_address  (top_bus.address),
    .bist_invert   (top_bus.invert),
    .bist_checker  (top_bus.checkerboard),
    .bist_clear    (top_bus.clear),
    .bist_final    (top_bus.final_pass),
    .fail          (result_fifo_fail)
  );

  memory_collar_single #(.DEPTH(32), .WIDTH(46)) u_table (
    .clk          (clk),
    .reset        (top_reset),
    .scan_en      (1'b0),
    .enable       (1'b0),
    .write_enable (1'b0),
    .address      (5'd0),
    .write_data   (46'd0),
    .read_data    (),
    .bist_select  (top_bus.select),
    .bist_write   (top_bus.write),
    .bist_read    (top_bus.read),
    .bist_access  (top_table_access),
    .bist_address (top_bus.address),
    .bist_invert  (top_bus.invert),
    .bist_checker (top_bus.checkerboard),
    .bist_clear   (top_bus.clear),
    .bist_final   (top_bus.final_pass),
    .fail         (table_fail)
  );

  // fail registers: partition output, top input
  logic result_fifo_fail_top;
  logic table_fail_top;

  always_ff @(posedge clk) begin
    partition_fail_out   <= partition_fail;
    partition_fail_top   <= partition_fail_out;
    result_fifo_fail_top <= result_fifo_fail;
    table_fail_top       <= table_fail;
  end

  // the macros not modelled here pass
  always_comb begin
    fail     = '0;
    fail[0]  = partition_fail_top[0];
    fail[1]  = partition_fail_top[1];
    fail[32] = table_fail_top;
    fail[35] = result_fifo_fail_top;
  end

  int errors = 0;

  `include "check.svh"

  // bus monitor
  longint cycle = 0;
  int     hold_rises = 0;
  int     select_rises = 0;
  int     invalidate_pulses = 0;
  int     clear_pulses = 0;
  int     writes = 0;
  int     reads = 0;
  int     final_writes = 0;
  logic   hold_before = 1'b0;
  logic   select_before = 1'b0;
  logic   bus_ok = 1'b1;

  always @(posedge clk) begin
    cycle++;
    hold_before   <= hold_requests;
    select_before <= bist_select;
    if (hold_requests && !hold_before) hold_rises++;
    if (bist_select && !select_before) select_rises++;
    if (table_invalidate) invalidate_pulses++;
    if (bist_clear) clear_pulses++;
    if (bist_write) writes++;
    if (bist_read) reads++;
    if (bist_write && bist_final) begin
      final_writes++;
      if (bist_address > 7'd31) bus_ok = 1'b0;
    end
    if (bist_write && bist_read) bus_ok = 1'b0;
    if ((bist_write || bist_read || bist_clear) && !bist_select) bus_ok = 1'b0;
    if (bist_select && !hold_requests) bus_ok = 1'b0;
    if (table_invalidate && !bist_select) bus_ok = 1'b0;
    if (bist_select && !idle) bus_ok = 1'b0;
  end

  task automatic clear_counts;
    hold_rises = 0;
    select_rises = 0;
    invalidate_pulses = 0;
    clear_pulses = 0;
    writes = 0;
    reads = 0;
    final_writes = 0;
  endtask
