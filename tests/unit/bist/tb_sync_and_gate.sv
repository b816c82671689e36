module tb_sync_and_gate;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  sync_reset u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  logic       sync_clear = 1'b0;
  logic [1:0] sync_in = '0;
  logic [1:0] sync_out;

  sync_2 #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .reset    (sync_clear),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  int errors = 0;

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %h expected %h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  int release_edges;

  initial begin
    // reset asserts without a clock edge and releases on the third edge
    repeat (5) @(posedge clk);
    check("reset while rst_n low", 32'(reset), 32'h1);
    @(negedge clk);
    rst_n = 1'b1;
    release_edges = 0;
    while (reset) begin
      @(posedge clk);
      #0.1 release_edges++;
    end
    check("edges to release", 32'(release_edges), 32'd3);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    #0.1 check("asynchronous assertion", 32'(reset), 32'h1);
    #0.1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.1 check("released again", 32'(reset), 32'h0);

    // scan test passes the pin through
    test_mode = 1'b1;
    #0.1 check("bypass, rst_n high", 32'(reset), 32'h0);
    rst_n = 1'b0;
    #0.1 check("bypass, rst_n low", 32'(reset), 32'h1);
    rst_n = 1'b1;
    #0.1 check("bypass follows the pin", 32'(reset), 32'h0);
    test_mode = 1'b0;

    // two stages, and the clear
    @(negedge clk);
    sync_in = 2'b10;
    @(posedge clk);
    #0.1 check("after one edge", 32'(sync_out), 32'h0);
    @(posedge clk);
    #0.1 check("after two edges", 32'(sync_out), 32'h2);
    sync_clear = 1'b1;
    @(posedge clk);
    #0.1 check("cleared", 32'(sync_out), 32'h0);
    sync_clear = 1'b0;

    // clock gate passes whole pulses only while enabled or in scan shift
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(posedge clk);
    check("gate closed", 32'(gated_edges), 32'd0);
    @(posedge clk);
    #0.2 enable = 1'b1;
    repeat (10) @(posedge clk);
    #0.1 check("gate open", 32'(gated_edges), 32'd10);
    @(posedge clk);
    #0.2 enable = 1'b0;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    check("gate closed again", 32'(gated_edges), 32'd0);
    #0.2 scan_en = 1'b1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #0.1 check("scan enable opens the gate", 32'(gated_edges), 32'd10);
    @(posedge clk);
    #0.2 scan_en = 1'b0;
    // an enable change while the clock is high leaves the pulse whole
    @(posedge clk);
    #0.2 enable = 1'b1;
    #0.1 check("no glitch while high", 32'(gated_clk), 32'h0);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
