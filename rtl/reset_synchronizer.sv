// Reset synchronizer: assertion and release both leave a register, bypassed in scan mode.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic request_n,
  output logic reset_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_pin_n};
  end

  assign request_n = scan_mode ? reset_pin_n : stage[1];
  assign reset_n = scan_mode ? reset_pin_n : stage[STAGES-1];

endmodule
