// Core definitions

`include "qiu_config.svh"

package qiu_pkg;

  // Entries of each timing queue
  localparam int QUEUE_DEPTH = `QIU_QUEUE_DEPTH;
  localparam int QUEUE_ADDRESS_BITS = $clog2(QUEUE_DEPTH);

  // Major opcodes
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_QUANTUM = 7'b0001011;

  localparam logic [31:0] INSN_ECALL = 32'h0000_0073;
  localparam logic [31:0] INSN_EBREAK = 32'h0010_0073;

  // Quantum operations
  localparam logic [2:0] QOP_WAIT = 3'b000;
  localparam logic [2:0] QOP_CW = 3'b001;
  localparam logic [2:0] QOP_PCW1 = 3'b010;
  localparam logic [2:0] QOP_PCW0 = 3'b011;
  localparam logic [2:0] QOP_MEAS = 3'b100;
  localparam logic [2:0] QOP_FBR = 3'b101;
  localparam logic [2:0] QOP_WAITR = 3'b110;
  localparam logic [2:0] QOP_CWR = 3'b111;

  // ALU operations
  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_op_t;

  // Load and store widths (funct3)
  localparam logic [2:0] WIDTH_BYTE = 3'b000;
  localparam logic [2:0] WIDTH_HALF = 3'b001;
  localparam logic [2:0] WIDTH_WORD = 3'b010;
  localparam logic [2:0] WIDTH_BYTE_UNSIGNED = 3'b100;
  localparam logic [2:0] WIDTH_HALF_UNSIGNED = 3'b101;

  // Every funct3 of custom-0 is a quantum operation
  function automatic logic is_quantum(input logic [6:0] opcode);
    return opcode == OPCODE_QUANTUM;
  endfunction

  function automatic logic is_stop(input logic [31:0] insn);
    return insn == INSN_ECALL || insn == INSN_EBREAK;
  endfunction

  // Check a classical RV32I encoding, ECALL and EBREAK excluded
  function automatic logic is_classical(input logic [6:0] opcode, input logic [2:0] funct3, input logic [6:0] funct7);
    logic legal;
    unique case (opcode)
      OPCODE_LUI, OPCODE_AUIPC, OPCODE_JAL: legal = 1'b1;
      OPCODE_JALR: legal = funct3 == 3'b000;
      OPCODE_BRANCH: legal = funct3 != 3'b010 && funct3 != 3'b011;
      OPCODE_LOAD: legal = funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
      OPCODE_STORE: legal = funct3 == WIDTH_BYTE || funct3 == WIDTH_HALF || funct3 == WIDTH_WORD;
      OPCODE_OP_IMM: begin
        if (funct3 == 3'b001) begin
          legal = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
        end else begin
          legal = 1'b1;
        end
      end
      OPCODE_OP: legal = funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
      OPCODE_MISC_MEM: legal = funct3 == 3'b000 || funct3 == 3'b001;
      default: legal = 1'b0;
    endcase
    return legal;
  endfunction

  function automatic logic is_control(input logic [6:0] opcode);
    return opcode == OPCODE_JAL || opcode == OPCODE_JALR || opcode == OPCODE_BRANCH;
  endfunction

  function automatic logic reads_rs1(input logic [6:0] opcode);
    return opcode == OPCODE_JALR || opcode == OPCODE_BRANCH || opcode == OPCODE_LOAD
        || opcode == OPCODE_STORE || opcode == OPCODE_OP_IMM || opcode == OPCODE_OP;
  endfunction

  function automatic logic reads_rs2(input logic [6:0] opcode);
    return opcode == OPCODE_BRANCH || opcode == OPCODE_STORE || opcode == OPCODE_OP;
  endfunction

  // Register operands of qwaitr and qcwr, and the destination of qfbr
  function automatic logic quantum_reads_rs1(input logic [6:0] opcode, input logic [2:0] funct3);
    return opcode == OPCODE_QUANTUM && (funct3 == QOP_WAITR || funct3 == QOP_CWR);
  endfunction

  function automatic logic quantum_reads_rs2(input logic [6:0] opcode, input logic [2:0] funct3);
    return opcode == OPCODE_QUANTUM && funct3 == QOP_CWR;
  endfunction

  function automatic logic quantum_writes_rd(input logic [6:0] opcode, input logic [2:0] funct3, input logic [4:0] rd);
    return opcode == OPCODE_QUANTUM && funct3 == QOP_FBR && rd != 5'd0;
  endfunction

  function automatic logic writes_rd(input logic [6:0] opcode, input logic [4:0] rd);
    logic opcode_writes;
    opcode_writes = opcode == OPCODE_LUI || opcode == OPCODE_AUIPC || opcode == OPCODE_JAL
        || opcode == OPCODE_JALR || opcode == OPCODE_LOAD || opcode == OPCODE_OP_IMM || opcode == OPCODE_OP;
    return opcode_writes && rd != 5'd0;
  endfunction

  // Qubits named by qmeas and qfbr (qmask in a group of eight)
  function automatic logic [23:0] qubit_mask(input logic [7:0] qmask, input logic [1:0] group);
    logic [23:0] mask;
    unique case (group)
      2'd0: mask = {16'd0, qmask};
      2'd1: mask = {8'd0, qmask, 8'd0};
      2'd2: mask = {qmask, 16'd0};
      default: mask = 24'd0;
    endcase
    return mask;
  endfunction

endpackage
