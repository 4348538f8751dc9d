module rpe_tb_sender (
  input  logic         clk,
  input  logic         link_reset,
  input  logic         rx_credit,
  output logic         rx_valid,
  output logic         rx_config,
  output logic         rx_end,
  output logic         rx_last,
  output logic [511:0] rx_data,
  output logic [63:0]  rx_byte_en,
  output logic [7:0]   rx_message,
  output logic [15:0]  rx_region,
  output logic [31:0]  rx_offset,
  output logic [7:0]   rx_packet
);

  import rpe_bench_pkg::*;

  // KNOBS
  int     gap_percent = 0;
  bit     measuring = 0;
  bit     force_pending = 0;     // send force_beat next cycle whatever the credit count
  beat_t  force_beat;

  int     pause = 0;
  longint last_beat_cycle = -1;

  task automatic drive(beat_t b);
    rx_valid <= 1;
    rx_config <= b.is_config;
    rx_end <= b.is_end;
    rx_last <= b.is_last;
    rx_data <= b.data;
    rx_byte_en <= b.byte_en;
    rx_message <= b.message;
    rx_region <= b.region;
    rx_offset <= b.offset;
    rx_packet <= b.packet;
  endtask

  initial begin
    rx_valid = 0;
    rx_config = 0;
    rx_end = 0;
    rx_last = 0;
    rx_data = '0;
    rx_byte_en = '0;
    rx_message = '0;
    rx_region = '0;
    rx_offset = '0;
    rx_packet = '0;
  end

  always @(posedge clk) begin
    item_t item;
    bit    sent;
    rx_valid <= 0;
    sent = 0;

    // Idle fields carry noise, which the block must ignore.
    if (random_percent(STREAM_SENDER, 25)) begin
      rx_config <= random_percent(STREAM_SENDER, 50);
      rx_end <= random_percent(STREAM_SENDER, 50);
      rx_message <= 8'(random32(STREAM_SENDER));
      rx_offset <= random32(STREAM_SENDER);
    end

    if (force_pending) begin
      drive(force_beat);
      force_pending <= 0;
      sent = 1;
    end

    if (link_reset) begin
      sender_credits = 0;
      pause = 0;
    end else begin
      if (rx_credit) begin
        sender_credits++;
        if (sender_credits > 8) begin
          fail($sformatf("sender holds %0d credits, more than the 8-entry FIFO", sender_credits));
        end
      end
      while (!sent && pause == 0 && stimulus.size() > 0 && stimulus[0].kind != ITEM_BEAT) begin
        item = stimulus.pop_front();
        case (item.kind)
          ITEM_PAUSE: pause = item.cycles;
          ITEM_MEASURE_ON: measuring = 1;
          default: measuring = 0;
        endcase
      end
      if (pause > 0) begin
        pause--;
      end else if (!sent && stimulus.size() > 0 && sender_credits > 0
                   && !random_percent(STREAM_SENDER, gap_percent)) begin
        item = stimulus.pop_front();
        drive(item.beat);
        sender_credits--;
        last_beat_cycle = cycle;
        beat_sent(item.beat);
        if (measuring && item.beat.is_end && !item.beat.is_config) begin
          end_cycles.push_back(cycle);
        end
      end
    end
  end

endmodule
