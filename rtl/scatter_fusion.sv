// Scatter fusion and defect sizing block, top level.
module scatter_fusion #(
  parameter int QUEUE_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        ch0_valid,
  input  logic [63:0] ch0_data,
  input  logic        ch1_valid,
  input  logic [63:0] ch1_data,
  input  logic        ch2_valid,
  input  logic [63:0] ch2_data,
  input  logic        ch3_valid,
  input  logic [63:0] ch3_data,
  input  logic        ch4_valid,
  input  logic [63:0] ch4_data,
  input  logic        ch5_valid,
  input  logic [63:0] ch5_data,
  output logic        defect_valid,
  output logic [63:0] defect_data,
  input  logic        defect_ready,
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
  input  logic        scan_en,
  input  logic        scan_mode,
  // Scan chains are stitched in layout, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic         core_request_n;
  logic         core_reset_n;
  logic         axi_reset_n;
  logic         axi_port_reset_n;
  logic         quiesce;
  logic         core_in_reset;

  // Time base
  logic [2:0]   phase;
  logic [15:0]  slot;
  logic [15:0]  tag;
  logic         tag_frozen;

  // Channels and merge
  logic [5:0]   head_valid;
  logic [95:0]  head_tag;
  logic [299:0] head_event;
  logic [5:0]   head_pop;
  logic [5:0]   drop_arrival;
  logic [5:0]   drop_read;
  logic         merge_valid;
  logic [15:0]  merge_tag;
  logic [2:0]   merge_channel;
  logic [49:0]  merge_event;
  logic         merge_taken;
  logic [15:0]  scan_slot;
  logic         held_empty;

  // Queue and retire port
  logic         retire_possible;
  logic         retire_valid;
  logic         retire_victim;
  logic [15:0]  victim_angle;
  logic [17:0]  victim_radius;
  logic [95:0]  victim_amplitude;
  logic [5:0]   victim_mask;
  logic [15:0]  expired_angle;
  logic [17:0]  expired_radius;
  logic [95:0]  expired_amplitude;
  logic [5:0]   expired_mask;
  logic         queue_empty;
  logic [4:0]   open_count;

  // Sizer and output
  logic         record_valid;
  logic [63:0]  record;
  logic         room;
  logic [9:0]   output_count;

  // Register file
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
  logic         cal_done;
  logic [47:0]  cal_read_data;

  assign scan_out = '0;

  // Reset sequencing
  reset_synchronizer #(
    .STAGES(5)
  ) u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .scan_mode(scan_mode),
    .request_n(core_request_n),
    .reset_n(core_reset_n)
  );

  // The AXI slave uses only the last stages, so the request outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_synchronizer #(
    .STAGES(2)
  ) u_axi_reset (
    .clk(s_axi_aclk),
    .reset_pin_n(s_axi_aresetn),
    .scan_mode(scan_mode),
    .request_n(),
    .reset_n(axi_reset_n)
  );

  // The slave's handshake outputs must be low in the whole AXI reset, from its first
  // edge on. A chain of their own falls with the pin, and the output registers take
  // it at their D inputs. The registers that the core samples keep the timed clear.
  reset_synchronizer #(
    .STAGES(2),
    .ASYNC_ASSERT(1'b1)
  ) u_axi_port_reset (
    .clk(s_axi_aclk),
    .reset_pin_n(s_axi_aresetn),
    .scan_mode(scan_mode),
    .request_n(),
    .reset_n(axi_port_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign quiesce = ~core_request_n;
  assign core_in_reset = ~core_request_n | ~core_reset_n;

  // Time base
  slot_timer u_slot_timer (
    .clk(clk),
    .rst_n(core_reset_n),
    .tag_frozen(tag_frozen),
    .phase(phase),
    .slot(slot),
    .tag(tag)
  );

  // Channel delay lines
  channel_delay_line u_channel_0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[0]),
    .offset(offset[8:0]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch0_valid),
    .event_data(ch0_data),
    .head_valid(head_valid[0]),
    .head_tag(head_tag[15:0]),
    .head_event(head_event[49:0]),
    .head_pop(head_pop[0]),
    .drop_arrival(drop_arrival[0]),
    .drop_read(drop_read[0])
  );

  channel_delay_line u_channel_1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[1]),
    .offset(offset[17:9]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch1_valid),
    .event_data(ch1_data),
    .head_valid(head_valid[1]),
    .head_tag(head_tag[31:16]),
    .head_event(head_event[99:50]),
    .head_pop(head_pop[1]),
    .drop_arrival(drop_arrival[1]),
    .drop_read(drop_read[1])
  );

  channel_delay_line u_channel_2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[2]),
    .offset(offset[26:18]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch2_valid),
    .event_data(ch2_data),
    .head_valid(head_valid[2]),
    .head_tag(head_tag[47:32]),
    .head_event(head_event[149:100]),
    .head_pop(head_pop[2]),
    .drop_arrival(drop_arrival[2]),
    .drop_read(drop_read[2])
  );

  channel_delay_line u_channel_3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[3]),
    .offset(offset[35:27]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch3_valid),
    .event_data(ch3_data),
    .head_valid(head_valid[3]),
    .head_tag(head_tag[63:48]),
    .head_event(head_event[199:150]),
    .head_pop(head_pop[3]),
    .drop_arrival(drop_arrival[3]),
    .drop_read(drop_read[3])
  );

  channel_delay_line u_channel_4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[4]),
    .offset(offset[44:36]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch4_valid),
    .event_data(ch4_data),
    .head_valid(head_valid[4]),
    .head_tag(head_tag[79:64]),
    .head_event(head_event[249:200]),
    .head_pop(head_pop[4]),
    .drop_arrival(drop_arrival[4]),
    .drop_read(drop_read[4])
  );

  channel_delay_line u_channel_5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .enable(channel_enable[5]),
    .offset(offset[53:45]),
    .phase(phase),
    .slot(slot),
    .tag(tag),
    .tag_frozen(tag_frozen),
    .event_valid(ch5_valid),
    .event_data(ch5_data),
    .head_valid(head_valid[5]),
    .head_tag(head_tag[95:80]),
    .head_event(head_event[299:250]),
    .head_pop(head_pop[5]),
    .drop_arrival(drop_arrival[5]),
    .drop_read(drop_read[5])
  );

  // Merge
  merge_tree u_merge_tree (
    .clk(clk),
    .rst_n(core_reset_n),
    .tag(tag),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_event(head_event),
    .head_pop(head_pop),
    .merge_taken(merge_taken),
    .merge_valid(merge_valid),
    .merge_tag(merge_tag),
    .merge_channel(merge_channel),
    .merge_event(merge_event),
    .scan_slot(scan_slot),
    .tag_frozen(tag_frozen),
    .held_empty(held_empty)
  );

  // Matching queue
  match_queue #(
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_match_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .merge_valid(merge_valid),
    .merge_tag(merge_tag),
    .merge_channel(merge_channel),
    .merge_event(merge_event),
    .merge_taken(merge_taken),
    .room(room),
    .scan_slot(scan_slot),
    .tag(tag),
    .retire_age(retire_age),
    .angle_window(angle_window),
    .radius_window(radius_window),
    .flush(flush),
    .retire_possible(retire_possible),
    .retire_valid(retire_valid),
    .retire_victim(retire_victim),
    .victim_angle(victim_angle),
    .victim_radius(victim_radius),
    .victim_amplitude(victim_amplitude),
    .victim_mask(victim_mask),
    .expired_angle(expired_angle),
    .expired_radius(expired_radius),
    .expired_amplitude(expired_amplitude),
    .expired_mask(expired_mask),
    .queue_empty(queue_empty),
    .open_count(open_count)
  );

  // Sizing
  defect_sizer u_defect_sizer (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .retire_possible(retire_possible),
    .retire_valid(retire_valid),
    .retire_victim(retire_victim),
    .victim_angle(victim_angle),
    .victim_radius(victim_radius),
    .victim_amplitude(victim_amplitude),
    .victim_mask(victim_mask),
    .expired_angle(expired_angle),
    .expired_radius(expired_radius),
    .expired_amplitude(expired_amplitude),
    .expired_mask(expired_mask),
    .gain(gain),
    .recipe(recipe),
    .threshold(threshold),
    .cal_request(cal_request),
    .cal_write(cal_write),
    .cal_address(cal_address),
    .cal_write_data(cal_write_data),
    .cal_done(cal_done),
    .cal_read_data(cal_read_data),
    .record_valid(record_valid),
    .record(record)
  );

  // Output path
  output_fifo u_output_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .record_valid(record_valid),
    .record(record),
    .retire(retire_valid),
    .room(room),
    .output_count(output_count),
    .defect_valid(defect_valid),
    .defect_data(defect_data),
    .defect_ready(defect_ready)
  );

  // Register file
  control_registers #(
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_control_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data),
    .channel_enable(channel_enable),
    .offset(offset),
    .gain(gain),
    .threshold(threshold),
    .recipe(recipe),
    .retire_age(retire_age),
    .angle_window(angle_window),
    .radius_window(radius_window),
    .flush(flush),
    .cal_request(cal_request),
    .cal_write(cal_write),
    .cal_address(cal_address),
    .cal_write_data(cal_write_data),
    .cal_done(cal_done),
    .cal_read_data(cal_read_data),
    .queue_empty(queue_empty),
    .held_empty(held_empty),
    .open_count(open_count),
    .output_count(output_count),
    .drop_arrival(drop_arrival),
    .drop_read(drop_read),
    .victim(retire_victim),
    .defect_sent(defect_valid & defect_ready)
  );

  // AXI4-Lite slave
  axi_lite_slave u_axi_lite_slave (
    .s_axi_aclk(s_axi_aclk),
    .reset_n(axi_reset_n),
    .port_reset_n(axi_port_reset_n),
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
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data),
    .core_in_reset(core_in_reset)
  );

endmodule
