// Write-combining buffer of 128 partial lines with its completion sweep.
module rpe_slice_wcbuf (
  input  logic         clk,
  input  logic [1:0]   rst_n,                // line valids and control, sweep
  input  logic         scan_en,

  // S3 and S4 slots
  input  logic         front_move,
  input  logic         s3_load,              // the S2 slot moves into S3
  input  logic [6:0]   s2_index,
  input  logic         s3_partial,
  input  logic [6:0]   s3_index,
  input  logic         s4_load,              // the S3 slot moves into S4
  input  logic         s4_advance,
  input  logic         s4_partial,
  input  logic         s4_fail,
  input  logic [41:0]  s4_physical,
  input  logic [31:0]  s4_frame_inverse,     // s4_physical[41:10] inverted
  input  logic [5:0]   s4_entry,
  input  logic [511:0] s4_data,
  input  logic [63:0]  s4_mask,
  input  logic         freeze,
  input  logic         sweep_freeze,         // the freeze, from copies placed by the sweep

  // completion sweep
  input  logic         sweep_match,          // build the match vector of sweep_entry
  input  logic         sweep_active,
  input  logic [5:0]   sweep_entry,
  input  logic         sweep_room,           // the side buffer can take the swept line
  input  logic         sweep_allow,          // the swept line can still be counted
  output logic         sweep_hold,           // the sweep takes the read port from the S4 slot
  output logic         write_hold,           // the S6 slot writes the S4 slot's index
  output logic         hold_next,            // either hold in the next cycle
  output logic         sweep_pending,
  output logic         sweep_inflight,

  // line pushed out of S5 or by the sweep
  output logic         side_push,
  output logic [41:0]  side_line,
  output logic [511:0] side_data,
  output logic [63:0]  side_strb,
  output logic [5:0]   side_entry,

  // S5 state
  output logic         s5_may_push,
  output logic         s5_may_push_next,
  output logic         s5_evict,
  output logic [5:0]   s5_evict_owner
);

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_ALLOC = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;
  localparam logic [1:0] KIND_EVICT = 2'd3;

  // line tags
  logic [34:0]  line_tag [128];              // physical line [41:7]
  logic [5:0]   line_owner [128];
  logic [127:0] line_valid;

  // S3 row read and S4 decision
  logic [127:0] s3_row_select;               // one-hot S3 index
  logic         s3_select_clk;
  logic [34:0]  s3_row_tag;
  logic [5:0]   s3_row_owner;
  logic         s3_row_valid;
  logic         s3_forward;
  logic         s3_same_index;               // S3 and S4 indexes equal, registered as they move
  logic         s3_cleared;
  logic [34:0]  s4_row_tag;
  logic [5:0]   s4_row_owner;
  logic         s4_row_valid;
  logic         s4_cleared;
  logic         s4_row_clk;
  logic [6:0]   s4_index;
  logic         s4_reads;
  logic         wc_action;
  logic [6:0]   lookup_index;
  logic         lookup_hit;
  logic [1:0]   s4_kind;
  logic [34:0]  sweep_tag;

  // S5
  logic [1:0]   s5_kind;
  logic         s5_merge;                    // two copies of the merge kind for the line selects
  logic         s5_merge_n;
  logic         s5_merge_side_n;             // third copy, for the side line, strobes and entry
  logic         s6_hit_n;                    // inverted copy of s6_hit for half of the old line
  logic [63:0]  side_new;
  logic [63:0]  side_keep;
  logic [6:0]   s5_index;
  logic [41:0]  s5_physical;
  logic [5:0]   s5_entry;
  logic [511:0] s5_new_data;
  logic [63:0]  s5_new_mask;
  logic [41:0]  s5_old_line;
  logic [5:0]   s5_old_owner;
  logic         s5_advance;
  logic         s5_push;
  logic         sweep_capture;
  logic [41:0]  sweep_line;
  logic         s6_hit;
  logic [511:0] old_data;
  logic [63:0]  old_mask;
  logic [63:0]  keep_old;
  logic [63:0]  merged_mask;
  logic [511:0] merged_data;
  logic         merged_full;

  // S6
  logic         s6_write;
  logic [6:0]   s6_index;
  logic [511:0] s6_data;
  logic [63:0]  s6_merged_mask;
  logic         s6_full;
  logic [63:0]  s6_mask;

  // register files
  logic         read_enable;
  logic [6:0]   read_address;
  logic [511:0] read_data;
  logic [63:0]  read_mask;
  logic         write_enable;
  logic         reread;

  // sweep
  logic [127:0] sweep_vector;
  logic [127:0] match_vector;
  logic [127:0] sweep_next;
  logic [127:0] s4_index_bit;               // one-hot S4 index
  logic         vector_any;
  logic         vector_other;                // a bit beside the S4 index
  logic         vector_after_pick;
  logic         match_any;
  logic         match_other;
  logic [6:0]   pick_next;
  logic [127:0] pick_next_bit;
  logic         lower_seen;
  logic [6:0]   sweep_pick;
  logic [127:0] sweep_pick_bit;              // one-hot sweep_pick
  logic         pick_stale;
  logic [127:0] pick_bit;
  logic [127:0] write_bit;
  logic         sweep_request;
  logic         sweep_priority;
  logic         sweep_priority_next;
  logic         s4_partial_next;
  logic         write_hold_next;
  logic         sweep_go;

  logic         s5_clk;
  logic         s6_clk;
  logic         sweep_clk;

  assign s4_index  = s4_physical[6:0];
  assign s4_reads  = s4_advance && s4_partial;
  assign wc_action = s4_reads && !s4_fail;

  // SWEEP PICK
  // The lowest index of the vector is registered. A pick that the S4 slot clears in the same cycle
  // is marked stale, and so is the first one after the vector is loaded.
  always_comb begin
    pick_next = 7'd0;
    for (int i = 127; i >= 0; i--) begin
      if (sweep_vector[i]) begin
        pick_next = 7'(i);
      end
    end
  end

  always_comb begin
    lower_seen = 1'b0;
    for (int i = 0; i < 128; i++) begin
      pick_next_bit[i] = sweep_vector[i] && !lower_seen;
      lower_seen       = lower_seen || sweep_vector[i];
    end
  end

  always_ff @(posedge clk) begin
    sweep_pick     <= pick_next;
    sweep_pick_bit <= pick_next_bit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      pick_stale <= 1'b1;
    end else begin
      pick_stale <= sweep_match || (wc_action && (s4_index == pick_next));
    end
  end

  // S3 ROW READ
  // The tag, owner and valid bit of the S3 index are registered as the slot moves into S4, so S4
  // only compares. The S4 slot that leaves in the same cycle may write that index, and the sweep
  // may clear it, so both are forwarded. While the row waits in S4 only the sweep can change it.
  // The row select is decoded in S2 and registered one-hot beside the rows.
  rpe_clock_gate u_s3_select_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (s3_select_clk)
  );

  always_ff @(posedge s3_select_clk) begin
    s3_row_select <= 128'd1 << s2_index;
  end

  always_comb begin
    s3_row_tag   = '0;
    s3_row_owner = '0;
    s3_row_valid = 1'b0;
    for (int i = 0; i < 128; i++) begin
      s3_row_tag   = s3_row_tag | (line_tag[i] & {35{s3_row_select[i]}});
      s3_row_owner = s3_row_owner | (line_owner[i] & {6{s3_row_select[i]}});
      s3_row_valid = s3_row_valid | (line_valid[i] & s3_row_select[i]);
    end
  end

  // The S4 slot leaves whenever the front loads S4, so its write is known from flops here. The
  // index compare is registered from the indexes that S3 and S4 will hold.
  always_ff @(posedge clk) begin
    s3_same_index <= ((s4_load ? s3_index : s4_index) == (s3_load ? s2_index : s3_index));
  end

  assign s3_forward = s4_partial && !s4_fail && s3_same_index;
  assign s3_cleared = sweep_go && (sweep_pick == s3_index);
  assign s4_cleared = sweep_go && (sweep_pick == s4_index);

  rpe_clock_gate u_s4_row_gate (
    .clk         (clk),
    .enable      (s4_load),
    .test_enable (scan_en),
    .gated_clk   (s4_row_clk)
  );

  always_ff @(posedge s4_row_clk) begin
    s4_row_tag   <= s3_forward ? s4_physical[41:7] : s3_row_tag;
    s4_row_owner <= s3_forward ? s4_entry : s3_row_owner;
    s4_index_bit <= s3_row_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      s4_row_valid <= 1'b0;
    end else if (s4_load) begin
      s4_row_valid <= s3_forward || (s3_row_valid && !s3_cleared);
    end else if (s4_cleared) begin
      s4_row_valid <= 1'b0;
    end
  end

  // S4 DECISION
  assign lookup_hit = (s4_row_tag == s4_physical[41:7]) && (s4_row_owner == s4_entry);

  // A line of another address or of another message is pushed out as a strobed write under its
  // own owner before the new slot takes the index. The kind is decided without the stall, which
  // only selects it as the slot leaves.
  always_comb begin
    if (!s4_row_valid) begin
      s4_kind = KIND_ALLOC;
    end else if (lookup_hit) begin
      s4_kind = KIND_MERGE;
    end else begin
      s4_kind = KIND_EVICT;
    end
  end

  // A read of the index that the S6 slot writes in the same cycle would give no data, so the S4
  // slot waits a cycle. Slots two apart on one line are rare, since neighbours are forwarded in S5.
  // The hold is registered from the slots that S4 and S6 will hold.
  assign s4_partial_next = front_move ? s3_partial : s4_partial;
  assign write_hold_next = s4_partial_next
                        && (freeze ? s6_write : (s5_kind != KIND_NONE))
                        && ((front_move ? s3_index : s4_index) == (freeze ? s6_index : s5_index));

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      write_hold <= 1'b0;
    end else begin
      write_hold <= write_hold_next;
    end
  end

  // TAG, OWNER AND VALID
  for (genvar i = 0; i < 128; i++) begin : g_tag
    logic tag_clk;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (wc_action && s4_index_bit[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [34:0] tag;
    logic [5:0]  owner;

    // The 128 rows take the frame from their own copy, kept inverted so that synthesis cannot
    // merge it with the frame register, and placed among the rows.
    always_ff @(posedge tag_clk) begin
      tag   <= {~s4_frame_inverse, s4_physical[9:7]};
      owner <= s4_entry;
    end

    assign line_tag[i]   = tag;
    assign line_owner[i] = owner;

    assign match_vector[i] = line_valid[i] && (line_owner[i] == sweep_entry);
    assign write_bit[i]    = wc_action && s4_index_bit[i];
    assign pick_bit[i]     = sweep_go && sweep_pick_bit[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid & ~pick_bit) | write_bit;
    end
  end

  // S5 REGISTER
  rpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_reads),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_index     <= s4_index;
    s5_physical  <= s4_physical;
    s5_entry     <= s4_entry;
    s5_new_data  <= s4_data;
    s5_new_mask  <= s4_mask;
    s5_old_line  <= {s4_row_tag, s4_index};
    s5_old_owner <= s4_row_owner;
  end

  // The S6 forward is registered as the slots move, so the 576 selects of the old line start
  // from a flop. It is set when the S5 slot moves on to S6 and the S4 slot takes its index.
  // The merge kind and the forward select drive several hundred loads each, so each is kept twice,
  // the second copy inverted so that synthesis cannot merge the two. The side buffer's line,
  // strobes and entry stand in the queue, and take a third copy of the merge kind, which also
  // takes its own output in a term that is always true.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      s5_kind    <= KIND_NONE;
      s5_merge   <= 1'b0;
      s5_merge_n <= 1'b1;
      s5_merge_side_n <= 1'b1;
      s6_hit     <= 1'b0;
      s6_hit_n   <= 1'b1;
    end else if (!freeze) begin
      s5_kind    <= wc_action ? s4_kind : KIND_NONE;
      s5_merge   <= wc_action && (s4_kind == KIND_MERGE);
      s5_merge_n <= !(wc_action && (s4_kind == KIND_MERGE));
      s5_merge_side_n <= !(wc_action && (s4_kind == KIND_MERGE))
                      && (s5_merge_side_n || !(wc_action && (s4_kind == KIND_MERGE)));
      s6_hit     <= wc_action && (s5_kind != KIND_NONE) && (s5_index == s4_index);
      s6_hit_n   <= !(wc_action && (s5_kind != KIND_NONE) && (s5_index == s4_index));
    end
  end

  // S5 MERGE
  // The line as it stands is the S6 slot's line on the same index, else the register file. Bytes
  // outside the resulting mask are written as zero.
  assign s5_advance = !freeze && (s5_kind != KIND_NONE);
  assign old_data[255:0]   = s6_hit ? s6_data[255:0] : read_data[255:0];
  assign old_data[511:256] = s6_hit_n ? read_data[511:256] : s6_data[511:256];
  assign old_mask          = s6_hit ? s6_mask : read_mask;
  assign keep_old          = s5_merge ? old_mask : 64'd0;
  assign merged_mask = keep_old | s5_new_mask;
  assign merged_full = (merged_mask == '1);

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      merged_data[p*8 +: 8] = s5_new_mask[p] ? s5_new_data[p*8 +: 8]
                                             : (old_data[p*8 +: 8] & {8{keep_old[p]}});
    end
  end

  // LINE OUT OF S5
  // A swept line leaves through the same port as an evicted one. S5 then holds no write-combining
  // slot, so the old line is the register-file read.
  assign s5_push    = s5_advance
                   && (((s5_kind == KIND_MERGE) && merged_full)
                    || ((s5_kind == KIND_EVICT) && (old_mask != 64'd0)));
  assign side_push  = s5_push || sweep_capture;
  // A merged line takes the slot's bytes and the old bytes under the old mask. An evicted or swept
  // line is pushed only with a mask that is not empty, and its bytes outside the mask are zero, so
  // the old mask can be applied to it as well. The merge is then selected per byte.
  assign side_new   = s5_new_mask & {64{s5_merge}};
  assign side_keep  = old_mask | {64{s5_merge_n}};

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      side_data[p*8 +: 8] = side_new[p] ? s5_new_data[p*8 +: 8]
                                        : (old_data[p*8 +: 8] & {8{side_keep[p]}});
    end
  end

  assign side_line  = s5_merge_side_n ? (sweep_inflight ? sweep_line : s5_old_line) : s5_physical;
  assign side_strb  = s5_merge_side_n ? old_mask : 64'hffff_ffff_ffff_ffff;
  assign side_entry = s5_merge_side_n ? (sweep_inflight ? sweep_entry : s5_old_owner) : s5_entry;

  assign s5_may_push    = (s5_kind == KIND_MERGE) || (s5_kind == KIND_EVICT);
  assign s5_may_push_next = freeze ? s5_may_push : (wc_action && s4_row_valid);
  assign s5_evict       = (s5_kind == KIND_EVICT);
  assign s5_evict_owner = s5_old_owner;

  // S6 REGISTER
  rpe_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_advance),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_index       <= s5_index;
    s6_data        <= merged_data;
    s6_merged_mask <= merged_mask;
    s6_full        <= merged_full;
  end

  // A line filled by the merge leaves, and its index stays valid with an empty mask. The mask is
  // emptied after the S6 register, to keep the full test out of the 64 mask flops.
  assign s6_mask = s6_full ? 64'd0 : s6_merged_mask;

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      s6_write <= 1'b0;
    end else if (!freeze) begin
      s6_write <= (s5_kind != KIND_NONE);
    end
  end

  // REGISTER FILES
  // The read port serves a partial S4 slot, even one that waits, unless the sweep holds it. The
  // choice is made from flops to keep the stall logic out of the address.
  assign lookup_index = (s4_partial && !sweep_priority) ? s4_index : sweep_pick;

  // In a frozen cycle the S5 slot's index is read again, because the read data lasts one cycle.
  // A partial S4 slot reads in every cycle that it could leave, so the read enable does not wait
  // for the front's stall decision. A read for a slot that stays is harmless.
  assign reread       = freeze && (s5_kind != KIND_NONE);
  assign read_enable  = freeze ? reread : ((s4_partial && !write_hold && !sweep_hold) || sweep_go);
  assign read_address = reread ? s5_index : lookup_index;
  assign write_enable = !freeze && s6_write;

  for (genvar k = 0; k < 8; k++) begin : g_data
    rpe_regfile_128x64 u_data (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[k*64 +: 64]),
      .write_enable  (write_enable),
      .write_address (s6_index),
      .write_data    (s6_data[k*64 +: 64]),
      .write_mask    (64'hffff_ffff_ffff_ffff)
    );
  end

  rpe_regfile_128x64 u_mask (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_mask),
    .write_enable  (write_enable),
    .write_address (s6_index),
    .write_data    (s6_mask),
    .write_mask    (64'hffff_ffff_ffff_ffff)
  );

  // SWEEP
  // The sweep reads when no partial slot is in S4. After losing once it holds the next partial S4
  // slot for a cycle and takes the port, so a run of partial slots cannot starve it. The hold
  // comes from the priority flop alone to keep it short, and is given up after one unfrozen
  // cycle even when the sweep cannot read in it.
  assign sweep_request = sweep_active && sweep_pending && !pick_stale && sweep_room
                      && !sweep_inflight;
  assign sweep_hold    = sweep_priority && s4_partial;
  assign sweep_go      = sweep_request && sweep_allow && !sweep_freeze
                      && (!s4_partial || sweep_priority);

  always_comb begin
    if (sweep_match) begin
      sweep_next = match_vector & ~write_bit;
    end else begin
      sweep_next = sweep_vector & ~pick_bit & ~write_bit;
    end
  end

  // Whether bits remain is worked out for each case of the sweep read and the S4 write, which are
  // never together, so the two late enables only select the result.
  assign vector_any        = (sweep_vector != '0);
  assign vector_other      = ((sweep_vector & ~s4_index_bit) != '0);
  assign vector_after_pick = ((sweep_vector & ~sweep_pick_bit) != '0);
  assign match_any         = (match_vector != '0);
  assign match_other       = ((match_vector & ~s4_index_bit) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      sweep_vector   <= '0;
      sweep_pending  <= 1'b0;
      sweep_inflight <= 1'b0;
      sweep_priority <= 1'b0;
    end else begin
      sweep_vector   <= sweep_next;
      if (sweep_match) begin
        sweep_pending <= wc_action ? match_other : match_any;
      end else if (sweep_go) begin
        sweep_pending <= vector_after_pick;
      end else begin
        sweep_pending <= wc_action ? vector_other : vector_any;
      end
      sweep_inflight <= sweep_go;
      sweep_priority <= sweep_priority_next;
    end
  end

  // The holds of the next cycle go to the slice's stall decode, which registers them.
  assign sweep_priority_next = !(sweep_go || (sweep_hold && !freeze))
                            && (sweep_priority || (sweep_request && sweep_allow && s4_partial));
  assign hold_next = write_hold_next || (sweep_priority_next && s4_partial_next);

  rpe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_go),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_comb begin
    sweep_tag = '0;
    for (int i = 0; i < 128; i++) begin
      sweep_tag = sweep_tag | (line_tag[i] & {35{sweep_pick_bit[i]}});
    end
  end

  always_ff @(posedge sweep_clk) begin
    sweep_line <= {sweep_tag, sweep_pick};
  end

  assign sweep_capture = sweep_inflight && (read_mask != 64'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n[0]) begin
      assert (!(s4_reads && sweep_go));
      assert (write_hold == (s4_partial && s6_write && (s6_index == s4_index)));
      assert (!(sweep_inflight && (s5_kind != KIND_NONE)));
      assert (!(s4_reads && !read_enable));
      assert (!(read_enable && write_enable && (read_address == s6_index)));
      assert (!(sweep_go && !line_valid[sweep_pick]));
      assert (!(sweep_inflight && (reread || (s5_advance && (s5_kind != KIND_ALLOC) && !s6_hit))));
      assert (!(sweep_go && !sweep_vector[sweep_pick]));
      assert (sweep_pending == (sweep_vector != '0));
      assert (!(s4_partial && (s4_frame_inverse != ~s4_physical[41:10])));
      assert (s6_hit == (s6_write && (s6_index == s5_index) && (s5_kind != KIND_NONE)));
      assert (s6_hit_n == !s6_hit);
      assert (s5_merge == (s5_kind == KIND_MERGE));
      assert (s5_merge_n == !s5_merge);
      assert (s5_merge_side_n == !s5_merge);
      assert (sweep_freeze == freeze);
      assert (!(side_push && (side_data != ((s5_kind == KIND_MERGE) ? merged_data : old_data))));
      assert (!(s3_partial && (s3_row_select != (128'd1 << s3_index))));
      assert (!(s4_partial && (s4_index_bit != (128'd1 << s4_index))));
      assert (!(s4_load && s4_partial && (s3_same_index != (s4_index == s3_index))));
      assert (!(sweep_go && (sweep_pick_bit != (128'd1 << sweep_pick))));
      assert (!(s4_partial && (s4_row_valid != line_valid[s4_index])));
      assert (!(s4_partial && s4_row_valid && (s4_row_tag != line_tag[s4_index])));
      assert (!(s4_partial && s4_row_valid && (s4_row_owner != line_owner[s4_index])));
    end
  end

endmodule
