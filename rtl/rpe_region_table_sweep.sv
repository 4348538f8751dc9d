// Initialization sweep that writes every descriptor invalid after reset.
module rpe_region_table_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [7:0] sweep_address,
  output logic       ready
);

  // The sweep starts one cycle after reset ends, so no SRAM is written while reset is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= 8'd0;
      ready <= 1'b0;
    end else begin
      sweep_active <= !ready && !(sweep_active && sweep_address == 8'hff);
      sweep_address <= sweep_active ? sweep_address + 8'd1 : 8'd0;
      ready <= ready || (sweep_active && sweep_address == 8'hff);
    end
  end

endmodule
