package rpe_bench_pkg;

  // STIMULUS
  typedef struct packed {
    logic         is_config;
    logic         is_end;
    logic         is_last;
    logic [511:0] data;
    logic [63:0]  byte_en;
    logic [7:0]   message;
    logic [15:0]  region;
    logic [31:0]  offset;
    logic [7:0]   packet;
  } beat_t;

  typedef enum int {
    ITEM_BEAT,
    ITEM_PAUSE,
    ITEM_MEASURE_ON,
    ITEM_MEASURE_OFF
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    beat_t      beat;
    int         cycles;
  } item_t;

  item_t       stimulus[$];
  longint      end_cycles[$];      // send cycle of each packet end while measuring
  int          sender_credits = 0;

  // RANDOM STREAMS
  localparam int STREAM_GENERATOR = 0;
  localparam int STREAM_PORT0     = 1;
  localparam int STREAM_PORT1     = 2;
  localparam int STREAM_SEMAPHORE = 3;
  localparam int STREAM_SENDER    = 4;

  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed == 0 ? 64'h1234_5678 : seed;
    endfunction

    function logic [31:0] next32();
      logic [63:0] x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next32() % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next32() % 100) < chance;
    endfunction

    function logic [511:0] data512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next32();
      end
      return value;
    endfunction

    // A mask with each bit cleared at the given chance.
    function logic [63:0] sparse_mask(int chance);
      logic [63:0] mask;
      mask = '1;
      for (int i = 0; i < 64; i++) begin
        if (percent(chance)) begin
          mask[i] = 0;
        end
      end
      return mask;
    endfunction
  endclass

  random_source sources [5];

  function automatic void seed_streams(int seed);
    for (int s = 0; s < 5; s++) begin
      sources[s] = new(64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 8 + 64'(s) + 1));
    end
  endfunction

  function automatic logic [31:0] random32(int stream);
    return sources[stream].next32();
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return sources[stream].range(low, high);
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return sources[stream].percent(percent);
  endfunction

  function automatic logic [511:0] random_data(int stream);
    return sources[stream].data512();
  endfunction

  function automatic logic [63:0] random64(int stream);
    return {sources[stream].next32(), sources[stream].next32()};
  endfunction

  // ERROR REPORTING
  longint cycle = 0;
  int     error_count = 0;
  int     error_limit = 25;
  string  test_name = "";

  function automatic void fail(string text);
    error_count++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $realtime, text);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL (%s)", test_name);
      $finish;
    end
  endfunction

  // REFERENCE TABLES
  logic [40:0] descriptor [1024];
  bit          descriptor_known [1024];   // reset writes the valid bit only as far as reads can tell
  logic [31:0] page_frame [4096];
  bit          page_known [4096];
  logic [63:0] bases[$];
  int          settled_epoch = 0;      // base in force when the block last drained

  // EXPECTED MEMORY IMAGE
  typedef struct {
    logic [511:0] data;
    logic [511:0] owner;       // message number of every expected byte
    logic [63:0]  expected;
    logic [63:0]  written;
  } line_t;

  line_t lines [logic [41:0]];

  // MESSAGES
  bit          message_busy      [256];
  bit          message_complete  [256];
  bit          message_presented [256];
  int          message_packets   [256];
  int          message_count     [256];
  bit          message_error     [256];
  bit          message_maybe     [256];   // a slot without bytes failed, so either status is accepted
  int          message_epoch     [256];
  longint      message_first_beat [256];
  longint      message_first_write [256];
  longint      message_last_write  [256];
  int          message_writes    [256];
  logic [63:0] message_lines [256][logic [41:0]];
  logic [255:0] message_packet_seen [256];

  // OUTSTANDING WRITES BY AWID
  int     outstanding [256];
  longint last_response [256];
  int     slice_outstanding [4] = '{0, 0, 0, 0};
  int     slice_peak [4] = '{0, 0, 0, 0};

  // OTHER EXPECTED SEMAPHORES
  logic [63:0] read_address[$];
  logic [63:0] read_value[$];
  logic [63:0] read_mask[$];
  logic [7:0]  cause1_opcode[$];
  logic [7:0]  cause2_message [4][$];
  int          cause2_epoch [4][$];
  bit          cause2_optional [4][$];   // may have been merged into an earlier event
  logic [7:0]  semaphore_order[$];        // message of every completion, in the order presented
  longint      semaphore_cycle [256];      // cycle in which the message's semaphore was presented

  // COUNTERS
  int beats_sent = 0;
  int configs_sent = 0;
  int writes_seen = 0;
  int responses_seen = 0;
  int semaphores_seen = 0;
  int messages_done = 0;
  int messages_with_error = 0;
  int error_events = 0;
  int resets_done = 0;

  function automatic logic [7:0] awid_of(logic [7:0] message);
    return {message[1:0], message[7:2]};
  endfunction

  function automatic logic [7:0] message_of(logic [7:0] id);
    return {id[5:0], id[7:6]};
  endfunction

  // REFERENCE MODEL
  // Static methods, because Verilator inlines plain functions at every call.
  class reference_model;

    // RESET
    // The block drops everything in flight, and the links are reset with it, so every expectation
    // of the reference goes too. The page list is not initialized by reset.
    static function void reference_reset();
      logic [41:0] key;
      for (int i = 0; i < 1024; i++) begin
        descriptor[i] = '0;
        descriptor_known[i] = 0;
      end
      for (int i = 0; i < 4096; i++) begin
        page_known[i] = 0;
      end
      bases.delete();
      bases.push_back(64'h0);
      settled_epoch = 0;
      lines.delete();
      for (int m = 0; m < 256; m++) begin
        message_busy[m] = 0;
        message_complete[m] = 0;
        message_presented[m] = 0;
        message_lines[m].delete();
        outstanding[m] = 0;
        last_response[m] = -1;
      end
      for (int s = 0; s < 4; s++) begin
        slice_outstanding[s] = 0;
        cause2_message[s].delete();
        cause2_epoch[s].delete();
        cause2_optional[s].delete();
      end
      read_address.delete();
      read_value.delete();
      read_mask.delete();
      cause1_opcode.delete();
      stimulus.delete();
      sender_credits = 0;
    endfunction

    // MESSAGE ALLOCATION
    static function void message_open(logic [7:0] m);
      if (message_busy[m]) begin
        fail($sformatf("bench: message %0d opened while busy", m));
      end
      message_busy[m] = 1;
      message_complete[m] = 0;
      message_presented[m] = 0;
      message_packets[m] = 0;
      message_count[m] = 0;
      message_error[m] = 0;
      message_maybe[m] = 0;
      message_epoch[m] = 0;
      message_first_beat[m] = -1;
      message_first_write[m] = -1;
      message_last_write[m] = -1;
      message_writes[m] = 0;
      message_packet_seen[m] = '0;
      message_lines[m].delete();
    endfunction

    // TRANSLATION
    static function bit translate(logic [15:0] handle, logic [22:0] line, logic [3:0] high,
                                     output logic [41:0] physical);
      logic [40:0] d;
      logic [11:0] entry;
      d = descriptor[handle[9:0]];
      physical = '0;
      if (!d[40] || d[39:34] != handle[15:10] || line >= {1'b0, d[21:0]} || high != 0) begin
        return 0;
      end
      entry = d[33:22] + line[21:10];
      if (!page_known[entry]) begin
        fail($sformatf("bench: page-list entry %0d used before it was written", entry));
      end
      physical = {page_frame[entry], line[9:0]};
      return 1;
    endfunction

    static function void expect_bytes(logic [7:0] m, logic [41:0] physical, logic [63:0] mask,
                                         logic [511:0] data);
      line_t entry;
      if (lines.exists(physical)) begin
        entry = lines[physical];
      end else begin
        entry.data = '0;
        entry.owner = '0;
        entry.expected = '0;
        entry.written = '0;
      end
      if ((entry.expected & mask) != 0) begin
        fail($sformatf("bench: overlapping expectation on line %h mask %h", physical,
                       entry.expected & mask));
      end
      for (int i = 0; i < 64; i++) begin
        if (mask[i]) begin
          entry.data[8*i +: 8] = data[8*i +: 8];
          entry.owner[8*i +: 8] = m;
        end
      end
      entry.expected |= mask;
      lines[physical] = entry;
      if (message_lines[m].exists(physical)) begin
        message_lines[m][physical] |= mask;
      end else begin
        message_lines[m][physical] = mask;
      end
    endfunction

    // BEAT SENT
    static function void beat_sent(beat_t b);
      logic [7:0]    m;
      logic [1023:0] spread_data;
      logic [127:0]  spread_mask;
      logic [22:0]   line;
      logic [41:0]   physical;
      logic [63:0]   mask;
      logic [511:0]  data;
      bit            ok;
      int            slots;
      if (b.is_config) begin
        config_sent(b.data);
        return;
      end
      beats_sent++;
      m = b.message;
      if (!message_busy[m] || message_complete[m]) begin
        fail($sformatf("bench: beat for message %0d that is not open", m));
        return;
      end
      if (message_first_beat[m] < 0) begin
        message_first_beat[m] = cycle;
      end
      spread_data = {512'b0, b.data} << (8 * int'(b.offset[5:0]));
      spread_mask = {64'b0, b.byte_en} << int'(b.offset[5:0]);
      slots = (b.offset[5:0] != 0) ? 2 : 1;
      for (int s = 0; s < slots; s++) begin
        line = {1'b0, b.offset[27:6]} + 23'(s);
        mask = spread_mask[64*s +: 64];
        data = spread_data[512*s +: 512];
        ok = translate(b.region, line, b.offset[31:28], physical);
        if (ok && mask != 0) begin
          expect_bytes(m, physical, mask, data);
        end
        if (!ok) begin
          if (s == 0 || mask != 0) begin
            message_error[m] = 1;
          end else begin
            message_maybe[m] = 1;
          end
        end
      end
      if (b.is_end) begin
        if (message_packet_seen[m][b.packet]) begin
          fail($sformatf("bench: packet %0d of message %0d sent twice", b.packet, m));
        end
        message_packet_seen[m][b.packet] = 1;
        message_packets[m]++;
        if (b.is_last) begin
          message_count[m] = int'(b.packet) + 1;
        end
        if (message_count[m] != 0 && message_packets[m] == message_count[m]) begin
          message_complete[m] = 1;
          message_epoch[m] = bases.size() - 1;
        end
      end
    endfunction

    // CONFIGURATION SENT
    static function void config_sent(logic [511:0] data);
      logic [7:0]  opcode;
      logic [63:0] word1;
      logic [63:0] word2;
      configs_sent++;
      opcode = data[7:0];
      word1 = data[127:64];
      word2 = data[191:128];
      case (opcode)
        8'h01: begin
          descriptor[word1[9:0]] = word2[40:0];
          descriptor_known[word1[9:0]] = 1;
        end
        8'h02: begin
          page_frame[word1[11:0]] = word2[31:0];
          page_known[word1[11:0]] = 1;
        end
        8'h03: begin
          read_address.push_back(word1);
          read_value.push_back({23'b0, descriptor[word1[9:0]]});
          read_mask.push_back(descriptor_known[word1[9:0]] ? 64'hFFFF_FFFF_FFFF_FFFF
                                                           : 64'h0000_0100_0000_0000);
        end
        8'h04: begin
          if (!page_known[word1[11:0]]) begin
            fail("bench: read of a page-list entry that was never written");
          end
          read_address.push_back(word1);
          read_value.push_back({32'b0, page_frame[word1[11:0]]});
          read_mask.push_back(64'hFFFF_FFFF_FFFF_FFFF);
        end
        8'h05: bases.push_back(word2);
        8'h06: ;
        default: cause1_opcode.push_back(opcode);
      endcase
    endfunction

    // WRITE ADDRESS ACCEPTED
    static function void write_issued(int port, logic [7:0] id);
      int slice;
      slice = int'(id[7:6]);
      outstanding[id]++;
      slice_outstanding[slice]++;
      if (slice_outstanding[slice] > slice_peak[slice]) begin
        slice_peak[slice] = slice_outstanding[slice];
      end
      // Architecture: the slice freezes at 256 writes outstanding, so its 9-bit counters never wrap.
      if (slice_outstanding[slice] > 256) begin
        fail($sformatf("slice %0d has %0d writes outstanding, above 256", slice,
                       slice_outstanding[slice]));
      end
    endfunction

    // WRITE DATA PAIRED WITH ITS ADDRESS
    static function void write_done(int port, logic [47:0] address, logic [7:0] id,
                                       logic [63:0] strobe, logic [511:0] data);
      logic [7:0]  m;
      logic [41:0] physical;
      line_t       entry;
      logic [63:0] unexpected;
      logic [63:0] twice;
      int          reported;
      writes_seen++;
      m = message_of(id);
      physical = address[47:6];
      if (address[5:0] != 0) begin
        fail($sformatf("port %0d: awaddr %h not 64-byte aligned", port, address));
      end
      if (strobe == 0) begin
        fail($sformatf("port %0d: write to %h with wstrb zero", port, address));
        return;
      end
      if (message_first_write[m] < 0) begin
        message_first_write[m] = cycle;
      end
      message_last_write[m] = cycle;
      message_writes[m]++;
      if (!lines.exists(physical)) begin
        fail($sformatf("port %0d: write awid %h to %h strobe %h, no byte of that line is expected",
                       port, id, address, strobe));
        return;
      end
      entry = lines[physical];
      unexpected = strobe & ~entry.expected;
      twice = strobe & entry.written;
      if (unexpected != 0) begin
        fail($sformatf("port %0d: write awid %h to %h writes unexpected bytes %h", port, id,
                       address, unexpected));
      end
      if (twice != 0) begin
        fail($sformatf("port %0d: write awid %h to %h writes bytes %h a second time", port, id,
                       address, twice));
      end
      reported = 0;
      for (int i = 0; i < 64; i++) begin
        if (strobe[i] && entry.expected[i] && reported < 3) begin
          if (entry.owner[8*i +: 8] != m) begin
            fail($sformatf("port %0d: write awid %h (message %0d) to %h carries byte %0d of message %0d",
                           port, id, m, address, i, entry.owner[8*i +: 8]));
            reported++;
          end else if (entry.data[8*i +: 8] != data[8*i +: 8]) begin
            fail($sformatf("port %0d: write awid %h to %h byte %0d is %h, expected %h", port, id,
                           address, i, data[8*i +: 8], entry.data[8*i +: 8]));
            reported++;
          end
        end
      end
      entry.written |= strobe & entry.expected;
      lines[physical] = entry;
    endfunction

    // WRITE RESPONSE TAKEN
    static function void response_taken(int port, logic [7:0] id, logic [1:0] resp,
                                           bit injected);
      logic [7:0] m;
      int slice;
      m = message_of(id);
      slice = int'(id[7:6]);
      if (injected) begin
        cause2_message[slice].push_back(m);
        // A base change already sent may not have been executed yet.
        cause2_epoch[slice].push_back(settled_epoch);
        cause2_optional[slice].push_back(0);
        return;
      end
      responses_seen++;
      if (outstanding[id] == 0) begin
        fail($sformatf("bench: port %0d response for awid %h with nothing outstanding", port, id));
        return;
      end
      outstanding[id]--;
      slice_outstanding[slice]--;
      last_response[id] = cycle;
      if (resp != 2'b00) begin
        message_error[m] = 1;
      end
    endfunction

    static function bit base_matches(logic [63:0] address, logic [7:0] m, int first_epoch);
      for (int e = first_epoch; e < bases.size(); e++) begin
        if (address == bases[e] + 64'(m) * 8) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // SEMAPHORE PRESENTED
    static function void semaphore_presented(logic [63:0] address, logic [63:0] increment,
                                                logic [1:0] status);
      int found;
      semaphores_seen++;
      found = -1;
      case (status)
        2'd0, 2'd1: begin
          for (int m = 0; m < 256 && found < 0; m++) begin
            if (message_busy[m] && message_complete[m] && !message_presented[m]
                && base_matches(address, 8'(m), message_epoch[m])) begin
              found = m;
            end
          end
          if (found < 0) begin
            fail($sformatf("unexpected semaphore address %h increment %0d status %0d", address,
                           increment, status));
            return;
          end
          message_check(8'(found), increment, status);
        end
        2'd2: begin
          for (int i = 0; i < read_address.size() && found < 0; i++) begin
            if (read_address[i] == address) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("unexpected read answer address %h value %h", address, increment));
            return;
          end
          if ((read_value[found] ^ increment) & read_mask[found]) begin
            fail($sformatf("read answer for %h is %h, expected %h", address, increment,
                           read_value[found]));
          end
          read_address.delete(found);
          read_value.delete(found);
          read_mask.delete(found);
        end
        default: begin
          error_events++;
          if (increment == 1) begin
            for (int i = 0; i < cause1_opcode.size() && found < 0; i++) begin
              if (64'(cause1_opcode[i]) == address) begin
                found = i;
              end
            end
            if (found < 0) begin
              fail($sformatf("unexpected error event cause 1 address %h", address));
              return;
            end
            cause1_opcode.delete(found);
          end else if (increment == 2) begin
            cause2_arrived(address);
          end else begin
            fail($sformatf("error event with unknown cause %0d address %h", increment, address));
          end
        end
      endcase
    endfunction

    // Events of cause 2 from one slice that come while an earlier one waits may be merged into
    // it, so an event takes its own entry and leaves every later entry of its slice optional.
    static function void cause2_arrived(logic [63:0] address);
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < cause2_message[s].size(); i++) begin
          if (base_matches(address, cause2_message[s][i], cause2_epoch[s][i])) begin
            cause2_message[s].delete(i);
            cause2_epoch[s].delete(i);
            cause2_optional[s].delete(i);
            for (int j = i; j < cause2_optional[s].size(); j++) begin
              cause2_optional[s][j] = 1;
            end
            return;
          end
        end
      end
      fail($sformatf("unexpected error event cause 2 address %h", address));
    endfunction

    static function void message_check(logic [7:0] m, logic [63:0] increment, logic [1:0] status);
      logic [41:0] key;
      logic [63:0] missing;
      int          reported;
      bit          expected_error;
      message_presented[m] = 1;
      semaphore_order.push_back(m);
      semaphore_cycle[m] = cycle;
      expected_error = message_error[m];
      if (status == 2'd1 && !expected_error && !message_maybe[m]) begin
        fail($sformatf("message %0d completed with status 1, expected 0", m));
      end
      if (status == 2'd0 && expected_error) begin
        fail($sformatf("message %0d completed with status 0, expected 1", m));
      end
      if (increment != 64'(message_count[m])) begin
        fail($sformatf("message %0d semaphore increment %0d, expected %0d", m, increment,
                       message_count[m]));
      end
      if (outstanding[awid_of(m)] != 0 || last_response[awid_of(m)] >= cycle) begin
        fail($sformatf("message %0d semaphore before its write responses (%0d outstanding)", m,
                       outstanding[awid_of(m)]));
      end
      reported = 0;
      if (message_lines[m].first(key)) begin
        do begin
          missing = message_lines[m][key] & ~lines[key].written;
          if (missing != 0 && reported < 3) begin
            fail($sformatf("message %0d semaphore before line %h bytes %h were written", m,
                           {key, 6'b0}, missing));
            reported++;
          end
        end while (message_lines[m].next(key));
      end
    endfunction

    // SEMAPHORE TAKEN
    static function void semaphore_taken(logic [63:0] address, logic [1:0] status);
      logic [41:0] key;
      logic [63:0] mask;
      if (status > 1) begin
        return;
      end
      for (int m = 0; m < 256; m++) begin
        if (message_busy[m] && message_presented[m] && base_matches(address, 8'(m), message_epoch[m])) begin
          if (message_lines[m].first(key)) begin
            do begin
              mask = message_lines[m][key];
              lines[key].expected &= ~mask;
              lines[key].written &= ~mask;
              if (lines[key].expected == 0) begin
                lines.delete(key);
              end
            end while (message_lines[m].next(key));
          end
          message_lines[m].delete();
          message_busy[m] = 0;
          message_complete[m] = 0;
          messages_done++;
          if (status == 1) begin
            messages_with_error++;
          end
          return;
        end
      end
    endfunction

    // PENDING WORK
    static function int pending_semaphores();
      int count;
      count = read_address.size() + cause1_opcode.size();
      for (int s = 0; s < 4; s++) begin
        foreach (cause2_optional[s][i]) begin
          if (!cause2_optional[s][i]) begin
            count++;
          end
        end
      end
      for (int m = 0; m < 256; m++) begin
        if (message_busy[m]) begin
          count++;
        end
      end
      return count;
    endfunction

    static function void report_pending();
      for (int m = 0; m < 256; m++) begin
        if (message_busy[m]) begin
          $display("  message %0d open: %0d of %0d packets sent, complete %0d, writes outstanding %0d",
                   m, message_packets[m], message_count[m], message_complete[m],
                   outstanding[awid_of(m)]);
        end
      end
      for (int i = 0; i < read_address.size(); i++) begin
        $display("  read answer for %h still expected", read_address[i]);
      end
      for (int i = 0; i < cause1_opcode.size(); i++) begin
        $display("  error event cause 1 opcode %h still expected", cause1_opcode[i]);
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < cause2_message[s].size(); i++) begin
          $display("  error event cause 2 message %0d still expected", cause2_message[s][i]);
        end
        $display("  slice %0d: %0d writes outstanding", s, slice_outstanding[s]);
      end
      $display("  sender: %0d items queued, %0d credits", stimulus.size(), sender_credits);
    endfunction

  endclass

  // SHORT NAMES

  function automatic void reference_reset();
    reference_model::reference_reset();
  endfunction

  function automatic void message_open(logic [7:0] m);
    reference_model::message_open(m);
  endfunction

  function automatic bit translate(logic [15:0] handle, logic [22:0] line, logic [3:0] high,
                                   output logic [41:0] physical);
    return reference_model::translate(handle, line, high, physical);
  endfunction

  function automatic void expect_bytes(logic [7:0] m, logic [41:0] physical, logic [63:0] mask,
                                       logic [511:0] data);
    reference_model::expect_bytes(m, physical, mask, data);
  endfunction

  function automatic void beat_sent(beat_t b);
    reference_model::beat_sent(b);
  endfunction

  function automatic void config_sent(logic [511:0] data);
    reference_model::config_sent(data);
  endfunction

  function automatic void write_issued(int port, logic [7:0] id);
    reference_model::write_issued(port, id);
  endfunction

  function automatic void write_done(int port, logic [47:0] address, logic [7:0] id,
                                     logic [63:0] strobe, logic [511:0] data);
    reference_model::write_done(port, address, id, strobe, data);
  endfunction

  function automatic void response_taken(int port, logic [7:0] id, logic [1:0] resp,
                                         bit injected);
    reference_model::response_taken(port, id, resp, injected);
  endfunction

  function automatic bit base_matches(logic [63:0] address, logic [7:0] m, int first_epoch);
    return reference_model::base_matches(address, m, first_epoch);
  endfunction

  function automatic void semaphore_presented(logic [63:0] address, logic [63:0] increment,
                                              logic [1:0] status);
    reference_model::semaphore_presented(address, increment, status);
  endfunction

  function automatic void cause2_arrived(logic [63:0] address);
    reference_model::cause2_arrived(address);
  endfunction

  function automatic void message_check(logic [7:0] m, logic [63:0] increment, logic [1:0] status);
    reference_model::message_check(m, increment, status);
  endfunction

  function automatic void semaphore_taken(logic [63:0] address, logic [1:0] status);
    reference_model::semaphore_taken(address, status);
  endfunction

  function automatic int pending_semaphores();
    return reference_model::pending_semaphores();
  endfunction

  function automatic int total_outstanding();
    return slice_outstanding[0] + slice_outstanding[1] + slice_outstanding[2]
           + slice_outstanding[3];
  endfunction

  function automatic void report_pending();
    reference_model::report_pending();
  endfunction

endpackage
