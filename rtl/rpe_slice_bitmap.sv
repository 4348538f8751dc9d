// Completion bitmaps of the slice's 64 message entries.
module rpe_slice_bitmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic [5:0]  query_entry,
  output logic [8:0]  query_count
);

  logic [63:0]  row_valid;                   // a clear flag stands for an all-zero row
  logic [63:0]  count_known;
  logic [7:0]   last_packet [64];

  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;

  logic         s5_write;
  logic         s5_known;                    // entry state read when the slot left S4
  logic [7:0]   s5_last_packet;
  logic         s5_row_valid;
  logic         s5_clk;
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
  rpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_read),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_known       <= s4_last || count_known[s4_entry];
    s5_last_packet <= s4_last ? s4_packet : last_packet[s4_entry];
    s5_row_valid   <= row_valid[s4_entry];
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
      if (clear) begin
        row_valid[clear_entry]   <= 1'b0;
        count_known[clear_entry] <= 1'b0;
      end
      if (s5_write) begin
        row_valid[s5_entry]   <= 1'b1;
        count_known[s5_entry] <= s5_known;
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

  // The queried entry stays the same for several cycles, so its count is registered.
  always_ff @(posedge clk) begin
    query_packet <= last_packet[query_entry];
  end

  assign query_count = {1'b0, query_packet} + 9'd1;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s4_read && s5_end));
      assert (!(clear && s5_write && (clear_entry == s5_entry)));
    end
  end

endmodule
