// AXI4-Lite slave of the register interface, on s_axi_aclk. AW, W and AR are taken into their own
// holding registers, and a held write or read is passed to the core register file as a level
// request until the core's done is seen. At that edge the response registers are loaded and the
// holding registers are freed, so the next request can be taken while the response waits. While
// the core is in reset the ready outputs stay low and each raised request is answered with SLVERR.
// Every register keeps the timed clear (reset_n). The ready and valid ports are registers that also
// take the port reset (port_reset_n, asserted with the pin) at their D inputs, so they fall just after
// the first edge that samples the AXI reset and change only at clock edges. A response counts as taken
// only on the handshake of its port register, which is what the master sees, and an internal valid
// register keeps it waiting until then, so a held request is passed only at a handshake that the
// master saw, and the pin reaches the requests to the core only through a register stage.
module axi_lite_slave (
  input  logic        s_axi_aclk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        core_in_reset
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic address_write_held;
  logic data_write_held;
  logic address_read_held;
  logic address_write_held_next;
  logic data_write_held_next;
  logic address_read_held_next;
  logic write_answer;
  logic read_answer;
  logic write_response_next;
  logic read_response_next;
  logic write_response_valid;
  logic read_response_valid;

  // Handshakes and answers
  assign write_answer = write_request & (write_done | core_in_reset);
  assign read_answer = read_request & (read_done | core_in_reset);
  assign write_response_next = write_answer | (write_response_valid & ~(s_axi_bvalid & s_axi_bready));
  assign read_response_next = read_answer | (read_response_valid & ~(s_axi_rvalid & s_axi_rready));

  // Holding register occupancy after this edge
  always_comb begin
    address_write_held_next = address_write_held | (s_axi_awvalid & s_axi_awready);
    data_write_held_next = data_write_held | (s_axi_wvalid & s_axi_wready);
    address_read_held_next = address_read_held | (s_axi_arvalid & s_axi_arready);
    if (write_answer) begin
      address_write_held_next = 1'b0;
      data_write_held_next = 1'b0;
    end
    if (read_answer) begin
      address_read_held_next = 1'b0;
    end
  end

  // Write address and data holding
  always_ff @(posedge s_axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      address_write_held <= 1'b0;
      data_write_held <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      address_write_held <= address_write_held_next;
      data_write_held <= data_write_held_next;
      if (s_axi_awvalid & s_axi_awready) begin
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid & s_axi_wready) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  // Write request and response
  always_ff @(posedge s_axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (write_request) begin
        write_request <= ~write_answer;
      end else begin
        write_request <= address_write_held_next & data_write_held_next & ~write_done & ~write_response_next;
      end
      if (write_answer) begin
        s_axi_bresp <= (write_error | core_in_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // Ready and valid registers. The port reset at D clears the ports at the first edge that samples
  // the pin, while the internal valid registers hold until the timed clear, so a response that the
  // reset hid is never taken as handshaken. Each ready also waits for both resets to end.
  always_ff @(posedge s_axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      s_axi_awready <= ~address_write_held_next & ~core_in_reset & port_reset_n;
      s_axi_wready <= ~data_write_held_next & ~core_in_reset & port_reset_n;
      s_axi_arready <= ~address_read_held_next & ~core_in_reset & port_reset_n;
      s_axi_bvalid <= write_response_next & port_reset_n;
      s_axi_rvalid <= read_response_next & port_reset_n;
      write_response_valid <= write_response_next;
      read_response_valid <= read_response_next;
    end
  end

  // Read address holding
  always_ff @(posedge s_axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      address_read_held <= 1'b0;
      read_address <= '0;
    end else begin
      address_read_held <= address_read_held_next;
      if (s_axi_arvalid & s_axi_arready) begin
        read_address <= s_axi_araddr;
      end
    end
  end

  // Read request and response
  always_ff @(posedge s_axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (read_request) begin
        read_request <= ~read_answer;
      end else begin
        read_request <= address_read_held_next & ~read_done & ~read_response_next;
      end
      if (read_answer) begin
        s_axi_rresp <= (read_error | core_in_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rdata <= core_in_reset ? '0 : read_data;
      end
    end
  end

endmodule
