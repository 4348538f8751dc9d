// Reset synchronizer and the registered resets of the top units and partitions.
module rpe_top_reset (
  input  logic       clk,
  input  logic       rst_n,            // pin, asynchronous
  output logic [5:0] unit_rst_n,       // ingress, steering, configuration, miss, write, completion
  output logic [3:0] slice_rst_n,
  output logic       table_rst_n
);

  logic sync_rst_n;

  rpe_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  // One register per destination, so every reset net starts from a flop of its own. The
  // partitions register their reset once more beside the pin, so the top's units take a second
  // stage too and every level enters and leaves reset on the same edge.
  logic [5:0] unit_stage_rst_n;

  // Synthesis merges registers that share their input, so each first-stage register also takes
  // its own output in a term that is always true. The mapper removes the term afterwards, and
  // the registers stay apart.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      unit_stage_rst_n[i] <= sync_rst_n && (unit_stage_rst_n[i] || sync_rst_n);
    end
    for (int s = 0; s < 4; s++) begin
      slice_rst_n[s] <= sync_rst_n && (slice_rst_n[s] || sync_rst_n);
    end
    table_rst_n <= sync_rst_n && (table_rst_n || sync_rst_n);
    unit_rst_n  <= unit_stage_rst_n;
  end

endmodule
