module rpe_slice(clk, wo_grant, wo_count, miss_valid, fill_valid);
  input clk;
  input wo_grant;
  output [2:0] wo_count;
  output miss_valid;
  input fill_valid;
  wire pop;
  wire pop_late;
  wire mem_read;
  DFFHQNx1_ASAP7_75t_L \wo_count[0]_reg  (.CLK(clk), .D(pop_late), .QN(wo_count[0]));
  DFFHQNx1_ASAP7_75t_L \wo_count[1]_reg  (.CLK(clk), .D(wo_count[0]), .QN(wo_count[1]));
  DFFHQNx1_ASAP7_75t_L \wo_count[2]_reg  (.CLK(clk), .D(wo_count[1]), .QN(wo_count[2]));
  INVx1_ASAP7_75t_R pop_0 (.A(wo_grant), .Y(pop));
  BUFx2_ASAP7_75t_R pop_1 (.A(pop), .Y(pop_late));
  DFFHQNx1_ASAP7_75t_L miss_reg (.CLK(clk), .D(fill_valid), .QN(miss_valid));
  AND2x2_ASAP7_75t_R read_0 (.A(fill_valid), .B(wo_grant), .Y(mem_read));
  fakeram7_64x256 tcache (.clk(clk), .ce_in(mem_read), .we_in(pop));
endmodule
