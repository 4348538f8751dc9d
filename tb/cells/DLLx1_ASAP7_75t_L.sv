// Function of the ASAP7 D latch that is transparent while the clock is low.
module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
