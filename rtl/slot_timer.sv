// Phase, slot number and tag counter of the core time base.
module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tag_frozen,
  output logic [2:0]  phase,
  output logic [15:0] slot,
  output logic [15:0] tag
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      slot <= 16'd0;
      tag <= 16'd0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        slot <= slot + 16'd1;
        if (!tag_frozen) begin
          tag <= tag + 16'd1;
        end
      end
    end
  end

endmodule
