// Reset synchronizer, bypassed in scan mode. Release always leaves a register. Assertion
// leaves a register too, unless ASYNC_ASSERT clears the stages straight from the pin.
module reset_synchronizer #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic request_n,
  output logic reset_n
);

  logic [STAGES-1:0] stage;

  // The AXI reset pin feeds one chain of each kind, which the lint rule below would flag.
  /* verilator lint_off SYNCASYNCNET */
  if (ASYNC_ASSERT) begin : cleared_by_pin
    always_ff @(posedge clk or negedge reset_pin_n) begin
      if (!reset_pin_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end else begin : sampled
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], reset_pin_n};
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign request_n = scan_mode ? reset_pin_n : stage[1];
  assign reset_n = scan_mode ? reset_pin_n : stage[STAGES-1];

endmodule
