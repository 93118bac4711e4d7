// Two-port 512x32 SRAM of the output FIFO, port A writes and port B reads
module sram_512x32_dual (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port A only writes, so its read data output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_enable & ~scan_en),
    .A_WEN      (1'b1),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read_enable & ~scan_en),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
