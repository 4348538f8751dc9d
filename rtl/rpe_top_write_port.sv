// One AXI4 write port of the crossbar: the 4-to-1 line select and the AW and W buffers.
module rpe_top_write_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CROSSBAR
  input  logic [3:0]       select,           // grant register, one-hot
  input  logic [3:0][41:0] wo_line,
  input  logic [3:0][511:0] wo_data,
  input  logic [3:0][63:0] wo_strb,
  input  logic [3:0][5:0]  wo_entry,
  output logic [1:0]       lines,            // writes not yet accepted on both channels
  output logic             open,             // room for a load that the next cycle grants

  // AXI4 WRITE MASTER
  output logic             awvalid,
  input  logic             awready,
  output logic [47:0]      awaddr,
  output logic [7:0]       awlen,
  output logic [2:0]       awsize,
  output logic [1:0]       awburst,
  output logic [7:0]       awid,
  output logic             wvalid,
  input  logic             wready,
  output logic [511:0]     wdata,
  output logic [63:0]      wstrb,
  output logic             wlast
);

  // LINE SELECT
  // One AND-OR level on the grant register, so the select fans out from flops.
  logic         push;
  logic [41:0]  new_line;
  logic [7:0]   new_id;
  logic [511:0] new_data;
  logic [63:0]  new_strb;

  assign push = select != 4'd0;

  always_comb begin
    new_line = 42'd0;
    new_id   = 8'd0;
    new_data = 512'd0;
    new_strb = 64'd0;
    for (int s = 0; s < 4; s++) begin
      if (select[s]) begin
        new_line = new_line | wo_line[s];
        new_id   = new_id | {2'(s), wo_entry[s]};
        new_data = new_data | wo_data[s];
        new_strb = new_strb | wo_strb[s];
      end
    end
  end

  // ADDRESS CHANNEL
  logic [49:0] address_head;
  logic [1:0]  address_count;

  rpe_top_output_buffer #(
    .Width (50)
  ) u_address (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry ({new_line, new_id}),
    .valid      (awvalid),
    .ready      (awready),
    .head       (address_head),
    .count      (address_count)
  );

  assign awaddr  = {address_head[49:8], 6'd0};
  assign awid    = address_head[7:0];
  assign awlen   = 8'd0;
  assign awsize  = 3'd6;
  assign awburst = 2'd1;

  // DATA CHANNEL
  logic [575:0] data_head;
  logic [1:0]   data_count;

  rpe_top_output_buffer #(
    .Width (576)
  ) u_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry ({new_strb, new_data}),
    .valid      (wvalid),
    .ready      (wready),
    .head       (data_head),
    .count      (data_count)
  );

  assign wdata = data_head[511:0];
  assign wstrb = data_head[575:512];
  assign wlast = 1'b1;

  assign lines = address_count > data_count ? address_count : data_count;

  // ROOM
  // After this cycle's load and pops each buffer must hold at most one line, so that a load
  // granted now finds an entry whatever the ready inputs do next. Counting this cycle's pops lets
  // the port take one line every cycle while ready stays high.
  logic address_pop;
  logic data_pop;
  logic address_open;
  logic data_open;

  assign address_pop  = awvalid && awready;
  assign data_pop     = wvalid && wready;
  assign address_open = (address_count == 2'd0) || ((address_count == 2'd1) && (!push || address_pop))
                     || ((address_count == 2'd2) && !push && address_pop);
  assign data_open    = (data_count == 2'd0) || ((data_count == 2'd1) && (!push || data_pop))
                     || ((data_count == 2'd2) && !push && data_pop);
  assign open         = address_open && data_open;

endmodule
