// Lockup latches between scan chain segments, one per chain.
module rpe_lockup (
  input  logic        clk,
  input  logic [15:0] data_in,
  output logic [15:0] data_out
);

  for (genvar k = 0; k < 16; k++) begin : g_chain
    DLLx1_ASAP7_75t_L u_latch (
      .CLK (clk),
      .D   (data_in[k]),
      .Q   (data_out[k])
    );
  end

endmodule
