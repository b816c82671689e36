  // host side of the TAP, tck at 50 MHz
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

`ifdef TCK_STOPPED
  // trst_n starts high, because with tck stopped only a falling edge of trst_n resets the TAP
  logic trst_n = 1'b1;

  // one tck cycle that ends low, so tck stays stopped between calls
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    tdo_value = tdo;
    #10 tck = 1'b0;
  endtask
`else
  logic trst_n = 1'b0;

  // free running and offset from clk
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
`endif

  task automatic ticks(input int count, input logic tms_value);
    logic unused;
    for (int i = 0; i < count; i++) tick(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle to Exit1-IR
  task automatic load_ir(input logic [3:0] value);
    logic unused;
    ticks(2, 1'b1);
    ticks(2, 1'b0);
    for (int i = 0; i < 4; i++) tick(i == 3, value[i], unused);
  endtask

  // from Run-Test/Idle to Exit1-DR, the third rising edge being the one in Capture-DR
  task automatic load_dr(input int length, input logic [39:0] value, output logic [39:0] captured);
    logic bit_out;
    captured = '0;
    ticks(1, 1'b1);
    ticks(2, 1'b0);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value);
    load_ir(value);
    ticks(1, 1'b1);
    ticks(1, 1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [39:0] value, output logic [39:0] captured);
    load_dr(length, value, captured);
    ticks(1, 1'b1);
    ticks(1, 1'b0);
  endtask

  task automatic read_status(output logic [39:0] value);
    shift_ir(INSTRUCTION_BIST_STATUS);
    shift_dr(40, 40'h0, value);
  endtask
