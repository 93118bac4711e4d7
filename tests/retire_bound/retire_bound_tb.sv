// Directed test of the retire-to-output bound. In each round six single-channel events of one slot
// open six clusters that expire in one cycle E, and an event with no match and no free entry is sent
// in one of the cycles E - 5 to E, so that a victim chosen before the expiry was seen takes the retire
// port. Each record's delay from its expiry to defect_valid is measured at the ports with the writer
// always ready. The expiry cycle comes from the reference model and must equal the one that the slot
// arithmetic of the interface specification gives. With +flush_round the test runs instead one round
// for each flush cycle from E - 2 to E + 4, in which the clusters that their age expires must meet the
// bound whatever the flush expires around them.

`timescale 1ns/1ps

module retire_bound_tb;

  import scatter_fusion_model_pkg::*;

  localparam int QUEUE_ENTRIES = 8;
  localparam int BOUND = 14;
  localparam int OUTPUT_CYCLES = 8;

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] COMMAND = 12'h004;
  localparam bit [11:0] RETIRE_AGE = 12'h010;
  localparam bit [11:0] CAL_ADDRESS = 12'h080;
  localparam bit [11:0] CAL_WRITE_LOW = 12'h084;
  localparam bit [11:0] CAL_WRITE_HIGH = 12'h088;

  // Angles of the clusters, at least 0x1000 apart against windows of 0x40
  localparam bit [15:0] GROUP_ANGLE_STEP = 16'h2000;
  localparam bit [15:0] JOIN_ANGLE[2] = '{16'h1000, 16'h3000};
  localparam bit [15:0] STRAY_ANGLE = 16'hF000;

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

  scatter_fusion dut (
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

  // Bench state
  longint edge_index = -1;
  int errors = 0;
  bit [63:0] schedule[longint];

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at edge %0d: %s", edge_index, message);
  endfunction

  // Records as shown on the link, with the model's view of each
  typedef struct {
    int round;
    record_t record;
    longint shown;
  } shown_t;
  shown_t shown[$];
  int round_number = -1;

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
  longint issue_edge;
  longint perform_delay = -1;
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
        issue_edge = k;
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
          perform_delay = perform_edge - issue_edge;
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

  // Defect link, with the writer always ready, so each cycle of defect_valid shows a new record. A record
  // shown out of the model's order is an error, but it is still matched to its cluster by content and moved
  // to the front, so that the delay of every cluster is measured on a faulty order as well.
  function bit check_link(longint c);
    shown_t entry;
    int found;
    if (!defect_valid)
      return 0;
    if (model.records.size() == 0) begin
      fail($sformatf("defect_valid with no record expected, data 0x%016h", defect_data));
      return 0;
    end
    found = -1;
    foreach (model.records[i])
      if (found < 0 && model.records[i].data == defect_data)
        found = i;
    if (found > 0) begin
      fail($sformatf("defect record 0x%016h shown ahead of %0d records retired before it", defect_data, found));
      entry.record = model.records[found];
      model.records.delete(found);
      model.records.push_front(entry.record);
    end
    entry.round = round_number;
    entry.record = model.records[0];
    entry.shown = c;
    if (defect_data != entry.record.data)
      fail($sformatf("defect record 0x%016h, expected 0x%016h", defect_data, entry.record.data));
    shown.push_back(entry);
    return 1;
  endfunction

  always @(posedge clk) begin
    bit valid_sampled[CHANNELS];
    bit [63:0] data_sampled[CHANNELS];
    bit reset_sampled;
    bit taken;
    bit perform;
    longint k;

    edge_index++;
    k = edge_index;
    reset_sampled = rst_n;
    for (int c = 0; c < CHANNELS; c++) begin
      valid_sampled[c] = ch_valid[c];
      data_sampled[c] = ch_data[c];
    end

    if (k % 2 == 0 && s_axi_aresetn)
      axi_edge(k);
    perform = k == perform_edge;
    if (perform && model.write_response(write_now.address, write_now.data, 4'hF) != 0)
      fail($sformatf("write 0x%03h refused by the model", write_now.address));

    taken = 0;
    if (model.reset_stages == 5'b11111)
      taken = check_link(k - 1);
    else if (defect_valid && k > 5)
      fail("defect_valid high in reset");

    model.clock_edge(reset_sampled, valid_sampled, data_sampled, taken, k);
    if (perform && model.running)
      model.write_apply(write_now.address, write_now.data);

    for (int c = 0; c < CHANNELS; c++) begin
      if (schedule.exists(8 * k + c)) begin
        ch_valid[c] <= 1;
        ch_data[c] <= schedule[8 * k + c];
        schedule.delete(8 * k + c);
      end else begin
        ch_valid[c] <= 0;
        ch_data[c] <= 64'h0;
      end
    end
  end

  // Test thread helpers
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

  // Event of channel c for an aligned slot, presented in phase c of its arrival slot
  function automatic void put_event(int c, longint aligned_slot, bit [15:0] angle, bit [17:0] radius,
                                    bit [15:0] amplitude);
    longint k;
    k = model.start_edge + 8 * (aligned_slot - longint'(model.offset[c])) + c;
    if (k <= edge_index + 1)
      fail($sformatf("bench setup: event of channel %0d scheduled too late", c));
    schedule[8 * k + c] = {angle, radius, amplitude, 14'(1 + c)};
  endfunction

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!model.drained() || schedule.num() != 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("queue not drained after 2000 cycles");
        return;
      end
    end
    cycles(4);
  endtask

  // One round at retire age a. Slot L opens six clusters, one per channel, in entries 0 to 5.
  // Two more clusters fill entries 6 and 7 with latest slot S - a, where S = L + a + 2 is the slot
  // whose events reach the queue in cycles E - 5 to E, E being the first cycle in which the six are
  // expired. In slot S every channel but the stray one joins one of those two clusters, and the stray
  // channel's event finds no match and no free entry, so it retires a victim in its cycle.
  // stray -1 sends no stray event.
  task automatic run_round(int a, int stray, int serial, output longint expiry);
    longint group_slot;
    longint stray_slot;
    int first_join;
    group_slot = now_cycle() / 8 + 4;
    stray_slot = group_slot + a + 2;
    expiry = model.start_edge + 8 * (group_slot + a + 3) + 2;
    for (int c = 0; c < CHANNELS; c++)
      put_event(c, group_slot, 16'(c) * GROUP_ANGLE_STEP, 18'(16'h0400 * c + serial), 16'(1000 * (c + 1) + serial));
    // At age 0 the two clusters open in slot S itself, on channels 0 and 1
    first_join = 0;
    for (int j = 0; j < 2; j++)
      if (a == 0) begin
        if (stray != j)
          put_event(j, stray_slot, JOIN_ANGLE[j], 18'h1000, 16'(300 + serial));
        first_join = 2;
      end else
        put_event(j, group_slot + 2, JOIN_ANGLE[j], 18'h1000, 16'(300 + serial));
    for (int c = first_join; c < CHANNELS; c++)
      if (c == stray)
        put_event(c, stray_slot, STRAY_ANGLE, 18'h2000, 16'(5000 + serial));
      else
        put_event(c, stray_slot, JOIN_ANGLE[c % 2] + 16'(c), 18'h1000 + 18'(c), 16'(400 * c + serial));
    wait_drained();
  endtask

  // Core reset, released so that the first running edge has the given parity. The calibration memory
  // keeps its words, and the registers return to their reset values.
  task automatic core_reset(bit start_parity);
    bit release_parity;
    release_parity = 0;
    do begin
      rst_n <= 0;
      while (model.running || model.reset_stages != 0)
        @(posedge clk);
      while (edge_index % 2 != release_parity)
        @(posedge clk);
      rst_n <= 1;
      while (!model.running)
        @(posedge clk);
      release_parity = !release_parity;
    end while (model.start_edge % 2 != start_parity);
    cycles(2);
  endtask

  // Flush round at retire age 2, the flush acting in cycle E + phase. Clusters of slot L - 1 open
  // entries 0 and 1 and are joined in slot L + 1, and the six clusters of slot L open entries 2 to 7 and
  // expire by age in cycle E. A COMMAND write is performed perform_delay edges after it leaves on an
  // s_axi_aclk edge, so a core reset first moves E to the parity that the phase needs.
  task automatic run_flush_round(int phase, int serial, output longint expiry, output longint flush_cycle);
    longint group_slot;
    longint issue;
    core_reset(1'((perform_delay - phase) % 2 != 0));
    axi_write(RETIRE_AGE, 2);
    axi_write(CONTROL, 32'h3F);
    cycles(10);
    group_slot = now_cycle() / 8 + 5;
    expiry = model.start_edge + 8 * (group_slot + model.retire_age + 3) + 2;
    for (int j = 0; j < 2; j++) begin
      put_event(j, group_slot - 1, JOIN_ANGLE[j], 18'h1000, 16'(300 + serial));
      put_event(j, group_slot + 1, JOIN_ANGLE[j] + 16'(j), 18'h1001, 16'(700 + serial));
    end
    for (int c = 0; c < CHANNELS; c++)
      put_event(c, group_slot, 16'(c) * GROUP_ANGLE_STEP, 18'(16'h0400 * c + serial), 16'(1000 * (c + 1) + serial));
    // The write leaves at the first s_axi_aclk edge after it is queued
    issue = expiry + phase - perform_delay;
    if (issue % 2 != 0)
      fail("bench setup: flush write cannot leave on an s_axi_aclk edge");
    while (edge_index < issue - 1)
      @(posedge clk);
    axi_write(COMMAND, 32'h1);
    flush_cycle = perform_edge;
    if (flush_cycle != expiry + phase)
      fail($sformatf("bench setup: flush in core cycle %0d, expiry in core cycle %0d, phase %0d",
                     flush_cycle - model.start_edge, expiry - model.start_edge, phase));
    wait_drained();
  endtask

  function automatic string phase_name(int phase);
    if (phase == 0)
      return "E";
    return $sformatf("E%0s%0d", phase < 0 ? "-" : "+", phase < 0 ? -phase : phase);
  endfunction

  // Round results from the records shown in it
  int worst = -1;
  int rounds_with_victim_at_expiry = 0;

  function void judge_round(string label, int group_expected, bit victim_expected, bit count_zero,
                           longint expiry, output int round_worst, input int flushed_expected = 0);
    int group;
    int flushed;
    int victims_at_expiry;
    int lag;
    string line;
    string flushed_line;
    group = 0;
    flushed = 0;
    round_worst = -1;
    victims_at_expiry = 0;
    line = "";
    flushed_line = "";
    foreach (shown[i]) begin
      if (shown[i].round != round_number)
        continue;
      lag = int'(shown[i].shown - shown[i].record.retire_cycle);
      if (lag != OUTPUT_CYCLES)
        fail($sformatf("round %0d: record 0x%016h retired in cycle %0d shown %0d cycles later, not %0d",
                       round_number, shown[i].record.data, shown[i].record.retire_cycle, lag, OUTPUT_CYCLES));
      if (shown[i].record.kind == RETIRED_AS_VICTIM && shown[i].record.retire_cycle == expiry)
        victims_at_expiry++;
      // Flushed clusters have no bound, so their delay from E is only listed
      if (shown[i].record.kind == RETIRED_BY_FLUSH) begin
        flushed++;
        flushed_line = {flushed_line, $sformatf(" %0d", int'(shown[i].shown - expiry))};
      end
      if (shown[i].record.kind != RETIRED_BY_AGE || shown[i].record.reference_cycle != expiry)
        continue;
      group++;
      if (shown[i].record.bound_applies != count_zero)
        fail($sformatf("round %0d: output count at expiry %0s", round_number, count_zero ? "not zero" : "zero"));
      lag = int'(shown[i].shown - expiry);
      line = {line, $sformatf(" %0d", lag)};
      if (lag > round_worst)
        round_worst = lag;
      if (lag > BOUND)
        fail($sformatf("round %0d: record 0x%016h shown %0d cycles after expiry", round_number,
                       shown[i].record.data, lag));
    end
    if (group != group_expected)
      fail($sformatf("round %0d: %0d records expired by age in core cycle %0d, not %0d", round_number, group,
                     expiry - model.start_edge, group_expected));
    if (flushed != flushed_expected)
      fail($sformatf("round %0d: %0d records expired by the flush, not %0d", round_number, flushed,
                     flushed_expected));
    if (victims_at_expiry != int'(victim_expected))
      fail($sformatf("round %0d: %0d victims retired in the expiry cycle", round_number, victims_at_expiry));
    rounds_with_victim_at_expiry += victims_at_expiry;
    $display("round %0d: %s, expiry in core cycle %0d, %0d expired, %0d victim at expiry, cycles to defect_valid:%s",
             round_number, label, expiry - model.start_edge, group, victims_at_expiry, line);
    if (flushed != 0)
      $display("round %0d: %0d expired by the flush, cycles from E to defect_valid:%s", round_number, flushed,
               flushed_line);
    if (round_worst > worst)
      worst = round_worst;
  endfunction

  initial begin
    longint expiry;
    int round_worst;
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

    if ($test$plusargs("flush_round")) begin
      longint flush_cycle;
      int phase_worst[7];
      // A flush in cycle E - 2 comes before the age test holds and expires all eight. From E - 1 on the six
      // expire by age whatever the flush does.
      for (int phase = -2; phase <= 4; phase++) begin
        round_number++;
        run_flush_round(phase, round_number, expiry, flush_cycle);
        judge_round($sformatf("retire age 2, flush in core cycle %0d (%s)", flush_cycle - model.start_edge,
                              phase_name(phase)), phase < -1 ? 0 : 6, 0, 1, expiry, round_worst,
                    phase < -1 ? 8 : 2);
        phase_worst[phase + 2] = round_worst;
      end
      for (int phase = -2; phase <= 4; phase++)
        if (phase_worst[phase + 2] < 0)
          $display("PHASE %s none expired by age", phase_name(phase));
        else
          $display("PHASE %s worst_retire_to_output_cycles %0d", phase_name(phase), phase_worst[phase + 2]);
    end else begin
      for (int a = 0; a < 4; a++) begin
        axi_write(CONTROL, 0);
        cycles(20);
        axi_write(RETIRE_AGE, 32'(a));
        axi_write(CONTROL, 32'h3F);
        cycles(10);
        for (int stray = -1; stray < CHANNELS; stray++) begin
          // At age 0 channels 0 and 1 open the two joined clusters in slot S
          if (a == 0 && (stray == 0 || stray == 1))
            continue;
          round_number++;
          run_round(a, stray, round_number, expiry);
          // A stray event takes one of the six as its victim, the oldest cluster in the queue
          judge_round($sformatf("retire age %0d, stray channel %0d", a, stray), stray >= 0 ? 5 : 6, stray == 5,
                      stray < 0 || stray == 5, expiry, round_worst);
        end
      end
      if (rounds_with_victim_at_expiry == 0)
        fail("no round retired a victim in the expiry cycle");
    end

    cycles(20);
    if (model.records.size() != 0)
      fail($sformatf("%0d records never reached the writer", model.records.size()));
    if (model.unknown_words_used != 0)
      fail($sformatf("%0d records sized from unwritten calibration words", model.unknown_words_used));
    $display("model: %0d events accepted, %0d records, %0d victims, %0d drops", model.events_accepted,
             model.retirements, model.victims, model.drops_total);
    $display("FIGURE worst_retire_to_output_cycles %0d", worst);
    $display("%0d rounds, %0d records, %0d errors", round_number + 1, shown.size(), errors);
    if (errors == 0)
      $display("RETIRE BOUND PASS");
    else
      $display("RETIRE BOUND FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("RETIRE BOUND FAIL");
    $finish;
  end

endmodule
