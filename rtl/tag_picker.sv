module tag_picker
  import reduce_pkg::*;
(
  input  logic [TAG_COUNT-1:0] request,
  input  logic [TAG_BITS-1:0]  pointer,
  input  logic                 enable,
  output logic                 grant_valid,
  output logic [TAG_COUNT-1:0] grant,
  output logic [TAG_BITS-1:0]  grant_tag
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = TAG_COUNT / GROUP_SIZE;

  logic [TAG_COUNT-1:0] at_or_above;
  logic [TAG_COUNT-1:0] upper_request;
  logic [TAG_COUNT-1:0] upper_first;
  logic [TAG_COUNT-1:0] any_first;
  logic                 upper_any;
  logic                 request_any;

  // tags at or above the pointer, split by group
  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_window
    localparam logic [2:0] GROUP = 3'(t / GROUP_SIZE);
    localparam logic [3:0] OFFSET = 4'(t % GROUP_SIZE);
    assign at_or_above[t] = pointer[6:4] < GROUP || (pointer[6:4] == GROUP && pointer[3:0] <= OFFSET);
  end

  assign upper_request = request & at_or_above;

  tag_first #(.GROUP_SIZE(GROUP_SIZE), .GROUPS(GROUPS)) u_upper_first (
    .request (upper_request),
    .any     (upper_any),
    .first   (upper_first)
  );

  tag_first #(.GROUP_SIZE(GROUP_SIZE), .GROUPS(GROUPS)) u_any_first (
    .request (request),
    .any     (request_any),
    .first   (any_first)
  );

  // search wraps to tag 0 when nothing is at or above the pointer
  assign grant_valid = enable && request_any;
  assign grant = {TAG_COUNT{enable}} & (upper_any ? upper_first : any_first);

  for (genvar b = 0; b < TAG_BITS; b++) begin : g_encode
    logic [TAG_COUNT-1:0] with_bit;
    for (genvar t = 0; t < TAG_COUNT; t++) begin : g_tag
      localparam logic [TAG_BITS-1:0] INDEX = TAG_BITS'(t);
      assign with_bit[t] = INDEX[b] && grant[t];
    end
    assign grant_tag[b] = |with_bit;
  end

endmodule
