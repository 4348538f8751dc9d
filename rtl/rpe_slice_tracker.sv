// Outstanding-write counters, completion sweeps and done events of the slice.
module rpe_slice_tracker (
  input  logic        clk,
  input  logic [5:0]  rst_n,                // counters by quarter, inputs, flags
  input  logic        scan_en,

  // lines entering the write-out path
  input  logic        count_s4,
  input  logic [5:0]  count_s4_entry,
  input  logic        count_side,
  input  logic [5:0]  count_side_entry,

  // translation errors
  input  logic        error_mark,
  input  logic [5:0]  error_entry,

  // write response pins
  input  logic        resp_valid,
  input  logic [5:0]  resp_entry,
  input  logic        resp_error,

  // completion
  input  logic        complete_valid,
  input  logic [5:0]  complete_entry,
  input  logic        s5_evict,
  input  logic [5:0]  s5_evict_owner,
  input  logic        sweep_pending,
  input  logic        sweep_inflight,
  output logic        sweep_match,
  output logic        sweep_active,
  output logic [5:0]  sweep_entry,
  output logic [63:0] query_select,         // one-hot entry whose count is read
  input  logic [8:0]  entry_count,
  output logic        clear,
  output logic [5:0]  clear_entry,
  output logic [63:0] clear_select,         // one-hot clear_entry
  output logic        total_high,           // more than 250 lines counted and not answered
  output logic        total_high_next,
  output logic        total_high_early,     // the same without the response of this cycle
  output logic        total_high_n,         // inverted copy of total_high for the sweep
  output logic        total_low,            // fewer than 250

  // done events
  output logic        done_valid,
  output logic        done_kind,
  output logic [5:0]  done_entry,
  output logic [8:0]  done_count,
  output logic        done_error,
  input  logic        done_ack
);

  typedef enum logic [1:0] {
    IDLE,
    MATCH,
    SWEEP
  } state_t;

  state_t      state;
  logic [5:0]  message;                      // message being swept
  logic [63:0] message_bit;                  // one-hot message

  // counts applied one cycle after the line moved
  logic        pending_s4;
  logic [5:0]  pending_s4_entry;
  logic        pending_side;
  logic [5:0]  pending_side_entry;
  logic [1:0]  pending_sum;
  logic [63:0] pending_s4_bit;               // one-hot pending entry
  logic [63:0] pending_side_bit;             // one-hot pending entry
  logic [8:0]  total_up;

  logic        resp_valid_q;                 // pin registers
  logic [5:0]  resp_entry_q;
  logic        resp_error_q;
  logic        resp_valid_p;                 // copy beside the counters
  logic [5:0]  resp_entry_p;
  logic [63:0] resp_bit_p;                   // one-hot resp_entry_p, zero without a response
  logic        resp_error_p;
  logic        resp_take;
  logic        stray_event;

  logic [8:0]  counter [64];
  logic [8:0]  counter_next [64];
  logic [8:0]  counter_up [64];
  logic [8:0]  counter_up2 [64];
  logic [8:0]  counter_less [64];
  logic [63:0] counter_one;
  logic [63:0] s4_up;
  logic [63:0] side_up;
  logic [63:0] step_up;
  logic [63:0] step_up2;
  logic [63:0] step_down;
  logic [63:0] step_none;
  logic [63:0] counter_down;
  logic [63:0] busy_next;
  logic [63:0] counter_busy;                 // counter not zero
  logic [8:0]  total;
  logic [8:0]  total_next;
  logic        error_mark_q;                 // error mark, applied one cycle late
  logic [63:0] error_bit_q;                  // one-hot entry of the error mark
  logic [63:0] error_flag;
  logic [63:0] complete_flag;

  logic [63:0] complete_above;
  logic [63:0] first_any;
  logic [63:0] first_above;
  logic [63:0] pick_bit;                     // one-hot entry taken next
  logic        any_above;
  logic [5:0]  pick;
  logic        take;
  logic        sweep_done;

  logic [63:0] swept;                        // swept, waiting for its counter
  logic [63:0] evict_bit;                    // one-hot owner of the S5 eviction
  logic [63:0] ready;                        // swept and drained
  logic [63:0] ready_above;
  logic [63:0] ready_first;
  logic [63:0] ready_first_above;
  logic [63:0] ready_pick_bit;
  logic [5:0]  ready_pick;
  logic        ready_any;
  logic        choose;
  logic        chosen_valid;                 // an entry is chosen for the done registers
  logic        chosen_settled;               // its count and error flag are registered
  logic [5:0]  chosen;
  logic [63:0] chosen_bit;                   // one-hot chosen
  logic        chosen_error;
  logic        stray_pending;
  logic        stray_turn;                   // a completion went ahead of a waiting response event
  logic [5:0]  stray_entry;
  logic        load_completion;
  logic        load_stray;
  logic        load_done;
  logic        done_loaded;                  // an event was loaded and not acknowledged before
  logic        done_ack_q;
  logic        done_held;                    // copy of done_valid for the logic
  logic        done_clk;

  // INPUT AND COUNT REGISTERS
  // The pending entries and the response entry are also kept one-hot, so the 64 counters do not
  // decode them. The response is cleared from its one-hot copy when absent. Both counts keep
  // their flags apart, because the S4 count comes from the stall decode and the side count from
  // the register-file data, both late, and each flag then loads a single flop.
  always_ff @(posedge clk) begin
    if (!rst_n[4]) begin
      pending_s4       <= 1'b0;
      pending_side     <= 1'b0;
      resp_bit_p       <= '0;
      resp_valid_q     <= 1'b0;
      resp_valid_p     <= 1'b0;
    end else begin
      pending_s4       <= count_s4;
      pending_side     <= count_side;
      resp_bit_p       <= resp_valid_q ? (64'd1 << resp_entry_q) : 64'd0;
      resp_valid_q     <= resp_valid;
      resp_valid_p     <= resp_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_s4_entry    <= count_s4_entry;
    pending_s4_bit      <= 64'd1 << count_s4_entry;
    pending_side_entry  <= count_side_entry;
    pending_side_bit    <= 64'd1 << count_side_entry;
    resp_entry_q        <= resp_entry;
    resp_error_q        <= resp_error;
    resp_entry_p        <= resp_entry_q;
    resp_error_p        <= resp_error_q;
  end

  // The total and its limits are worked out for both values of the response take, which comes
  // last through the busy flag that the response entry selects.
  assign pending_sum = {1'b0, pending_s4} + {1'b0, pending_side};
  assign total_up    = total + {7'd0, pending_sum};
  assign total_next  = resp_take ? total_up - 9'd1 : total_up;
  assign total_high_next = resp_take ? (total_up > 9'd251) : (total_up > 9'd250);
  assign total_high_early = (total_up > 9'd250);

  // OUTSTANDING COUNTERS
  // A response for an entry with nothing outstanding is not counted and becomes an event.
  // The response is registered once more beside the counters, because the pin registers stand at
  // the slice edge and the entry decode fans out to all 64 counters.
  assign resp_take   = ((resp_bit_p & counter_busy) != '0);
  assign stray_event = resp_valid_p && !resp_take;

  // Each counter takes one signed step from -1 to +2. The sums are formed from the counter alone
  // and the step only selects one of them. The decrement is decoded per entry, so the counters do
  // not wait for the busy flag selected by the response entry.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      counter_up[e]   = counter[e] + 9'd1;
      counter_up2[e]  = counter[e] + 9'd2;
      counter_less[e] = counter[e] - 9'd1;
      counter_one[e]  = (counter[e] == 9'd1);
      counter_down[e] = resp_bit_p[e] && counter_busy[e];
      s4_up[e]        = pending_s4 && pending_s4_bit[e];
      side_up[e]      = pending_side && pending_side_bit[e];
      step_up2[e]     = s4_up[e] && side_up[e] && !counter_down[e];
      step_up[e]      = ((s4_up[e] ^ side_up[e]) && !counter_down[e])
                     || (s4_up[e] && side_up[e] && counter_down[e]);
      step_down[e]    = !s4_up[e] && !side_up[e] && counter_down[e];
      step_none[e]    = !(step_up2[e] || step_up[e] || step_down[e]);
      counter_next[e] = (counter_up[e] & {9{step_up[e]}})
                      | (counter_up2[e] & {9{step_up2[e]}})
                      | (counter_less[e] & {9{step_down[e]}})
                      | (counter[e] & {9{step_none[e]}});
      busy_next[e]    = step_up[e] || step_up2[e] || (step_down[e] && !counter_one[e])
                     || (step_none[e] && counter_busy[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (!rst_n[e / 16]) begin
        counter[e]      <= 9'd0;
        counter_busy[e] <= 1'b0;
      end else begin
        counter[e]      <= counter_next[e];
        counter_busy[e] <= busy_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n[4]) begin
      total      <= 9'd0;
      total_high <= 1'b0;
      total_high_n <= 1'b1;
      total_low  <= 1'b1;
    end else begin
      total      <= total_next;
      total_high <= total_high_next;
      total_high_n <= !total_high_next;
      total_low  <= resp_take ? (total_up < 9'd251) : (total_up < 9'd250);
    end
  end

  // ERROR AND COMPLETE FLAGS
  // The mark of a failed S4 slot comes from the stall decode, so it is registered with its entry
  // one-hot and sets the flag a cycle later. Every slot of a message has left S6 before its
  // completion starts, so the flag is still settled several cycles before the message is ready.
  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      error_mark_q <= 1'b0;
    end else begin
      error_mark_q <= error_mark;
    end
  end

  always_ff @(posedge clk) begin
    error_bit_q <= 64'd1 << error_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      error_flag    <= '0;
      complete_flag <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (clear && chosen_bit[e]) begin
          error_flag[e] <= 1'b0;
        end else if ((error_mark_q && error_bit_q[e])
                  || (counter_down[e] && resp_error_p)) begin
          error_flag[e] <= 1'b1;
        end

        if (complete_valid && (complete_entry == 6'(e))) begin
          complete_flag[e] <= 1'b1;
        end else if (take && pick_bit[e]) begin
          complete_flag[e] <= 1'b0;
        end
      end
    end
  end

  // COMPLETION PICK
  // Round robin from the entry after the last one taken. The choice is kept one-hot for the flag
  // that it clears and encoded only for the message register.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      complete_above[e] = complete_flag[e] && (6'(e) > message);
    end
    for (int e = 0; e < 64; e++) begin
      first_any[e]   = complete_flag[e];
      first_above[e] = complete_above[e];
      for (int lower = 0; lower < e; lower++) begin
        first_any[e]   = first_any[e] && !complete_flag[lower];
        first_above[e] = first_above[e] && !complete_above[lower];
      end
    end
  end

  assign any_above = (complete_above != '0);
  assign pick_bit  = any_above ? first_above : first_any;

  always_comb begin
    pick = 6'd0;
    for (int e = 0; e < 64; e++) begin
      pick = pick | (6'(e) & {6{pick_bit[e]}});
    end
  end

  // COMPLETION SWEEP
  // One message at a time is swept once its last slot has left S6. The next message is taken in
  // the cycle that a sweep ends.
  assign sweep_done = (state == SWEEP) && !sweep_pending && !sweep_inflight;
  assign take       = ((state == IDLE) || sweep_done) && (complete_flag != '0);

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      state       <= IDLE;
      message     <= 6'd63;
      message_bit <= 64'd1 << 63;
    end else begin
      if (take) begin
        state       <= MATCH;
        message     <= pick;
        message_bit <= pick_bit;
      end else begin
        case (state)
          IDLE: begin
            state <= IDLE;
          end
          MATCH: begin
            state <= SWEEP;
          end
          SWEEP: begin
            if (sweep_done) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign sweep_match  = (state == MATCH);
  assign sweep_active = (state == SWEEP);
  assign sweep_entry  = message;

  // DRAIN
  // A swept message is ready once its counter is zero, with no count of it in the count register
  // and no eviction of its line in S5. Nothing counts for it after that, so the flag is registered.
  always_comb begin
    evict_bit = s5_evict ? (64'd1 << s5_evict_owner) : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      swept <= '0;
      ready <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (sweep_done && message_bit[e]) begin
          swept[e] <= 1'b1;
        end else if (clear && chosen_bit[e]) begin
          swept[e] <= 1'b0;
        end
        ready[e] <= swept[e] && !(clear && chosen_bit[e]) && !counter_busy[e] && !s4_up[e]
                 && !side_up[e] && !evict_bit[e];
      end
    end
  end

  // DONE PICK
  // Round robin among the ready entries from the entry after the last one chosen. The chosen
  // entry's count is read from the bitmap and its error flag registered in the next cycle, and
  // the done registers load in the cycle after.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      ready_above[e] = ready[e] && !(chosen_valid && chosen_bit[e]) && (6'(e) > chosen);
    end
    for (int e = 0; e < 64; e++) begin
      ready_first[e]       = ready[e] && !(chosen_valid && chosen_bit[e]);
      ready_first_above[e] = ready_above[e];
      for (int lower = 0; lower < e; lower++) begin
        ready_first[e]       = ready_first[e] && !(ready[lower] && !(chosen_valid && chosen_bit[lower]));
        ready_first_above[e] = ready_first_above[e] && !ready_above[lower];
      end
    end
  end

  assign ready_any      = (ready_first != '0);
  assign ready_pick_bit = (ready_above != '0) ? ready_first_above : ready_first;

  always_comb begin
    ready_pick = 6'd0;
    for (int e = 0; e < 64; e++) begin
      ready_pick = ready_pick | (6'(e) & {6{ready_pick_bit[e]}});
    end
  end

  assign choose = ready_any && (!chosen_valid || load_completion);

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      chosen_valid   <= 1'b0;
      chosen_settled <= 1'b0;
      chosen         <= 6'd63;
      chosen_bit     <= 64'd1 << 63;
    end else begin
      if (choose) begin
        chosen_valid   <= 1'b1;
        chosen_settled <= 1'b0;
        chosen         <= ready_pick;
        chosen_bit     <= ready_pick_bit;
      end else if (load_completion) begin
        chosen_valid   <= 1'b0;
        chosen_settled <= 1'b0;
      end else begin
        chosen_settled <= chosen_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_error <= ((error_flag & chosen_bit) != '0);
  end

  assign query_select = chosen_bit;
  assign clear        = load_completion;
  assign clear_entry  = chosen;
  assign clear_select = chosen_bit;

  // DONE EVENTS
  // A completion goes ahead of a waiting response event, but only once, so a stream of
  // completions cannot hold the event back. Response events that come while one is waiting are
  // merged into it.
  assign load_completion = !done_held && chosen_settled && !(stray_turn && stray_pending);
  assign load_stray      = !done_held && stray_pending && (!chosen_settled || stray_turn);
  assign load_done       = load_completion || load_stray;

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      stray_pending <= 1'b0;
      stray_turn    <= 1'b0;
    end else begin
      stray_pending <= (stray_pending && !load_stray) || stray_event;
      if (load_done) begin
        stray_turn <= load_completion && stray_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stray_event && (!stray_pending || load_stray)) begin
      stray_entry <= resp_entry_p;
    end
  end

  rpe_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (load_done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_kind  <= load_stray;
    done_entry <= load_stray ? stray_entry : chosen;
    done_count <= load_stray ? 9'd0 : entry_count;
    done_error <= load_stray ? 1'b0 : chosen_error;
  end

  // The acknowledge is used in its own cycle, so the event falls on the next edge. The port
  // register drives its pin alone and is placed beside it, with the acknowledge one gate away.
  // The logic reads its own copy, built from a registered acknowledge, so that synthesis neither
  // merges it with the port register nor shares their input logic.
  always_ff @(posedge clk) begin
    done_ack_q <= done_ack;
  end

  assign done_held = done_loaded && !done_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n[5]) begin
      done_valid  <= 1'b0;
      done_loaded <= 1'b0;
    end else begin
      done_valid  <= load_done || (done_held && !done_ack);
      done_loaded <= load_done || done_held;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n[5]) begin
      assert (!(done_ack && !done_held));
      assert (message_bit == (64'd1 << message));
      assert (chosen_bit == (64'd1 << chosen));
      assert (!chosen_valid || swept[chosen]);
      assert (!chosen_settled || chosen_valid);
      assert ((swept & complete_flag) == '0);
      assert (!((state != IDLE) && swept[message]));
      assert (!(complete_valid && swept[complete_entry]));
      assert (!(error_mark && swept[error_entry]));
      assert (done_valid == done_held);
      assert (({1'b0, total} + {8'd0, pending_sum}) <= 10'd256);
      assert (!pending_s4 || pending_s4_bit == (64'd1 << pending_s4_entry));
      assert (!pending_side || pending_side_bit == (64'd1 << pending_side_entry));
      assert (resp_bit_p == (resp_valid_p ? (64'd1 << resp_entry_p) : 64'd0));
      assert (!(complete_valid && complete_flag[complete_entry]));
      assert (!(error_mark && (state != IDLE) && (error_entry == message)));
      for (int e = 0; e < 64; e++) begin
        assert (counter[e] <= 9'd256);
      end
    end
  end

endmodule
