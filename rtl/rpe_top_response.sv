// Write response routing from both AXI ports to the slice that the ID names.
module rpe_top_response (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ready,             // region table initialized

  // AXI4 B CHANNELS
  input  logic [1:0]      bvalid,
  output logic [1:0]      bready,
  input  logic [1:0][7:0] bid,
  input  logic [1:0][1:0] bresp,

  // SLICES
  output logic [3:0]      resp_valid,
  output logic [3:0][5:0] resp_entry,
  output logic [3:0]      resp_error
);

  // PIN FLOPS
  // Every B channel input goes straight to a flop. The valid flops have no reset, because the
  // registered bready of the same cycle qualifies them and is reset.
  logic            ready_q;
  logic            offered;              // bready in the cycle of the pin flops
  logic [1:0]      pin_valid;
  logic [1:0][7:0] pin_id;
  logic [1:0][1:0] pin_resp;
  logic [1:0]      taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered <= 1'b0;
    end else begin
      ready_q <= ready;
      offered <= bready[0];
    end
  end

  always_ff @(posedge clk) begin
    pin_valid <= bvalid;
    pin_id    <= bid;
    pin_resp  <= bresp;
  end

  assign taken = pin_valid & {2{offered}};

  // SLICE QUEUES
  logic [3:0][2:0] next_count;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    rpe_top_response_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push0      (taken[0] && pin_id[0][7:6] == 2'(s)),
      .push1      (taken[1] && pin_id[1][7:6] == 2'(s)),
      .entry0     ({pin_resp[0] != 2'd0, pin_id[0][5:0]}),
      .entry1     ({pin_resp[1] != 2'd0, pin_id[1][5:0]}),
      .resp_valid (resp_valid[s]),
      .resp_entry (resp_entry[s]),
      .resp_error (resp_error[s]),
      .next_count (next_count[s])
    );
  end

  // READY
  // bready comes from registered state only. A response accepted in cycle t is pushed at the
  // end of t+1, and a queue that holds any response passes one to its slice in every cycle.
  // While bready is high, two responses for one slice may be accepted in this cycle and two in
  // the next, so bready stays high only while every queue will hold at most two after this
  // cycle. While it is low nothing is accepted, and even a full queue has room for the next two.
  logic room;

  always_comb begin
    room = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (next_count[s] > 3'd2) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready <= 2'd0;
    end else begin
      bready <= {2{ready_q && (room || !bready[0])}};
    end
  end

endmodule
