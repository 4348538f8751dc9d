// Completion writer that puts slice events and configuration replies onto the semaphore bus.
module rpe_top_completion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ready,             // region table initialized

  // SLICE EVENTS
  input  logic [3:0]      done_valid,
  input  logic [3:0]      done_kind,
  input  logic [3:0][5:0] done_entry,
  input  logic [3:0][8:0] done_count,
  input  logic [3:0]      done_error,
  output logic [3:0]      done_ack,

  // CONFIGURATION
  input  logic            reply_valid,
  input  logic            reply_error,
  input  logic [63:0]     reply_address,
  input  logic [40:0]     reply_value,
  output logic            reply_taken,
  input  logic            base_write,
  input  logic [63:0]     base_value,

  // SEMAPHORE BUS
  output logic            sem_valid,
  input  logic            sem_ready,
  output logic [63:0]     sem_address,
  output logic [63:0]     sem_increment,
  output logic [1:0]      sem_status
);

  // BASE REGISTER
  logic        base_clk;
  logic [63:0] base;

  rpe_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      base <= 64'd0;
    end else begin
      base <= base_value;
    end
  end

  // BUFFER INPUT
  // A configuration reply goes first, because it is rare and the stream waits for it.
  logic        buffer_room;
  logic [1:0]  buffer_count;
  logic        event_valid;
  logic        event_move;
  logic        push;
  logic [1:0]  event_slice;
  logic [5:0]  event_entry;
  logic [8:0]  event_count;
  logic        event_error;
  logic        event_kind;

  assign buffer_room  = buffer_count != 2'd2;
  assign reply_taken  = reply_valid && buffer_room;
  assign event_move   = event_valid && buffer_room && !reply_valid;
  assign push         = reply_taken || event_move;

  // SEMAPHORE ENTRY
  logic [63:0] entry_address;
  logic [40:0] entry_increment;
  logic [1:0]  entry_status;

  always_comb begin
    if (reply_valid) begin
      entry_address   = reply_address;
      entry_increment = reply_value;
      entry_status    = reply_error ? 2'd3 : 2'd2;
    end else begin
      entry_address   = base + {53'd0, event_entry, event_slice, 3'd0};
      entry_increment = event_kind ? 41'd2 : {32'd0, event_count};
      entry_status    = event_kind ? 2'd3 : {1'b0, event_error};
    end
  end

  // SEMAPHORE BUFFER
  logic [106:0] buffer_head;

  rpe_top_output_buffer #(
    .Width (107)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry ({entry_status, entry_increment, entry_address}),
    .valid      (sem_valid),
    .ready      (sem_ready),
    .head       (buffer_head),
    .count      (buffer_count)
  );

  assign sem_address   = buffer_head[63:0];
  assign sem_increment = {23'd0, buffer_head[104:64]};
  assign sem_status    = buffer_head[106:105];

  // EVENT SELECT
  // A slice sees its ack one cycle after the event is taken and drops done_valid at the end of
  // that cycle, so a slice is passed over while its ack is high.
  logic       ready_q;
  logic [3:0] eligible;
  logic       take;
  logic [3:0] winner;
  logic [1:0] winner_slice;
  logic [1:0] last_taken;

  assign eligible = done_valid & ~done_ack;
  assign take     = ready_q && eligible != 4'd0 && (!event_valid || event_move);

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    winner       = 4'd0;
    winner_slice = 2'd0;
    found        = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_taken + 2'(i);
      if (eligible[candidate] && !found) begin
        winner[candidate] = 1'b1;
        winner_slice      = candidate;
        found             = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      event_valid <= 1'b0;
      done_ack    <= 4'd0;
      last_taken  <= 2'd3;
    end else begin
      ready_q     <= ready;
      event_valid <= take || (event_valid && !event_move);
      done_ack    <= take ? winner : 4'd0;
      if (take) begin
        last_taken <= winner_slice;
      end
    end
  end

  // EVENT REGISTER
  logic event_clk;

  rpe_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_slice <= winner_slice;
    event_entry <= done_entry[winner_slice];
    event_count <= done_count[winner_slice];
    event_error <= done_error[winner_slice];
    event_kind  <= done_kind[winner_slice];
  end

endmodule
