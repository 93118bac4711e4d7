// Scan shift test of a scatter_fusion netlist: every chain shifts a pattern longer than itself
// and must return each bit at scan_out after exactly its length.
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PATTERN_LIMIT = 4096;
  localparam int EXTRA_BITS = 64;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        shift_clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Functional outputs are left open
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

  scatter_fusion dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .s_axi_aclk(shift_clock),
    .s_axi_aresetn(1'b1),
    .ch0_valid(1'b0), .ch0_data(64'd0),
    .ch1_valid(1'b0), .ch1_data(64'd0),
    .ch2_valid(1'b0), .ch2_data(64'd0),
    .ch3_valid(1'b0), .ch3_data(64'd0),
    .ch4_valid(1'b0), .ch4_data(64'd0),
    .ch5_valid(1'b0), .ch5_data(64'd0),
    .defect_valid(defect_valid),
    .defect_data(defect_data),
    .defect_ready(1'b0),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [CHAINS];
  integer compared [CHAINS];
  integer mismatches [CHAINS];
  integer first_mismatch [CHAINS];
  reg [PATTERN_LIMIT-1:0] pattern [CHAINS];
  integer pattern_length;
  integer seed;
  integer value;
  integer chain;
  integer bit_index;
  integer shifts;
  integer expected_index;
  integer failures;

  initial begin
    failures = 0;
    pattern_length = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: +length%0d is required", chain);
        $finish;
      end
      length[chain] = value;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] + EXTRA_BITS > pattern_length) pattern_length = length[chain] + EXTRA_BITS;
    end
    if (pattern_length > PATTERN_LIMIT) begin
      $display("SCAN FAIL: pattern of %0d bits exceeds %0d", pattern_length, PATTERN_LIMIT);
      $finish;
    end

    // Walking one over 16 bits, walking zero over 16 bits, then random bits
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = '0;
      for (bit_index = 0; bit_index < pattern_length; bit_index = bit_index + 1) begin
        if (bit_index < 16) pattern[chain][bit_index] = (bit_index == 2 * chain);
        else if (bit_index < 32) pattern[chain][bit_index] = (bit_index - 16 != 2 * chain);
        else pattern[chain][bit_index] = $random(seed);
      end
    end

    // While the clock is low, scan_out is compared after the given number of shifts and scan_in changes.
    #(SHIFT_PERIOD_NS / 2.0);
    for (shifts = 0; shifts <= pattern_length; shifts = shifts + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected_index = shifts - length[chain];
        if (expected_index >= 0 && expected_index < pattern_length) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== pattern[chain][expected_index]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = expected_index;
          end
        end
        if (shifts < pattern_length) scan_in[chain] = pattern[chain][shifts];
        else scan_in[chain] = 1'b0;
      end
      #(SHIFT_PERIOD_NS / 2.0) shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0) shift_clock = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first_mismatch %0d", chain, length[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) failures = failures + 1;
    end
    $display("pattern_bits %0d shift_cycles %0d", pattern_length, shifts);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end
endmodule
