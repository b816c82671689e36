module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // a read of the address being written in the same cycle is undefined
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in] ^ 64'(macro_fault_pkg::flip_reorder_buffer_read);
      end
    end
  end

endmodule
