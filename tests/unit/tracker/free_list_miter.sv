module free_list_miter
  import reduce_pkg::*;
#(
  parameter bit FREE_RELEASES = 1'b0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                take_request,
  input  logic                release_request,
  input  logic                release_free,
  input  logic [TAG_BITS-1:0] give_tag
);

  logic                ready_original;
  logic [TAG_BITS-1:0] tag_original;
  logic                ready_mutant;
  logic [TAG_BITS-1:0] tag_mutant;
  logic [TAG_BITS:0]   outstanding;
  logic                take;
  logic                offer;
  logic                give;

  // The slice releases only tags that it has handed out, each once, so every offered release is
  // stored. FREE_RELEASES lets a release of a free tag through, as the tracker allows.
  assign take = take_request && ready_original;
  assign offer = FREE_RELEASES ? release_request : release_request && outstanding != '0;
  assign give = offer && outstanding != '0 && !(FREE_RELEASES && release_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (TAG_BITS+1)'(take) - (TAG_BITS+1)'(give);
    end
  end

  tag_allocator u_original (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .take     (take),
    .ready    (ready_original),
    .tag      (tag_original),
    .offer    (offer),
    .give     (give),
    .give_tag (give_tag)
  );

  tag_allocator_mutant u_mutant (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .take     (take),
    .ready    (ready_mutant),
    .tag      (tag_mutant),
    .offer    (offer),
    .give     (give),
    .give_tag (give_tag)
  );

  // Reset is taken at the first edge. The gate latches are compared from the second edge, because
  // they open on the pointers before the first.
  logic [1:0] edges = '0;
  logic       started;
  logic       latched;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 1'b1;
  end

  assign started = edges != '0;
  assign latched = edges == 2'd2;

  always_comb begin
    if (edges == '0) assume (reset);
  end

  // the head, then what makes it inductive
  always_comb begin
    if (started) begin
      assert (ready_mutant == ready_original);
      assert (!ready_original || tag_mutant == tag_original);

      assert (u_mutant.fresh == u_original.fresh);
      assert (u_mutant.read_pointer == u_original.read_pointer);
      assert (u_mutant.write_pointer == u_original.write_pointer);
      assert (u_mutant.stored == u_original.stored);
      assert (u_original.fresh != '0 && u_original.fresh <= (TAG_BITS+1)'(TAG_COUNT));
      assert (u_original.stored == TAG_BITS'(u_original.write_pointer - u_original.read_pointer));
      assert (32'(outstanding) + 32'(u_original.stored) + 32'(ready_original) == 32'(u_original.fresh));
      assert (ready_original || u_original.stored == '0);
      for (int entry = 0; entry < TAG_COUNT; entry++) begin
        if (TAG_BITS'(entry - u_original.read_pointer) < u_original.stored) begin
          assert (u_mutant.entry[entry] == u_original.entry[entry]);
        end
      end
    end
  end

  for (genvar pair = 0; pair < TAG_COUNT / 2; pair++) begin : g_gate
    always_comb begin
      if (latched) begin
        assert (u_mutant.g_entry_pair[pair].u_entry_gate.u_cell.enable_latched
                == u_original.g_entry_pair[pair].u_entry_gate.u_cell.enable_latched);
      end
    end
  end

endmodule
