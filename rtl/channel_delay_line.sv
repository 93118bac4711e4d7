// One collector channel: arrival register, 512-slot SRAM delay line and head FIFO.
// In every slot of eight cycles the SRAM takes one write, the word of the slot just
// ended at its slot number, and one read of the word written offset slots earlier.
// The read word is captured in phase 2 and, when it holds an event, enters the
// four-entry head FIFO in phase 3 stamped with the tag counter.
module channel_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic        enable,
  input  logic [8:0]  offset,
  input  logic [2:0]  phase,
  // Only the low nine bits of the slot number address the SRAM.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] tag,
  input  logic        tag_frozen,
  input  logic        event_valid,
  input  logic [63:0] event_data,
  output logic        head_valid,
  output logic [15:0] head_tag,
  output logic [49:0] head_event,
  input  logic        head_pop,
  output logic        drop_arrival,
  output logic        drop_read
);

  // The stored word keeps the event fields and, in bit 0, whether the slot holds
  // an event. The rest of the width field is written as zero and never read.
  localparam int WORD_BITS = 51;
  localparam int HEAD_DEPTH = 4;

  logic                 arriving;
  logic                 arrival_valid;
  logic [49:0]          arrival_event;
  logic [WORD_BITS-1:0] slot_word;
  logic [8:0]           fill;
  logic                 fill_reached;
  logic                 memory_enable;
  logic                 memory_write;
  logic [8:0]           memory_address;
  logic [WORD_BITS-1:0] memory_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 read_valid;
  logic [WORD_BITS-1:0] captured_word;
  logic                 entering;
  logic                 push;
  logic [65:0]          head_entry [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] head_filled;
  logic [HEAD_DEPTH-1:0] kept_filled;
  logic [HEAD_DEPTH-1:0] push_here;

  // Arrival
  assign arriving = event_valid & (event_data[13:0] != 14'd0) & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else if (!enable || phase == 3'd7) begin
      arrival_valid <= 1'b0;
    end else if (arriving) begin
      arrival_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_event <= '0;
    end else if (arriving && !arrival_valid) begin
      arrival_event <= event_data[63:14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_arrival <= 1'b0;
    end else begin
      drop_arrival <= arriving & arrival_valid;
    end
  end

  // Fill counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (!enable) begin
      fill <= '0;
    end else if (phase == 3'd7 && fill != 9'd511) begin
      fill <= fill + 9'd1;
    end
  end

  assign fill_reached = fill >= offset;

  // SRAM input registers
  assign slot_word = arrival_valid ? {arrival_event, 1'b1} : {event_data[63:14], arriving};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
    end else if (quiesce) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= enable & ((phase == 3'd7) | ((phase == 3'd0) & fill_reached));
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      memory_write <= 1'b1;
      memory_address <= slot[8:0];
      memory_write_data <= slot_word;
    end else if (phase == 3'd0) begin
      memory_write <= 1'b0;
      memory_address <= slot[8:0] - offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (phase == 3'd0) begin
      read_valid <= enable & fill_reached & ~quiesce;
    end
  end

  sram_512x64 u_memory (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data({memory_write_data[WORD_BITS-1:1], 13'd0, memory_write_data[0]}),
    .read_data (memory_read_data)
  );

  // DOUT capture. DOUT changes only after a read, so loading the register in
  // every cycle holds the phase-1 read from the end of phase 2 on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_word <= '0;
    end else begin
      captured_word <= {memory_read_data[63:14], memory_read_data[0]};
    end
  end

  // Head FIFO entry
  assign entering = (phase == 3'd3) & read_valid & captured_word[0] & enable;
  assign push = entering & ~tag_frozen & (~head_filled[HEAD_DEPTH-1] | head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_read <= 1'b0;
    end else begin
      drop_read <= entering & ~push;
    end
  end

  // Head FIFO, front at entry 0
  always_comb begin
    for (int entry = 0; entry < HEAD_DEPTH; entry++) begin
      if (head_pop) begin
        kept_filled[entry] = (entry < HEAD_DEPTH - 1) ? head_filled[(entry + 1) % HEAD_DEPTH] : 1'b0;
      end else begin
        kept_filled[entry] = head_filled[entry];
      end
    end
    for (int entry = 0; entry < HEAD_DEPTH; entry++) begin
      push_here[entry] = push & ~kept_filled[entry] & ((entry == 0) | kept_filled[(entry + HEAD_DEPTH - 1) % HEAD_DEPTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_filled <= '0;
    end else begin
      head_filled <= kept_filled | push_here;
    end
  end

  for (genvar entry = 0; entry < HEAD_DEPTH; entry++) begin : head
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_entry[entry] <= '0;
      end else if (push_here[entry]) begin
        head_entry[entry] <= {tag, captured_word[WORD_BITS-1:1]};
      end else if (head_pop && entry < HEAD_DEPTH - 1) begin
        head_entry[entry] <= head_entry[(entry + 1) % HEAD_DEPTH];
      end
    end
  end

  assign head_valid = head_filled[0];
  assign head_tag = head_entry[0][65:50];
  assign head_event = head_entry[0][49:0];

endmodule
