// Four-entry write response queue of one slice, two pushes and one response a cycle.
module rpe_top_response_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push0,
  input  logic       push1,
  input  logic [6:0] entry0,             // {error, message entry}
  input  logic [6:0] entry1,
  output logic       resp_valid,
  output logic [5:0] resp_entry,
  output logic       resp_error,
  output logic [2:0] next_count
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;

  assign pop        = count != 3'd0;
  assign next_count = count + 3'(push0) + 3'(push1) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push0) + 2'(push1);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= next_count;
    end
  end

  // ENTRIES
  // Port 0's response takes the first free entry and port 1's the one after it.
  logic [6:0] entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic       entry_clk;
    logic       take0;
    logic       take1;
    logic [6:0] stored;

    assign take0 = push0 && write_pointer == 2'(i);
    assign take1 = push1 && write_pointer + 2'(push0) == 2'(i);

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (take0 || take1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= take0 ? entry0 : entry1;
    end

    assign entry[i] = stored;
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    {resp_error, resp_entry} <= entry[read_pointer];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow: assert (count + 3'(push0) + 3'(push1) <= 3'd4 + 3'(pop));
    end
  end

endmodule
