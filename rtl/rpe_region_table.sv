// Region table partition: descriptors, page list, lookups with merging and configuration access.
module rpe_region_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  output logic        ready,

  input  logic        lookup_valid,
  input  logic [3:0]  lookup_mask,
  input  logic [15:0] lookup_region,
  input  logic [11:0] lookup_page,

  output logic        answer_valid,
  output logic [3:0]  answer_mask,
  output logic        answer_error,
  output logic [31:0] answer_frame,
  output logic [9:0]  answer_limit,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_page,
  input  logic [11:0] cfg_index,
  input  logic [40:0] cfg_wdata,
  output logic        cfg_done,
  output logic [40:0] cfg_rdata
);

  // RESET
  // The reset input is registered beside its pin, so the tree to the control flops has a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  // The flow stitches the chains, so the RTL leaves scan_in open and scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 16'd0;

  // INITIALIZATION SWEEP
  logic       sweep_active;
  logic [7:0] sweep_address;

  rpe_region_table_sweep u_sweep (
    .clk           (clk),
    .rst_n           (reset_n),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .ready         (ready)
  );

  // LOOKUP PIPELINE
  logic [3:0]  lookup_descriptor_enable;
  logic [7:0]  lookup_descriptor_address;
  logic [3:0]  lookup_page_enable;
  logic [7:0]  lookup_page_address;
  logic [1:0]  lookup_page_lane;
  logic        lookup_busy;
  logic [40:0] descriptor_word;
  logic [31:0] page_frame;

  rpe_region_table_lookup u_lookup (
    .clk                (clk),
    .rst_n                (reset_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_mask        (lookup_mask),
    .lookup_region      (lookup_region),
    .lookup_page        (lookup_page),
    .descriptor_enable  (lookup_descriptor_enable),
    .descriptor_address (lookup_descriptor_address),
    .descriptor_word    (descriptor_word),
    .page_enable        (lookup_page_enable),
    .page_address       (lookup_page_address),
    .page_lane          (lookup_page_lane),
    .page_frame         (page_frame),
    .busy               (lookup_busy),
    .answer_valid       (answer_valid),
    .answer_mask        (answer_mask),
    .answer_error       (answer_error),
    .answer_frame       (answer_frame),
    .answer_limit       (answer_limit)
  );

  // CONFIGURATION ACCESS
  logic        config_descriptor_select;
  logic [3:0]  config_descriptor_enable;
  logic        config_descriptor_write;
  logic [7:0]  config_descriptor_address;
  logic [40:0] config_descriptor_data;
  logic        config_page_select;
  logic [3:0]  config_page_enable;
  logic        config_page_write;
  logic [7:0]  config_page_address;
  logic [1:0]  config_page_lane;
  logic [31:0] config_page_data;
  logic        config_busy;

  rpe_region_table_config u_config (
    .clk                (clk),
    .rst_n                (reset_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_page           (cfg_page),
    .cfg_index          (cfg_index),
    .cfg_wdata          (cfg_wdata),
    .descriptor_select  (config_descriptor_select),
    .descriptor_enable  (config_descriptor_enable),
    .descriptor_write   (config_descriptor_write),
    .descriptor_address (config_descriptor_address),
    .descriptor_data    (config_descriptor_data),
    .descriptor_word    (descriptor_word),
    .page_select        (config_page_select),
    .page_enable        (config_page_enable),
    .page_write         (config_page_write),
    .page_address       (config_page_address),
    .page_lane          (config_page_lane),
    .page_data          (config_page_data),
    .page_frame         (page_frame),
    .busy               (config_busy),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata)
  );

  // DESCRIPTOR SRAMS
  // Bank b holds descriptors 256 x b to 256 x b + 255. Lookups, configuration and the sweep
  // never use them in the same cycle.
  logic [3:0]  descriptor_enable;
  logic        descriptor_write;
  logic [7:0]  descriptor_address;
  logic [63:0] descriptor_write_data;
  logic [63:0] descriptor_read_data [4];
  logic [3:0]  descriptor_read_bank;

  assign descriptor_enable = {4{sweep_active}} | config_descriptor_enable | lookup_descriptor_enable;
  assign descriptor_write = sweep_active || config_descriptor_write;

  always_comb begin
    if (sweep_active) begin
      descriptor_address = sweep_address;
    end else if (config_descriptor_select) begin
      descriptor_address = config_descriptor_address;
    end else begin
      descriptor_address = lookup_descriptor_address;
    end
  end

  assign descriptor_write_data = sweep_active ? 64'd0 : {23'd0, config_descriptor_data};

  for (genvar bank = 0; bank < 4; bank++) begin : g_descriptor
    rpe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (descriptor_enable[bank]),
      .write      (descriptor_write),
      .address    (descriptor_address),
      .write_data (descriptor_write_data),
      .read_data  (descriptor_read_data[bank])
    );
  end

  // Read data is defined only in the cycle after a read, so the bank read then is remembered
  // and every other bank is masked out.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_read_bank <= 4'b0;
    end else begin
      descriptor_read_bank <= descriptor_enable & ~{4{descriptor_write}};
    end
  end

  always_comb begin
    descriptor_word = 41'd0;
    for (int bank = 0; bank < 4; bank++) begin
      descriptor_word = descriptor_word | ({41{descriptor_read_bank[bank]}} & descriptor_read_data[bank][40:0]);
    end
  end

  // PAGE-LIST SRAMS
  // Entry e is in bank e[11:10], word e[9:2], bits 32 x e[1:0] upward.
  logic [3:0]   page_enable;
  logic         page_write;
  logic [7:0]   page_address;
  logic [1:0]   page_lane;
  logic [127:0] page_write_data [4];
  logic [127:0] page_read_data [4];
  logic [3:0]   page_read_bank;
  logic [1:0]   page_read_lane;

  assign page_enable = config_page_enable | lookup_page_enable;
  assign page_write = config_page_write;
  assign page_address = config_page_select ? config_page_address : lookup_page_address;
  assign page_lane = config_page_select ? config_page_lane : lookup_page_lane;

  // A page-list write puts back the word read in the cycle before, with one entry replaced.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (config_page_lane == 2'(lane)) begin
          page_write_data[bank][32 * lane +: 32] = config_page_data;
        end else begin
          page_write_data[bank][32 * lane +: 32] = page_read_data[bank][32 * lane +: 32];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_page
    rpe_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (page_enable[bank]),
      .write      (page_write),
      .address    (page_address),
      .write_data (page_write_data[bank]),
      .read_data  (page_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_read_bank <= 4'b0;
    end else begin
      page_read_bank <= page_enable & ~{4{page_write}};
    end
  end

  always_ff @(posedge clk) begin
    page_read_lane <= page_lane;
  end

  always_comb begin
    page_frame = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      page_frame = page_frame | ({32{page_read_bank[bank]}} & page_read_data[bank][32 * page_read_lane +: 32]);
    end
  end

  // ASSERTIONS
  // Immediate assertions are used because every simulator and synthesis reader of the project
  // accepts them.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(lookup_valid && !ready));
      assert (!(cfg_valid && !ready));
      assert (!(cfg_valid && (lookup_valid || lookup_busy)));
      assert (!(lookup_valid && config_busy));
      assert (!(cfg_valid && config_busy));
    end
  end

endmodule
