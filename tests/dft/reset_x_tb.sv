// Four-state reset test of a scatter_fusion netlist. Flip-flops and SRAM words start unknown (X).
// Both resets are applied and released with both clocks running; from then on no control output
// may be X, and the AXI response codes must be known whenever their valid is high.
`timescale 1ns / 1ps
module reset_x_tb;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_LIMIT = 64;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  wire         defect_valid;
  wire  [63:0] defect_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  scatter_fusion dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .ch0_valid(1'b0), .ch0_data(64'd0),
    .ch1_valid(1'b0), .ch1_data(64'd0),
    .ch2_valid(1'b0), .ch2_data(64'd0),
    .ch3_valid(1'b0), .ch3_data(64'd0),
    .ch4_valid(1'b0), .ch4_data(64'd0),
    .ch5_valid(1'b0), .ch5_data(64'd0),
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
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // s_axi_aclk is clk divided by two, rising edges aligned
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  logic checking = 1'b0;
  integer unknown_samples = 0;
  integer samples = 0;
  integer write_responses = 0;
  integer read_responses = 0;
  integer timeouts = 0;
  integer waited;
  logic start_unknown = 1'b0;

  // Icarus 13 misreads $isunknown inside a logical OR, so a reduction XOR tells X and Z instead.
  function automatic logic unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  // Control outputs, read before every rising edge of clk
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown({defect_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) ||
          (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) ||
          (s_axi_rvalid === 1'b1 && unknown(s_axi_rresp))) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 10)
          $display("%0t: unknown control output: defect_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $realtime, defect_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rresp);
      end
      if (s_axi_aclk === 1'b1 && s_axi_bvalid === 1'b1) write_responses = write_responses + 1;
      if (s_axi_aclk === 1'b1 && s_axi_rvalid === 1'b1) read_responses = read_responses + 1;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      waited = waited + 1;
      #1;
    end
    if (waited >= HANDSHAKE_LIMIT) timeouts = timeouts + 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < HANDSHAKE_LIMIT) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      waited = waited + 1;
      #1;
    end
    if (waited >= HANDSHAKE_LIMIT) timeouts = timeouts + 1;
    s_axi_arvalid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    // The flops must start unknown, or the test proves nothing
    #1;
    if (!unknown({defect_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      $display("XSIM FAIL: control outputs are known before any reset, so the flops did not start at X");
      $finish;
    end
    start_unknown = 1'b1;

    // Both resets low with both clocks running, then released together
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    // One register write and two reads, so that both responses are seen
    axi_write(12'h000, 32'h0000_0001);
    axi_read(12'h000);
    axi_read(12'h008);
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("unknown_at_start %0d samples %0d unknown_samples %0d write_responses %0d read_responses %0d handshake_timeouts %0d",
             start_unknown, samples, unknown_samples, write_responses, read_responses, timeouts);
    if (unknown_samples == 0 && write_responses > 0 && read_responses > 0 && timeouts == 0) $display("XSIM PASS");
    else $display("XSIM FAIL");
    $finish;
  end
endmodule
