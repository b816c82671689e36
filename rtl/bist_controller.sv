module bist_controller
  import reduce_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         trst_n,
  input  logic                         start_toggle,
  output logic                         hold_requests,
  input  logic                         idle,
  output logic                         bist_select,
  output logic                         bist_write,
  output logic                         bist_read,
  output logic [BIST_ADDRESS_BITS-1:0] bist_address,
  output logic                         bist_invert,
  output logic                         bist_checker,
  output logic                         bist_clear,
  output logic                         bist_final,
  output logic                         table_invalidate,
  input  logic [MACRO_COUNT-1:0]       fail,
  output logic [MACRO_COUNT:0]         status
);

  logic start;
  logic abort;

  bist_start_detect u_start_detect (
    .clk          (clk),
    .reset        (reset),
    .start_toggle (start_toggle),
    .trst_n       (trst_n),
    .start        (start),
    .abort        (abort)
  );

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    TAKE,
    MARCH,
    SETTLE,
    RELEASE
  } bist_state_t;

  bist_state_t state;
  bist_state_t next_state;

  // the slice must stay idle for this many cycles in a row before the macros
  // are taken, which covers a request dequeued just before the hold arrived
  localparam int IDLE_CYCLES = 4;

  // six register stages lie between these outputs and the fail inputs (top,
  // partition input, macro, compare, partition output, top input)
  localparam int SETTLE_CYCLES = 8;

  // the request path resumes only after the deselect has reached every collar
  localparam int RELEASE_CYCLES = 4;

  logic [3:0] count;
  logic       march_finished;

  always_comb begin
    next_state = state;
    unique case (state)
      IDLE:    if (start) next_state = DRAIN;
      DRAIN:   if (idle && count == 4'(IDLE_CYCLES - 1)) next_state = TAKE;
      TAKE:    next_state = MARCH;
      MARCH:   if (march_finished) next_state = SETTLE;
      SETTLE:  if (count == 4'(SETTLE_CYCLES - 1)) next_state = IDLE;
      RELEASE: if (count == 4'(RELEASE_CYCLES - 1)) next_state = IDLE;
      default: next_state = IDLE;
    endcase
    if (abort && state != IDLE && state != RELEASE) begin
      next_state = RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        count <= '0;
      end else if (state == DRAIN && !idle) begin
        count <= '0;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // march sequence
  logic       march_write;
  logic       march_read;
  logic [6:0] march_address;
  logic       march_invert;
  logic       march_checker;
  logic       march_final;

  bist_march u_march (
    .clk          (clk),
    .reset        (reset),
    .run          (state == MARCH && next_state == MARCH),
    .write        (march_write),
    .read         (march_read),
    .address      (march_address),
    .invert       (march_invert),
    .checkerboard (march_checker),
    .final_pass   (march_final),
    .finished     (march_finished)
  );

  // registered outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_requests    <= 1'b0;
      bist_select      <= 1'b0;
      bist_clear       <= 1'b0;
      table_invalidate <= 1'b0;
    end else begin
      hold_requests    <= (next_state != IDLE);
      bist_select      <= (next_state == TAKE) || (next_state == MARCH);
      bist_clear       <= (next_state == TAKE);
      table_invalidate <= (next_state == TAKE);
    end
  end

  assign bist_write   = march_write;
  assign bist_read    = march_read;
  assign bist_address = march_address;
  assign bist_invert  = march_invert;
  assign bist_checker = march_checker;
  assign bist_final   = march_final;

  // result of the last completed run
  logic                   done;
  logic [MACRO_COUNT-1:0] result;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
    end else if (state == SETTLE && next_state == IDLE) begin
      done <= 1'b1;
    end
  end

  // The flags change only as done rises and are never reset, because the test access port reads
  // them through its own synchronizer of done, which lags. A reset or a start clears done alone,
  // and every reader shows the flags as failed while done is 0.
  always_ff @(posedge clk) begin
    if (!reset && state == SETTLE && next_state == IDLE) begin
      result <= fail;
    end
  end

  assign status = {result, done};

endmodule
