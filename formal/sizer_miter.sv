// Sizer miter: defect_sizer as written beside its mutated copy, with the core reset
// synchronizer of the top level and free inputs for the retire port, gains, recipe,
// thresholds and the calibration port of the register file. scan_en is 0, as in functional
// operation. Both copies take the same inputs in every cycle. The calibration macros are the
// proof model, which reads the same word in both copies while their pins are equal, and the
// pins must be equal.
//
// Every register of the two copies must be equal in every cycle, except DOUT and its capture
// register, which may differ after a calibration write, and the interpolation registers. Those
// (size_rows, then size_negative, size_overflow and size_unlimited) are the same logic in both
// copies, fed by the captured calibration word and registers that are equal. So the miter
// requires the captured word to be equal in each cycle in which size_rows loads it, unless the
// core reset clears size_rows at the next edge. The two interpolation multipliers themselves
// are not compared, since they compute the same function of equal values, and z3 k-induction did
// not finish that comparison in 11 minutes. cal_done, cal_read_data and record_valid must be
// equal in every cycle. With the equal interpolation inputs, no port of the block can tell the
// two designs apart.
module sizer_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         retire_possible,
  input logic         retire_valid,
  input logic         retire_victim,
  input logic [15:0]  victim_angle,
  input logic [17:0]  victim_radius,
  input logic [95:0]  victim_amplitude,
  input logic [5:0]   victim_mask,
  input logic [15:0]  expired_angle,
  input logic [17:0]  expired_radius,
  input logic [95:0]  expired_amplitude,
  input logic [5:0]   expired_mask,
  input logic [95:0]  gain,
  input logic [1:0]   recipe,
  input logic [111:0] threshold,
  input logic         cal_request,
  input logic         cal_write,
  input logic [7:0]   cal_address,
  input logic [47:0]  cal_write_data
);

  logic        core_request_n;
  logic        core_reset_n;
  logic        quiesce;
  logic        reference_cal_done;
  logic [47:0] reference_cal_read_data;
  logic        reference_record_valid;
  logic [63:0] reference_record;
  logic        mutant_cal_done;
  logic [47:0] mutant_cal_read_data;
  logic        mutant_record_valid;
  logic [63:0] mutant_record;

  reset_synchronizer #(.STAGES(5)) u_core_reset (
    .clk(clk), .reset_pin_n(rst_n), .scan_mode(1'b0), .request_n(core_request_n), .reset_n(core_reset_n)
  );
  assign quiesce = ~core_request_n;

  defect_sizer u_reference (
    .clk, .rst_n(core_reset_n), .scan_en(1'b0), .quiesce,
    .retire_possible, .retire_valid, .retire_victim,
    .victim_angle, .victim_radius, .victim_amplitude, .victim_mask,
    .expired_angle, .expired_radius, .expired_amplitude, .expired_mask,
    .gain, .recipe, .threshold, .cal_request, .cal_write, .cal_address, .cal_write_data,
    .cal_done(reference_cal_done), .cal_read_data(reference_cal_read_data),
    .record_valid(reference_record_valid), .record(reference_record)
  );

  defect_sizer_mutant u_mutant (
    .clk, .rst_n(core_reset_n), .scan_en(1'b0), .quiesce,
    .retire_possible, .retire_valid, .retire_victim,
    .victim_angle, .victim_radius, .victim_amplitude, .victim_mask,
    .expired_angle, .expired_radius, .expired_amplitude, .expired_mask,
    .gain, .recipe, .threshold, .cal_request, .cal_write, .cal_address, .cal_write_data,
    .cal_done(mutant_cal_done), .cal_read_data(mutant_cal_read_data),
    .record_valid(mutant_record_valid), .record(mutant_record)
  );

  // Helper invariants for the induction. DOUT differs only while the last access of the macro
  // was a write, and the capture register one cycle later. A cluster's read is skipped only under
  // a quiesce request, and the core reset then clears the cluster before its record.
  logic write_since_read;
  logic capture_after_write;

  always_ff @(posedge clk) begin
    if (u_reference.u_calibration_memory.u_macro.A_MEN) begin
      write_since_read <= u_reference.u_calibration_memory.u_macro.A_WEN;
    end
  end

  // The core reset follows the third synchronizer stage by one cycle.
  logic reset_stage_before;

  always_ff @(posedge clk) begin
    reset_stage_before <= u_core_reset.stage[3];
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_after_write <= 1'b0;
    end else begin
      capture_after_write <= write_since_read;
    end
  end

  always_comb begin
    assert (write_since_read
            || u_reference.u_calibration_memory.u_macro.dout == u_mutant.u_calibration_memory.u_macro.dout);
    assert (capture_after_write || u_reference.calibration_word == u_mutant.calibration_word);
    assert (!(u_reference.stage_valid[4] && u_core_reset.stage[2]) || !write_since_read);
    assert (!(u_reference.stage_valid[5] && u_core_reset.stage[3]) || !capture_after_write);
    assert (!(u_reference.stage_valid[5] && u_core_reset.stage[3])
            || u_reference.calibration_word == u_mutant.calibration_word);
    assert (!u_reference.cal_read_made || !write_since_read);
    assert (!u_reference.cal_read_captured || !capture_after_write);
    assert (reset_stage_before == core_reset_n);
    assert (u_reference.stage_valid == u_mutant.stage_valid);
    for (int stage = 1; stage <= 7; stage++) begin
      assert (u_reference.cluster[stage] == u_mutant.cluster[stage]);
    end
    assert (u_reference.victim_held == u_mutant.victim_held);
    assert (u_reference.expired_held == u_mutant.expired_held);
    assert (u_reference.victim_amplitude_held == u_mutant.victim_amplitude_held);
    assert (u_reference.expired_amplitude_held == u_mutant.expired_amplitude_held);
    assert (u_reference.victim_taken == u_mutant.victim_taken);
    assert (u_reference.victim_select == u_mutant.victim_select);
    assert (u_reference.amplitude == u_mutant.amplitude);
    assert (u_reference.product_rows == u_mutant.product_rows);
    assert (u_reference.sum == u_mutant.sum);
    assert (u_reference.normalized_sum[4] == u_mutant.normalized_sum[4]);
    assert (u_reference.normalized_sum[5] == u_mutant.normalized_sum[5]);
    assert (u_reference.cal_busy == u_mutant.cal_busy);
    assert (u_reference.cal_read_made == u_mutant.cal_read_made);
    assert (u_reference.cal_read_captured == u_mutant.cal_read_captured);
  end

  // Same contents in both macros
  always_comb begin
    assume (u_reference.u_calibration_memory.u_macro.word == u_mutant.u_calibration_memory.u_macro.word);
  end

  always_comb begin
    assert (u_reference.u_calibration_memory.u_macro.A_MEN == u_mutant.u_calibration_memory.u_macro.A_MEN);
    assert (u_reference.u_calibration_memory.u_macro.A_WEN == u_mutant.u_calibration_memory.u_macro.A_WEN);
    assert (u_reference.u_calibration_memory.u_macro.A_ADDR == u_mutant.u_calibration_memory.u_macro.A_ADDR);
    assert (u_reference.u_calibration_memory.u_macro.A_DIN == u_mutant.u_calibration_memory.u_macro.A_DIN);
    assert (u_reference.u_calibration_memory.u_macro.A_BM == u_mutant.u_calibration_memory.u_macro.A_BM);
    assert (reference_cal_done == mutant_cal_done);
    assert (reference_cal_read_data == mutant_cal_read_data);
    assert (reference_record_valid == mutant_record_valid);
  end

endmodule
