// Lookup pipeline of the region table, from the input flop to the answer flop.
module rpe_region_table_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [3:0]  lookup_mask,
  input  logic [15:0] lookup_region,
  input  logic [11:0] lookup_page,

  output logic [3:0]  descriptor_enable,
  output logic [7:0]  descriptor_address,
  input  logic [40:0] descriptor_word,   // bank read in the previous cycle

  output logic [3:0]  page_enable,
  output logic [7:0]  page_address,
  output logic [1:0]  page_lane,
  input  logic [31:0] page_frame,        // zero when no bank was read

  output logic        busy,

  output logic        answer_valid,
  output logic [3:0]  answer_mask,
  output logic        answer_error,
  output logic [31:0] answer_frame,
  output logic [9:0]  answer_limit
);

  // INPUT FLOP (CYCLE 3)
  logic        request_valid;
  logic [3:0]  request_mask;
  logic [15:0] request_region;
  logic [11:0] request_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_mask <= lookup_mask;
    request_region <= lookup_region;
    request_page <= lookup_page;
  end

  assign descriptor_address = request_region[7:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      descriptor_enable[bank] = request_valid && request_region[9:8] == 2'(bank);
    end
  end

  // STAGE REGISTERS
  logic        fetch_valid;                // cycle 4, descriptor SRAM read
  logic [3:0]  fetch_mask;
  logic [15:0] fetch_region;
  logic [11:0] fetch_page;

  logic        check_valid;                // cycle 5, descriptor register
  logic [3:0]  check_mask;
  logic [15:0] check_region;
  logic [11:0] check_page;
  logic [40:0] check_descriptor;

  logic        entry_valid;                // cycle 6, page-list address register
  logic [3:0]  entry_mask;
  logic [15:0] entry_region;
  logic [11:0] entry_page;
  logic        entry_error;
  logic [9:0]  entry_limit;
  logic [3:0]  entry_bank_enable;
  logic [7:0]  entry_address;
  logic [1:0]  entry_lane;

  logic        frame_valid;                // cycle 7, page-list SRAM read
  logic [3:0]  frame_mask;
  logic [15:0] frame_region;
  logic [11:0] frame_page;
  logic        frame_error;
  logic [9:0]  frame_limit;

  // MERGE COMPARE
  // The lookup in the input flop is compared with every lookup from cycle 4 to 7. A match
  // ORs its mask into that lookup as it moves on, and the new lookup is dropped. The answer
  // flop is not compared because its answer is already on the port.
  logic [27:0] request_tag;
  logic        merge_fetch;
  logic        merge_check;
  logic        merge_entry;
  logic        merge_frame;
  logic        merge;

  assign request_tag = {request_region, request_page};
  assign merge_fetch = request_valid && fetch_valid && {fetch_region, fetch_page} == request_tag;
  assign merge_check = request_valid && check_valid && {check_region, check_page} == request_tag;
  assign merge_entry = request_valid && entry_valid && {entry_region, entry_page} == request_tag;
  assign merge_frame = request_valid && frame_valid && {frame_region, frame_page} == request_tag;
  assign merge = merge_fetch || merge_check || merge_entry || merge_frame;

  // VALID CHAIN
  // The answer mask is kept with the valids so that it is zero whenever no answer is presented.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
      entry_valid <= 1'b0;
      frame_valid <= 1'b0;
      answer_valid <= 1'b0;
      answer_mask <= 4'b0;
    end else begin
      fetch_valid <= request_valid && !merge;
      check_valid <= fetch_valid;
      entry_valid <= check_valid;
      frame_valid <= entry_valid;
      answer_valid <= frame_valid;
      answer_mask <= frame_valid ? frame_mask | (merge_frame ? request_mask : 4'b0) : 4'b0;
    end
  end

  assign busy = request_valid || fetch_valid || check_valid || entry_valid || frame_valid;

  // CYCLE 4
  logic fetch_clk;

  rpe_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_mask <= request_mask;
    fetch_region <= request_region;
    fetch_page <= request_page;
  end

  // CYCLE 5
  logic check_clk;

  rpe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_mask <= fetch_mask | (merge_fetch ? request_mask : 4'b0);
    check_region <= fetch_region;
    check_page <= fetch_page;
    check_descriptor <= descriptor_word;
  end

  // KEY AND BOUNDS CHECK
  logic        descriptor_valid;
  logic [5:0]  descriptor_key;
  logic [11:0] descriptor_first;
  logic [11:0] length_pages;
  logic [9:0]  length_tail;
  logic        page_below;
  logic        page_beyond;
  logic        check_error;
  logic [11:0] entry_index;

  assign descriptor_valid = check_descriptor[40];
  assign descriptor_key = check_descriptor[39:34];
  assign descriptor_first = check_descriptor[33:22];
  assign length_pages = check_descriptor[21:10];
  assign length_tail = check_descriptor[9:0];

  assign page_below = check_page < length_pages;
  assign page_beyond = !page_below && !(check_page == length_pages && length_tail != 10'd0);
  assign check_error = !descriptor_valid || descriptor_key != check_region[15:10] || page_beyond;
  assign entry_index = descriptor_first + check_page;

  // CYCLE 6
  // The bank enables are control flops because they drive the SRAM enables directly. A failed
  // lookup reads no bank, so its frame comes out as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank_enable <= 4'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        entry_bank_enable[bank] <= check_valid && !check_error && entry_index[11:10] == 2'(bank);
      end
    end
  end

  logic entry_clk;

  rpe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_mask <= check_mask | (merge_check ? request_mask : 4'b0);
    entry_region <= check_region;
    entry_page <= check_page;
    entry_error <= check_error;
    entry_limit <= (check_error || page_below) ? 10'd0 : length_tail;
    entry_address <= entry_index[9:2];
    entry_lane <= entry_index[1:0];
  end

  assign page_enable = entry_bank_enable;
  assign page_address = entry_address;
  assign page_lane = entry_lane;

  // CYCLE 7
  logic frame_clk;

  rpe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_mask <= entry_mask | (merge_entry ? request_mask : 4'b0);
    frame_region <= entry_region;
    frame_page <= entry_page;
    frame_error <= entry_error;
    frame_limit <= entry_limit;
  end

  // ANSWER FLOP (CYCLE 8)
  logic answer_clk;

  rpe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= frame_error;
    answer_frame <= page_frame;
    answer_limit <= frame_limit;
  end

endmodule
