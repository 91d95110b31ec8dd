// Maps extracted full adders onto the kit's full-adder cell for the size estimate
module \$fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A, B, C;
  output [WIDTH-1:0] X, Y;
  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    sky130_fd_sc_hd__fa_1 u_cell (.A(A[i]), .B(B[i]), .CIN(C[i]), .COUT(X[i]), .SUM(Y[i]));
  end
endmodule
