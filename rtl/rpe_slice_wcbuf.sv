// Write-combining buffer of 128 partial lines with its completion sweep.
module rpe_slice_wcbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // S3 and S4 slots
  input  logic         front_move,
  input  logic         s3_partial,
  input  logic [6:0]   s3_index,
  input  logic         s4_advance,
  input  logic         s4_partial,
  input  logic         s4_fail,
  input  logic [41:0]  s4_physical,
  input  logic [5:0]   s4_entry,
  input  logic [511:0] s4_data,
  input  logic [63:0]  s4_mask,
  input  logic         freeze,

  // completion sweep
  input  logic         sweep_match,          // build the match vector of sweep_entry
  input  logic         sweep_active,
  input  logic [5:0]   sweep_entry,
  input  logic         sweep_room,           // the side buffer can take the swept line
  input  logic         sweep_allow,          // the swept line can still be counted
  output logic         sweep_hold,           // the sweep takes the read port from the S4 slot
  output logic         write_hold,           // the S6 slot writes the S4 slot's index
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

  // S4 lookup
  logic [6:0]   s4_index;
  logic         s4_reads;
  logic         wc_action;
  logic [6:0]   lookup_index;
  logic [34:0]  lookup_tag;
  logic [5:0]   lookup_owner;
  logic         lookup_valid;
  logic         lookup_hit;
  logic [1:0]   s4_kind;

  // S5
  logic [1:0]   s5_kind;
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
  logic [63:0]  state_mask;

  // S6
  logic         s6_write;
  logic [6:0]   s6_index;
  logic [511:0] s6_data;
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
  logic [6:0]   pick_next;
  logic [6:0]   sweep_pick;
  logic         pick_stale;
  logic [127:0] pick_bit;
  logic [127:0] write_bit;
  logic         sweep_request;
  logic         sweep_priority;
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

  always_ff @(posedge clk) begin
    sweep_pick <= pick_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_stale <= 1'b1;
    end else begin
      pick_stale <= sweep_match || (wc_action && (s4_index == pick_next));
    end
  end

  // S4 LOOKUP
  // The lookup port serves a partial S4 slot, even one that waits, unless the sweep holds it. The
  // choice is made from flops to keep the stall logic out of the 128-way tag read.
  assign lookup_index = (s4_partial && !sweep_priority) ? s4_index : sweep_pick;

  always_comb begin
    lookup_tag   = '0;
    lookup_owner = '0;
    lookup_valid = 1'b0;
    for (int i = 0; i < 128; i++) begin
      if (lookup_index == 7'(i)) begin
        lookup_tag   = lookup_tag | line_tag[i];
        lookup_owner = lookup_owner | line_owner[i];
        lookup_valid = lookup_valid | line_valid[i];
      end
    end
  end
  assign lookup_hit   = (lookup_tag == s4_physical[41:7]) && (lookup_owner == s4_entry);

  // A line of another address or of another message is pushed out as a strobed write under its
  // own owner before the new slot takes the index. The kind is decided without the stall, which
  // only selects it as the slot leaves.
  always_comb begin
    if (!lookup_valid) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
    end else begin
      write_hold <= (front_move ? s3_partial : s4_partial)
                 && (freeze ? s6_write : (s5_kind != KIND_NONE))
                 && ((front_move ? s3_index : s4_index) == (freeze ? s6_index : s5_index));
    end
  end

  // TAG, OWNER AND VALID
  for (genvar i = 0; i < 128; i++) begin : g_tag
    logic tag_clk;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (wc_action && (s4_index == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [34:0] tag;
    logic [5:0]  owner;

    always_ff @(posedge tag_clk) begin
      tag   <= s4_physical[41:7];
      owner <= s4_entry;
    end

    assign line_tag[i]   = tag;
    assign line_owner[i] = owner;

    assign match_vector[i] = line_valid[i] && (line_owner[i] == sweep_entry);
    assign write_bit[i]    = wc_action && (s4_index == 7'(i));
    assign pick_bit[i]     = sweep_go && (sweep_pick == 7'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    s5_old_line  <= {lookup_tag, s4_index};
    s5_old_owner <= lookup_owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_kind <= KIND_NONE;
    end else if (!freeze) begin
      s5_kind <= wc_action ? s4_kind : KIND_NONE;
    end
  end

  // S5 MERGE
  // The line as it stands is the S6 slot's line on the same index, else the register file. Bytes
  // outside the resulting mask are written as zero.
  assign s5_advance = !freeze && (s5_kind != KIND_NONE);
  assign s6_hit     = s6_write && (s6_index == s5_index) && (s5_kind != KIND_NONE);
  assign old_data   = s6_hit ? s6_data : read_data;
  assign old_mask   = s6_hit ? s6_mask : read_mask;
  assign keep_old   = (s5_kind == KIND_MERGE) ? old_mask : 64'd0;
  assign merged_mask = keep_old | s5_new_mask;
  assign merged_full = (merged_mask == '1);

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      merged_data[p*8 +: 8] = s5_new_mask[p] ? s5_new_data[p*8 +: 8]
                                             : (old_data[p*8 +: 8] & {8{keep_old[p]}});
    end
  end

  // A line filled by the merge leaves, and its index stays valid with an empty mask.
  assign state_mask = merged_full ? 64'd0 : merged_mask;

  // LINE OUT OF S5
  // A swept line leaves through the same port as an evicted one. S5 then holds no write-combining
  // slot, so the old line is the register-file read.
  assign s5_push    = s5_advance
                   && (((s5_kind == KIND_MERGE) && merged_full)
                    || ((s5_kind == KIND_EVICT) && (old_mask != 64'd0)));
  assign side_push  = s5_push || sweep_capture;
  assign side_line  = (s5_kind == KIND_MERGE) ? s5_physical
                    : (sweep_inflight ? sweep_line : s5_old_line);
  assign side_data  = (s5_kind == KIND_MERGE) ? merged_data : old_data;
  assign side_strb  = (s5_kind == KIND_MERGE) ? 64'hffff_ffff_ffff_ffff : old_mask;
  assign side_entry = (s5_kind == KIND_MERGE) ? s5_entry
                    : (sweep_inflight ? sweep_entry : s5_old_owner);

  assign s5_may_push    = (s5_kind == KIND_MERGE) || (s5_kind == KIND_EVICT);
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
    s6_index <= s5_index;
    s6_data  <= merged_data;
    s6_mask  <= state_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
    end else if (!freeze) begin
      s6_write <= (s5_kind != KIND_NONE);
    end
  end

  // REGISTER FILES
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
  assign sweep_go      = sweep_request && sweep_allow && !freeze && (!s4_partial || sweep_priority);

  always_comb begin
    if (sweep_match) begin
      sweep_next = match_vector & ~write_bit;
    end else begin
      sweep_next = sweep_vector & ~pick_bit & ~write_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_vector   <= '0;
      sweep_pending  <= 1'b0;
      sweep_inflight <= 1'b0;
      sweep_priority <= 1'b0;
    end else begin
      sweep_vector   <= sweep_next;
      sweep_pending  <= (sweep_next != '0);
      sweep_inflight <= sweep_go;
      if (sweep_go || (sweep_hold && !freeze)) begin
        sweep_priority <= 1'b0;
      end else if (sweep_request && sweep_allow && s4_partial) begin
        sweep_priority <= 1'b1;
      end
    end
  end

  rpe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_go),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_line <= {lookup_tag, sweep_pick};
  end

  assign sweep_capture = sweep_inflight && (read_mask != 64'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s4_reads && sweep_go));
      assert (write_hold == (s4_partial && s6_write && (s6_index == s4_index)));
      assert (!(sweep_inflight && (s5_kind != KIND_NONE)));
      assert (!(s4_reads && !read_enable));
      assert (!(read_enable && write_enable && (read_address == s6_index)));
      assert (!(sweep_go && !line_valid[sweep_pick]));
      assert (!(sweep_inflight && (reread || (s5_advance && (s5_kind != KIND_ALLOC) && !s6_hit))));
      assert (!(sweep_go && !sweep_vector[sweep_pick]));
    end
  end

endmodule
