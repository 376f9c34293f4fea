module selftest_gate (input clk, input enable, input scan_enable, input d, output q);
  wire gated;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated), .D(d), .QN(q));
endmodule
