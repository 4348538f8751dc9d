// Input skid of the placement slice, loaded straight from the beat pins.
module rpe_slice_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [639:0] beat_word,
  input  logic         consume,
  output logic         head_valid,
  output logic [575:0] head_data,            // beat data and byte enables of the oldest beat
  output logic [2:0]   head_select,          // one-hot entry of the oldest beat
  output logic [63:0]  entry_control [3],    // descriptor fields of every entry
  output logic         empty,
  output logic         beat_hold
);

  localparam int ENTRIES = 3;

  logic [639:0] entry_word [ENTRIES];
  logic [1:0]   read_pointer;
  logic [1:0]   land_pointer;                // entry written in the previous cycle
  logic [1:0]   held_count;                  // beats committed before this cycle
  logic         landed;                      // the previous cycle's write held a beat
  logic         hold_previous;
  logic [1:0]   target;
  logic [2:0]   occupancy;
  logic [2:0]   remaining;
  logic [2:0]   in_flight;
  logic         full_kept;

  function automatic logic [1:0] next_entry(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  // OCCUPANCY
  assign occupancy  = {1'b0, held_count} + {2'b00, landed};
  assign head_valid = (occupancy != 3'd0);
  assign empty      = !head_valid;
  assign head_data  = entry_word[read_pointer][639:64];
  assign remaining  = occupancy - {2'b00, consume};

  // The pins are written into the entry after the newest beat in every cycle, valid or not. A full
  // skid whose head is kept must not be written, because that entry is the head.
  assign target    = landed ? next_entry(land_pointer) : land_pointer;
  assign full_kept = (occupancy == 3'(ENTRIES)) && !consume;

  // ENTRIES
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((target == 2'(k)) && !full_kept),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [639:0] word;

    always_ff @(posedge entry_clk) begin
      word <= beat_word;
    end

    assign entry_word[k]    = word;
    assign entry_control[k] = word[63:0];
  end

  // POINTERS
  // The head is kept twice: the binary pointer selects the data and the one-hot copy the
  // descriptor fields, so the slot choice of S0 does not wait for the data select's fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      head_select  <= 3'b001;
      land_pointer <= 2'd0;
      held_count   <= 2'd0;
      landed       <= 1'b0;
    end else begin
      read_pointer <= consume ? next_entry(read_pointer) : read_pointer;
      head_select  <= consume ? {head_select[1:0], head_select[2]} : head_select;
      land_pointer <= target;
      held_count   <= remaining[1:0];
      landed       <= beat_valid;
    end
  end

  // HOLD
  // Beats steered in the two cycles before a raised hold still arrive, and one more may be steered
  // in this cycle if the hold stays low, so the hold rises when fewer than three entries would be
  // free after this cycle's consumption.
  assign in_flight = {2'b00, !hold_previous} + {2'b00, !beat_hold} + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_hold     <= 1'b0;
      hold_previous <= 1'b0;
    end else begin
      beat_hold     <= (remaining + in_flight) > 3'(ENTRIES);
      hold_previous <= beat_hold;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && (remaining == 3'(ENTRIES))));
      assert (!(consume && !head_valid));
    end
  end

endmodule
