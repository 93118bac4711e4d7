// Output path: output count, 512-record FIFO in two two-port SRAMs, and the output
// register that drives the defect link. A record that finds no unread record in the FIFO
// joins a short staging queue (the output register and three prefetch entries) directly,
// behind the records staged and in flight, and only a record that finds no place there is
// written into the FIFO. Reads are issued ahead, so records leave one per cycle while the
// writer is ready.
module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        retire,
  output logic        room,
  output logic [9:0]  output_count,
  output logic        defect_valid,
  output logic [63:0] defect_data,
  input  logic        defect_ready
);

  // The staging queue holds the output register (entry 0) and three prefetch entries.
  // A record written into the FIFO has at least four records ahead of it, which cover
  // the five cycles from its arrival through the write and the read to the queue. With
  // the DOUT capture register there are five places for the records of reads in flight.
  localparam int STAGING_ENTRIES = 4;
  localparam int PLACES = STAGING_ENTRIES + 1;

  logic                       handshake;
  logic [9:0]                 count_up;
  logic [9:0]                 count_down;
  logic [9:0]                 count_hold;
  logic [9:0]                 count_retire;
  logic [2:0]                 position [2];
  logic                       direct [2];
  logic                       filled_below;
  logic [STAGING_ENTRIES-1:0] first_free;
  logic [STAGING_ENTRIES-1:0] kept_case [2];
  logic [STAGING_ENTRIES-1:0] captured_case [2];
  logic [STAGING_ENTRIES-1:0] direct_case [2];
  logic                       moves_case [2];
  logic                       write_case [2];
  logic                       read_case [2];
  logic [STAGING_ENTRIES-1:0] load_captured;
  logic [STAGING_ENTRIES-1:0] load_direct;
  logic                       write_issue;
  logic                       write_active;
  logic                       read_issue;
  logic                       read_active;
  logic [9:0]                 write_pointer;
  logic [9:0]                 read_pointer;
  logic                       fifo_empty;
  logic                       write_enable;
  logic [8:0]                 write_address;
  logic [63:0]                write_data;
  logic                       read_enable;
  logic [8:0]                 read_address;
  logic [63:0]                read_data;
  logic                       read_returned;
  logic [63:0]                captured_record;
  logic                       captured_valid;
  logic                       captured_moves;
  logic [63:0]                staging [STAGING_ENTRIES];
  logic [STAGING_ENTRIES-1:0] staging_filled;
  logic [STAGING_ENTRIES-1:0] kept_filled;
  logic [STAGING_ENTRIES-1:0] shift_here;
  logic                       staging_active;
  logic [63:0]                staging_next [STAGING_ENTRIES];
  logic [2:0]                 occupied;

  // Output count. The queue's retire decision arrives late in the cycle, so both
  // neighbours of the count are formed from the register and retire only selects.
  assign handshake = staging_filled[0] & defect_ready;
  assign count_up = output_count + 10'd1;
  assign count_down = output_count - 10'd1;
  assign count_hold = handshake ? count_down : output_count;
  assign count_retire = handshake ? output_count : count_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else begin
      output_count <= retire ? count_retire : count_hold;
    end
  end

  // The count never exceeds 512, so bit 9 alone marks a full output path.
  assign room = ~output_count[9];

  // Places behind the records staged and in flight
  assign fifo_empty = write_pointer == read_pointer;
  assign occupied = 3'(read_enable) + 3'(read_returned) + 3'(captured_valid)
                  + 3'(staging_filled[0]) + 3'(staging_filled[1]) + 3'(staging_filled[2])
                  + 3'(staging_filled[3]);

  // Staging, write and read decisions. defect_ready arrives late, so each decision is
  // formed from registers for a cycle without (case 0) and with (case 1) a handshake,
  // and the handshake selects. Every record staged or in flight is older than an
  // arriving record, so with the FIFO empty it takes the place behind all of them, and
  // the places of reads in flight stay empty until their records return. After the
  // entry that leaves, a captured record takes the first empty entry, the oldest read's.
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      position[taken] = occupied - 3'(taken);
      direct[taken] = record_valid & fifo_empty & (position[taken] < 3'(STAGING_ENTRIES));
      write_case[taken] = record_valid & ~direct[taken] & ~quiesce;
      read_case[taken] = ~fifo_empty & (position[taken] < 3'(PLACES)) & ~quiesce;
      for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
        if (taken == 1) begin
          kept_case[taken][entry] = (entry < STAGING_ENTRIES - 1) ? staging_filled[(entry + 1) % STAGING_ENTRIES] : 1'b0;
        end else begin
          kept_case[taken][entry] = staging_filled[entry];
        end
      end
      filled_below = 1'b1;
      for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
        first_free[entry] = ~kept_case[taken][entry] & filled_below;
        filled_below = filled_below & kept_case[taken][entry];
      end
      moves_case[taken] = captured_valid & ~(&kept_case[taken]);
      for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
        captured_case[taken][entry] = moves_case[taken] & first_free[entry];
        direct_case[taken][entry] = direct[taken] & (position[taken] == 3'(entry));
      end
    end
  end

  assign write_issue = handshake ? write_case[1] : write_case[0];
  assign read_issue = handshake ? read_case[1] : read_case[0];
  assign kept_filled = handshake ? kept_case[1] : kept_case[0];
  assign captured_moves = handshake ? moves_case[1] : moves_case[0];
  assign load_captured = handshake ? captured_case[1] : captured_case[0];
  assign load_direct = handshake ? direct_case[1] : direct_case[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_enable <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 10'(write_issue);
      write_enable <= write_issue;
    end
  end

  // Write address and data load under an enable formed from registers. write_issue
  // depends on defect_ready through the direct staging, so it selects at the D inputs.
  assign write_active = record_valid & ~quiesce;

  always_ff @(posedge clk) begin
    if (write_active) begin
      write_address <= ({9{write_issue}} & write_pointer[8:0]) | ({9{~write_issue}} & write_address);
      write_data <= ({64{write_issue}} & record) | ({64{~write_issue}} & write_data);
    end
  end

  // FIFO read. A read is issued only when every record in flight or staged, less
  // the one leaving in this cycle, still leaves a place for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 10'(read_issue);
      read_enable <= read_issue;
      read_returned <= read_enable;
    end
  end

  // Read address, enabled from registers as the write side
  assign read_active = ~fifo_empty & ~quiesce;

  always_ff @(posedge clk) begin
    if (read_active) begin
      read_address <= ({9{read_issue}} & read_pointer[8:0]) | ({9{~read_issue}} & read_address);
    end
  end

  sram_512x32_dual u_memory_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[31:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data[31:0])
  );

  sram_512x32_dual u_memory_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[63:32]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data[63:32])
  );

  // DOUT capture. B_DOUT changes only after a read, so the register loads in every
  // cycle and keeps a record until the next read returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_record <= '0;
    end else begin
      captured_record <= read_data;
    end
  end

  // Staging queue
  always_comb begin
    for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
      shift_here[entry] = handshake & ~load_captured[entry] & ~load_direct[entry] & (entry < STAGING_ENTRIES - 1);
    end
  end

  // Staging entries change only while a record is staged, captured or arriving, so
  // their clock gates are enabled from registers. Load, shift and hold are chosen at
  // the D inputs by and-or logic, where defect_ready arrives.
  assign staging_active = staging_filled[0] | captured_valid | record_valid;

  always_comb begin
    for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
      staging_next[entry] = ({64{load_direct[entry]}} & record)
                          | ({64{load_captured[entry]}} & captured_record)
                          | ({64{shift_here[entry]}} & staging[(entry + 1) % STAGING_ENTRIES])
                          | ({64{~load_direct[entry] & ~load_captured[entry] & ~shift_here[entry]}} & staging[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      staging_filled <= '0;
    end else begin
      captured_valid <= read_returned | (captured_valid & ~captured_moves);
      staging_filled <= kept_filled | load_captured | load_direct;
    end
  end

  for (genvar entry = 0; entry < STAGING_ENTRIES; entry++) begin : stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staging[entry] <= '0;
      end else if (staging_active) begin
        staging[entry] <= staging_next[entry];
      end
    end
  end

  assign defect_valid = staging_filled[0];
  assign defect_data = staging[0];

endmodule
