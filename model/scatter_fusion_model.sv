// Cycle-level reference model of scatter_fusion, stepped once per clk edge.

package scatter_fusion_model_pkg;

  localparam int CHANNELS = 6;
  localparam int THRESHOLDS = 7;
  localparam int OUTPUT_ROOM = 512;
  localparam int HEAD_DEPTH = 4;
  localparam int DELAY_SLOTS = 1024;

  typedef enum int {
    RETIRED_BY_AGE,
    RETIRED_AS_VICTIM,
    RETIRED_BY_FLUSH
  } retire_kind_t;

  typedef struct {
    bit [63:0] data;
    longint retire_cycle;
    longint reference_cycle;
    retire_kind_t kind;
    bit bound_applies;
  } record_t;

  typedef struct {
    bit valid;
    bit expired;
    bit [15:0] angle;
    bit [17:0] radius;
    bit [15:0] amplitude[CHANNELS];
    bit [5:0] mask;
    bit [15:0] latest;
    retire_kind_t expiry_kind;
    longint expiry_cycle;
    bit bound_applies;
  } entry_t;

  typedef struct {
    bit [63:0] data;
    bit [15:0] tag;
  } head_event_t;

  typedef struct {
    longint entry_cycle;
    bit [63:0] data;
  } delayed_event_t;

  function automatic entry_t empty_entry();
    entry_t entry;
    entry.valid = 0;
    entry.expired = 0;
    entry.angle = 0;
    entry.radius = 0;
    foreach (entry.amplitude[c])
      entry.amplitude[c] = 0;
    entry.mask = 0;
    entry.latest = 0;
    entry.expiry_kind = RETIRED_BY_AGE;
    entry.expiry_cycle = 0;
    entry.bound_applies = 0;
    return entry;
  endfunction

  // Sizer arithmetic
  function automatic bit [5:0] segment_of(bit [34:0] sum);
    bit [31:0] v;
    int p;
    v = sum[34:3];
    if (v == 0)
      return 6'd0;
    p = 31;
    while (!v[p])
      p--;
    if (p == 0)
      return 6'd0;
    return 6'(2 * p + int'(v[p-1]));
  endfunction

  function automatic bit [15:0] normalized_of(bit [34:0] sum);
    int e;
    if (sum == 0)
      return 16'd0;
    e = 34;
    while (!sum[e])
      e--;
    if (e >= 15)
      return 16'(sum >> (e - 15));
    return sum[15:0];
  endfunction

  function automatic bit [34:0] sum_of(bit [15:0] amplitude[CHANNELS], bit [5:0] mask, bit [15:0] gain[CHANNELS]);
    bit [34:0] sum;
    sum = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        sum += 35'(amplitude[c]) * 35'(gain[c]);
    return sum;
  endfunction

  function automatic bit [15:0] size_of(bit [34:0] sum, bit [47:0] word);
    longint x;
    longint offset;
    longint slope;
    longint base;
    longint size;
    x = longint'(normalized_of(sum));
    offset = longint'(word[15:0]);
    slope = longint'(word[31:16]);
    base = longint'(word[47:32]);
    size = base + ((slope * (x - offset)) >>> 8);
    if (size < 0)
      size = 0;
    if (size > 65535)
      size = 65535;
    return 16'(size);
  endfunction

  class scatter_fusion_model;

    int entries;

    // Register file
    bit [5:0] control;
    bit [7:0] retire_age;
    bit [14:0] angle_window;
    bit [16:0] radius_window;
    bit [1:0] recipe;
    bit [8:0] offset[CHANNELS];
    bit [15:0] gain[CHANNELS];
    bit [15:0] threshold[THRESHOLDS];
    bit [7:0] calibration_address;
    bit [31:0] calibration_write_low;
    bit [15:0] calibration_write_high;
    bit [31:0] calibration_read_low;
    bit [15:0] calibration_read_high;
    bit [15:0] drop_count[CHANNELS];
    bit [31:0] victim_count;
    bit [31:0] defect_count;

    // Calibration memory, kept through a core reset
    bit [47:0] calibration[256];
    bit calibration_known[256];
    int unknown_words_used;

    // Reset synchronizer image and time base
    bit [4:0] reset_stages;
    bit running;
    longint cycle;
    longint start_edge;
    bit [15:0] tag;
    bit [15:0] scan_slot;
    bit frozen;
    bit flush_pending;

    // Channels and merge
    longint last_arrival_slot[CHANNELS];
    bit delay_valid[CHANNELS][DELAY_SLOTS];
    delayed_event_t delay_event[CHANNELS][DELAY_SLOTS];
    int delay_pending[CHANNELS];
    head_event_t head[CHANNELS][HEAD_DEPTH];
    int head_count[CHANNELS];
    bit merge_valid;
    head_event_t merge_event;
    int merge_channel;

    // Queue
    entry_t queue[];
    int first_candidate;
    int second_candidate;
    int written_entry;

    // Output
    int output_count;
    record_t records[$];

    // Statistics
    longint events_taken;
    longint events_accepted;
    longint retirements;
    longint victims;
    longint frozen_cycles;
    longint drops_total;

    function new(int entries);
      this.entries = entries;
      queue = new[entries];
      for (int i = 0; i < 256; i++)
        calibration_known[i] = 0;

      unknown_words_used = 0;
      reset_stages = 0;
      running = 0;
      start_edge = 0;
      clear_core();
    endfunction

    function void clear_core();
      control = 0;
      retire_age = 2;
      angle_window = 15'h40;
      radius_window = 17'h40;
      recipe = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        offset[c] = 1;
        gain[c] = 1;
        drop_count[c] = 0;
        last_arrival_slot[c] = -1;
        clear_delay(c);
        head_count[c] = 0;
      end
      for (int k = 0; k < THRESHOLDS; k++)
        threshold[k] = 0;
      calibration_address = 0;
      calibration_write_low = 0;
      calibration_write_high = 0;
      calibration_read_low = 0;
      calibration_read_high = 0;
      victim_count = 0;
      defect_count = 0;
      cycle = 0;
      tag = 0;
      scan_slot = 0;
      frozen = 0;
      flush_pending = 0;
      merge_valid = 0;
      merge_channel = 0;
      merge_event = '{default: 0};
      for (int i = 0; i < entries; i++)
        queue[i] = empty_entry();
      first_candidate = -1;
      second_candidate = -1;
      written_entry = -1;
      output_count = 0;
      records.delete();
    endfunction

    function void clear_delay(int c);
      for (int i = 0; i < DELAY_SLOTS; i++)
        delay_valid[c][i] = 0;
      delay_pending[c] = 0;
    endfunction

    // Status
    function bit core_in_reset();
      return !reset_stages[1] || !reset_stages[4];
    endfunction

    function int open_entries();
      int n;
      n = 0;
      for (int i = 0; i < entries; i++)
        if (queue[i].valid)
          n++;
      return n;
    endfunction

    function bit heads_empty();
      for (int c = 0; c < CHANNELS; c++)
        if (head_count[c] != 0)
          return 0;
      return !merge_valid;
    endfunction

    function bit idle();
      return control == 0 && heads_empty() && open_entries() == 0;
    endfunction

    function bit in_flight_empty();
      for (int c = 0; c < CHANNELS; c++)
        if (delay_pending[c] != 0)
          return 0;
      return heads_empty();
    endfunction

    function bit drained();
      return in_flight_empty() && open_entries() == 0 && output_count == 0;
    endfunction

    function int oldest_age();
      int age;
      int best;
      best = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < head_count[c]; k++) begin
          age = int'(16'(tag - head[c][k].tag));
          if (age > best)
            best = age;
        end
      if (merge_valid) begin
        age = int'(16'(tag - merge_event.tag));
        if (age > best)
          best = age;
      end
      return best;
    endfunction

    function bit [63:0] size_record(entry_t entry, bit victim);
      bit [34:0] sum;
      bit [7:0] address;
      bit [15:0] size;
      int bin;
      sum = sum_of(entry.amplitude, entry.mask, gain);
      address = {recipe, segment_of(sum)};
      if (!calibration_known[address])
        unknown_words_used++;
      size = size_of(sum, calibration[address]);
      bin = 0;
      for (int k = 0; k < THRESHOLDS; k++)
        if (size >= threshold[k])
          bin++;
      return {size, 3'(bin), entry.angle, entry.radius, entry.mask, victim, 4'b0000};
    endfunction

    function bit joins_entry(entry_t entry, head_event_t event_in);
      bit [15:0] angle;
      bit [17:0] radius;
      bit [15:0] forward;
      bit [15:0] backward;
      int distance;
      angle = event_in.data[63:48];
      radius = event_in.data[47:30];
      forward = angle - entry.angle;
      backward = entry.angle - angle;
      if ((forward < backward ? forward : backward) > angle_window)
        return 0;
      distance = int'(radius) - int'(entry.radius);
      if (distance < 0)
        distance = -distance;
      if (distance > int'(radius_window))
        return 0;
      if (16'(event_in.tag - entry.latest) > 16'(retire_age))
        return 0;
      return 1;
    endfunction

    // Victim ranking: expired first, then oldest latest slot, then lower number
    function void rank_candidates();
      int order[$];
      int best;
      first_candidate = -1;
      second_candidate = -1;
      for (int pass = 0; pass < 2; pass++) begin
        best = -1;
        for (int i = 0; i < entries; i++) begin
          if (!queue[i].valid || i == first_candidate)
            continue;
          if (best < 0 || ranks_before(i, best))
            best = i;
        end
        if (pass == 0)
          first_candidate = best;
        else
          second_candidate = best;
      end
    endfunction

    function bit ranks_before(int a, int b);
      bit [15:0] age_a;
      bit [15:0] age_b;
      if (queue[a].expired != queue[b].expired)
        return queue[a].expired;
      age_a = tag - queue[a].latest;
      age_b = tag - queue[b].latest;
      if (age_a != age_b)
        return age_a > age_b;
      return a < b;
    endfunction

    // One clk edge. The inputs are those sampled at this edge.
    function void clock_edge(bit reset_pin, bit channel_valid[CHANNELS], bit [63:0] channel_data[CHANNELS],
                             bit record_taken, longint edge_index);
      if (reset_stages[4])
        step(channel_valid, channel_data, record_taken, edge_index - 1);
      reset_stages = {reset_stages[3:0], reset_pin};
      if (!reset_stages[4]) begin
        if (running || cycle != 0)
          clear_core();
        running = 0;
      end else if (!running) begin
        running = 1;
        cycle = 0;
        start_edge = edge_index;
      end
    endfunction

    function void step(bit channel_valid[CHANNELS], bit [63:0] channel_data[CHANNELS], bit record_taken,
                       longint bench_cycle);
      int age_now;
      bit take;
      bit victim_retired;
      int target;
      int retired;
      bit flush;
      entry_t next[];
      bit newly_aged[];
      int best_channel;
      int best_age;
      int age;
      bit popped[CHANNELS];
      longint slot;
      head_event_t event_in;
      entry_t fresh;
      int read_index;
      int write_index;

      age_now = oldest_age();
      flush = flush_pending;
      flush_pending = 0;
      take = merge_valid && output_count < OUTPUT_ROOM;
      victim_retired = 0;
      target = -1;
      retired = -1;
      next = new[entries];
      newly_aged = new[entries];
      if (frozen)
        frozen_cycles++;

      // Expiry from the state before this cycle's event
      for (int i = 0; i < entries; i++) begin
        next[i] = queue[i];
        newly_aged[i] = 0;
        // The age test comes first, so a flush in the cycle of an age expiry leaves the entry expired by age
        if (queue[i].valid && !queue[i].expired) begin
          if ($signed(16'(scan_slot - queue[i].latest)) > $signed({8'b0, retire_age})) begin
            next[i].expired = 1;
            next[i].expiry_kind = RETIRED_BY_AGE;
            next[i].expiry_cycle = bench_cycle + 1;
            newly_aged[i] = 1;
          end else if (flush) begin
            next[i].expired = 1;
            next[i].expiry_kind = RETIRED_BY_FLUSH;
            next[i].expiry_cycle = bench_cycle + 1;
            next[i].bound_applies = 0;
          end
        end
      end

      // Match, allocate or take a victim
      if (take) begin
        event_in = merge_event;
        events_taken++;
        for (int i = 0; i < entries && target < 0; i++)
          if (queue[i].valid && !queue[i].expired && joins_entry(queue[i], event_in))
            target = i;
        if (target >= 0) begin
          fresh = next[target];
          if (event_in.data[29:14] > fresh.amplitude[merge_channel])
            fresh.amplitude[merge_channel] = event_in.data[29:14];
          fresh.mask[merge_channel] = 1;
          fresh.latest = event_in.tag;
          next[target] = fresh;
        end else begin
          for (int i = 0; i < entries && target < 0; i++)
            if (!queue[i].valid)
              target = i;
          if (target < 0) begin
            target = (first_candidate == written_entry) ? second_candidate : first_candidate;
            victim_retired = 1;
            retire(queue[target], 1, RETIRED_AS_VICTIM, bench_cycle, bench_cycle, output_count == 0);
          end
          fresh = empty_entry();
          fresh.valid = 1;
          fresh.angle = event_in.data[63:48];
          fresh.radius = event_in.data[47:30];
          fresh.amplitude[merge_channel] = event_in.data[29:14];
          fresh.mask[merge_channel] = 1;
          fresh.latest = event_in.tag;
          next[target] = fresh;
          newly_aged[target] = 0;
        end
      end

      // Retire port for expired entries, those expired by age first
      if (output_count < OUTPUT_ROOM && !victim_retired) begin
        for (int i = 0; i < entries && retired < 0; i++)
          if (queue[i].valid && queue[i].expired && queue[i].expiry_kind != RETIRED_BY_FLUSH)
            retired = i;
        for (int i = 0; i < entries && retired < 0; i++)
          if (queue[i].valid && queue[i].expired)
            retired = i;
        if (retired >= 0) begin
          retire(queue[retired], 0, queue[retired].expiry_kind, bench_cycle, queue[retired].expiry_cycle,
                 queue[retired].bound_applies);
          next[retired] = empty_entry();
        end
      end

      // Victim candidates from this cycle's state
      rank_candidates();
      written_entry = take ? target : -1;

      // Merge register
      foreach (popped[c])
        popped[c] = 0;
      if (!merge_valid || take) begin
        best_channel = -1;
        best_age = -1;
        for (int c = 0; c < CHANNELS; c++)
          if (head_count[c] != 0) begin
            age = int'(16'(tag - head[c][0].tag));
            if (age > best_age) begin
              best_age = age;
              best_channel = c;
            end
          end
        if (best_channel >= 0) begin
          merge_valid = 1;
          merge_event = head[best_channel][0];
          for (int k = 1; k < HEAD_DEPTH; k++)
            head[best_channel][k-1] = head[best_channel][k];
          head_count[best_channel]--;
          merge_channel = best_channel;
          popped[best_channel] = 1;
        end else
          merge_valid = 0;
      end

      // Delay line read into the head FIFOs
      for (int c = 0; c < CHANNELS; c++) begin
        read_index = int'((cycle / 8) % DELAY_SLOTS);
        if (cycle % 8 == 3 && delay_valid[c][read_index] && delay_event[c][read_index].entry_cycle == cycle) begin
          delay_valid[c][read_index] = 0;
          delay_pending[c]--;
          if (frozen || head_count[c] >= HEAD_DEPTH)
            count_drop(c);
          else begin
            head[c][head_count[c]].data = delay_event[c][read_index].data;
            head[c][head_count[c]].tag = tag;
            head_count[c]++;
          end
        end
      end

      // Arrivals
      slot = cycle / 8;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_valid[c] && control[c] && channel_data[c][13:0] != 0) begin
          if (last_arrival_slot[c] == slot)
            count_drop(c);
          else begin
            last_arrival_slot[c] = slot;
            write_index = int'((slot + longint'(offset[c])) % DELAY_SLOTS);
            delay_valid[c][write_index] = 1;
            delay_event[c][write_index].entry_cycle = 8 * (slot + longint'(offset[c])) + 3;
            delay_event[c][write_index].data = channel_data[c];
            delay_pending[c]++;
            events_accepted++;
          end
        end
      end

      // Output count
      if (record_taken) begin
        output_count--;
        defect_count++;
        void'(records.pop_front());
      end
      if (victim_retired || retired >= 0)
        output_count++;
      if (victim_retired) begin
        victim_count++;
        victims++;
      end

      for (int i = 0; i < entries; i++) begin
        if (newly_aged[i])
          next[i].bound_applies = (output_count == 0);
        queue[i] = next[i];
      end

      // Scan slot, freeze and tag counter
      scan_slot = tag - 16'(age_now > 2 ? age_now : 2);
      if (cycle % 8 == 7 && !frozen)
        tag++;
      frozen = (age_now >= 16384);
      cycle++;
    endfunction

    function void retire(entry_t entry, bit victim, retire_kind_t kind, longint bench_cycle, longint reference,
                         bit bound);
      record_t record;
      record.data = size_record(entry, victim);
      record.retire_cycle = bench_cycle;
      record.reference_cycle = reference;
      record.kind = kind;
      record.bound_applies = bound;
      records.push_back(record);
      retirements++;
    endfunction

    function void count_drop(int c);
      drops_total++;
      if (drop_count[c] != 16'hFFFF)
        drop_count[c]++;
    endfunction

    // Register access. Responses are 0 for OKAY and 2 for SLVERR.
    function int decode(bit [11:0] address);
      bit [11:0] a;
      a = {address[11:2], 2'b00};
      if (a <= 12'h01C && a != 12'h00C)
        return 1;
      if (a >= 12'h020 && a <= 12'h034)
        return 1;
      if (a >= 12'h040 && a <= 12'h054)
        return 1;
      if (a >= 12'h060 && a <= 12'h078)
        return 1;
      if (a >= 12'h080 && a <= 12'h090)
        return 1;
      if (a >= 12'h0A0 && a <= 12'h0B4)
        return 1;
      if (a >= 12'h0C0 && a <= 12'h0CC)
        return 1;
      return 0;
    endfunction

    function bit is_read_only(bit [11:0] a);
      return a == 12'h008 || a == 12'h08C || a == 12'h090 || a == 12'h0C8 || a == 12'h0CC;
    endfunction

    function bit is_locked(bit [11:0] a);
      return a == 12'h010 || a == 12'h014 || a == 12'h018 || (a >= 12'h020 && a <= 12'h034);
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      bit [11:0] a;
      a = {address[11:2], 2'b00};
      case (a)
        12'h000: return 32'(control);
        12'h004: return 0;
        12'h008: return {27'b0, output_count == OUTPUT_ROOM, output_count >= 384, idle(), output_count == 0, open_entries() == 0};
        12'h010: return 32'(retire_age);
        12'h014: return 32'(angle_window);
        12'h018: return 32'(radius_window);
        12'h01C: return 32'(recipe);
        12'h080: return 32'(calibration_address);
        12'h084: return calibration_write_low;
        12'h088: return 32'(calibration_write_high);
        12'h08C: return calibration_read_low;
        12'h090: return 32'(calibration_read_high);
        12'h0C0: return victim_count;
        12'h0C4: return defect_count;
        12'h0C8: return 32'(output_count);
        12'h0CC: return {19'b0, 5'(entries), 3'b0, 5'(open_entries())};
        default: ;
      endcase
      if (a >= 12'h020 && a <= 12'h034)
        return 32'(offset[(a - 12'h020) >> 2]);
      if (a >= 12'h040 && a <= 12'h054)
        return 32'(gain[(a - 12'h040) >> 2]);
      if (a >= 12'h060 && a <= 12'h078)
        return 32'(threshold[(a - 12'h060) >> 2]);
      if (a >= 12'h0A0 && a <= 12'h0B4)
        return 32'(drop_count[(a - 12'h0A0) >> 2]);
      return 0;
    endfunction

    function int write_response(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] a;
      a = {address[11:2], 2'b00};
      if (!running || core_in_reset())
        return 2;
      if (!decode(a) || strobe != 4'hF || is_read_only(a))
        return 2;
      if (is_locked(a) && !idle())
        return 2;
      if (a >= 12'h020 && a <= 12'h034 && data[8:0] == 0)
        return 2;
      if (a == 12'h004 && data[1] && data[2])
        return 2;
      return 0;
    endfunction

    function int read_response(bit [11:0] address);
      if (!running || core_in_reset())
        return 2;
      if (!decode(address))
        return 2;
      return 0;
    endfunction

    // Applied after the edge's step, so the value is seen from the next cycle
    function void write_apply(bit [11:0] address, bit [31:0] data);
      bit [11:0] a;
      bit [5:0] disabled;
      a = {address[11:2], 2'b00};
      case (a)
        12'h000: begin
          disabled = control & ~data[5:0];
          for (int c = 0; c < CHANNELS; c++)
            if (disabled[c]) begin
              clear_delay(c);
              last_arrival_slot[c] = -1;
            end
          control = data[5:0];
        end
        12'h004: begin
          if (data[0])
            flush_pending = 1;
          if (data[1]) begin
            calibration[calibration_address] = {calibration_write_high, calibration_write_low};
            calibration_known[calibration_address] = 1;
            calibration_address++;
          end else if (data[2]) begin
            {calibration_read_high, calibration_read_low} = calibration[calibration_address];
            calibration_address++;
          end
        end
        12'h010: retire_age = data[7:0];
        12'h014: angle_window = data[14:0];
        12'h018: radius_window = data[16:0];
        12'h01C: recipe = data[1:0];
        12'h080: calibration_address = data[7:0];
        12'h084: calibration_write_low = data;
        12'h088: calibration_write_high = data[15:0];
        12'h0C0: victim_count = 0;
        12'h0C4: defect_count = 0;
        default: ;
      endcase
      if (a >= 12'h020 && a <= 12'h034)
        offset[(a - 12'h020) >> 2] = data[8:0];
      if (a >= 12'h040 && a <= 12'h054)
        gain[(a - 12'h040) >> 2] = data[15:0];
      if (a >= 12'h060 && a <= 12'h078)
        threshold[(a - 12'h060) >> 2] = data[15:0];
      if (a >= 12'h0A0 && a <= 12'h0B4)
        drop_count[(a - 12'h0A0) >> 2] = 0;
    endfunction

  endclass

endpackage
