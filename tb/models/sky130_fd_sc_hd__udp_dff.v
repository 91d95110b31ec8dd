// Flip-flop primitives of the kit for the zero-delay netlist run in Verilator
//
// Built from the kit's own sequential UDPs, the simulation updates a register with a blocking
// assignment in the same pass as the bench's clocked blocks, so a bench block can read a port
// after its register has taken the edge. These registers update with nonblocking assignments,
// which keeps every sample at an edge ahead of the update, as the clock-to-output delay does in
// silicon. The guards below make the kit's primitives file skip its own three, so this file must
// come ahead of it.

`timescale 1ns / 1ps

`define SKY130_FD_SC_HD__UDP_DFF_P_V
`define SKY130_FD_SC_HD__UDP_DFF_PR_V
`define SKY130_FD_SC_HD__UDP_DFF_PS_V

module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input      D,
  input      CLK
);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input      D,
  input      CLK,
  input      RESET
);
  always @(posedge CLK or posedge RESET) begin
    if (RESET) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input      D,
  input      CLK,
  input      SET
);
  always @(posedge CLK or posedge SET) begin
    if (SET) Q <= 1'b1;
    else Q <= D;
  end
endmodule
