// Placement slice that writes one line slot per cycle and reports completed messages.
module rpe_slice #(
  parameter int WRITE_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,              // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_byte_en,
  input  logic [5:0]   beat_entry,
  input  logic [15:0]  beat_region,
  input  logic [31:0]  beat_offset,
  input  logic [7:0]   beat_packet,
  input  logic         beat_end,
  input  logic         beat_last,
  output logic         beat_hold,
  output logic         idle,

  output logic         miss_valid,
  output logic [15:0]  miss_region,
  output logic [11:0]  miss_page,
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [31:0]  fill_frame,
  input  logic [9:0]   fill_limit,
  input  logic         invalidate,

  output logic [2:0]   wo_count,
  output logic [41:0]  wo_line,
  output logic [511:0] wo_data,
  output logic [63:0]  wo_strb,
  output logic [5:0]   wo_entry,
  input  logic         wo_grant,

  input  logic         resp_valid,
  input  logic [5:0]   resp_entry,
  input  logic         resp_error,

  output logic         done_valid,
  output logic         done_kind,
  output logic [5:0]   done_entry,
  output logic [8:0]   done_count,
  output logic         done_error,
  input  logic         done_ack
);

  // RESET
  // The reset input is registered beside its pin and then once more for each group of control
  // flops, so every copy is placed among its own few hundred loads and the wire across the slice
  // carries only the copies. The control flops clear one edge later than those of the top's units.
  logic       reset_n;                  // beside the pin
  logic       stage_reset_n;            // stage valids, stalls and idle
  logic       skid_reset_n;
  logic       former_reset_n;
  logic [1:0] cache_reset_n;            // control and sets 0 to 31, sets 32 to 63
  logic [1:0] combine_reset_n;          // line valids and control, sweep
  logic       bitmap_reset_n;
  logic       queue_reset_n;
  logic [5:0] tracker_reset_n;          // counters by quarter, inputs and total, flags and sequence

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Synthesis merges registers that share their input, so each copy also takes its own output in
  // a term that is always true. The mapper removes the term after the merge has run.
  always_ff @(posedge clk) begin
    stage_reset_n   <= reset_n && (stage_reset_n || reset_n);
    skid_reset_n    <= reset_n && (skid_reset_n || reset_n);
    former_reset_n  <= reset_n && (former_reset_n || reset_n);
    cache_reset_n   <= {2{reset_n}} & (cache_reset_n | {2{reset_n}});
    combine_reset_n <= {2{reset_n}} & (combine_reset_n | {2{reset_n}});
    bitmap_reset_n  <= reset_n && (bitmap_reset_n || reset_n);
    queue_reset_n   <= reset_n && (queue_reset_n || reset_n);
    tracker_reset_n <= {6{reset_n}} & (tracker_reset_n | {6{reset_n}});
  end

  // SKID AND S0
  logic         head_valid;
  logic [575:0] head_data;
  logic [2:0]   head_select;
  logic [63:0]  entry_control [3];
  logic         skid_empty;
  logic         consume;
  logic         s0_slot;
  logic         s0_flush;
  logic         s0_merge;
  logic [5:0]   s0_shift;
  logic [5:0]   s0_entry;
  logic [15:0]  s0_region;
  logic [7:0]   s0_packet;
  logic         s0_last;
  logic         s0_packet_end;
  logic [21:0]  s0_line;
  logic [5:0]   s0_set;
  logic         s0_beyond;
  logic [511:0] s0_data;
  logic [63:0]  s0_byte_en;
  logic         residual_valid;

  // stage valids
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  logic         s4_valid;
  logic         s5_valid;
  logic         s6_valid;

  // slot fields by stage
  logic [5:0]   s1_entry;
  logic [15:0]  s1_region;
  logic [7:0]   s1_packet;
  logic         s1_last;
  logic         s1_packet_end;
  logic [21:0]  s1_line;
  logic         s1_beyond;
  logic [5:0]   s2_entry;
  logic [15:0]  s2_region;
  logic [7:0]   s2_packet;
  logic         s2_last;
  logic         s2_packet_end;
  logic [21:0]  s2_line;
  logic         s2_beyond;
  logic [5:0]   s3_entry;
  logic [15:0]  s3_region;
  logic [7:0]   s3_packet;
  logic         s3_last;
  logic         s3_packet_end;
  logic [21:0]  s3_line;
  logic         s3_beyond;
  logic [5:0]   s4_entry;
  logic [15:0]  s4_region;
  logic [7:0]   s4_packet;
  logic         s4_last;
  logic         s4_packet_end;
  logic [21:0]  s4_line;
  logic [5:0]   s5_entry;
  logic [7:0]   s5_packet;
  logic         s5_packet_end;
  logic         s6_complete;
  logic [5:0]   s6_entry;

  // S4 line and translation
  logic [511:0] s4_data;
  logic [63:0]  s4_mask;
  logic         s4_full;
  logic         s3_partial;
  logic         s3_full;
  logic         s4_partial;
  logic         s3_good;
  logic         s4_miss;
  logic         s4_wait;
  logic         s4_fail;
  logic         fill_arrive;
  logic         fill_good;
  logic [31:0]  s4_frame;
  logic [31:0]  s4_frame_inverse;
  logic [41:0]  s4_physical;
  logic         fill_have;

  // stalls of this cycle, decoded from flops for the checks and the queue's input select
  logic         s4_push_possible;
  logic         side_can_move;
  logic         freeze_queue;
  logic         freeze_side;
  logic         freeze_total;
  logic         freeze_early;
  logic         sweep_allow;
  logic         bitmap_hold;
  logic         s4_hold;
  logic         s4_missed;

  // stalls of the next cycle
  logic         s4_valid_next;
  logic         s4_push_possible_next;
  logic         take_side;
  logic         queue_push;
  logic [2:0]   queue_bound;
  logic         side_held_next;
  logic         side_can_move_next;
  logic         freeze_next;
  logic         bitmap_hold_next;
  logic         s4_wait_next;
  logic         combine_hold_next;
  logic         s4_hold_next;
  logic         move_next;

  // registered stall copies, one per group of loads
  logic         stage_move;
  logic         former_move;
  logic         rotator_move;
  logic         cache_move;
  logic         combine_move;
  logic         bitmap_move;
  logic         queue_move;
  logic         tracker_move;
  logic         stage_freeze;
  logic         combine_freeze;
  logic         sweep_freeze;
  logic         bitmap_freeze;
  logic         tracker_freeze;

  logic         freeze;
  logic         front_move;
  logic         s0_read;
  logic         s4_advance;
  logic         s5_advance;

  // write-combining buffer
  logic         sweep_hold;
  logic         write_hold;
  logic         sweep_pending;
  logic         sweep_inflight;
  logic         sweep_room;
  logic         side_push;
  logic [41:0]  side_line;
  logic [511:0] side_data;
  logic [63:0]  side_strb;
  logic [5:0]   side_entry;
  logic         s5_may_push;
  logic         s5_evict;
  logic [5:0]   s5_evict_owner;

  // queue, bitmap and tracker
  logic [2:0]   queue_count;
  logic         side_held;
  logic         s4_push;
  logic         s5_full;
  logic         sweep_match;
  logic         sweep_active;
  logic [5:0]   sweep_entry;
  logic [63:0]  query_select;
  logic [8:0]   entry_count;
  logic         clear;
  logic [5:0]   clear_entry;
  logic [63:0]  clear_select;
  logic         total_high;
  logic         total_high_next;
  logic         total_high_early;
  logic         total_near;
  logic         s4_full_next;
  logic         s5_may_push_next;
  logic         total_low;

  logic         s1_clk;
  logic         s2_clk;
  logic         s3_clk;
  logic         s4_clk;
  logic         s5_clk;
  logic         s6_clk;

  assign scan_out = 16'd0;

  // INPUT SKID
  rpe_slice_skid u_skid (
    .clk           (clk),
    .rst_n         (skid_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_word     ({beat_data, beat_byte_en, beat_entry, beat_region, beat_offset, beat_packet,
                     beat_end, beat_last}),
    .consume       (consume),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_select   (head_select),
    .entry_control (entry_control),
    .empty         (skid_empty),
    .beat_hold     (beat_hold)
  );

  // S0 SLOT FORMATION
  rpe_slice_former u_former (
    .clk             (clk),
    .rst_n           (former_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_select     (head_select),
    .entry_control   (entry_control),
    .move            (former_move && !s4_missed),
    .slot_valid      (s0_slot),
    .consume         (consume),
    .slot_flush      (s0_flush),
    .slot_merge      (s0_merge),
    .slot_shift      (s0_shift),
    .slot_entry      (s0_entry),
    .slot_region     (s0_region),
    .slot_packet     (s0_packet),
    .slot_last       (s0_last),
    .slot_packet_end (s0_packet_end),
    .slot_line       (s0_line),
    .slot_set        (s0_set),
    .slot_beyond     (s0_beyond),
    .slot_data       (s0_data),
    .slot_byte_en    (s0_byte_en),
    .residual_valid  (residual_valid)
  );

  // STALLS
  // The freeze and the front's move are decided one cycle ahead and kept in a flop for each group
  // of loads, so the decode and each copy's wire to its loads take a whole cycle.
  // A freeze stops S0 to S6 and the sweep, and is raised when the queue or the side buffer could
  // overflow. Up to two counts are in their register and two more can start, so the total is
  // held at 250 to keep it within 256.
  // Whether the S4 slot may push a full line is registered from the slot that S4 will hold, and
  // taken again from the answer when it arrives.
  assign s4_push_possible_next = front_move ? (s3_valid && s3_full && s3_good)
                               : fill_arrive ? (s4_valid && s4_full && fill_good)
                               : s4_push_possible;

  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      s4_push_possible <= 1'b0;
    end else begin
      s4_push_possible <= s4_push_possible_next;
    end
  end

  assign side_can_move = !(s4_valid && s4_full) && (queue_count < 3'(WRITE_QUEUE_DEPTH));
  assign freeze_queue  = (queue_count >= 3'(WRITE_QUEUE_DEPTH)) && s4_push_possible;
  assign freeze_side   = side_held && s5_may_push && !side_can_move;
  assign freeze_total  = total_high;
  assign freeze_early  = freeze_side || freeze_total;
  assign sweep_allow   = total_low;
  assign s4_missed     = s4_valid && s4_miss;
  assign s4_hold       = s4_wait || (s4_valid && (bitmap_hold || sweep_hold || write_hold));

  // The grant of this cycle arrives too late to be counted, so the next cycle's queue is taken
  // to hold every line that it holds now and the one pushed in this cycle. At the top's grant
  // rate the queue then streams at one line per cycle from a depth of 4. A full queue freezes
  // when S4 will hold any full line, so the S3 translation check stays out of the decode. The
  // total is taken without this cycle's response, whose take waits for a 64-way busy select.
  assign take_side          = side_held && (queue_count < 3'(WRITE_QUEUE_DEPTH))
                           && !(s4_valid && s4_full && !freeze_early);
  assign queue_push         = s4_push || take_side;
  assign queue_bound        = queue_count + 3'(queue_push);
  assign side_held_next     = (side_held && !take_side) || side_push;
  assign side_can_move_next = !s4_full_next && (queue_bound < 3'(WRITE_QUEUE_DEPTH));
  assign freeze_next = ((queue_bound >= 3'(WRITE_QUEUE_DEPTH)) && s4_full_next)
                    || (side_held_next && s5_may_push_next && !side_can_move_next)
                    || total_high_early;

  // The sweep's room is registered from the side buffer and the S5 slot of the next cycle, so the
  // sweep read does not wait for the decode of the S5 kind.
  always_ff @(posedge clk) begin
    if (!combine_reset_n[1]) begin
      sweep_room <= 1'b1;
    end else begin
      sweep_room <= !side_held_next && !s5_may_push_next;
    end
  end

  // The packet-end hold is registered from the slots that S4 and S5 will hold, to keep it out of
  // the stall decode.
  assign bitmap_hold_next = (front_move ? (s3_valid && s3_packet_end) : (s4_valid && s4_packet_end))
                         && (freeze ? (s5_valid && s5_packet_end) : (s4_advance && s4_packet_end));

  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      bitmap_hold <= 1'b0;
    end else begin
      bitmap_hold <= bitmap_hold_next;
    end
  end

  assign s4_valid_next = front_move ? s3_valid : s4_valid;
  assign s4_hold_next  = s4_wait_next
                      || (s4_valid_next && (bitmap_hold_next || combine_hold_next));
  assign move_next     = !freeze_next && !s4_hold_next;

  // Synthesis merges registers that share their input, so each copy also takes its own output in
  // a term that is always true, as the reset copies do.
  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      stage_move     <= 1'b1;
      rotator_move   <= 1'b1;
      stage_freeze   <= 1'b0;
    end else begin
      stage_move     <= move_next && (stage_move || move_next);
      rotator_move   <= move_next && (rotator_move || move_next);
      stage_freeze   <= freeze_next && (stage_freeze || freeze_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!former_reset_n) begin
      former_move <= 1'b1;
    end else begin
      former_move <= move_next && (former_move || move_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!cache_reset_n[0]) begin
      cache_move <= 1'b1;
    end else begin
      cache_move <= move_next && (cache_move || move_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!combine_reset_n[0]) begin
      combine_move   <= 1'b1;
      combine_freeze <= 1'b0;
    end else begin
      combine_move   <= move_next && (combine_move || move_next);
      combine_freeze <= freeze_next && (combine_freeze || freeze_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!combine_reset_n[1]) begin
      sweep_freeze <= 1'b0;
    end else begin
      sweep_freeze <= freeze_next && (sweep_freeze || freeze_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!bitmap_reset_n) begin
      bitmap_move   <= 1'b1;
      bitmap_freeze <= 1'b0;
    end else begin
      bitmap_move   <= move_next && (bitmap_move || move_next);
      bitmap_freeze <= freeze_next && (bitmap_freeze || freeze_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      queue_move <= 1'b1;
    end else begin
      queue_move <= move_next && (queue_move || move_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!tracker_reset_n[4]) begin
      tracker_move   <= 1'b1;
      tracker_freeze <= 1'b0;
    end else begin
      tracker_move   <= move_next && (tracker_move || move_next);
      tracker_freeze <= freeze_next && (tracker_freeze || freeze_next);
    end
  end

  // stage group
  assign freeze      = stage_freeze;
  assign front_move  = stage_move;
  assign s0_read     = front_move && !s4_missed && s0_slot;
  assign s4_advance  = front_move && s4_valid;
  assign s5_advance  = !freeze && s5_valid;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      if (front_move) begin
        s1_valid <= s0_read;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid;
      end
      if (!freeze) begin
        s5_valid <= s4_advance;
        s6_valid <= s5_valid;
      end
    end
  end

  // SLOT FIELDS
  rpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_read),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_entry      <= s0_entry;
    s1_region     <= s0_region;
    s1_packet     <= s0_packet;
    s1_last       <= s0_last;
    s1_packet_end <= s0_packet_end;
    s1_line       <= s0_line;
    s1_beyond     <= s0_beyond;
  end

  rpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (front_move && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_entry      <= s1_entry;
    s2_region     <= s1_region;
    s2_packet     <= s1_packet;
    s2_last       <= s1_last;
    s2_packet_end <= s1_packet_end;
    s2_line       <= s1_line;
    s2_beyond     <= s1_beyond;
  end

  rpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (front_move && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_entry      <= s2_entry;
    s3_region     <= s2_region;
    s3_packet     <= s2_packet;
    s3_last       <= s2_last;
    s3_packet_end <= s2_packet_end;
    s3_line       <= s2_line;
    s3_beyond     <= s2_beyond;
  end

  rpe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (front_move && s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_entry      <= s3_entry;
    s4_region     <= s3_region;
    s4_packet     <= s3_packet;
    s4_last       <= s3_last;
    s4_packet_end <= s3_packet_end;
    s4_line       <= s3_line;
  end

  rpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_advance),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_entry      <= s4_entry;
    s5_packet     <= s4_packet;
    s5_packet_end <= s4_packet_end;
  end

  rpe_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_advance),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_complete <= s5_packet_end && s5_full;
    s6_entry    <= s5_entry;
  end

  // ROTATOR
  rpe_slice_rotator u_rotator (
    .clk        (clk),
    .scan_en    (scan_en),
    .s1_load    (rotator_move && !s4_missed && s0_slot),
    .s0_data    (s0_data),
    .s0_byte_en (s0_byte_en),
    .s0_shift   (s0_shift),
    .s0_flush   (s0_flush),
    .s0_merge   (s0_merge),
    .s2_load    (rotator_move && s1_valid),
    .s3_load    (rotator_move && s2_valid),
    .s4_load    (rotator_move && s3_valid),
    .s4_data    (s4_data),
    .s4_mask    (s4_mask),
    .s3_partial (s3_partial),
    .s3_full    (s3_full),
    .s4_full    (s4_full),
    .s4_partial (s4_partial)
  );

  // TRANSLATION CACHE
  rpe_slice_tcache u_tcache (
    .clk             (clk),
    .rst_n           (cache_reset_n),
    .scan_en         (scan_en),
    .s0_read         (cache_move && !s4_missed && s0_slot),
    .s0_set          (s0_set),
    .front_move      (cache_move),
    .s1_valid        (s1_valid),
    .s2_valid        (s2_valid),
    .s3_valid        (s3_valid),
    .s4_valid        (s4_valid),
    .cache_fill      (cache_move && s4_missed),
    .s3_region       (s3_region),
    .s3_page_high    (s3_line[21:16]),
    .s3_line_in_page (s3_line[9:0]),
    .s3_beyond       (s3_beyond),
    .s4_region       (s4_region),
    .s4_line         (s4_line),
    .fill_valid      (fill_valid),
    .fill_error      (fill_error),
    .fill_frame      (fill_frame),
    .fill_limit      (fill_limit),
    .invalidate      (invalidate),
    .s3_good         (s3_good),
    .s4_miss         (s4_miss),
    .fill_have       (fill_have),
    .fill_arrive     (fill_arrive),
    .fill_good       (fill_good),
    .s4_wait         (s4_wait),
    .s4_wait_next    (s4_wait_next),
    .s4_fail         (s4_fail),
    .s4_frame        (s4_frame),
    .s4_frame_inverse (s4_frame_inverse),
    .miss_valid      (miss_valid),
    .miss_region     (miss_region),
    .miss_page       (miss_page)
  );

  assign s4_physical  = {s4_frame, s4_line[9:0]};
  assign s4_full_next = front_move ? (s3_valid && s3_full) : (s4_valid && s4_full);
  assign s4_push      = front_move && s4_push_possible;

  // WRITE-COMBINING BUFFER
  rpe_slice_wcbuf u_wcbuf (
    .clk            (clk),
    .rst_n          (combine_reset_n),
    .scan_en        (scan_en),
    .front_move     (combine_move),
    .s3_partial     (s3_valid && s3_partial),
    .s3_load        (combine_move && s2_valid),
    .s2_index       (s2_line[6:0]),
    .s3_index       (s3_line[6:0]),
    .s4_load        (combine_move && s3_valid),
    .s4_advance     (combine_move && s4_valid),
    .s4_partial     (s4_valid && s4_partial),
    .s4_fail        (s4_fail),
    .s4_physical    (s4_physical),
    .s4_frame_inverse (s4_frame_inverse),
    .s4_entry       (s4_entry),
    .s4_data        (s4_data),
    .s4_mask        (s4_mask),
    .freeze         (combine_freeze),
    .sweep_freeze   (sweep_freeze),
    .sweep_match    (sweep_match),
    .sweep_active   (sweep_active),
    .sweep_entry    (sweep_entry),
    .sweep_room     (sweep_room),
    .sweep_allow    (sweep_allow),
    .sweep_hold     (sweep_hold),
    .write_hold     (write_hold),
    .hold_next      (combine_hold_next),
    .sweep_pending  (sweep_pending),
    .sweep_inflight (sweep_inflight),
    .side_push      (side_push),
    .side_line      (side_line),
    .side_data      (side_data),
    .side_strb      (side_strb),
    .side_entry     (side_entry),
    .s5_may_push    (s5_may_push),
    .s5_may_push_next (s5_may_push_next),
    .s5_evict       (s5_evict),
    .s5_evict_owner (s5_evict_owner)
  );

  // COMPLETION BITMAPS
  rpe_slice_bitmap u_bitmap (
    .clk         (clk),
    .rst_n       (bitmap_reset_n),
    .scan_en     (scan_en),
    .s4_load     (bitmap_move && s3_valid),
    .s3_entry    (s3_entry),
    .s4_read     (bitmap_move && s4_valid && s4_packet_end),
    .s4_entry    (s4_entry),
    .s4_packet   (s4_packet),
    .s4_last     (s4_last),
    .freeze      (bitmap_freeze),
    .s5_end      (s5_valid && s5_packet_end),
    .s5_entry    (s5_entry),
    .s5_packet   (s5_packet),
    .s5_full     (s5_full),
    .clear       (clear),
    .clear_entry (clear_entry),
    .clear_select (clear_select),
    .query_select (query_select),
    .query_count (entry_count)
  );

  // WRITE-OUT QUEUE
  rpe_slice_outq #(
    .DEPTH (WRITE_QUEUE_DEPTH)
  ) u_outq (
    .clk         (clk),
    .rst_n       (queue_reset_n),
    .scan_en     (scan_en),
    .s4_full     (s4_valid && s4_full),
    .freeze_early (freeze_early),
    .s4_full_next (queue_move ? (s3_valid && s3_full) : (s4_valid && s4_full)),
    .total_high_next (total_high_next),
    .s5_may_push_next (s5_may_push_next),
    .s4_push     (queue_move && s4_push_possible),
    .s4_line     (s4_physical),
    .s4_data     (s4_data),
    .s4_entry    (s4_entry),
    .side_push   (side_push),
    .side_line   (side_line),
    .side_data   (side_data),
    .side_strb   (side_strb),
    .side_entry  (side_entry),
    .wo_grant    (wo_grant),
    .wo_count    (wo_count),
    .queue_count (queue_count),
    .wo_line     (wo_line),
    .wo_data     (wo_data),
    .wo_strb     (wo_strb),
    .wo_entry    (wo_entry),
    .side_held   (side_held)
  );

  // COUNTERS AND DONE EVENTS
  rpe_slice_tracker u_tracker (
    .clk               (clk),
    .rst_n             (tracker_reset_n),
    .scan_en           (scan_en),
    .count_s4          (tracker_move && s4_push_possible),
    .count_s4_entry    (s4_entry),
    .count_side        (side_push),
    .count_side_entry  (side_entry),
    .error_mark        (tracker_move && s4_valid && s4_fail),
    .error_entry       (s4_entry),
    .resp_valid        (resp_valid),
    .resp_entry        (resp_entry),
    .resp_error        (resp_error),
    .complete_valid    (!tracker_freeze && s6_valid && s6_complete),
    .complete_entry    (s6_entry),
    .s5_evict          (s5_evict),
    .s5_evict_owner    (s5_evict_owner),
    .sweep_pending     (sweep_pending),
    .sweep_inflight    (sweep_inflight),
    .sweep_match       (sweep_match),
    .sweep_active      (sweep_active),
    .sweep_entry       (sweep_entry),
    .query_select      (query_select),
    .entry_count       (entry_count),
    .clear             (clear),
    .clear_entry       (clear_entry),
    .clear_select      (clear_select),
    .total_high        (total_high),
    .total_high_next   (total_high_next),
    .total_high_early  (total_high_early),
    .total_high_n      (),
    .total_low         (total_low),
    .done_valid        (done_valid),
    .done_kind         (done_kind),
    .done_entry        (done_entry),
    .done_count        (done_count),
    .done_error        (done_error),
    .done_ack          (done_ack)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= skid_empty && !residual_valid
           && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    total_near <= total_high_early;
  end

  always_ff @(posedge clk) begin
    if (stage_reset_n) begin
      assert (!(s4_push && (queue_count >= 3'(WRITE_QUEUE_DEPTH))));
      assert (!(invalidate && !idle));
      assert (bitmap_hold == (s4_valid && s4_packet_end && s5_valid && s5_packet_end));
      assert (s4_push_possible == (s4_valid && s4_full && !s4_fail && (!s4_miss || fill_have)));
      assert (WRITE_QUEUE_DEPTH >= 1 && WRITE_QUEUE_DEPTH <= 4);
      assert ({former_move, rotator_move, cache_move, combine_move, bitmap_move, queue_move,
               tracker_move} == {7{stage_move}});
      assert ({combine_freeze, sweep_freeze, bitmap_freeze, tracker_freeze} == {4{stage_freeze}});
      assert (front_move == (!freeze && !s4_hold));
      assert (!((freeze_queue || freeze_early) && !freeze));
      assert (!(freeze && !freeze_queue && !freeze_early && !total_near
                && (queue_count + 3'd1 < 3'(WRITE_QUEUE_DEPTH))));
      assert (queue_count <= 3'(WRITE_QUEUE_DEPTH));
      assert (sweep_room == (!side_held && !s5_may_push));
    end
  end

endmodule
