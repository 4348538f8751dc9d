// Grant register of the write crossbar: up to two slices a cycle, one to each port.
module rpe_top_write_grant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][2:0] wo_count,          // slice flops
  input  logic [1:0][1:0] port_lines,        // lines held in each port buffer
  input  logic [1:0]      port_open,         // room for a load granted now, from the ready inputs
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

  // PORT LOAD
  // The load includes the line being loaded, and ranks the ports when both are open.
  logic [1:0][1:0] port_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_load[p] = port_lines[p] + 2'(port_select[p] != 4'd0);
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
  // The open ports come from the ready inputs late in the cycle, so the grant is worked out from
  // flops for each pair of open ports and then selected.
  for (genvar open = 0; open < 4; open++) begin : g_open
    logic            first_port;
    logic            first_granted;
    logic            second_granted;
    logic [3:0]      grant;
    logic [1:0][3:0] select;
    logic [1:0]      last;

    assign first_port     = (open == 3) ? (port_load[1] < port_load[0]) : (open == 2);
    assign first_granted  = first_found && (open != 0);
    assign second_granted = second_found && (open == 3);

    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign grant[s]     = (first_granted && first_slice == 2'(s)) || (second_granted && second_slice == 2'(s));
      assign select[0][s] = (first_granted && !first_port && first_slice == 2'(s)) || (second_granted && first_port && second_slice == 2'(s));
      assign select[1][s] = (first_granted && first_port && first_slice == 2'(s)) || (second_granted && !first_port && second_slice == 2'(s));
    end

    assign last = second_granted ? second_slice : (first_granted ? first_slice : last_grant);
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wo_grant    <= 4'd0;
      port_select <= '0;
      last_grant  <= 2'd3;
    end else begin
      wo_grant    <= port_open[1] ? (port_open[0] ? g_open[3].grant : g_open[2].grant)
                                  : (port_open[0] ? g_open[1].grant : g_open[0].grant);
      port_select <= port_open[1] ? (port_open[0] ? g_open[3].select : g_open[2].select)
                                  : (port_open[0] ? g_open[1].select : g_open[0].select);
      last_grant  <= port_open[1] ? (port_open[0] ? g_open[3].last : g_open[2].last)
                                  : (port_open[0] ? g_open[1].last : g_open[0].last);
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
