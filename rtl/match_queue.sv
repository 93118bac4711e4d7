// Matching queue of open clusters. The event in the merge register is compared with every entry that is
// valid and not expired, and in the same cycle the lowest matching entry takes it, or the lowest free entry
// opens a new cluster, or the victim chosen from the previous cycle's state is retired and overwritten.
// Expired entries leave through the retire port one per cycle, lowest number first, whenever the output path
// has room and no victim is retired. The lowest expired entry and the victim are found from registered state,
// so only the final selection between them waits for the match result.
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
  output logic        retire_valid,
  output logic [15:0] retire_angle,
  output logic [17:0] retire_radius,
  output logic [95:0] retire_amplitude,
  output logic [5:0]  retire_mask,
  output logic        retire_victim,
  output logic        queue_empty,
  output logic [4:0]  open_count
);

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);

  typedef logic [QUEUE_ENTRIES-1:0] entry_vector;

  // Lowest set bit, one reduction tree per entry
  function automatic entry_vector lowest_one(input entry_vector request);
    entry_vector result;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      result[e] = request[e] && !(|(request & ((entry_vector'(1) << e) - entry_vector'(1))));
    end
    return result;
  endfunction

  // One-hot to entry number
  function automatic logic [INDEX_BITS-1:0] encode(input entry_vector onehot);
    logic [INDEX_BITS-1:0] index;
    entry_vector with_bit;
    for (int b = 0; b < INDEX_BITS; b++) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        with_bit[e] = onehot[e] && e[b];
      end
      index[b] = |with_bit;
    end
    return index;
  endfunction

  // Entry state
  entry_vector  valid;
  entry_vector  expired;
  logic [15:0]  angle [QUEUE_ENTRIES];
  logic [17:0]  radius [QUEUE_ENTRIES];
  logic [15:0]  angle_low [QUEUE_ENTRIES];
  logic [18:0]  radius_low [QUEUE_ENTRIES];
  logic [95:0]  amplitude [QUEUE_ENTRIES];
  logic [5:0]   mask [QUEUE_ENTRIES];
  logic [15:0]  latest [QUEUE_ENTRIES];

  // Victim candidates of the previous cycle. Instead of the written entry's number, one bit records
  // whether that entry was the first candidate, which is all the victim choice needs.
  logic [INDEX_BITS-1:0] victim_first;
  logic [INDEX_BITS-1:0] victim_second;
  logic                  first_written;

  logic [15:0] event_angle;
  logic [17:0] event_radius;
  logic [15:0] event_amplitude;
  logic [5:0]  event_channel;
  logic [15:0] angle_span;
  logic [17:0] radius_span;
  logic [15:0] new_angle_low;
  logic [18:0] new_radius_low;

  entry_vector match;
  entry_vector lowest_match;
  entry_vector age_expire;
  entry_vector amplitude_larger;
  entry_vector lowest_free;
  entry_vector lowest_expired;
  entry_vector victim;
  entry_vector open_target;
  entry_vector join_write;
  entry_vector open_write;
  entry_vector leave;
  logic        any_match;
  logic        any_free;
  logic        any_expired;
  logic        take;
  logic        open_event;
  logic        victim_retire;
  logic        expired_retire;

  logic [16:0]  rank_key [QUEUE_ENTRIES];
  entry_vector  outranks [QUEUE_ENTRIES];
  entry_vector  first_ranked;
  entry_vector  second_ranked;
  logic [INDEX_BITS-1:0] victim_index;

  logic [15:0] victim_angle;
  logic [17:0] victim_radius;
  logic [95:0] victim_amplitude;
  logic [5:0]  victim_mask;
  logic [15:0] expired_angle;
  logic [17:0] expired_radius;
  logic [95:0] expired_amplitude;
  logic [5:0]  expired_mask;

  // Event fields
  assign event_angle = merge_event[49:34];
  assign event_radius = merge_event[33:16];
  assign event_amplitude = merge_event[15:0];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      event_channel[c] = merge_channel == 3'(c);
    end
  end

  // Window spans and lower bounds of a new cluster
  assign angle_span = {angle_window, 1'b0};
  assign radius_span = {radius_window, 1'b0};
  assign new_angle_low = event_angle - {1'b0, angle_window};
  assign new_radius_low = {1'b0, event_radius} - {2'b00, radius_window};

  // Compare against every entry
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : compare
    logic [15:0] angle_offset;
    logic [19:0] radius_offset;
    logic [15:0] slot_distance;
    logic [15:0] scan_distance;
    logic [15:0] stored_amplitude;
    logic        angle_inside;
    logic        radius_inside;
    logic        slot_inside;

    assign angle_offset = event_angle - angle_low[e];
    assign radius_offset = {2'b00, event_radius} - {radius_low[e][18], radius_low[e]};
    assign slot_distance = merge_tag - latest[e];
    assign angle_inside = angle_offset <= angle_span;
    assign radius_inside = radius_offset[19:18] == 2'b00 && radius_offset[17:0] <= radius_span;
    assign slot_inside = slot_distance[15:8] == 8'd0 && slot_distance[7:0] <= retire_age;
    assign match[e] = valid[e] && !expired[e] && angle_inside && radius_inside && slot_inside;

    // Expiry by scan slot
    assign scan_distance = scan_slot - latest[e];
    assign age_expire[e] = !scan_distance[15] && scan_distance[14:0] > {7'd0, retire_age};

    // Amplitude held for the event's channel
    always_comb begin
      stored_amplitude = '0;
      for (int c = 0; c < 6; c++) begin
        stored_amplitude = stored_amplitude | ({16{event_channel[c]}} & amplitude[e][16*c +: 16]);
      end
    end

    assign amplitude_larger[e] = event_amplitude > stored_amplitude;

    // Victim rank key, expired first and then the oldest latest slot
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
        assign outranks[i][j] = !(rank_key[j] >= rank_key[i]);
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
  assign any_free = !(&valid);
  assign lowest_free = lowest_one(~valid);
  assign any_expired = |(valid & expired);
  assign lowest_expired = lowest_one(valid & expired);
  assign victim_index = first_written ? victim_second : victim_first;

  always_comb begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      victim[e] = victim_index == INDEX_BITS'(e);
    end
  end

  assign open_target = any_free ? lowest_free : victim;
  assign open_event = take && !any_match;
  assign join_write = {QUEUE_ENTRIES{take}} & lowest_match;
  assign open_write = {QUEUE_ENTRIES{open_event}} & open_target;
  assign victim_retire = open_event && !any_free;
  assign expired_retire = room && any_expired && !victim_retire;
  assign leave = {QUEUE_ENTRIES{expired_retire}} & lowest_expired;

  // Entry update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      expired <= '0;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        angle[e] <= 16'd0;
        radius[e] <= 18'd0;
        angle_low[e] <= 16'd0;
        radius_low[e] <= 19'd0;
        amplitude[e] <= 96'd0;
        mask[e] <= 6'd0;
        latest[e] <= 16'd0;
      end
    end else begin
      valid <= open_write | (valid & ~leave);
      expired <= ~open_write & (expired | (valid & (age_expire | {QUEUE_ENTRIES{flush}})));
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (open_write[e]) begin
          angle[e] <= event_angle;
          radius[e] <= event_radius;
          angle_low[e] <= new_angle_low;
          radius_low[e] <= new_radius_low;
          mask[e] <= event_channel;
        end else if (join_write[e]) begin
          mask[e] <= mask[e] | event_channel;
        end
        if (open_write[e] || join_write[e]) begin
          latest[e] <= merge_tag;
        end
        for (int c = 0; c < 6; c++) begin
          if (open_write[e] || (join_write[e] && event_channel[c] && amplitude_larger[e])) begin
            amplitude[e][16*c +: 16] <= {16{event_channel[c]}} & event_amplitude;
          end
        end
      end
    end
  end

  // Victim candidates for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_first <= '0;
      victim_second <= '0;
      first_written <= 1'b0;
    end else begin
      victim_first <= encode(first_ranked);
      victim_second <= encode(second_ranked);
      first_written <= |((join_write | open_write) & first_ranked);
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

  // Retire port
  assign retire_valid = victim_retire || (room && any_expired);
  assign retire_victim = victim_retire;
  assign retire_angle = victim_retire ? victim_angle : expired_angle;
  assign retire_radius = victim_retire ? victim_radius : expired_radius;
  assign retire_amplitude = victim_retire ? victim_amplitude : expired_amplitude;
  assign retire_mask = victim_retire ? victim_mask : expired_mask;

  // Status
  assign queue_empty = !(|valid);

  always_comb begin
    open_count = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      open_count = open_count + 5'(valid[e]);
    end
  end

endmodule
