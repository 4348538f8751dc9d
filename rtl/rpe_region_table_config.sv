// Configuration access to the descriptors and the page list.
module rpe_region_table_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_page,
  input  logic [11:0] cfg_index,
  input  logic [40:0] cfg_wdata,

  output logic        descriptor_select,
  output logic [3:0]  descriptor_enable,
  output logic        descriptor_write,
  output logic [7:0]  descriptor_address,
  output logic [40:0] descriptor_data,
  input  logic [40:0] descriptor_word,   // bank read in the previous cycle

  output logic        page_select,
  output logic [3:0]  page_enable,
  output logic        page_write,
  output logic [7:0]  page_address,
  output logic [1:0]  page_lane,
  output logic [31:0] page_data,
  input  logic [31:0] page_frame,        // entry read in the previous cycle

  output logic        busy,

  output logic        cfg_done,
  output logic [40:0] cfg_rdata
);

  // INPUT FLOPS
  logic        request_valid;
  logic        request_write;
  logic        request_page;
  logic [11:0] request_index;
  logic [40:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_page <= cfg_page;
    request_index <= cfg_index;
    request_wdata <= cfg_wdata;
  end

  // HELD ACCESS
  // Reads and page-list writes take a second cycle, and the input flops may change by then.
  logic        hold_write;
  logic        hold_page;
  logic [11:0] hold_index;
  logic [31:0] hold_frame;
  logic        hold_clk;

  rpe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= request_write;
    hold_page <= request_page;
    hold_index <= request_index;
    hold_frame <= request_wdata[31:0];
  end

  // ACCESS SEQUENCE
  logic request_short;
  logic finish_valid;

  assign request_short = request_write && !request_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      finish_valid <= request_valid && !request_short;
      cfg_done <= (request_valid && request_short) || finish_valid;
    end
  end

  assign busy = request_valid || finish_valid;

  // DESCRIPTOR PORT
  assign descriptor_select = request_valid;
  assign descriptor_write = request_valid && request_short;
  assign descriptor_address = request_index[7:0];
  assign descriptor_data = request_wdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      descriptor_enable[bank] = request_valid && !request_page && request_index[9:8] == 2'(bank);
    end
  end

  // PAGE-LIST PORT
  // A page-list write reads its word in the first cycle and writes it back in the second, with
  // the addressed entry replaced, because the SRAM has no write mask.
  logic page_update;

  assign page_update = finish_valid && hold_page && hold_write;
  assign page_select = request_valid || finish_valid;
  assign page_write = page_update;
  assign page_address = request_valid ? request_index[9:2] : hold_index[9:2];
  assign page_lane = request_valid ? request_index[1:0] : hold_index[1:0];
  assign page_data = hold_frame;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      page_enable[bank] = (request_valid && request_page && request_index[11:10] == 2'(bank))
                       || (page_update && hold_index[11:10] == 2'(bank));
    end
  end

  // READ DATA
  logic read_finish;
  logic rdata_clk;

  assign read_finish = finish_valid && !hold_write;

  rpe_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= hold_page ? {9'd0, page_frame} : descriptor_word;
  end

endmodule
