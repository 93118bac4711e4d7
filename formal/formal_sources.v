// Clock and free-value sources for the mutant proofs, read with read_verilog -formal.

// clk toggles at every step of the solver. half_clk is clk divided by two with its
// rising edges on every other rising edge of clk, as the interface requires of s_axi_aclk.
module formal_clocks (output clk, output half_clk);
  reg [1:0] count = 2'd0;
  always @($global_clock) count <= count + 2'd1;
  assign clk = count[0];
  assign half_clk = count[1] ^ count[0];
endmodule

// A new free value in every step
module free_seq64 (output [63:0] value);
  assign value = $anyseq;
endmodule

// One free value for the whole trace
module free_const64 (output [63:0] value);
  assign value = $anyconst;
endmodule
