// sequential cells for zero-delay simulation of the placed netlists. every
// state element changes 50 ps after its clock edge, so that a register that
// sits more buffers down the clock tree than its neighbour still samples the
// old value, as it does in silicon.
`timescale 1ns/1ps

module asap7_scan_flop (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.05 ~(SE ? SI : D);
endmodule

module asap7_flop (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.05 ~D;
endmodule

// lockup latch, open while the clock is low
module asap7_low_latch (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q <= #0.05 D;
endmodule

// clock gate: enable latched while the clock is low
module asap7_clock_gate (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(ENA or SE or CLK) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (QN, D, SE, SI, CLK);
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (QN, D, SE, SI, CLK);
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (QN, D, SE, SI, CLK);
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (QN, D, SE, SI, CLK);
endmodule

module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop core (QN, D, CLK);
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop core (QN, D, CLK);
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop core (QN, D, CLK);
endmodule

module DLLx1_ASAP7_75t_R (output Q, input D, input CLK);
  asap7_low_latch core (Q, D, CLK);
endmodule

module DLLx2_ASAP7_75t_R (output Q, input D, input CLK);
  asap7_low_latch core (Q, D, CLK);
endmodule

module DLLx3_ASAP7_75t_R (output Q, input D, input CLK);
  asap7_low_latch core (Q, D, CLK);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (GCLK, ENA, SE, CLK);
endmodule
