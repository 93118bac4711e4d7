// Directed test of the output path wait. Every record that enters the output FIFO must be on
// defect_valid, with its data, from the cycle after its entry or the cycle after the previous record's
// handshake, whichever is later, and must stay there until it is taken. The entry cycle comes from the
// output FIFO's record strobe, an internal probe. Retirement, expiry and every record's data come from the
// reference model, stepped on the same inputs. Its expiry cycle is the first cycle in which a cluster is
// expired, from the scan slot of the Interface specification's Scan slot and expiry section.
//
// The first case has two clusters that retire in consecutive cycles and a writer that refuses the first
// record once. The sustained cases run six and then five channels at one event a slot with every event
// its own cluster, stall the writer for 1 to 40 cycles in every phase of a slot, and toggle defect_ready
// at random. QUEUE_ENTRIES is set by the build.

`timescale 1ns/1ps

module output_wait_tb #(
  parameter int QUEUE_ENTRIES = 8
);

  import scatter_fusion_model_pkg::*;

  // A record retired in cycle n is on defect_valid in cycle n + 8 when the path is empty, the cycle after
  // it enters the output FIFO. The expiry bound is the Output path section's latency bound, and it is
  // checked on clusters that expire SETTLE_CYCLES or more after the writer was last low.
  localparam int ENTRY_DELAY = 7;
  localparam int RETIRE_TO_OUTPUT = 8;
  localparam int EXPIRY_BOUND = 14;
  localparam int SETTLE_CYCLES = 64;

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] COMMAND = 12'h004;
  localparam bit [11:0] RETIRE_AGE = 12'h010;
  localparam bit [11:0] ANGLE_WINDOW = 12'h014;
  localparam bit [11:0] RADIUS_WINDOW = 12'h018;
  localparam bit [11:0] CAL_ADDRESS = 12'h080;
  localparam bit [11:0] CAL_WRITE_LOW = 12'h084;
  localparam bit [11:0] CAL_WRITE_HIGH = 12'h088;

  // Stall sweep
  localparam int STALL_COUNTS = 7;
  localparam int STALLS[STALL_COUNTS] = '{4, 1, 2, 3, 5, 8, 40};
  localparam int FIRST_RUN_CYCLES = 1500;
  localparam int SHORT_RUN_CYCLES = 200;
  localparam int LONG_RUN_CYCLES = 400;
  localparam int LONG_STALL = 40;
  localparam int TOGGLE_CYCLES = 300;
  localparam int TOGGLE_RUN_CYCLES = 800;
  localparam bit [31:0] TOGGLE_SEED = 32'h2545_F491;

  // Ports
  logic clk = 0;
  logic s_axi_aclk = 0;
  logic rst_n = 0;
  logic s_axi_aresetn = 0;
  logic ch_valid[CHANNELS];
  logic [63:0] ch_data[CHANNELS];
  logic defect_valid;
  logic [63:0] defect_data;
  logic defect_ready = 1;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [7:0] scan_out;

  scatter_fusion #(
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .ch0_valid(ch_valid[0]),
    .ch0_data(ch_data[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_data(ch_data[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_data(ch_data[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_data(ch_data[3]),
    .ch4_valid(ch_valid[4]),
    .ch4_data(ch_data[4]),
    .ch5_valid(ch_valid[5]),
    .ch5_data(ch_data[5]),
    .defect_valid(defect_valid),
    .defect_data(defect_data),
    .defect_ready(defect_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Internal probe: the record strobe into the output FIFO. The Interface specification places a record
  // at the ports only, so the cycle in which it enters the output path is read here.
  logic probe_fifo_record;
  assign probe_fifo_record = dut.u_output_fifo.record_valid;

  scatter_fusion_model model;

  // Clocks: s_axi_aclk rises with every other clk rise
  initial begin
    forever begin
      #4.1665;
      clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #4.1665;
      clk = 0;
    end
  end

  // Bench state. Cycle k is the one that starts at clk edge k, and a value sampled at edge k is that of
  // cycle k - 1.
  longint edge_index = -1;
  int errors = 0;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at edge %0d: %s", edge_index, message);
  endfunction

  // Records in retirement order, with the cycles in which they entered the output FIFO, were first shown
  // and were taken
  typedef struct {
    bit [63:0] data;
    retire_kind_t kind;
    longint retire_cycle;
    longint expiry_cycle;
    longint entered;
    longint ideal;
    longint shown;
    longint taken;
  } tracked_t;
  tracked_t tracked[$];
  int entered_count = 0;
  int head = 0;
  longint last_low = -1;

  // Figures
  int worst_beyond = 0;
  int late_records = 0;
  longint idle_waiting_cycles = 0;
  int worst_retire_to_output = -1;
  int settled_records = 0;
  int worst_expiry_to_output = -1;
  int expiry_records = 0;
  bit settled_on = 0;

  // Writer: defect_ready low in one planned cycle, in cycles stall_from to stall_to - 1, and at random in
  // cycles toggle_from to toggle_to - 1
  longint low_cycle = -1;
  bit arm_low_after_retire = 0;
  longint stall_from = -1;
  longint stall_to = -1;
  longint toggle_from = -1;
  longint toggle_to = -1;
  bit [31:0] toggle_state = TOGGLE_SEED;

  // Low in about 7 cycles of 16
  function automatic bit toggle_low();
    toggle_state ^= toggle_state << 13;
    toggle_state ^= toggle_state >> 17;
    toggle_state ^= toggle_state << 5;
    return toggle_state[7:6] == 2'b00 || toggle_state[9:8] == 2'b00;
  endfunction

  // Sustained traffic: channels 0 to traffic_channels - 1, channel c in phase c of every slot, each event
  // at its own angle so that with windows of 0 it opens its own cluster
  longint traffic_from = -1;
  longint traffic_to = -1;
  int traffic_channels = 6;
  int event_serial = 0;

  function automatic bit [63:0] event_word(int c);
    event_serial++;
    return {16'(event_serial * 97 + 5), 18'(event_serial), 16'(1 + (event_serial * 2749) % 65535), 14'(1 + c)};
  endfunction

  bit [63:0] schedule[longint];

  // AXI4-Lite writes, one at a time. The register file performs a write at the clk edge one clk
  // period after the later of the AW and W handshakes, and the model takes it after that edge.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
  } write_t;
  write_t write_queue[$];
  write_t write_now;
  int write_state = 0;
  bit aw_taken;
  bit w_taken;
  longint handshake_edge;
  longint perform_edge = -1;
  longint writes_done = 0;

  function void axi_edge(longint k);
    case (write_state)
      0: if (write_queue.size() != 0) begin
        write_now = write_queue.pop_front();
        s_axi_awaddr <= write_now.address;
        s_axi_awvalid <= 1;
        s_axi_wdata <= write_now.data;
        s_axi_wstrb <= 4'hF;
        s_axi_wvalid <= 1;
        aw_taken = 0;
        w_taken = 0;
        handshake_edge = -1;
        write_state = 1;
      end
      1: begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_taken = 1;
          handshake_edge = k;
          s_axi_awvalid <= 0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_taken = 1;
          handshake_edge = k;
          s_axi_wvalid <= 0;
        end
        if (aw_taken && w_taken) begin
          perform_edge = handshake_edge + 1;
          s_axi_bready <= 1;
          write_state = 2;
        end
      end
      default: if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != 0)
          fail($sformatf("write 0x%03h data 0x%08h answered %0d", write_now.address, write_now.data, s_axi_bresp));
        s_axi_bready <= 0;
        writes_done++;
        write_state = 0;
      end
    endcase
  endfunction

  // Output path check for cycle c
  function void check_output(longint c, bit entered, bit valid, bit [63:0] data, bit ready);
    longint ideal;
    int beyond;
    int lag;
    if (entered) begin
      if (entered_count >= tracked.size()) begin
        fail($sformatf("record strobe into the output FIFO in core cycle %0d with no retirement",
                       c - model.start_edge));
      end else begin
        tracked[entered_count].entered = c;
        if (c - tracked[entered_count].retire_cycle != ENTRY_DELAY)
          fail($sformatf("record retired in cycle %0d entered the output FIFO in cycle %0d",
                         tracked[entered_count].retire_cycle - model.start_edge, c - model.start_edge));
        entered_count++;
      end
    end
    if (head >= entered_count) begin
      if (valid)
        fail($sformatf("defect_valid with no record in the output path, data 0x%016h", data));
      return;
    end
    ideal = tracked[head].entered + 1;
    if (head > 0 && tracked[head - 1].taken + 1 > ideal)
      ideal = tracked[head - 1].taken + 1;
    tracked[head].ideal = ideal;
    if (!valid) begin
      if (tracked[head].shown >= 0)
        fail($sformatf("defect_valid fell before record 0x%016h was taken", tracked[head].data));
      if (c >= ideal) begin
        idle_waiting_cycles++;
        if (c == ideal)
          late_records++;
      end
      return;
    end
    if (data != tracked[head].data)
      fail($sformatf("defect record 0x%016h in cycle %0d, expected 0x%016h retired in cycle %0d", data,
                     c - model.start_edge, tracked[head].data, tracked[head].retire_cycle - model.start_edge));
    if (tracked[head].shown < 0) begin
      tracked[head].shown = c;
      beyond = int'(c - ideal);
      if (beyond > worst_beyond)
        worst_beyond = beyond;
      if (beyond != 0)
        fail($sformatf("record retired in core cycle %0d entered in %0d, previous taken in %0d, shown in %0d, %0d late",
                       tracked[head].retire_cycle - model.start_edge, tracked[head].entered - model.start_edge,
                       head > 0 ? tracked[head - 1].taken - model.start_edge : -1, c - model.start_edge,
                       beyond));
      // Retire and expiry to output with the writer ready for SETTLE_CYCLES before and until now
      if (settled_on && tracked[head].retire_cycle >= last_low + SETTLE_CYCLES) begin
        lag = int'(c - tracked[head].retire_cycle);
        settled_records++;
        if (lag > worst_retire_to_output)
          worst_retire_to_output = lag;
        if (lag > RETIRE_TO_OUTPUT)
          fail($sformatf("record retired in core cycle %0d shown %0d cycles later", tracked[head].retire_cycle -
                         model.start_edge, lag));
      end
      if (settled_on && tracked[head].kind == RETIRED_BY_AGE &&
          tracked[head].expiry_cycle >= last_low + SETTLE_CYCLES) begin
        lag = int'(c - tracked[head].expiry_cycle);
        expiry_records++;
        if (lag > worst_expiry_to_output)
          worst_expiry_to_output = lag;
        if (lag > EXPIRY_BOUND)
          fail($sformatf("cluster expired in core cycle %0d shown %0d cycles later",
                         tracked[head].expiry_cycle - model.start_edge, lag));
      end
    end
    if (ready) begin
      tracked[head].taken = c;
      head++;
    end
  endfunction

  always @(posedge clk) begin
    bit valid_sampled[CHANNELS];
    bit [63:0] data_sampled[CHANNELS];
    bit reset_sampled;
    bit entered;
    bit valid;
    bit ready;
    bit [63:0] data;
    bit perform;
    longint k;
    longint retired_before;
    tracked_t entry;
    bit low;

    edge_index++;
    k = edge_index;
    reset_sampled = rst_n;
    for (int c = 0; c < CHANNELS; c++) begin
      valid_sampled[c] = ch_valid[c];
      data_sampled[c] = ch_data[c];
    end
    entered = probe_fifo_record;
    valid = defect_valid;
    ready = defect_ready;
    data = defect_data;

    if (k % 2 == 0 && s_axi_aresetn)
      axi_edge(k);
    perform = k == perform_edge;
    if (perform && model.write_response(write_now.address, write_now.data, 4'hF) != 0)
      fail($sformatf("write 0x%03h refused by the model", write_now.address));

    // Model, and the records that it retired in cycle k - 1
    retired_before = model.retirements;
    model.clock_edge(reset_sampled, valid_sampled, data_sampled, model.running && valid && ready, k);
    if (perform && model.running)
      model.write_apply(write_now.address, write_now.data);
    for (longint r = retired_before; r < model.retirements; r++) begin
      int i;
      i = model.records.size() - int'(model.retirements - r);
      entry.data = model.records[i].data;
      entry.kind = model.records[i].kind;
      entry.retire_cycle = model.records[i].retire_cycle;
      entry.expiry_cycle = model.records[i].reference_cycle;
      entry.entered = -1;
      entry.ideal = -1;
      entry.shown = -1;
      entry.taken = -1;
      tracked.push_back(entry);
      if (arm_low_after_retire) begin
        low_cycle = entry.retire_cycle + 8;
        arm_low_after_retire = 0;
      end
    end

    if (model.running) begin
      if (!ready)
        last_low = k - 1;
      check_output(k - 1, entered, valid, data, ready);
    end else if (valid && k > 5) begin
      fail("defect_valid high in reset");
    end

    // Writer and channels for cycle k
    low = k == low_cycle || (k >= stall_from && k < stall_to);
    if (k >= toggle_from && k < toggle_to && toggle_low())
      low = 1;
    defect_ready <= !low;
    for (int c = 0; c < CHANNELS; c++) begin
      if (k >= traffic_from && k < traffic_to && c < traffic_channels && (k - model.start_edge) % 8 == c) begin
        ch_valid[c] <= 1;
        ch_data[c] <= event_word(c);
      end else if (schedule.exists(8 * k + c)) begin
        ch_valid[c] <= 1;
        ch_data[c] <= schedule[8 * k + c];
        schedule.delete(8 * k + c);
      end else begin
        ch_valid[c] <= 0;
        ch_data[c] <= 64'h0;
      end
    end
  end

  // Test thread tasks
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    longint target;
    target = writes_done + 1;
    write_queue.push_back('{address, data});
    while (writes_done < target)
      @(posedge clk);
  endtask

  function automatic longint now_cycle();
    return edge_index - model.start_edge;
  endfunction

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!model.drained() || schedule.num() != 0 || head < tracked.size()) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail("path not drained after 20000 cycles");
        return;
      end
    end
    cycles(4);
  endtask

  // Two clusters that retire in cycles n and n + 1, the writer low in cycle n + 8 only
  task automatic run_two_clusters(output int second_shown);
    longint slot;
    int first;
    axi_write(CONTROL, 32'h03);
    cycles(16);
    first = tracked.size();
    arm_low_after_retire = 1;
    slot = now_cycle() / 8 + 2;
    schedule[8 * (model.start_edge + 8 * slot + 0) + 0] = {16'h1000, 18'h1000, 16'd3000, 14'd1};
    schedule[8 * (model.start_edge + 8 * slot + 1) + 1] = {16'h8000, 18'h8000, 16'd12000, 14'd1};
    wait_drained();
    axi_write(CONTROL, 0);
    second_shown = -1;
    if (tracked.size() != first + 2) begin
      fail($sformatf("two-cluster case retired %0d records, not 2", tracked.size() - first));
      return;
    end
    if (tracked[first + 1].retire_cycle != tracked[first].retire_cycle + 1)
      fail("bench setup: the two clusters did not retire in consecutive cycles");
    if (tracked[first].shown != tracked[first].retire_cycle + 8 ||
        tracked[first].taken != tracked[first].retire_cycle + 9)
      fail($sformatf("first record shown %0d and taken %0d cycles after its retirement, not 8 and 9",
                     tracked[first].shown - tracked[first].retire_cycle,
                     tracked[first].taken - tracked[first].retire_cycle));
    second_shown = int'(tracked[first + 1].shown - tracked[first].retire_cycle);
    $display("two clusters: retired in core cycles %0d and %0d, writer low in %0d, records shown in %0d and %0d, taken in %0d and %0d",
             tracked[first].retire_cycle - model.start_edge, tracked[first + 1].retire_cycle - model.start_edge,
             low_cycle - model.start_edge, tracked[first].shown - model.start_edge,
             tracked[first + 1].shown - model.start_edge, tracked[first].taken - model.start_edge,
             tracked[first + 1].taken - model.start_edge);
  endtask

  // One stall of the writer during sustained traffic, starting in the given slot phase, then
  // run_cycles with the writer ready. The settled figures leave out the 40-cycle stall and the random
  // writer, whose backlog of records takes longer than SETTLE_CYCLES to drain at six channels.
  task automatic run_stall(int length, int phase, int run_cycles, bit settled);
    longint from;
    int late_before;
    int first;
    from = model.start_edge + 8 * (now_cycle() / 8 + 2) + phase;
    stall_from = from;
    stall_to = from + length;
    while (edge_index < stall_to + 1)
      @(posedge clk);
    settled_on = settled;
    late_before = late_records;
    first = head;
    cycles(run_cycles);
    settled_on = 0;
    $display("stall of %0d cycles from slot phase %0d: %0d records in the %0d cycles after it, %0d shown late",
             length, phase, head - first, run_cycles, late_records - late_before);
  endtask

  task automatic run_toggle();
    int first;
    int late_before;
    toggle_from = model.start_edge + 8 * (now_cycle() / 8 + 2);
    toggle_to = toggle_from + TOGGLE_CYCLES;
    first = head;
    late_before = late_records;
    while (edge_index < toggle_to + 1)
      @(posedge clk);
    cycles(TOGGLE_RUN_CYCLES);
    $display("defect_ready at random for %0d cycles: %0d records in them and the %0d cycles after, %0d shown late",
             TOGGLE_CYCLES, head - first, TOGGLE_RUN_CYCLES, late_records - late_before);
  endtask

  // Sustained traffic on the given number of channels with every stall and the random writer
  task automatic run_sustained(int channels);
    traffic_channels = channels;
    axi_write(CONTROL, 32'((1 << channels) - 1));
    traffic_from = model.start_edge + 8 * (now_cycle() / 8 + 2);
    traffic_to = 64'h7FFF_FFFF_FFFF_FFFF;
    cycles(200);
    for (int s = 0; s < STALL_COUNTS; s++)
      for (int phase = 0; phase < 8; phase++)
        run_stall(STALLS[s], phase, (s == 0 && phase == 0) ? FIRST_RUN_CYCLES :
                  STALLS[s] == LONG_STALL ? LONG_RUN_CYCLES : SHORT_RUN_CYCLES, STALLS[s] != LONG_STALL);
    run_toggle();
    traffic_to = edge_index + 1;
    wait_drained();
    axi_write(CONTROL, 0);
  endtask

  initial begin
    int second_shown;
    model = new(QUEUE_ENTRIES);
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid[c] = 0;
      ch_data[c] = 0;
    end
    cycles(6);
    s_axi_aresetn <= 1;
    cycles(2);
    rst_n <= 1;
    while (!model.running || now_cycle() < 2)
      @(posedge clk);

    // Calibration words of recipe 0, so that every record can be compared with the model
    axi_write(CAL_ADDRESS, 0);
    for (int s = 0; s < 64; s++) begin
      axi_write(CAL_WRITE_LOW, {16'(40 + 3 * s), 16'(500 * s)});
      axi_write(CAL_WRITE_HIGH, 32'(1000 + 900 * s));
      axi_write(COMMAND, 32'h2);
    end

    // Two clusters at retire age 0 with the windows at their reset values
    axi_write(RETIRE_AGE, 0);
    run_two_clusters(second_shown);

    // Sustained traffic, every event its own cluster
    axi_write(ANGLE_WINDOW, 0);
    axi_write(RADIUS_WINDOW, 0);
    run_sustained(6);
    run_sustained(5);

    cycles(20);
    if (head != tracked.size() || entered_count != tracked.size())
      fail($sformatf("%0d records retired, %0d entered the output FIFO, %0d taken", tracked.size(), entered_count,
                     head));
    if (model.unknown_words_used != 0)
      fail($sformatf("%0d records sized from unwritten calibration words", model.unknown_words_used));
    if (second_shown != 10)
      fail($sformatf("two-cluster case: second record shown %0d cycles after the first retirement, not 10",
                     second_shown));
    if (settled_records == 0)
      fail("no record retired with the writer settled");
    if (QUEUE_ENTRIES >= 16 && expiry_records == 0)
      fail("no cluster expired by age with the writer settled");
    $display("model: %0d events accepted, %0d records, %0d victims, %0d drops", model.events_accepted,
             model.retirements, model.victims, model.drops_total);
    $display("QUEUE_ENTRIES %0d: %0d records shown late, %0d cycles with a record waiting and the link idle, %0d errors",
             QUEUE_ENTRIES, late_records, idle_waiting_cycles, errors);
    $display("settled: %0d records retired and %0d clusters expired by age %0d or more cycles after the writer was last low",
             settled_records, expiry_records, SETTLE_CYCLES);
    $display("FIGURE two_cluster_second_record_cycles %0d", second_shown);
    $display("FIGURE records_checked %0d", head);
    $display("FIGURE worst_wait_beyond_ideal_cycles %0d", worst_beyond);
    $display("FIGURE worst_retire_to_output_cycles %0d", worst_retire_to_output);
    $display("FIGURE records_late %0d", late_records);
    $display("FIGURE idle_cycles_with_record_waiting %0d", idle_waiting_cycles);
    // With QUEUE_ENTRIES 8 and five or six channels every cluster leaves as a victim
    if (expiry_records != 0)
      $display("FIGURE worst_expiry_to_output_cycles_q%0d %0d", QUEUE_ENTRIES, worst_expiry_to_output);
    if (errors == 0 && worst_beyond == 0)
      $display("OUTPUT WAIT PASS");
    else
      $display("OUTPUT WAIT FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("OUTPUT WAIT FAIL");
    $finish;
  end

endmodule
