  // host side of the TAP, tck at 25 MHz and offset from clk
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  initial begin
    #3.3;
    forever #10 tck = !tck;
  end

  // host drives on the falling edge of tck and samples on the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value);
    logic bit_out;
    tick(1'b1, 1'b0, bit_out);
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) tick(i == 3, value[i], bit_out);
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_dr(input int length, input logic [39:0] value, output logic [39:0] captured);
    logic bit_out;
    captured = '0;
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
  endtask

  task automatic read_status(output logic [39:0] value);
    shift_ir(INSTRUCTION_BIST_STATUS);
    shift_dr(40, 40'h0, value);
  endtask
