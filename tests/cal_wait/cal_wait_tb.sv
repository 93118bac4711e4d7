// Directed test of the calibration access wait. With retire age 0, windows of 0 and six channels at peak
// rate, every event opens its own cluster and the retire port, and so the sizer's calibration reads, are
// busy in six cycles of each slot. A COMMAND write with a calibration bit, alone or with a flush bit,
// follows zero to eight flushes performed 4 (as fast as the slave takes them), 6 or 8 cycles apart, may
// be followed by three more, and is performed at every cycle offset within a slot in four slot phases.
// Its wait runs from the edge at which the register file performs it to the cycle of the memory access.
// The B and R handshakes against the latency with the sizer idle give it to within a cycle, and the one
// internal probe gives it exactly. The writer is always ready in this first sweep.
//
// The second sweep stalls the writer from the start of traffic, long enough to fill the output path and
// the head FIFOs and for a few shorter times, resumes it in each phase of a slot, and performs the command
// at every cycle offset after the resume until the wait is back within the writer-ready bound. Records
// then wait in the output FIFO, so sizer reads are told from the access by the sizer's record strobe.

`timescale 1ns/1ps

module cal_wait_tb;

  localparam int CHANNELS = 6;
  localparam int QUEUE_ENTRIES = 8;
  localparam int HEAD_DEPTH = 4;

  // Wait bounds. A command performed at edge P has its access in the first cycle from P on without a
  // sizer read, and the sizer reads three cycles after each retirement. With the writer ready, a command
  // with a flush bit waits at most QUEUE_ENTRIES + 3 cycles.
  // After a stall let s be the first cycle with room. Nothing retires in s - 3 to s - 1, so the longest
  // wait is that of a command performed at s + 3, and it lasts while the queue takes an event in every
  // cycle, each retiring a victim. At s the head FIFOs and the merge register hold at most
  // channels * head_depth + 1 events. Each channel pushes at most one more per slot, in phase 3, and an
  // event pushed at the end of cycle t can be taken from t + 2 on. At the first phase-3 cycle, s + d, a
  // full head FIFO takes its event only if it was popped in s to s + d, so at most d + 1 of them do. The
  // takes stop at the first k with k > held + pushes, when the queue holds the events of the last two
  // slots and none has expired. A flush bit in the command expires entries that the next takes retire
  // first, which adds nothing unless the takes stop within QUEUE_ENTRIES cycles of it.
  function automatic int stretch_bound(int head_depth, int channels, int d);
    int held;
    int first;
    int pushes;
    held = channels * head_depth + 1;
    first = d + 1 < channels ? d + 1 : channels;
    for (int k = 1; k < 1000; k++) begin
      pushes = (k - 3 >= d) ? first + channels * ((k - 3 - d) / 8) : 0;
      if (k > held + pushes)
        return k - 1;
    end
    return 1000;
  endfunction

  function automatic int stall_bound(int queue_entries, int head_depth, int channels);
    int bound;
    bound = queue_entries + 3;
    for (int d = 0; d < 8; d++)
      if (stretch_bound(head_depth, channels, d) > bound)
        bound = stretch_bound(head_depth, channels, d);
    return bound;
  endfunction

  localparam int BOUND = QUEUE_ENTRIES + 3;
  localparam int STALL_BOUND = stall_bound(QUEUE_ENTRIES, HEAD_DEPTH, CHANNELS);

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] COMMAND = 12'h004;
  localparam bit [11:0] RETIRE_AGE = 12'h010;
  localparam bit [11:0] ANGLE_WINDOW = 12'h014;
  localparam bit [11:0] RADIUS_WINDOW = 12'h018;
  localparam bit [11:0] CAL_ADDRESS = 12'h080;
  localparam bit [11:0] CAL_WRITE_LOW = 12'h084;
  localparam bit [11:0] CAL_WRITE_HIGH = 12'h088;
  localparam bit [11:0] CAL_READ_LOW = 12'h08C;
  localparam bit [11:0] DROP_COUNT = 12'h0A0;
  localparam bit [11:0] OUTPUT_LEVEL = 12'h0C8;

  // Sweep
  localparam int KINDS = 4;
  localparam int LEAD_COUNTS = 7;
  localparam int LEADS[LEAD_COUNTS] = '{0, 1, 2, 3, 4, 6, 8};
  localparam int SPACINGS = 3;
  localparam int SPACING[SPACINGS] = '{4, 6, 8};
  localparam int TRAILS = 3;
  localparam int SLOT_PHASES = 4;
  localparam int WARM_SLOTS = 8;
  localparam int TAIL_CYCLES = 48;

  // Stall sweep: writer stalls in slots from the start of traffic, the longest filling the output path and
  // the head FIFOs
  localparam int STALL_COUNTS = 4;
  localparam int STALLS[STALL_COUNTS] = '{112, 90, 88, 60};
  localparam int FULL_STALLS = 1;
  localparam int MAX_AFTER_SLOTS = 24;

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
  logic s_axi_bready = 1;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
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

  // Internal probe of both sweeps: the calibration memory's enable. The Interface specification
  // gives no fixed delay from the memory access to BVALID or RVALID, and both rise on s_axi_aclk edges,
  // so the ports place the access only within two core cycles. The probe is high in the sizer's reads,
  // which show as records a fixed number of cycles later, and in the register file's access.
  logic probe_memory_enable;
  assign probe_memory_enable = dut.u_defect_sizer.u_calibration_memory.enable;

  // Second probe, for the stall sweep only: the sizer's record strobe into the output path, a fixed
  // delay after each sizer read whatever the writer does
  logic probe_sizer_record;
  assign probe_sizer_record = dut.u_defect_sizer.record_valid;

  // Clocks: s_axi_aclk rises with every other clk rise, at the even edges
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
  longint start_edge = 0;
  int errors = 0;
  bit enable_seen[longint];
  bit record_seen[longint];
  bit strobe_seen[longint];

  // Writer stall: defect_ready is low in cycles stall_from to stall_to - 1
  longint stall_from = -1;
  longint stall_to = -1;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at edge %0d: %s", edge_index, message);
  endfunction

  function automatic bit [47:0] calibration_word(bit [7:0] address);
    return {16'(16'h0301 * address + 16'd7), 32'h5A5A_0000 ^ 32'(32'h0101_0101 * address)};
  endfunction

  // Event traffic: one event per channel and slot, channel c in phase c, each at its own angle and radius
  longint traffic_from = -1;
  longint traffic_to = -1;
  int event_serial = 0;

  function automatic bit [63:0] event_word(int c);
    event_serial++;
    return {16'(event_serial * 97), 18'(event_serial), 16'(200 + 13 * event_serial % 4000), 14'(1 + c)};
  endfunction

  // AXI4-Lite master. Writes go one after another as fast as the slave takes them, from their first
  // allowed s_axi_aclk edge on. A read is presented at a given edge, so that its handshake can share
  // the edge of a write's.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    longint not_before;
    longint handshake;
    longint response;
    bit [1:0] bresp;
  } write_t;
  typedef struct {
    bit [11:0] address;
    longint present;
    longint handshake;
    longint response;
    bit [31:0] data;
    bit [1:0] rresp;
  } read_t;
  write_t writes[$];
  read_t reads[$];
  int write_next = 0;
  int write_presented = -1;
  int write_answered = 0;
  bit aw_done;
  bit w_done;
  int read_next = 0;
  int read_presented = -1;
  int read_answered = 0;

  function void axi_edge(longint k);
    // Responses
    if (s_axi_bvalid && s_axi_bready) begin
      if (write_answered >= writes.size()) begin
        fail("B handshake with no write outstanding");
      end else begin
        writes[write_answered].response = k;
        writes[write_answered].bresp = s_axi_bresp;
        write_answered++;
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (read_answered >= reads.size()) begin
        fail("R handshake with no read outstanding");
      end else begin
        reads[read_answered].response = k;
        reads[read_answered].data = s_axi_rdata;
        reads[read_answered].rresp = s_axi_rresp;
        read_answered++;
      end
    end
    // Write address and data
    if (write_presented >= 0) begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1;
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1;
        s_axi_wvalid <= 0;
      end
      if (aw_done && w_done) begin
        writes[write_presented].handshake = k;
        write_presented = -1;
      end
    end
    if (write_presented < 0 && write_next < writes.size() && writes[write_next].not_before <= k) begin
      write_presented = write_next++;
      aw_done = 0;
      w_done = 0;
      s_axi_awaddr <= writes[write_presented].address;
      s_axi_awvalid <= 1;
      s_axi_wdata <= writes[write_presented].data;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1;
    end
    // Read address
    if (read_presented >= 0 && s_axi_arvalid && s_axi_arready) begin
      reads[read_presented].handshake = k;
      read_presented = -1;
      s_axi_arvalid <= 0;
    end
    if (read_presented < 0 && read_next < reads.size() && reads[read_next].present <= k) begin
      if (reads[read_next].present < k)
        fail($sformatf("bench setup: read presented at edge %0d, planned for %0d", k, reads[read_next].present));
      read_presented = read_next++;
      s_axi_araddr <= reads[read_presented].address;
      s_axi_arvalid <= 1;
    end
  endfunction

  // A write is passed to the register file at its handshake edge, or at the earlier write's B handshake
  // when that comes later, and is performed one clk period after that edge.
  function automatic longint passed_edge(int i);
    if (i > 0 && writes[i - 1].response > writes[i].handshake)
      return writes[i - 1].response;
    return writes[i].handshake;
  endfunction

  always @(posedge clk) begin
    longint k;
    edge_index++;
    k = edge_index;
    if (probe_memory_enable)
      enable_seen[k - 1] = 1;
    if (defect_valid)
      record_seen[k - 1] = 1;
    if (probe_sizer_record)
      strobe_seen[k - 1] = 1;
    defect_ready <= !(k >= stall_from && k < stall_to);
    if (k % 2 == 0 && s_axi_aresetn)
      axi_edge(k);
    for (int c = 0; c < CHANNELS; c++) begin
      if (k >= traffic_from && k < traffic_to && (k - start_edge) % 8 == longint'(c)) begin
        ch_valid[c] <= 1;
        ch_data[c] <= event_word(c);
      end else begin
        ch_valid[c] <= 0;
        ch_data[c] <= 64'h0;
      end
    end
  end

  // Test thread, on falling edges, so that edge_index is the last rising edge
  task automatic until_edge(longint k);
    while (edge_index < k)
      @(negedge clk);
  endtask

  task automatic wait_answers();
    int waited;
    waited = 0;
    while (write_answered < writes.size() || read_answered < reads.size()) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail("AXI requests not answered after 2000 cycles");
        $display("CAL WAIT FAIL");
        $finish;
      end
    end
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    write_t entry;
    entry = '{address, data, edge_index, -1, -1, 2'b00};
    writes.push_back(entry);
    wait_answers();
    if (writes[writes.size() - 1].bresp != 0)
      fail($sformatf("write 0x%03h data 0x%08h answered %0d", address, data, writes[writes.size() - 1].bresp));
  endtask

  task automatic clear_requests();
    writes.delete();
    reads.delete();
    write_next = 0;
    write_answered = 0;
    read_next = 0;
    read_answered = 0;
  endtask

  // Core reset, released so that cycle 0 starts at an edge of the given parity
  task automatic core_reset(bit start_parity);
    traffic_from = -1;
    traffic_to = -1;
    @(negedge clk);
    rst_n = 0;
    repeat (6) @(negedge clk);
    while ((edge_index + 5) % 2 != longint'(start_parity))
      @(negedge clk);
    rst_n = 1;
    start_edge = edge_index + 5;
    until_edge(start_edge + 4);
    clear_requests();
    enable_seen.delete();
    record_seen.delete();
    strobe_seen.delete();
  endtask

  // Retire age 0 and windows of 0, so that every event opens its own cluster, and the calibration
  // registers for one command at the given address
  task automatic configure(bit [7:0] address, bit traffic);
    axi_write(RETIRE_AGE, 0);
    axi_write(ANGLE_WINDOW, 0);
    axi_write(RADIUS_WINDOW, 0);
    axi_write(CAL_ADDRESS, 32'(address));
    axi_write(CAL_WRITE_LOW, calibration_word(address)[31:0]);
    axi_write(CAL_WRITE_HIGH, 32'(calibration_word(address)[47:32]));
    if (traffic)
      axi_write(CONTROL, 32'h3F);
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      0: return "write";
      1: return "read";
      2: return "write+flush";
      default: return "read+flush";
    endcase
  endfunction

  function automatic bit [31:0] kind_command(int kind);
    case (kind)
      0: return 32'h2;
      1: return 32'h4;
      2: return 32'h3;
      default: return 32'h5;
    endcase
  endfunction

  // Sizer reads show as records at the port, and as the sizer's record strobe, this many cycles later,
  // measured before the sweeps
  int read_to_record = -1;
  int read_to_strobe = -1;
  longint idle_write_latency[KINDS];
  longint idle_read_latency[KINDS];

  typedef struct {
    longint perform;
    longint access;
    int wait_cycles;
    int port_wait;
    longint write_latency;
    longint read_latency;
  } result_t;

  // One case. The command is performed in core cycle 8 * command_slot + offset, after the leading
  // flushes performed spacing cycles apart (4 is as fast as the slave takes them), and the trailing ones
  // are sent at once, to be held behind its response.
  // The read sent with it (CAL_READ_LOW after a calibration read, CAL_ADDRESS after a write) has its
  // handshake at the command's edge A, so the register file gets both in one cycle.
  task automatic run_case(int kind, int leads, int spacing, int trails, int offset, int slot_phase,
                          bit traffic, bit [7:0] address, output result_t result);
    longint first_slot;
    longint command_slot;
    longint perform;
    longint first_issue;
    int first_index;
    int command_index;
    write_t entry;
    core_reset(1'((1 - offset) & 1));
    configure(address, traffic);
    first_slot = (edge_index - start_edge) / 8 + 2;
    command_slot = first_slot + 1 + WARM_SLOTS + slot_phase;
    perform = start_edge + 8 * command_slot + offset;
    if (traffic) begin
      traffic_from = start_edge + 8 * first_slot;
      traffic_to = perform + TAIL_CYCLES + 8 * 8;
    end
    first_issue = perform - 3 - spacing * leads;
    if (first_issue % 2 != 0 || first_issue <= edge_index + 1)
      fail($sformatf("bench setup: first write cannot leave at edge %0d", first_issue));
    first_index = writes.size();
    for (int i = 0; i < leads; i++) begin
      entry = '{COMMAND, 32'h1, first_issue + spacing * i, -1, -1, 2'b00};
      writes.push_back(entry);
    end
    command_index = writes.size();
    entry = '{COMMAND, kind_command(kind), first_issue + spacing * leads, -1, -1, 2'b00};
    writes.push_back(entry);
    for (int i = 0; i < trails; i++) begin
      entry = '{COMMAND, 32'h1, first_issue, -1, -1, 2'b00};
      writes.push_back(entry);
    end
    finish_case(kind, perform, first_index, command_index, spacing, traffic, 0, address, result);
  endtask

  // Sends the read that goes with the command, waits for every answer and a tail, and takes the wait at
  // the ports and at the probe. Sizer reads are known by the records at the port, or in the stall sweep
  // by the sizer's record strobe.
  task automatic finish_case(int kind, longint perform, int first_index, int command_index, int spacing,
                             bit traffic, bit by_strobe, bit [7:0] address, output result_t result);
    longint last_answer;
    longint last_cycle;
    int command_read;
    int delay;
    read_t read_entry;
    longint accesses[$];
    int skipped;
    command_read = reads.size();
    read_entry = '{(kind % 2 == 1) ? CAL_READ_LOW : CAL_ADDRESS, perform - 3, -1, -1, 32'h0, 2'b00};
    reads.push_back(read_entry);
    wait_answers();
    last_answer = reads[command_read].response;
    foreach (writes[i])
      if (writes[i].response > last_answer)
        last_answer = writes[i].response;
    until_edge(last_answer + TAIL_CYCLES);
    traffic_from = -1;
    traffic_to = -1;
    stall_from = -1;
    stall_to = -1;
    delay = by_strobe ? read_to_strobe : read_to_record;
    last_cycle = edge_index - 1 - delay;

    // Port times
    foreach (writes[i])
      if (writes[i].bresp != 0)
        fail($sformatf("write %0d of the case answered %0d", i, writes[i].bresp));
    foreach (reads[i])
      if (reads[i].rresp != 0)
        fail($sformatf("read %0d of the case answered %0d", i, reads[i].rresp));
    result.perform = passed_edge(command_index) + 1;
    if (result.perform != perform)
      fail($sformatf("bench setup: command performed at edge %0d, planned for %0d", result.perform, perform));
    if (reads[command_read].handshake != passed_edge(command_index))
      fail($sformatf("bench setup: read handshake at edge %0d, command's at %0d", reads[command_read].handshake,
                     passed_edge(command_index)));
    result.write_latency = writes[command_index].response - passed_edge(command_index);
    result.read_latency = reads[command_read].response - reads[command_read].handshake;
    if (reads[command_read].response < writes[command_index].response)
      fail("read sent with the command answered before it");
    if (kind % 2 == 1) begin
      if (reads[command_read].data != calibration_word(address)[31:0])
        fail($sformatf("CAL_READ_LOW 0x%08h after reading address 0x%02h, expected 0x%08h",
                       reads[command_read].data, address, calibration_word(address)[31:0]));
    end else if (reads[command_read].data != {24'h0, 8'(address + 8'd1)}) begin
      fail($sformatf("CAL_ADDRESS 0x%02h after writing address 0x%02h", reads[command_read].data, address));
    end

    // Probe: enable cycles without a record a fixed delay later are register-file accesses
    if (by_strobe) begin
      foreach (enable_seen[c])
        if (c <= last_cycle && !strobe_seen.exists(c + delay))
          accesses.push_back(c);
      foreach (strobe_seen[c])
        if (!enable_seen.exists(c - delay))
          fail($sformatf("record strobe in core cycle %0d with no sizer read %0d cycles before", c - start_edge,
                         delay));
    end else begin
      foreach (enable_seen[c])
        if (c <= last_cycle && !record_seen.exists(c + delay))
          accesses.push_back(c);
      foreach (record_seen[c])
        if (!enable_seen.exists(c - delay))
          fail($sformatf("record in core cycle %0d with no sizer read %0d cycles before", c - start_edge,
                         delay));
    end
    if (accesses.size() != 1) begin
      fail($sformatf("%0d calibration accesses seen, not 1", accesses.size()));
      result.access = accesses.size() != 0 ? accesses[0] : perform;
    end else begin
      result.access = accesses[0];
    end
    result.wait_cycles = int'(result.access - result.perform);
    if (result.wait_cycles < 0)
      fail("calibration access before the command was performed");
    skipped = 0;
    for (longint c = result.perform; c < result.access; c++)
      if (!enable_seen.exists(c))
        skipped++;
    if (skipped != 0)
      fail($sformatf("calibration access passed %0d free cycles", skipped));
    for (int i = first_index + 1; i <= command_index; i++)
      if (passed_edge(i) - passed_edge(i - 1) != longint'(spacing))
        fail($sformatf("bench setup: write %0d passed %0d edges after the one before", i,
                       passed_edge(i) - passed_edge(i - 1)));
    for (int i = command_index + 1; i < writes.size(); i++)
      if (passed_edge(i) + 1 <= result.access)
        fail($sformatf("flush performed at edge %0d while the calibration access waited", passed_edge(i) + 1));
    if (traffic) begin
      result.port_wait = int'(result.write_latency - idle_write_latency[kind]);
      if (result.read_latency - idle_read_latency[kind] > result.port_wait)
        result.port_wait = int'(result.read_latency - idle_read_latency[kind]);
      if (result.port_wait > result.wait_cycles + 1 || result.port_wait < result.wait_cycles - 1)
        fail($sformatf("wait of %0d cycles at the ports, %0d at the memory enable", result.port_wait,
                       result.wait_cycles));
    end else begin
      result.port_wait = 0;
    end
  endtask

  // One stall case. The writer stalls from the first slot of traffic for stall_slots slots and resume_phase
  // cycles, so that defect_ready is high again from core cycle 8 * (first slot + stall_slots) +
  // resume_phase, the resume cycle, and the command is performed after cycles later. OUTPUT_LEVEL and
  // DROP_COUNT_0 to DROP_COUNT_5 are read before the resume, to show how full the stall left the path.
  task automatic run_stall_case(int kind, int stall_slots, int resume_phase, int after, bit [7:0] address,
                                output result_t result, output int level, output int least_drops);
    longint first_slot;
    longint resume;
    longint perform;
    longint status_edge;
    int command_index;
    write_t entry;
    read_t read_entry;
    core_reset(1'((1 - resume_phase - after) & 1));
    configure(address, 1);
    first_slot = (edge_index - start_edge) / 8 + 2;
    traffic_from = start_edge + 8 * first_slot;
    resume = traffic_from + 8 * stall_slots + resume_phase;
    perform = resume + after;
    traffic_to = perform + TAIL_CYCLES + 8 * 32;
    stall_from = traffic_from;
    stall_to = resume;
    status_edge = resume - 112;
    status_edge -= status_edge % 2;
    for (int c = 0; c < CHANNELS; c++) begin
      read_entry = '{12'(DROP_COUNT + 4 * c), status_edge + 14 * c, -1, -1, 32'h0, 2'b00};
      reads.push_back(read_entry);
    end
    read_entry = '{OUTPUT_LEVEL, status_edge + 14 * CHANNELS + 4, -1, -1, 32'h0, 2'b00};
    reads.push_back(read_entry);
    command_index = writes.size();
    entry = '{COMMAND, kind_command(kind), perform - 3, -1, -1, 2'b00};
    writes.push_back(entry);
    until_edge(status_edge - 8);
    finish_case(kind, perform, command_index, command_index, 4, 1, 1, address, result);
    level = int'(reads[CHANNELS].data);
    least_drops = int'(reads[0].data);
    for (int c = 1; c < CHANNELS; c++)
      if (int'(reads[c].data) < least_drops)
        least_drops = int'(reads[c].data);
    if (reads[CHANNELS].response >= resume)
      fail("bench setup: status read answered after the resume");
  endtask

  // Reads of the sizer with traffic and no command: each must show as a record a fixed delay later
  task automatic measure_read_to_record();
    longint first_enable;
    longint first_record;
    longint first_strobe;
    int phase_count[8];
    core_reset(1'b0);
    configure(8'h80, 1);
    traffic_from = start_edge + 8 * ((edge_index - start_edge) / 8 + 2);
    traffic_to = traffic_from + 8 * 16;
    until_edge(traffic_to + 8);
    first_enable = -1;
    first_record = -1;
    first_strobe = -1;
    foreach (enable_seen[c])
      if (first_enable < 0)
        first_enable = c;
    foreach (record_seen[c])
      if (first_record < 0)
        first_record = c;
    foreach (strobe_seen[c])
      if (first_strobe < 0)
        first_strobe = c;
    if (first_enable < 0 || first_record < 0 || first_strobe < 0) begin
      fail("no sizer read, record or record strobe with traffic");
      return;
    end
    read_to_record = int'(first_record - first_enable);
    read_to_strobe = int'(first_strobe - first_enable);
    foreach (enable_seen[c])
      if (c < edge_index - read_to_record && !record_seen.exists(c + read_to_record))
        fail($sformatf("sizer read in core cycle %0d with no record", c - start_edge));
    foreach (record_seen[c])
      if (!enable_seen.exists(c - read_to_record))
        fail($sformatf("record in core cycle %0d with no sizer read", c - start_edge));
    foreach (enable_seen[c])
      if (c < edge_index - read_to_strobe && !strobe_seen.exists(c + read_to_strobe))
        fail($sformatf("sizer read in core cycle %0d with no record strobe", c - start_edge));
    foreach (strobe_seen[c])
      if (!enable_seen.exists(c - read_to_strobe))
        fail($sformatf("record strobe in core cycle %0d with no sizer read", c - start_edge));
    // Steady state: the retire port takes a victim in each event's cycle
    for (longint c = traffic_to - 8 * 8; c < traffic_to - 8 * 4; c++)
      if (enable_seen.exists(c))
        phase_count[(c - start_edge) % 8]++;
    $display("sizer reads: %0d cycles before their records, in steady state %0d %0d %0d %0d %0d %0d %0d %0d of 4 slots in phases 0 to 7",
             read_to_record, phase_count[0], phase_count[1], phase_count[2], phase_count[3], phase_count[4],
             phase_count[5], phase_count[6], phase_count[7]);
    $display("sizer reads: %0d cycles before the sizer's record strobe", read_to_strobe);
  endtask

  initial begin
    result_t result;
    int worst;
    int worst_port;
    string worst_case;
    int case_number;
    int lead_worst[KINDS][LEAD_COUNTS][SPACINGS];
    int stall_worst;
    int stall_worst_port;
    string stall_worst_case;
    int stall_case_number;
    bit [7:0] address;

    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid[c] = 0;
      ch_data[c] = 0;
    end
    repeat (6) @(negedge clk);
    s_axi_aresetn = 1;
    core_reset(1'b0);

    // Known words at addresses 0x80 to 0xFF, which recipe 0 never reads
    axi_write(CAL_ADDRESS, 32'h80);
    for (int a = 8'h80; a <= 8'hFF; a++) begin
      axi_write(CAL_WRITE_LOW, calibration_word(8'(a))[31:0]);
      axi_write(CAL_WRITE_HIGH, 32'(calibration_word(8'(a))[47:32]));
      axi_write(COMMAND, 32'h2);
    end

    measure_read_to_record();

    // Latency of each command with the sizer idle
    for (int kind = 0; kind < KINDS; kind++) begin
      run_case(kind, 0, 4, 0, 1, 0, 0, 8'h80, result);
      idle_write_latency[kind] = result.write_latency;
      idle_read_latency[kind] = result.read_latency;
      if (result.wait_cycles != 0)
        fail($sformatf("%s waits %0d cycles with the sizer idle", kind_name(kind), result.wait_cycles));
      $display("idle %s: B %0d and R %0d core cycles after edge A, access in the cycle the command is performed",
               kind_name(kind), result.write_latency, result.read_latency);
    end

    worst = -1;
    worst_port = -1;
    worst_case = "";
    case_number = 0;
    for (int kind = 0; kind < KINDS; kind++)
      for (int lead = 0; lead < LEAD_COUNTS; lead++)
        for (int s = 0; s < SPACINGS; s++)
          lead_worst[kind][lead][s] = -1;
    for (int kind = 0; kind < KINDS; kind++)
      for (int lead = 0; lead < LEAD_COUNTS; lead++)
        for (int s = 0; s < SPACINGS; s++) begin
          if (LEADS[lead] == 0 && s != 0)
            continue;
          for (int trails = 0; trails <= TRAILS; trails += TRAILS)
            for (int slot_phase = 0; slot_phase < SLOT_PHASES; slot_phase++)
              for (int offset = 0; offset < 8; offset++) begin
                string label;
                address = 8'(8'h80 + case_number % 128);
                run_case(kind, LEADS[lead], SPACING[s], trails, offset, slot_phase, 1, address, result);
                label = $sformatf("%s after %0d flushes %0d cycles apart, %0d after, slot phase %0d offset %0d",
                                  kind_name(kind), LEADS[lead], SPACING[s], trails, slot_phase, offset);
                $display("case %0d: %s: performed in core cycle %0d, access in %0d, wait %0d, B %0d and R %0d cycles over idle",
                         case_number, label, result.perform - start_edge, result.access - start_edge,
                         result.wait_cycles, result.write_latency - idle_write_latency[kind],
                         result.read_latency - idle_read_latency[kind]);
                if (result.wait_cycles > worst) begin
                  worst = result.wait_cycles;
                  worst_case = label;
                end
                if (result.port_wait > worst_port)
                  worst_port = result.port_wait;
                if (result.wait_cycles > lead_worst[kind][lead][s])
                  lead_worst[kind][lead][s] = result.wait_cycles;
                case_number++;
              end
        end

    for (int kind = 0; kind < KINDS; kind++)
      for (int lead = 0; lead < LEAD_COUNTS; lead++)
        for (int s = 0; s < SPACINGS; s++)
          if (lead_worst[kind][lead][s] >= 0)
            $display("worst %s after %0d flushes %0d cycles apart: %0d cycles", kind_name(kind), LEADS[lead],
                     SPACING[s], lead_worst[kind][lead][s]);
    $display("worst case: %s, %0d cycles at the memory enable; worst at the ports %0d cycles", worst_case, worst,
             worst_port);
    $display("%0d cases, %0d errors", case_number, errors);

    // Stall sweep
    stall_worst = -1;
    stall_worst_port = -1;
    stall_worst_case = "";
    stall_case_number = 0;
    for (int stall = 0; stall < STALL_COUNTS; stall++)
      for (int resume_phase = 0; resume_phase < 8; resume_phase++) begin
        int run_worst;
        int within_slots;
        int back_after;
        int level;
        int least_drops;
        string run_worst_case;
        run_worst = -1;
        run_worst_case = "";
        within_slots = 0;
        back_after = 0;
        for (int slot = 0; slot < MAX_AFTER_SLOTS && within_slots < 2; slot++) begin
          int slot_worst;
          slot_worst = -1;
          for (int offset = 0; offset < 8; offset++)
            for (int kind = 0; kind < KINDS; kind++) begin
              string label;
              address = 8'(8'h80 + (case_number + stall_case_number) % 128);
              run_stall_case(kind, STALLS[stall], resume_phase, 8 * slot + offset, address, result, level,
                             least_drops);
              label = $sformatf("%s after a stall of %0d slots resumed in phase %0d, %0d cycles after the resume",
                                kind_name(kind), STALLS[stall], resume_phase, 8 * slot + offset);
              $display("stall case %0d: %s: performed in core cycle %0d, access in %0d, wait %0d, B %0d and R %0d cycles over idle",
                       stall_case_number, label, result.perform - start_edge, result.access - start_edge,
                       result.wait_cycles, result.write_latency - idle_write_latency[kind],
                       result.read_latency - idle_read_latency[kind]);
              if (stall < FULL_STALLS && (level != 512 || least_drops == 0))
                fail($sformatf("bench setup: output level %0d and fewest drops %0d before the resume", level,
                               least_drops));
              if (result.wait_cycles > slot_worst)
                slot_worst = result.wait_cycles;
              if (result.wait_cycles > run_worst) begin
                run_worst = result.wait_cycles;
                run_worst_case = label;
              end
              if (result.wait_cycles > stall_worst) begin
                stall_worst = result.wait_cycles;
                stall_worst_case = label;
              end
              if (result.port_wait > stall_worst_port)
                stall_worst_port = result.port_wait;
              stall_case_number++;
            end
          if (slot_worst <= BOUND) begin
            within_slots++;
          end else begin
            within_slots = 0;
            back_after = 8 * (slot + 1);
          end
        end
        if (within_slots < 2)
          fail($sformatf("wait after a stall of %0d slots resumed in phase %0d not back within %0d cycles after %0d slots",
                         STALLS[stall], resume_phase, BOUND, MAX_AFTER_SLOTS));
        // The first cycle with room follows the resume cycle, so the first phase-3 cycle comes
        // (2 - resume_phase) mod 8 cycles after it.
        $display("worst after a stall of %0d slots resumed in phase %0d: %0d cycles%s, %s; within %0d cycles from %0d cycles after the resume on; output level %0d and fewest drops %0d before the resume",
                 STALLS[stall], resume_phase, run_worst,
                 stall < FULL_STALLS ? $sformatf(" (derived %0d)", stretch_bound(HEAD_DEPTH, CHANNELS, (10 - resume_phase) % 8)) : "",
                 run_worst_case, BOUND, back_after, level, least_drops);
      end
    $display("worst stall case: %s, %0d cycles at the memory enable; worst at the ports %0d cycles", stall_worst_case,
             stall_worst, stall_worst_port);
    $display("%0d stall cases, %0d errors in both sweeps", stall_case_number, errors);
    $display("FIGURE worst_calibration_wait_cycles %0d", worst);
    $display("stall bound: %0d cycles", STALL_BOUND);
    $display("FIGURE worst_calibration_wait_after_stall_cycles %0d", stall_worst);
    if (errors == 0 && worst >= 0 && worst <= BOUND && stall_worst >= 0 && stall_worst <= STALL_BOUND)
      $display("CAL WAIT PASS");
    else
      $display("CAL WAIT FAIL");
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR watchdog");
    $display("CAL WAIT FAIL");
    $finish;
  end

endmodule
