// Ingress pin flops, credit accounting and the eight-entry beat FIFO.
module rpe_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,            // region table initialized

  // INGRESS PINS
  input  logic         rx_valid,
  input  logic         rx_config,
  input  logic         rx_end,
  input  logic         rx_last,
  input  logic [511:0] rx_data,
  input  logic [63:0]  rx_byte_en,
  input  logic [7:0]   rx_message,
  input  logic [15:0]  rx_region,
  input  logic [31:0]  rx_offset,
  input  logic [7:0]   rx_packet,
  output logic         rx_credit,

  // FIFO HEAD
  input  logic         pop,
  output logic         head_valid,
  output logic         head_config,
  output logic         head_end,
  output logic         head_last,
  output logic [511:0] head_data,
  output logic [63:0]  head_byte_en,
  output logic [7:0]   head_message,
  output logic [15:0]  head_region,
  output logic [31:0]  head_offset,
  output logic [7:0]   head_packet,

  // CONFIGURATION OPERANDS
  input  logic         config_idle,
  output logic [7:0]   held_opcode,
  output logic [63:0]  held_word1,
  output logic [63:0]  held_word2
);

  localparam int Width = 643;
  localparam int Depth = 8;
  localparam logic [3:0] Credits = 4'd8;
  localparam int GroupWidth = 16;
  localparam int Groups = (Width + GroupWidth - 1) / GroupWidth;

  // PIN FLOPS
  logic             pin_valid;
  logic [Width-1:0] pin_beat;

  // No reset on the valid flop, so the pin sees a flop and nothing else. The credit count, which
  // is reset, decides whether the beat is taken.
  always_ff @(posedge clk) begin
    pin_valid <= rx_valid;
    pin_beat  <= {rx_config, rx_last, rx_end, rx_packet, rx_offset, rx_region, rx_message, rx_byte_en, rx_data};
  end

  // CREDITS
  // The credit pin register drives the pin alone. The count takes a copy held inverted, so
  // synthesis keeps the two apart.
  logic       ready_q;
  logic [3:0] credit_count;          // returned and not yet used
  logic [3:0] return_count;          // owed to the sender
  logic       credit_returned_n;
  logic       push;
  logic       issue;

  assign push  = pin_valid && credit_count != 4'd0;
  assign issue = ready_q && (return_count != 4'd0 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q           <= 1'b0;
      credit_count      <= 4'd0;
      return_count      <= Credits;
      rx_credit         <= 1'b0;
      credit_returned_n <= 1'b1;
    end else begin
      ready_q           <= ready;
      credit_count      <= credit_count + 4'(!credit_returned_n) - 4'(push);
      return_count      <= return_count + 4'(pop) - 4'(issue);
      rx_credit         <= issue;
      credit_returned_n <= !issue;
    end
  end

  // FIFO POINTERS
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       full;

  assign head_valid = write_pointer != read_pointer;
  assign full       = (write_pointer ^ read_pointer) == 4'b1000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
    end
  end

  // FIFO ENTRIES
  logic [Width-1:0] entry [Depth];

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic             entry_clk;
    logic [Width-1:0] stored;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pin_beat;
    end

    assign entry[i] = stored;
  end

  // HEAD SELECT
  // Each group of 16 bits of the head multiplexer has its own copy of the read pointer, so no
  // select bit drives more than one group. Every copy counts on its own, which keeps synthesis
  // from merging them.
  logic                   select_clk;
  logic [Groups-1:0][2:0] head_select;

  rpe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int g = 0; g < Groups; g++) begin
      if (!rst_n) begin
        head_select[g] <= 3'd0;
      end else begin
        head_select[g] <= head_select[g] + 3'd1;
      end
    end
  end

  // HEAD
  logic [Width-1:0] head;

  for (genvar b = 0; b < Width; b++) begin : g_head
    assign head[b] = entry[head_select[b / GroupWidth]][b];
  end

  assign {head_config, head_last, head_end, head_packet, head_offset, head_region, head_message, head_byte_en, head_data} = head;

  // CONFIGURATION OPERANDS
  // While the decoder is idle, a configuration packet at the head is copied unchanged. The
  // decoder captures the same packet on the same edge and decodes the copy a cycle later.
  // Flattening names a flop after the top's net unless its own net is kept, and the ingress
  // placement group finds its flops by the ingress name.
  logic                held_clk;
  (* keep *) logic [135:0] held_packet;

  rpe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (config_idle && head_config),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_packet <= {head_data[191:64], head_data[7:0]};
  end

  assign {held_word2, held_word1, held_opcode} = held_packet;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow: assert (!(push && full));
      a_pop_from_head: assert (!pop || head_valid);
      a_credit_bound: assert (credit_count <= Credits && return_count <= Credits);
      a_credit_copy: assert (credit_returned_n == !rx_credit);
      for (int g = 0; g < Groups; g++) begin
        a_select_copy: assert (head_select[g] == read_pointer[2:0]);
      end
    end
  end

endmodule
