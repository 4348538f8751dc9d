`timescale 1ns / 1ps

module rpe_xcheck_tb;

  localparam real PERIOD_NS    = 0.909;
  localparam int  RESET_CYCLES = 8;      // the specification's minimum
  localparam int  IDLE_CYCLES  = 400;    // from the rise of rst_n to the first beat
  localparam int  TAIL_CYCLES  = 300;
  localparam int  LIMIT_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  bit   judging = 0;
  bit   ports_active = 0;

  // DUT PORTS
  logic         rx_valid = 1'b0;
  logic         rx_config = 1'b0;
  logic         rx_end = 1'b0;
  logic         rx_last = 1'b0;
  logic [511:0] rx_data = '0;
  logic [63:0]  rx_byte_en = '0;
  logic [7:0]   rx_message = '0;
  logic [15:0]  rx_region = '0;
  logic [31:0]  rx_offset = '0;
  logic [7:0]   rx_packet = '0;
  logic         rx_credit;
  logic         wr0_awvalid;
  logic         wr0_awready;
  logic [47:0]  wr0_awaddr;
  logic [7:0]   wr0_awlen;
  logic [2:0]   wr0_awsize;
  logic [1:0]   wr0_awburst;
  logic [7:0]   wr0_awid;
  logic         wr0_wvalid;
  logic         wr0_wready;
  logic [511:0] wr0_wdata;
  logic [63:0]  wr0_wstrb;
  logic         wr0_wlast;
  logic         wr0_bvalid;
  logic         wr0_bready;
  logic [7:0]   wr0_bid;
  logic [1:0]   wr0_bresp;
  logic         wr1_awvalid;
  logic         wr1_awready;
  logic [47:0]  wr1_awaddr;
  logic [7:0]   wr1_awlen;
  logic [2:0]   wr1_awsize;
  logic [1:0]   wr1_awburst;
  logic [7:0]   wr1_awid;
  logic         wr1_wvalid;
  logic         wr1_wready;
  logic [511:0] wr1_wdata;
  logic [63:0]  wr1_wstrb;
  logic         wr1_wlast;
  logic         wr1_bvalid;
  logic         wr1_bready;
  logic [7:0]   wr1_bid;
  logic [1:0]   wr1_bresp;
  logic         sem_valid;
  logic         sem_ready = 1'b0;
  logic [63:0]  sem_address;
  logic [63:0]  sem_increment;
  logic [1:0]   sem_status;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rpe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_config     (rx_config),
    .rx_end        (rx_end),
    .rx_last       (rx_last),
    .rx_data       (rx_data),
    .rx_byte_en    (rx_byte_en),
    .rx_message    (rx_message),
    .rx_region     (rx_region),
    .rx_offset     (rx_offset),
    .rx_packet     (rx_packet),
    .rx_credit     (rx_credit),
    .wr0_awvalid   (wr0_awvalid),
    .wr0_awready   (wr0_awready),
    .wr0_awaddr    (wr0_awaddr),
    .wr0_awlen     (wr0_awlen),
    .wr0_awsize    (wr0_awsize),
    .wr0_awburst   (wr0_awburst),
    .wr0_awid      (wr0_awid),
    .wr0_wvalid    (wr0_wvalid),
    .wr0_wready    (wr0_wready),
    .wr0_wdata     (wr0_wdata),
    .wr0_wstrb     (wr0_wstrb),
    .wr0_wlast     (wr0_wlast),
    .wr0_bvalid    (wr0_bvalid),
    .wr0_bready    (wr0_bready),
    .wr0_bid       (wr0_bid),
    .wr0_bresp     (wr0_bresp),
    .wr1_awvalid   (wr1_awvalid),
    .wr1_awready   (wr1_awready),
    .wr1_awaddr    (wr1_awaddr),
    .wr1_awlen     (wr1_awlen),
    .wr1_awsize    (wr1_awsize),
    .wr1_awburst   (wr1_awburst),
    .wr1_awid      (wr1_awid),
    .wr1_wvalid    (wr1_wvalid),
    .wr1_wready    (wr1_wready),
    .wr1_wdata     (wr1_wdata),
    .wr1_wstrb     (wr1_wstrb),
    .wr1_wlast     (wr1_wlast),
    .wr1_bvalid    (wr1_bvalid),
    .wr1_bready    (wr1_bready),
    .wr1_bid       (wr1_bid),
    .wr1_bresp     (wr1_bresp),
    .sem_valid     (sem_valid),
    .sem_ready     (sem_ready),
    .sem_address   (sem_address),
    .sem_increment (sem_increment),
    .sem_status    (sem_status),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // WRITE PORTS
  int writes [2];
  int responses [2];

  rpe_xcheck_port #(.SEED(16'hACE1)) port0 (
    .clk       (clk),
    .active    (ports_active),
    .awvalid   (wr0_awvalid),
    .awready   (wr0_awready),
    .awid      (wr0_awid),
    .wvalid    (wr0_wvalid),
    .wready    (wr0_wready),
    .bvalid    (wr0_bvalid),
    .bready    (wr0_bready),
    .bid       (wr0_bid),
    .bresp     (wr0_bresp),
    .writes    (writes[0]),
    .responses (responses[0])
  );

  rpe_xcheck_port #(.SEED(16'h1D0F)) port1 (
    .clk       (clk),
    .active    (ports_active),
    .awvalid   (wr1_awvalid),
    .awready   (wr1_awready),
    .awid      (wr1_awid),
    .wvalid    (wr1_wvalid),
    .wready    (wr1_wready),
    .bvalid    (wr1_bvalid),
    .bready    (wr1_bready),
    .bid       (wr1_bid),
    .bresp     (wr1_bresp),
    .writes    (writes[1]),
    .responses (responses[1])
  );

  // CLOCK
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CONTROL OUTPUTS
  int errors = 0;
  int judged = 0;

  // Narrower values are zero-extended, so only their own bits can be unknown.
  task automatic report_unknown(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s is %h", cycle, name, value);
      end
    end
  endtask

  // Sampled at the falling edge, half a cycle after the flops have settled.
  always @(negedge clk) begin
    if (judging) begin
      judged++;
      report_unknown("rx_credit", rx_credit);
      report_unknown("wr0_awvalid", wr0_awvalid);
      report_unknown("wr0_wvalid", wr0_wvalid);
      report_unknown("wr0_bready", wr0_bready);
      report_unknown("wr1_awvalid", wr1_awvalid);
      report_unknown("wr1_wvalid", wr1_wvalid);
      report_unknown("wr1_bready", wr1_bready);
      report_unknown("sem_valid", sem_valid);
      report_unknown("wr0_awlen", wr0_awlen);
      report_unknown("wr0_awsize", wr0_awsize);
      report_unknown("wr0_awburst", wr0_awburst);
      report_unknown("wr0_wlast", wr0_wlast);
      report_unknown("wr1_awlen", wr1_awlen);
      report_unknown("wr1_awsize", wr1_awsize);
      report_unknown("wr1_awburst", wr1_awburst);
      report_unknown("wr1_wlast", wr1_wlast);
      report_unknown("scan_out", scan_out);

      // payload that a valid qualifies
      if (wr0_awvalid === 1'b1) begin
        report_unknown("wr0_awaddr", wr0_awaddr);
        report_unknown("wr0_awid", wr0_awid);
      end
      if (wr0_wvalid === 1'b1) begin
        report_unknown("wr0_wstrb", wr0_wstrb);
      end
      if (wr1_awvalid === 1'b1) begin
        report_unknown("wr1_awaddr", wr1_awaddr);
        report_unknown("wr1_awid", wr1_awid);
      end
      if (wr1_wvalid === 1'b1) begin
        report_unknown("wr1_wstrb", wr1_wstrb);
      end
      if (sem_valid === 1'b1) begin
        report_unknown("sem_address", sem_address);
        report_unknown("sem_increment", sem_increment);
        report_unknown("sem_status", sem_status);
      end
    end
  end

  // SEMAPHORE SINK
  int          semaphores = 0;
  int          completions = 0;
  int          read_answers = 0;
  logic [63:0] read_value;

  always @(posedge clk) begin
    sem_ready <= ports_active && (cycle % 5 != 0);
    if (sem_valid === 1'b1 && sem_ready === 1'b1) begin
      semaphores <= semaphores + 1;
      if (sem_status == 2'd0) begin
        completions <= completions + 1;
      end
      if (sem_status == 2'd2) begin
        read_answers <= read_answers + 1;
        read_value   <= sem_increment;
      end
    end
  end

  // STIMULUS
  logic         beat_config [64];
  logic         beat_end [64];
  logic         beat_last [64];
  logic [511:0] beat_data [64];
  logic [63:0]  beat_byte_en [64];
  logic [7:0]   beat_message [64];
  logic [15:0]  beat_region [64];
  logic [31:0]  beat_offset [64];
  logic [7:0]   beat_packet [64];
  int           beats = 0;

  localparam logic [9:0]  INDEX      = 10'd5;
  localparam logic [5:0]  KEY        = 6'h11;
  localparam logic [40:0] DESCRIPTOR = {1'b1, KEY, 12'd0, 22'd4096};

  task automatic add_config(logic [7:0] opcode, logic [63:0] word1, logic [63:0] word2);
    beat_config[beats]  = 1'b1;
    beat_end[beats]     = 1'b1;
    beat_last[beats]    = 1'b0;
    beat_data[beats]    = {320'd0, word2, word1, 56'd0, opcode};
    beat_byte_en[beats] = '1;
    beat_message[beats] = 8'd0;
    beat_region[beats]  = 16'd0;
    beat_offset[beats]  = 32'd0;
    beat_packet[beats]  = 8'd0;
    beats++;
  endtask

  task automatic add_beat(logic [7:0] message, logic [31:0] offset, bit is_end);
    beat_config[beats]  = 1'b0;
    beat_end[beats]     = is_end;
    beat_last[beats]    = 1'b1;
    beat_data[beats]    = {16{offset ^ {24'd0, message}}};
    beat_byte_en[beats] = '1;
    beat_message[beats] = message;
    beat_region[beats]  = {KEY, INDEX};
    beat_offset[beats]  = offset;
    beat_packet[beats]  = 8'd0;
    beats++;
  endtask

  // Four pages mapped, the descriptor written and read back, then one three-beat unaligned
  // message per slice, each on its own page so that every slice misses.
  initial begin
    for (int page = 0; page < 4; page++) begin
      add_config(8'h02, 64'(page), 64'h0000_0000_0001_0000 + 64'(page));
    end
    add_config(8'h01, 64'(INDEX), 64'(DESCRIPTOR));
    add_config(8'h05, 64'd0, 64'h0000_0040_0000_0000);
    add_config(8'h03, 64'(INDEX), 64'd0);
    for (int k = 0; k < 3; k++) begin
      for (int slice = 0; slice < 4; slice++) begin
        add_beat(8'(slice), 32'(slice * 65536 + 24 + k * 64), k == 2);
      end
    end
  end

  // SENDER
  int  credits = 0;
  int  sent = 0;
  bit  sending = 0;

  always @(posedge clk) begin
    int next_credits;
    next_credits = credits + ((ports_active && rx_credit === 1'b1) ? 1 : 0);
    rx_valid <= 1'b0;
    if (sending && sent < beats && credits > 0) begin
      rx_valid   <= 1'b1;
      rx_config  <= beat_config[sent];
      rx_end     <= beat_end[sent];
      rx_last    <= beat_last[sent];
      rx_data    <= beat_data[sent];
      rx_byte_en <= beat_byte_en[sent];
      rx_message <= beat_message[sent];
      rx_region  <= beat_region[sent];
      rx_offset  <= beat_offset[sent];
      rx_packet  <= beat_packet[sent];
      sent       <= sent + 1;
      next_credits--;
    end
    credits <= next_credits;
  end

  // SEQUENCE
  int credit_cycle;

  initial begin
    // pin unknown at power-up, then the minimum reset
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    judging = 1;
    repeat (RESET_CYCLES - 6) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    ports_active = 1;

    // idle, with the initialization sweep and the first credits
    credit_cycle = -1;
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      @(posedge clk);
      if (credit_cycle < 0 && rx_credit === 1'b1) begin
        credit_cycle = i;
      end
    end

    // traffic burst
    sending = 1;
    while ((semaphores < 5 || writes[0] + writes[1] > responses[0] + responses[1])
           && cycle < LIMIT_CYCLES) begin
      @(posedge clk);
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("first credit %0d cycles after rst_n rose; %0d beats sent, %0d writes, %0d responses",
             credit_cycle, sent, writes[0] + writes[1], responses[0] + responses[1]);
    $display("%0d semaphores (%0d completions, %0d read answers), %0d cycles judged",
             semaphores, completions, read_answers, judged);
    if (credit_cycle < 0 || sent != beats || semaphores != 5 || completions != 4 || read_answers != 1) begin
      errors++;
      $display("ERROR: the traffic burst did not complete");
    end
    if (read_answers == 1 && read_value !== 64'(DESCRIPTOR)) begin
      errors++;
      $display("ERROR: descriptor read back as %h", read_value);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
