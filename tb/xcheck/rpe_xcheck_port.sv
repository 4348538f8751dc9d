module rpe_xcheck_port #(
  parameter logic [15:0] SEED = 16'hACE1
) (
  input  logic       clk,
  input  logic       active,
  input  logic       awvalid,
  output logic       awready,
  input  logic [7:0] awid,
  input  logic       wvalid,
  output logic       wready,
  output logic       bvalid,
  input  logic       bready,
  output logic [7:0] bid,
  output logic [1:0] bresp,
  output int         writes,
  output int         responses
);

  logic [15:0] lfsr;
  logic [7:0]  id_ring [512];
  int          data_taken;

  assign bresp = 2'b00;

  // READY PATTERN
  always @(posedge clk) begin
    if (!active) begin
      lfsr <= SEED;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign awready = active && (lfsr[0] || lfsr[3]);
  assign wready  = active && (lfsr[1] || lfsr[5]);

  // WRITES AND RESPONSES
  // A response goes out only once both halves of its write have been taken.
  always @(posedge clk) begin
    if (!active) begin
      writes     <= 0;
      responses  <= 0;
      data_taken <= 0;
      bvalid     <= 1'b0;
      bid        <= 8'd0;
    end else begin
      if (awvalid && awready) begin
        id_ring[writes % 512] <= awid;
        writes <= writes + 1;
      end
      if (wvalid && wready) begin
        data_taken <= data_taken + 1;
      end
      if (bvalid && bready) begin
        bvalid    <= 1'b0;
        responses <= responses + 1;
      end else if (!bvalid && responses < writes && responses < data_taken && lfsr[7]) begin
        bvalid <= 1'b1;
        bid    <= id_ring[responses % 512];
      end
    end
  end

endmodule
