// Merge tree. Whenever the merge register is empty or the queue takes its event, it loads the oldest
// head front, ties to the lower channel. The fronts are ordered pairwise by the signed difference of their
// tags, all fifteen pairs side by side, so one comparator stands between the head registers and the merge
// register. The same matrix, extended by the merge register, gives the oldest held tag, from which the scan
// slot tag - max(2, A) and the freeze flag (A >= 16384) are registered, A being the largest age held.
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

  logic [5:0]  older_or_equal [6];
  logic [5:0]  chosen_over [6];
  logic [5:0]  select;
  logic [5:0]  merge_older_front;
  logic        any_front;
  logic        any_held;
  logic        merge_oldest;
  logic        load;
  logic [15:0] front_tag;
  logic [49:0] front_event;
  logic [2:0]  front_channel;
  logic [15:0] oldest_tag;
  logic [15:0] oldest_age;
  logic [15:0] tag_before;
  logic [6:0]  recent;
  logic        oldest_recent;
  logic [15:0] scan_slot_next;

  // Pairwise order of the fronts. Every held tag lies within 16,384 slots behind the tag counter because
  // of the freeze, so the sign of the 16-bit difference of two tags orders them exactly as their ages do.
  for (genvar c = 0; c < 6; c++) begin : row
    for (genvar d = 0; d < 6; d++) begin : column
      if (c == d) begin : self
        assign older_or_equal[c][d] = 1'b1;
      end else if (c < d) begin : lower
        assign older_or_equal[c][d] = $signed(head_tag[16*d +: 16] - head_tag[16*c +: 16]) >= 16'sd0;
      end else begin : higher
        assign older_or_equal[c][d] = !older_or_equal[d][c];
      end
      assign chosen_over[c][d] = !head_valid[d] || older_or_equal[c][d];
    end
  end

  // Merge register against each front
  for (genvar c = 0; c < 6; c++) begin : merge_column
    assign merge_older_front[c] = !head_valid[c] || $signed(head_tag[16*c +: 16] - merge_tag) >= 16'sd0;
  end

  // Oldest front
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      select[c] = head_valid[c] && (&chosen_over[c]);
    end
  end

  assign any_front = |head_valid;
  assign any_held = any_front || merge_valid;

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

  // Oldest held tag and its age A
  assign merge_oldest = merge_valid && (&merge_older_front);
  assign oldest_tag = merge_oldest ? merge_tag : front_tag;
  assign oldest_age = any_held ? tag - oldest_tag : 16'd0;

  // Held tags of age 0 or 1, found beside the matrix so that the scan slot waits for no subtraction
  assign tag_before = tag - 16'd1;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      recent[c] = head_tag[16*c +: 16] == tag || head_tag[16*c +: 16] == tag_before;
    end
    recent[6] = merge_tag == tag || merge_tag == tag_before;
  end

  assign oldest_recent = merge_oldest ? recent[6] : |(select & recent[5:0]);

  // With A of two or more, tag - A is the oldest held tag.
  assign scan_slot_next = (any_held && !oldest_recent) ? oldest_tag : tag - 16'd2;

  // Merge register
  assign load = !merge_valid || merge_taken;
  assign head_pop = {6{load}} & select;
  assign held_empty = !any_held;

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
      tag_frozen <= oldest_age >= 16'd16384;
    end
  end

endmodule
