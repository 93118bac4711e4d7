// Register file of the core domain, behind the AXI4-Lite slave. A request raised by the slave is
// performed at the first clk edge at which it is seen with its done low, one per cycle and a write
// before a read, and done stays high until the request is seen low. A COMMAND write with a
// calibration bit starts an access on the calibration port and raises done only when the sizer
// reports it made. CAL_READ_LOW and CAL_READ_HIGH return the sizer's register of the last word read.
module control_registers #(
  parameter int QUEUE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_request,
  // Address bits 1:0 select a byte, which the word-wide register map ignores.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  write_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_done,
  output logic         write_error,
  input  logic         read_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         read_done,
  output logic         read_error,
  output logic [31:0]  read_data,
  output logic [5:0]   channel_enable,
  output logic [53:0]  offset,
  output logic [95:0]  gain,
  output logic [111:0] threshold,
  output logic [1:0]   recipe,
  output logic [7:0]   retire_age,
  output logic [14:0]  angle_window,
  output logic [16:0]  radius_window,
  output logic         flush,
  output logic         cal_request,
  output logic         cal_write,
  output logic [7:0]   cal_address,
  output logic [47:0]  cal_write_data,
  input  logic         cal_done,
  input  logic [47:0]  cal_read_data,
  input  logic         queue_empty,
  input  logic         held_empty,
  input  logic [4:0]   open_count,
  input  logic [9:0]   output_count,
  input  logic [5:0]   drop_arrival,
  input  logic [5:0]   drop_read,
  input  logic         victim,
  input  logic         defect_sent
);

  localparam logic [4:0] QUEUE_ENTRIES_FIELD = 5'(QUEUE_ENTRIES);

  logic [11:0]  write_word;
  logic [11:0]  read_word;
  logic         idle;
  logic         output_empty;
  logic         output_high;
  logic         output_full;
  logic [95:0]  drop_count;
  logic [101:0] drop_sum;
  logic [95:0]  drop_next;
  logic [31:0]  victim_count;
  logic [31:0]  defect_count;
  logic         calibration_answer;

  logic         select_control;
  logic         select_command;
  logic         select_retire_age;
  logic         select_angle_window;
  logic         select_radius_window;
  logic         select_recipe;
  logic [5:0]   select_offset;
  logic [5:0]   select_gain;
  logic [6:0]   select_threshold;
  logic         select_cal_address;
  logic         select_cal_write_low;
  logic         select_cal_write_high;
  logic [5:0]   select_drop_count;
  logic         select_victim_count;
  logic         select_defect_count;
  logic         select_read_only;
  logic         select_locked;
  logic         write_mapped;
  logic         write_refused;
  logic         perform_write;
  logic         write_accept;
  logic         calibration_start;
  logic         calibration_finish;
  logic         perform_read;
  logic         read_mapped;
  logic [31:0]  read_value;

  // Status
  assign idle = (channel_enable == 6'd0) & held_empty & queue_empty;
  assign output_empty = output_count == 10'd0;
  assign output_high = output_count >= 10'd384;
  assign output_full = output_count >= 10'd512;

  // Write decode
  assign write_word = {write_address[11:2], 2'b00};
  assign select_control = write_word == 12'h000;
  assign select_command = write_word == 12'h004;
  assign select_retire_age = write_word == 12'h010;
  assign select_angle_window = write_word == 12'h014;
  assign select_radius_window = write_word == 12'h018;
  assign select_recipe = write_word == 12'h01C;
  assign select_cal_address = write_word == 12'h080;
  assign select_cal_write_low = write_word == 12'h084;
  assign select_cal_write_high = write_word == 12'h088;
  assign select_victim_count = write_word == 12'h0C0;
  assign select_defect_count = write_word == 12'h0C4;

  always_comb begin
    for (int channel = 0; channel < 6; channel++) begin
      select_offset[channel] = write_word == 12'h020 + 12'(4 * channel);
      select_gain[channel] = write_word == 12'h040 + 12'(4 * channel);
      select_drop_count[channel] = write_word == 12'h0A0 + 12'(4 * channel);
    end
    for (int level = 0; level < 7; level++) begin
      select_threshold[level] = write_word == 12'h060 + 12'(4 * level);
    end
  end

  always_comb begin
    case (write_word)
      12'h008,
      12'h08C,
      12'h090,
      12'h0C8,
      12'h0CC: select_read_only = 1'b1;
      default: select_read_only = 1'b0;
    endcase
  end

  assign select_locked = select_retire_age | select_angle_window | select_radius_window | (|select_offset);

  assign write_mapped = select_control
                      | select_command
                      | select_retire_age
                      | select_angle_window
                      | select_radius_window
                      | select_recipe
                      | (|select_offset)
                      | (|select_gain)
                      | (|select_threshold)
                      | select_cal_address
                      | select_cal_write_low
                      | select_cal_write_high
                      | (|select_drop_count)
                      | select_victim_count
                      | select_defect_count
                      | select_read_only;

  // Response rules
  assign write_refused = ~write_mapped
                       | ~(&write_strobe)
                       | select_read_only
                       | (select_locked & ~idle)
                       | ((|select_offset) & (write_data[8:0] == 9'd0))
                       | (select_command & write_data[1] & write_data[2]);

  // Request scheduling. A read waits while a calibration command is pending, so a read issued with
  // the command returns its result.
  assign perform_write = write_request & ~write_done & ~cal_request;
  assign write_accept = perform_write & ~write_refused;
  assign calibration_start = write_accept & select_command & (write_data[1] | write_data[2]);
  assign calibration_finish = cal_request & cal_done;
  assign perform_read = read_request & ~read_done & ~cal_request & ~perform_write;

  // Write handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_error <= 1'b0;
      calibration_answer <= 1'b0;
    end else begin
      if (write_done) begin
        write_done <= write_request;
      end else if (perform_write) begin
        write_done <= ~calibration_start;
        write_error <= write_refused;
      end else if (calibration_finish) begin
        write_done <= calibration_answer & write_request;
      end
      // An AXI reset can drop the request while the access waits, so the late done must not answer a newer request.
      if (calibration_start) begin
        calibration_answer <= 1'b1;
      end else if (calibration_finish | ~write_request) begin
        calibration_answer <= 1'b0;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      retire_age <= 8'd2;
      angle_window <= 15'h40;
      radius_window <= 17'h40;
      recipe <= '0;
      offset <= {6{9'd1}};
      gain <= {6{16'd1}};
      threshold <= '0;
    end else begin
      if (write_accept & select_control) begin
        channel_enable <= write_data[5:0];
      end
      if (write_accept & select_retire_age) begin
        retire_age <= write_data[7:0];
      end
      if (write_accept & select_angle_window) begin
        angle_window <= write_data[14:0];
      end
      if (write_accept & select_radius_window) begin
        radius_window <= write_data[16:0];
      end
      if (write_accept & select_recipe) begin
        recipe <= write_data[1:0];
      end
      for (int channel = 0; channel < 6; channel++) begin
        if (write_accept & select_offset[channel]) begin
          offset[9*channel +: 9] <= write_data[8:0];
        end
        if (write_accept & select_gain[channel]) begin
          gain[16*channel +: 16] <= write_data[15:0];
        end
      end
      for (int level = 0; level < 7; level++) begin
        if (write_accept & select_threshold[level]) begin
          threshold[16*level +: 16] <= write_data[15:0];
        end
      end
    end
  end

  // Flush strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= write_accept & select_command & write_data[0];
    end
  end

  // Calibration access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_request <= 1'b0;
      cal_write <= 1'b0;
      cal_address <= '0;
      cal_write_data <= '0;
    end else begin
      if (calibration_start) begin
        cal_request <= 1'b1;
        cal_write <= write_data[1];
      end else if (calibration_finish) begin
        cal_request <= 1'b0;
      end
      if (calibration_finish) begin
        cal_address <= cal_address + 8'd1;
      end else if (write_accept & select_cal_address) begin
        cal_address <= write_data[7:0];
      end
      if (write_accept & select_cal_write_low) begin
        cal_write_data[31:0] <= write_data;
      end
      if (write_accept & select_cal_write_high) begin
        cal_write_data[47:32] <= write_data[15:0];
      end
    end
  end

  // Event counters
  always_comb begin
    for (int channel = 0; channel < 6; channel++) begin
      drop_sum[17*channel +: 17] = {1'b0, drop_count[16*channel +: 16]} + 17'(drop_arrival[channel]) + 17'(drop_read[channel]);
      drop_next[16*channel +: 16] = drop_sum[17*channel + 16] ? 16'hFFFF : drop_sum[17*channel +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      victim_count <= '0;
      defect_count <= '0;
    end else begin
      for (int channel = 0; channel < 6; channel++) begin
        if (write_accept & select_drop_count[channel]) begin
          drop_count[16*channel +: 16] <= '0;
        end else begin
          drop_count[16*channel +: 16] <= drop_next[16*channel +: 16];
        end
      end
      if (write_accept & select_victim_count) begin
        victim_count <= '0;
      end else if (victim) begin
        victim_count <= victim_count + 32'd1;
      end
      if (write_accept & select_defect_count) begin
        defect_count <= '0;
      end else if (defect_sent) begin
        defect_count <= defect_count + 32'd1;
      end
    end
  end

  // Read multiplexer
  assign read_word = {read_address[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      12'h000: read_value[5:0] = channel_enable;
      12'h004: read_value = '0;
      12'h008: read_value[4:0] = {output_full, output_high, idle, output_empty, queue_empty};
      12'h010: read_value[7:0] = retire_age;
      12'h014: read_value[14:0] = angle_window;
      12'h018: read_value[16:0] = radius_window;
      12'h01C: read_value[1:0] = recipe;
      12'h080: read_value[7:0] = cal_address;
      12'h084: read_value = cal_write_data[31:0];
      12'h088: read_value[15:0] = cal_write_data[47:32];
      12'h08C: read_value = cal_read_data[31:0];
      12'h090: read_value[15:0] = cal_read_data[47:32];
      12'h0C0: read_value = victim_count;
      12'h0C4: read_value = defect_count;
      12'h0C8: read_value[9:0] = output_count;
      12'h0CC: read_value[12:0] = {QUEUE_ENTRIES_FIELD, 3'd0, open_count};
      default: read_mapped = 1'b0;
    endcase
    for (int channel = 0; channel < 6; channel++) begin
      if (read_word == 12'h020 + 12'(4 * channel)) begin
        read_value[8:0] = offset[9*channel +: 9];
        read_mapped = 1'b1;
      end
      if (read_word == 12'h040 + 12'(4 * channel)) begin
        read_value[15:0] = gain[16*channel +: 16];
        read_mapped = 1'b1;
      end
      if (read_word == 12'h0A0 + 12'(4 * channel)) begin
        read_value[15:0] = drop_count[16*channel +: 16];
        read_mapped = 1'b1;
      end
    end
    for (int level = 0; level < 7; level++) begin
      if (read_word == 12'h060 + 12'(4 * level)) begin
        read_value[15:0] = threshold[16*level +: 16];
        read_mapped = 1'b1;
      end
    end
  end

  // Read handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
    end else begin
      if (read_done) begin
        read_done <= read_request;
      end else if (perform_read) begin
        read_done <= 1'b1;
        read_error <= ~read_mapped;
        read_data <= read_value;
      end
    end
  end

endmodule
