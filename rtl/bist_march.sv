module bist_march (
  input  logic       clk,
  input  logic       reset,
  input  logic       run,
  output logic       write,
  output logic       read,
  output logic [6:0] address,
  output logic       invert,
  output logic       checkerboard,
  output logic       final_pass,
  output logic       finished
);

  // march C- elements, then the group table pass
  localparam logic [2:0] WRITE_ZERO      = 3'd0;
  localparam logic [2:0] UP_READ_ZERO    = 3'd1;
  localparam logic [2:0] UP_READ_ONE     = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO  = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE   = 3'd4;
  localparam logic [2:0] VERIFY_ZERO     = 3'd5;
  localparam logic [2:0] EMPTY_TABLE     = 3'd6;
  localparam logic [2:0] COMPLETE        = 3'd7;

  localparam logic [6:0] LAST_ADDRESS    = 7'd127;
  localparam logic [6:0] LAST_TABLE_ENTRY = 7'd31;

  logic       background;
  logic [2:0] element;
  logic [6:0] count;
  logic       second_operation;

  logic       element_reads;
  logic       element_writes;
  logic       read_now;
  logic       write_now;
  logic       value_now;
  logic       descending;
  logic       element_end;

  always_comb begin
    element_reads  = (element >= UP_READ_ZERO) && (element <= VERIFY_ZERO);
    element_writes = (element <= DOWN_READ_ONE) || (element == EMPTY_TABLE);
    read_now       = element_reads && !second_operation;
    write_now      = element_writes && (second_operation || !element_reads);
    descending     = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);

    // read 0 write 1, or read 1 write 0
    if (read_now) begin
      value_now = (element == UP_READ_ONE) || (element == DOWN_READ_ONE);
    end else begin
      value_now = (element == UP_READ_ZERO) || (element == DOWN_READ_ZERO);
    end

    if (element == EMPTY_TABLE) begin
      element_end = (count == LAST_TABLE_ENTRY);
    end else begin
      element_end = (count == LAST_ADDRESS) && (second_operation || !(element_reads && element_writes));
    end
  end

  // sequence counters
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      background       <= 1'b0;
      element          <= WRITE_ZERO;
      count            <= '0;
      second_operation <= 1'b0;
    end else if (element != COMPLETE) begin
      if (element_reads && element_writes && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        count            <= element_end ? '0 : count + 7'd1;
        if (element_end) begin
          if (element == VERIFY_ZERO && !background) begin
            background <= 1'b1;
            element    <= WRITE_ZERO;
          end else begin
            element    <= element + 3'd1;
          end
        end
      end
    end
  end

  // registered operation
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      write        <= 1'b0;
      read         <= 1'b0;
      address      <= '0;
      invert       <= 1'b0;
      checkerboard <= 1'b0;
      final_pass   <= 1'b0;
    end else begin
      write        <= write_now;
      read         <= read_now;
      address      <= descending ? ~count : count;
      invert       <= value_now;
      checkerboard <= background;
      final_pass   <= (element == EMPTY_TABLE);
    end
  end

  assign finished = (element == COMPLETE);

endmodule
