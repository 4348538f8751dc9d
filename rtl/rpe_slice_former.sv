// Slot formation in S0 with the residual of the previous beat.
module rpe_slice_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [575:0] head_data,
  input  logic [2:0]   head_select,
  input  logic [63:0]  entry_control [3],
  input  logic         move,                 // the slot leaves S0 in this cycle
  output logic         slot_valid,
  output logic         consume,
  output logic         slot_flush,
  output logic         slot_merge,
  output logic [5:0]   slot_shift,
  output logic [5:0]   slot_entry,
  output logic [15:0]  slot_region,
  output logic [7:0]   slot_packet,
  output logic         slot_last,
  output logic         slot_packet_end,
  output logic [21:0]  slot_line,
  output logic [5:0]   slot_set,
  output logic         slot_beyond,
  output logic [511:0] slot_data,
  output logic [63:0]  slot_byte_en,
  output logic         residual_valid
);

  logic [63:0]  head_control;
  logic [5:0]   head_entry;
  logic [15:0]  head_region;
  logic [31:0]  head_offset;
  logic [7:0]   head_packet;
  logic         head_end;
  logic         head_last;

  logic         residual_end;
  logic [5:0]   residual_entry;
  logic [15:0]  residual_region;
  logic [7:0]   residual_packet;
  logic         residual_last;
  logic [31:0]  residual_next_offset;        // offset that a contiguous beat must carry
  logic         residual_wraps;              // that offset would pass 2^32
  logic [21:0]  residual_line;
  logic [5:0]   residual_set;
  logic         residual_beyond;

  logic [2:0]   entry_contiguous;
  logic         contiguous;
  logic         beat_slot;
  logic         head_beyond;
  logic         head_spill;
  logic [21:0]  spill_line;
  logic         residual_clk;

  // HEAD FIELDS
  always_comb begin
    head_control = '0;
    for (int k = 0; k < 3; k++) begin
      head_control = head_control | (entry_control[k] & {64{head_select[k]}});
    end
  end

  assign head_entry  = head_control[63:58];
  assign head_region = head_control[57:42];
  assign head_offset = head_control[41:10];
  assign head_packet = head_control[9:2];
  assign head_end    = head_control[1];
  assign head_last   = head_control[0];

  assign head_beyond = (head_offset[31:28] != 4'd0);
  assign head_spill  = (head_offset[5:0] != 6'd0);

  // SLOT CHOICE
  // A residual leaves as a flush slot at its packet's end or ahead of a beat that does not continue
  // it. Otherwise the head beat makes the slot and takes the residual into its line. Every skid
  // entry is compared with the residual, and the head's result is selected afterwards.
  for (genvar k = 0; k < 3; k++) begin : g_compare
    assign entry_contiguous[k] = (entry_control[k][63:58] == residual_entry)
                              && (entry_control[k][57:42] == residual_region)
                              && (entry_control[k][9:2] == residual_packet)
                              && (entry_control[k][41:10] == residual_next_offset);
  end

  assign contiguous = residual_valid && !residual_end && !residual_wraps
                   && ((entry_contiguous & head_select) != 3'd0);
  assign slot_flush = residual_valid && (residual_end || (head_valid && !contiguous));
  assign beat_slot  = head_valid && !slot_flush;
  assign slot_valid = slot_flush || beat_slot;
  assign consume    = move && beat_slot;

  // SLOT FIELDS
  assign slot_merge      = beat_slot && residual_valid;
  assign slot_shift      = head_offset[5:0];
  assign slot_entry      = slot_flush ? residual_entry : head_entry;
  assign slot_region     = slot_flush ? residual_region : head_region;
  assign slot_packet     = slot_flush ? residual_packet : head_packet;
  assign slot_last       = slot_flush ? residual_last : head_last;
  assign slot_packet_end = slot_flush ? residual_end : (head_end && !head_spill);
  assign slot_line       = slot_flush ? residual_line : head_offset[27:6];
  assign slot_set        = slot_flush ? residual_set : (head_offset[21:16] ^ head_region[5:0]);
  assign slot_beyond     = slot_flush ? residual_beyond : head_beyond;
  assign slot_data       = head_data[575:64];
  assign slot_byte_en    = head_data[63:0];

  // RESIDUAL CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (move && slot_flush) begin
      residual_valid <= 1'b0;
    end else if (move && beat_slot) begin
      residual_valid <= head_spill;
    end
  end

  rpe_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (move && beat_slot),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  assign spill_line = head_offset[27:6] + 22'd1;

  // A spill past line 2^22 - 1 lies beyond every region, so it is marked like an offset with bits
  // [31:28] set and never looked up. A beat whose offset is 64 higher only modulo 2^32 does not
  // continue the residual, which then leaves alone and keeps its own beyond flag.
  always_ff @(posedge residual_clk) begin
    residual_end         <= head_end;
    residual_entry       <= head_entry;
    residual_region      <= head_region;
    residual_packet      <= head_packet;
    residual_last        <= head_last;
    residual_next_offset <= head_offset + 32'd64;
    residual_wraps       <= (head_offset[31:6] == 26'h3ffffff);
    residual_line        <= spill_line;
    residual_set         <= spill_line[15:10] ^ head_region[5:0];
    residual_beyond      <= head_beyond || (head_offset[27:6] == 22'h3fffff);
  end

endmodule
