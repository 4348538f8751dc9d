module lockup_bad (input clk, input d, input scan_in, input scan_en, output q, output scan_out);
  wire latch_q, buffered, flop_qn;
  DLLx1_ASAP7_75t_L u_lockup_bad (.CLK(clk), .D(scan_in), .Q(latch_q));
  BUFx2_ASAP7_75t_L u_buffer (.A(latch_q), .Y(buffered));
  SDFHx1_ASAP7_75t_L u_scan_flop (.CLK(clk), .D(d), .SI(buffered), .SE(scan_en), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_L u_data_flop (.CLK(clk), .D(buffered), .QN(flop_qn));
  assign q = flop_qn;
endmodule
