module tag_first #(
  parameter int GROUP_SIZE = 16,
  parameter int GROUPS = 8
) (
  input  logic [GROUP_SIZE*GROUPS-1:0] request,
  output logic                         any,
  output logic [GROUP_SIZE*GROUPS-1:0] first
);

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;

  // lowest request within each group, found in parallel
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] slice;
    assign slice = request[g*GROUP_SIZE +: GROUP_SIZE];
    assign group_any[g] = |slice;
    assign first[g*GROUP_SIZE] = slice[0] && group_first[g];
    for (genvar i = 1; i < GROUP_SIZE; i++) begin : g_bit
      assign first[g*GROUP_SIZE+i] = slice[i] && !(|slice[i-1:0]) && group_first[g];
    end
  end

  // lowest group with a request
  assign group_first[0] = group_any[0];
  for (genvar g = 1; g < GROUPS; g++) begin : g_lowest
    assign group_first[g] = group_any[g] && !(|group_any[g-1:0]);
  end

  assign any = |group_any;

endmodule
