// Matching queue of open clusters. The event in the merge register is compared with every entry that is
// valid and not expired, and in the same cycle the lowest matching entry takes it, or the lowest free entry
// opens a new cluster, or the victim chosen from the previous cycle's state is retired and overwritten.
// Each entry holds its window bounds and its deadline (latest slot plus retire age), so every test in the
// match is a single magnitude compare against a stored value. Expired entries leave through the retire port
// one per cycle whenever the output path has room and no victim is retired, those expired by age ahead of
// those expired by a flush and the lowest number first within each. An entry whose age test holds in the
// cycle of a flush counts as expired by age.
module match_queue #(
  parameter int QUEUE_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        merge_valid,
  input  logic [15:0] merge_tag,
  input  logic [2:0]  merge_channel,
  input  logic [49:0] merge_event,
  output logic        merge_taken,
  input  logic        room,
  input  logic [15:0] scan_slot,
  input  logic [15:0] tag,
  input  logic [7:0]  retire_age,
  input  logic [14:0] angle_window,
  input  logic [16:0] radius_window,
  input  logic        flush,
  output logic        retire_possible,
  output logic        retire_valid,
  output logic        retire_victim,
  output logic [15:0] victim_angle,
  output logic [17:0] victim_radius,
  output logic [95:0] victim_amplitude,
  output logic [5:0]  victim_mask,
  output logic [15:0] expired_angle,
  output logic [17:0] expired_radius,
  output logic [95:0] expired_amplitude,
  output logic [5:0]  expired_mask,
  output logic        queue_empty,
  output logic [4:0]  open_count
);

  typedef logic [QUEUE_ENTRIES-1:0] entry_vector;

  // Lowest set bit, one reduction tree per entry
  function automatic entry_vector lowest_one(input entry_vector request);
    entry_vector result;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      result[e] = request[e] && !(|(request & ((entry_vector'(1) << e) - entry_vector'(1))));
    end
    return result;
  endfunction

  // Entry state
  entry_vector  valid;
  entry_vector  expired;
  entry_vector  flushed;
  logic [15:0]  angle [QUEUE_ENTRIES];
  logic [17:0]  radius [QUEUE_ENTRIES];
  logic [15:0]  angle_low [QUEUE_ENTRIES];
  logic [15:0]  angle_high [QUEUE_ENTRIES];
  entry_vector  angle_wrap;
  logic [18:0]  radius_low [QUEUE_ENTRIES];
  logic [18:0]  radius_high [QUEUE_ENTRIES];
  logic [95:0]  amplitude [QUEUE_ENTRIES];
  logic [5:0]   mask [QUEUE_ENTRIES];
  logic [15:0]  latest [QUEUE_ENTRIES];
  logic [15:0]  deadline [QUEUE_ENTRIES];

  // Registered selections: the lowest free entry, and the first and second ranked victim candidates with
  // the entry written in the previous cycle, all one-hot
  entry_vector  lowest_free;
  logic         any_free;
  entry_vector  victim_first;
  entry_vector  victim_second;
  entry_vector  written;
  entry_vector  victim;

  logic [15:0] event_angle;
  logic [17:0] event_radius;
  logic [15:0] event_amplitude;
  logic [5:0]  event_channel;
  logic [16:0] new_angle_low;
  logic [16:0] new_angle_high;
  logic [18:0] new_radius_low;
  logic [18:0] new_radius_high;
  logic [15:0] new_deadline;

  entry_vector match;
  entry_vector lowest_match;
  entry_vector age_expire;
  entry_vector amplitude_larger;
  entry_vector age_expired;
  entry_vector lowest_expired;
  entry_vector open_target;
  entry_vector join_write;
  entry_vector open_write;
  entry_vector leave;
  entry_vector expired_leave;
  entry_vector free_after_open;
  entry_vector free_after_other;
  logic        any_match;
  logic        any_age_expired;
  logic        any_expired;
  logic        take;
  logic        open_event;
  logic        victim_retire;
  logic        expired_retire;

  logic [16:0]  rank_key [QUEUE_ENTRIES];
  entry_vector  outranks [QUEUE_ENTRIES];
  entry_vector  first_ranked;
  entry_vector  second_ranked;

  // a < b through a prefix network over the bits, from the top bit down. Narrower operands are
  // zero-extended. Written out because the mapped compares came out as chains across the bits.
  function automatic logic less_than(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] lower;
    logic [17:0] equal;
    lower = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 18; span = 2 * span) begin
      lower = lower | (equal & (lower << span));
      equal = equal & (equal << span);
    end
    return lower[17];
  endfunction

  // Event fields
  assign event_angle = merge_event[49:34];
  assign event_radius = merge_event[33:16];
  assign event_amplitude = merge_event[15:0];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      event_channel[c] = merge_channel == 3'(c);
    end
  end

  // Window bounds and deadline of a new cluster. The angle window crosses zero when either bound wraps.
  // The two bounds never wrap together because the window is below 32768.
  assign new_angle_low = {1'b0, event_angle} - {2'b00, angle_window};
  assign new_angle_high = {1'b0, event_angle} + {2'b00, angle_window};
  assign new_radius_low = {1'b0, event_radius} - {2'b00, radius_window};
  assign new_radius_high = {1'b0, event_radius} + {2'b00, radius_window};
  assign new_deadline = merge_tag + {8'd0, retire_age};

  // Compare against every entry
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : compare
    logic [15:0] scan_distance;
    logic [5:0]  larger_by_channel;
    logic        above_low;
    logic        below_high;
    logic        angle_inside;
    logic        radius_inside;
    logic        slot_inside;

    // Angle as a circular interval
    assign above_low = !less_than(18'(event_angle), 18'(angle_low[e]));
    assign below_high = !less_than(18'(angle_high[e]), 18'(event_angle));
    assign angle_inside = angle_wrap[e] ? (above_low || below_high) : (above_low && below_high);

    // Radius, with a negative lower bound always met
    assign radius_inside = (radius_low[e][18] || !less_than(event_radius, radius_low[e][17:0]))
                        && (radius_high[e][18] || !less_than(radius_high[e][17:0], event_radius));

    // Age test (merge_tag - latest) <= retire_age, taken as merge_tag - deadline <= 0 signed. Events arrive
    // in nondecreasing slot, and an entry that is not expired lies at most 16,384 + 255 slots behind
    // merge_tag, so the difference stays well inside half the range.
    // The difference's sign is the top bits' difference and the borrow out of the bits below.
    assign slot_inside = (merge_tag[15] ^ deadline[e][15] ^ less_than(18'(merge_tag[14:0]), 18'(deadline[e][14:0])))
                      || merge_tag == deadline[e];

    assign match[e] = valid[e] && !expired[e] && angle_inside && radius_inside && slot_inside;

    // Expiry by scan slot
    assign scan_distance = scan_slot - latest[e];
    assign age_expire[e] = !scan_distance[15] && scan_distance[14:0] > {7'd0, retire_age};

    // The event's amplitude is compared with all six held amplitudes, and the event's channel selects
    // the result, so that the compares need not wait for the channel decode.
    for (genvar c = 0; c < 6; c++) begin : channel_compare
      assign larger_by_channel[c] = less_than(18'(amplitude[e][16*c +: 16]), 18'(event_amplitude));
    end

    assign amplitude_larger[e] = |(event_channel & larger_by_channel);

    // Victim rank key, expired first and then the oldest latest slot. It is taken from the latest slot
    // rather than the deadline so that expired entries held through a long writer stall still rank by
    // (tag - latest) mod 65536 exactly.
    assign rank_key[e] = {expired[e], tag - latest[e]};
  end

  // Victim ranking, lower number first on equal keys. Free entries are ranked as well. When a victim is
  // needed every entry is valid, and the only one that can have been free in the previous cycle is the entry
  // written then, which the victim skips.
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : rank_row
    for (genvar j = 0; j < QUEUE_ENTRIES; j++) begin : rank_column
      if (i == j) begin : self
        assign outranks[i][j] = 1'b1;
      end else if (i < j) begin : lower
        assign outranks[i][j] = rank_key[i] >= rank_key[j];
      end else begin : higher
        assign outranks[i][j] = !outranks[j][i];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      first_ranked[e] = &outranks[e];
    end
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      second_ranked[e] = !first_ranked[e] && (&(outranks[e] | first_ranked));
    end
  end

  // Selection
  assign take = merge_valid && room;
  assign merge_taken = take;
  assign any_match = |match;
  assign lowest_match = lowest_one(match);
  assign any_expired = |(valid & expired);

  // Retire order, expired by age first, from registers alone
  assign age_expired = valid & expired & ~flushed;
  assign any_age_expired = |age_expired;
  assign lowest_expired = any_age_expired ? lowest_one(age_expired) : lowest_one(valid & expired);
  assign expired_leave = (room && any_expired) ? lowest_expired : '0;

  assign victim = (|(written & victim_first)) ? victim_second : victim_first;
  assign open_target = any_free ? lowest_free : victim;
  assign open_event = take && !any_match;
  assign join_write = {QUEUE_ENTRIES{take}} & lowest_match;
  assign open_write = {QUEUE_ENTRIES{open_event}} & open_target;
  assign victim_retire = open_event && !any_free;
  assign expired_retire = room && any_expired && !victim_retire;
  assign leave = {QUEUE_ENTRIES{expired_retire}} & lowest_expired;

  // Free entries of the next cycle, prepared for both outcomes of the match. A victim cycle leaves no entry
  // free, and otherwise no victim is retired, so the expired entry leaves whenever there is room.
  assign free_after_open = any_free ? ((~valid & ~lowest_free) | expired_leave) : '0;
  assign free_after_other = ~valid | expired_leave;

  // Entry update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      expired <= '0;
      flushed <= '0;
      angle_wrap <= '0;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        angle[e] <= 16'd0;
        radius[e] <= 18'd0;
        angle_low[e] <= 16'd0;
        angle_high[e] <= 16'd0;
        radius_low[e] <= 19'd0;
        radius_high[e] <= 19'd0;
        amplitude[e] <= 96'd0;
        mask[e] <= 6'd0;
        latest[e] <= 16'd0;
        deadline[e] <= 16'd0;
      end
    end else begin
      valid <= open_write | (valid & ~leave);
      expired <= ~open_write & (expired | (valid & (age_expire | {QUEUE_ENTRIES{flush}})));
      flushed <= ~open_write & ~leave & (flushed | (valid & ~expired & ~age_expire & {QUEUE_ENTRIES{flush}}));
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (open_write[e]) begin
          angle[e] <= event_angle;
          radius[e] <= event_radius;
          angle_low[e] <= new_angle_low[15:0];
          angle_high[e] <= new_angle_high[15:0];
          angle_wrap[e] <= new_angle_low[16] || new_angle_high[16];
          radius_low[e] <= new_radius_low;
          radius_high[e] <= new_radius_high;
          mask[e] <= event_channel;
        end else if (join_write[e]) begin
          mask[e] <= mask[e] | event_channel;
        end
        if (open_write[e] || join_write[e]) begin
          latest[e] <= merge_tag;
          deadline[e] <= new_deadline;
        end
        for (int c = 0; c < 6; c++) begin
          if (open_write[e] || (join_write[e] && event_channel[c] && amplitude_larger[e])) begin
            amplitude[e][16*c +: 16] <= {16{event_channel[c]}} & event_amplitude;
          end
        end
      end
    end
  end

  // Selections for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_free <= entry_vector'(1);
      any_free <= 1'b1;
      victim_first <= entry_vector'(1);
      victim_second <= entry_vector'(2);
      written <= '0;
    end else begin
      lowest_free <= open_event ? lowest_one(free_after_open) : lowest_one(free_after_other);
      any_free <= open_event ? |free_after_open : |free_after_other;
      victim_first <= first_ranked;
      victim_second <= second_ranked;
      written <= join_write | open_write;
    end
  end

  // Retire candidates
  always_comb begin
    victim_angle = '0;
    victim_radius = '0;
    victim_amplitude = '0;
    victim_mask = '0;
    expired_angle = '0;
    expired_radius = '0;
    expired_amplitude = '0;
    expired_mask = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      victim_angle = victim_angle | ({16{victim[e]}} & angle[e]);
      victim_radius = victim_radius | ({18{victim[e]}} & radius[e]);
      victim_amplitude = victim_amplitude | ({96{victim[e]}} & amplitude[e]);
      victim_mask = victim_mask | ({6{victim[e]}} & mask[e]);
      expired_angle = expired_angle | ({16{lowest_expired[e]}} & angle[e]);
      expired_radius = expired_radius | ({18{lowest_expired[e]}} & radius[e]);
      expired_amplitude = expired_amplitude | ({96{lowest_expired[e]}} & amplitude[e]);
      expired_mask = expired_mask | ({6{lowest_expired[e]}} & mask[e]);
    end
  end

  // Retire port. Both candidates leave the queue, and the sizer keeps the one that retire_victim names.
  // retire_possible comes from registers alone and covers every cycle in which retire_valid can rise.
  assign retire_possible = (take && !any_free) || (room && any_expired);
  assign retire_valid = victim_retire || (room && any_expired);
  assign retire_victim = victim_retire;

  // Status
  assign queue_empty = !(|valid);

  always_comb begin
    open_count = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      open_count = open_count + 5'(valid[e]);
    end
  end

endmodule
