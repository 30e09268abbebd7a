// Timestamp unit

module qiu_timestamp #(
  parameter int NUM_QUEUES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     q_commit,
  input  logic [31:0]              q_insn,
  input  logic [31:0]              q_operand_a,
  input  logic [31:0]              q_operand_b,

  input  logic                     run_clear,
  input  logic                     q_abort,
  input  logic                     timeline_active,
  input  logic [1:0]               sticky_clear,

  input  logic [NUM_QUEUES-1:0]    queue_late,
  input  logic [NUM_QUEUES-1:0]    queue_pended,
  input  logic [NUM_QUEUES-1:0]    queue_empty,

  output logic [31:0]              timeline,
  output logic                     lead_stall,
  output logic                     queues_empty,
  output logic [15:0]              late_count,
  output logic [15:0]              pended_count,
  output logic                     sticky_late,
  output logic                     sticky_pend,

  output logic [NUM_QUEUES-1:0]    queue_write_valid,
  output logic [32*NUM_QUEUES-1:0] queue_write_entry,

  output logic [17:0]              meas_stamp,
  output logic                     meas_reached
);

  localparam logic [2:0] FUNCT3_WAIT = 3'b000;
  localparam logic [2:0] FUNCT3_CW = 3'b001;
  localparam logic [2:0] FUNCT3_PCW1 = 3'b010;
  localparam logic [2:0] FUNCT3_PCW0 = 3'b011;
  localparam logic [2:0] FUNCT3_MEAS = 3'b100;
  localparam logic [2:0] FUNCT3_WAITR = 3'b110;
  localparam logic [2:0] FUNCT3_CWR = 3'b111;
  localparam logic [31:0] LEAD_LIMIT = 32'd131040;

  logic [31:0] timing_point;
  logic [31:0] lead;
  logic        queue_clear;

  assign queue_clear = run_clear | q_abort;

  // Decode the committed instruction
  logic        commit;
  logic [2:0]  funct3;
  logic        register_codeword;
  logic [1:0]  pre;
  logic [16:0] interval;
  logic        codeword_operation;
  logic        is_codeword;
  logic [31:0] advance;

  assign commit = q_commit && !queue_clear;
  assign funct3 = q_insn[14:12];
  assign register_codeword = funct3 == FUNCT3_CWR;
  assign pre = register_codeword ? q_insn[26:25] : q_insn[16:15];
  assign interval = funct3 == FUNCT3_WAITR ? q_operand_a[16:0] : q_insn[31:15];
  assign codeword_operation = funct3 == FUNCT3_CW || funct3 == FUNCT3_PCW1 || funct3 == FUNCT3_PCW0 || register_codeword;
  assign is_codeword = commit && codeword_operation;

  always_comb begin
    advance = 32'd0;
    if (funct3 == FUNCT3_WAIT || funct3 == FUNCT3_WAITR) begin
      advance = {15'd0, interval};
    end else if (codeword_operation || funct3 == FUNCT3_MEAS) begin
      advance = {30'd0, pre};
    end
  end

  // Compute the stamp and its lead
  logic [31:0] stamp_lead;
  logic [17:0] stamp;
  logic        stamp_late;

  assign stamp_lead = lead + {30'd0, pre};
  assign stamp = timing_point[17:0] + {16'd0, pre};
  assign stamp_late = stamp_lead[31] || stamp_lead[30:2] == 29'd0;

  // Pass a measure's stamp to the feedback file
  assign meas_stamp = stamp;
  assign meas_reached = stamp_lead[31] || stamp_lead == 32'd0;

  // Advance timeline, timing point and lead
  logic        timeline_step;
  logic [31:0] lead_stepped;
  logic [31:0] lead_advanced;
  logic        stall_stepped;
  logic        stall_advanced;

  assign timeline_step = timeline_active && !run_clear;
  assign lead_stepped = lead - {31'd0, timeline_step};
  assign lead_advanced = lead + advance - {31'd0, timeline_step};

  // Compute both outcomes ahead and let q_commit pick one, because it comes late from the branch compare.
  assign stall_stepped = !lead_stepped[31] && lead_stepped >= LEAD_LIMIT;
  assign stall_advanced = !lead_advanced[31] && lead_advanced >= LEAD_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline <= 32'd0;
      timing_point <= 32'd0;
      lead <= 32'd0;
      lead_stall <= 1'b0;
    end else if (run_clear) begin
      timeline <= 32'd0;
      timing_point <= 32'd0;
      lead <= 32'd0;
      lead_stall <= 1'b0;
    end else begin
      if (timeline_active) begin
        timeline <= timeline + 32'd1;
      end
      if (commit) begin
        timing_point <= timing_point + advance;
        lead <= lead_advanced;
        lead_stall <= stall_advanced;
      end else begin
        lead <= lead_stepped;
        lead_stall <= stall_stepped;
      end
    end
  end

  // Build the queue entry
  logic [31:0] entry;
  logic [17:0] late_stamp;
  logic [7:0]  codeword;
  logic        polarity;
  logic [4:0]  qubit;

  assign late_stamp = timeline[17:0] - 18'd1;
  assign codeword = register_codeword ? q_operand_a[7:0] : q_insn[31:24];
  assign polarity = funct3 != FUNCT3_PCW0;
  assign qubit = (funct3 == FUNCT3_CW || register_codeword) ? 5'd31 : q_insn[11:7];
  assign entry = {stamp_late ? late_stamp : stamp, codeword, polarity, qubit};

  // Register one write bus per queue
  // A queue that already has an entry with the present TP takes no second one:
  // a codeword with pre-interval 0 into it is dropped here and counted late,
  // so that entries reach each head with stamps that rise from one to the
  // next, and no drop at a head costs the cycle of the entry behind it.
  logic [NUM_QUEUES-1:0] queue_mask;
  logic [NUM_QUEUES-1:0] write_select;
  logic [NUM_QUEUES-1:0] stamp_taken;
  logic [NUM_QUEUES-1:0] repeat_select;
  logic [2:0]            repeat_drops;
  logic [2:0]            repeat_count;
  logic [2:0]            repeat_late;
  logic [2:0]            repeat_counted;

  assign queue_mask = register_codeword ? q_operand_b[NUM_QUEUES-1:0] : q_insn[17 +: NUM_QUEUES];
  assign repeat_select = (is_codeword && pre == 2'd0) ? queue_mask & stamp_taken : '0;
  assign write_select = is_codeword ? queue_mask & ~repeat_select : '0;

  always_comb begin
    repeat_drops = 3'd0;
    for (int n = 0; n < NUM_QUEUES; n++) begin
      repeat_drops = repeat_drops + {2'd0, repeat_select[n]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_valid <= '0;
      repeat_count <= 3'd0;
      stamp_taken <= '0;
    end else begin
      queue_write_valid <= write_select;
      repeat_count <= repeat_drops;
      if (queue_clear) begin
        stamp_taken <= '0;
      end else if (commit && advance != 32'd0) begin
        stamp_taken <= write_select;
      end else begin
        stamp_taken <= stamp_taken | write_select;
      end
    end
  end

  // Each bus sits in its own head channel, so it has its own clock gate.
  for (genvar n = 0; n < NUM_QUEUES; n++) begin : g_bus
    logic        bus_clk;
    logic [31:0] bus_entry;

    qiu_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (write_select[n]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_entry <= entry;
    end

    assign queue_write_entry[32*n +: 32] = bus_entry;
  end

  // Count dropped entries
  // A repeated stamp is dropped in its write-bus cycle, and a head entry in the cycle of its
  // judgement, which the queue registers as queue_late. The repeats of a cycle are registered
  // once more, so that both kinds reach the count and the LATE flag one edge after their cycle,
  // together, and a STICKY clear in that cycle keeps the flag for either. As at the heads, no
  // drop counts in the cycle of a START or an ABORT.
  assign repeat_late = queue_clear ? 3'd0 : repeat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_counted <= 3'd0;
    end else begin
      repeat_counted <= repeat_late;
    end
  end

  logic [2:0]  late_drops;
  logic [2:0]  pended_drops;
  logic [16:0] late_sum;
  logic [16:0] pended_sum;

  always_comb begin
    late_drops = 3'd0;
    pended_drops = 3'd0;
    for (int n = 0; n < NUM_QUEUES; n++) begin
      late_drops = late_drops + {2'd0, queue_late[n]};
      pended_drops = pended_drops + {2'd0, queue_pended[n]};
    end
  end

  assign late_sum = {1'b0, late_count} + {14'd0, late_drops} + {14'd0, repeat_counted};
  assign pended_sum = {1'b0, pended_count} + {14'd0, pended_drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= 16'd0;
      pended_count <= 16'd0;
      sticky_late <= 1'b0;
      sticky_pend <= 1'b0;
    end else if (run_clear) begin
      late_count <= 16'd0;
      pended_count <= 16'd0;
      sticky_late <= 1'b0;
      sticky_pend <= 1'b0;
    end else begin
      late_count <= late_sum[16] ? 16'hffff : late_sum[15:0];
      pended_count <= pended_sum[16] ? 16'hffff : pended_sum[15:0];
      // A drop in the cycle of a clear sets the flag again.
      sticky_late <= |queue_late || repeat_counted != 3'd0 || (sticky_late && !sticky_clear[0]);
      sticky_pend <= |queue_pended || (sticky_pend && !sticky_clear[1]);
    end
  end

  // The opcode was checked at issue, and the operands carry only the bits that qwaitr and qcwr use.
  logic [6:0]             unused_opcode;
  logic [14:0]            unused_operand_a;
  logic [31-NUM_QUEUES:0] unused_operand_b;

  assign unused_opcode = q_insn[6:0];
  assign unused_operand_a = q_operand_a[31:17];
  assign unused_operand_b = q_operand_b[31:NUM_QUEUES];

  // Track empty queues, including entries on their way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queues_empty <= 1'b1;
    end else begin
      queues_empty <= &queue_empty && queue_write_valid == '0 && write_select == '0;
    end
  end

endmodule
