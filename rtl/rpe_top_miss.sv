// Round-robin arbiter of slice misses into the region table's lookup port.
module rpe_top_miss (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SLICE REQUESTS
  input  logic [3:0]       miss_valid,
  input  logic [3:0][15:0] miss_region,
  input  logic [3:0][11:0] miss_page,

  // REGION TABLE
  output logic             lookup_valid,
  output logic [3:0]       lookup_mask,
  output logic [15:0]      lookup_region,
  output logic [11:0]      lookup_page,
  input  logic             answer_valid,
  input  logic [3:0]       answer_mask,

  output logic             busy              // a miss is pending or in the table
);

  // PENDING REQUESTS
  // A request is granted in the cycle it arrives when it wins, so the pending register holds
  // only the losers. Region and page are captured on every request all the same.
  logic [3:0]       pending;
  logic [3:0][15:0] pending_region;
  logic [3:0][11:0] pending_page;
  logic [3:0]       request;
  logic [3:0]       winner;

  assign request = pending | miss_valid;

  for (genvar s = 0; s < 4; s++) begin : g_pending
    logic        request_clk;
    logic [15:0] stored_region;
    logic [11:0] stored_page;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      stored_region <= miss_region[s];
      stored_page   <= miss_page[s];
    end

    assign pending_region[s] = stored_region;
    assign pending_page[s]   = stored_page;
  end

  // ROUND ROBIN
  logic [1:0] last_grant;

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    winner = 4'd0;
    found  = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_grant + 2'(i);
      if (request[candidate] && !found) begin
        winner[candidate] = 1'b1;
        found             = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 4'd0;
      last_grant   <= 2'd3;
      lookup_valid <= 1'b0;
      lookup_mask  <= 4'd0;
    end else begin
      pending      <= request & ~winner;
      lookup_valid <= request != 4'd0;
      lookup_mask  <= winner;
      for (int s = 0; s < 4; s++) begin
        if (winner[s]) begin
          last_grant <= 2'(s);
        end
      end
    end
  end

  // LOOKUP OPERANDS
  logic [15:0] winner_region;
  logic [11:0] winner_page;
  logic        lookup_clk;

  always_comb begin
    winner_region = 16'd0;
    winner_page   = 12'd0;
    for (int s = 0; s < 4; s++) begin
      if (winner[s]) begin
        winner_region = winner_region | (pending[s] ? pending_region[s] : miss_region[s]);
        winner_page   = winner_page | (pending[s] ? pending_page[s] : miss_page[s]);
      end
    end
  end

  rpe_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (request != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_region <= winner_region;
    lookup_page   <= winner_page;
  end

  // OUTSTANDING
  // Set at the request and cleared when the answer leaves the table, which is two cycles before
  // the slice writes the fill. The slice reports busy until then.
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= (outstanding & ~({4{answer_valid}} & answer_mask)) | miss_valid;
    end
  end

  assign busy = outstanding != 4'd0 || pending != 4'd0;

  // LATENCY WATCH
  // Assertion only: a request that arrives alone must be answered within 8 cycles.
  logic [3:0]      watch;
  logic [3:0][3:0] watch_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (miss_valid[s] && request == (4'd1 << s)) begin
          watch[s]     <= 1'b1;
          watch_age[s] <= 4'd1;
        end else if (answer_valid && answer_mask[s]) begin
          watch[s] <= 1'b0;
        end else if (watch[s]) begin
          watch_age[s] <= watch_age[s] + 4'd1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_request: assert ((miss_valid & (outstanding | pending)) == 4'd0);
      a_one_hot_grant: assert (lookup_valid == (lookup_mask != 4'd0) && (lookup_mask & (lookup_mask - 4'd1)) == 4'd0);
      a_answer_expected: assert (!answer_valid || (answer_mask & ~outstanding) == 4'd0);
      for (int s = 0; s < 4; s++) begin
        assert (!watch[s] || watch_age[s] <= 4'd8);
      end
    end
  end

endmodule
