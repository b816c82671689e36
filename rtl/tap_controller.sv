module tap_controller
  import reduce_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start_toggle,
  input  logic [39:0] bist_status
);

  logic test_logic_reset;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;

  tap_state_machine u_state_machine (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr)
  );

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (capture_ir) begin
      instruction_shift <= 4'b0101;
    end else if (shift_ir) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // IEEE 1149.1 updates on the falling edge in Update-IR, so a stopped tck keeps the new instruction
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (test_logic_reset) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (update_ir) begin
      instruction <= instruction_shift;
    end
  end

  // done from the core clock domain
  logic status_done;

  sync_2 u_done_sync (
    .clk      (tck),
    .reset    (1'b0),
    .data_in  (bist_status[0]),
    .data_out (status_done)
  );

  // data registers share one shift register, shortened to the selected length
  logic [39:0] data_shift;
  logic [39:0] status_capture;

  // the fail flags are sampled only once done has crossed, when they are held stable
  assign status_capture = {status_done ? bist_status[39:1] : {39{1'b1}}, status_done};

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      unique case (instruction)
        INSTRUCTION_IDCODE:      data_shift <= {8'b0, IDCODE};
        INSTRUCTION_BIST_STATUS: data_shift <= status_capture;
        default:                 data_shift <= '0;
      endcase
    end else if (shift_dr) begin
      unique case (instruction)
        INSTRUCTION_IDCODE:      data_shift <= {8'b0, tdi, data_shift[31:1]};
        INSTRUCTION_BIST_STATUS: data_shift <= {tdi, data_shift[39:1]};
        default:                 data_shift <= {39'b0, tdi};
      endcase
    end
  end

  // start handshake into the core clock domain, toggled on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (update_dr && instruction == INSTRUCTION_BIST_CONTROL && data_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= instruction_shift[0];
    end else if (shift_dr) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
