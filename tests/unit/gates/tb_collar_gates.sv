module tb_collar_gates;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  int   errors = 0;
  int   reads_checked = 0;

  always #0.5 clk = !clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("miss at %0t: %s", $time, message);
    end
  endtask

  // self-test bus, shared by the three collars
  logic       bist_select = 1'b0;
  logic       bist_write = 1'b0;
  logic       bist_read = 1'b0;
  logic [6:0] bist_address = '0;
  logic       bist_invert = 1'b0;
  logic       bist_checker = 1'b0;
  logic       bist_clear = 1'b0;
  logic       bist_final = 1'b0;
  logic       table_access;

  // the top registers this with the bus, so at the collar it arrives with the address
  assign table_access = (bist_write | bist_read) & (bist_address < 7'd32);

  // reorder buffer collar of 128 words and result FIFO collar of 64 words
  localparam int    DEPTH [2] = '{128, 64};
  localparam string COLLAR_NAME [2] = '{"u_collar_128", "u_collar_64"};

  logic        write_enable [2] = '{1'b0, 1'b0};
  logic [6:0]  write_address [2] = '{7'd0, 7'd0};
  logic [63:0] write_data [2] = '{64'd0, 64'd0};
  logic        read_enable [2] = '{1'b0, 1'b0};
  logic [6:0]  read_address [2] = '{7'd0, 7'd0};
  logic [63:0] read_data [2];
  logic        collar_fail [2];

  for (genvar index = 0; index < 2; index++) begin : g_collar
    localparam int BITS = $clog2(DEPTH[index]);

    memory_collar_1r1w #(.DEPTH(DEPTH[index]), .WIDTH(64)) u_collar (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_enable  (write_enable[index]),
      .write_address (write_address[index][BITS-1:0]),
      .write_data    (write_data[index]),
      .read_enable   (read_enable[index]),
      .read_address  (read_address[index][BITS-1:0]),
      .read_data     (read_data[index]),
      .bist_select   (bist_select),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_invert   (bist_invert),
      .bist_checker  (bist_checker),
      .bist_clear    (bist_clear),
      .bist_final    (bist_final),
      .fail          (collar_fail[index])
    );

    gate_monitor #(.NAME({COLLAR_NAME[index], ".u_write_gate"})) u_write (
      .clk (clk), .gated_clk (u_collar.u_write_gate.gated_clk),
      .strobe (u_collar.g_macro.u_sram.u_macro.wen_in),
      .scan_en (scan_en), .reset (reset), .bist_select (bist_select));
    gate_monitor #(.NAME({COLLAR_NAME[index], ".u_read_gate"})) u_read (
      .clk (clk), .gated_clk (u_collar.u_read_gate.gated_clk),
      .strobe (u_collar.g_macro.u_sram.u_macro.ren_in),
      .scan_en (scan_en), .reset (reset), .bist_select (bist_select));

    // the self-test bus reaches the 64-word macro below address 64 only
    always @(posedge clk) begin
      if (u_collar.g_macro.u_sram.u_macro.wen_in !==
          (bist_select ? bist_write && bist_address < DEPTH[index] : write_enable[index])) begin
        fail($sformatf("%0d-word write enable pin", DEPTH[index]));
      end
      if (u_collar.g_macro.u_sram.u_macro.ren_in !==
          (bist_select ? bist_read && bist_address < DEPTH[index] : read_enable[index])) begin
        fail($sformatf("%0d-word read enable pin", DEPTH[index]));
      end
    end
  end

  // group table collar
  logic        table_enable = 1'b0;
  logic        table_write = 1'b0;
  logic [4:0]  table_address = '0;
  logic [45:0] table_write_data = '0;
  logic [45:0] table_read_data;
  logic        table_fail;

  memory_collar_single #(.DEPTH(32), .WIDTH(46)) u_collar_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_access  (table_access),
    .bist_address (bist_address),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_final   (bist_final),
    .fail         (table_fail)
  );

  gate_monitor #(.NAME("u_collar_table.u_gate")) u_table_gate (
    .clk (clk), .gated_clk (u_collar_table.u_gate.gated_clk),
    .strobe (u_collar_table.u_sram.u_macro.ce_in),
    .scan_en (scan_en), .reset (reset), .bist_select (bist_select));

  always @(posedge clk) begin
    if (u_collar_table.u_sram.u_macro.ce_in !== (bist_select ? (bist_write || bist_read) && bist_address < 7'd32 : table_enable)) begin
      fail("group table enable pin");
    end
  end

  // memory models for the functional reads
  logic [63:0] memory [2][128];
  logic [45:0] memory_table [32];
  bit          known [2][128];
  bit          known_table [32];

  task automatic forget_contents();
    foreach (known[collar, address]) known[collar][address] = 1'b0;
    foreach (known_table[index]) known_table[index] = 1'b0;
  endtask

  // one cycle of functional accesses at a given rate in percent, with the read data checked
  // after the edge; a read of the address being written is moved to the next address
  task automatic functional_cycle(input int rate);
    bit          check [2];
    bit          check_table;
    logic [63:0] expected [2];
    logic [45:0] expected_table;

    for (int collar = 0; collar < 2; collar++) begin
      write_enable[collar] = $urandom_range(99) < rate;
      write_address[collar] = 7'($urandom % DEPTH[collar]);
      write_data[collar] = {$urandom, $urandom};
      read_enable[collar] = $urandom_range(99) < rate;
      read_address[collar] = 7'($urandom % DEPTH[collar]);
      if (write_enable[collar] && read_address[collar] == write_address[collar]) begin
        read_address[collar] = 7'((read_address[collar] + 1) % DEPTH[collar]);
      end
    end
    table_enable = $urandom_range(99) < rate;
    table_write = $urandom_range(1);
    table_address = 5'($urandom);
    table_write_data = {14'($urandom), $urandom};

    for (int collar = 0; collar < 2; collar++) begin
      check[collar] = !bist_select && read_enable[collar] && known[collar][read_address[collar]];
      expected[collar] = memory[collar][read_address[collar]];
    end
    check_table = !bist_select && table_enable && !table_write && known_table[table_address];
    expected_table = memory_table[table_address];
    if (!bist_select) begin
      for (int collar = 0; collar < 2; collar++) begin
        if (write_enable[collar]) begin
          memory[collar][write_address[collar]] = write_data[collar];
          known[collar][write_address[collar]] = 1'b1;
        end
      end
      if (table_enable && table_write) begin
        memory_table[table_address] = table_write_data;
        known_table[table_address] = 1'b1;
      end
    end

    @(negedge clk);
    for (int collar = 0; collar < 2; collar++) begin
      if (check[collar]) begin
        reads_checked++;
        if (read_data[collar] !== expected[collar]) begin
          fail($sformatf("%0d-word read %h, expected %h", DEPTH[collar], read_data[collar], expected[collar]));
        end
      end
    end
    if (check_table) begin
      reads_checked++;
      if (table_read_data !== expected_table) fail($sformatf("table read %h, expected %h", table_read_data, expected_table));
    end
  endtask

  task automatic quiet_cycle();
    write_enable = '{1'b0, 1'b0};
    read_enable = '{1'b0, 1'b0};
    table_enable = 1'b0;
    @(negedge clk);
  endtask

  // a self-test sweep over the bus's 128 addresses, with functional enables left toggling
  task automatic bist_sweep(input logic write, input logic invert);
    for (int address = 0; address < 128; address++) begin
      bist_write = write;
      bist_read = !write;
      bist_address = 7'(address);
      bist_invert = invert;
      bist_checker = 1'b1;
      functional_cycle(50);
    end
    bist_write = 1'b0;
    bist_read = 1'b0;
  endtask

  task automatic check_fail_flags(input string name, input logic expected);
    if (collar_fail[0] !== expected || collar_fail[1] !== expected || table_fail !== expected) begin
      fail($sformatf("%s: fail flags %b%b%b", name, collar_fail[0], collar_fail[1], table_fail));
    end
  endtask

  initial begin
    int misses;
    forget_contents();
    @(negedge clk);

    // reset with traffic, then traffic at several rates
    repeat (12) functional_cycle(40);
    reset = 1'b0;
    check_fail_flags("after reset", 1'b1);
    repeat (600) functional_cycle(20);
    repeat (600) functional_cycle(60);
    repeat (300) functional_cycle(95);

    // self-test: clear, write, read back, then read against the inverse pattern
    bist_select = 1'b1;
    bist_clear = 1'b1;
    functional_cycle(50);
    bist_clear = 1'b0;
    bist_sweep(1'b1, 1'b0);
    bist_sweep(1'b0, 1'b0);
    repeat (3) functional_cycle(50);
    check_fail_flags("self-test on good macros", 1'b0);
    bist_sweep(1'b0, 1'b1);
    repeat (3) functional_cycle(50);
    check_fail_flags("self-test against the inverse", 1'b1);
    bist_final = 1'b1;
    bist_sweep(1'b1, 1'b0);
    bist_final = 1'b0;
    bist_select = 1'b0;
    forget_contents();
    repeat (400) functional_cycle(50);

    // shift with traffic, then with none
    scan_en = 1'b1;
    repeat (150) functional_cycle(30);
    repeat (50) quiet_cycle();
    scan_en = 1'b0;
    repeat (200) functional_cycle(50);

    // a quiet reset, then one with traffic
    reset = 1'b1;
    repeat (16) quiet_cycle();
    repeat (8) functional_cycle(50);
    reset = 1'b0;
    repeat (400) functional_cycle(50);
    repeat (4) quiet_cycle();

    misses = errors;
    misses += g_collar[0].u_write.report(1'b1);
    misses += g_collar[0].u_read.report(1'b1);
    misses += g_collar[1].u_write.report(1'b1);
    misses += g_collar[1].u_read.report(1'b1);
    misses += u_table_gate.report(1'b1);
    $display("functional reads checked: %0d", reads_checked);
    if (reads_checked < 1000) begin
      $display("miss: only %0d reads checked", reads_checked);
      misses++;
    end
    if (misses == 0) begin
      $display("collar gates: PASS");
    end else begin
      $display("collar gates: FAIL, %0d misses", misses);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("collar gates: FAIL, watchdog");
    $fatal(1);
  end

endmodule
