// Top level of the receive placement engine around four slices and the region table.
module rpe_top (
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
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

  // WRITE PORT 0
  output logic         wr0_awvalid,
  input  logic         wr0_awready,
  output logic [47:0]  wr0_awaddr,
  output logic [7:0]   wr0_awlen,
  output logic [2:0]   wr0_awsize,
  output logic [1:0]   wr0_awburst,
  output logic [7:0]   wr0_awid,
  output logic         wr0_wvalid,
  input  logic         wr0_wready,
  output logic [511:0] wr0_wdata,
  output logic [63:0]  wr0_wstrb,
  output logic         wr0_wlast,
  input  logic         wr0_bvalid,
  output logic         wr0_bready,
  input  logic [7:0]   wr0_bid,
  input  logic [1:0]   wr0_bresp,

  // WRITE PORT 1
  output logic         wr1_awvalid,
  input  logic         wr1_awready,
  output logic [47:0]  wr1_awaddr,
  output logic [7:0]   wr1_awlen,
  output logic [2:0]   wr1_awsize,
  output logic [1:0]   wr1_awburst,
  output logic [7:0]   wr1_awid,
  output logic         wr1_wvalid,
  input  logic         wr1_wready,
  output logic [511:0] wr1_wdata,
  output logic [63:0]  wr1_wstrb,
  output logic         wr1_wlast,
  input  logic         wr1_bvalid,
  output logic         wr1_bready,
  input  logic [7:0]   wr1_bid,
  input  logic [1:0]   wr1_bresp,

  // SEMAPHORE BUS
  output logic         sem_valid,
  input  logic         sem_ready,
  output logic [63:0]  sem_address,
  output logic [63:0]  sem_increment,
  output logic [1:0]   sem_status,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic [5:0] unit_rst_n;
  logic [3:0] slice_rst_n;
  logic       table_rst_n;

  rpe_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .unit_rst_n  (unit_rst_n),
    .slice_rst_n (slice_rst_n),
    .table_rst_n (table_rst_n)
  );

  // INGRESS
  logic         table_ready;
  logic         pop;
  logic         head_valid;
  logic         head_config;
  logic         head_end;
  logic         head_last;
  logic [511:0] head_data;
  logic [63:0]  head_byte_en;
  logic [7:0]   head_message;
  logic [15:0]  head_region;
  logic [31:0]  head_offset;
  logic [7:0]   head_packet;
  logic         config_busy;
  logic [7:0]   held_opcode;
  logic [63:0]  held_word1;
  logic [63:0]  held_word2;

  rpe_top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (unit_rst_n[0]),
    .scan_en      (scan_en),
    .ready        (table_ready),
    .rx_valid     (rx_valid),
    .rx_config    (rx_config),
    .rx_end       (rx_end),
    .rx_last      (rx_last),
    .rx_data      (rx_data),
    .rx_byte_en   (rx_byte_en),
    .rx_message   (rx_message),
    .rx_region    (rx_region),
    .rx_offset    (rx_offset),
    .rx_packet    (rx_packet),
    .rx_credit    (rx_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_end     (head_end),
    .head_last    (head_last),
    .head_data    (head_data),
    .head_byte_en (head_byte_en),
    .head_message (head_message),
    .head_region  (head_region),
    .head_offset  (head_offset),
    .head_packet  (head_packet),
    .config_idle  (!config_busy),
    .held_opcode  (held_opcode),
    .held_word1   (held_word1),
    .held_word2   (held_word2)
  );

  // STEERING
  logic         steer;
  logic         config_pop;
  logic [3:0]   beat_hold;
  logic [3:0]   beat_valid;
  logic [511:0] beat_data;
  logic [63:0]  beat_byte_en;
  logic [5:0]   beat_entry;
  logic [15:0]  beat_region;
  logic [31:0]  beat_offset;
  logic [7:0]   beat_packet;
  logic         beat_end;
  logic         beat_last;

  assign pop = steer || config_pop;

  rpe_top_steer u_steer (
    .clk          (clk),
    .rst_n        (unit_rst_n[1]),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_end     (head_end),
    .head_last    (head_last),
    .head_data    (head_data),
    .head_byte_en (head_byte_en),
    .head_message (head_message),
    .head_region  (head_region),
    .head_offset  (head_offset),
    .head_packet  (head_packet),
    .beat_hold    (beat_hold),
    .stop         (config_busy),
    .steer        (steer),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_byte_en (beat_byte_en),
    .beat_entry   (beat_entry),
    .beat_region  (beat_region),
    .beat_offset  (beat_offset),
    .beat_packet  (beat_packet),
    .beat_end     (beat_end),
    .beat_last    (beat_last)
  );

  // CONFIGURATION
  logic [3:0]  slice_idle;
  logic        miss_busy;
  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_page;
  logic [11:0] cfg_index;
  logic [40:0] cfg_wdata;
  logic        cfg_done;
  logic [40:0] cfg_rdata;
  logic [3:0]  invalidate;
  logic        base_write;
  logic [63:0] base_value;
  logic        reply_valid;
  logic        reply_error;
  logic [63:0] reply_address;
  logic [40:0] reply_value;
  logic        reply_taken;

  rpe_top_config u_config (
    .clk            (clk),
    .rst_n          (unit_rst_n[2]),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_config    (head_config),
    .held_opcode    (held_opcode),
    .held_word1     (held_word1),
    .held_word2     (held_word2),
    .busy           (config_busy),
    .pop            (config_pop),
    .steer          (steer),
    .beat_valid     (beat_valid),
    .slice_idle     (slice_idle),
    .miss_busy      (miss_busy),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_page       (cfg_page),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .invalidate     (invalidate),
    .base_write     (base_write),
    .base_value     (base_value),
    .reply_valid    (reply_valid),
    .reply_error    (reply_error),
    .reply_address  (reply_address),
    .reply_value    (reply_value),
    .reply_taken    (reply_taken)
  );

  // MISS ARBITER
  logic [3:0]       miss_valid;
  logic [3:0][15:0] miss_region;
  logic [3:0][11:0] miss_page;
  logic             lookup_valid;
  logic [3:0]       lookup_mask;
  logic [15:0]      lookup_region;
  logic [11:0]      lookup_page;
  logic             answer_valid;
  logic [3:0]       answer_mask;
  logic             answer_error;
  logic [31:0]      answer_frame;
  logic [9:0]       answer_limit;
  logic [3:0]       fill_valid;

  rpe_top_miss u_miss (
    .clk           (clk),
    .rst_n         (unit_rst_n[3]),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_region   (miss_region),
    .miss_page     (miss_page),
    .lookup_valid  (lookup_valid),
    .lookup_mask   (lookup_mask),
    .lookup_region (lookup_region),
    .lookup_page   (lookup_page),
    .answer_valid  (answer_valid),
    .answer_mask   (answer_mask),
    .busy          (miss_busy)
  );

  // The table's answer flop drives the slices' fill input flops directly.
  assign fill_valid = {4{answer_valid}} & answer_mask;

  // WRITE CROSSBAR
  logic [3:0][2:0]   wo_count;
  logic [3:0][41:0]  wo_line;
  logic [3:0][511:0] wo_data;
  logic [3:0][63:0]  wo_strb;
  logic [3:0][5:0]   wo_entry;
  logic [3:0]        wo_grant;
  logic [1:0][3:0]   port_select;
  logic [1:0][1:0]   port_lines;
  logic [1:0]        port_open;

  rpe_top_write_grant u_write_grant (
    .clk         (clk),
    .rst_n       (unit_rst_n[4]),
    .wo_count    (wo_count),
    .port_lines  (port_lines),
    .port_open   (port_open),
    .wo_grant    (wo_grant),
    .port_select (port_select)
  );

  rpe_top_write_port u_write_port0 (
    .clk      (clk),
    .rst_n    (unit_rst_n[4]),
    .scan_en  (scan_en),
    .select   (port_select[0]),
    .wo_line  (wo_line),
    .wo_data  (wo_data),
    .wo_strb  (wo_strb),
    .wo_entry (wo_entry),
    .lines    (port_lines[0]),
    .open     (port_open[0]),
    .awvalid  (wr0_awvalid),
    .awready  (wr0_awready),
    .awaddr   (wr0_awaddr),
    .awlen    (wr0_awlen),
    .awsize   (wr0_awsize),
    .awburst  (wr0_awburst),
    .awid     (wr0_awid),
    .wvalid   (wr0_wvalid),
    .wready   (wr0_wready),
    .wdata    (wr0_wdata),
    .wstrb    (wr0_wstrb),
    .wlast    (wr0_wlast)
  );

  rpe_top_write_port u_write_port1 (
    .clk      (clk),
    .rst_n    (unit_rst_n[4]),
    .scan_en  (scan_en),
    .select   (port_select[1]),
    .wo_line  (wo_line),
    .wo_data  (wo_data),
    .wo_strb  (wo_strb),
    .wo_entry (wo_entry),
    .lines    (port_lines[1]),
    .open     (port_open[1]),
    .awvalid  (wr1_awvalid),
    .awready  (wr1_awready),
    .awaddr   (wr1_awaddr),
    .awlen    (wr1_awlen),
    .awsize   (wr1_awsize),
    .awburst  (wr1_awburst),
    .awid     (wr1_awid),
    .wvalid   (wr1_wvalid),
    .wready   (wr1_wready),
    .wdata    (wr1_wdata),
    .wstrb    (wr1_wstrb),
    .wlast    (wr1_wlast)
  );

  // WRITE RESPONSES
  logic [3:0]      resp_valid;
  logic [3:0][5:0] resp_entry;
  logic [3:0]      resp_error;

  rpe_top_response u_response (
    .clk        (clk),
    .rst_n      (unit_rst_n[4]),
    .scan_en    (scan_en),
    .ready      (table_ready),
    .bvalid     ({wr1_bvalid, wr0_bvalid}),
    .bready     ({wr1_bready, wr0_bready}),
    .bid        ({wr1_bid, wr0_bid}),
    .bresp      ({wr1_bresp, wr0_bresp}),
    .resp_valid (resp_valid),
    .resp_entry (resp_entry),
    .resp_error (resp_error)
  );

  // COMPLETION WRITER
  logic [3:0]      done_valid;
  logic [3:0]      done_kind;
  logic [3:0][5:0] done_entry;
  logic [3:0][8:0] done_count;
  logic [3:0]      done_error;
  logic [3:0]      done_ack;

  rpe_top_completion u_completion (
    .clk            (clk),
    .rst_n          (unit_rst_n[5]),
    .scan_en        (scan_en),
    .ready          (table_ready),
    .done_valid     (done_valid),
    .done_kind      (done_kind),
    .done_entry     (done_entry),
    .done_count     (done_count),
    .done_error     (done_error),
    .done_ack       (done_ack),
    .reply_valid    (reply_valid),
    .reply_error    (reply_error),
    .reply_address  (reply_address),
    .reply_value    (reply_value),
    .reply_taken    (reply_taken),
    .base_write     (base_write),
    .base_value     (base_value),
    .sem_valid      (sem_valid),
    .sem_ready      (sem_ready),
    .sem_address    (sem_address),
    .sem_increment  (sem_increment),
    .sem_status     (sem_status)
  );

  // SCAN CHAINS
  // Chain k runs from scan_in[k] through the slices in order and the region table, then
  // through the top's own segment to scan_out[k], with a lockup latch ahead of each
  // partition and one behind the region table. The layout flow inserts the top's segment
  // between u_lockup_top and scan_out, so every latch keeps the input it has here.
  logic [3:0][15:0] slice_scan_in;
  logic [3:0][15:0] slice_scan_out;
  logic [15:0]      table_scan_in;
  logic [15:0]      table_scan_out;

  rpe_lockup u_lockup_slice0 (
    .clk      (clk),
    .data_in  (scan_in),
    .data_out (slice_scan_in[0])
  );

  rpe_lockup u_lockup_slice1 (
    .clk      (clk),
    .data_in  (slice_scan_out[0]),
    .data_out (slice_scan_in[1])
  );

  rpe_lockup u_lockup_slice2 (
    .clk      (clk),
    .data_in  (slice_scan_out[1]),
    .data_out (slice_scan_in[2])
  );

  rpe_lockup u_lockup_slice3 (
    .clk      (clk),
    .data_in  (slice_scan_out[2]),
    .data_out (slice_scan_in[3])
  );

  rpe_lockup u_lockup_table (
    .clk      (clk),
    .data_in  (slice_scan_out[3]),
    .data_out (table_scan_in)
  );

  rpe_lockup u_lockup_top (
    .clk      (clk),
    .data_in  (table_scan_out),
    .data_out (scan_out)
  );

  // SLICES
  rpe_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .beat_valid   (beat_valid[0]),
    .beat_data    (beat_data),
    .beat_byte_en (beat_byte_en),
    .beat_entry   (beat_entry),
    .beat_region  (beat_region),
    .beat_offset  (beat_offset),
    .beat_packet  (beat_packet),
    .beat_end     (beat_end),
    .beat_last    (beat_last),
    .beat_hold    (beat_hold[0]),
    .idle         (slice_idle[0]),
    .miss_valid   (miss_valid[0]),
    .miss_region  (miss_region[0]),
    .miss_page    (miss_page[0]),
    .fill_valid   (fill_valid[0]),
    .fill_error   (answer_error),
    .fill_frame   (answer_frame),
    .fill_limit   (answer_limit),
    .invalidate   (invalidate[0]),
    .wo_count     (wo_count[0]),
    .wo_line      (wo_line[0]),
    .wo_data      (wo_data[0]),
    .wo_strb      (wo_strb[0]),
    .wo_entry     (wo_entry[0]),
    .wo_grant     (wo_grant[0]),
    .resp_valid   (resp_valid[0]),
    .resp_entry   (resp_entry[0]),
    .resp_error   (resp_error[0]),
    .done_valid   (done_valid[0]),
    .done_kind    (done_kind[0]),
    .done_entry   (done_entry[0]),
    .done_count   (done_count[0]),
    .done_error   (done_error[0]),
    .done_ack     (done_ack[0])
  );

  rpe_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .beat_valid   (beat_valid[1]),
    .beat_data    (beat_data),
    .beat_byte_en (beat_byte_en),
    .beat_entry   (beat_entry),
    .beat_region  (beat_region),
    .beat_offset  (beat_offset),
    .beat_packet  (beat_packet),
    .beat_end     (beat_end),
    .beat_last    (beat_last),
    .beat_hold    (beat_hold[1]),
    .idle         (slice_idle[1]),
    .miss_valid   (miss_valid[1]),
    .miss_region  (miss_region[1]),
    .miss_page    (miss_page[1]),
    .fill_valid   (fill_valid[1]),
    .fill_error   (answer_error),
    .fill_frame   (answer_frame),
    .fill_limit   (answer_limit),
    .invalidate   (invalidate[1]),
    .wo_count     (wo_count[1]),
    .wo_line      (wo_line[1]),
    .wo_data      (wo_data[1]),
    .wo_strb      (wo_strb[1]),
    .wo_entry     (wo_entry[1]),
    .wo_grant     (wo_grant[1]),
    .resp_valid   (resp_valid[1]),
    .resp_entry   (resp_entry[1]),
    .resp_error   (resp_error[1]),
    .done_valid   (done_valid[1]),
    .done_kind    (done_kind[1]),
    .done_entry   (done_entry[1]),
    .done_count   (done_count[1]),
    .done_error   (done_error[1]),
    .done_ack     (done_ack[1])
  );

  rpe_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .beat_valid   (beat_valid[2]),
    .beat_data    (beat_data),
    .beat_byte_en (beat_byte_en),
    .beat_entry   (beat_entry),
    .beat_region  (beat_region),
    .beat_offset  (beat_offset),
    .beat_packet  (beat_packet),
    .beat_end     (beat_end),
    .beat_last    (beat_last),
    .beat_hold    (beat_hold[2]),
    .idle         (slice_idle[2]),
    .miss_valid   (miss_valid[2]),
    .miss_region  (miss_region[2]),
    .miss_page    (miss_page[2]),
    .fill_valid   (fill_valid[2]),
    .fill_error   (answer_error),
    .fill_frame   (answer_frame),
    .fill_limit   (answer_limit),
    .invalidate   (invalidate[2]),
    .wo_count     (wo_count[2]),
    .wo_line      (wo_line[2]),
    .wo_data      (wo_data[2]),
    .wo_strb      (wo_strb[2]),
    .wo_entry     (wo_entry[2]),
    .wo_grant     (wo_grant[2]),
    .resp_valid   (resp_valid[2]),
    .resp_entry   (resp_entry[2]),
    .resp_error   (resp_error[2]),
    .done_valid   (done_valid[2]),
    .done_kind    (done_kind[2]),
    .done_entry   (done_entry[2]),
    .done_count   (done_count[2]),
    .done_error   (done_error[2]),
    .done_ack     (done_ack[2])
  );

  rpe_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .beat_valid   (beat_valid[3]),
    .beat_data    (beat_data),
    .beat_byte_en (beat_byte_en),
    .beat_entry   (beat_entry),
    .beat_region  (beat_region),
    .beat_offset  (beat_offset),
    .beat_packet  (beat_packet),
    .beat_end     (beat_end),
    .beat_last    (beat_last),
    .beat_hold    (beat_hold[3]),
    .idle         (slice_idle[3]),
    .miss_valid   (miss_valid[3]),
    .miss_region  (miss_region[3]),
    .miss_page    (miss_page[3]),
    .fill_valid   (fill_valid[3]),
    .fill_error   (answer_error),
    .fill_frame   (answer_frame),
    .fill_limit   (answer_limit),
    .invalidate   (invalidate[3]),
    .wo_count     (wo_count[3]),
    .wo_line      (wo_line[3]),
    .wo_data      (wo_data[3]),
    .wo_strb      (wo_strb[3]),
    .wo_entry     (wo_entry[3]),
    .wo_grant     (wo_grant[3]),
    .resp_valid   (resp_valid[3]),
    .resp_entry   (resp_entry[3]),
    .resp_error   (resp_error[3]),
    .done_valid   (done_valid[3]),
    .done_kind    (done_kind[3]),
    .done_entry   (done_entry[3]),
    .done_count   (done_count[3]),
    .done_error   (done_error[3]),
    .done_ack     (done_ack[3])
  );
  // REGION TABLE
  rpe_region_table u_region_table (
    .clk           (clk),
    .rst_n         (table_rst_n),
    .scan_en       (scan_en),
    .scan_in       (table_scan_in),
    .scan_out      (table_scan_out),
    .ready         (table_ready),
    .lookup_valid  (lookup_valid),
    .lookup_mask   (lookup_mask),
    .lookup_region (lookup_region),
    .lookup_page   (lookup_page),
    .answer_valid  (answer_valid),
    .answer_mask   (answer_mask),
    .answer_error  (answer_error),
    .answer_frame  (answer_frame),
    .answer_limit  (answer_limit),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_page      (cfg_page),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata)
  );

endmodule
