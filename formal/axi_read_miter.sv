// Register path miter: the AXI4-Lite slave and the core register file with their reset
// synchronizers, once as written and once with the slave's read request mutated. Both copies
// take the same inputs, and every output of the pair (the AXI4-Lite outputs and every signal
// that the register file drives into the core) must be equal in every step.
//
// The rest of the block is not in the miter. Its signals into the register file (status,
// counters' events, calibration done and data) are free inputs here, so the proof covers
// whatever the rest of the block does. The rest is the same in both designs and sees equal
// outputs of the pair, so no port of the block can tell the two apart.
// The clocks are those of the interface: s_axi_aclk is clk divided by two with aligned rising
// edges. scan_mode is 0, as in functional operation. The miter also shows that no offset
// register ever holds 0, which the channel miter takes as given.

module register_path #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         s_axi_aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         cal_done,
  input  logic [47:0]  cal_read_data,
  input  logic         queue_empty,
  input  logic         held_empty,
  input  logic [4:0]   open_count,
  input  logic [9:0]   output_count,
  input  logic [5:0]   drop_arrival,
  input  logic [5:0]   drop_read,
  input  logic         victim,
  input  logic         defect_sent,
  output logic [409:0] observed
);

  logic         core_request_n;
  logic         core_reset_n;
  logic         axi_reset_n;
  logic         axi_port_reset_n;
  logic         core_in_reset;
  logic         write_request;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_done;
  logic         write_error;
  logic         read_request;
  logic [11:0]  read_address;
  logic         read_done;
  logic         read_error;
  logic [31:0]  read_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [5:0]   channel_enable;
  logic [53:0]  offset;
  logic [95:0]  gain;
  logic [111:0] threshold;
  logic [1:0]   recipe;
  logic [7:0]   retire_age;
  logic [14:0]  angle_window;
  logic [16:0]  radius_window;
  logic         flush;
  logic         cal_request;
  logic         cal_write;
  logic [7:0]   cal_address;
  logic [47:0]  cal_write_data;

  // Resets as at the top level
  /* verilator lint_off PINCONNECTEMPTY */
  reset_synchronizer #(.STAGES(5)) u_core_reset (
    .clk(clk), .reset_pin_n(rst_n), .scan_mode(1'b0), .request_n(core_request_n), .reset_n(core_reset_n)
  );
  reset_synchronizer #(.STAGES(2)) u_axi_reset (
    .clk(s_axi_aclk), .reset_pin_n(s_axi_aresetn), .scan_mode(1'b0), .request_n(), .reset_n(axi_reset_n)
  );
  reset_synchronizer #(.STAGES(2), .ASYNC_ASSERT(1'b1)) u_axi_port_reset (
    .clk(s_axi_aclk), .reset_pin_n(s_axi_aresetn), .scan_mode(1'b0), .request_n(), .reset_n(axi_port_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */
  assign core_in_reset = ~core_request_n | ~core_reset_n;

  control_registers u_control_registers (
    .clk, .rst_n(core_reset_n),
    .write_request, .write_address, .write_data, .write_strobe, .write_done, .write_error,
    .read_request, .read_address, .read_done, .read_error, .read_data,
    .channel_enable, .offset, .gain, .threshold, .recipe, .retire_age, .angle_window, .radius_window,
    .flush, .cal_request, .cal_write, .cal_address, .cal_write_data, .cal_done, .cal_read_data,
    .queue_empty, .held_empty, .open_count, .output_count, .drop_arrival, .drop_read,
    .victim, .defect_sent
  );

  if (MUTANT) begin : slave
    axi_lite_slave_mutant u_axi_lite_slave (
      .s_axi_aclk, .reset_n(axi_reset_n), .port_reset_n(axi_port_reset_n),
      .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
      .s_axi_bresp, .s_axi_bvalid, .s_axi_bready, .s_axi_araddr, .s_axi_arvalid, .s_axi_arready,
      .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
      .write_request, .write_address, .write_data, .write_strobe, .write_done, .write_error,
      .read_request, .read_address, .read_done, .read_error, .read_data, .core_in_reset
    );
  end else begin : slave
    axi_lite_slave u_axi_lite_slave (
      .s_axi_aclk, .reset_n(axi_reset_n), .port_reset_n(axi_port_reset_n),
      .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
      .s_axi_bresp, .s_axi_bvalid, .s_axi_bready, .s_axi_araddr, .s_axi_arvalid, .s_axi_arready,
      .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
      .write_request, .write_address, .write_data, .write_strobe, .write_done, .write_error,
      .read_request, .read_address, .read_done, .read_error, .read_data, .core_in_reset
    );
  end

  assign observed = {
    s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid,
    channel_enable, offset, gain, threshold, recipe, retire_age, angle_window, radius_window,
    flush, cal_request, cal_write, cal_address, cal_write_data
  };

endmodule

module axi_read_miter (
  input logic         rst_n,
  input logic         s_axi_aresetn,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_awvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_wvalid,
  input logic         s_axi_bready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_arvalid,
  input logic         s_axi_rready,
  input logic         cal_done,
  input logic [47:0]  cal_read_data,
  input logic         queue_empty,
  input logic         held_empty,
  input logic [4:0]   open_count,
  input logic [9:0]   output_count,
  input logic [5:0]   drop_arrival,
  input logic [5:0]   drop_read,
  input logic         victim,
  input logic         defect_sent
);

  logic         clk;
  logic         s_axi_aclk;
  logic [409:0] reference_observed;
  logic [409:0] mutant_observed;

  formal_clocks u_clocks (.clk(clk), .half_clk(s_axi_aclk));

  register_path #(.MUTANT(1'b0)) u_reference (.*, .observed(reference_observed));
  register_path #(.MUTANT(1'b1)) u_mutant (.*, .observed(mutant_observed));

  always_comb begin
    assert (reference_observed == mutant_observed);
  end

  // The channel miter takes every offset as nonzero, as the register file resets it to 1 and refuses 0.
  always_comb begin
    for (int channel = 0; channel < 6; channel++) begin
      assert (u_reference.offset[9*channel +: 9] != 9'd0);
    end
  end

endmodule
