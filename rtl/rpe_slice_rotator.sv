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

  logic [7:0]   word_select;               // one-hot s0_shift[5:3]
  logic [511:0] s1_data;
  logic [63:0]  s1_byte_en;
  logic [5:0]   s1_shift;
  logic [7:0]   s1_word_select [8];        // one copy for each line word
  logic         s1_flush;
  logic         s1_merge;

  logic [511:0] word_data;
  logic [7:0]   byte_select;               // one-hot s1_shift[2:0]
  logic [63:0]  below_shift;               // line positions that the previous beat spills into
  logic [63:0]  rotated_byte_en;
  logic [63:0]  use_residual;
  logic [63:0]  own_mask;
  logic [63:0]  spill_mask;

  logic [511:0] s2_data;
  logic [7:0]   s2_byte_select [8];        // one copy for each line word
  logic [63:0]  s2_use_residual;
  logic [63:0]  s2_own_mask;
  logic [63:0]  s2_spill_mask;
  logic         s2_flush;

  logic [511:0] rotated_data;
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

  // The word select is decoded here and kept in one copy for each line word, so that the shift
  // register does not drive the 512 data bits across the rotator. Synthesis merges registers that
  // share their input, so each copy also takes its own output in a term that is always true. The
  // mapper removes the term after the merge has run.
  assign word_select = 8'd1 << s0_shift[5:3];

  always_ff @(posedge s1_clk) begin
    s1_data    <= s0_data;
    s1_byte_en <= s0_byte_en;
    s1_shift   <= s0_shift;
    s1_flush   <= s0_flush;
    s1_merge   <= s0_merge;
    for (int w = 0; w < 8; w++) begin
      s1_word_select[w] <= word_select & (s1_word_select[w] | word_select);
    end
  end

  // WORD ROTATE
  // Beat byte i goes to line position (i + shift) mod 64. S1 moves whole 8-byte words.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_data[w*64 +: 64] = '0;
      for (int k = 0; k < 8; k++) begin
        word_data[w*64 +: 64] = word_data[w*64 +: 64]
                              | (s1_data[((w - k) & 7)*64 +: 64] & {64{s1_word_select[w][k]}});
      end
    end
  end

  // LINE CONTROL
  // The byte enables are small enough to rotate in full here, so S2 receives every mask and
  // every merge select decoded, and its byte rotate takes a one-hot select.
  always_comb begin
    byte_select = 8'd1 << s1_shift[2:0];
    for (int p = 0; p < 64; p++) begin
      below_shift[p]     = (6'(p) < s1_shift);
      rotated_byte_en[p] = s1_byte_en[(p - int'(s1_shift)) & 63];
    end
  end

  // A flush slot is the residual alone. A beat slot takes its own bytes at and above the shift and
  // the residual's bytes below it when it continues the previous beat.
  assign use_residual = {64{s1_flush}} | (below_shift & {64{s1_merge}});
  assign own_mask     = rotated_byte_en & ~below_shift;
  assign spill_mask   = rotated_byte_en & below_shift;

  // S2 REGISTER
  rpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // The byte select copies are kept apart in the same way as the word select copies.
  always_ff @(posedge s2_clk) begin
    s2_data         <= word_data;
    s2_use_residual <= use_residual;
    s2_own_mask     <= own_mask;
    s2_spill_mask   <= spill_mask;
    s2_flush        <= s1_flush;
    for (int w = 0; w < 8; w++) begin
      s2_byte_select[w] <= byte_select & (s2_byte_select[w] | byte_select);
    end
  end

  // BYTE ROTATE
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      rotated_data[p*8 +: 8] = '0;
      for (int k = 0; k < 8; k++) begin
        rotated_data[p*8 +: 8] = rotated_data[p*8 +: 8]
                               | (s2_data[((p - k) & 63)*8 +: 8] & {8{s2_byte_select[p / 8][k]}});
      end
    end
  end

  // LINE FORMATION
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      line_data[p*8 +: 8] = s2_use_residual[p] ? residual_data[p*8 +: 8] : rotated_data[p*8 +: 8];
      line_mask[p]        = s2_use_residual[p] ? residual_mask[p] : s2_own_mask[p];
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
    residual_mask <= s2_spill_mask;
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
