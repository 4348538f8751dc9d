// Write-out queue of the slice with its side buffer and sweep line register.
module rpe_slice_outq #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sources
  input  logic         s4_full,              // S4 holds a full line, pushed or not
  input  logic         freeze_early,         // the freeze causes that come from flops
  input  logic         s4_full_next,         // the same three for the next cycle
  input  logic         total_high_next,
  input  logic         s5_may_push_next,
  input  logic         s4_push,
  input  logic [41:0]  s4_line,
  input  logic [511:0] s4_data,
  input  logic [5:0]   s4_entry,
  input  logic         side_push,
  input  logic [41:0]  side_line,
  input  logic [511:0] side_data,
  input  logic [63:0]  side_strb,
  input  logic [5:0]   side_entry,

  // head towards the top
  input  logic         wo_grant,
  output logic [2:0]   wo_count,
  output logic [2:0]   queue_count,          // copy of wo_count for the logic
  output logic [41:0]  wo_line,
  output logic [511:0] wo_data,
  output logic [63:0]  wo_strb,
  output logic [5:0]   wo_entry,

  // side buffer occupancy
  output logic         side_held
);

  localparam int WIDTH  = 42 + 512 + 64 + 6;
  localparam int BODY   = DEPTH - 1;
  localparam int GROUPS = 8;                 // select copies along the head
  localparam int SPAN   = WIDTH / GROUPS;

  logic [WIDTH-1:0] s4_word;
  logic [WIDTH-1:0] side_word;
  logic [WIDTH-1:0] side_store;
  logic             take_side;
  logic             s4_first;
  logic             s4_first_next;
  logic [GROUPS-1:0] s4_first_copy;        // one per group of selects
  logic             side_held_next;
  logic             has_room;

  logic             push;
  logic [WIDTH-1:0] push_word;
  logic [2:0]       count;
  logic [2:0]       count_port_n;          // inverted port register of the count
  logic             head_valid;
  logic             head_wait;
  logic [WIDTH-1:0] head_word_n;           // inverted head
  logic             head_load;
  logic [WIDTH-1:0] head_next;
  logic             body_empty;
  logic             body_empty_next;
  logic [GROUPS-1:0] body_empty_copy;      // body_empty beside the count, one per group
  logic [WIDTH-1:0] body_head;
  logic             count_change;
  logic [2:0]       count_next;
  logic             count_clk;

  logic             side_clk;
  logic             head_clk;

  assign s4_word    = {s4_line, s4_data, 64'hffff_ffff_ffff_ffff, s4_entry};
  assign side_word  = {side_line, side_data, side_strb, side_entry};

  // QUEUE INPUT
  // One line enters per cycle, so the grant loop never needs more than DEPTH entries. The S4 slot
  // goes first because it cannot wait without freezing the pipeline.
  assign has_room   = (count < 3'(DEPTH));
  // The side buffer moves when S4 holds no full line or in a frozen cycle, so the data select does
  // not wait for the hold decode and the translation check of the S4 slot. The select takes only
  // the freeze causes that come from flops. The other cause is a full queue, in which nothing
  // enters, so the 624 selects do not wait for the miss and hold decode either.
  // The select is registered from the next cycle's S4 line, total and side buffer. The head's
  // flops stand at their pins along the slice, so the select is kept in one copy per group of 78
  // bits, each placed among its group. Synthesis merges registers that share their input, so
  // each copy also takes its own output in a term that is always true.
  assign s4_first_next = s4_full_next && !total_high_next && !(side_held_next && s5_may_push_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_first      <= 1'b0;
      s4_first_copy <= '0;
    end else begin
      s4_first      <= s4_first_next;
      s4_first_copy <= {GROUPS{s4_first_next}} & (s4_first_copy | {GROUPS{s4_first_next}});
    end
  end

  assign take_side  = !s4_first && side_held && has_room;
  assign push       = s4_push || take_side;

  for (genvar g = 0; g < GROUPS; g++) begin : g_push
    assign push_word[g*SPAN +: SPAN] = s4_first_copy[g] ? s4_word[g*SPAN +: SPAN]
                                                        : side_store[g*SPAN +: SPAN];
  end

  // SIDE BUFFER
  // One line, from S5 or from the sweep, is enough, because every unaligned packet leaves S4 two
  // cycles without a full line. A line that still waits when S5 pushes again freezes the slice
  // until the queue takes it.
  rpe_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_push),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_store <= side_word;
  end

  assign side_held_next = (side_held && !take_side) || side_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_held <= 1'b0;
    end else begin
      side_held <= side_held_next;
    end
  end

  // HEAD
  // The head register drives the ports. Its next value does not depend on the grant, which only
  // enables its clock and moves the read pointer. An empty head is loaded whenever a line could
  // enter, so the grant meets only flops in the clock-gate enable. The head is stored inverted,
  // because the library's flops have only an inverted output, which then drives the pin with no
  // gate between.
  assign head_wait = !head_valid && (s4_full || side_held);
  assign head_load = wo_grant || head_wait;

  for (genvar g = 0; g < GROUPS; g++) begin : g_head
    assign head_next[g*SPAN +: SPAN] = body_empty_copy[g] ? push_word[g*SPAN +: SPAN]
                                                          : body_head[g*SPAN +: SPAN];
  end

  rpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_n <= ~head_next;
  end

  assign wo_line  = ~head_word_n[WIDTH-1 -: 42];
  assign wo_data  = ~head_word_n[WIDTH-43 -: 512];
  assign wo_strb  = ~head_word_n[69:6];
  assign wo_entry = ~head_word_n[5:0];

  // COUNT
  // The grant arrives late from the top, so it only reaches clock-gate enables, each through one
  // gate. The count changes when a push and a grant do not meet, and then by one either way. The
  // top holds the grant low while the slice is in reset, so the reset enables the count gate.
  assign count_change = (push || !rst_n) ^ wo_grant;
  assign count_next   = !rst_n ? 3'd0 : (push ? count + 3'd1 : count - 3'd1);
  assign body_empty_next = (count_next < 3'd2);

  rpe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_change),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The port register is kept inverted so that synthesis cannot merge it with the logic's copy.
  // It then drives its pin alone from the flop's output and is placed beside it. The copies of
  // body_empty take their own output as the select copies do.
  always_ff @(posedge count_clk) begin
    count_port_n    <= ~count_next;
    count           <= count_next;
    body_empty_copy <= {GROUPS{body_empty_next}} & (body_empty_copy | {GROUPS{body_empty_next}});
  end

  assign wo_count    = ~count_port_n;
  assign queue_count = count;

  // The count includes the head, so the head and body occupancy follow from it.
  assign head_valid = (count != 3'd0);

  // BODY
  // The body entries are the count less one, from the read pointer on, so a push goes to the slot
  // after them. A push that goes to the head writes that slot as well, which is harmless because
  // it lies outside the body.
  if (BODY > 0) begin : g_body
    logic [WIDTH-1:0] body_store [BODY];
    logic [1:0]       body_read;
    logic [1:0]       body_read_copy [GROUPS];  // one per group of the head, each counting alone
    logic [2:0]       body_write_sum;
    logic [1:0]       body_write;

    function automatic logic [1:0] next_slot(input logic [1:0] pointer);
      return (pointer == 2'(BODY - 1)) ? 2'd0 : pointer + 2'd1;
    endfunction

    assign body_write_sum = {1'b0, body_read} + count - 3'd1;
    assign body_write     = (body_write_sum >= 3'(BODY)) ? 2'(body_write_sum - 3'(BODY))
                                                         : body_write_sum[1:0];

    for (genvar k = 0; k < BODY; k++) begin : g_slot
      logic body_clk;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (body_write == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (body_clk)
      );

      logic [WIDTH-1:0] word;

      always_ff @(posedge body_clk) begin
        word <= push_word;
      end

      assign body_store[k] = word;
    end

    // The read pointer moves on every grant. With the body empty it may point anywhere, because
    // the next push into the body goes to the slot it names.
    logic read_clk;

    rpe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (wo_grant || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      body_read <= rst_n ? next_slot(body_read) : 2'd0;
      for (int g = 0; g < GROUPS; g++) begin
        body_read_copy[g] <= rst_n ? next_slot(body_read_copy[g]) : 2'd0;
      end
    end

    assign body_empty = (count < 3'd2);
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        body_head[g*SPAN +: SPAN] = body_store[0][g*SPAN +: SPAN];
        for (int k = 1; k < BODY; k++) begin
          if (body_read_copy[g] == 2'(k)) begin
            body_head[g*SPAN +: SPAN] = body_store[k][g*SPAN +: SPAN];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int g = 0; g < GROUPS; g++) begin
          assert (body_read_copy[g] == body_read);
        end
      end
    end
  end else begin : g_no_body
    assign body_empty = 1'b1;
    assign body_head  = push_word;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !has_room));
      assert (!(wo_grant && (count == 3'd0)));
      assert (!(side_push && side_held && !take_side));
      assert (!(push && head_valid && !(wo_grant && body_empty) && (BODY == 0)));
      assert (wo_count == count);
      assert (s4_first == (s4_full && !freeze_early));
      assert (s4_first_copy == {GROUPS{s4_first}});
      assert (body_empty_copy == {GROUPS{body_empty}});
    end
  end

endmodule
