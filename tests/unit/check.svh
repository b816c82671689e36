  // the including bench declares errors
  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %h expected %h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  task automatic finish_test;
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d misses", errors);
      $fatal(1);
    end
    $finish;
  endtask
