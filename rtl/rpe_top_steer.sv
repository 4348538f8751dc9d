// Steering of the FIFO head onto the broadcast spine register.
module rpe_top_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FIFO HEAD
  input  logic         head_valid,
  input  logic         head_config,
  input  logic         head_end,
  input  logic         head_last,
  input  logic [511:0] head_data,
  input  logic [63:0]  head_byte_en,
  input  logic [7:0]   head_message,
  input  logic [15:0]  head_region,
  input  logic [31:0]  head_offset,
  input  logic [7:0]   head_packet,

  input  logic [3:0]   beat_hold,        // slice flops
  input  logic         stop,             // configuration packet in progress
  output logic         steer,

  // SPINE REGISTER
  output logic [3:0]   beat_valid,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_byte_en,
  output logic [5:0]   beat_entry,
  output logic [15:0]  beat_region,
  output logic [31:0]  beat_offset,
  output logic [7:0]   beat_packet,
  output logic         beat_end,
  output logic         beat_last
);

  logic [1:0] target;

  assign target = head_message[1:0];
  assign steer  = head_valid && !head_config && !stop && !beat_hold[target];

  // SLICE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        beat_valid[s] <= steer && target == 2'(s);
      end
    end
  end

  // SPINE PAYLOAD
  logic spine_clk;

  rpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (steer),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    beat_data    <= head_data;
    beat_byte_en <= head_byte_en;
    beat_entry   <= head_message[7:2];
    beat_region  <= head_region;
    beat_offset  <= head_offset;
    beat_packet  <= head_packet;
    beat_end     <= head_end;
    beat_last    <= head_last;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_slice: assert ((beat_valid & (beat_valid - 4'd1)) == 4'd0);
    end
  end

endmodule
