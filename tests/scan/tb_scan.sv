`timescale 1ns/1ps

module tb;

  logic clk = 1'b0;

  `include "scan_setup.svh"

  // flush, random and unload streams
  localparam int FLUSH = LONGEST + 8;
  localparam int RANDOM = LONGEST;
  localparam int CYCLES = FLUSH + RANDOM + LONGEST + 8;
  localparam int PROBED_CYCLES = 16;

  logic stream [CHAINS][CYCLES];
  int errors = 0;
  int compared = 0;
  int probed = 0;

  always #5 clk = ~clk;

  function automatic logic expected_bit(int chain, int cycle, int position);
    if (cycle < position) begin
      return 1'bx;
    end
    return stream[chain][cycle - position] ^ position[0];
  endfunction

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("error: %s", what);
    end
  endtask

  initial begin
    int unsigned lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle >= FLUSH && cycle < FLUSH + RANDOM) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          stream[chain][cycle] = lfsr[chain][0];
        end else begin
          stream[chain][cycle] = cycle[1];
        end
      end
    end

    scan_in = '0;
    foreach (PORT[chain]) begin
      scan_in[PORT[chain]] = stream[chain][0];
    end

    // Outputs are read and inputs changed on the falling edge after rising edge n, to stay
    // clear of the netlist's zero-delay clock.
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      foreach (PORT[chain]) begin
        logic want;
        want = expected_bit(chain, cycle, LENGTH[chain]);
        if (want !== 1'bx) begin
          compared++;
          if (scan_out[PORT[chain]] !== want) begin
            report($sformatf("scan_out[%0d] after %0d shifts is %b, expected %b",
                             PORT[chain], cycle, scan_out[PORT[chain]], want));
          end
        end
        scan_in[PORT[chain]] = stream[chain][cycle];
      end

      // flops read in place
      if (cycle > FLUSH + RANDOM - PROBED_CYCLES && cycle <= FLUSH + RANDOM) begin
        foreach (PORT[chain]) begin
          for (int position = 1; position <= LENGTH[chain]; position++) begin
            logic want;
            want = expected_bit(chain, cycle, position);
            probed++;
            if (chain_state(chain, position) !== want) begin
              report($sformatf("chain on scan_in[%0d], flop %0d (%s) holds %b after %0d shifts, expected %b",
                               PORT[chain], position, flop_name(chain, position),
                               chain_state(chain, position), cycle, want));
            end
          end
        end
      end
    end

    $display("scan: %0d flop states read in place over the last %0d shifts of the random load", probed, PROBED_CYCLES);
    $display("scan: %0d chains, %0d shifts, %0d bits compared at scan_out, %0d errors",
             CHAINS, CYCLES - 1, compared, errors);
    if (errors != 0 || compared == 0 || probed == 0) begin
      $error("scan shift failed");
    end else begin
      $display("scan shift passed");
    end
    $finish;
  end

endmodule
