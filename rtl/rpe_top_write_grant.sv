// Grant register of the write crossbar: up to two slices a cycle, one to each port.
module rpe_top_write_grant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][2:0] wo_count,          // slice flops
  input  logic [1:0][1:0] port_lines,        // lines held in each port buffer
  output logic [3:0]      wo_grant,
  output logic [1:0][3:0] port_select        // one-hot slice for each port
);

  // AVAILABLE LINES
  // The slice pops at the end of a granted cycle, but its count shows the pop only a cycle
  // later, so the grant in flight is subtracted.
  logic [3:0] available;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      available[s] = wo_count[s] > {2'd0, wo_grant[s]};
    end
  end

  // PORT ROOM
  // A port is granted only while its buffer, counting the line being loaded, holds at most one
  // line, so the next load always finds an entry whatever the ready inputs do.
  logic [1:0][1:0] port_load;
  logic [1:0]      port_open;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_load[p] = port_lines[p] + 2'(port_select[p] != 4'd0);
      port_open[p] = port_load[p] <= 2'd1;
    end
  end

  // TWO PICKS IN ROUND-ROBIN ORDER
  logic [1:0] last_grant;
  logic [1:0] first_slice;
  logic [1:0] second_slice;
  logic       first_found;
  logic       second_found;

  always_comb begin
    logic [1:0] candidate;
    first_slice  = 2'd0;
    second_slice = 2'd0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_grant + 2'(i);
      if (available[candidate]) begin
        if (!first_found) begin
          first_slice = candidate;
          first_found = 1'b1;
        end else if (!second_found) begin
          second_slice = candidate;
          second_found = 1'b1;
        end
      end
    end
  end

  // PORT ASSIGNMENT
  // The first pick goes to the emptier open port (port 0 on a tie) and the second to the other.
  logic       first_port;
  logic       first_granted;
  logic       second_granted;

  always_comb begin
    if (port_open == 2'b11) begin
      first_port = port_load[1] < port_load[0];
    end else begin
      first_port = port_open[1];
    end
    first_granted  = first_found && port_open != 2'b00;
    second_granted = second_found && port_open == 2'b11;
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_grant    <= 4'd0;
      port_select <= '0;
      last_grant  <= 2'd3;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wo_grant[s]       <= (first_granted && first_slice == 2'(s)) || (second_granted && second_slice == 2'(s));
        port_select[0][s] <= (first_granted && !first_port && first_slice == 2'(s)) || (second_granted && first_port && second_slice == 2'(s));
        port_select[1][s] <= (first_granted && first_port && first_slice == 2'(s)) || (second_granted && !first_port && second_slice == 2'(s));
      end
      if (second_granted) begin
        last_grant <= second_slice;
      end else if (first_granted) begin
        last_grant <= first_slice;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_hot_port0: assert ((port_select[0] & (port_select[0] - 4'd1)) == 4'd0);
      a_one_hot_port1: assert ((port_select[1] & (port_select[1] - 4'd1)) == 4'd0);
      a_one_port_each: assert ((port_select[0] & port_select[1]) == 4'd0);
      a_grant_matches: assert (wo_grant == (port_select[0] | port_select[1]));
      for (int s = 0; s < 4; s++) begin
        assert (!wo_grant[s] || wo_count[s] != 3'd0);
      end
    end
  end

endmodule
