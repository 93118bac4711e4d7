// Channel miter: channel_delay_line as written beside its mutated copy, with the core reset
// synchronizer and slot timer of the top level, a channel enable cleared by the core reset like
// the CONTROL register, and free events, offset, tag freeze and head pops. The offset is never
// 0, which the register path miter proves of the register file. scan_en is 0, as in functional
// operation. Both copies take the same inputs in every cycle, and their SRAMs
// are the one-word proof model with the same tracked address.
//
// The head FIFO reads the SRAM only through the DOUT capture register, in the phase-3 cycle of
// a valid read. Where that read is of the tracked address, the two captured words must be
// equal. Where it is of another address, they are assumed equal: any first difference is at
// some address, and the run with that address tracked fails. With that, every output of the
// channel must be equal in every cycle, so no port of the block can tell the two apart.
module channel_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable_next,
  input logic [8:0]  offset,
  input logic        tag_frozen,
  input logic        event_valid,
  input logic [63:0] event_data,
  input logic        head_pop
);

  logic        core_request_n;
  logic        core_reset_n;
  logic        quiesce;
  logic [2:0]  phase;
  logic [15:0] slot;
  logic [15:0] tag;
  logic        enable;
  logic        reference_head_valid;
  logic [15:0] reference_head_tag;
  logic [49:0] reference_head_event;
  logic        reference_drop_arrival;
  logic        reference_drop_read;
  logic        mutant_head_valid;
  logic [15:0] mutant_head_tag;
  logic [49:0] mutant_head_event;
  logic        mutant_drop_arrival;
  logic        mutant_drop_read;
  logic        use_captured;
  logic        tracked_read;

  reset_synchronizer #(.STAGES(5)) u_core_reset (
    .clk(clk), .reset_pin_n(rst_n), .scan_mode(1'b0), .request_n(core_request_n), .reset_n(core_reset_n)
  );
  assign quiesce = ~core_request_n;

  slot_timer u_slot_timer (.clk, .rst_n(core_reset_n), .tag_frozen, .phase, .slot, .tag);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  channel_delay_line u_reference (
    .clk, .rst_n(core_reset_n), .scan_en(1'b0), .quiesce, .enable, .offset, .phase, .slot, .tag, .tag_frozen,
    .event_valid, .event_data, .head_valid(reference_head_valid), .head_tag(reference_head_tag),
    .head_event(reference_head_event), .head_pop, .drop_arrival(reference_drop_arrival),
    .drop_read(reference_drop_read)
  );

  channel_delay_line_mutant u_mutant (
    .clk, .rst_n(core_reset_n), .scan_en(1'b0), .quiesce, .enable, .offset, .phase, .slot, .tag, .tag_frozen,
    .event_valid, .event_data, .head_valid(mutant_head_valid), .head_tag(mutant_head_tag),
    .head_event(mutant_head_event), .head_pop, .drop_arrival(mutant_drop_arrival),
    .drop_read(mutant_drop_read)
  );

  // Environment
  always_comb begin
    assume (offset != 9'd0);
    assume (u_reference.u_memory.u_macro.tracked_address == u_mutant.u_memory.u_macro.tracked_address);
  end

  // Helper invariants for the induction. A slot whose word the reference copy has written since
  // the fill counter last started holds the same word in both copies. The fill counter covers the
  // slots written before the current one, less the one still to be written in a phase-0 cycle. A
  // quiesce request that skipped a write leaves that claim open until the core reset clears the
  // fill counter three cycles later.
  logic [8:0] tracked_address;
  logic [8:0] tracked_age;
  logic       covered;
  logic       no_reset_pending;

  assign tracked_address = u_reference.u_memory.u_macro.tracked_address;
  assign tracked_age = slot[8:0] - 9'd1 - tracked_address;
  assign covered = (phase == 3'd0) ? (tracked_age != 9'd0 && tracked_age < u_reference.fill)
                                   : (tracked_age < u_reference.fill);
  assign no_reset_pending = &u_core_reset.stage[3:1];

  always_comb begin
    assert (!(no_reset_pending && covered)
            || u_reference.u_memory.u_macro.tracked_word == u_mutant.u_memory.u_macro.tracked_word);
    assert (!(phase == 3'd0 && u_reference.fill != 9'd0 && no_reset_pending)
            || (u_reference.u_memory.u_macro.A_MEN && u_reference.memory_write
                && u_reference.memory_address == slot[8:0] - 9'd1));
    assert (phase == 3'd0 || !u_reference.memory_write);
    assert (!u_reference.u_memory.u_macro.A_MEN || u_mutant.u_memory.u_macro.A_MEN);
    assert (!(phase == 3'd1 && u_reference.read_valid)
            || (u_reference.u_memory.u_macro.A_MEN && u_mutant.u_memory.u_macro.A_MEN));
    assert (!(phase == 3'd1 && u_reference.read_valid && tracked_read && u_core_reset.stage[3])
            || u_reference.u_memory.u_macro.tracked_word == u_mutant.u_memory.u_macro.tracked_word);
    assert (!(phase == 3'd2 && u_reference.read_valid && tracked_read)
            || u_reference.u_memory.u_macro.dout == u_mutant.u_memory.u_macro.dout);
    assert (!(phase == 3'd3 && u_reference.read_valid && tracked_read)
            || u_reference.captured_word == u_mutant.captured_word);
    assert (u_reference.arrival_valid == u_mutant.arrival_valid);
    assert (u_reference.arrival_event == u_mutant.arrival_event);
    assert (u_reference.drop_arrival == u_mutant.drop_arrival);
    assert (u_reference.fill == u_mutant.fill);
    assert (u_reference.memory_write == u_mutant.memory_write);
    assert (u_reference.memory_address == u_mutant.memory_address);
    assert (u_reference.memory_write_data == u_mutant.memory_write_data);
    assert (u_reference.read_valid == u_mutant.read_valid);
    assert (!u_core_reset.stage[4] || u_reference.memory_enable == u_mutant.memory_enable);
    assert (u_reference.head_filled == u_mutant.head_filled);
    for (int entry = 0; entry < 4; entry++) begin
      assert (u_reference.head_entry[entry] == u_mutant.head_entry[entry]);
    end
  end

  // The capture register's only use
  assign use_captured = (phase == 3'd3) & u_reference.read_valid & enable;
  assign tracked_read = u_reference.memory_address == u_reference.u_memory.u_macro.tracked_address;

  always_comb begin
    if (use_captured && !tracked_read) begin
      assume (u_reference.captured_word == u_mutant.captured_word);
    end
    if (use_captured && tracked_read) begin
      assert (u_reference.captured_word == u_mutant.captured_word);
    end
    assert (reference_head_valid == mutant_head_valid);
    assert (reference_head_tag == mutant_head_tag);
    assert (reference_head_event == mutant_head_event);
    assert (reference_drop_arrival == mutant_drop_arrival);
    assert (reference_drop_read == mutant_drop_read);
  end

endmodule
