// Feedback register file

module qiu_feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] meas_result,
  input  logic [23:0] meas_valid,

  input  logic        q_commit,
  input  logic [31:0] q_insn,
  input  logic        run_clear,
  input  logic        q_abort,

  input  logic [31:0] timeline,
  input  logic [17:0] meas_stamp,
  input  logic        meas_reached,

  output logic [23:0] fb_result,
  output logic [23:0] fb_pending,
  output logic [23:0] fb_predicate,
  output logic        any_pending
);

  localparam logic [2:0] FUNCT3_MEAS = 3'b100;

  logic flag_clear;

  assign flag_clear = run_clear | q_abort;

  // Register the measurement inputs
  logic [23:0] result_in;
  logic [23:0] valid_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_in <= 24'd0;
      valid_in <= 24'd0;
    end else begin
      result_in <= meas_result;
      valid_in <= meas_valid;
    end
  end

  // Name the measured qubits
  logic        measure;
  logic [1:0]  group;
  logic [7:0]  qubit_mask;
  logic [23:0] named;

  assign measure = q_commit && q_insn[14:12] == FUNCT3_MEAS && !flag_clear;
  assign group = q_insn[18:17];
  assign qubit_mask = q_insn[31:24];

  always_comb begin
    named = 24'd0;
    if (measure) begin
      case (group)
        2'd0: named[7:0] = qubit_mask;
        2'd1: named[15:8] = qubit_mask;
        2'd2: named[23:16] = qubit_mask;
        default: named = 24'd0;
      endcase
    end
  end

  // Store stamps that lie ahead
  logic [23:0] armed;
  logic [23:0] stamp_reached;

  for (genvar k = 0; k < 24; k++) begin : g_qubit
    logic        stamp_clk;
    logic [17:0] stored_stamp;

    qiu_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (named[k]),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stored_stamp <= meas_stamp;
    end

    assign stamp_reached[k] = armed[k] && stored_stamp == timeline[17:0];
  end

  // Update result bits and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_result <= 24'd0;
      fb_pending <= 24'd0;
      fb_predicate <= 24'd0;
      armed <= 24'd0;
    end else begin
      for (int k = 0; k < 24; k++) begin
        if (valid_in[k]) begin
          fb_result[k] <= result_in[k];
        end
        if (flag_clear) begin
          fb_pending[k] <= 1'b0;
          fb_predicate[k] <= 1'b0;
          armed[k] <= 1'b0;
        end else if (named[k]) begin
          fb_pending[k] <= 1'b1;
          fb_predicate[k] <= meas_reached;
          armed[k] <= !meas_reached;
        end else if (valid_in[k]) begin
          fb_pending[k] <= 1'b0;
          fb_predicate[k] <= 1'b0;
          armed[k] <= 1'b0;
        end else if (stamp_reached[k]) begin
          fb_predicate[k] <= 1'b1;
          armed[k] <= 1'b0;
        end
      end
    end
  end

  // Report any pending qubit, including one named in this cycle
  logic [23:0] pending_next;

  assign pending_next = flag_clear ? 24'd0 : (fb_pending & ~valid_in) | named;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_pending <= 1'b0;
    end else begin
      any_pending <= |pending_next;
    end
  end

  // Only the measure fields of the instruction and the low timeline bits are used here.
  logic [18:0] unused_insn;
  logic [13:0] unused_timeline;

  assign unused_insn = {q_insn[23:19], q_insn[16:15], q_insn[11:0]};
  assign unused_timeline = timeline[31:18];

endmodule
