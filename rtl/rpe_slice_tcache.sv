// Translation cache of the slice with its miss request and fill.
module rpe_slice_tcache (
  input  logic         clk,
  input  logic [1:0]   rst_n,                // control and sets 0 to 31, sets 32 to 63
  input  logic         scan_en,

  // S0 lookup
  input  logic         s0_read,
  input  logic [5:0]   s0_set,

  // pipeline control
  input  logic         front_move,
  input  logic         s1_valid,
  input  logic         s2_valid,
  input  logic         s3_valid,
  input  logic         s4_valid,
  input  logic         cache_fill,           // the held slot leaves S4 on its answer

  // slot fields
  input  logic [15:0]  s3_region,
  input  logic [5:0]   s3_page_high,         // region page [11:6]
  input  logic [9:0]   s3_line_in_page,
  input  logic         s3_beyond,
  input  logic [15:0]  s4_region,
  input  logic [21:0]  s4_line,

  // answer and invalidation pins
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [31:0]  fill_frame,
  input  logic [9:0]   fill_limit,
  input  logic         invalidate,

  // S3 result, for the registered stall terms
  output logic         s3_good,              // hit without failure

  // S4 translation
  output logic         s4_miss,
  output logic         fill_have,
  output logic         fill_arrive,          // the answer reaches the S4 registers in this cycle
  output logic         fill_good,            // and the slot passes with it
  output logic         s4_wait,              // the S4 slot waits for its answer
  output logic         s4_wait_next,         // and in the next cycle
  output logic         s4_fail,
  output logic [31:0]  s4_frame,
  output logic [31:0]  s4_frame_inverse,     // copy for the write-combining tags

  // miss request
  output logic         miss_valid,
  output logic [15:0]  miss_region,
  output logic [11:0]  miss_page
);

  // Way layout: limit [63:54], frame [53:22], key [21:16], tag [15:0].
  logic [3:0]   way_valid [64];
  logic [1:0]   round_robin;
  logic         invalidate_q;
  logic         invalidate_clear;            // copy beside the valid bits, one cycle later

  logic         fill_valid_q;
  logic         fill_ready;                  // the answer is in the S4 translation registers
  logic         fill_keep;
  logic         fill_error_q;
  logic [31:0]  fill_frame_q;
  logic [9:0]   fill_limit_q;
  logic         fill_clk;

  logic [5:0]   s1_set;
  logic [3:0]   s1_way_valid;              // read in S1, because no fill can come between S0 and S1
  logic [5:0]   s2_set;
  logic [255:0] s2_row;
  logic [3:0]   s2_way_valid;
  logic [5:0]   s3_set;
  logic [255:0] s3_row;
  logic [3:0]   s3_way_valid;
  logic [5:0]   s4_set;
  logic [255:0] s4_row;
  logic         s4_fail_q;
  logic [31:0]  s4_frame_q;
  logic         s4_answer_error;             // answer copied beside the S4 registers
  logic [9:0]   s4_answer_limit;

  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;
  logic [255:0] fill_row;

  logic         fill_apply;
  logic         fill_forward;
  logic         fill_forward_q;              // fill_forward one cycle ahead
  logic         fill_forward_next;
  logic         s2_forward;                  // the fill reaches each row, from flops
  logic         s3_forward;
  logic         seen_forward;
  logic [3:0]   s2_replace;                  // way that the fill replaces in each row
  logic [3:0]   s3_replace;
  logic [3:0]   seen_replace;
  logic         fill_match_q;                // filled way against the S3 slot, one cycle ahead
  logic         fill_bad_q;
  logic         fill_apply_q;                // valid bits written one cycle after the fill
  logic [5:0]   fill_set_q;
  logic [3:0]   fill_bits_q;
  logic         fill_rotate_q;
  logic [63:0]  fill_way;
  logic [3:0]   fill_valid_set;
  logic [1:0]   victim_next;
  logic [1:0]   victim;
  logic [3:0]   victim_bit;

  logic [255:0] s2_row_next;
  logic [3:0]   s2_valid_next;
  logic [255:0] s3_row_next;
  logic [3:0]   s3_valid_next;
  logic [255:0] s3_row_seen;
  logic [3:0]   s3_valid_seen;

  logic [15:0]  s3_tag;
  logic [3:0]   row_match;
  logic [3:0]   row_bad;
  logic         fill_match;
  logic         fill_bad;
  logic [3:0]   s3_match;
  logic [3:0]   s3_bad;
  logic         s3_hit;
  logic [63:0]  s3_way;
  logic         s3_fail;
  logic         s3_miss;
  logic         fill_limit_bad;
  logic         miss_sent;
  logic         miss_next;

  logic         s1_clk;
  logic         s2_clk;
  logic         s3_clk;
  logic         s4_clk;
  logic         translation_clk;
  logic         miss_clk;

  // ANSWER REGISTER
  // The answer is held until the waiting slot leaves S4, which a freeze can delay.
  rpe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_error_q <= fill_error;
    fill_frame_q <= fill_frame;
    fill_limit_q <= fill_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      fill_ready   <= 1'b0;
      fill_keep    <= 1'b0;
    end else begin
      fill_ready   <= fill_valid_q;
      fill_keep    <= fill_have && !cache_fill;
    end
  end

  // The pin registers have no reset, so no gate stands between a pin and its flop. Both pins are
  // low during reset, and every reset lasts long enough to clear the flops through them.
  always_ff @(posedge clk) begin
    fill_valid_q <= fill_valid;
    invalidate_q <= invalidate;
  end

  // The pin register stands at the slice edge, so the 256 valid bits are cleared from a second
  // register one cycle later. The top follows an invalidation with no beat for several cycles.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      invalidate_clear <= 1'b0;
    end else begin
      invalidate_clear <= invalidate_q;
    end
  end

  assign fill_have = fill_ready || fill_keep;

  // FILL WAY
  // The filled way is built from the S4 copy of the answer, not from the answer register.
  assign fill_apply     = cache_fill && !s4_answer_error;

  // The rows of S1 to S3 are only used as the front moves, and the front moves with a missed
  // slot in S4 only in its fill cycle. Their forward of the filled way is therefore decided
  // from flops, without the stall decode.
  assign fill_forward   = s4_valid && s4_miss && fill_have && !s4_answer_error;
  assign fill_way       = {s4_answer_limit, s4_frame_q, s4_region[15:10], s4_region[9:0],
                           s4_line[21:16]};
  assign fill_valid_set = way_valid[s4_set];

  always_comb begin
    if (!fill_valid_set[0]) begin
      victim_next = 2'd0;
    end else if (!fill_valid_set[1]) begin
      victim_next = 2'd1;
    end else if (!fill_valid_set[2]) begin
      victim_next = 2'd2;
    end else if (!fill_valid_set[3]) begin
      victim_next = 2'd3;
    end else begin
      victim_next = round_robin;
    end
  end

  // The victim is registered. A missed slot waits in S4 for many cycles before its fill, and its
  // set, the valid bits and the round robin do not change in that time.
  always_ff @(posedge clk) begin
    victim <= victim_next;
  end

  assign victim_bit = 4'b0001 << victim;

  // FORWARD CONTROL
  // The forward of the fill cycle and the way it replaces in each row are registered one cycle
  // ahead. The forward can only begin in a cycle in which the front waits, so the sets compared
  // here are those of the next cycle.
  assign fill_forward_next = !front_move
                          && (fill_valid_q ? (s4_valid && s4_miss && !fill_error_q)
                                           : fill_forward_q);

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      fill_forward_q <= 1'b0;
      s2_forward     <= 1'b0;
      s3_forward     <= 1'b0;
      seen_forward   <= 1'b0;
    end else begin
      fill_forward_q <= fill_forward_next;
      s2_forward     <= fill_forward_next && (s1_set == s4_set);
      s3_forward     <= fill_forward_next && (s2_set == s4_set);
      seen_forward   <= fill_forward_next && (s3_set == s4_set);
    end
  end

  assign s2_replace   = victim_bit & {4{s2_forward}};
  assign s3_replace   = victim_bit & {4{s3_forward}};
  assign seen_replace = victim_bit & {4{seen_forward}};

  // The S3 slot and the answer do not change between the cycle before a forward and the forward,
  // so the filled way is compared with the S3 slot one cycle ahead, from the answer register.
  always_ff @(posedge clk) begin
    fill_match_q <= ({s4_region[9:0], s4_line[21:16]} == s3_tag);
    fill_bad_q   <= (s4_region[15:10] != s3_region[15:10])
                 || ((fill_limit_q != 10'd0) && (s3_line_in_page >= fill_limit_q));
  end

  // The victim way is written by a select per way, not by a part-select at a variable offset.
  // Yosys turns that into a shift which its Verilog writer emits with a negative offset for ways
  // 1 to 3, and a simulation of that netlist then reads the way as out of range and loses it.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fill_row[w*64 +: 64] = victim_bit[w] ? fill_way : s4_row[w*64 +: 64];
    end
  end

  // TRANSLATION SRAM
  // A slot held in S1 has its row only on the SRAM output, so the set is read again in every cycle
  // that the front does not move. The fill cycle writes and moves the front, and S0 waits in it.
  assign sram_write   = fill_apply;
  assign sram_enable  = fill_apply || s0_read || (!front_move && s1_valid);
  assign sram_address = front_move ? ((s4_valid && s4_miss) ? s4_set : s0_set) : s1_set;

  rpe_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (fill_row),
    .read_data  (sram_read_data)
  );

  // VALID BITS
  // The valid bits of a fill are written one cycle late, to keep the stall decode out of the 256
  // flops. Nothing reads them in that cycle, because S0 waits in the fill cycle and S1 is then
  // empty, and the next fill is many cycles away.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      fill_apply_q <= 1'b0;
    end else begin
      fill_apply_q <= fill_apply;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q    <= s4_set;
    fill_bits_q   <= fill_valid_set | victim_bit;
    fill_rotate_q <= (fill_valid_set == 4'hf);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n[s / 32] || invalidate_clear) begin
        way_valid[s] <= 4'd0;
      end else if (fill_apply_q && (fill_set_q == 6'(s))) begin
        way_valid[s] <= fill_bits_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0] || invalidate_clear) begin
      round_robin <= 2'd0;
    end else if (fill_apply_q && fill_rotate_q) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  // ROW UPDATES ON A FILL
  // Every slot in S1 to S3 of the filled set takes the new way and its valid bit.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s2_row_next[w*64 +: 64] = s2_replace[w] ? fill_way : sram_read_data[w*64 +: 64];
      s3_row_next[w*64 +: 64] = s3_replace[w] ? fill_way : s2_row[w*64 +: 64];
      s3_row_seen[w*64 +: 64] = seen_replace[w] ? fill_way : s3_row[w*64 +: 64];
    end
  end

  assign s2_valid_next = s1_way_valid | s2_replace;
  assign s3_valid_next = s2_way_valid | s3_replace;
  assign s3_valid_seen = s3_way_valid | seen_replace;

  // S1 REGISTER
  rpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_read),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_set <= s0_set;
  end

  assign s1_way_valid = way_valid[s1_set];

  // S2 ROW REGISTER
  rpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (front_move && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_set       <= s1_set;
    s2_row       <= s2_row_next;
    s2_way_valid <= s2_valid_next;
  end

  // S3 ROW REGISTER
  rpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (front_move && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_set       <= s2_set;
    s3_row       <= s3_row_next;
    s3_way_valid <= s3_valid_next;
  end

  // S3 HIT CHECK
  assign s3_tag = {s3_region[9:0], s3_page_high};

  // The registered ways and the filled way are compared side by side, and the forward only
  // selects between the results. Each way is checked for key and limit on its own, which gives
  // the result of the matching way, since a tag is never in two ways of a set.
  assign fill_match = (fill_way[15:0] == s3_tag);
  assign fill_bad   = (fill_way[21:16] != s3_region[15:10])
                   || ((fill_way[63:54] != 10'd0) && (s3_line_in_page >= fill_way[63:54]));

  always_comb begin
    s3_way = '0;
    for (int w = 0; w < 4; w++) begin
      row_match[w] = s3_way_valid[w] && (s3_row[w*64 +: 16] == s3_tag);
      s3_match[w]  = seen_replace[w] ? fill_match_q : row_match[w];
      row_bad[w]   = (s3_row[w*64 + 16 +: 6] != s3_region[15:10])
                  || ((s3_row[w*64 + 54 +: 10] != 10'd0)
                   && (s3_line_in_page >= s3_row[w*64 + 54 +: 10]));
      s3_bad[w]    = seen_replace[w] ? fill_bad_q : row_bad[w];
      s3_way       = s3_way | (s3_row_seen[w*64 +: 64] & {64{s3_match[w]}});
    end
  end

  assign s3_hit  = (s3_match != 4'd0);
  assign s3_fail = s3_beyond || ((s3_match & s3_bad) != 4'd0);
  assign s3_miss = !s3_beyond && !s3_hit;
  assign s3_good = s3_hit && !s3_fail;

  // S4 REGISTER
  rpe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (front_move && s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_set     <= s3_set;
    s4_row     <= s3_row_seen;
    s4_miss    <= s3_miss;
  end

  // S4 TRANSLATION
  // A slot that missed takes its translation from the answer one cycle after the answer register
  // is loaded, and checks its own line in the page. S4 then always translates from its own
  // registers, at the cost of one cycle of miss latency.
  rpe_clock_gate u_translation_gate (
    .clk         (clk),
    .enable      ((front_move && s3_valid) || fill_valid_q),
    .test_enable (scan_en),
    .gated_clk   (translation_clk)
  );

  assign fill_limit_bad = (fill_limit_q != 10'd0) && (s4_line[9:0] >= fill_limit_q);

  always_ff @(posedge translation_clk) begin
    s4_fail_q        <= s4_wait ? (fill_error_q || fill_limit_bad) : s3_fail;
    s4_frame_q       <= s4_wait ? fill_frame_q : s3_way[53:22];
    s4_frame_inverse <= ~(s4_wait ? fill_frame_q : s3_way[53:22]);
    s4_answer_error  <= fill_error_q;
    s4_answer_limit  <= fill_limit_q;
  end

  assign s4_fail       = s4_fail_q;
  assign s4_frame      = s4_frame_q;
  assign fill_arrive   = fill_valid_q;
  assign fill_good     = !(fill_error_q || fill_limit_bad);

  // The wait for the answer is registered from the slot that S4 will hold. A slot that enters
  // S4 waits when it missed, and a waiting slot stops waiting once its answer arrives.
  assign s4_wait_next = front_move ? (s3_valid && s3_miss) : (s4_wait && !fill_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      s4_wait <= 1'b0;
    end else begin
      s4_wait <= s4_wait_next;
    end
  end

  // MISS REQUEST
  assign miss_next = s4_valid && s4_miss && !miss_sent;

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      miss_valid <= 1'b0;
      miss_sent  <= 1'b0;
    end else begin
      miss_valid <= miss_next;
      miss_sent  <= (miss_sent || miss_next) && !cache_fill;
    end
  end

  rpe_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_next),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_region <= s4_region;
    miss_page   <= s4_line[21:10];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n[0]) begin
      assert (!(fill_valid && !(miss_sent && !fill_have)));
      assert (!(cache_fill && !(s4_valid && s4_miss && fill_have)));
      assert (!(fill_valid_q && !(s4_valid && s4_miss && !fill_have && !front_move)));
      assert (!(invalidate_clear && (s1_valid || s2_valid || s3_valid || s4_valid)));
      assert (!(front_move && (fill_forward != fill_apply)));
      assert (!(fill_apply_q && (fill_apply || s1_valid || invalidate_clear)));
      assert (fill_forward_q == fill_forward);
      assert (!(fill_forward && (s3_set == s4_set)
                && ((fill_match_q != fill_match) || (fill_bad_q != fill_bad))));
      assert (!(((front_move && s3_valid) || fill_valid_q) && (s4_wait != fill_valid_q)));
      assert (!(fill_forward && (victim != victim_next)));
      assert (s4_wait == (s4_valid && s4_miss && !fill_have));
      assert (!(s3_valid && ((s3_match & (s3_match - 4'd1)) != 4'd0)));
      assert (!(s3_valid && (s3_match != (s3_valid_seen & {s3_row_seen[192 +: 16] == s3_tag,
                                                           s3_row_seen[128 +: 16] == s3_tag,
                                                           s3_row_seen[64 +: 16] == s3_tag,
                                                           s3_row_seen[0 +: 16] == s3_tag}))));
    end
  end

endmodule
