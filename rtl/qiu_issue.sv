// Issue stage

module qiu_issue
  import qiu_pkg::*;
#(
  parameter int NUM_QUEUES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  core_start,
  input  logic                  core_halt,
  input  logic                  core_abort,
  output logic                  core_running,
  output logic                  prog_illegal,

  input  logic [31:2]           pc,
  input  logic [127:0]          line_buffer,
  input  logic                  buffer_valid,
  output logic [1:0]            issue_count,

  input  logic [4:0]            load_dest_read,
  input  logic [4:0]            load_dest_exec,
  input  logic                  control_in_flight,
  input  logic [23:0]           meas_in_flight,
  input  logic                  wait_in_flight,
  input  logic                  lead_stall,
  input  logic [NUM_QUEUES-1:0] queue_nearly_full,
  input  logic [23:0]           fb_pending,

  output logic                  issue_classical,
  output logic [31:0]           classical_insn,
  output logic [31:2]           classical_pc,
  output logic                  issue_quantum,
  output logic [31:0]           quantum_insn,
  output logic                  quantum_younger
);

  // Select the pair at the PC
  logic [1:0]  next_word;
  logic [31:0] candidate [2];
  logic        younger_present;

  assign next_word = pc[3:2] + 2'd1;
  assign candidate[0] = line_buffer[32*pc[3:2] +: 32];
  assign candidate[1] = line_buffer[32*next_word +: 32];
  assign younger_present = pc[3:2] != 2'd3;

  // Decode both and find their stalls
  logic [1:0] quantum;
  logic [1:0] stop;
  logic [1:0] hold;
  logic [1:0] uses_rs1;
  logic [1:0] uses_rs2;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [6:0]  opcode;
      logic [2:0]  funct3;
      logic        classical;
      logic        moves_timing_point;
      logic        codeword;
      logic        register_codeword;
      logic        names_qubits;
      logic        busy;
      logic        run_ahead;
      logic        full;
      logic        rs1_hazard;
      logic        rs2_hazard;

      opcode = candidate[k][6:0];
      funct3 = candidate[k][14:12];
      quantum[k] = is_quantum(opcode);
      classical = is_classical(opcode, funct3, candidate[k][31:25]);
      stop[k] = !quantum[k] && !classical;
      uses_rs1[k] = reads_rs1(opcode) || quantum_reads_rs1(opcode, funct3);
      uses_rs2[k] = reads_rs2(opcode) || quantum_reads_rs2(opcode, funct3);

      moves_timing_point = quantum[k] && funct3 != QOP_FBR;
      codeword = quantum[k] && (funct3 == QOP_CW || funct3 == QOP_PCW1 || funct3 == QOP_PCW0);
      register_codeword = quantum[k] && funct3 == QOP_CWR;
      names_qubits = quantum[k] && (funct3 == QOP_MEAS || funct3 == QOP_FBR);
      busy = names_qubits && (qubit_mask(candidate[k][31:24], candidate[k][18:17]) & (fb_pending | meas_in_flight)) != 24'd0;
      run_ahead = moves_timing_point && (lead_stall || wait_in_flight);

      // Hold a qcwr on any nearly full queue, because its mask comes from a register.
      full = (codeword && (candidate[k][17 +: NUM_QUEUES] & queue_nearly_full) != '0)
          || (register_codeword && queue_nearly_full != '0);

      // Wait for a load until its data reach the write-back bypass
      rs1_hazard = uses_rs1[k] && candidate[k][19:15] != 5'd0
          && (candidate[k][19:15] == load_dest_read || candidate[k][19:15] == load_dest_exec);
      rs2_hazard = uses_rs2[k] && candidate[k][24:20] != 5'd0
          && (candidate[k][24:20] == load_dest_read || candidate[k][24:20] == load_dest_exec);

      hold[k] = busy || run_ahead || full || rs1_hazard || rs2_hazard;
    end
  end

  // Keep a younger instruction back when it reads what the older one of its pair writes
  logic [4:0] older_dest;
  logic       older_writes;
  logic       pair_dependence;

  assign older_dest = candidate[0][11:7];
  assign older_writes = writes_rd(candidate[0][6:0], older_dest)
      || quantum_writes_rd(candidate[0][6:0], candidate[0][14:12], older_dest);
  assign pair_dependence = older_writes
      && ((uses_rs1[1] && candidate[1][19:15] == older_dest) || (uses_rs2[1] && candidate[1][24:20] == older_dest));

  // Decide the issue
  logic can_issue;
  logic illegal;
  logic issue_older;
  logic issue_younger;
  logic stop_now;

  assign can_issue = core_running && buffer_valid && !core_halt && !core_abort;
  assign issue_older = can_issue && !stop[0] && !hold[0];
  assign issue_younger = issue_older && younger_present && quantum[0] != quantum[1] && !stop[1] && !hold[1]
      && !pair_dependence;

  // An ending instruction waits for older jumps, since it may lie on a path that is not taken.
  assign stop_now = can_issue && stop[0] && !control_in_flight;
  assign illegal = !is_stop(candidate[0]);

  assign issue_count = {1'b0, issue_older} + {1'b0, issue_younger};

  // Steer into the classical and quantum slots
  assign issue_classical = quantum[0] ? issue_younger : issue_older;
  assign classical_insn = quantum[0] ? candidate[1] : candidate[0];
  assign classical_pc = quantum[0] ? pc + 30'd1 : pc;
  assign issue_quantum = quantum[0] ? issue_older : issue_younger;
  assign quantum_insn = quantum[0] ? candidate[0] : candidate[1];
  assign quantum_younger = issue_younger && !quantum[0];

  // Track run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
      prog_illegal <= 1'b0;
    end else begin
      prog_illegal <= stop_now && illegal;
      if (core_start) begin
        core_running <= 1'b1;
      end else if (core_halt || core_abort || stop_now) begin
        core_running <= 1'b0;
      end
    end
  end

endmodule
