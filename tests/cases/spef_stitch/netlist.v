module stitch_port (a, clk, o);
  input a;
  input clk;
  output o;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_R u_out (.A(n2), .Y(o));
endmodule

module stitch_top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire w_in;
  wire w_out0;
  wire w_out1;

  BUFx2_ASAP7_75t_R u_drv (.A(d), .Y(w_in));
  stitch_port u_port0 (.a(w_in), .clk(clk), .o(w_out0));
  stitch_port u_port1 (.a(w_in), .clk(clk), .o(w_out1));
  BUFx2_ASAP7_75t_R u_load0 (.A(w_out0), .Y(q0));
  BUFx2_ASAP7_75t_R u_load1 (.A(w_out1), .Y(q1));
endmodule
