module rpe_tb_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         link_reset,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [7:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp
);

  import rpe_bench_pkg::*;

  localparam int STREAM = PORT == 0 ? STREAM_PORT0 : STREAM_PORT1;

  // KNOBS
  int     aw_ready_percent = 100;
  int     w_ready_percent = 100;
  longint aw_low_until = 0;
  longint w_low_until = 0;
  int     response_delay_min = 2;
  int     response_delay_max = 20;
  bit     response_hold = 0;
  bit     error_frames [logic [31:0]];

  // STATE
  logic [47:0]  address_queue[$];
  logic [7:0]   id_queue[$];
  logic [511:0] data_queue[$];
  logic [63:0]  strobe_queue[$];
  logic [7:0]   response_id[$];
  logic [1:0]   response_code[$];
  longint       response_due[$];
  logic [7:0]   inject_id[$];
  logic [1:0]   inject_code[$];
  bit           presenting_injected = 0;
  int           writes_accepted = 0;

  function automatic int responses_waiting();
    return response_id.size() + inject_id.size() + (bvalid ? 1 : 0);
  endfunction

  function automatic void inject(logic [7:0] id, logic [1:0] code);
    inject_id.push_back(id);
    inject_code.push_back(code);
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  always @(posedge clk) begin
    logic b_busy;
    int   pick;
    int   due_count;
    if (link_reset) begin
      address_queue.delete();
      id_queue.delete();
      data_queue.delete();
      strobe_queue.delete();
      response_id.delete();
      response_code.delete();
      response_due.delete();
      inject_id.delete();
      inject_code.delete();
      presenting_injected <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin

      // ADDRESS CHANNEL
      if (awvalid && awready) begin
        if (awlen != 8'd0 || awsize != 3'd6 || awburst != 2'd1) begin
          fail($sformatf("port %0d: write to %h with awlen %0d awsize %0d awburst %0d", PORT,
                         awaddr, awlen, awsize, awburst));
        end
        address_queue.push_back(awaddr);
        id_queue.push_back(awid);
        write_issued(PORT, awid);
        writes_accepted++;
      end

      // DATA CHANNEL
      if (wvalid && wready) begin
        if (!wlast) begin
          fail($sformatf("port %0d: write data without wlast", PORT));
        end
        data_queue.push_back(wdata);
        strobe_queue.push_back(wstrb);
      end

      // PAIR AND SCHEDULE THE RESPONSE
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        logic [47:0] address;
        logic [7:0]  id;
        address = address_queue.pop_front();
        id = id_queue.pop_front();
        write_done(PORT, address, id, strobe_queue.pop_front(), data_queue.pop_front());
        response_id.push_back(id);
        response_code.push_back(error_frames.exists(address[47:16])
                                ? 2'(random_range(STREAM, 1, 3)) : 2'b00);
        response_due.push_back(cycle + longint'(random_range(STREAM, response_delay_min,
                                                             response_delay_max)));
      end

      // RESPONSE CHANNEL
      b_busy = bvalid;
      if (bvalid && bready) begin
        response_taken(PORT, bid, bresp, presenting_injected);
        b_busy = 0;
      end
      if (!b_busy) begin
        bvalid <= 0;
        presenting_injected <= 0;
        if (inject_id.size() > 0) begin
          bvalid <= 1;
          bid <= inject_id.pop_front();
          bresp <= inject_code.pop_front();
          presenting_injected <= 1;
        end else if (!response_hold && response_id.size() > 0) begin
          // Responses of one id are alike, so any due one may go first.
          due_count = 0;
          pick = -1;
          for (int i = 0; i < response_id.size(); i++) begin
            if (response_due[i] <= cycle) begin
              due_count++;
            end
          end
          if (due_count > 0) begin
            int choice;
            choice = random_range(STREAM, 0, due_count - 1);
            for (int i = 0; i < response_id.size() && pick < 0; i++) begin
              if (response_due[i] <= cycle) begin
                if (choice == 0) begin
                  pick = i;
                end
                choice--;
              end
            end
          end
          if (pick >= 0) begin
            bvalid <= 1;
            bid <= response_id[pick];
            bresp <= response_code[pick];
            response_id.delete(pick);
            response_code.delete(pick);
            response_due.delete(pick);
          end
        end
      end

      // READY
      awready <= cycle >= aw_low_until && random_percent(STREAM, aw_ready_percent);
      wready <= cycle >= w_low_until && random_percent(STREAM, w_ready_percent);
    end
  end

endmodule
