--- a/tb/scatter_fusion_tb.sv
+++ b/tb/scatter_fusion_tb.sv
@@ -36,6 +36,7 @@
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_BURSTS = 3;
+  localparam int READY_PLAN = 4;
 
   class axi_operation;
     bit write;
@@ -215,6 +216,10 @@
   longint latency_max = -1;
   longint latency_count = 0;
 
+  // Writer pulses by edge for READY_PLAN, and the model's output count as a read at each edge sees it
+  bit ready_plan[longint];
+  int level_history[longint];
+
   // First edge of the model's latest idle stretch
   longint idle_first_edge = -1;
   bit idle_before = 0;
@@ -365,6 +370,9 @@
     text = $sformatf("%s 0x%03h data 0x%08h: response %0d data 0x%08h, expected %0d data 0x%08h",
                      op.write ? "write" : "read", op.address, op.data, op.response, op.read_data,
                      op.expected_response, op.expected_data);
+    if (!op.write && {op.address[11:2], 2'b00} == STATUS && op.response == 0 &&
+        ((op.read_data[4] && !op.read_data[3]) || (op.read_data[1] && op.read_data[3]) || op.read_data[31:5] != 0))
+      fail({"STATUS flags inconsistent: ", text});
     if (must_error) begin
       if (op.response != 2 || (!op.write && op.read_data != 0))
         fail({"request outstanding in core reset not refused: ", text});
@@ -909,6 +917,7 @@
       READY_HIGH: return 1;
       READY_LOW: return 0;
       READY_RANDOM: return driver_pick(0, 99) < ready_percent;
+      READY_PLAN: return ready_plan.exists(edge_index + 1);
       default: begin
         if (ready_run <= 0) begin
           ready_level = !ready_level;
@@ -940,6 +949,9 @@
     end
 
     record_counters(k);
+    level_history[k] = model.output_count;
+    if (level_history.exists(k - 4096))
+      level_history.delete(k - 4096);
     if (model.idle() && !idle_before)
       idle_first_edge = k;
     idle_before = model.idle();
@@ -2736,6 +2748,323 @@
     read_counters();
   endtask
 
+  // Output level flags of STATUS. Reads are placed on exact edges around the output count's crossings of
+  // 384 and 512, in both directions, with the writer stalled and released one record at a time.
+
+  // Crossings seen by targeted reads: register (STATUS, OUTPUT_LEVEL), level (384, 512), direction (rise,
+  // fall) and read edge against the first edge that shows the new count (-1, 0, +1)
+  int flag_cover[2][2][2][3];
+  longint flag_reads = 0;
+
+  function automatic void note_flag_read(axi_operation op);
+    int r;
+    int level;
+    longint e;
+    r = ({op.address[11:2], 2'b00} == STATUS) ? 0 : 1;
+    flag_reads++;
+    for (int d = -1; d <= 1; d++) begin
+      e = op.perform_edge - d;
+      if (!level_history.exists(e - 1) || !level_history.exists(e))
+        continue;
+      for (int l = 0; l < 2; l++) begin
+        level = l ? 512 : 384;
+        if (level_history[e - 1] < level && level_history[e] >= level)
+          flag_cover[r][l][0][d + 1]++;
+        if (level_history[e - 1] >= level && level_history[e] < level)
+          flag_cover[r][l][1][d + 1]++;
+      end
+    end
+  endfunction
+
+  // First case of a level and direction without a read, as register and read edge
+  function automatic bit open_case(int l, int dir, output bit [11:0] address, output int d);
+    for (int dd = -1; dd <= 1; dd++)
+      for (int r = 0; r < 2; r++)
+        if (flag_cover[r][l][dir][dd + 1] == 0) begin
+          address = r ? OUTPUT_LEVEL : STATUS;
+          d = dd;
+          return 1;
+        end
+    return 0;
+  endfunction
+
+  task automatic wait_axi_idle();
+    while (write_state != 0 || read_state != 0 || write_requests.size() != 0 || read_requests.size() != 0 ||
+           perform_queue.size() != 0)
+      @(posedge clk);
+  endtask
+
+  // Read performed at a given clk edge. A read is performed one clk period after its s_axi_aclk handshake,
+  // so an edge of the other parity is reached behind a STATUS write (refused) taken at the same edge.
+  task automatic read_at(bit [11:0] address, longint target, output axi_operation op);
+    axi_operation pad;
+    wait_axi_idle();
+    if (target < edge_index + 6)
+      fail($sformatf("bench setup: read at edge %0d asked for at edge %0d", target, edge_index));
+    op = new(0, address, 0, 0);
+    pad = null;
+    if (target % 2 == 1)
+      op.not_before = target - 3;
+    else begin
+      op.not_before = target - 4;
+      pad = new(1, STATUS, random_word(), 4'hF);
+      pad.not_before = target - 4;
+      write_requests.push_back(pad);
+    end
+    read_requests.push_back(op);
+    wait_done(op);
+    if (pad != null)
+      wait_done(pad);
+    if (op.perform_edge != target)
+      fail($sformatf("bench setup: read of 0x%03h performed at edge %0d, not %0d", address, op.perform_edge, target));
+  endtask
+
+  // One record taken by the writer, with a read j edges after the first edge that shows the lower count
+  task automatic take_with_read(bit [11:0] address, int j);
+    axi_operation op;
+    longint p;
+    longint t;
+    bit [31:0] taken_before;
+    wait_axi_idle();
+    taken_before = model.defect_count;
+    p = edge_index + 10;
+    t = p - j - 1;
+    ready_plan[t] = 1;
+    read_at(address, p, op);
+    while (edge_index < t + 3)
+      @(posedge clk);
+    note_flag_read(op);
+    if (model.defect_count != taken_before + 1)
+      fail($sformatf("bench setup: writer pulse at edge %0d took %0d records", t, model.defect_count - taken_before));
+  endtask
+
+  // Clusters of one event each, six to a slot as in flood
+  function automatic void fill_events(longint first_slot, int n, ref int serial);
+    for (int i = 0; i < n; i++) begin
+      put_single(first_slot + i / CHANNELS, i % CHANNELS, 16'(16'(serial % 24) * 16'h0200), 18'(serial),
+                 16'(pick(1, 65535)), pick(0, 7));
+      serial++;
+    end
+  endfunction
+
+  task automatic wait_quiet(int limit);
+    int waited;
+    waited = 0;
+    while (schedule_pending() || !model.in_flight_empty() || model.open_entries() != 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("bench setup: clusters still open after %0d cycles", limit));
+        return;
+      end
+    end
+  endtask
+
+  // Output count brought to a value with nothing else in flight, the writer stalled
+  task automatic settle_count(int target, ref int serial);
+    for (int round = 0; round < 20; round++) begin
+      wait_quiet(20000);
+      if (model.output_count == target)
+        return;
+      if (model.output_count > target) begin
+        ready_plan[edge_index + 3] = 1;
+        cycles(12);
+      end else
+        fill_events(reachable_slot(2), target - model.output_count, serial);
+    end
+    fail($sformatf("bench setup: output count %0d, not %0d", model.output_count, target));
+  endtask
+
+  task automatic read_status_expect(bit [31:0] value);
+    bit [31:0] data;
+    axi_read(STATUS, data);
+    if (data != value)
+      fail($sformatf("STATUS 0x%02h at output count %0d with the channels disabled, expected 0x%02h", data,
+                     model.output_count, value));
+  endtask
+
+  task automatic test_output_flags();
+    axi_operation op;
+    bit [11:0] address;
+    int d;
+    int serial;
+    longint slot;
+    longint reference;
+    longint crossing;
+    int latency;
+    int low;
+    int covered;
+    longint anchor;
+    longint released;
+    bit [31:0] taken_before;
+
+    configure(2, 16'h40, 17'h40, 1, 6);
+    load_calibration(0, 0, 64);
+    set_thresholds();
+    enable_channels(6'h3F);
+    axi_delays = 0;
+    ready_mode = READY_PLAN;
+    serial = 0;
+
+    // Writer stalled, output count 383 with nothing open
+    fill_events(reachable_slot(2), 383, serial);
+    settle_count(383, serial);
+    axi_read_check(STATUS);
+    axi_read_check(OUTPUT_LEVEL);
+    axi_write(CONTROL, 0);
+    read_status_expect(32'h05);
+    enable_channels(6'h3F);
+
+    // Across 383 to 384 and back with one cluster at a time. The first round finds the retirement edge,
+    // later rounds read around it and around the writer's take.
+    latency = -1;
+    for (int round = 0; round < 16; round++) begin
+      if (round != 0 && !open_case(0, 0, address, d) && !open_case(0, 1, address, d))
+        break;
+      slot = reachable_slot(2);
+      reference = model.start_edge + 8 * slot;
+      put_single(slot, 0, 16'(16'h4000 + round * 16'h0400), 18'h2000, 16'(pick(1, 65535)), 0);
+      if (latency >= 0 && open_case(0, 0, address, d)) begin
+        read_at(address, reference + latency + d, op);
+        while (edge_index < op.perform_edge + 3)
+          @(posedge clk);
+        note_flag_read(op);
+      end
+      while (model.output_count < 384 && edge_index < reference + 400)
+        @(posedge clk);
+      cycles(2);
+      crossing = -1;
+      for (longint e = reference; e <= edge_index; e++)
+        if (crossing < 0 && level_history.exists(e) && level_history[e] >= 384)
+          crossing = e;
+      if (crossing < 0 || model.output_count != 384) begin
+        fail($sformatf("bench setup: lone cluster of round %0d left output count %0d", round, model.output_count));
+        break;
+      end
+      if (latency >= 0 && crossing - reference != latency)
+        $display("output flags: retirement %0d edges after the aligned slot, %0d before", crossing - reference,
+                 latency);
+      latency = int'(crossing - reference);
+      if (round == 0) begin
+        wait_quiet(1000);
+        axi_write(CONTROL, 0);
+        read_status_expect(32'h0D);
+        enable_channels(6'h3F);
+      end
+      if (open_case(0, 1, address, d))
+        take_with_read(address, d);
+      else
+        take_with_read(STATUS, pick(-1, 1));
+    end
+
+    // Output count to 512, then a full queue and full heads kept topped up until the one-in-four pattern
+    // ends, so that every record taken is replaced in the next cycle. Most of these events are dropped.
+    fill_events(reachable_slot(2), 512 - model.output_count + 480, serial);
+    for (int waited = 0; waited < 8000 && model.output_count < 512; waited++)
+      @(posedge clk);
+    cycles(8 * 12);
+    if (model.open_entries() != model.entries || model.heads_empty())
+      fail("bench setup: output count 512 without a full queue and held events");
+    axi_read_check(STATUS);
+    axi_read_check(OUTPUT_LEVEL);
+
+    // One record at a time: 512 to 511 and back to 512 in the next cycle, reads from the edge before the
+    // fall to the edge after the rise
+    for (int r = 0; r < 2; r++)
+      for (int j = -1; j <= 2; j++) begin
+        take_with_read(r ? OUTPUT_LEVEL : STATUS, j);
+        cycles(40);
+      end
+
+    // Writer ready one cycle in four at 512, a STATUS read in each phase of the pattern
+    taken_before = model.defect_count;
+    anchor = edge_index + 12;
+    for (int m = 0; m < 32; m++)
+      ready_plan[anchor + 4 * m] = 1;
+    low = 512;
+    for (int m = 0; m < 8; m++) begin
+      read_at(STATUS, anchor + 2 + 13 * m, op);
+      note_flag_read(op);
+    end
+    while (edge_index < anchor + 4 * 32 + 2) begin
+      @(posedge clk);
+      if (model.output_count < low)
+        low = model.output_count;
+    end
+    $display("output flags: one in four, %0d records taken in 32 pulses, output count %0d to 512",
+             model.defect_count - taken_before, low);
+
+    // AXI reset alone at a high count, then STATUS as the first access
+    if (model.output_count < 384)
+      fail("bench setup: output count below 384 before the AXI reset");
+    axi_reset(2);
+    axi_read_check(STATUS);
+    axi_read_check(OUTPUT_LEVEL);
+
+    // Released one record at a time from 512 to below 384
+    for (int n = 0; n < 400 && model.output_count > 380; n++) begin
+      if (model.output_count == 512 && open_case(1, 1, address, d))
+        take_with_read(address, d);
+      else if (model.output_count == 384 && open_case(0, 1, address, d))
+        take_with_read(address, d);
+      else
+        take_with_read((n % 2) ? OUTPUT_LEVEL : STATUS, n % 3 - 1);
+    end
+
+    // Every channel disabled at 512 with nothing open: idle and output full together
+    settle_count(512, serial);
+    axi_write(CONTROL, 0);
+    cycles(4);
+    read_status_expect(32'h1D);
+    axi_read_check(OUTPUT_LEVEL);
+    axi_write_expect(STATUS, random_word(), 2);
+    read_status_expect(32'h1D);
+
+    // Core reset alone at 512, STATUS as the first access after it
+    core_reset(4);
+    released = edge_index + 1;
+    while (edge_index < released + 2)
+      @(posedge clk);
+    op = new(0, STATUS, 0, 0);
+    read_requests.push_back(op);
+    wait_done(op);
+    if (op.handshake_edge <= released + 4)
+      fail("read taken while the core was in reset");
+    axi_read_check(OUTPUT_LEVEL);
+    axi_delays = 1;
+    ready_mode = READY_HIGH;
+    wait_drained(4000);
+    read_counters();
+
+    // Every crossing read in its cycle and one cycle either side
+    covered = 0;
+    for (int r = 0; r < 2; r++)
+      for (int l = 0; l < 2; l++)
+        for (int dir = 0; dir < 2; dir++)
+          for (int dd = 0; dd < 3; dd++)
+            if (flag_cover[r][l][dir][dd] != 0)
+              covered++;
+            else
+              fail($sformatf("bench setup: no %s read at edge %0d of a %s across %0d", r ? "OUTPUT_LEVEL" : "STATUS",
+                             dd - 1, dir ? "fall" : "rise", l ? 512 : 384));
+    $display("output flags: %0d targeted reads, %0d of 24 crossing cases read", flag_reads, covered);
+  endtask
+
+  // Second sequence of a run from the core's reset state. Every record of the first sequence must have
+  // reached the writer before the reset clears the model's list.
+  task automatic restart_core();
+    axi_write(CONTROL, 0);
+    wait_drained(4000);
+    if (model.records.size() != 0)
+      fail($sformatf("%0d records never reached the writer before the core reset", model.records.size()));
+    core_reset(4);
+    while (model.running)
+      @(posedge clk);
+    wait_core_running();
+    axi_read_check(STATUS);
+    axi_read_check(QUEUE_INFO);
+  endtask
+
   // Run
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2759,11 +3088,16 @@
       "ready_toggle": test_ready_toggle();
       "writer_stall": test_writer_stall();
       "stall_calibration": test_stall_calibration();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        restart_core();
+        test_output_flags();
+      end
       "resets": test_resets();
       "long_stall": test_long_stall();
       "reset_sweep": test_reset_sweep();
       "amplitude_peak": test_amplitude_peak();
+      "output_flags": test_output_flags();
       default: fail({"unknown test ", test_name});
     endcase
     cycles(20);
