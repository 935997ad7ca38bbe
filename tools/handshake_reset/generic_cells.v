// =============================================================================
// generic_cells.v    Yosys gate models with a delay per instance
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Combinational gates
// -----------------------------------------------------------------------------
module \$_BUF_ #(parameter real DELAY = 0.1) (input A, output Y);
  assign #(DELAY) Y = A;
endmodule

module \$_NOT_ #(parameter real DELAY = 0.1) (input A, output Y);
  assign #(DELAY) Y = !A;
endmodule

module \$_AND_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = A & B;
endmodule

module \$_NAND_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = !(A & B);
endmodule

module \$_OR_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = A | B;
endmodule

module \$_NOR_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = !(A | B);
endmodule

module \$_XOR_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = A ^ B;
endmodule

module \$_XNOR_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = !(A ^ B);
endmodule

module \$_ANDNOT_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = A & !B;
endmodule

module \$_ORNOT_ #(parameter real DELAY = 0.1) (input A, input B, output Y);
  assign #(DELAY) Y = A | !B;
endmodule

module \$_MUX_ #(parameter real DELAY = 0.1) (input A, input B, input S, output Y);
  assign #(DELAY) Y = S ? B : A;
endmodule

// -----------------------------------------------------------------------------
// Flops
// -----------------------------------------------------------------------------
module \$_DFF_P_ (input C, input D, output reg Q);
  always @(posedge C)
    Q <= #0.1 D;
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output reg Q);
  always @(posedge C or negedge R)
    if (!R)
      Q <= #0.1 1'b0;
    else
      Q <= #0.1 D;
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output reg Q);
  always @(posedge C or negedge R)
    if (!R)
      Q <= #0.1 1'b1;
    else
      Q <= #0.1 D;
endmodule
