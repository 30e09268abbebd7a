// Timing queue

module qiu_queue
  import qiu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_clear,
  input  logic        q_abort,
  input  logic        timeline_active,

  input  logic        queue_write_valid,
  input  logic [31:0] queue_write_entry,

  input  logic [23:0] fb_result,
  input  logic [23:0] fb_predicate,

  output logic [7:0]  cw_codeword,
  output logic        cw_trigger,

  output logic        queue_nearly_full,
  output logic        queue_empty,
  output logic        queue_late,
  output logic        queue_pended
);

  // A burst at a lead of 4 holds three entries between the write bus and the
  // head compare, and an entry that goes through the SRAM needs four cycles
  // from the bus to the head. Four slots keep both at one entry a cycle.
  localparam int SLOTS = 4;
  localparam int CAPACITY = QUEUE_DEPTH;
  localparam int POINTER_BITS = QUEUE_ADDRESS_BITS + 1;
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);

  logic queue_clear;

  assign queue_clear = run_clear | q_abort;

  // This counter equals the low timeline bits, and the feedback copies below
  // equal those of the other queues. Synthesis must keep them, so that every
  // head channel has its own registers.
  logic [17:0] local_timeline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_timeline <= 18'd0;
    end else if (run_clear) begin
      local_timeline <= 18'd0;
    end else if (timeline_active) begin
      local_timeline <= local_timeline + 18'd1;
    end
  end

  // Copy the feedback file
  logic [23:0] result_copy;
  logic [23:0] predicate_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_copy <= 24'd0;
      predicate_copy <= 24'd0;
    end else begin
      result_copy <= fb_result;
      predicate_copy <= fb_predicate;
    end
  end

  // Head slots
  logic [31:0]      slot_entry [SLOTS];
  logic [SLOTS-1:0] slot_filled;
  logic [1:0]       head_index;
  logic [1:0]       allocate_index;
  logic [2:0]       allocated;

  // Judge the head entry
  logic [31:0] head_entry;
  logic        head_valid;
  logic [17:0] head_stamp;
  logic [17:0] head_age;
  logic        due;
  logic        late;
  logic [4:0]  head_qubit;
  logic [31:0] predicate_padded;
  logic [31:0] result_padded;
  logic        unconditional;
  logic        flag_set;
  logic        result_bit;
  logic        play;
  logic        pended;
  logic        late_drop;
  logic        pop;

  assign head_entry = slot_entry[head_index];
  assign head_valid = slot_filled[head_index];
  assign head_stamp = head_entry[31:14];
  assign head_age = local_timeline - head_stamp;
  assign due = head_age == 18'd0;
  assign late = !due && !head_age[17];

  assign head_qubit = head_entry[4:0];
  assign unconditional = head_qubit[4:3] == 2'b11;
  assign predicate_padded = {8'd0, predicate_copy};
  assign result_padded = {8'd0, result_copy};
  assign flag_set = predicate_padded[head_qubit];
  assign result_bit = result_padded[head_qubit];

  assign play = head_valid && due && (unconditional || (!flag_set && result_bit == head_entry[5]));
  assign pended = head_valid && due && !unconditional && flag_set;
  assign late_drop = head_valid && late;
  assign pop = head_valid && (due || late);

  // Choose between the head bypass and the SRAM
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic       ram_empty;
  logic       slot_free;
  logic       bypass;
  logic       ram_write;
  logic       ram_read;
  logic       allocate;

  assign ram_empty = write_pointer == read_pointer;
  assign slot_free = allocated != 3'(SLOTS);
  assign bypass = queue_write_valid && ram_empty && slot_free && !queue_clear;
  assign ram_write = queue_write_valid && !bypass && !queue_clear;
  assign ram_read = !ram_empty && slot_free && !queue_clear;
  assign allocate = bypass || ram_read;

  // Keep the FIFO in the SRAM
  logic [31:0] read_data;

  qiu_queue_ram u_ram (
    .clk           (clk),
    .write_enable  (ram_write),
    .write_address (write_pointer[POINTER_BITS-2:0]),
    .write_data    (queue_write_entry),
    .read_enable   (ram_read),
    .read_address  (read_pointer[POINTER_BITS-2:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (queue_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(ram_write);
      read_pointer <= read_pointer + POINTER_BITS'(ram_read);
    end
  end

  // Follow each read to its slot
  logic        read_pending;
  logic [1:0]  read_slot;
  logic        fetch_valid;
  logic [1:0]  fetch_slot;
  logic [31:0] fetch_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_slot <= 2'd0;
    end else begin
      read_pending <= ram_read;
      read_slot <= allocate_index;
      fetch_valid <= read_pending && !queue_clear;
      fetch_slot <= read_slot;
    end
  end

  // The SRAM holds its read data until the next read, so this register loads every cycle.
  always_ff @(posedge clk) begin
    fetch_entry <= read_data;
  end

  // Load the slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        load_bypass;
    logic        load_fetch;
    logic        slot_clk;
    logic [31:0] entry;

    assign load_bypass = bypass && allocate_index == 2'(i);
    assign load_fetch = fetch_valid && fetch_slot == 2'(i);

    qiu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_bypass || load_fetch),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= load_fetch ? fetch_entry : queue_write_entry;
    end

    assign slot_entry[i] = entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_filled[i] <= 1'b0;
      end else if (queue_clear) begin
        slot_filled[i] <= 1'b0;
      end else if (load_bypass || load_fetch) begin
        slot_filled[i] <= 1'b1;
      end else if (pop && head_index == 2'(i)) begin
        slot_filled[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= 2'd0;
      allocate_index <= 2'd0;
      allocated <= 3'd0;
    end else if (queue_clear) begin
      head_index <= 2'd0;
      allocate_index <= 2'd0;
      allocated <= 3'd0;
    end else begin
      head_index <= head_index + {1'b0, pop};
      allocate_index <= allocate_index + {1'b0, allocate};
      allocated <= allocated + {2'd0, allocate} - {2'd0, pop};
    end
  end

  // Count every entry from the write bus to the head
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_next;

  assign occupancy_next = queue_clear ? '0 : occupancy + COUNT_BITS'(queue_write_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      queue_nearly_full <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      queue_nearly_full <= occupancy_next > COUNT_BITS'(CAPACITY - 4);
      queue_empty <= occupancy_next == '0;
    end
  end

  // Drive the codeword port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_codeword <= 8'd0;
      cw_trigger <= 1'b0;
      queue_late <= 1'b0;
      queue_pended <= 1'b0;
    end else begin
      if (play && !queue_clear) begin
        cw_codeword <= head_entry[13:6];
      end
      cw_trigger <= play && !queue_clear;
      queue_late <= late_drop && !queue_clear;
      queue_pended <= pended && !queue_clear;
    end
  end

endmodule
