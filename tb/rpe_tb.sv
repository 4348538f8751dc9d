`timescale 1ns / 1ps

module rpe_tb;

  import rpe_bench_pkg::*;

  // CLOCK AND RESET
  real    period_ns = 0.909;
  int     seed = 0;
  string  test = "workload";
  longint max_cycles = 40000;

  logic clk = 0;
  logic rst_n = 0;
  logic link_reset = 1;         // the chip resets the sender and the NoC channels with the block
  bit   in_reset_window = 1;    // from the fall of rst_n until the first credit
  bit   checks_on = 0;
  int   reset_edges = 0;
  int   rise_edges = 0;
  int   first_credit_latency = 0;

  // DUT PORTS
  logic         rx_valid;
  logic         rx_config;
  logic         rx_end;
  logic         rx_last;
  logic [511:0] rx_data;
  logic [63:0]  rx_byte_en;
  logic [7:0]   rx_message;
  logic [15:0]  rx_region;
  logic [31:0]  rx_offset;
  logic [7:0]   rx_packet;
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
  logic         sem_ready = 0;
  logic [63:0]  sem_address;
  logic [63:0]  sem_increment;
  logic [1:0]   sem_status;
  logic         scan_en = 0;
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

  // BENCH MODELS
  rpe_tb_sender sender (
    .clk        (clk),
    .link_reset (link_reset),
    .rx_credit  (rx_credit),
    .rx_valid   (rx_valid),
    .rx_config  (rx_config),
    .rx_end     (rx_end),
    .rx_last    (rx_last),
    .rx_data    (rx_data),
    .rx_byte_en (rx_byte_en),
    .rx_message (rx_message),
    .rx_region  (rx_region),
    .rx_offset  (rx_offset),
    .rx_packet  (rx_packet)
  );

  rpe_tb_memory #(.PORT(0)) port0 (
    .clk        (clk),
    .link_reset (link_reset),
    .awvalid    (wr0_awvalid),
    .awready    (wr0_awready),
    .awaddr     (wr0_awaddr),
    .awlen      (wr0_awlen),
    .awsize     (wr0_awsize),
    .awburst    (wr0_awburst),
    .awid       (wr0_awid),
    .wvalid     (wr0_wvalid),
    .wready     (wr0_wready),
    .wdata      (wr0_wdata),
    .wstrb      (wr0_wstrb),
    .wlast      (wr0_wlast),
    .bvalid     (wr0_bvalid),
    .bready     (wr0_bready),
    .bid        (wr0_bid),
    .bresp      (wr0_bresp)
  );

  rpe_tb_memory #(.PORT(1)) port1 (
    .clk        (clk),
    .link_reset (link_reset),
    .awvalid    (wr1_awvalid),
    .awready    (wr1_awready),
    .awaddr     (wr1_awaddr),
    .awlen      (wr1_awlen),
    .awsize     (wr1_awsize),
    .awburst    (wr1_awburst),
    .awid       (wr1_awid),
    .wvalid     (wr1_wvalid),
    .wready     (wr1_wready),
    .wdata      (wr1_wdata),
    .wstrb      (wr1_wstrb),
    .wlast      (wr1_wlast),
    .bvalid     (wr1_bvalid),
    .bready     (wr1_bready),
    .bid        (wr1_bid),
    .bresp      (wr1_bresp)
  );

  // DESIGN ASSERTIONS
  // The design's own assertions stay off until rst_n has been low for eight edges, longer than
  // the reset takes to reach every level, since a netlist simulation starts from random state.
  initial begin
    int low_edges;
    $assertoff;
    low_edges = 0;
    while (low_edges < 8) begin
      @(posedge clk);
      if (!rst_n) begin
        low_edges++;
      end
    end
    $asserton;
  end

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SEMAPHORE SINK
  int     sem_ready_percent = 100;
  longint sem_low_until = 0;
  bit     sem_waiting = 0;
  int     writes_in_semaphore_stall = 0;

  always @(posedge clk) begin
    if (link_reset) begin
      sem_waiting = 0;
      sem_ready <= 0;
    end else begin
      if (sem_valid && !sem_waiting) begin
        semaphore_presented(sem_address, sem_increment, sem_status);
        sem_waiting = 1;
      end
      if (sem_valid && sem_ready) begin
        semaphore_taken(sem_address, sem_status);
        sem_waiting = 0;
      end
      sem_ready <= cycle >= sem_low_until && random_percent(STREAM_SEMAPHORE, sem_ready_percent);
      if (cycle < sem_low_until && ((wr0_awvalid && wr0_awready) || (wr1_awvalid && wr1_awready))) begin
        writes_in_semaphore_stall++;
      end
    end
  end

  // RESET AND INITIALIZATION WINDOW
  // Outputs are judged from the sixth edge after rst_n falls, the first edge after the top's units
  // are in reset, so that a netlist started from a random state is not judged before reset has
  // acted. The slices clear one edge later, and only the top's units read them.
  always @(posedge clk) begin
    if (in_reset_window) begin
      reset_edges++;
      if (rst_n) begin
        rise_edges++;
      end
      if (reset_edges >= 6) begin
        if (rx_credit && rst_n && rise_edges >= 256) begin
          first_credit_latency = rise_edges;
          in_reset_window = 0;
          checks_on = 1;
        end else begin
          if (rx_credit) begin
            fail($sformatf("credit during reset or initialization, %0d edges after rst_n rose",
                           rise_edges));
          end
          if (wr0_awvalid || wr0_wvalid || wr1_awvalid || wr1_wvalid || sem_valid) begin
            fail($sformatf("valid raised during reset or initialization (aw %b%b w %b%b sem %b)",
                           wr0_awvalid, wr1_awvalid, wr0_wvalid, wr1_wvalid, sem_valid));
          end
          if (wr0_bready || wr1_bready) begin
            fail("bready high during reset or initialization");
          end
        end
      end
    end else if ($isunknown({rx_credit, wr0_awvalid, wr0_wvalid, wr0_bready, wr1_awvalid,
                             wr1_wvalid, wr1_bready, sem_valid})) begin
      fail("control output unknown after reset");
    end
  end

  // HANDSHAKE STABILITY
  assert property (@(posedge clk) disable iff (!checks_on)
                   wr0_awvalid && !wr0_awready |=> wr0_awvalid
                   && $stable({wr0_awaddr, wr0_awlen, wr0_awsize, wr0_awburst, wr0_awid}))
    else fail("port 0: awvalid fell or AW payload changed before awready");
  assert property (@(posedge clk) disable iff (!checks_on)
                   wr0_wvalid && !wr0_wready |=> wr0_wvalid
                   && $stable({wr0_wdata, wr0_wstrb, wr0_wlast}))
    else fail("port 0: wvalid fell or W payload changed before wready");
  assert property (@(posedge clk) disable iff (!checks_on)
                   wr1_awvalid && !wr1_awready |=> wr1_awvalid
                   && $stable({wr1_awaddr, wr1_awlen, wr1_awsize, wr1_awburst, wr1_awid}))
    else fail("port 1: awvalid fell or AW payload changed before awready");
  assert property (@(posedge clk) disable iff (!checks_on)
                   wr1_wvalid && !wr1_wready |=> wr1_wvalid
                   && $stable({wr1_wdata, wr1_wstrb, wr1_wlast}))
    else fail("port 1: wvalid fell or W payload changed before wready");
  assert property (@(posedge clk) disable iff (!checks_on)
                   sem_valid && !sem_ready |=> sem_valid
                   && $stable({sem_address, sem_increment, sem_status}))
    else fail("sem_valid fell or semaphore payload changed before sem_ready");

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: test not finished after %0d cycles", max_cycles));
      report_pending();
      $display("BENCH FAIL (%s)", test_name);
      $finish;
    end
  end

  // GENERATOR STATE
  bit          gen_valid [1024];
  logic [5:0]  gen_key [1024];
  int          gen_first [1024];
  int          gen_length [1024];
  int          gen_next [1024];
  int          next_entry = 0;
  bit          frame_used [logic [31:0]];
  int          entry_pointer [4] = '{0, 0, 0, 0};
  beat_t       streams [16][$];

  // STIMULUS BUILDERS
  // Static methods, because Verilator inlines plain functions at every call.
  class stimulus_builder;

    static function logic [31:0] new_frame();
      logic [31:0] frame;
      do begin
        frame = random32(STREAM_GENERATOR);
      end while (frame_used.exists(frame));
      frame_used[frame] = 1;
      return frame;
    endfunction

    static function logic [63:0] noise64();
      return random64(STREAM_GENERATOR);
    endfunction

    static function void generator_reset();
      for (int i = 0; i < 1024; i++) begin
        gen_valid[i] = 0;
        gen_next[i] = 0;
      end
      for (int s = 0; s < 16; s++) begin
        streams[s].delete();
      end
    endfunction

    // STIMULUS QUEUE
    static function void push_beat(beat_t b);
      item_t item;
      item.kind = ITEM_BEAT;
      item.beat = b;
      item.cycles = 0;
      stimulus.push_back(item);
    endfunction

    static function void push_item(item_kind_t kind, int cycles);
      item_t item;
      item.kind = kind;
      item.beat = '0;
      item.cycles = cycles;
      stimulus.push_back(item);
    endfunction

    // CONFIGURATION DRIVER
    // Bits that the opcode does not name carry noise, and so do the beat's other fields.
    static function void send_config(logic [7:0] opcode, logic [63:0] word1, logic [63:0] word2);
      beat_t b;
      b.is_config = 1;
      b.is_end = random_percent(STREAM_GENERATOR, 50);
      b.is_last = random_percent(STREAM_GENERATOR, 50);
      b.data = random_data(STREAM_GENERATOR);
      b.data[7:0] = opcode;
      b.data[127:64] = word1;
      b.data[191:128] = word2;
      b.byte_en = noise64();
      b.message = 8'(random32(STREAM_GENERATOR));
      b.region = 16'(random32(STREAM_GENERATOR));
      b.offset = random32(STREAM_GENERATOR);
      b.packet = 8'(random32(STREAM_GENERATOR));
      push_beat(b);
    endfunction

    static function void cfg_descriptor(int index, bit valid, logic [5:0] key, int first,
                                           int length);
      logic [63:0] word1;
      logic [63:0] word2;
      word1 = noise64();
      word1[9:0] = 10'(index);
      word2 = noise64();
      word2[40:0] = {valid, key, 12'(first), 22'(length)};
      send_config(8'h01, word1, word2);
      gen_valid[index] = valid;
      gen_key[index] = key;
      gen_first[index] = first;
      gen_length[index] = length;
    endfunction

    static function void cfg_page(int entry, logic [31:0] frame);
      logic [63:0] word1;
      logic [63:0] word2;
      word1 = noise64();
      word1[11:0] = 12'(entry);
      word2 = noise64();
      word2[31:0] = frame;
      send_config(8'h02, word1, word2);
    endfunction

    static function void cfg_read_descriptor(int index);
      logic [63:0] word1;
      word1 = noise64();
      word1[9:0] = 10'(index);
      send_config(8'h03, word1, noise64());
    endfunction

    static function void cfg_read_page(int entry);
      logic [63:0] word1;
      word1 = noise64();
      word1[11:0] = 12'(entry);
      send_config(8'h04, word1, noise64());
    endfunction

    static function void cfg_base(logic [63:0] base);
      send_config(8'h05, noise64(), base);
    endfunction

    static function void cfg_invalidate();
      send_config(8'h06, noise64(), noise64());
    endfunction

    // REGIONS
    static function void map_page(int index, int page);
      cfg_page((gen_first[index] + page) % 4096, new_frame());
    endfunction

    static function void region_setup(int index, logic [5:0] key, int length, int mapped);
      int pages;
      int first;
      pages = (length + 1023) / 1024;
      first = next_entry;
      next_entry = (next_entry + pages) % 4096;
      gen_first[index] = first;
      for (int p = 0; p < pages && (mapped < 0 || p < mapped); p++) begin
        map_page(index, p);
      end
      cfg_descriptor(index, 1, key, first, length);
      gen_next[index] = 0;
    endfunction

    // Moves the region to a fresh run of page-list entries with fresh frames.
    static function void region_remap(int index);
      int pages;
      int first;
      pages = (gen_length[index] + 1023) / 1024;
      first = next_entry;
      next_entry = (next_entry + pages) % 4096;
      for (int p = 0; p < pages; p++) begin
        cfg_page((first + p) % 4096, new_frame());
      end
      cfg_descriptor(index, 1, gen_key[index], first, gen_length[index]);
    endfunction

    static function int take_span(int index, int length, int align);
      int start;
      start = gen_next[index] + random_range(STREAM_GENERATOR, 0, 2) * 64;
      if (align >= 0) begin
        start = ((start + 63) / 64) * 64 + align;
      end else begin
        start = start + random_range(STREAM_GENERATOR, 0, 63);
      end
      if (start + length + 64 > gen_length[index] * 64) begin
        fail($sformatf("bench: region %0d has no room for %0d bytes", index, length));
      end
      gen_next[index] = start + length;
      return start;
    endfunction

    static function void add_packet(int stream, logic [7:0] m, logic [15:0] handle,
                                       logic [31:0] start, int length, int packet, bit last,
                                       int sparse);
      int beats;
      beats = (length + 63) / 64;
      if (beats == 0) begin
        beats = 1;
      end
      for (int k = 0; k < beats; k++) begin
        beat_t b;
        b.is_config = 0;
        b.is_end = k == beats - 1;
        b.is_last = last;
        b.data = random_data(STREAM_GENERATOR);
        b.byte_en = length - 64 * k >= 64 ? '1 : (64'd1 << (length - 64 * k)) - 64'd1;
        if (sparse > 0) begin
          b.byte_en &= sources[STREAM_GENERATOR].sparse_mask(sparse);
        end
        b.message = m;
        b.region = handle;
        b.offset = start + 32'(64 * k);
        b.packet = 8'(packet);
        streams[stream].push_back(b);
      end
    endfunction

    // Splits region bytes start to start+length-1 into packets at random cuts; order 0 sends
    // them in index order, 1 shuffled and 2 in reverse.
    static function void add_message(int stream, logic [7:0] m, logic [15:0] handle,
                                        int start, int length, int packets, int order, int sparse);
      int cuts[$];
      int packet_order[$];
      bit taken [int];
      int first;
      int last;
      if (packets > length) begin
        packets = length;
      end
      if (packets > 256) begin
        packets = 256;
      end
      if (packets < 1) begin
        packets = 1;
      end
      while (cuts.size() < packets - 1) begin
        int c;
        c = random_range(STREAM_GENERATOR, 1, length - 1);
        if (!taken.exists(c)) begin
          taken[c] = 1;
          cuts.push_back(c);
        end
      end
      cuts.sort();
      cuts.push_front(0);
      cuts.push_back(length);
      for (int i = 0; i < packets; i++) begin
        packet_order.push_back(order == 2 ? packets - 1 - i : i);
      end
      if (order == 1) begin
        for (int i = packets - 1; i > 0; i--) begin
          int j;
          int swap;
          j = random_range(STREAM_GENERATOR, 0, i);
          swap = packet_order[i];
          packet_order[i] = packet_order[j];
          packet_order[j] = swap;
        end
      end
      foreach (packet_order[i]) begin
        first = cuts[packet_order[i]];
        last = cuts[packet_order[i] + 1];
        add_packet(stream, m, handle, 32'(start + first), last - first, packet_order[i],
                   packet_order[i] == packets - 1, sparse);
      end
    endfunction

    // Moves the streams into the stimulus queue, beats of different streams interleaved at
    // random; stay is the chance of keeping to the current stream.
    static function void flush_streams(int count, int stay);
      int current;
      int nonempty;
      int choice;
      current = -1;
      forever begin
        nonempty = 0;
        for (int s = 0; s < count; s++) begin
          if (streams[s].size() > 0) begin
            nonempty++;
          end
        end
        if (nonempty == 0) begin
          break;
        end
        if (current < 0 || streams[current].size() == 0 || !random_percent(STREAM_GENERATOR, stay)) begin
          choice = random_range(STREAM_GENERATOR, 0, nonempty - 1);
          for (int s = 0; s < count; s++) begin
            if (streams[s].size() > 0) begin
              if (choice == 0) begin
                current = s;
              end
              choice--;
            end
          end
        end
        push_beat(streams[current].pop_front());
      end
    endfunction

    static function void flush_in_order(int count);
      for (int s = 0; s < count; s++) begin
        while (streams[s].size() > 0) begin
          push_beat(streams[s].pop_front());
        end
      end
    endfunction

    // MEASUREMENTS
    static function real packet_cycles(int skip);
      int last;
      last = end_cycles.size() - 1;
      if (last <= skip) begin
        fail("bench: too few packets measured");
        return 0.0;
      end
      return real'(end_cycles[last] - end_cycles[skip]) / real'(last - skip);
    endfunction

  endclass

  // SHORT NAMES

  function automatic logic [15:0] handle_of(int index);
    return {gen_key[index], 10'(index)};
  endfunction

  function automatic logic [31:0] new_frame();
    return stimulus_builder::new_frame();
  endfunction

  function automatic logic [63:0] noise64();
    return stimulus_builder::noise64();
  endfunction

  function automatic void generator_reset();
    stimulus_builder::generator_reset();
  endfunction

  function automatic void push_beat(beat_t b);
    stimulus_builder::push_beat(b);
  endfunction

  function automatic void push_item(item_kind_t kind, int cycles);
    stimulus_builder::push_item(kind, cycles);
  endfunction

  function automatic void send_config(logic [7:0] opcode, logic [63:0] word1, logic [63:0] word2);
    stimulus_builder::send_config(opcode, word1, word2);
  endfunction

  function automatic void cfg_descriptor(int index, bit valid, logic [5:0] key, int first,
                                         int length);
    stimulus_builder::cfg_descriptor(index, valid, key, first, length);
  endfunction

  function automatic void cfg_page(int entry, logic [31:0] frame);
    stimulus_builder::cfg_page(entry, frame);
  endfunction

  function automatic void cfg_read_descriptor(int index);
    stimulus_builder::cfg_read_descriptor(index);
  endfunction

  function automatic void cfg_read_page(int entry);
    stimulus_builder::cfg_read_page(entry);
  endfunction

  function automatic void cfg_base(logic [63:0] base);
    stimulus_builder::cfg_base(base);
  endfunction

  function automatic void cfg_invalidate();
    stimulus_builder::cfg_invalidate();
  endfunction

  function automatic void map_page(int index, int page);
    stimulus_builder::map_page(index, page);
  endfunction

  function automatic void region_setup(int index, logic [5:0] key, int length, int mapped);
    stimulus_builder::region_setup(index, key, length, mapped);
  endfunction

  function automatic void region_remap(int index);
    stimulus_builder::region_remap(index);
  endfunction

  function automatic int take_span(int index, int length, int align);
    return stimulus_builder::take_span(index, length, align);
  endfunction

  // MESSAGES AND PACKETS
  task automatic open_message(int slice, output logic [7:0] m);
    int waited;
    waited = 0;
    forever begin
      for (int k = 0; k < 64; k++) begin
        logic [7:0] candidate;
        int entry;
        entry = (entry_pointer[slice] + k) % 64;
        candidate = {6'(entry), 2'(slice)};
        if (!message_busy[candidate]) begin
          entry_pointer[slice] = (entry + 1) % 64;
          m = candidate;
          message_open(m);
          return;
        end
      end
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("bench: no free message entry on slice %0d", slice));
      end
    end
  endtask

  task automatic open_number(logic [7:0] m);
    while (message_busy[m]) begin
      @(posedge clk);
    end
    message_open(m);
  endtask

  function automatic void add_packet(int stream, logic [7:0] m, logic [15:0] handle,
                                     logic [31:0] start, int length, int packet, bit last,
                                     int sparse);
    stimulus_builder::add_packet(stream, m, handle, start, length, packet, last, sparse);
  endfunction

  function automatic void add_message(int stream, logic [7:0] m, logic [15:0] handle,
                                      int start, int length, int packets, int order, int sparse);
    stimulus_builder::add_message(stream, m, handle, start, length, packets, order, sparse);
  endfunction

  function automatic void flush_streams(int count, int stay);
    stimulus_builder::flush_streams(count, stay);
  endfunction

  function automatic void flush_in_order(int count);
    stimulus_builder::flush_in_order(count);
  endfunction

  // WAITING
  function automatic bit quiet();
    return stimulus.size() == 0 && pending_semaphores() == 0 && total_outstanding() == 0
           && port0.responses_waiting() == 0 && port1.responses_waiting() == 0
           && port0.data_queue.size() == 0 && port1.data_queue.size() == 0
           && sender_credits == 8 && !sem_valid;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("block did not drain within %0d cycles", limit));
        report_pending();
        break;
      end
    end
    settled_epoch = bases.size() - 1;
    @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit message_written(logic [7:0] m);
    logic [41:0] key;
    if (message_lines[m].first(key) != 0) begin
      do begin
        if ((message_lines[m][key] & ~lines[key].written) != 0) begin
          return 0;
        end
      end while (message_lines[m].next(key) != 0);
    end
    return 1;
  endfunction

  // Waits until every beat is sent, every expected byte is written and every write has its
  // response, then extra cycles.
  function automatic bit all_written();
    for (int m = 0; m < 256; m++) begin
      if (message_busy[m] && !message_written(8'(m))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_responses(int extra);
    int waited;
    waited = 0;
    while (stimulus.size() > 0 || !all_written() || total_outstanding() > 0
           || port0.responses_waiting() > 0 || port1.responses_waiting() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == 5000) begin
        fail($sformatf("writes or responses missing after 5000 cycles (%0d beats queued, all written %b, %0d outstanding, %0d %0d responses waiting)",
                       stimulus.size(), all_written(), total_outstanding(),
                       port0.responses_waiting(), port1.responses_waiting()));
        break;
      end
    end
    wait_cycles(extra);
  endtask

  // TRAFFIC CONDITIONS
  function automatic void set_ports(int aw_percent, int w_percent, int delay_min, int delay_max);
    port0.aw_ready_percent = aw_percent;
    port0.w_ready_percent = w_percent;
    port1.aw_ready_percent = aw_percent;
    port1.w_ready_percent = w_percent;
    port0.response_delay_min = delay_min;
    port0.response_delay_max = delay_max;
    port1.response_delay_min = delay_min;
    port1.response_delay_max = delay_max;
  endfunction

  function automatic void ideal_conditions();
    set_ports(100, 100, 2, 12);
    sem_ready_percent = 100;
    sender.gap_percent = 0;
  endfunction

  function automatic void random_conditions();
    set_ports(random_range(STREAM_GENERATOR, 40, 100), random_range(STREAM_GENERATOR, 40, 100),
              random_range(STREAM_GENERATOR, 1, 5), random_range(STREAM_GENERATOR, 5, 80));
    sem_ready_percent = random_range(STREAM_GENERATOR, 30, 100);
    sender.gap_percent = random_percent(STREAM_GENERATOR, 50) ? 0
                         : random_range(STREAM_GENERATOR, 5, 40);
  endfunction

  // RESET
  // rst_n falls at a random point inside a cycle and stays low for low_cycles edges.
  task automatic pulse_reset(int low_cycles);
    real fraction;
    @(posedge clk);
    fraction = 0.1 + 0.8 * real'(random_range(STREAM_GENERATOR, 0, 1000)) / 1000.0;
    #(period_ns * fraction);
    rst_n = 0;
    link_reset = 1;
    checks_on = 0;
    in_reset_window = 1;
    reset_edges = 0;
    rise_edges = 0;
    sender.force_pending = 0;
    reference_reset();
    generator_reset();
    resets_done++;
    #(period_ns * real'(low_cycles));
    rst_n = 1;
    link_reset = 0;
  endtask

  task automatic wait_first_credit();
    int limit;
    limit = 0;
    while (in_reset_window) begin
      @(posedge clk);
      limit++;
      if (limit == 2000) begin
        fail("no credit within 2000 cycles of reset");
        $display("BENCH FAIL (%s)", test_name);
        $finish;
      end
    end
  endtask

  function automatic real packet_cycles(int skip);
    return stimulus_builder::packet_cycles(skip);
  endfunction

  // Cycles per packet end between the measured ends first and last.
  function automatic real end_spacing(int first, int last);
    if (first >= last || last >= end_cycles.size()) begin
      fail($sformatf("bench: %0d packet ends measured, %0d needed", end_cycles.size(), last + 1));
      return 0.0;
    end
    return real'(end_cycles[last] - end_cycles[first]) / real'(last - first);
  endfunction

  // Cycles from the first beat of a one-packet message to its last write, on an idle block.
  task automatic timed_message(int slice, logic [15:0] handle, int start, int length,
                               output int first_latency, output int last_latency);
    logic [7:0] m;
    wait_quiet();
    open_message(slice, m);
    add_packet(0, m, handle, 32'(start), length, 0, 1, 0);
    flush_in_order(1);
    wait_quiet();
    first_latency = int'(message_first_write[m] - message_first_beat[m]);
    last_latency = int'(message_last_write[m] - message_first_beat[m]);
  endtask

  // RANDOM TRAFFIC
  // Up to count messages on random slices and on the regions given, interleaved beat by beat.
  task automatic random_traffic(int count, int index_a, int index_b, int max_length,
                                int max_packets);
    logic [7:0] m;
    int index;
    int length;
    int start;
    for (int i = 0; i < count; i++) begin
      open_message(random_range(STREAM_GENERATOR, 0, 3), m);
      index = random_percent(STREAM_GENERATOR, 50) ? index_a : index_b;
      length = random_range(STREAM_GENERATOR, 1, max_length);
      start = take_span(index, length, random_percent(STREAM_GENERATOR, 30) ? 0 : -1);
      add_message(i, m, handle_of(index), start, length,
                  random_range(STREAM_GENERATOR, 1, max_packets), 1,
                  random_percent(STREAM_GENERATOR, 30) ? random_range(STREAM_GENERATOR, 5, 60) : 0);
    end
    flush_streams(count, random_range(STREAM_GENERATOR, 0, 95));
  endtask

  // TEST: WORKLOAD
  localparam int GAP_PACKETS = 100;
  localparam int GAP_SKIP = 66;
  localparam real GAP_MAX_CYCLES = 66.0;
  localparam int INTERLEAVED_PACKETS = 6;
  localparam real INTERLEAVED_MIN_RATE = 0.71;

  task automatic test_workload();
    logic [7:0]  m [4];
    logic [7:0]  eight [8];
    real         gap;
    real         interleaved;
    real         interleaved_steady;
    logic [15:0] h;
    real         all_slices;
    real         hot;
    real         alternate [2];
    real         worst;
    ideal_conditions();
    region_setup(5, 6'h11, 8 * 1024, -1);
    h = handle_of(5);

    // cache warm-up, every page on every slice
    for (int s = 0; s < 4; s++) begin
      open_message(s, m[s]);
      for (int p = 0; p < 8; p++) begin
        add_packet(0, m[s], h, 32'(p * 65536 + s * 64), 64, p, p == 7, 0);
      end
    end
    flush_in_order(1);
    wait_quiet();

    // one message per slice
    for (int s = 0; s < 4; s++) begin
      open_message(s, m[s]);
    end
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        add_packet(0, m[s], h, 32'(s * 2 * 65536 + k * 4096 + 32), 4096, k, k == 15, 0);
      end
    end
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    flush_in_order(1);
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
    all_slices = packet_cycles(8);

    // one hot message
    open_message(0, m[0]);
    for (int k = 0; k < 40; k++) begin
      add_packet(0, m[0], h, 32'(k * 4096 + 32), 4096, k, k == 39, 0);
    end
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    flush_in_order(1);
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
    hot = packet_cycles(4);

    // two messages alternating on one slice, with their lines on other write-combining indexes
    // and then on the same ones, where every packet boundary evicts the other message's line
    for (int layout = 0; layout < 2; layout++) begin
      open_message(0, m[0]);
      open_message(0, m[1]);
      for (int k = 0; k < 20; k++) begin
        for (int j = 0; j < 2; j++) begin
          add_packet(0, m[j], h, 32'(j * (2 * 65536 + (layout == 0 ? 2048 : 0)) + k * 4096 + 32),
                     4096, k, k == 19, 0);
        end
      end
      end_cycles.delete();
      push_item(ITEM_MEASURE_ON, 0);
      flush_in_order(1);
      push_item(ITEM_MEASURE_OFF, 0);
      wait_quiet();
      alternate[layout] = packet_cycles(4);
    end

    // one message whose packets leave 64 bytes between them, so that from packet 64 on its
    // partial lines outnumber the write-combining buffer's 128 entries and evict one another
    open_message(1, m[1]);
    for (int k = 0; k < GAP_PACKETS; k++) begin
      add_packet(0, m[1], h, 32'(k * 4160 + 32), 4096, k, k == GAP_PACKETS - 1, 0);
    end
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    flush_in_order(1);
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
    gap = end_spacing(GAP_SKIP, GAP_PACKETS - 1);

    // eight messages, two on each slice, interleaved beat by beat, each on its own page at the
    // same lines, so that the two messages of a slice meet on every write-combining index
    for (int j = 0; j < 8; j++) begin
      open_message(j % 4, eight[j]);
      for (int k = 0; k < INTERLEAVED_PACKETS; k++) begin
        add_packet(j, eight[j], h, 32'(j * 65536 + k * 4096 + 32), 4096, k,
                   k == INTERLEAVED_PACKETS - 1, 0);
      end
    end
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    while (streams[0].size() > 0) begin
      for (int j = 0; j < 8; j++) begin
        push_beat(streams[j].pop_front());
      end
    end
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
    // The rate from the first beat to the last packet end includes the first round, which can be
    // faster than the rest, so the rate held is the steady one. The eight packet ends of a round
    // are its last eight beats, so from the end of round 1 on the ends lie 64 beats apart on
    // average.
    interleaved = real'(512 * INTERLEAVED_PACKETS)
                  / real'(end_cycles[8 * INTERLEAVED_PACKETS - 1] - message_first_beat[eight[0]] + 1);
    interleaved_steady = 64.0 / end_spacing(15, 8 * INTERLEAVED_PACKETS - 1);

    $display("unaligned 4 KB packets on hits: %0.2f cycles each on four slices, %0.2f on one hot message",
             all_slices, hot);
    $display("two alternating messages on one slice: %0.2f cycles each, %0.2f with their lines on the same write-combining indexes",
             alternate[0], alternate[1]);
    // The side buffer may freeze the slice for one cycle at each packet boundary on shared
    // indexes, where the eviction and the merge both push a line from S5.
    if (alternate[1] > 66.0) begin
      fail($sformatf("bench: %0.2f cycles per packet on shared write-combining indexes, at most 66",
                     alternate[1]));
    end
    worst = all_slices > hot ? all_slices : hot;
    $display("FIGURE packet_cycles %0.2f", worst > alternate[0] ? worst : alternate[0]);

    $display("FIGURE one_message_gap_packet_cycles %0.2f", gap);
    if (gap > GAP_MAX_CYCLES) begin
      fail($sformatf("%0.2f cycles per packet for one message whose partial lines outnumber the write-combining buffer, at most %0.1f",
                     gap, GAP_MAX_CYCLES));
    end
    $display("FIGURE interleaved_beats_per_cycle %0.3f", interleaved);
    $display("FIGURE interleaved_beats_per_cycle_steady %0.3f", interleaved_steady);
    if (interleaved_steady < INTERLEAVED_MIN_RATE) begin
      fail($sformatf("%0.3f beats a cycle for eight interleaved messages on shared write-combining indexes, at least %0.2f",
                     interleaved_steady, INTERLEAVED_MIN_RATE));
    end
  endtask

  // One beat that is a whole packet, carrying bytes first to last of a region line.
  function automatic void short_beat(logic [7:0] m, logic [15:0] handle, int line, int first,
                                     int last, int packet, bit is_last);
    beat_t b;
    b.is_config = 0;
    b.is_end = 1;
    b.is_last = is_last;
    b.data = random_data(STREAM_GENERATOR);
    b.byte_en = (64'd1 << (last - first + 1)) - 64'd1;
    b.message = m;
    b.region = handle;
    b.offset = 32'(line * 64 + first);
    b.packet = 8'(packet);
    push_beat(b);
  endfunction

  // SHARED LINES
  // Two and three one-beat messages of one slice on one line in consecutive cycles, then a
  // message whose part is evicted by another message that completes first.
  task automatic shared_lines(int slice);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [7:0]  c;
    logic [15:0] h;
    int          line;
    h = handle_of(21);
    line = gen_next[21] / 64;
    gen_next[21] += 8 * 64;
    wait_quiet();

    open_message(slice, a);
    open_message(slice, b);
    short_beat(a, h, line, 0, 31, 0, 1);
    short_beat(b, h, line, 32, 63, 0, 1);

    open_message(slice, a);
    open_message(slice, b);
    open_message(slice, c);
    short_beat(a, h, line + 1, 0, 20, 0, 1);
    short_beat(b, h, line + 1, 21, 40, 0, 1);
    short_beat(c, h, line + 1, 41, 63, 0, 1);
    wait_quiet();

    // a's line is evicted by b, and a completes after b
    open_message(slice, a);
    open_message(slice, b);
    short_beat(a, h, line + 2, 0, 23, 0, 0);
    short_beat(b, h, line + 2, 24, 63, 0, 1);
    push_item(ITEM_PAUSE, 20);
    short_beat(a, h, line + 3, 8, 40, 1, 1);

    // the same with a's part behind b's
    open_message(slice, a);
    open_message(slice, b);
    short_beat(b, h, line + 4, 10, 50, 0, 1);
    short_beat(a, h, line + 4, 0, 9, 0, 0);
    short_beat(a, h, line + 5, 0, 63, 1, 0);
    short_beat(a, h, line + 4, 51, 63, 2, 1);
    wait_quiet();
  endtask

  // SWEEP RACE
  // Message a leaves partial lines at eight of sixteen buffer indexes and ends. Message b then
  // walks the sixteen indexes with partial slots (128 and 256 lines further on) while a's lines
  // are swept, so that a sweep read can meet an index that b has just taken. Most of b's slots
  // find an empty index and push nothing, which leaves the sweep register free to race.
  task automatic sweep_race(int slice, int round);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [15:0] h;
    int          base;
    int          lead;
    int          first;
    int          order [$];
    bit          descending;
    h = handle_of(21);
    base = 4096 + (round % 8) * 16 + (round / 8) * 512;
    lead = random_range(STREAM_GENERATOR, 0, 6);
    descending = random_percent(STREAM_GENERATOR, 30);
    wait_quiet();
    open_message(slice, a);
    open_message(slice, b);
    for (int i = 0; i < 7; i++) begin
      first = random_range(STREAM_GENERATOR, 0, 40);
      short_beat(a, h, base + 2 * i + random_range(STREAM_GENERATOR, 0, 1), first,
                 first + random_range(STREAM_GENERATOR, 4, 20), i, 0);
    end
    for (int k = 0; k < 16; k++) begin
      order.push_back(base + 128 + (descending ? 15 - k : k));
    end
    for (int k = 0; k < 16; k++) begin
      if (random_percent(STREAM_GENERATOR, 40)) begin
        order.push_back(base + 256 + (descending ? 15 - k : k));
      end
    end
    foreach (order[k]) begin
      if (k == lead) begin
        short_beat(a, h, base + 14 + random_range(STREAM_GENERATOR, 0, 1), 0, 30, 7, 1);
      end
      first = random_range(STREAM_GENERATOR, 0, 40);
      short_beat(b, h, order[k], first, first + random_range(STREAM_GENERATOR, 4, 20), k,
                 k == order.size() - 1);
      if (random_percent(STREAM_GENERATOR, 25)) begin
        push_item(ITEM_PAUSE, random_range(STREAM_GENERATOR, 1, 4));
      end
    end
  endtask

  // BITMAP ROWS OF NEIGHBOURING ENTRIES
  // Two four-packet messages of one slice on entries that differ in one bit are interleaved so
  // that each entry's first packet end comes while the other entry's row holds bits. The order
  // is b3 a0 a1 b2 b0 b1 a2 a3. If the two entries shared a row, b would lose packet 3 and never
  // complete.
  task automatic bitmap_neighbours(int slice);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [15:0] h;
    int          order [8];
    h = handle_of(21);
    order = '{7, 0, 1, 6, 4, 5, 2, 3};
    for (int k = 0; k < 6; k++) begin
      a = {6'd21, 2'(slice)};
      b = {6'd21 ^ 6'(1 << k), 2'(slice)};
      open_number(a);
      open_number(b);
      add_packet(0, a, h, 32'(take_span(21, 256, 0)), 64, 0, 0, 0);
      for (int p = 1; p < 4; p++) begin
        add_packet(0, a, h, streams[0][0].offset + 32'(64 * p), 64, p, p == 3, 0);
      end
      add_packet(0, b, h, 32'(take_span(21, 256, 0)), 64, 0, 0, 0);
      for (int p = 1; p < 4; p++) begin
        add_packet(0, b, h, streams[0][4].offset + 32'(64 * p), 64, p, p == 3, 0);
      end
      foreach (order[i]) begin
        push_beat(streams[0][order[i]]);
      end
      streams[0].delete();
      wait_quiet();
    end
  endtask

  // SWEEP AGAINST A STREAM OF PARTIAL SLOTS
  // A one-beat message leaves a partial line and completes while another message of the same
  // slice sends one packet of 400 sparse aligned beats back to back, so that a partial slot sits
  // in S4 in almost every cycle. The stream skips the buffer index of the first line, so that no
  // eviction sweeps it instead. The sweep must still get the read port, so the first message's
  // semaphore comes while the stream is running and not after it.
  localparam int SWEEP_WAIT_LIMIT = 150;

  task automatic sweep_against_stream(int slice);
    logic [7:0] a;
    logic [7:0] b;
    int         waited;
    int         saved_gap;
    int         a_line;
    int         line;
    wait_quiet();
    saved_gap = sender.gap_percent;
    sender.gap_percent = 0;
    open_message(slice, a);
    open_message(slice, b);
    a_line = take_span(21, 64, 0) / 64;
    short_beat(a, handle_of(21), a_line, 8, 40, 0, 1);
    line = take_span(21, 420 * 64, 0) / 64;
    for (int k = 0; k < 400; k++) begin
      beat_t beat;
      if (line % 128 == a_line % 128) begin
        line++;
      end
      beat.is_config = 0;
      beat.is_end = k == 399;
      beat.is_last = 1;
      beat.data = random_data(STREAM_GENERATOR);
      beat.byte_en = sources[STREAM_GENERATOR].sparse_mask(30);
      beat.message = b;
      beat.region = handle_of(21);
      beat.offset = 32'(line * 64);
      beat.packet = 8'd0;
      push_beat(beat);
      line++;
    end
    wait_quiet();
    sender.gap_percent = saved_gap;
    waited = int'(semaphore_cycle[a] - message_first_beat[a]);
    $display("slice %0d: semaphore %0d cycles after its beat, with 400 partial slots behind it",
             slice, waited);
    if (waited > SWEEP_WAIT_LIMIT) begin
      fail($sformatf("slice %0d: a completion waited %0d cycles behind a stream of partial slots, so its sweep was held off",
                     slice, waited));
    end
  endtask

  // TEST: ORDERING
  task automatic test_ordering();
    logic [7:0]  m;
    logic [15:0] ha;
    logic [15:0] hb;
    int          length;
    int          start;
    set_ports(85, 85, 1, 40);
    region_setup(20, 6'h03, 4 * 1024, -1);
    region_setup(700, 6'h2A, 2 * 1024 + 100, -1);
    ha = handle_of(20);
    hb = handle_of(700);

    // message 0 ends at byte 99 and message 4 covers 100 to 119 of the same line
    open_number(8'd0);
    open_number(8'd4);
    add_packet(0, 8'd0, ha, 32'd0, 100, 0, 1, 0);
    add_packet(1, 8'd4, ha, 32'd100, 20, 0, 1, 0);
    flush_in_order(2);
    wait_quiet();

    // the same in reverse order, then interleaved, then on two slices
    open_number(8'd0);
    open_number(8'd4);
    add_packet(0, 8'd4, ha, 32'd4196, 20, 0, 1, 0);
    add_packet(1, 8'd0, ha, 32'd4096, 100, 0, 1, 0);
    flush_in_order(2);
    open_number(8'd8);
    open_number(8'd12);
    add_packet(0, 8'd8, ha, 32'd8192, 100, 0, 1, 0);
    add_packet(1, 8'd12, ha, 32'd8292, 20, 0, 1, 0);
    flush_streams(2, 0);
    open_number(8'd1);
    open_number(8'd6);
    add_packet(0, 8'd1, ha, 32'd12288, 100, 0, 1, 0);
    add_packet(1, 8'd6, ha, 32'd12388, 20, 0, 1, 0);
    flush_in_order(2);
    wait_quiet();
    gen_next[20] = 16384;

    // out-of-order packets, sparse bytes, interleaved on every slice
    for (int round = 0; round < 8; round++) begin
      random_traffic(8, 20, 700, 3000, 12);
      sender.gap_percent = (round % 4) * 5;
      if (round == 4) begin
        wait_quiet();
        gen_next[20] = 16384;
        gen_next[700] = 0;
        set_ports(60, 95, 1, 60);
      end
    end
    wait_quiet();
    gen_next[20] = 0;
    gen_next[700] = 0;

    // packets p and p+1 meeting inside a line one cycle apart
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        open_message(i, m);
        length = random_range(STREAM_GENERATOR, 200, 1500);
        start = take_span(round == 1 ? 700 : 20, length, -1);
        add_message(i, m, handle_of(round == 1 ? 700 : 20), start, length,
                    random_range(STREAM_GENERATOR, 3, 10), round == 2 ? 2 : 0, 0);
      end
      flush_streams(4, 100);
    end

    // many short packets inside few lines, and a message with no byte enabled
    for (int i = 0; i < 4; i++) begin
      open_message(i, m);
      length = random_range(STREAM_GENERATOR, 100, 400);
      start = take_span(20, length, -1);
      add_message(i, m, ha, start, length, length / 30, 0, 0);
    end
    flush_streams(4, 100);
    open_message(2, m);
    add_message(0, m, hb, take_span(700, 300, -1), 300, 3, 1, 100);
    flush_in_order(1);
    wait_quiet();

    // short messages sharing lines, and sweeps racing another message's slots
    set_ports(100, 100, 1, 30);
    region_setup(21, 6'h04, 8 * 1024, -1);
    gen_next[21] = 0;
    for (int s = 0; s < 4; s++) begin
      shared_lines(s);
    end
    for (int round = 0; round < 24; round++) begin
      sweep_race(round % 4, round);
    end
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      bitmap_neighbours(s);
      sweep_against_stream(s);
    end
  endtask

  // MISS LATENCY
  // A one-line aligned beat on a cold page is timed against the next line of the same page,
  // then cached, on an idle block. The missing slot is held in S4 from the cycle of its miss
  // flop (cycle 0) to the cycle at whose end the fill is written, and then leaves S4 as a hit
  // leaves it in cycle 0. Every other stage is the same for both, so the difference of the two
  // first writes is the number of the cycle in which the fill is written.
  localparam int MISS_LIMIT = 11;

  int miss_cycles = 0;

  function automatic void miss_against_hit(int slice, int miss_first, int hit_first);
    int added;
    added = miss_first - hit_first;
    $display("slice %0d: first write %0d cycles after the beat on a hit, %0d on a miss, fill in cycle %0d",
             slice, hit_first, miss_first, added);
    if (added > miss_cycles) begin
      miss_cycles = added;
    end
    if (added > MISS_LIMIT) begin
      fail($sformatf("slice %0d: a miss adds %0d cycles to the first write, so its fill is written in cycle %0d, after cycle %0d",
                     slice, added, added, MISS_LIMIT));
    end
  endfunction

  task automatic miss_every_slice();
    int miss_first;
    int hit_first;
    int ignore;
    cfg_invalidate();
    for (int s = 0; s < 4; s++) begin
      timed_message(s, handle_of(40), 7 * 65536 + s * 256, 64, miss_first, ignore);
      timed_message(s, handle_of(40), 7 * 65536 + s * 256 + 64, 64, hit_first, ignore);
      miss_against_hit(s, miss_first, hit_first);
    end
  endtask

  // TWO PAGES OF ONE SET
  // Pages 3 and 67 of index 42 fall into one set. After one miss on each, both are cached in
  // ways of their own, so the next beat on each page must be a hit, at least 6 cycles faster
  // to its first write than the miss was.
  task automatic two_pages_one_set();
    int latency [4];
    int ignore;
    int pages [4];
    pages = '{3, 67, 3, 67};
    for (int s = 0; s < 4; s++) begin
      cfg_invalidate();
      foreach (pages[i]) begin
        timed_message(s, handle_of(42), pages[i] * 65536 + (700 + s * 8 + i) * 64, 64,
                      latency[i], ignore);
      end
      $display("slice %0d: first writes %0d %0d cycles after a miss on each page, then %0d %0d",
               s, latency[0], latency[1], latency[2], latency[3]);
      for (int i = 2; i < 4; i++) begin
        if (latency[i] > latency[i - 2] - 6) begin
          fail($sformatf("slice %0d: page %0d of a set with two pages cached missed again (%0d cycles, %0d on its miss)",
                         s, pages[i], latency[i], latency[i - 2]));
        end
      end
    end
  endtask

  // SET REPLACEMENT
  // Five pages of one set (set 41: pages 3, 67, 131 and 195 of index 42 and page 2 of index 43)
  // are used twice in turn on each slice. The fifth fill finds every way valid, and from then on
  // each page has just been replaced by the round robin, so every beat misses and must still land
  // at its own frame.
  task automatic set_replacement();
    logic [7:0] m;
    int         lines [5];
    lines = '{3 * 1024 + 600, 67 * 1024 + 600, 131 * 1024 + 600, 195 * 1024 + 600, 2 * 1024 + 600};
    cfg_invalidate();
    for (int s = 0; s < 4; s++) begin
      wait_quiet();
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 5; i++) begin
          open_message(s, m);
          short_beat(m, handle_of(i < 4 ? 42 : 43), lines[i] + s * 4 + round, 0, 63, 0, 1);
        end
      end
      wait_quiet();
    end
  endtask

  // REPLACEMENT ORDER
  // Seven pages of set 41 are filled in turn on every slice after an invalidation. The first four
  // take the free ways 0 to 3. Each later fill into the full set replaces the way named by the
  // round robin, which starts at way 0 and advances by one on every such fill, so the set then
  // holds the last four pages filled. They are sent back to back after each of those fills, and
  // every one must hit.
  localparam int HIT_LIMIT = 16;

  task automatic replacement_order();
    logic [7:0] m;
    logic [7:0] probes[$];
    int         indexes [7];
    int         pages [7];
    int         latency;
    indexes = '{42, 42, 42, 42, 43, 41, 40};
    pages = '{3, 67, 131, 195, 2, 0, 1};
    cfg_invalidate();
    wait_quiet();
    for (int fill = 0; fill < 7; fill++) begin
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        short_beat(m, handle_of(indexes[fill]), pages[fill] * 1024 + 804 + 8 * fill + s, 0, 63,
                   0, 1);
      end
      wait_quiet();
      if (fill < 4) begin
        continue;
      end

      probes.delete();
      for (int k = fill - 3; k <= fill; k++) begin
        for (int s = 0; s < 4; s++) begin
          open_message(s, m);
          probes.push_back(m);
          short_beat(m, handle_of(indexes[k]), pages[k] * 1024 + 800 + 8 * fill + s, 0, 63, 0,
                     1);
        end
      end
      wait_quiet();
      foreach (probes[i]) begin
        latency = int'(message_first_write[probes[i]] - message_first_beat[probes[i]]);
        if (message_first_write[probes[i]] < 0 || latency > HIT_LIMIT) begin
          fail($sformatf("slice %0d: after fill %0d of set 41, fill %0d missed again (first write %0d cycles after its beat), so the round robin replaced the wrong way",
                         i % 4, fill, fill - 3 + i / 4, latency));
        end
      end
    end
  endtask

  // MERGED LOOKUPS
  // Two slices miss on one page of one handle with their beats 1 to 6 cycles apart. Lookups
  // presented 1 to 4 cycles apart are merged and answered together, so the later slice writes
  // at most MERGE_SLACK cycles after the earlier one. Then pairs whose handle or page differ in
  // exactly one bit of the 28-bit lookup tag miss 1 to 4 cycles apart, in both orders. Each must
  // land at its own frame or fail on its own key, which a merge on a partial compare would break.
  localparam int MERGE_SLACK = 2;

  task automatic miss_pair(int first_slice, logic [15:0] first_handle, int first_line,
                           int second_slice, logic [15:0] second_handle, int second_line,
                           int spacing, output int first_write, output int second_write);
    logic [7:0] a;
    logic [7:0] b;
    cfg_invalidate();
    wait_quiet();
    open_message(first_slice, a);
    open_message(second_slice, b);
    short_beat(a, first_handle, first_line, 0, 63, 0, 1);
    if (spacing > 1) begin
      push_item(ITEM_PAUSE, spacing - 1);
    end
    short_beat(b, second_handle, second_line, 0, 63, 0, 1);
    wait_quiet();
    first_write = int'(message_first_write[a] - message_first_beat[a]);
    second_write = int'(message_first_write[b] - message_first_beat[a]);
  endtask

  task automatic merged_lookups();
    logic [15:0] base;
    logic [15:0] other;
    int          first_entry;
    int          offset;
    int          neighbour;
    int          page;
    int          other_page;
    int          first_slice;
    int          second_slice;
    int          first_write;
    int          second_write;
    int          pair;

    // one long region, with page 0 and every power-of-two page mapped, and ten one-page
    // neighbours whose index differs in one bit, on page-list entries of their own
    first_entry = 100;
    gen_first[677] = first_entry;
    cfg_page(first_entry, new_frame());
    for (int k = 0; k < 12; k++) begin
      cfg_page((first_entry + (1 << k)) % 4096, new_frame());
    end
    cfg_descriptor(677, 1, 6'h1A, first_entry, 22'h3F_FFFF);
    for (int k = 0; k < 10; k++) begin
      neighbour = 677 ^ (1 << k);
      offset = 3 + 2 * k;
      cfg_page(first_entry + offset, new_frame());
      cfg_descriptor(neighbour, 1, 6'h1A, first_entry + offset, 1024);
    end
    base = handle_of(677);

    // same handle and page
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int round = 0; round < 2; round++) begin
        first_slice = (spacing + round) % 4;
        second_slice = (first_slice + 1 + round) % 4;
        miss_pair(first_slice, base, 300 + spacing * 4 + round, second_slice, base,
                  301 + spacing * 4 + round + 40, spacing, first_write, second_write);
        $display("lookups %0d cycles apart: first writes %0d and %0d cycles after the first beat",
                 spacing, first_write, second_write);
        if (spacing <= 4 && second_write - first_write > MERGE_SLACK) begin
          fail($sformatf("slices %0d and %0d missing on one page %0d cycles apart: second write %0d cycles after the first, so the lookups were not merged",
                         first_slice, second_slice, spacing, second_write - first_write));
        end
      end
    end

    // tags one bit apart: bits 0 to 9 of the index, 10 to 15 of the key, then page bits 0 to 11
    pair = 0;
    for (int tag_bit = 0; tag_bit < 28; tag_bit++) begin
      other = base;
      page = 0;
      other_page = 0;
      if (tag_bit < 16) begin
        other[tag_bit] = !other[tag_bit];
      end else begin
        other_page = 1 << (tag_bit - 16);
      end
      for (int spacing = 1; spacing <= 4; spacing++) begin
        for (int order = 0; order < 2; order++) begin
          first_slice = (tag_bit + spacing + order) % 4;
          second_slice = (first_slice + 1 + (tag_bit + order) % 3) % 4;
          if (order == 0) begin
            miss_pair(first_slice, base, page * 1024 + (pair % 500), second_slice, other,
                      other_page * 1024 + 500 + (pair % 500), spacing, first_write,
                      second_write);
          end else begin
            miss_pair(first_slice, other, other_page * 1024 + (pair % 500), second_slice, base,
                      page * 1024 + 500 + (pair % 500), spacing, first_write, second_write);
          end
          pair++;
        end
      end
    end
  endtask

  // TEST: MISSES
  task automatic test_misses();
    logic [7:0]  m;
    logic [7:0]  pair [4];
    logic [15:0] h1;
    int          hit_first;
    int          miss_first;
    int          ignore;
    int          hot_last;
    int          cold_last;
    int          pages [4];
    ideal_conditions();
    region_setup(40, 6'h05, 8 * 1024, -1);
    region_setup(41, 6'h07, 1024 + 300, -1);
    region_setup(42, 6'h09, 256 * 1024, 0);
    region_setup(43, 6'h01, 8 * 1024, -1);
    h1 = handle_of(40);
    pages = '{3, 67, 131, 195};
    foreach (pages[i]) begin
      map_page(42, pages[i]);
    end

    // miss latency seen at the ports: first write after a cold beat against a hit
    timed_message(1, h1, 0, 64, miss_first, ignore);
    timed_message(1, h1, 64, 64, hit_first, ignore);
    miss_against_hit(1, miss_first, hit_first);
    timed_message(1, h1, 65536, 64, miss_first, ignore);
    miss_against_hit(1, miss_first, hit_first);

    // a cold page costs one miss, not one for every slot already past the cache read
    timed_message(2, h1, 2 * 65536 + 8192, 64, ignore, ignore);
    timed_message(2, h1, 2 * 65536 + 16, 4096, ignore, hot_last);
    timed_message(2, h1, 3 * 65536 + 16, 4096, ignore, cold_last);
    $display("unaligned 4 KB packet: last write %0d cycles after the first beat on a warm page, %0d on a cold one",
             hot_last, cold_last);
    if (cold_last - hot_last > 13) begin
      fail($sformatf("a cold page adds %0d cycles to a 4 KB packet, more than one miss",
                     cold_last - hot_last));
    end

    // four slices missing on one page of one handle
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      open_message(s, m);
      add_packet(0, m, h1, 32'(4 * 65536 + s * 64 + 8), 64, 0, 1, 0);
    end
    flush_in_order(1);
    wait_quiet();

    // handles that differ only in the key, missing on one page together
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        logic [15:0] handle;
        open_message(s, pair[s]);
        handle = h1;
        if (((s + round) % 2) == 1) begin
          handle[15:10] = 6'(6 + s);
        end
        add_packet(0, pair[s], handle, 32'((5 + round % 2) * 65536 + round * 1024 + s * 128), 100, 0, 1, 0);
      end
      flush_in_order(1);
      wait_quiet();
    end

    // a miss three lines before a page end, the next page cached (another set), then cold
    timed_message(3, handle_of(43), 65536 + 500 * 64, 64, ignore, ignore);
    timed_message(3, handle_of(43), 1021 * 64 + 8, 8 * 64, ignore, ignore);
    timed_message(3, handle_of(43), 2 * 65536 + 1021 * 64 + 8, 8 * 64, ignore, ignore);
    for (int s = 0; s < 4; s++) begin
      open_message(s, m);
      add_packet(0, m, handle_of(43), 32'((4 + s) * 65536 + 1021 * 64 + 40 - s * 8), 9 * 64, 0, 1, 0);
    end
    flush_streams(1, 100);
    wait_quiet();

    // a region whose last page holds 300 lines
    for (int round = 0; round < 2; round++) begin
      open_message(3, m);
      add_packet(0, m, handle_of(41), 32'((1024 + 300) * 64 + round * 128), 64, 0, 1, 0);
      flush_in_order(1);
      open_message(3, m);
      add_packet(0, m, handle_of(41), 32'((1024 + 290 + round * 4) * 64), 256, 0, 1, 0);
      flush_in_order(1);
      wait_quiet();
    end
    open_message(3, m);
    add_packet(0, m, handle_of(41), 32'((1024 + 299) * 64 + 32), 64, 0, 1, 0);
    flush_in_order(1);
    open_message(2, m);
    add_packet(0, m, handle_of(41), 32'(2 * 65536 + 64), 64, 0, 1, 0);
    flush_in_order(1);
    open_message(1, m);
    add_packet(0, m, handle_of(41), 32'((1024 + 298) * 64 + 32), 64, 0, 0, 0);
    add_packet(0, m, handle_of(41), 32'((1024 + 250) * 64), 128, 1, 1, 0);
    flush_in_order(1);
    wait_quiet();

    // page-list entries wrapping past 4095, a one-line region, key 0 on index 0, and a region
    // of the maximum length with only its last page mapped
    next_entry = 4094;
    region_setup(44, 6'h2B, 4 * 1024, -1);
    region_setup(0, 6'h00, 1, -1);
    next_entry = 2000;
    region_setup(1023, 6'h3F, 22'h3F_FFFF, 0);
    map_page(1023, 4095);
    for (int s = 0; s < 4; s++) begin
      open_message(s, m);
      add_message(0, m, handle_of(44), s * 65536 + 65536 - 300, 600, 2, 1, 0);
    end
    open_message(0, m);
    add_packet(1, m, handle_of(0), 32'd8, 40, 0, 1, 0);
    open_message(1, m);
    add_packet(2, m, handle_of(0), 32'd48, 40, 0, 1, 0);
    open_message(2, m);
    add_packet(3, m, handle_of(1023), 32'h0FFF_FF80, 64, 0, 1, 0);
    open_message(3, m);
    add_packet(4, m, handle_of(1023), 32'h0FFF_FFC0, 64, 0, 1, 0);
    open_message(2, m);
    add_packet(5, m, handle_of(1023), 32'h0FFF_FF00 + 32'd16, 64, 0, 1, 0);
    flush_streams(6, 30);
    wait_quiet();

    // invalidation and a page-list write directly behind beats that miss
    for (int round = 0; round < 2; round++) begin
      open_message(round, m);
      add_packet(0, m, handle_of(44), 32'(3 * 65536 + round * 4096 + 16), 256, 0, 1, 0);
      flush_in_order(1);
      if (round == 0) begin
        cfg_invalidate();
      end else begin
        map_page(44, 3);
      end
      open_message(round + 2, m);
      add_packet(0, m, handle_of(44), 32'(3 * 65536 + round * 4096 + 1024), 256, 0, 1, 0);
      flush_in_order(1);
    end
    wait_quiet();

    // invalidation then a refill of the same set: four pages of one set, cached, then moved
    for (int i = 0; i < 4; i++) begin
      open_message(3, m);
      add_packet(0, m, handle_of(42), 32'(pages[i] * 65536 + 8 * 64), 64, 0, 1, 0);
      flush_in_order(1);
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      foreach (pages[i]) begin
        map_page(42, pages[i]);
      end
      if (round == 5) begin
        cfg_invalidate();
      end

      // one packet of four non-contiguous beats, so three slots sit behind the miss
      open_message(3, m);
      for (int i = 0; i < 4; i++) begin
        int page;
        page = pages[(i * (round % 2 == 0 ? 1 : 3) + round) % 4];
        add_packet(0, m, handle_of(42), 32'(page * 65536 + (16 + round * 4 + i) * 64), 64, 0, 1, 0);
      end
      for (int i = 0; i < 3; i++) begin
        streams[0][i].is_end = 0;
      end
      flush_in_order(1);
      wait_quiet();
    end

    limit_merge();
    drain_against_miss();
    held_rows(miss_first);
    set_replacement();
    replacement_order();
    two_pages_one_set();
    miss_every_slice();
    merged_lookups();
    $display("FIGURE miss_cycles %0d", miss_cycles);
  endtask

  // LIMIT MERGE
  // Four slices miss together on the last page of a region, which holds 300 lines, at lines 5,
  // 299, 300 and 900 of the page. One lookup answers them all, and lines 300 and 900 must fail.
  task automatic limit_merge();
    logic [7:0] m;
    int         lines [4];
    lines = '{5, 299, 300, 900};
    for (int round = 0; round < 4; round++) begin
      cfg_invalidate();
      wait_quiet();
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        short_beat(m, handle_of(41), 1024 + lines[(s + round) % 4], 0, 47, 0, 1);
      end
      wait_quiet();
    end
  endtask

  // DRAIN AGAINST A MISS
  // A beat misses on a cold page and a write of that page's entry, or a move of the region,
  // follows it at once. The beat must use the old frame and the next one the new frame.
  task automatic drain_against_miss();
    logic [7:0] m;
    cfg_invalidate();
    for (int s = 0; s < 4; s++) begin
      wait_quiet();
      open_message(s, m);
      add_packet(0, m, handle_of(43), 32'((s + 1) * 65536 + 700 * 64 + 8 * s), s < 2 ? 64 : 256,
                 0, 1, 0);
      flush_in_order(1);
      if (s % 2 == 0) begin
        map_page(43, s + 1);
      end else begin
        region_remap(43);
      end
      open_message((s + 1) % 4, m);
      add_packet(0, m, handle_of(43), 32'((s + 1) * 65536 + 720 * 64), 64, 0, 1, 0);
      flush_in_order(1);
    end
    wait_quiet();
  endtask

  // HELD ROWS
  // A slot waits in S1 (and S0) while a miss of another set is filled, and must leave with its
  // own set's row. Its set holds a valid way of descriptor 0, page 1 to 4, whose tag is zero, so
  // a lost row that reads as zero would hit that way with frame 0 and misplace the bytes. A lost
  // row that reads as anything else misses again, which only the timing shows. The last write may
  // come one miss and two cycles per packet end after the first beat, and no more than one miss
  // later than with the missing page warm.
  // Variant 1 ends a short message just before the miss, so its sweep is due at the fill, and
  // variant 2 puts a slot of a third set between the miss and the waiting slots.
  task automatic held_rows(int miss_latency);
    logic [7:0]  m;
    logic [7:0]  sequence_messages[$];
    logic [15:0] zero;
    int          page;
    int          base;
    longint      start;
    longint      finish;
    int          latency [2];
    region_setup(0, 6'h00, 8 * 1024, 8);
    zero = handle_of(0);
    for (int s = 0; s < 4; s++) begin
      page = s + 1;
      for (int variant = 0; variant < 3; variant++) begin
        for (int warm = 0; warm < 2; warm++) begin
          base = variant * 64 + warm * 32;
          cfg_invalidate();
          wait_quiet();
          open_message(s, m);
          short_beat(m, zero, page * 1024 + 100 + base, 0, 63, 0, 1);
          if (variant == 2) begin
            open_message(s, m);
            short_beat(m, zero, 7 * 1024 + 100 + base + s, 0, 63, 0, 1);
          end
          if (warm == 1) begin
            open_message(s, m);
            short_beat(m, handle_of(43), 6 * 1024 + 300 + base + s, 0, 63, 0, 1);
          end
          wait_quiet();
          sequence_messages.delete();
          if (variant == 1) begin
            open_message(s, m);
            short_beat(m, zero, page * 1024 + 101 + base, 8, 40, 0, 1);
          end
          open_message(s, m);
          sequence_messages.push_back(m);
          short_beat(m, handle_of(43), 6 * 1024 + 40 + base + s, 0, 63, 0, variant != 2);
          if (variant == 2) begin
            short_beat(m, zero, 7 * 1024 + 110 + base + s, 0, 63, 1, 0);
          end
          for (int k = 0; k < 5; k++) begin
            if (variant == 2) begin
              short_beat(m, zero, page * 1024 + 102 + base + k, 0, 63, k + 2, k == 4);
            end else begin
              open_message(s, m);
              sequence_messages.push_back(m);
              short_beat(m, zero, page * 1024 + 102 + base + k, 0, 63, 0, 1);
            end
          end
          wait_quiet();
          start = message_first_beat[sequence_messages[0]];
          finish = 0;
          foreach (sequence_messages[i]) begin
            if (message_last_write[sequence_messages[i]] > finish) begin
              finish = message_last_write[sequence_messages[i]];
            end
          end
          latency[warm] = int'(finish - start);
        end
        // one miss, then two cycles for each one-line packet end behind it
        if (latency[0] > miss_latency + 2 * (variant == 2 ? 6 : 5) + 3) begin
          fail($sformatf("slice %0d: %0d cycles from a miss to the last of the slots waiting behind it, more than one miss",
                         s, latency[0]));
        end
        if (latency[0] - latency[1] > 13) begin
          fail($sformatf("slice %0d: slots waiting behind a miss of another set took %0d cycles, %0d with the page warm",
                         s, latency[0], latency[1]));
        end
      end
    end
    wait_quiet();
  endtask

  // STRAY RESPONSE AGAINST A HELD COMPLETION
  // With the semaphore bus held, three messages of the next slice fill the completion writer,
  // then three messages complete on the slice under test, so that one completion is held at its
  // port and the next ones wait behind it. A response with nothing outstanding then arrives for
  // that slice. Every semaphore and the error event must come once the bus runs again.
  task automatic stray_against_held(int slice, logic [15:0] handle);
    logic [7:0] m;
    logic [7:0] stray;
    wait_quiet();
    sem_low_until = cycle + 100000;
    for (int i = 0; i < 3; i++) begin
      open_message((slice + 1) % 4, m);
      short_beat(m, handle, 900 + 8 * slice + i, 0, 63, 0, 1);
    end
    for (int i = 0; i < 3; i++) begin
      open_message(slice, m);
      short_beat(m, handle, 940 + 8 * slice + i, 0, 63, 0, 1);
    end
    wait_responses(40);
    stray = 8'(slice);
    while (message_busy[stray]) begin
      stray = stray + 8'd4;
    end
    if (slice % 2 == 0) begin
      port0.inject(awid_of(stray), 2'b00);
    end else begin
      port1.inject(awid_of(stray), 2'b00);
    end
    wait_cycles(30);
    sem_low_until = cycle;
    wait_quiet();
  endtask

  // RESIDUAL ACROSS 2^32
  // Two beats of one packet at rx_offset 0xFFFFFFDF and 0x1F. The second is 64 bytes higher only
  // modulo 2^32, so the spill of the first must not join it. Both slots of the first beat fail on
  // offset bits [31:28] and mark the message, and the second beat alone writes line 0 from byte 31
  // (strobes FFFFFFFF80000000) and line 1 below byte 31.
  task automatic residual_across_wrap();
    beat_t b;
    int    saved_gap;
    wait_quiet();
    saved_gap = sender.gap_percent;
    sender.gap_percent = 0;
    frame_used[32'h00AB_C000] = 1;
    cfg_page(3000, 32'h00AB_C000);
    cfg_descriptor(1022, 1, 6'd61, 3000, 22'h3F_FFFF);
    open_number(8'd0);
    b.is_config = 0;
    b.is_end = 0;
    b.is_last = 1;
    b.data = random_data(STREAM_GENERATOR);
    b.byte_en = '1;
    b.message = 8'd0;
    b.region = 16'hF7FE;
    b.offset = 32'hFFFF_FFDF;
    b.packet = 8'd0;
    push_beat(b);
    b.is_end = 1;
    b.data = random_data(STREAM_GENERATOR);
    b.offset = 32'h0000_001F;
    push_beat(b);
    wait_quiet();
    sender.gap_percent = saved_gap;
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    logic [7:0]  m;
    logic [15:0] good;
    logic [15:0] invalid;
    logic [15:0] wrong_key;
    random_conditions();
    set_ports(90, 90, 1, 30);
    region_setup(100, 6'h15, 2 * 1024, -1);
    good = handle_of(100);
    invalid = {6'h01, 10'd101};
    wrong_key = {6'h16, 10'd100};

    // descriptor invalid, key mismatch, beyond the length, offset bit 28 and bit 31
    open_message(0, m);
    add_message(0, m, invalid, 64, 200, 2, 0, 0);
    open_message(1, m);
    add_message(1, m, wrong_key, 128, 200, 2, 1, 0);
    open_message(2, m);
    add_packet(2, m, good, 32'(2048 * 64), 64, 0, 1, 0);
    open_message(3, m);
    add_packet(3, m, good, 32'h1000_0000 + 32'(4096), 64, 0, 1, 0);
    open_message(0, m);
    add_packet(4, m, good, 32'h8000_0000 + 32'(8192 + 16), 64, 0, 1, 0);
    flush_streams(5, 50);
    wait_quiet();

    // a good packet, then a last packet whose only slot is beyond the region
    open_message(1, m);
    add_packet(0, m, good, 32'(2045 * 64), 64, 0, 0, 0);
    add_packet(0, m, good, 32'(2048 * 64 + 64), 32, 1, 1, 0);
    flush_in_order(1);
    // a packet crossing from the last line out of the region
    open_message(2, m);
    add_packet(0, m, good, 32'(2046 * 64 + 32), 128, 0, 1, 0);
    flush_in_order(1);
    // good packets and one with offset bit 28
    open_message(3, m);
    add_packet(0, m, good, 32'(16384), 128, 0, 0, 0);
    add_packet(0, m, good, 32'h1000_0000 + 32'(16384 + 128), 64, 2, 1, 0);
    add_packet(0, m, good, 32'(16384 + 192), 64, 1, 0, 0);
    flush_in_order(1);
    wait_quiet();

    // write responses with SLVERR on one page
    port0.error_frames[page_frame[(gen_first[100] + 1) % 4096]] = 1;
    port1.error_frames[page_frame[(gen_first[100] + 1) % 4096]] = 1;
    open_message(0, m);
    add_message(0, m, good, 65536 + 4096, 1000, 3, 1, 0);
    open_message(1, m);
    add_message(1, m, good, 20480, 1000, 3, 1, 0);
    open_message(0, m);
    add_message(2, m, good, 65536 - 256, 600, 2, 1, 0);
    flush_streams(3, 50);
    wait_quiet();
    port0.error_frames.delete();
    port1.error_frames.delete();

    // unknown opcodes
    send_config(8'h00, noise64(), noise64());
    send_config(8'h07, noise64(), noise64());
    send_config(8'hFF, noise64(), noise64());
    send_config(8'h83, noise64(), noise64());
    wait_quiet();

    // responses for entries with nothing outstanding, before and after a base change
    port0.inject(awid_of(8'd200), 2'b00);
    wait_quiet();
    port1.inject(awid_of(8'd201), 2'b10);
    wait_quiet();
    cfg_base(64'hFFFF_FFFF_FFFF_FF40);
    open_message(3, m);
    add_packet(0, m, good, 32'(24576), 200, 0, 1, 0);
    flush_in_order(1);
    wait_quiet();
    port1.inject(awid_of(8'd202), 2'b00);
    port0.inject(awid_of(8'd203), 2'b00);
    wait_quiet();
    port0.inject(awid_of(8'd204), 2'b00);
    port1.inject(awid_of(8'd248), 2'b00);
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      stray_against_held(s, good);
    end

    // repair: beats to the invalid descriptor, its configuration, then valid beats, unbroken
    open_message(0, m);
    add_message(0, m, invalid, 0, 700, 3, 1, 0);
    flush_in_order(1);
    open_message(0, m);
    add_message(0, m, {6'h01, 10'd100}, 32768, 300, 1, 0, 0);
    flush_in_order(1);
    region_setup(101, 6'h01, 1024, -1);
    for (int i = 0; i < 4; i++) begin
      open_message(i, m);
      add_message(i, m, invalid, i * 1000 + 5000, 900, 3, 1, 0);
    end
    flush_streams(4, 50);
    wait_quiet();
    random_traffic(8, 100, 101, 2000, 6);
    wait_quiet();

    // every message number once: a one-beat message that fails and writes nothing, then a
    // response with nothing outstanding, four at a time on four slices so that none can merge
    for (int number = 0; number < 256; number++) begin
      open_number(8'(number));
      short_beat(8'(number), wrong_key, 4096 + number, 0, 63, 0, 1);
    end
    wait_quiet();
    for (int entry = 0; entry < 64; entry++) begin
      for (int s = 0; s < 4; s++) begin
        if (s % 2 == 0) begin
          port0.inject(awid_of({6'(entry), 2'(s)}), 2'(entry % 4));
        end else begin
          port1.inject(awid_of({6'(entry), 2'(s)}), 2'(entry % 4));
        end
      end
      wait_quiet();
    end

    // every one of rx_offset bits 28 to 31 on every slice, in three beats in a row so that each
    // skid entry holds one
    for (int bit_index = 28; bit_index < 32; bit_index++) begin
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        for (int k = 0; k < 3; k++) begin
          beat_t b;
          b.is_config = 0;
          b.is_end = 1;
          b.is_last = k == 2;
          b.data = random_data(STREAM_GENERATOR);
          b.byte_en = '1;
          b.message = m;
          b.region = good;
          b.offset = (32'd1 << bit_index) | 32'(4096 + k * 64 + s * 8);
          b.packet = 8'(k);
          push_beat(b);
        end
      end
      wait_quiet();
    end

    // a good partial packet still in the write-combining buffer when a failing packet fills the
    // bitmap, with slow responses
    set_ports(90, 90, 60, 150);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        logic [15:0] bad;
        int          bad_line;
        int          line;
        bad = s % 2 == 0 ? wrong_key : good;
        bad_line = s % 2 == 0 ? 700 + s : 2048 + round * 4 + s;
        line = 600 + round * 16 + s * 2;
        open_message(s, m);
        if (round == 0) begin
          short_beat(m, good, line, 8, 40, 0, 0);
          short_beat(m, bad, bad_line, 0, 63, 1, 1);
        end else begin
          short_beat(m, bad, bad_line, 0, 63, 0, 0);
          short_beat(m, good, line, 16, 50, 1, 1);
        end
      end
      wait_quiet();
    end
    set_ports(90, 90, 1, 30);

    residual_across_wrap();
  endtask

  // TEST: CONFIGURATION DURING TRAFFIC
  // Each round sends part of its messages' packets, a configuration packet, then the rest.
  task automatic config_round(int operation);
    logic [7:0] m [6];
    int         index [6];
    int         length;
    int         start;
    int         packets;
    int         split;
    for (int i = 0; i < 6; i++) begin
      open_message(random_range(STREAM_GENERATOR, 0, 3), m[i]);
      index[i] = random_percent(STREAM_GENERATOR, 50) ? 200 : 201;
      length = random_range(STREAM_GENERATOR, 64, 1500);
      start = take_span(index[i], length, random_percent(STREAM_GENERATOR, 30) ? 0 : -1);
      packets = random_range(STREAM_GENERATOR, 1, 5);
      add_message(i, m[i], handle_of(index[i]), start, length, packets, 1, 0);
    end

    // packets below a random index go before the configuration, the rest after it
    for (int i = 0; i < 6; i++) begin
      beat_t early[$];
      split = random_range(STREAM_GENERATOR, 0, 3);
      while (streams[i].size() > 0) begin
        beat_t b;
        b = streams[i].pop_front();
        if (int'(b.packet) < split) begin
          early.push_back(b);
        end else begin
          streams[8 + i].push_back(b);
        end
      end
      while (early.size() > 0) begin
        streams[i].push_back(early.pop_front());
      end
    end
    flush_streams(6, 60);

    case (operation)
      0: region_remap(random_percent(STREAM_GENERATOR, 50) ? 200 : 201);
      1: begin
        int idx;
        idx = random_percent(STREAM_GENERATOR, 50) ? 200 : 201;
        map_page(idx, random_range(STREAM_GENERATOR, 0, (gen_length[idx] - 1) / 1024));
      end
      2: cfg_read_descriptor(random_percent(STREAM_GENERATOR, 50) ? 200 : 201);
      3: cfg_read_page(gen_first[200] + random_range(STREAM_GENERATOR, 0, 3));
      4: cfg_invalidate();
      5: cfg_base(random_percent(STREAM_GENERATOR, 50) ? noise64()
                  : 64'hFFFF_FFFF_FFFF_F000 + 64'(random_range(STREAM_GENERATOR, 0, 255)) * 8);
      default: cfg_read_descriptor(random_range(STREAM_GENERATOR, 0, 1023));
    endcase

    for (int i = 0; i < 6; i++) begin
      while (streams[8 + i].size() > 0) begin
        streams[i].push_back(streams[8 + i].pop_front());
      end
    end
    flush_streams(6, 60);
  endtask

  // ADDRESS WALK
  // In every bank, descriptors and page-list entries at word 0 and at every single-bit word
  // address are written and then read back, once with the banks in rising order and once in
  // falling order. A stuck or shared address bit, or a write that reaches another bank, leaves
  // some entry with another entry's value.
  task automatic address_walk();
    int words [9];
    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 4; step++) begin
        int bank;
        bank = pass == 0 ? step : 3 - step;
        foreach (words[i]) begin
          cfg_descriptor(bank * 256 + words[i], random_percent(STREAM_GENERATOR, 80),
                         6'(random32(STREAM_GENERATOR)), random_range(STREAM_GENERATOR, 0, 4095),
                         random_range(STREAM_GENERATOR, 1, 22'h3F_FFFF));
          cfg_page(bank * 1024 + 4 * words[i] + 2, new_frame());
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        foreach (words[i]) begin
          cfg_read_descriptor(bank * 256 + words[i]);
          cfg_read_page(bank * 1024 + 4 * words[i] + 2);
        end
      end
      wait_quiet();
    end
  endtask

  task automatic test_config();
    logic [7:0] m;
    int         alternative;
    random_conditions();
    region_setup(200, 6'h21, 4 * 1024, -1);
    region_setup(201, 6'h22, 2 * 1024, -1);
    region_setup(300, 6'h04, 1024, -1);

    // reads straight after writes
    cfg_read_descriptor(200);
    cfg_read_page(gen_first[200] + 2);
    cfg_read_descriptor(555);
    wait_quiet();

    for (int round = 0; round < 35; round++) begin
      config_round(round % 7);
      if (round % 7 == 6) begin
        wait_quiet();
        gen_next[200] = 0;
        gen_next[201] = 0;
        random_conditions();
      end
    end
    wait_quiet();

    // a beat to an idle slice directly before a descriptor rewrite of an uncached region
    for (int round = 0; round < 3; round++) begin
      alternative = next_entry;
      next_entry = (next_entry + 1) % 4096;
      cfg_page(alternative, new_frame());
      wait_quiet();
      open_message(3, m);
      add_packet(0, m, handle_of(300), 32'(round * 256), 64, 0, 1, 0);
      flush_in_order(1);
      if (round == 2) begin
        cfg_descriptor(300, 0, 6'h04, alternative, 1024);
      end else begin
        cfg_descriptor(300, 1, 6'h04, alternative, 1024);
      end
      open_message(3, m);
      add_packet(0, m, {6'h04, 10'd300}, 32'(round * 256 + 64), 64, 0, 1, 0);
      flush_in_order(1);
      cfg_read_descriptor(300);
      wait_quiet();
      if (round == 2) begin
        cfg_descriptor(300, 1, 6'h04, alternative, 1024);
      end
    end

    // a page-list rewrite right behind a beat to a cached page, and a base change behind a
    // message's last beat
    open_message(1, m);
    add_packet(0, m, handle_of(300), 32'(4096), 64, 0, 1, 0);
    flush_in_order(1);
    wait_quiet();
    open_message(1, m);
    add_packet(0, m, handle_of(300), 32'(4096 + 64), 64, 0, 1, 0);
    flush_in_order(1);
    map_page(300, 0);
    cfg_read_page(gen_first[300]);
    open_message(1, m);
    add_packet(0, m, handle_of(300), 32'(4096 + 128), 64, 0, 1, 0);
    flush_in_order(1);
    cfg_base(64'h0000_1234_0000_0000);
    open_message(1, m);
    add_packet(0, m, handle_of(300), 32'(4096 + 192), 64, 0, 1, 0);
    flush_in_order(1);
    wait_quiet();

    // on every slice, a beat to a cached page directly before a rewrite of that page's entry or
    // a move of the region, and a beat after it
    for (int round = 0; round < 8; round++) begin
      int s;
      s = round % 4;
      open_message(s, m);
      add_packet(0, m, handle_of(300), 32'(8192 + round * 256), 64, 0, 1, 0);
      flush_in_order(1);
      wait_quiet();
      open_message(s, m);
      add_packet(0, m, handle_of(300), 32'(8192 + round * 256 + 64 + round), 64, 0, 1, 0);
      flush_in_order(1);
      if (round < 4) begin
        map_page(300, 0);
      end else begin
        region_remap(300);
      end
      open_message(s, m);
      add_packet(0, m, handle_of(300), 32'(8192 + round * 256 + 192), 64, 0, 1, 0);
      flush_in_order(1);
      wait_quiet();
    end

    // page-list entries and descriptors in every bank, written, read back and used
    for (int bank = 0; bank < 4; bank++) begin
      int entries [5];
      entries = '{0, 1, 2, 3, 1023};
      foreach (entries[i]) begin
        cfg_page(bank * 1024 + entries[i], new_frame());
      end
      foreach (entries[i]) begin
        cfg_read_page(bank * 1024 + entries[i]);
      end
      cfg_descriptor(bank * 256 + 255, 1, 6'(bank + 8), bank * 1024 + 1, 3 * 1024);
      cfg_read_descriptor(bank * 256 + 255);
    end
    wait_quiet();
    address_walk();
    for (int round = 0; round < 3; round++) begin
      next_entry = 1022 + round * 1024;
      region_setup(310 + round, 6'(round + 20), 4 * 1024, -1);
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        add_packet(s, m, handle_of(310 + round), 32'(s * 65536 + round * 512 + 40), 200, 0, 1, 0);
      end
      flush_streams(4, 50);
      wait_quiet();
    end
  endtask

  // BEATS WITHOUT CREDIT
  task automatic illegal_beat(logic [7:0] message);
    beat_t b;
    b.is_config = 0;
    b.is_end = 1;
    b.is_last = 1;
    b.data = random_data(STREAM_GENERATOR);
    b.byte_en = '1;
    b.message = message;
    b.region = 16'h0001;
    b.offset = 32'h0;
    b.packet = 8'h0;
    sender.force_beat = b;
    sender.force_pending = 1;
  endtask

  // Waits until the sender has had no credit for 20 cycles with beats queued, so the block's
  // own count is zero as well, then sends a beat that the block must drop.
  task automatic beat_without_credit(logic [15:0] handle);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle = (sender_credits == 0 && !rx_credit && stimulus.size() > 0) ? idle + 1 : 0;
      waited++;
      if (waited == 2000) begin
        fail("bench: the FIFO never filled, so no beat without credit was sent");
        return;
      end
    end
    for (int m = 255; m >= 0; m--) begin
      if (!message_busy[m]) begin
        illegal_beat(8'(m));
        break;
      end
    end
    sender.force_beat.region = handle;
    sender.force_beat.offset = 32'(gen_length[handle[9:0]] * 64 - 64);
  endtask

  // FREEZE WITH PACKET ENDS
  // Responses are held while one slice takes a long packet and then short packets of another
  // message, so that the slice freezes above 250 outstanding lines with a packet end in S5.
  // Half-line packets merge in S5, one-line packets are counted in S4, and the lead length moves
  // the phase of the freeze by one line each round.
  task automatic freeze_with_packet_ends(int slice, int round);
    logic [7:0] a;
    logic [7:0] b;
    int         lead;
    int         start;
    longint     begin_cycle;
    set_ports(100, 100, 1, 5);
    gen_next[60] = 0;
    port0.response_hold = 1;
    port1.response_hold = 1;
    lead = 130 + round;
    open_message(slice, a);
    add_packet(0, a, handle_of(60), 32'(take_span(60, lead * 64, 0)), lead * 64, 0, 1, 0);
    open_message(slice, b);
    start = take_span(60, 141 * 64, 0) + (round >= 2 ? 32 : 0);
    for (int k = 0; k < (round % 2 == 0 ? 256 : 140); k++) begin
      if (round % 2 == 0) begin
        add_packet(0, b, handle_of(60), 32'(start + 32 * k), 32, k, k == 255, 0);
      end else begin
        add_packet(0, b, handle_of(60), 32'(start + 64 * k), 64, k, k == 139, 0);
      end
    end
    flush_in_order(1);
    begin_cycle = cycle;
    while (slice_outstanding[slice] < 240 && cycle - begin_cycle < 3000) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (slice_outstanding[slice] < 240) begin
      fail($sformatf("slice %0d reached only %0d writes outstanding in the freeze test", slice,
                     slice_outstanding[slice]));
    end
    port0.response_hold = 0;
    port1.response_hold = 0;
    wait_quiet();
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    logic [7:0] m;
    longint     start;
    region_setup(60, 6'h30, 8 * 1024, -1);
    region_setup(61, 6'h31, 8 * 1024, -1);
    ideal_conditions();

    // long ready-low periods on AW, W and the semaphore bus while traffic flows
    random_traffic(12, 60, 61, 4096, 4);
    port0.aw_low_until = cycle + 300;
    port1.w_low_until = cycle + 250;
    sem_low_until = cycle + 400;
    wait_cycles(150);
    port1.aw_low_until = cycle + 300;
    port0.w_low_until = cycle + 200;
    random_traffic(12, 60, 61, 4096, 4);
    wait_cycles(200);
    port0.aw_low_until = cycle + 400;
    port1.aw_low_until = cycle + 400;
    writes_in_semaphore_stall = 0;
    sem_low_until = cycle + 500;
    random_traffic(10, 60, 61, 3000, 4);
    beat_without_credit(handle_of(61));
    wait_quiet();
    if (writes_in_semaphore_stall == 0) begin
      fail("no write went out while the semaphore bus was held, placement stopped");
    end
    gen_next[60] = 0;
    gen_next[61] = 0;

    // responses withheld until one slice has 256 writes outstanding
    port0.response_hold = 1;
    port1.response_hold = 1;
    open_message(1, m);
    for (int k = 0; k < 5; k++) begin
      add_packet(0, m, handle_of(60), 32'(k * 4096 + 32), 4096, k, k == 4, 0);
    end
    flush_in_order(1);
    random_traffic(6, 61, 61, 2000, 3);
    start = cycle;
    while (slice_outstanding[1] < 240 && cycle - start < 3000) begin
      @(posedge clk);
    end
    wait_cycles(100);
    $display("slice writes outstanding at most %0d %0d %0d %0d", slice_peak[0], slice_peak[1],
             slice_peak[2], slice_peak[3]);
    if (slice_peak[1] < 240) begin
      fail($sformatf("slice 1 reached only %0d writes outstanding, the test missed its point",
                     slice_peak[1]));
    end
    port0.response_hold = 0;
    port1.response_hold = 0;
    set_ports(100, 100, 50, 200);
    wait_quiet(40000);
    gen_next[60] = 0;
    gen_next[61] = 0;

    // the freeze above 250 outstanding lines with packet ends and merges in S5
    for (int round = 0; round < 4; round++) begin
      freeze_with_packet_ends(round, round);
    end

    // slow ports and a slow bus throughout
    set_ports(25, 35, 20, 200);
    sem_ready_percent = 20;
    random_traffic(10, 60, 61, 3000, 5);
    wait_quiet(40000);
  endtask

  // COMPLETION FAIRNESS
  // With the semaphore bus held, slices 1 and 2 complete 16 messages each, which fills the
  // two-entry semaphore buffer and the event register, and then slices 0 and 3 complete one
  // each. The completion writer picks among waiting slices round robin, so once the bus runs
  // slowly again, slices 0 and 3 are each taken within four picks, and their semaphores are
  // among the first seven since the hold began.
  localparam int FAIR_POSITION = 7;

  task automatic completion_fairness();
    logic [7:0] m;
    logic [7:0] late [2];
    int         first;
    int         position;
    int         saved_percent;
    wait_quiet();
    set_ports(100, 100, 2, 12);
    first = semaphore_order.size();
    sem_low_until = cycle + 100000;
    for (int i = 0; i < 16; i++) begin
      for (int s = 1; s <= 2; s++) begin
        open_message(s, m);
        add_packet(0, m, handle_of(81), 32'(take_span(81, 64, 0)), 64, 0, 1, 0);
      end
    end
    flush_in_order(1);
    wait_responses(40);
    open_message(0, late[0]);
    open_message(3, late[1]);
    foreach (late[i]) begin
      add_packet(0, late[i], handle_of(81), 32'(take_span(81, 64, 0)), 64, 0, 1, 0);
    end
    flush_in_order(1);
    wait_responses(40);
    saved_percent = sem_ready_percent;
    sem_ready_percent = 25;
    sem_low_until = cycle;
    wait_quiet();
    sem_ready_percent = saved_percent;
    foreach (late[i]) begin
      position = -1;
      for (int k = first; k < semaphore_order.size() && position < 0; k++) begin
        if (semaphore_order[k] == late[i]) begin
          position = k - first + 1;
        end
      end
      $display("slice %0d: semaphore %0d of the held burst", late[i][1:0], position);
      if (position < 0 || position > FAIR_POSITION) begin
        fail($sformatf("slice %0d waited with its completion until semaphore %0d of the held burst, after more than three picks of other slices",
                       late[i][1:0], position));
      end
    end
  endtask

  // COMPLETION ORDER WITHIN A SLICE
  // With the semaphore bus held, one slice completes a one-beat message on each of its 64
  // entries, sent in falling entry order. The slice takes completed entries round robin after the
  // last one taken. The first few semaphores of the burst were taken before every flag was set,
  // and from then on the entries must rise and wrap exactly once.
  localparam int ORDER_SKIP = 8;

  task automatic completion_order(int slice);
    logic [7:0] m;
    int         first;
    int         entries[$];
    int         descents;
    wait_quiet();
    first = semaphore_order.size();
    sem_low_until = cycle + 100000;
    for (int e = 63; e >= 0; e--) begin
      m = {6'(e), 2'(slice)};
      open_number(m);
      add_packet(0, m, handle_of(81), 32'(take_span(81, 64, 0)), 64, 0, 1, 0);
    end
    flush_in_order(1);
    wait_responses(40);
    sem_low_until = cycle;
    wait_quiet();

    for (int k = first; k < semaphore_order.size(); k++) begin
      if (semaphore_order[k][1:0] == 2'(slice)) begin
        entries.push_back(int'(semaphore_order[k][7:2]));
      end
    end
    repeat (ORDER_SKIP) begin
      void'(entries.pop_front());
    end
    descents = 0;
    foreach (entries[i]) begin
      if (entries[(i + 1) % entries.size()] < entries[i]) begin
        descents++;
      end
    end
    if (descents != 1) begin
      fail($sformatf("slice %0d: completions taken out of round-robin order, entries %p",
                     slice, entries));
    end
  endtask

  // TEST: SHORT MESSAGES
  task automatic test_short();
    logic [7:0] m;
    logic [7:0] other;
    int         start;
    random_conditions();
    set_ports(90, 90, 1, 20);
    sender.gap_percent = 0;
    region_setup(80, 6'h2C, 4 * 1024, -1);
    region_setup(81, 6'h2D, 4 * 1024, -1);

    // one-beat 32-byte messages, aligned and across a line
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 16; i++) begin
        open_message(random_range(STREAM_GENERATOR, 0, 3), m);
        start = take_span(80, 32, random_percent(STREAM_GENERATOR, 40) ? 48 : -1);
        add_packet(0, m, handle_of(80), 32'(start), 32, 0, 1, 0);
      end
      flush_in_order(1);
    end
    wait_quiet();
    gen_next[80] = 0;

    // runs of one-line packets of one message
    for (int s = 0; s < 4; s++) begin
      int order [24];
      open_message(s, m);
      start = take_span(80, 24 * 64, s < 2 ? 0 : -1);
      for (int k = 0; k < 24; k++) begin
        order[k] = s % 2 == 0 ? k : (k * 7 + 5) % 24;
      end
      for (int k = 0; k < 24; k++) begin
        add_packet(0, m, handle_of(80), 32'(start + order[k] * 64), 64, order[k], order[k] == 23, 0);
      end
      flush_in_order(1);
    end

    // alternating one-line packets of two messages on one slice and on two slices
    for (int round = 0; round < 2; round++) begin
      open_message(2, m);
      open_message(round == 0 ? 2 : 3, other);
      for (int k = 0; k < 16; k++) begin
        add_packet(0, m, handle_of(81), 32'(round * 8192 + k * 64), 64, k, k == 15, 0);
        add_packet(0, other, handle_of(81), 32'(round * 8192 + 4096 + k * 64 + 16), 40, k, k == 15, 0);
      end
      flush_in_order(1);
    end

    // a 4 KB packet and then a one-line last packet of the same message
    open_message(0, m);
    add_packet(0, m, handle_of(81), 32'(20480 + 32), 4096, 0, 0, 0);
    add_packet(0, m, handle_of(81), 32'(20480 + 32 + 4096), 40, 1, 1, 0);
    flush_in_order(1);
    wait_quiet();

    // a message of 256 one-line packets, whose semaphore carries 256
    gen_next[80] = 0;
    open_message(1, m);
    for (int k = 0; k < 256; k++) begin
      int index;
      index = (k * 97 + 31) % 256;
      add_packet(0, m, handle_of(80), 32'(index * 64 + 8), 64, index, index == 255, 0);
    end
    flush_in_order(1);

    // one number used again as soon as its semaphore has been seen
    for (int k = 0; k < 6; k++) begin
      open_number(8'd77);
      add_packet(0, 8'd77, handle_of(81), 32'(40000 + k * 100), 100, 0, 1, 0);
      flush_in_order(1);
    end
    wait_quiet();

    // one-beat messages with the semaphore bus stalled, then every slice at once
    sem_low_until = cycle + 200;
    for (int i = 0; i < 40; i++) begin
      open_message(i % 4, m);
      start = take_span(81, 32, -1);
      add_packet(0, m, handle_of(81), 32'(start), 32, 0, 1, 0);
    end
    flush_in_order(1);
    wait_quiet();

    completion_fairness();
    completion_order(0);

    // one-beat messages of a full line and of part of a line, with slow responses
    gen_next[80] = 0;
    set_ports(100, 100, 80, 160);
    for (int i = 0; i < 24; i++) begin
      int length;
      open_message(i % 4, m);
      length = i % 3 == 0 ? 64 : random_range(STREAM_GENERATOR, 8, 48);
      start = take_span(80, length, i % 3 == 0 ? 0 : random_range(STREAM_GENERATOR, 0, 8));
      add_packet(0, m, handle_of(80), 32'(start), length, 0, 1, 0);
    end
    flush_in_order(1);
    wait_quiet();

    // unaligned one-beat packets of one message back to back at full rate, so that every packet
    // end adds a flush slot and the skid fills
    set_ports(100, 100, 1, 20);
    for (int s = 0; s < 4; s++) begin
      open_message(s, m);
      start = take_span(80, 40 * 64 + 64, 0) + 8 + 8 * s;
      for (int k = 0; k < 40; k++) begin
        add_packet(0, m, handle_of(80), 32'(start + 64 * k), 64, k, k == 39, 0);
      end
    end
    flush_in_order(1);
    wait_quiet();
  endtask

  // DESCRIPTORS ACROSS A RESET
  // Descriptors at the first and last word and at every single-bit and single-zero word of each
  // bank are made valid before a reset. Reset must make every one of them invalid, so each reads
  // back invalid afterwards and a beat to one fails.
  function automatic void spread_indexes(ref int indexes[$]);
    indexes.delete();
    for (int bank = 0; bank < 4; bank++) begin
      indexes.push_back(bank * 256);
      indexes.push_back(bank * 256 + 255);
      for (int k = 0; k < 8; k++) begin
        indexes.push_back(bank * 256 + (1 << k));
        indexes.push_back(bank * 256 + (255 ^ (1 << k)));
      end
    end
  endfunction

  task automatic spread_descriptors();
    int indexes[$];
    spread_indexes(indexes);
    foreach (indexes[i]) begin
      cfg_descriptor(indexes[i], 1, 6'h15, 0, 22'h3F_FFFF);
    end
    cfg_page(0, new_frame());
    wait_quiet();
  endtask

  task automatic spread_after_reset();
    logic [7:0] m;
    int         indexes[$];
    spread_indexes(indexes);
    foreach (indexes[i]) begin
      cfg_read_descriptor(indexes[i]);
    end
    for (int s = 0; s < 4; s++) begin
      open_message(s, m);
      short_beat(m, {6'h15, 10'(indexes[s * 18 + 3])}, 5 + s, 0, 63, 0, 1);
    end
    wait_quiet();
  endtask

  // TEST: RESET
  task automatic reset_and_check(int low_cycles, logic [7:0] old_id);
    pulse_reset(low_cycles);
    illegal_beat(8'h11);
    port0.inject(old_id, 2'b00);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    illegal_beat(8'h22);
    @(posedge clk);
    illegal_beat(8'h33);
    cfg_read_descriptor(random_range(STREAM_GENERATOR, 0, 1023));
    cfg_read_descriptor(random_range(STREAM_GENERATOR, 0, 1023));
    wait_first_credit();
    $display("first credit %0d cycles after rst_n rose", first_credit_latency);
  endtask

  // EVERY CACHE SET AND EVERY ENTRY ACROSS A RESET
  // Pages 0 to 63 of one handle fall into the 64 sets of the translation cache, one each. Every
  // slice misses once on each page and then hits each page again with the responses held, which
  // leaves every way that was filled valid and every counter of every slice busy when reset
  // comes. The descriptor is invalid after reset, so a beat to any of those pages must fail and
  // not hit a stale way, and after a new setup every entry must complete again.
  localparam int EVERY_SET_INDEX = 92;

  task automatic beat_on_every_set(int line_in_page, ref logic [7:0] opened[$]);
    logic [7:0] m;
    opened.delete();
    for (int page = 0; page < 64; page++) begin
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        opened.push_back(m);
        short_beat(m, handle_of(EVERY_SET_INDEX), page * 1024 + line_in_page + 8 * s, 0, 63, 0, 1);
      end
    end
  endtask

  task automatic every_set_across_reset();
    logic [7:0]  m;
    logic [7:0]  opened[$];
    logic [15:0] h;
    int          waited;
    int          latency;
    int          slowest;
    wait_quiet();
    ideal_conditions();
    region_setup(EVERY_SET_INDEX, 6'h3D, 64 * 1024, -1);
    h = handle_of(EVERY_SET_INDEX);

    // one miss on every set
    beat_on_every_set(0, opened);
    wait_quiet(4000);

    // a hit on every set, responses held
    port0.response_hold = 1;
    port1.response_hold = 1;
    beat_on_every_set(1, opened);
    waited = 0;
    while ((stimulus.size() > 0 || !all_written()) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    slowest = 0;
    foreach (opened[i]) begin
      latency = int'(message_first_write[opened[i]] - message_first_beat[opened[i]]);
      if (message_first_write[opened[i]] < 0 || latency > HIT_LIMIT) begin
        fail($sformatf("slice %0d: page %0d (set %0d) of a warm handle missed again, first write %0d cycles after its beat",
                       i % 4, i / 4, (i / 4) ^ (EVERY_SET_INDEX % 64), latency));
      end
      if (latency > slowest) begin
        slowest = latency;
      end
    end
    $display("every set cached on every slice: first write at most %0d cycles after the beat",
             slowest);

    // reset with every counter busy, then the same pages under an invalid descriptor
    reset_and_check(8, awid_of(opened[0]));
    port0.response_hold = 0;
    port1.response_hold = 0;
    beat_on_every_set(2, opened);
    wait_quiet(4000);

    // every entry of every slice once more
    region_setup(EVERY_SET_INDEX, 6'h3D, 64 * 1024, -1);
    for (int k = 0; k < 64; k++) begin
      for (int s = 0; s < 4; s++) begin
        open_message(s, m);
        short_beat(m, h, 512 + 4 * k + s, 0, 63, 0, 1);
      end
    end
    wait_quiet(4000);
  endtask

  task automatic test_reset();
    logic [7:0] old_id;
    illegal_beat(8'h44);
    port0.inject(8'h5A, 2'b00);
    set_ports(70, 70, 5, 60);
    region_setup(90, 6'h3F, 4 * 1024, -1);
    region_setup(91, 6'h3E, 4 * 1024, -1);
    random_traffic(8, 90, 91, 2000, 4);
    wait_quiet();
    spread_descriptors();

    for (int round = 0; round < 3; round++) begin
      region_setup(90, 6'h3F, 4 * 1024, -1);
      region_setup(91, 6'h3E, 4 * 1024, -1);
      random_traffic(10, 90, 91, 3000, 4);
      if (round == 1) begin
        sem_low_until = cycle + 1000;
      end
      wait_cycles(random_range(STREAM_GENERATOR, 30, 400));
      old_id = 8'h0;
      for (int id = 0; id < 256; id++) begin
        if (outstanding[id] > 0) begin
          old_id = 8'(id);
        end
      end
      reset_and_check(8, old_id);
      sem_low_until = 0;
      if (round == 0) begin
        spread_after_reset();
      end
      if (round == 2) begin
        region_setup(91, 6'h3E, 4 * 1024, -1);
        port0.aw_low_until = cycle + 800;
        port1.aw_low_until = cycle + 800;
        random_traffic(10, 91, 91, 3000, 4);
        beat_without_credit(handle_of(91));
        wait_quiet();
      end
      region_setup(90, 6'h3F, 4 * 1024, -1);
      random_traffic(6, 90, 90, 2000, 4);
      wait_quiet();
    end

    // reset with nothing in flight, and again in the middle of the initialization sweep
    wait_cycles(20);
    pulse_reset(8);
    wait_cycles(random_range(STREAM_GENERATOR, 20, 240));
    reset_and_check(8, 8'hC5);
    region_setup(91, 6'h3E, 4 * 1024, -1);
    random_traffic(8, 91, 91, 2000, 4);
    wait_quiet();
    every_set_across_reset();
  endtask

  // TEST: RANDOM MIX
  task automatic test_random();
    logic [7:0] m;
    int         episode;
    random_conditions();
    region_setup(500, 6'h0A, 16 * 1024, -1);
    region_setup(501, 6'h0B, 3 * 1024 + 77, -1);
    for (int round = 0; round < 40; round++) begin
      episode = random_range(STREAM_GENERATOR, 0, 9);
      case (episode)
        0, 1, 2: random_traffic(random_range(STREAM_GENERATOR, 2, 10), 500, 501, 4000, 8);
        3: begin
          random_traffic(4, 500, 501, 2000, 4);
          case (random_range(STREAM_GENERATOR, 0, 5))
            0: region_remap(random_percent(STREAM_GENERATOR, 50) ? 500 : 501);
            1: cfg_invalidate();
            2: cfg_base(noise64());
            3: cfg_read_page(gen_first[500] + random_range(STREAM_GENERATOR, 0, 15));
            4: cfg_read_descriptor(random_range(STREAM_GENERATOR, 0, 1023));
            default: send_config(8'(random_range(STREAM_GENERATOR, 7, 255)), noise64(), noise64());
          endcase
          random_traffic(4, 500, 501, 2000, 4);
        end
        4: begin
          for (int i = 0; i < 12; i++) begin
            open_message(random_range(STREAM_GENERATOR, 0, 3), m);
            add_packet(0, m, handle_of(500), 32'(take_span(500, 32, -1)), 32, 0, 1, 0);
          end
          flush_in_order(1);
        end
        5: begin
          wait_quiet();
          open_message(random_range(STREAM_GENERATOR, 0, 3), m);
          add_packet(0, m, {6'h0B, 10'd500}, 32'(take_span(500, 100, -1)), 100, 0, 1, 0);
          open_message(random_range(STREAM_GENERATOR, 0, 3), m);
          add_packet(1, m, handle_of(501), 32'(3 * 65536 + 77 * 64 - 32), 64, 0, 1, 0);
          flush_streams(2, 0);
          random_traffic(3, 500, 501, 1000, 3);
        end
        6: begin
          port0.aw_low_until = cycle + random_range(STREAM_GENERATOR, 50, 300);
          port1.w_low_until = cycle + random_range(STREAM_GENERATOR, 50, 300);
          sem_low_until = cycle + random_range(STREAM_GENERATOR, 50, 300);
          random_traffic(8, 500, 501, 3000, 6);
        end
        7: begin
          wait_quiet();
          random_conditions();
          gen_next[500] = 0;
          gen_next[501] = 0;
        end
        8: begin
          wait_quiet();
          port0.inject(awid_of(8'(random_range(STREAM_GENERATOR, 0, 255))), 2'b00);
          wait_quiet();
        end
        default: begin
          if (random_percent(STREAM_GENERATOR, 40)) begin
            random_traffic(6, 500, 501, 3000, 6);
            wait_cycles(random_range(STREAM_GENERATOR, 10, 300));
            reset_and_check(8, 8'(random_range(STREAM_GENERATOR, 0, 255)));
            random_conditions();
            region_setup(500, 6'h0A, 16 * 1024, -1);
            region_setup(501, 6'h0B, 3 * 1024 + 77, -1);
          end
        end
      endcase
      if (gen_next[500] > 700000 || gen_next[501] > 150000) begin
        wait_quiet();
        gen_next[500] = 0;
        gen_next[501] = 0;
      end
    end
    wait_quiet(40000);
  endtask

  // FREEZES DURING S4 HOLDS
  // Each case freezes the slice while its S4 slot is held, which no other run does. A lost packet
  // end leaves its message open, and a line read beside the S6 write lets a message complete
  // before its bytes are written, so each case also drains within a short limit. A case that does
  // not drain ends the run, since every later wait would only run into the watchdog.
  localparam int HOLD_DRAIN_LIMIT = 3000;

  task automatic drain_or_stop();
    int errors;
    errors = error_count;
    wait_quiet(HOLD_DRAIN_LIMIT);
    if (error_count > errors) begin
      $display("BENCH FAIL (%s)", test_name);
      $finish;
    end
  endtask

  // One line of a message, with the given bytes enabled.
  function automatic void line_beat(logic [7:0] m, logic [15:0] handle, int line,
                                    logic [63:0] byte_en, int packet, bit is_end, bit is_last);
    beat_t b;
    b.is_config = 0;
    b.is_end = is_end;
    b.is_last = is_last;
    b.data = random_data(STREAM_GENERATOR);
    b.byte_en = byte_en;
    b.message = m;
    b.region = handle;
    b.offset = 32'(line * 64);
    b.packet = 8'(packet);
    push_beat(b);
  endfunction

  // Cycles of the next count in which the sender has beats queued and no credit.
  task automatic count_starved(int count, output int starved);
    starved = 0;
    repeat (count) begin
      @(posedge clk);
      if (sender_credits == 0 && stimulus.size() > 0) begin
        starved++;
      end
    end
  endtask

  // Holds the responses until the slice has 240 writes outstanding, then 40 cycles more.
  task automatic hold_responses_to_limit(int slice, string name);
    longint begin_cycle;
    begin_cycle = cycle;
    while (slice_outstanding[slice] < 240 && cycle - begin_cycle < 3000) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (slice_outstanding[slice] < 240) begin
      fail($sformatf("slice %0d reached only %0d writes outstanding in the %s test", slice,
                     slice_outstanding[slice], name));
    end
    port0.response_hold = 0;
    port1.response_hold = 0;
  endtask

  // PACKET ENDS AGAINST A FULL QUEUE
  // One-line packets of one message reach the slice while both AW channels are low. The queue
  // fills while every second S4 cycle is a packet-end hold, so the freeze meets the hold.
  task automatic packet_ends_against_full_queue(int slice, int low_cycles);
    logic [7:0] m;
    int         start;
    int         starved;
    wait_quiet();
    open_message(slice, m);
    start = take_span(70, 24 * 64, 0);
    for (int k = 0; k < 24; k++) begin
      add_packet(0, m, handle_of(70), 32'(start + 64 * k), 64, k, k == 23, 0);
    end
    port0.aw_low_until = cycle + low_cycles;
    port1.aw_low_until = cycle + low_cycles;
    flush_in_order(1);
    count_starved(low_cycles, starved);
    if (starved == 0) begin
      fail($sformatf("slice %0d took every packet while AW was low for %0d cycles, the test missed its point",
                     slice, low_cycles));
    end
    drain_or_stop();
  endtask

  // MISS AGAINST A FULL QUEUE
  // A packet crosses into a cold page while both AW channels are low, so that the missed full
  // line waits in S4 against a full queue and its answer arrives while the slice is frozen. The
  // miss alone starves the sender as long as the freeze does, so the ports cannot tell whether
  // the case met its point, and it has no such check.
  task automatic miss_against_full_queue(int slice, int round);
    logic [7:0] m;
    wait_quiet();
    open_message(slice, m);
    add_packet(0, m, handle_of(72), 32'((2 * round + 1) * 65536 - (6 + round) * 64), 20 * 64, 0,
               1, 0);
    port0.aw_low_until = cycle + 80;
    port1.aw_low_until = cycle + 80;
    flush_in_order(1);
    drain_or_stop();
  endtask

  // WRITE HOLDS ABOVE 250 LINES
  // Responses are held while the slice takes a long packet and then pairs of two-slot packets of
  // two messages, whose lines lie 127 lines apart and so share write-combining indexes two slots
  // apart. Every group of four slots then has a write hold as the total passes 250, and the lead
  // length moves the phase of the freeze by one line each round.
  task automatic write_holds_above_limit(int slice, int lead);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    int         first;
    wait_quiet();
    gen_next[71] = 0;
    port0.response_hold = 1;
    port1.response_hold = 1;
    open_message(slice, a);
    add_packet(0, a, handle_of(71), 32'(take_span(71, lead * 64, 0)), lead * 64, 0, 1, 0);
    open_message(slice, b);
    open_message(slice, c);
    first = take_span(71, 300 * 64, 0) / 64 + 8;
    for (int k = 0; k < 20; k++) begin
      add_packet(0, b, handle_of(71), 32'((first + 4 * k) * 64 - 32), 64, k, k == 19, 0);
      add_packet(0, c, handle_of(71), 32'((first + 4 * k + 127) * 64 + 32), 64, k, k == 19, 0);
    end
    flush_in_order(1);
    hold_responses_to_limit(slice, "write-hold");
    drain_or_stop();
  endtask

  // SWEEP HOLDS ABOVE 250 LINES
  // Message a leaves partial lines at 16 buffer indexes and completes while responses are held.
  // Message b then sends, in turn, a partial slot on a free index, the upper half of a line whose
  // lower half it sent before, and two full lines. The sweep takes its priority against the half
  // line and keeps it over the full lines, because the completed line waits in the side buffer
  // behind them, so the next partial slot is held for the sweep. Where the full lines take the
  // total past 250 just before that slot, the freeze meets the sweep hold. The phase repeats every
  // seven lines of lead, so seven rounds cover it.
  task automatic sweep_holds_above_limit(int slice, int lead);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [7:0]  c;
    logic [15:0] h;
    int          line;
    wait_quiet();
    h = handle_of(73);
    gen_next[73] = 0;
    port0.response_hold = 1;
    port1.response_hold = 1;
    open_message(slice, c);
    add_packet(0, c, h, 32'(take_span(73, lead * 64, 0)), lead * 64, 0, 0, 0);
    flush_in_order(1);
    open_message(slice, a);
    open_message(slice, b);
    line = ((take_span(73, 700 * 64, 0) / 64 + 127) / 128) * 128;
    for (int k = 0; k < 16; k++) begin
      line_beat(a, h, line + k, sources[STREAM_GENERATOR].sparse_mask(40), 0, k == 15, 1);
    end

    // lower halves, then the four-slot groups
    for (int k = 0; k < 36; k++) begin
      line_beat(b, h, line + 56 + k, 64'h0000_0000_ffff_ffff, 0, 0, 1);
    end
    for (int k = 0; k < 36; k++) begin
      line_beat(b, h, line + 16 + k, sources[STREAM_GENERATOR].sparse_mask(40), 0, 0, 1);
      line_beat(b, h, line + 56 + k, 64'hffff_ffff_0000_0000, 0, 0, 1);
      line_beat(b, h, line + 300 + 2 * k, '1, 0, 0, 1);
      line_beat(b, h, line + 301 + 2 * k, '1, 0, 0, 1);
    end
    line_beat(b, h, line + 372, '1, 0, 1, 1);
    line_beat(c, h, line + 380, '1, 1, 1, 1);
    hold_responses_to_limit(slice, "sweep-hold");
    drain_or_stop();
  endtask

  // TEST: HOLDS
  task automatic test_holds();
    longint start;
    ideal_conditions();
    region_setup(70, 6'h24, 4 * 1024, -1);
    region_setup(71, 6'h25, 8 * 1024, -1);
    region_setup(72, 6'h26, 16 * 1024, -1);
    region_setup(73, 6'h27, 8 * 1024, -1);
    wait_quiet();

    start = cycle;
    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < 4; round++) begin
        packet_ends_against_full_queue(s, 20 + 3 * round);
      end
    end
    $display("packet ends against a full queue: %0d cycles", cycle - start);

    start = cycle;
    for (int s = 0; s < 4; s++) begin
      for (int round = 1; round < 4; round++) begin
        miss_against_full_queue(s, round);
      end
    end
    $display("misses against a full queue: %0d cycles", cycle - start);

    start = cycle;
    for (int round = 0; round < 6; round++) begin
      write_holds_above_limit(0, 236 + round);
    end
    $display("write holds above 250 lines: %0d cycles", cycle - start);

    start = cycle;
    for (int round = 0; round < 7; round++) begin
      sweep_holds_above_limit(0, 204 + round);
    end
    $display("sweep holds above 250 lines: %0d cycles", cycle - start);
  endtask

  // TEST: RATES
  // One 64-byte beat on each page of a region from every slice given, so later beats hit.
  task automatic warm_pages(logic [15:0] handle, int pages, int first_slice, int last_slice);
    logic [7:0] m;
    for (int s = first_slice; s <= last_slice; s++) begin
      open_message(s, m);
      for (int p = 0; p < pages; p++) begin
        add_packet(0, m, handle, 32'(p * 65536 + s * 64), 64, p, p == pages - 1, 0);
      end
    end
    flush_in_order(1);
    wait_quiet();
  endtask

  // SLOW RESPONSES
  // One unaligned 4 KB packet a message, all on slice 1, with every response a fixed latency after
  // its write. Packets share no line, and each of the slice's 64 entries is used again in the cycle
  // after its semaphore has been taken, so the packets keep their rate only if a message completes
  // while the responses of the next ones are still out.
  localparam int SLOW_PACKETS = 120;
  localparam int SLOW_SKIP = 20;
  localparam int SLOW_LATENCY = 150;
  localparam real SLOW_MAX_CYCLES = 65.0;

  // The memory model presents a response in the cycle after it falls due, so a delay of one less
  // than the latency is set.
  task automatic slow_response_run(logic [15:0] handle, int latency, output real cycles);
    logic [7:0] m;
    set_ports(100, 100, latency - 1, latency - 1);
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    for (int n = 0; n < SLOW_PACKETS; n++) begin
      m = {6'(n % 64), 2'd1};
      open_number(m);
      add_packet(0, m, handle, 32'(n * 4160 + 17), 4096, 0, 1, 0);
      flush_in_order(1);
    end
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
    cycles = end_spacing(SLOW_SKIP, SLOW_PACKETS - SLOW_SKIP);
  endtask

  task automatic test_slow_responses();
    logic [15:0] h;
    real         cycles;
    int          latencies [4] = '{20, 100, 240, 250};
    ideal_conditions();
    region_setup(110, 6'h31, 8 * 1024, -1);
    h = handle_of(110);
    warm_pages(h, 8, 1, 1);

    slow_response_run(h, SLOW_LATENCY, cycles);
    $display("FIGURE slow_response_packet_cycles %0.2f", cycles);
    if (cycles > SLOW_MAX_CYCLES) begin
      fail($sformatf("%0.2f cycles per 4 KB packet with responses %0d cycles late, at most %0.1f",
                     cycles, SLOW_LATENCY, SLOW_MAX_CYCLES));
    end

    // Other latencies only on request, since together they take about 80,000 cycles, so the
    // watchdog is moved out for them.
    if ($test$plusargs("latencies")) begin
      max_cycles += 4 * 30000;
      foreach (latencies[i]) begin
        slow_response_run(h, latencies[i], cycles);
        $display("FIGURE slow_response_packet_cycles_%0d %0.2f", latencies[i], cycles);
      end
    end
    ideal_conditions();
  endtask

  // ONE-BEAT MESSAGES
  // Messages of one full beat each, numbers taken in turn and each used again in the cycle after
  // its semaphore has been taken. Over four slices the numbers run through all 256, on one slice
  // through its 64 entries. Message n starts at byte (n mod 1000) x 128 + shift, so a shift other
  // than zero gives two slots a beat. Message n + 1000 reuses the bytes of message n only after
  // message n + 256, which waited for the semaphore of message n.
  localparam int SHORT_MESSAGES = 3000;
  localparam int SHORT_SKIP = 500;
  localparam int ONE_SLICE_MESSAGES = 160;
  localparam int ONE_SLICE_SKIP = 128;
  localparam real SHORT_MIN_RATE = 0.71;

  task automatic one_beat_run(logic [15:0] handle, int count, int slice, int shift);
    logic [7:0] m;
    end_cycles.delete();
    push_item(ITEM_MEASURE_ON, 0);
    for (int n = 0; n < count; n++) begin
      m = slice < 0 ? 8'(n) : {6'(n % 64), 2'(slice)};
      open_number(m);
      add_packet(0, m, handle, 32'((n % 1000) * 128 + shift), 64, 0, 1, 0);
      flush_in_order(1);
    end
    push_item(ITEM_MEASURE_OFF, 0);
    wait_quiet();
  endtask

  // RESPONSE EVENTS IN THE STREAM
  // The response is sent for an entry whose writes have all been answered and whose semaphore is
  // still to come, so its counter is still zero when the response reaches it. The wait runs from
  // the cycle the response is taken at the pin to the cycle its event is presented.
  //
  // The wait is bounded at 32 cycles. The response reaches the tracker's pending flag 5 cycles
  // after the pin, plus up to 2 behind earlier responses in the slice queue. The done register
  // may still hold an event, and one completion may go ahead of the response event. With
  // sem_ready high the completion writer takes one event a cycle in turn over the four slices, so
  // an event is taken within 4 cycles of its load and the next one loads 2 cycles later, 6 cycles
  // for each of the two. The response event is then presented within 7 cycles of its load, behind
  // at most two entries of the output buffer. That is 5 + 2 + 12 + 7 = 26 cycles.
  localparam int STRAY_WAIT_MAX = 32;
  localparam int STRAY_ROUNDS = 8;

  int stray_wait_longest = 0;
  int stray_events_timed = 0;

  function automatic int answered_entry(int slice);
    logic [7:0] m;
    for (int k = 0; k < 64; k++) begin
      m = {6'(k), 2'(slice)};
      if (message_busy[m] && message_complete[m] && !message_presented[m]
          && outstanding[awid_of(m)] == 0 && message_written(m)) begin
        return int'(m);
      end
    end
    return -1;
  endfunction

  task automatic stray_in_stream(int slice);
    int          candidate;
    int          waited;
    logic [7:0]  m;
    logic [63:0] address;
    bit          taken;
    bit          seen;

    // entry with its writes answered
    candidate = answered_entry(slice);
    waited = 0;
    while (candidate < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
      candidate = answered_entry(slice);
    end
    if (candidate < 0) begin
      fail($sformatf("bench: no answered entry on slice %0d for a response event in the stream",
                     slice));
      return;
    end
    m = 8'(candidate);
    address = bases[bases.size() - 1] + 64'(m) * 8;

    // response at the pin
    if (slice % 2 == 0) begin
      port0.inject(awid_of(m), 2'b00);
    end else begin
      port1.inject(awid_of(m), 2'b00);
    end
    taken = 0;
    waited = 0;
    while (!taken && waited < 100) begin
      @(posedge clk);
      waited++;
      taken = slice % 2 == 0 ? wr0_bvalid && wr0_bready && port0.presenting_injected
                             : wr1_bvalid && wr1_bready && port1.presenting_injected;
    end
    if (!taken) begin
      fail($sformatf("response with nothing outstanding for message %0d not taken in 100 cycles",
                     m));
      return;
    end

    // event on the semaphore bus
    seen = 0;
    waited = 0;
    while (!seen && waited < 4 * STRAY_WAIT_MAX) begin
      @(posedge clk);
      waited++;
      seen = sem_valid && sem_status == 2'd3 && sem_increment == 64'd2 && sem_address == address;
    end
    if (!seen) begin
      fail($sformatf("error event of cause 2 for message %0d (slice %0d) not presented %0d cycles after its response",
                     m, slice, waited));
      return;
    end
    stray_events_timed++;
    $display("response event for message %0d on slice %0d after %0d cycles", m, slice, waited);
    if (waited > stray_wait_longest) begin
      stray_wait_longest = waited;
    end
    if (waited > STRAY_WAIT_MAX) begin
      fail($sformatf("error event of cause 2 for message %0d (slice %0d) presented %0d cycles after its response, at most %0d",
                     m, slice, waited, STRAY_WAIT_MAX));
    end
  endtask

  // Eight response events in the four-slice run, after its measured packets, each slice in turn
  task automatic strays_in_stream(int first_end, int spacing);
    while (!sender.measuring) begin
      @(posedge clk);
    end
    for (int round = 0; round < STRAY_ROUNDS; round++) begin
      while (end_cycles.size() < first_end + round * spacing) begin
        @(posedge clk);
      end
      stray_in_stream(round % 4);
    end
  endtask

  task automatic test_short_rate();
    logic [15:0] h;
    real         rate;
    real         cycles;
    ideal_conditions();
    set_ports(100, 100, 1, 1);
    region_setup(111, 6'h32, 2 * 1024, -1);
    h = handle_of(111);
    warm_pages(h, 2, 0, 3);

    // four slices, unaligned, and response events after the measured packets
    fork
      one_beat_run(h, SHORT_MESSAGES, -1, 5);
      strays_in_stream(SHORT_MESSAGES - SHORT_SKIP + 20, 50);
    join
    $display("FIGURE stray_event_wait_longest %0d", stray_wait_longest);
    if (stray_events_timed != STRAY_ROUNDS) begin
      fail($sformatf("%0d of %0d response events in the stream timed", stray_events_timed,
                     STRAY_ROUNDS));
    end
    rate = 1.0 / end_spacing(SHORT_SKIP, SHORT_MESSAGES - SHORT_SKIP);
    $display("FIGURE short_message_beats_per_cycle %0.3f", rate);
    if (rate < SHORT_MIN_RATE) begin
      fail($sformatf("%0.3f one-beat unaligned messages a cycle over four slices, at least %0.2f",
                     rate, SHORT_MIN_RATE));
    end

    // one slice, unaligned and aligned; the aligned run ends while entries are still free, before
    // its rate settles
    one_beat_run(h, ONE_SLICE_MESSAGES, 2, 5);
    cycles = end_spacing(ONE_SLICE_SKIP, ONE_SLICE_MESSAGES - 1);
    $display("FIGURE short_message_cycles_one_slice %0.2f", cycles);
    one_beat_run(h, ONE_SLICE_MESSAGES, 2, 0);
    cycles = end_spacing(ONE_SLICE_SKIP, ONE_SLICE_MESSAGES - 1);
    $display("FIGURE short_message_cycles_one_slice_aligned %0.2f", cycles);
    ideal_conditions();
  endtask

  task automatic test_rates();
    test_slow_responses();
    test_short_rate();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    test_name = test;
    seed_streams(seed);
    reference_reset();
    generator_reset();
    rst_n = 0;
    link_reset = 1;
    in_reset_window = 1;
    #(period_ns * 16.3);
    rst_n = 1;
    link_reset = 0;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": test_workload();
      "ordering": test_ordering();
      "misses": test_misses();
      "errors": test_errors();
      "config": test_config();
      "backpressure": test_backpressure();
      "short": test_short();
      "reset": test_reset();
      "random": test_random();
      "holds": test_holds();
      "rates": test_rates();
      "slow_responses": test_slow_responses();
      "short_rate": test_short_rate();
      "residual_wrap": begin
        ideal_conditions();
        residual_across_wrap();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    $display("cycles %0d, beats %0d, configuration packets %0d, writes %0d, responses %0d",
             cycle, beats_sent, configs_sent, writes_seen, responses_seen);
    $display("semaphores %0d, messages %0d (%0d with error), error events %0d, resets %0d",
             semaphores_seen, messages_done, messages_with_error, error_events, resets_done);
    $display("writes outstanding at most %0d %0d %0d %0d by slice", slice_peak[0], slice_peak[1],
             slice_peak[2], slice_peak[3]);
    if (lines.size() != 0) begin
      fail($sformatf("%0d lines still hold expected bytes at the end", lines.size()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%s): %0d errors", test, error_count);
    end
    $finish;
  end

endmodule
