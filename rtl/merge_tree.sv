// Merge tree. Whenever the merge register is empty or the queue takes its event, it loads the oldest
// head front, where age is (tag - head_tag) mod 65536 and ties go to the lower channel. All fifteen
// pairs of fronts are compared side by side and the winner is the front that beats the other five, which
// keeps a single comparator between the head registers and the merge register. In the same cycle it
// registers the scan slot tag - max(2, A) and the freeze flag (A >= 16384), A being the largest age held.
module merge_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  tag,
  input  logic [5:0]   head_valid,
  input  logic [95:0]  head_tag,
  input  logic [299:0] head_event,
  output logic [5:0]   head_pop,
  input  logic         merge_taken,
  output logic         merge_valid,
  output logic [15:0]  merge_tag,
  output logic [2:0]   merge_channel,
  output logic [49:0]  merge_event,
  output logic [15:0]  scan_slot,
  output logic         tag_frozen,
  output logic         held_empty
);

  logic [15:0] front_age [6];
  logic [15:0] merge_age;
  logic [5:0]  chosen_over [6];
  logic [5:0]  select;
  logic        any_front;
  logic        load;
  logic [15:0] front_tag;
  logic [49:0] front_event;
  logic [2:0]  front_channel;
  logic [5:0]  merge_older_front;
  logic        merge_oldest;
  logic [15:0] oldest_tag;
  logic [6:0]  held_age_two;
  logic [6:0]  held_age_frozen;
  logic [15:0] scan_slot_next;

  // Ages
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      front_age[c] = tag - head_tag[16*c +: 16];
    end
  end

  assign merge_age = tag - merge_tag;

  // Pairwise order of the fronts
  for (genvar c = 0; c < 6; c++) begin : row
    for (genvar d = 0; d < 6; d++) begin : column
      if (c == d) begin : self
        assign chosen_over[c][d] = 1'b1;
      end else if (c < d) begin : lower
        assign chosen_over[c][d] = !head_valid[d] || front_age[c] >= front_age[d];
      end else begin : higher
        assign chosen_over[c][d] = !head_valid[d] || !(front_age[d] >= front_age[c]);
      end
    end
  end

  // Oldest front
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      select[c] = head_valid[c] && (&chosen_over[c]);
    end
  end

  assign any_front = |head_valid;

  always_comb begin
    front_tag = '0;
    front_event = '0;
    front_channel = '0;
    for (int c = 0; c < 6; c++) begin
      front_tag = front_tag | ({16{select[c]}} & head_tag[16*c +: 16]);
      front_event = front_event | ({50{select[c]}} & head_event[50*c +: 50]);
      front_channel = front_channel | ({3{select[c]}} & 3'(c));
    end
  end

  // Oldest held event and the age tests for A
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      merge_older_front[c] = merge_age >= front_age[c];
      held_age_two[c] = head_valid[c] && front_age[c][15:1] != 15'd0;
      held_age_frozen[c] = head_valid[c] && front_age[c][15:14] != 2'd0;
    end
  end

  assign held_age_two[6] = merge_valid && merge_age[15:1] != 15'd0;
  assign held_age_frozen[6] = merge_valid && merge_age[15:14] != 2'd0;
  assign merge_oldest = merge_valid && (!any_front || (|(select & merge_older_front)));
  assign oldest_tag = merge_oldest ? merge_tag : front_tag;

  // With A of two or more, tag - A is the tag of the oldest held event.
  assign scan_slot_next = (|held_age_two) ? oldest_tag : tag - 16'd2;

  // Merge register
  assign load = !merge_valid || merge_taken;
  assign head_pop = {6{load}} & select;
  assign held_empty = !any_front && !merge_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_tag <= 16'd0;
      merge_channel <= 3'd0;
      merge_event <= 50'd0;
    end else if (load) begin
      merge_valid <= any_front;
      if (any_front) begin
        merge_tag <= front_tag;
        merge_channel <= front_channel;
        merge_event <= front_event;
      end
    end
  end

  // Scan slot and tag freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= 16'd0;
      tag_frozen <= 1'b0;
    end else begin
      scan_slot <= scan_slot_next;
      tag_frozen <= |held_age_frozen;
    end
  end

endmodule
