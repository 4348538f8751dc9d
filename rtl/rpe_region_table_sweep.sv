// Initialization sweep that writes every descriptor invalid after reset.
module rpe_region_table_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [7:0] sweep_address,
  output logic       ready
);

  logic sweep_end;
  logic initializing;                        // inverse of ready, for the sweep

  assign sweep_end = sweep_active && (sweep_address == 8'hff);

  // The sweep starts one cycle after reset ends, so no SRAM is written while reset is held. The
  // sweep reads its own copy of ready, kept inverted so that synthesis cannot merge it with the
  // port register, which then drives its pin alone and is placed beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= 8'd0;
      initializing <= 1'b1;
      ready <= 1'b0;
    end else begin
      sweep_active <= initializing && !sweep_end;
      sweep_address <= sweep_active ? sweep_address + 8'd1 : 8'd0;
      initializing <= initializing && !sweep_end;
      ready <= !initializing || sweep_end;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ready == !initializing);
    end
  end

endmodule
