// Write-out queue of the slice with its side buffer and sweep line register.
module rpe_slice_outq #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sources
  input  logic         s4_push,
  input  logic [41:0]  s4_line,
  input  logic [511:0] s4_data,
  input  logic [5:0]   s4_entry,
  input  logic         side_push,
  input  logic [41:0]  side_line,
  input  logic [511:0] side_data,
  input  logic [63:0]  side_strb,
  input  logic [5:0]   side_entry,
  input  logic         sweep_push,
  input  logic [41:0]  sweep_line,
  input  logic [511:0] sweep_data,
  input  logic [63:0]  sweep_strb,
  input  logic [5:0]   sweep_entry,

  // head towards the top
  input  logic         wo_grant,
  output logic [2:0]   wo_count,
  output logic [41:0]  wo_line,
  output logic [511:0] wo_data,
  output logic [63:0]  wo_strb,
  output logic [5:0]   wo_entry,

  // occupancy of the secondary sources
  output logic [1:0]   side_count,
  output logic         sweep_held
);

  localparam int WIDTH = 42 + 512 + 64 + 6;
  localparam int BODY  = DEPTH - 1;

  logic [WIDTH-1:0] s4_word;
  logic [WIDTH-1:0] side_word;
  logic [WIDTH-1:0] sweep_word;
  logic [WIDTH-1:0] side_store [2];
  logic [WIDTH-1:0] side_head;
  logic             side_read;
  logic             side_write;
  logic             take_side;
  logic             take_sweep;
  logic             has_room;

  logic             push;
  logic [WIDTH-1:0] push_word;
  logic             head_valid;
  logic [WIDTH-1:0] head_word;
  logic             head_load;
  logic [WIDTH-1:0] head_next;
  logic             body_empty;
  logic [WIDTH-1:0] body_head;
  logic             body_load;

  logic             sweep_clk;
  logic             head_clk;

  assign s4_word    = {s4_line, s4_data, 64'hffff_ffff_ffff_ffff, s4_entry};
  assign side_word  = {side_line, side_data, side_strb, side_entry};

  // QUEUE INPUT
  // One line enters per cycle, so the grant loop never needs more than DEPTH entries. The S4 slot
  // goes first because it cannot wait without freezing the pipeline.
  assign has_room   = (wo_count < 3'(DEPTH));
  assign side_head  = side_store[side_read];
  assign take_side  = !s4_push && (side_count != 2'd0) && has_room;
  assign take_sweep = !s4_push && (side_count == 2'd0) && sweep_held && has_room;
  assign push       = s4_push || take_side || take_sweep;
  assign push_word  = s4_push ? s4_word : (take_side ? side_head : sweep_word);

  // SIDE BUFFER
  for (genvar k = 0; k < 2; k++) begin : g_side
    logic side_clk;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (side_push && (side_write == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge side_clk) begin
      word <= side_word;
    end

    assign side_store[k] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_read  <= 1'b0;
      side_write <= 1'b0;
      side_count <= 2'd0;
    end else begin
      side_read  <= side_read ^ take_side;
      side_write <= side_write ^ side_push;
      side_count <= side_count + {1'b0, side_push} - {1'b0, take_side};
    end
  end

  // SWEEP LINE REGISTER
  rpe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_push),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_word <= {sweep_line, sweep_data, sweep_strb, sweep_entry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_held <= 1'b0;
    end else begin
      sweep_held <= (sweep_held && !take_sweep) || sweep_push;
    end
  end

  // HEAD
  // The head register drives the ports. Its next value does not depend on the grant, which only
  // enables its clock and moves the pointers.
  assign head_load = wo_grant || (!head_valid && push);
  assign head_next = body_empty ? push_word : body_head;

  rpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      wo_count   <= 3'd0;
    end else begin
      head_valid <= head_valid ? (!wo_grant || !body_empty || push) : push;
      wo_count   <= wo_count + {2'b00, push} - {2'b00, wo_grant};
    end
  end

  assign wo_line  = head_word[WIDTH-1 -: 42];
  assign wo_data  = head_word[WIDTH-43 -: 512];
  assign wo_strb  = head_word[69:6];
  assign wo_entry = head_word[5:0];

  // BODY
  assign body_load = push && head_valid && !(wo_grant && body_empty);

  if (BODY > 0) begin : g_body
    logic [WIDTH-1:0] body_store [BODY];
    logic [1:0]       body_read;
    logic [1:0]       body_write;
    logic [2:0]       body_count;
    logic             body_pop;

    assign body_pop = wo_grant && !body_empty;

    function automatic logic [1:0] next_slot(input logic [1:0] pointer);
      return (pointer == 2'(BODY - 1)) ? 2'd0 : pointer + 2'd1;
    endfunction

    for (genvar k = 0; k < BODY; k++) begin : g_slot
      logic body_clk;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (body_load && (body_write == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (body_clk)
      );

      logic [WIDTH-1:0] word;

      always_ff @(posedge body_clk) begin
        word <= push_word;
      end

      assign body_store[k] = word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        body_read  <= 2'd0;
        body_write <= 2'd0;
        body_count <= 3'd0;
      end else begin
        body_read  <= body_pop ? next_slot(body_read) : body_read;
        body_write <= body_load ? next_slot(body_write) : body_write;
        body_count <= body_count + {2'b00, body_load} - {2'b00, body_pop};
      end
    end

    assign body_empty = (body_count == 3'd0);
    always_comb begin
      body_head = body_store[0];
      for (int k = 1; k < BODY; k++) begin
        if (body_read == 2'(k)) begin
          body_head = body_store[k];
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
      assert (!(wo_grant && (wo_count == 3'd0)));
      assert (!(side_push && (side_count == 2'd2) && !take_side));
      assert (!(sweep_push && sweep_held));
      assert (!(body_load && (BODY == 0)));
    end
  end

endmodule
