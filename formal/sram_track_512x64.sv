// Proof model of the delay-line SRAM macro (RM_IHPSG13_1P_512x64_c2_bm_bist), for the channel
// miter only. It follows the kit's behavioural model on its functional port: a write with
// A_REN high also loads DOUT (write-through), a read loads DOUT, and DOUT holds otherwise.
// Only one word is kept, at a free address that stays fixed for the whole trace. Every other
// address reads as a new free value in each step, so the model allows every behaviour of the
// real macro, whatever its contents. The BIST port must stay off, as the wrappers tie it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] tracked_choice;
  logic [63:0] initial_word;
  logic [63:0] other_word;
  logic [8:0]  tracked_address;
  logic        written;
  logic [63:0] stored;
  logic [63:0] tracked_word;
  logic [63:0] word;
  logic [63:0] dout;

  free_const64 u_address (.value(tracked_choice));
  free_const64 u_initial (.value(initial_word));
  free_seq64 u_other (.value(other_word));

  assign tracked_address = tracked_choice[8:0];
  assign tracked_word = written ? stored : initial_word;
  assign word = (A_ADDR == tracked_address) ? tracked_word : other_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_ADDR == tracked_address) begin
        stored <= (word & ~A_BM) | (A_DIN & A_BM);
        written <= 1'b1;
      end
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
