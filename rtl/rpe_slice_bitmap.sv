// Completion bitmaps of the slice's 64 message entries.
module rpe_slice_bitmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s4_load,               // the S3 slot moves into S4
  input  logic [5:0]  s3_entry,
  input  logic        s4_read,               // a packet-end slot leaves S4
  input  logic [5:0]  s4_entry,
  input  logic [7:0]  s4_packet,
  input  logic        s4_last,
  input  logic        freeze,
  input  logic        s5_end,                // S5 holds a packet-end slot
  input  logic [5:0]  s5_entry,
  input  logic [7:0]  s5_packet,
  output logic        s5_full,
  input  logic        clear,
  input  logic [5:0]  clear_entry,
  input  logic [63:0] clear_select,          // one-hot clear_entry
  input  logic [63:0] query_select,          // one-hot, held for a cycle before the count is used
  output logic [8:0]  query_count
);

  logic [63:0]  row_valid;                   // a clear flag stands for an all-zero row
  logic [63:0]  count_known;
  logic [7:0]   last_packet [64];

  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;

  logic [63:0]  s4_entry_bit;                // one-hot s4_entry
  logic         s4_known;
  logic [7:0]   s4_last_packet;
  logic         s4_row_valid;
  logic         s4_select_clk;
  logic         s5_write;
  logic         s5_known;                    // entry state read when the slot left S4
  logic [7:0]   s5_last_packet;
  logic         s5_row_valid;
  logic         s5_clk;
  logic [7:0]   query_selected;
  logic [7:0]   query_packet;
  logic [255:0] row_old;
  logic [255:0] row_new;
  logic [255:0] beyond_count;

  // BITMAP SRAM
  // Read in S4 and written in S5. A frozen S5 slot reads its row again to keep it on the output.
  assign s5_write     = !freeze && s5_end;
  assign sram_enable  = s4_read || s5_end;
  assign sram_write   = s5_write;
  assign sram_address = s5_end ? s5_entry : s4_entry;

  rpe_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (row_new),
    .read_data  (sram_read_data)
  );

  // S4 ENTRY STATE
  // The entry's flags and count are read as the slot leaves S4, so S5 starts from flops. Nothing
  // writes them in between, because the packet-end hold keeps a second packet-end slot in S4.
  // The entry select is decoded in S3 and registered one-hot.
  rpe_clock_gate u_s4_select_gate (
    .clk         (clk),
    .enable      (s4_load),
    .test_enable (scan_en),
    .gated_clk   (s4_select_clk)
  );

  always_ff @(posedge s4_select_clk) begin
    s4_entry_bit <= 64'd1 << s3_entry;
  end

  always_comb begin
    s4_known       = 1'b0;
    s4_last_packet = '0;
    s4_row_valid   = 1'b0;
    for (int e = 0; e < 64; e++) begin
      s4_known       = s4_known | (count_known[e] & s4_entry_bit[e]);
      s4_last_packet = s4_last_packet | (last_packet[e] & {8{s4_entry_bit[e]}});
      s4_row_valid   = s4_row_valid | (row_valid[e] & s4_entry_bit[e]);
    end
  end

  rpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_read),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_known       <= s4_last || s4_known;
    s5_last_packet <= s4_last ? s4_packet : s4_last_packet;
    s5_row_valid   <= s4_row_valid;
  end

  // S5 BIT SET AND FULL TEST
  assign row_old = s5_row_valid ? sram_read_data : 256'd0;
  assign row_new = row_old | (256'd1 << s5_packet);

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      beyond_count[i] = (8'(i) > s5_last_packet);
    end
  end

  assign s5_full = s5_known && ((row_new | beyond_count) == '1);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= '0;
      count_known <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (s5_write && (s5_entry == 6'(e))) begin
          row_valid[e]   <= 1'b1;
          count_known[e] <= s5_known;
        end else if (clear && clear_select[e]) begin
          row_valid[e]   <= 1'b0;
          count_known[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_count
    logic count_clk;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (s5_write && (s5_entry == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [7:0] packet;

    always_ff @(posedge count_clk) begin
      packet <= s5_last_packet;
    end

    assign last_packet[e] = packet;
  end

  // QUERY
  always_comb begin
    query_selected = '0;
    for (int e = 0; e < 64; e++) begin
      query_selected = query_selected | (last_packet[e] & {8{query_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    query_packet <= query_selected;
  end

  assign query_count = {1'b0, query_packet} + 9'd1;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s4_read && s5_end));
      assert (!(s4_read && (s4_entry_bit != (64'd1 << s4_entry))));
      assert (!(clear && s5_write && (clear_entry == s5_entry)));
    end
  end

endmodule
