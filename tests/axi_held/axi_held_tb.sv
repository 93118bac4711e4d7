// Directed test of requests held behind a waiting response when the AXI reset falls. With BREADY or RREADY
// low, or both, a write to GAIN_0 or a read of STATUS waits for its response and a write or read of GAIN_1 is
// taken and held behind it. s_axi_aresetn then falls at a point of the cycle that starts at edge e, so that
// G = e + 1, and stays low for 2, 3 or 4 cycles. The ready rises just after e, so that the master takes the
// response at G, or just after G or G + 1, inside the reset, so that it takes nothing. The waiting response
// must be seen at G and at no later edge of the reset, and BVALID, RVALID, AWREADY, WREADY and ARREADY must
// be low from just after G until the slave leaves the reset. A held request must reach the register file,
// seen on the slave's write_request and read_request, at the edge at which the master saw the handshake of
// the response ahead of it and never without that handshake, and GAIN_1 read after the reset must agree.

`timescale 1ns/1ps

module axi_held_tb #(
  parameter int QUEUE_ENTRIES = 8
);

  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] GAIN_0 = 12'h040;
  localparam bit [11:0] GAIN_1 = 12'h044;
  localparam bit [15:0] GAIN_0_BEFORE = 16'h0001;
  localparam bit [15:0] GAIN_0_WAITING = 16'h0100;
  localparam bit [15:0] GAIN_1_BEFORE = 16'h0040;
  localparam bit [15:0] GAIN_1_HELD = 16'h0200;

  // Points of the pin's fall after e, and of its rise after H - 1, in ns. The clk edge between two
  // s_axi_aclk edges is at 8.333 ns and is kept clear, since a pin change at that edge is a race in
  // simulation.
  localparam int POINTS = 6;
  localparam real POINT_NS[POINTS] = '{0.5, 4.0, 7.5, 9.0, 12.5, 16.0};
  localparam int LENGTHS = 3;
  localparam int LENGTH[LENGTHS] = '{2, 3, 4};
  localparam int KINDS = 3;
  // Edge after which BREADY and RREADY rise: e, G or G + 1
  localparam int TIMINGS = 3;
  localparam int READY_AFTER_E = 0;
  localparam int READY_AFTER_G = 1;
  localparam int READY_AFTER_G1 = 2;
  localparam int RESETS = TIMINGS * KINDS * POINTS * LENGTHS;

  localparam int WRITE = 0;
  localparam int READ = 1;

  // Ports
  logic clk = 0;
  logic s_axi_aclk = 0;
  logic rst_n = 0;
  // Low from power-up. A simulator acts only on a falling edge, so the pin falls before the first edge.
  logic s_axi_aresetn = 1;
  initial #0.5 s_axi_aresetn = 0;
  logic ch_valid[6];
  logic [63:0] ch_data[6];
  logic defect_valid;
  logic [63:0] defect_data;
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
    .defect_ready(1'b1),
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

  // Internal probes: the requests that the slave passes to the register file. The Interface specification
  // shows a read's effect nowhere at the ports, so the pass is read here.
  logic probe_write_request;
  logic probe_read_request;
  assign probe_write_request = dut.u_axi_lite_slave.write_request;
  assign probe_read_request = dut.u_axi_lite_slave.read_request;

  // Clocks. s_axi_aclk rises with every other clk rise, and axi_edge counts its rising edges before any
  // process sees them. Cycle k of s_axi_aclk starts at its edge k.
  longint axi_edge = 0;

  initial begin
    forever begin
      #4.1665;
      clk = 1;
      if (!s_axi_aclk)
        axi_edge++;
      s_axi_aclk = !s_axi_aclk;
      #4.1665;
      clk = 0;
    end
  end

  int errors = 0;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at s_axi_aclk edge %0d: %s", axi_edge, message);
  endfunction

  function automatic string channel_name(int c);
    return c == WRITE ? "write" : "read";
  endfunction

  function automatic string relative(string name, longint value, longint base);
    return value >= base ? $sformatf("%s+%0d", name, value - base) : $sformatf("%s-%0d", name, base - value);
  endfunction

  // Reset window of the latest AXI reset: G and H, -1 while unknown
  longint reset_first = -1;
  longint reset_release = -1;
  bit aresetn_before = 0;

  function automatic bit in_reset(longint c);
    return reset_first >= 0 && c >= reset_first && (reset_release < 0 || c <= reset_release + 1);
  endfunction

  // Requests of both channels in the order presented. taken is the edge of the AR handshake or of the
  // later of the AW and W handshakes, ahead the request whose response was waiting when it was taken,
  // passable the edge from which the slave may pass it and passed the edge at which it did.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    longint present;
    longint address_edge;
    longint data_edge;
    longint taken;
    int ahead;
    longint passable;
    longint passed;
    bit passed_early;
    bit forgotten;
    bit dropped;
    longint response_edge;
    bit [1:0] resp;
    bit [31:0] read_data;
  } request_t;
  request_t requests[2][$];
  int active[2] = '{-1, -1};
  int next_request[2] = '{0, 0};
  bit hold[2] = '{0, 0};
  // Set once the slave is out of its power-up reset. Before the first clk edge its outputs show the
  // registers' power-up state.
  bit checking = 0;

  // Figures over the run
  int output_cycles_in_reset = 0;
  longint last_output_cycle = -1;
  int held_requests = 0;
  int held_passed_at_handshake = 0;
  int held_forgotten = 0;
  int held_passed_without_handshake = 0;
  int held_not_passed_at_handshake = 0;
  int responses_at_g_off_spec = 0;
  int responses_seen_after_g = 0;

  // Response valids of the latest reset, sampled at G and at the later edges of the reset
  bit valid_at_g[2] = '{0, 0};
  bit valid_after_g[2] = '{0, 0};

  function void check_outputs(longint c, string when);
    if (!in_reset(c))
      return;
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready) begin
      fail($sformatf("%s: BVALID %0d RVALID %0d AWREADY %0d WREADY %0d ARREADY %0d in cycle G+%0d of the reset",
                     when, s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready,
                     c - reset_first));
      if (c != last_output_cycle)
        output_cycles_in_reset++;
      last_output_cycle = c;
    end
  endfunction

  function automatic int oldest_outstanding(int c);
    for (int i = 0; i < requests[c].size(); i++)
      if (requests[c][i].taken >= 0 && requests[c][i].response_edge < 0 && !requests[c][i].dropped)
        return i;
    return -1;
  endfunction

  // A request rose on the slave's request output at edge x
  function void note_pass(int c, longint x);
    int i;
    i = -1;
    for (int j = 0; j < requests[c].size(); j++)
      if (requests[c][j].taken >= 0 && requests[c][j].passed < 0 && !requests[c][j].forgotten) begin
        i = j;
        break;
      end
    if (i < 0) begin
      fail($sformatf("%s request raised at edge %0d with no %s taken and waiting", channel_name(c), x,
                     channel_name(c)));
      return;
    end
    requests[c][i].passed = x;
    if (requests[c][i].passable < 0 || requests[c][i].passable > x) begin
      requests[c][i].passed_early = 1;
      fail($sformatf("held %s of 0x%03h passed at edge %0d, %s, with no handshake of the response ahead seen",
                     channel_name(c), requests[c][i].address, x, relative("G", x, reset_first)));
    end
  endfunction

  function void take(int c, int i, longint k);
    requests[c][i].taken = k;
    requests[c][i].ahead = -1;
    for (int j = 0; j < i; j++)
      if (requests[c][j].taken >= 0 && requests[c][j].response_edge < 0 && !requests[c][j].dropped)
        requests[c][i].ahead = j;
    if (requests[c][i].ahead < 0)
      requests[c][i].passable = k;
  endfunction

  // AXI4-Lite master and monitor. Requests are presented from the cycle that starts at their present edge,
  // one a channel at a time. BREADY and RREADY are low while hold is set for their channel.
  always @(posedge s_axi_aclk) begin
    longint k;
    bit aresetn_sampled;
    bit response_valid[2];
    bit response_ready[2];
    int i;
    k = axi_edge;
    aresetn_sampled = s_axi_aresetn;
    response_valid[WRITE] = s_axi_bvalid;
    response_valid[READ] = s_axi_rvalid;
    response_ready[WRITE] = s_axi_bready;
    response_ready[READ] = s_axi_rready;

    // Reset window
    if (!aresetn_sampled && aresetn_before) begin
      reset_first = k;
      reset_release = -1;
    end
    if (aresetn_sampled && !aresetn_before && reset_first >= 0)
      reset_release = k;
    aresetn_before = aresetn_sampled;

    // Values of cycle k - 1
    if (checking)
      check_outputs(k - 1, "at the edge");

    // Responses, dropped at G by the master as by the slave
    for (int c = 0; c < 2; c++) begin
      if (k == reset_first)
        valid_at_g[c] = response_valid[c];
      if (reset_first >= 0 && k > reset_first && in_reset(k - 1) && response_valid[c])
        valid_after_g[c] = 1;
      if (checking && response_valid[c] && !in_reset(k - 1) && oldest_outstanding(c) < 0)
        fail($sformatf("%s with no %s outstanding", c == WRITE ? "BVALID" : "RVALID", channel_name(c)));
      if (checking && response_valid[c] && response_ready[c]) begin
        i = oldest_outstanding(c);
        if (i < 0) begin
          fail($sformatf("%s handshake with no %s outstanding", c == WRITE ? "B" : "R", channel_name(c)));
        end else begin
          requests[c][i].response_edge = k;
          requests[c][i].resp = c == WRITE ? s_axi_bresp : s_axi_rresp;
          requests[c][i].read_data = s_axi_rdata;
          for (int j = i + 1; j < requests[c].size(); j++)
            if (requests[c][j].ahead == i && requests[c][j].passable < 0)
              requests[c][j].passable = k;
        end
      end
      if (k == reset_first)
        for (int j = 0; j < requests[c].size(); j++)
          if (requests[c][j].taken >= 0 && requests[c][j].response_edge < 0)
            requests[c][j].dropped = 1;
    end

    // Requests
    if (active[WRITE] >= 0) begin
      i = active[WRITE];
      if (s_axi_awvalid && s_axi_awready) begin
        requests[WRITE][i].address_edge = k;
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        requests[WRITE][i].data_edge = k;
        s_axi_wvalid <= 0;
      end
      if (requests[WRITE][i].address_edge >= 0 && requests[WRITE][i].data_edge >= 0) begin
        take(WRITE, i, k);
        active[WRITE] = -1;
      end
    end
    if (active[READ] >= 0 && s_axi_arvalid && s_axi_arready) begin
      requests[READ][active[READ]].address_edge = k;
      take(READ, active[READ], k);
      s_axi_arvalid <= 0;
      active[READ] = -1;
    end
    for (int c = 0; c < 2; c++)
      if (active[c] < 0 && next_request[c] < requests[c].size() && requests[c][next_request[c]].present <= k) begin
        if (requests[c][next_request[c]].present < k)
          fail("bench setup: request presented late");
        i = next_request[c]++;
        active[c] = i;
        if (c == WRITE) begin
          s_axi_awaddr <= requests[c][i].address;
          s_axi_awvalid <= 1;
          s_axi_wdata <= requests[c][i].data;
          s_axi_wstrb <= 4'hF;
          s_axi_wvalid <= 1;
        end else begin
          s_axi_araddr <= requests[c][i].address;
          s_axi_arvalid <= 1;
        end
      end
    s_axi_bready <= !hold[WRITE];
    s_axi_rready <= !hold[READ];

    // Values of cycle k
    #1;
    if (checking)
      check_outputs(k, "after the edge");

    // Forgotten at G + 1, after any pass at that edge
    if (reset_first >= 0 && k == reset_first + 1)
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < requests[c].size(); j++)
          if (requests[c][j].taken >= 0 && requests[c][j].passed < 0)
            requests[c][j].forgotten = 1;
  end

  // Passes, taken from every rise of the request outputs rather than their level at the edges. A slave
  // that counts a ready at G + 1 raises its request at that edge and clears it at once with its timed
  // reset, a pulse of no width that only an event sees.
  always @(posedge probe_write_request)
    if (checking)
      note_pass(WRITE, axi_edge);

  always @(posedge probe_read_request)
    if (checking)
      note_pass(READ, axi_edge);

  // Test thread tasks
  task automatic axi_edges(int n);
    repeat (n) @(posedge s_axi_aclk);
    #2;
  endtask

  function automatic int add_request(int c, bit [11:0] address, bit [31:0] data, longint present);
    request_t entry;
    entry = '{address, data, present, -1, -1, -1, -1, -1, -1, 1'b0, 1'b0, 1'b0, -1, 2'b00, 32'h0};
    requests[c].push_back(entry);
    return requests[c].size() - 1;
  endfunction

  task automatic wait_for(int c, int i, bit until_answered, string what);
    for (int waited = 0; until_answered ? requests[c][i].response_edge < 0 : requests[c][i].taken < 0; waited++) begin
      if (waited > 50) begin
        fail($sformatf("bench setup: %s", what));
        return;
      end
      axi_edges(1);
    end
  endtask

  task automatic write_check(bit [11:0] address, bit [15:0] value);
    int i;
    i = add_request(WRITE, address, 32'(value), axi_edge + 1);
    wait_for(WRITE, i, 1, "write not answered");
    if (requests[WRITE][i].resp != 0)
      fail($sformatf("write 0x%03h answered %0d", address, requests[WRITE][i].resp));
  endtask

  task automatic read_value(bit [11:0] address, output bit [31:0] value);
    int i;
    i = add_request(READ, address, 0, axi_edge + 1);
    wait_for(READ, i, 1, "read not answered");
    if (requests[READ][i].resp != 0)
      fail($sformatf("read 0x%03h answered %0d", address, requests[READ][i].resp));
    value = requests[READ][i].read_data;
  endtask

  // Drive the reset pin to level at the given point of the s_axi_aclk cycle that starts at edge at_edge
  task automatic drive_reset_at(longint at_edge, int point, bit level);
    if (axi_edge >= at_edge)
      fail("bench setup: reset point missed");
    while (axi_edge < at_edge)
      @(posedge s_axi_aclk);
    #(POINT_NS[point]);
    s_axi_aresetn = level;
  endtask

  function automatic string timing_name(int timing);
    case (timing)
      READY_AFTER_E: return "e";
      READY_AFTER_G: return "G";
      default: return "G+1";
    endcase
  endfunction

  // One reset. kind bit 0 holds a write behind a waiting B, bit 1 a read behind a waiting R.
  task automatic run_reset(int timing, int kind, int point, int length, int serial);
    int ahead[2];
    int held[2];
    bit [15:0] held_value;
    bit [31:0] gain0_after;
    bit [31:0] gain1_after;
    longint e;
    longint g;
    longint h;
    bit seen[2];
    bit performed;
    bit early;
    bit late;
    string outcome[2];
    string seen_name;
    string summary;

    // Values before
    write_check(GAIN_0, GAIN_0_BEFORE);
    write_check(GAIN_1, GAIN_1_BEFORE);

    // Responses left waiting
    ahead = '{-1, -1};
    held = '{-1, -1};
    hold[WRITE] = kind[0];
    hold[READ] = kind[1];
    axi_edges(1);
    if (kind[0])
      ahead[WRITE] = add_request(WRITE, GAIN_0, 32'(GAIN_0_WAITING), axi_edge + 1);
    if (kind[1])
      ahead[READ] = add_request(READ, STATUS, 0, axi_edge + 1);
    for (int waited = 0; (kind[0] && !s_axi_bvalid) || (kind[1] && !s_axi_rvalid); waited++) begin
      if (waited > 50) begin
        fail("bench setup: responses not waiting");
        break;
      end
      axi_edges(1);
    end

    // Requests held behind them
    held_value = GAIN_1_HELD + 16'(serial);
    if (kind[0])
      held[WRITE] = add_request(WRITE, GAIN_1, 32'(held_value), axi_edge + 1);
    if (kind[1])
      held[READ] = add_request(READ, GAIN_1, 0, axi_edge + 1);
    for (int c = 0; c < 2; c++)
      if (held[c] >= 0) begin
        wait_for(c, held[c], 0, $sformatf("held %s not taken", channel_name(c)));
        if (requests[c][held[c]].ahead != ahead[c])
          fail($sformatf("bench setup: %s not held behind the waiting response", channel_name(c)));
      end
    axi_edges(2);

    // The pin falls in the cycle that starts at e, so G = e + 1 and H = G + length. The master
    // drives the ready at each edge from hold, so clearing hold in a cycle raises the ready just
    // after the edge that ends it.
    e = axi_edge + 1;
    g = e + 1;
    h = g + length;
    valid_at_g = '{0, 0};
    valid_after_g = '{0, 0};
    if (timing == READY_AFTER_E)
      hold = '{0, 0};
    drive_reset_at(e, point, 0);
    if (timing == READY_AFTER_G)
      hold = '{0, 0};
    if (timing == READY_AFTER_G1) begin
      while (axi_edge < g)
        axi_edges(1);
      hold = '{0, 0};
    end
    drive_reset_at(h - 1, point, 1);
    while (axi_edge < h + 2)
      axi_edges(1);
    if (reset_first != g || reset_release != h)
      fail($sformatf("bench setup: reset sampled low from edge %0d to %0d, planned %0d to %0d", reset_first,
                     reset_release, g, h));

    // Register values after the reset
    read_value(GAIN_1, gain1_after);
    read_value(GAIN_0, gain0_after);
    if (gain0_after != 32'(kind[0] ? GAIN_0_WAITING : GAIN_0_BEFORE))
      fail($sformatf("GAIN_0 reads 0x%08h after the reset", gain0_after));

    // Waiting responses, by the rule of the reset
    outcome = '{"", ""};
    for (int c = 0; c < 2; c++) begin
      if (held[c] < 0)
        continue;
      held_requests++;
      if (!valid_at_g[c]) begin
        responses_at_g_off_spec++;
        fail($sformatf("waiting %s response not seen at G after a pin fall %.3f ns after e", channel_name(c),
                       POINT_NS[point]));
      end
      if (valid_after_g[c]) begin
        responses_seen_after_g++;
        fail($sformatf("waiting %s response seen at an edge of the reset after G", channel_name(c)));
      end
      seen[c] = requests[c][ahead[c]].response_edge >= 0;
      if (seen[c] && requests[c][ahead[c]].resp != 0)
        fail($sformatf("waiting %s answered %0d", channel_name(c), requests[c][ahead[c]].resp));
      if (seen[c] && requests[c][ahead[c]].response_edge != g)
        fail($sformatf("waiting %s handshaken at edge %0d, %s", channel_name(c),
                       requests[c][ahead[c]].response_edge, relative("G", requests[c][ahead[c]].response_edge, g)));
      if (valid_at_g[c] && seen[c] != (timing == READY_AFTER_E))
        fail($sformatf("bench setup: waiting %s %s with the ready raised after %s", channel_name(c),
                       seen[c] ? "handshaken" : "not handshaken", timing_name(timing)));

      // Held request, by what the master saw
      early = requests[c][held[c]].passed_early;
      late = seen[c] && requests[c][held[c]].passed != requests[c][ahead[c]].response_edge;
      if (late)
        fail($sformatf("held %s not passed at the handshake edge %0d of the response ahead, %s", channel_name(c),
                       requests[c][ahead[c]].response_edge, requests[c][held[c]].passed < 0 ? "never passed" :
                       $sformatf("passed at edge %0d", requests[c][held[c]].passed)));
      if (c == WRITE) begin
        performed = gain1_after == 32'(held_value);
        if (!performed && gain1_after != 32'(GAIN_1_BEFORE))
          fail($sformatf("GAIN_1 reads 0x%08h after the reset, neither 0x%04h nor 0x%04h", gain1_after,
                         GAIN_1_BEFORE, held_value));
        if (performed && !seen[c] && !early) begin
          early = 1;
          fail("held write performed with no handshake of the response ahead seen");
        end
        if (!performed && seen[c] && !late) begin
          late = 1;
          fail("held write not performed after the handshake of the response ahead");
        end
      end else if (gain1_after != 32'(GAIN_1_BEFORE) && !kind[0]) begin
        fail($sformatf("GAIN_1 reads 0x%08h after the reset, not 0x%04h", gain1_after, GAIN_1_BEFORE));
      end
      if (early) begin
        held_passed_without_handshake++;
        outcome[c] = "passed without a handshake";
      end else if (late) begin
        held_not_passed_at_handshake++;
        outcome[c] = "not passed at the handshake";
      end else if (seen[c]) begin
        held_passed_at_handshake++;
        outcome[c] = "passed at the handshake";
      end else begin
        held_forgotten++;
        outcome[c] = "forgotten";
      end
      if (requests[c][held[c]].response_edge >= 0)
        fail($sformatf("held %s answered", channel_name(c)));
    end

    summary = "";
    for (int c = 0; c < 2; c++)
      if (held[c] >= 0) begin
        seen_name = seen[c] ? "handshake" : valid_at_g[c] ? "shown, not taken" : "not shown";
        if (summary != "")
          summary = {summary, ", "};
        summary = {summary, c == WRITE ? "B " : "R ", seen_name, " at G, held ", channel_name(c), " ", outcome[c]};
      end
    $display("reset %0d: ready after %s, pin fell %.3f ns after edge %0d, low %0d cycles, G %0d, H %0d: %s, GAIN_1 0x%04h",
             serial, timing_name(timing), POINT_NS[point], e, length, g, h, summary, gain1_after[15:0]);
  endtask

  initial begin
    int serial;
    for (int c = 0; c < 6; c++) begin
      ch_valid[c] = 0;
      ch_data[c] = 0;
    end
    axi_edges(4);
    s_axi_aresetn = 1;
    rst_n = 1;
    axi_edges(8);
    checking = 1;

    serial = 0;
    for (int timing = 0; timing < TIMINGS; timing++)
      for (int kind = 1; kind <= KINDS; kind++)
        for (int point = 0; point < POINTS; point++)
          for (int length = 0; length < LENGTHS; length++) begin
            run_reset(timing, kind, point, LENGTH[length], serial);
            serial++;
          end

    // Both branches must have been taken
    if (held_passed_at_handshake == 0 || held_forgotten == 0)
      fail($sformatf("bench setup: %0d held requests passed at a handshake and %0d forgotten, both must occur",
                     held_passed_at_handshake, held_forgotten));

    $display("QUEUE_ENTRIES %0d: %0d resets, %0d held requests, %0d passed at a handshake, %0d forgotten, %0d errors",
             QUEUE_ENTRIES, serial, held_requests, held_passed_at_handshake, held_forgotten, errors);
    $display("FIGURE resets_checked %0d", serial);
    $display("FIGURE held_requests %0d", held_requests);
    $display("FIGURE held_passed_at_handshake %0d", held_passed_at_handshake);
    $display("FIGURE held_forgotten %0d", held_forgotten);
    $display("FIGURE held_passed_without_handshake %0d", held_passed_without_handshake);
    $display("FIGURE held_not_passed_at_handshake %0d", held_not_passed_at_handshake);
    $display("FIGURE responses_at_g_off_spec %0d", responses_at_g_off_spec);
    $display("FIGURE responses_seen_after_g %0d", responses_seen_after_g);
    $display("FIGURE cycles_output_high_in_reset %0d", output_cycles_in_reset);
    if (errors == 0 && serial == RESETS)
      $display("AXI HELD PASS");
    else
      $display("AXI HELD FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("AXI HELD FAIL");
    $finish;
  end

endmodule
