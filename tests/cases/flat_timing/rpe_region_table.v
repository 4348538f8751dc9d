module rpe_region_table(clk, lookup_valid, answer_valid);
  input clk;
  input lookup_valid;
  output answer_valid;
  wire lookup_late;
  BUFx2_ASAP7_75t_R lookup_0 (.A(lookup_valid), .Y(lookup_late));
  DFFHQNx1_ASAP7_75t_L answer_reg (.CLK(clk), .D(lookup_late), .QN(answer_valid));
endmodule
