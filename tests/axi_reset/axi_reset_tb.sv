// Directed test of the AXI4-Lite reset. With the core running, a write to GAIN_0 and a read of STATUS are
// left with their responses pending (BREADY and RREADY low), one of them, both or neither, and
// s_axi_aresetn is driven low at five points of the s_axi_aclk cycle for 2, 3 or 4 cycles. Let G be the
// first s_axi_aclk edge that samples it low and H the first that samples it high again. BVALID, RVALID,
// AWREADY, WREADY and ARREADY must be low at every edge and just after it in the cycles that start at G
// to H + 1, as the AMBA AXI protocol specification's Reset section asks of a slave. They fall just after
// the first edge that samples the pin low, so the power-up state of cycle 0, before any clock edge, is
// not judged. After each reset a
// write and a read of GAIN_1 presented in cycle H + 1 must complete with OKAY as the Interface
// specification's Write and read timing section says, and the pending write must stay performed.

`timescale 1ns/1ps

module axi_reset_tb;

  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] GAIN_0 = 12'h040;
  localparam bit [11:0] GAIN_1 = 12'h044;

  // Points in the s_axi_aclk cycle, in ns after an edge, at which the reset pin changes: just after the
  // edge, in the first clk cycle, with the clk edge between s_axi_aclk edges, in the second clk cycle
  // and just before the next edge
  localparam int POINTS = 5;
  localparam real POINT_NS[POINTS] = '{0.5, 4.0, 8.333, 12.5, 16.166};
  localparam int LENGTHS = 3;
  localparam int LENGTH[LENGTHS] = '{2, 3, 4};
  localparam int PENDING_KINDS = 4;

  // Ports
  logic clk = 0;
  logic s_axi_aclk = 0;
  logic rst_n = 0;
  // The pin is low from power-up. The slave's port reset clears on the pin's level in silicon, but a
  // simulator acts only on a falling edge, so the pin falls at 0.5 ns, before the first edge.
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

  // Clocks. s_axi_aclk rises with every other clk rise, and axi_edge counts its rising edges before
  // any process sees them. Cycle k of s_axi_aclk starts at its edge k.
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

  // Reset window of the latest AXI reset: G and H as above, -1 while unknown
  longint reset_first = -1;
  longint reset_release = -1;
  bit aresetn_before = 0;

  function automatic bit in_reset(longint c);
    return reset_first >= 0 && c >= reset_first && (reset_release < 0 || c <= reset_release + 1);
  endfunction

  // AXI4-Lite master: one write and one read at a time, each presented from the cycle that starts at its
  // present edge. BREADY and RREADY are low while hold_responses is set.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    longint present;
    longint aw_edge;
    longint w_edge;
    longint ar_edge;
    longint response_edge;
    bit [1:0] resp;
    bit [31:0] read_data;
  } request_t;
  request_t writes[$];
  request_t reads[$];
  int write_next = 0;
  int read_next = 0;
  int write_active = -1;
  int read_active = -1;
  int writes_paired = 0;
  int writes_answered = 0;
  int reads_taken = 0;
  int reads_answered = 0;
  bit hold_responses = 0;

  // Figures of the current reset and over the run
  int valid_cycles_in_reset;
  int ready_cycles_in_reset;
  int worst_valid_cycles = 0;
  int worst_ready_cycles = 0;
  longint samples_checked = 0;
  longint ready_rise = -1;

  function void check_outputs(longint c, string when);
    samples_checked++;
    if (!in_reset(c))
      return;
    if (s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("%s: BVALID %0d RVALID %0d in cycle G+%0d of the reset", when, s_axi_bvalid, s_axi_rvalid,
                     c - reset_first));
      if (when == "after the edge")
        valid_cycles_in_reset++;
    end
    if (s_axi_awready || s_axi_wready || s_axi_arready) begin
      fail($sformatf("%s: AWREADY %0d WREADY %0d ARREADY %0d in cycle G+%0d of the reset", when, s_axi_awready,
                     s_axi_wready, s_axi_arready, c - reset_first));
      if (when == "after the edge")
        ready_cycles_in_reset++;
    end
  endfunction

  always @(posedge s_axi_aclk) begin
    longint k;
    bit aresetn_sampled;
    k = axi_edge;
    aresetn_sampled = s_axi_aresetn;
    if (!aresetn_sampled && aresetn_before) begin
      reset_first = k;
      reset_release = -1;
      ready_rise = -1;
    end
    if (aresetn_sampled && !aresetn_before && reset_first >= 0)
      reset_release = k;
    aresetn_before = aresetn_sampled;

    // Values of cycle k - 1
    check_outputs(k - 1, "at the edge");
    if (reset_release >= 0 && k - 1 >= reset_release + 2 && ready_rise < 0 && s_axi_awready && s_axi_wready &&
        s_axi_arready)
      ready_rise = k - 1;

    // Responses. The slave forgets what it held at G, so a response after that must be to a request taken
    // after the reset. Cycle 0 ends at the first clock edge and shows the registers' power-up state.
    if (k >= 2 && s_axi_bvalid && !in_reset(k - 1) && writes_answered >= writes_paired)
      fail("BVALID with no write outstanding");
    if (k >= 2 && s_axi_rvalid && !in_reset(k - 1) && reads_answered >= reads_taken)
      fail("RVALID with no read outstanding");
    if (s_axi_bvalid && s_axi_bready) begin
      if (writes_answered >= writes_paired) begin
        fail("B handshake with no write outstanding");
      end else begin
        writes[writes_answered].response_edge = k;
        writes[writes_answered].resp = s_axi_bresp;
        writes_answered++;
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (reads_answered >= reads_taken) begin
        fail("R handshake with no read outstanding");
      end else begin
        reads[reads_answered].response_edge = k;
        reads[reads_answered].resp = s_axi_rresp;
        reads[reads_answered].read_data = s_axi_rdata;
        reads_answered++;
      end
    end

    // Requests
    if (write_active >= 0) begin
      if (s_axi_awvalid && s_axi_awready) begin
        writes[write_active].aw_edge = k;
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        writes[write_active].w_edge = k;
        s_axi_wvalid <= 0;
      end
      if (writes[write_active].aw_edge >= 0 && writes[write_active].w_edge >= 0) begin
        writes_paired = write_active + 1;
        write_active = -1;
      end
    end
    if (read_active >= 0 && s_axi_arvalid && s_axi_arready) begin
      reads[read_active].ar_edge = k;
      reads_taken = read_active + 1;
      s_axi_arvalid <= 0;
      read_active = -1;
    end
    if (k == reset_first) begin
      writes_answered = writes_paired;
      reads_answered = reads_taken;
    end
    if (write_active < 0 && write_next < writes.size() && writes[write_next].present <= k) begin
      if (writes[write_next].present < k)
        fail("bench setup: write presented late");
      write_active = write_next++;
      s_axi_awaddr <= writes[write_active].address;
      s_axi_awvalid <= 1;
      s_axi_wdata <= writes[write_active].data;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1;
    end
    if (read_active < 0 && read_next < reads.size() && reads[read_next].present <= k) begin
      if (reads[read_next].present < k)
        fail("bench setup: read presented late");
      read_active = read_next++;
      s_axi_araddr <= reads[read_active].address;
      s_axi_arvalid <= 1;
    end
    if (reset_release >= 0 && k == reset_release + 1)
      hold_responses = 0;
    s_axi_bready <= !hold_responses;
    s_axi_rready <= !hold_responses;

    // Values of cycle k
    #1;
    check_outputs(k, "after the edge");
  end

  // Test thread tasks
  function automatic string pending_name(int pending);
    case (pending)
      3: return "write and read";
      2: return "read";
      1: return "write";
      default: return "nothing";
    endcase
  endfunction

  function automatic string relative(string name, longint value, longint base);
    if (value < 0)
      return "never";
    return value >= base ? $sformatf("%s+%0d", name, value - base) : $sformatf("%s-%0d", name, base - value);
  endfunction

  task automatic axi_edges(int n);
    repeat (n) @(posedge s_axi_aclk);
    #2;
  endtask

  function automatic int add_write(bit [11:0] address, bit [31:0] data, longint present);
    request_t entry;
    entry = '{1'b1, address, data, present, -1, -1, -1, -1, 2'b00, 32'h0};
    writes.push_back(entry);
    return writes.size() - 1;
  endfunction

  function automatic int add_read(bit [11:0] address, longint present);
    request_t entry;
    entry = '{1'b0, address, 32'h0, present, -1, -1, -1, -1, 2'b00, 32'h0};
    reads.push_back(entry);
    return reads.size() - 1;
  endfunction

  task automatic wait_answered();
    int waited;
    waited = 0;
    while (writes_answered < writes.size() || reads_answered < reads.size()) begin
      axi_edges(1);
      if (++waited > 200) begin
        fail("AXI requests not answered after 200 s_axi_aclk cycles");
        return;
      end
    end
  endtask

  task automatic write_check(bit [11:0] address, bit [31:0] data);
    int i;
    i = add_write(address, data, axi_edge + 1);
    wait_answered();
    if (writes[i].resp != 0)
      fail($sformatf("write 0x%03h answered %0d", address, writes[i].resp));
  endtask

  task automatic read_check(bit [11:0] address, bit [31:0] expected);
    int i;
    i = add_read(address, axi_edge + 1);
    wait_answered();
    if (reads[i].resp != 0 || reads[i].read_data != expected)
      fail($sformatf("read 0x%03h answered %0d with 0x%08h, expected OKAY with 0x%08h", address, reads[i].resp,
                     reads[i].read_data, expected));
  endtask

  // Drive the reset pin to level at the given point of the s_axi_aclk cycle that starts at edge, a
  // later edge than the last one
  task automatic drive_reset_at(longint at_edge, int point, bit level);
    if (axi_edge >= at_edge)
      fail("bench setup: reset point missed");
    while (axi_edge < at_edge)
      @(posedge s_axi_aclk);
    if (point == 2) begin
      // With the clk edge between the two s_axi_aclk edges
      @(posedge clk);
    end else begin
      #(POINT_NS[point]);
    end
    s_axi_aresetn = level;
  endtask

  // One reset. pending bit 0 leaves a write response pending and bit 1 a read response.
  bit [15:0] gain0 = 16'd1;
  bit [15:0] gain1 = 16'd1;

  task automatic run_reset(int point, int length, int pending, int serial);
    int pending_write;
    int pending_read;
    int held_write;
    int post_write;
    int post_read;
    longint at_edge;
    longint g;
    longint h;
    bit [15:0] value;
    bit [31:0] expected;
    longint write_edge;

    // Responses left pending
    hold_responses = pending != 0;
    axi_edges(1);
    pending_write = -1;
    pending_read = -1;
    if (pending[0]) begin
      gain0 = 16'(16'h1357 + 16'(serial * 31));
      pending_write = add_write(GAIN_0, 32'(gain0), axi_edge + 1);
    end
    if (pending[1])
      pending_read = add_read(STATUS, axi_edge + 1);
    for (int waited = 0; (pending[0] && !s_axi_bvalid) || (pending[1] && !s_axi_rvalid); waited++) begin
      axi_edges(1);
      if (waited > 50) begin
        fail("bench setup: responses not pending");
        break;
      end
    end
    // A second write to GAIN_0 held behind the waiting B, which the reset must forget
    held_write = -1;
    if (pending[0]) begin
      held_write = add_write(GAIN_0, 32'(~gain0), axi_edge + 1);
      for (int waited = 0; writes[held_write].aw_edge < 0 || writes[held_write].w_edge < 0; waited++) begin
        axi_edges(1);
        if (waited > 20) begin
          fail("bench setup: held write not taken");
          break;
        end
      end
    end
    axi_edges(2);

    // Reset in the cycle that starts at the next edge, so G = edge + 1 and H = G + length
    valid_cycles_in_reset = 0;
    ready_cycles_in_reset = 0;
    at_edge = axi_edge + 1;
    g = at_edge + 1;
    h = g + length;
    post_write = add_write(GAIN_1, 32'(16'h2468 + 16'(serial * 17)), h + 1);
    post_read = add_read(GAIN_1, h + 1);
    drive_reset_at(at_edge, point, 0);
    drive_reset_at(h - 1, point, 1);
    wait_answered();
    if (reset_first != g || reset_release != h)
      fail($sformatf("bench setup: reset sampled low from edge %0d to %0d, planned %0d to %0d", reset_first,
                     reset_release, g, h));
    if (pending_write >= 0 && writes[pending_write].response_edge >= 0)
      fail("pending write answered");
    if (pending_read >= 0 && reads[pending_read].response_edge >= 0)
      fail("pending read answered");
    if (held_write >= 0 && writes[held_write].response_edge >= 0)
      fail("held write answered");

    // Write and read of the first cycle after the reset. A read taken at an earlier edge than the
    // write's later handshake returns the old value.
    value = writes[post_write].data[15:0];
    write_edge = writes[post_write].aw_edge > writes[post_write].w_edge ? writes[post_write].aw_edge :
                 writes[post_write].w_edge;
    expected = reads[post_read].ar_edge < write_edge ? 32'(gain1) : 32'(value);
    if (writes[post_write].resp != 0)
      fail($sformatf("write after the reset answered %0d", writes[post_write].resp));
    if (reads[post_read].resp != 0 || reads[post_read].read_data != expected)
      fail($sformatf("read after the reset answered %0d with 0x%08h, expected OKAY with 0x%08h",
                     reads[post_read].resp, reads[post_read].read_data, expected));
    if (ready_rise != h + 2)
      fail($sformatf("ready outputs high from cycle %s, not H+2", relative("H", ready_rise, h)));
    if (write_edge != h + 3 || reads[post_read].ar_edge != h + 3)
      fail($sformatf("requests of cycle H+1 taken at edges %s (write) and %s (read), not H+3",
                     relative("H", write_edge, h), relative("H", reads[post_read].ar_edge, h)));
    gain1 = value;
    read_check(GAIN_0, 32'(gain0));
    read_check(GAIN_1, 32'(gain1));
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
      fail("slave not idle after the checks");

    if (valid_cycles_in_reset > worst_valid_cycles)
      worst_valid_cycles = valid_cycles_in_reset;
    if (ready_cycles_in_reset > worst_ready_cycles)
      worst_ready_cycles = ready_cycles_in_reset;
    $display("reset %0d: pin changed %.3f ns after edge %0d, low %0d cycles, %s pending: G %0d, H %0d, cycles with BVALID or RVALID high in reset %0d, with a ready high %0d, requests of cycle H+1 taken at %s and answered at %s and %s",
             serial, POINT_NS[point], at_edge, length,
             pending_name(pending), g, h,
             valid_cycles_in_reset, ready_cycles_in_reset, relative("H", write_edge, h),
             relative("H", writes[post_write].response_edge, h), relative("H", reads[post_read].response_edge, h));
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

    // Slave and core up
    write_check(GAIN_1, 32'(gain1));
    read_check(GAIN_1, 32'(gain1));

    serial = 0;
    for (int pending = PENDING_KINDS - 1; pending >= 0; pending--)
      for (int point = 0; point < POINTS; point++)
        for (int length = 0; length < LENGTHS; length++) begin
          run_reset(point, LENGTH[length], pending, serial);
          serial++;
        end

    $display("%0d resets, %0d output samples, %0d errors", serial, samples_checked, errors);
    $display("FIGURE resets_checked %0d", serial);
    $display("FIGURE worst_cycles_valid_high_in_reset %0d", worst_valid_cycles);
    $display("FIGURE worst_cycles_ready_high_in_reset %0d", worst_ready_cycles);
    if (errors == 0 && serial == PENDING_KINDS * POINTS * LENGTHS)
      $display("AXI RESET PASS");
    else
      $display("AXI RESET FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("AXI RESET FAIL");
    $finish;
  end

endmodule
