// Proof model of the calibration SRAM macro (RM_IHPSG13_1P_256x48_c2_bm_bist), for the sizer
// miter only. It follows the kit's behavioural model on its functional port: a write with
// A_REN high also loads DOUT (write-through), a read loads DOUT, and DOUT holds otherwise.
// The word at the address is a free value in each step, which the miter makes the same in both
// copies: their macros start with the same contents and the miter requires equal pins, so
// their contents never differ. The BIST port must stay off, as the wrappers tie it.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [63:0] word_choice;
  logic [47:0] word;
  logic [47:0] dout;

  free_seq64 u_word (.value(word_choice));
  assign word = word_choice[47:0];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        dout <= (word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      dout <= word;
    end
  end

  assign A_DOUT = dout;

  always_comb begin
    assert (!A_BIST_EN);
  end

endmodule
