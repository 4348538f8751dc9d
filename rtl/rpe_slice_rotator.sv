// Byte rotator from S1 to S3 with the residual merge, and the line register of S4.
module rpe_slice_rotator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         s1_load,
  input  logic [511:0] s0_data,
  input  logic [63:0]  s0_byte_en,
  input  logic [5:0]   s0_shift,
  input  logic         s0_flush,
  input  logic         s0_merge,
  input  logic         s2_load,
  input  logic         s3_load,
  input  logic         s4_load,
  output logic [511:0] s4_data,
  output logic [63:0]  s4_mask,
  output logic         s3_partial,
  output logic         s3_full,
  output logic         s4_full,
  output logic         s4_partial
);

  logic [511:0] s1_data;
  logic [63:0]  s1_byte_en;
  logic [5:0]   s1_shift;
  logic         s1_flush;
  logic         s1_merge;

  logic [511:0] word_data;
  logic [63:0]  word_byte_en;

  logic [511:0] s2_data;
  logic [63:0]  s2_byte_en;
  logic [5:0]   s2_shift;
  logic         s2_flush;
  logic         s2_merge;

  logic [511:0] rotated_data;
  logic [63:0]  rotated_byte_en;
  logic [63:0]  below_shift;                 // line positions that the previous beat spills into
  logic [511:0] line_data;
  logic [63:0]  line_mask;

  logic [511:0] residual_data;
  logic [63:0]  residual_mask;

  logic [511:0] s3_data;
  logic [63:0]  s3_mask;

  logic         s1_clk;
  logic         s2_clk;
  logic         residual_clk;
  logic         s3_clk;
  logic         s4_clk;

  // S1 REGISTER
  rpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data    <= s0_data;
    s1_byte_en <= s0_byte_en;
    s1_shift   <= s0_shift;
    s1_flush   <= s0_flush;
    s1_merge   <= s0_merge;
  end

  // WORD ROTATE
  // Beat byte i goes to line position (i + shift) mod 64. S1 moves whole 8-byte words.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_data[w*64 +: 64]  = s1_data[((w - int'(s1_shift[5:3])) & 7)*64 +: 64];
      word_byte_en[w*8 +: 8] = s1_byte_en[((w - int'(s1_shift[5:3])) & 7)*8 +: 8];
    end
  end

  // S2 REGISTER
  rpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data    <= word_data;
    s2_byte_en <= word_byte_en;
    s2_shift   <= s1_shift;
    s2_flush   <= s1_flush;
    s2_merge   <= s1_merge;
  end

  // BYTE ROTATE
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      rotated_data[p*8 +: 8] = s2_data[((p - int'(s2_shift[2:0])) & 63)*8 +: 8];
      rotated_byte_en[p]     = s2_byte_en[(p - int'(s2_shift[2:0])) & 63];
      below_shift[p]         = (6'(p) < s2_shift);
    end
  end

  // LINE FORMATION
  // A flush slot is the residual alone. A beat slot takes its own bytes at and above the shift and
  // the residual's bytes below it when it continues the previous beat.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (s2_flush) begin
        line_data[p*8 +: 8] = residual_data[p*8 +: 8];
        line_mask[p]        = residual_mask[p];
      end else if (below_shift[p]) begin
        line_data[p*8 +: 8] = s2_merge ? residual_data[p*8 +: 8] : rotated_data[p*8 +: 8];
        line_mask[p]        = s2_merge && residual_mask[p];
      end else begin
        line_data[p*8 +: 8] = rotated_data[p*8 +: 8];
        line_mask[p]        = rotated_byte_en[p];
      end
    end
  end

  // RESIDUAL
  rpe_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (s3_load && !s2_flush),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_data <= rotated_data;
    residual_mask <= rotated_byte_en & below_shift;
  end

  // S3 REGISTER
  rpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= line_data;
    s3_mask <= line_mask;
  end

  // S4 REGISTER
  rpe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s4_load),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data    <= s3_data;
    s4_mask    <= s3_mask;
    s4_full    <= s3_full;
    s4_partial <= s3_partial;
  end

  assign s3_full    = (s3_mask == '1);
  assign s3_partial = (s3_mask != '0) && !s3_full;

endmodule
