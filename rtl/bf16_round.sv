module bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic round_up;

  assign nan = &value[30:23] & |value[22:0];
  assign round_up = value[15] & (value[16] | |value[14:0]);

  // the increment carries into the exponent, so the largest values round to infinity
  assign rounded = nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};

endmodule
