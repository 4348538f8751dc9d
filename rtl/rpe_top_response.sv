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
  logic [1:0]      accepted;
  logic            ready_q;
  logic [1:0]      taken;
  logic [1:0][7:0] taken_id;
  logic [1:0]      taken_error;

  assign accepted = bvalid & bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken   <= 2'd0;
    end else begin
      ready_q <= ready;
      taken   <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      taken_id[p]    <= bid[p];
      taken_error[p] <= bresp[p] != 2'd0;
    end
  end

  // SLICE QUEUES
  logic [3:0][2:0] next_count;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    rpe_top_response_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push0      (taken[0] && taken_id[0][7:6] == 2'(s)),
      .push1      (taken[1] && taken_id[1][7:6] == 2'(s)),
      .entry0     ({taken_error[0], taken_id[0][5:0]}),
      .entry1     ({taken_error[1], taken_id[1][5:0]}),
      .resp_valid (resp_valid[s]),
      .resp_entry (resp_entry[s]),
      .resp_error (resp_error[s]),
      .next_count (next_count[s])
    );
  end

  // READY
  // Responses accepted in a cycle reach the queue two edges later, and a queue that holds any
  // response passes one to its slice in every cycle. A queue that holds at most four, counting
  // those still in the pin flops, can then take two more accepted in the next cycle.
  logic [1:0] accepted_slice0;
  logic [1:0] accepted_slice1;
  logic       room;

  assign accepted_slice0 = bid[0][7:6];
  assign accepted_slice1 = bid[1][7:6];

  always_comb begin
    logic [2:0] reserved;
    room = 1'b1;
    for (int s = 0; s < 4; s++) begin
      reserved = next_count[s] + 3'(accepted[0] && accepted_slice0 == 2'(s)) + 3'(accepted[1] && accepted_slice1 == 2'(s));
      if (reserved > 3'd4) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready <= 2'd0;
    end else begin
      bready <= {2{ready_q && room}};
    end
  end

endmodule
