// Two-entry output buffer whose head entry drives the pins straight from flops.
module rpe_top_output_buffer #(
  parameter int Width = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [Width-1:0] push_entry,
  output logic             valid,
  input  logic             ready,
  output logic [Width-1:0] head,
  output logic [1:0]       count
);

  logic             tail_valid;
  logic [Width-1:0] tail;
  logic             pop;
  logic             head_load;
  logic             tail_load;

  // The ready input reaches only the valid flops and the clock-gate enables. The head's data
  // mux is selected by the tail valid flop alone.
  assign pop       = valid && ready;
  assign head_load = (push && (!valid || (pop && !tail_valid))) || (pop && tail_valid);
  assign tail_load = push && valid && !(pop && !tail_valid);
  assign count     = 2'(valid) + 2'(tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      valid      <= push || tail_valid || (valid && !pop);
      tail_valid <= (tail_valid && !pop) || tail_load;
    end
  end

  // HEAD AND TAIL ENTRIES
  logic head_clk;
  logic tail_clk;

  rpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rpe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : push_entry;
  end

  always_ff @(posedge tail_clk) begin
    tail <= push_entry;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow: assert (!(push && tail_valid && !pop));
    end
  end

endmodule
