// Classical and quantum pipes

module qiu_exec
  import qiu_pkg::*;
#(
  parameter int NUM_QUEUES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_abort,

  input  logic        issue_classical,
  input  logic [31:0] classical_insn,
  input  logic [31:2] classical_pc,
  input  logic        issue_quantum,
  input  logic [31:0] quantum_insn,
  input  logic        quantum_younger,

  output logic [4:0]  load_dest_read,
  output logic [4:0]  load_dest_exec,
  output logic        control_in_flight,
  output logic [23:0] meas_in_flight,
  output logic        wait_in_flight,
  output logic        pipe_empty,

  output logic        redirect,
  output logic [31:2] redirect_target,

  output logic        q_commit,
  output logic [31:0] q_insn,
  output logic [31:0] q_operand_a,
  output logic [31:0] q_operand_b,
  input  logic [23:0] fb_result,

  output logic [4:0]  rs1_address,
  input  logic [31:0] rs1_data,
  output logic [4:0]  rs2_address,
  input  logic [31:0] rs2_data,
  output logic [4:0]  quantum_rs1_address,
  input  logic [31:0] quantum_rs1_data,
  output logic [4:0]  quantum_rs2_address,
  input  logic [31:0] quantum_rs2_data,
  output logic        classical_write,
  output logic [4:0]  classical_write_address,
  output logic [31:0] classical_write_data,
  output logic        quantum_write,
  output logic [4:0]  quantum_write_address,
  output logic [31:0] quantum_write_data,

  output logic        dmem_enable,
  output logic        dmem_write,
  output logic [7:0]  dmem_address,
  output logic [31:0] dmem_write_data,
  output logic [31:0] dmem_write_mask,
  input  logic [31:0] dmem_read_data,

  input  logic        host_dmem_req,
  input  logic        host_dmem_write,
  input  logic [7:0]  host_dmem_addr,
  input  logic [31:0] host_dmem_wdata,
  output logic        host_dmem_grant,
  output logic [31:0] host_dmem_rdata
);

  // Stage valid flags
  logic read_valid;
  logic read_quantum_valid;
  logic exec_valid;
  logic exec_quantum_valid;
  logic mem_valid;
  logic mem_quantum_valid;
  logic wb_valid;
  logic wb_quantum_valid;

  // RD stage registers
  logic [31:0] read_insn;
  logic [31:2] read_pc;
  logic [31:0] read_quantum_insn;
  logic        read_quantum_younger;

  // EX stage registers
  logic [31:0] exec_rs1;
  logic [31:0] exec_rs2;
  logic [1:0]  exec_forward_classical;
  logic [1:0]  exec_forward_quantum;
  logic [31:0] exec_immediate;
  logic        exec_use_immediate;
  logic        exec_use_alu;
  alu_op_t     exec_alu_op;
  logic [31:2] exec_fixed_result;
  logic [31:2] exec_target;
  logic        exec_branch;
  logic        exec_jal;
  logic        exec_jalr;
  logic        exec_load;
  logic        exec_store;
  logic [2:0]  exec_funct3;
  logic        exec_writes;
  logic [4:0]  exec_rd;
  logic [31:0]           exec_quantum_insn;
  logic                  exec_quantum_younger;
  logic [16:0]           exec_quantum_rs1;
  logic [NUM_QUEUES-1:0] exec_quantum_rs2;
  logic [1:0]            exec_quantum_forward_classical;
  logic [1:0]            exec_quantum_forward_quantum;

  // MEM stage registers
  logic [31:0] mem_result;
  logic        mem_load;
  logic [2:0]  mem_funct3;
  logic [1:0]  mem_offset;
  logic        mem_writes;
  logic [4:0]  mem_rd;
  logic        mem_quantum_writes;
  logic [4:0]  mem_quantum_rd;
  logic [7:0]  mem_quantum_result;
  logic        mem_quantum_younger;

  // WB stage registers
  logic [31:0] wb_result;
  logic        wb_load;
  logic [2:0]  wb_funct3;
  logic [1:0]  wb_offset;
  logic        wb_writes;
  logic [4:0]  wb_rd;
  logic [31:0] wb_load_data;
  logic        wb_quantum_writes;
  logic [4:0]  wb_quantum_rd;
  logic [7:0]  wb_quantum_result;
  logic        wb_quantum_younger;

  logic [31:0] wb_value;
  logic        dmem_read_last;

  // Split the instruction in RD
  logic [6:0] read_opcode;
  logic [2:0] read_funct3;

  assign read_opcode = read_insn[6:0];
  assign read_funct3 = read_insn[14:12];
  assign rs1_address = read_insn[19:15];
  assign rs2_address = read_insn[24:20];
  assign quantum_rs1_address = read_quantum_insn[19:15];
  assign quantum_rs2_address = read_quantum_insn[24:20];

  // Bypass from MEM and WB, and mark a forward from EX for the next cycle
  logic        exec_quantum_writes;
  logic [4:0]  operand_address [4];
  logic [31:0] operand_regfile [4];
  logic [31:0] operand_value [4];
  logic [3:0]  forward_classical;
  logic [3:0]  forward_quantum;

  assign exec_quantum_writes = exec_quantum_insn[14:12] == QOP_FBR && exec_quantum_insn[11:7] != 5'd0;
  assign operand_address[0] = rs1_address;
  assign operand_address[1] = rs2_address;
  assign operand_address[2] = quantum_rs1_address;
  assign operand_address[3] = quantum_rs2_address;
  assign operand_regfile[0] = rs1_data;
  assign operand_regfile[1] = rs2_data;
  assign operand_regfile[2] = quantum_rs1_data;
  assign operand_regfile[3] = quantum_rs2_data;

  // Within one stage the younger instruction of the pair wins.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic exec_hit;
      logic exec_quantum_hit;
      logic mem_hit;
      logic mem_quantum_hit;
      logic wb_hit;
      logic wb_quantum_hit;

      exec_hit = exec_valid && exec_writes && exec_rd == operand_address[k];
      exec_quantum_hit = exec_quantum_valid && exec_quantum_writes && exec_quantum_insn[11:7] == operand_address[k];
      mem_hit = mem_valid && mem_writes && mem_rd == operand_address[k];
      mem_quantum_hit = mem_quantum_valid && mem_quantum_writes && mem_quantum_rd == operand_address[k];
      wb_hit = wb_valid && wb_writes && wb_rd == operand_address[k];
      wb_quantum_hit = wb_quantum_valid && wb_quantum_writes && wb_quantum_rd == operand_address[k];

      forward_quantum[k] = exec_quantum_hit && (!exec_hit || exec_quantum_younger);
      forward_classical[k] = exec_hit && !forward_quantum[k];

      if (mem_quantum_hit && (!mem_hit || mem_quantum_younger)) begin
        operand_value[k] = {24'd0, mem_quantum_result};
      end else if (mem_hit) begin
        operand_value[k] = mem_result;
      end else if (wb_quantum_hit && (!wb_hit || wb_quantum_younger)) begin
        operand_value[k] = {24'd0, wb_quantum_result};
      end else if (wb_hit) begin
        operand_value[k] = wb_value;
      end else begin
        operand_value[k] = operand_regfile[k];
      end
    end
  end

  // Build immediates
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign immediate_i = {{20{read_insn[31]}}, read_insn[31:20]};
  assign immediate_s = {{20{read_insn[31]}}, read_insn[31:25], read_insn[11:7]};
  assign immediate_b = {{19{read_insn[31]}}, read_insn[31], read_insn[7], read_insn[30:25], read_insn[11:8], 1'b0};
  assign immediate_u = {read_insn[31:12], 12'd0};
  assign immediate_j = {{11{read_insn[31]}}, read_insn[31], read_insn[19:12], read_insn[20], read_insn[30:21], 1'b0};

  // Add PC-relative targets and the link address ahead of EX
  logic [31:0] pc_offset;
  logic [31:2] pc_relative;
  logic [1:0]  unused_offset;
  logic [31:2] link_address;

  always_comb begin
    unique case (read_opcode)
      OPCODE_JAL: pc_offset = immediate_j;
      OPCODE_BRANCH: pc_offset = immediate_b;
      default: pc_offset = immediate_u;
    endcase
  end

  assign pc_relative = read_pc + pc_offset[31:2];
  assign unused_offset = pc_offset[1:0];
  assign link_address = read_pc + 30'd1;

  // Decode controls for EX
  logic [31:0] read_immediate;
  logic        read_use_immediate;
  logic        read_use_alu;
  alu_op_t     read_alu_op;
  logic [31:2] read_fixed_result;

  always_comb begin
    read_immediate = immediate_i;
    read_use_immediate = 1'b1;
    read_use_alu = 1'b1;
    read_fixed_result = link_address;
    unique case (read_opcode)
      OPCODE_LUI: begin
        read_use_alu = 1'b0;
        read_fixed_result = immediate_u[31:2];
      end
      OPCODE_AUIPC: begin
        read_use_alu = 1'b0;
        read_fixed_result = pc_relative;
      end
      OPCODE_JAL: read_use_alu = 1'b0;
      OPCODE_JALR: read_use_alu = 1'b0;
      OPCODE_STORE: read_immediate = immediate_s;
      OPCODE_BRANCH, OPCODE_OP: read_use_immediate = 1'b0;
      default: ;
    endcase
  end

  always_comb begin
    read_alu_op = ALU_ADD;
    if (read_opcode == OPCODE_OP || read_opcode == OPCODE_OP_IMM) begin
      unique case (read_funct3)
        3'b000: read_alu_op = (read_opcode == OPCODE_OP && read_insn[30]) ? ALU_SUB : ALU_ADD;
        3'b001: read_alu_op = ALU_SLL;
        3'b010: read_alu_op = ALU_SLT;
        3'b011: read_alu_op = ALU_SLTU;
        3'b100: read_alu_op = ALU_XOR;
        3'b101: read_alu_op = read_insn[30] ? ALU_SRA : ALU_SRL;
        3'b110: read_alu_op = ALU_OR;
        default: read_alu_op = ALU_AND;
      endcase
    end
  end

  // Forward from the pair now in MEM
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_b;

  always_comb begin
    if (exec_forward_classical[0]) begin
      operand_a = mem_result;
    end else if (exec_forward_quantum[0]) begin
      operand_a = {24'd0, mem_quantum_result};
    end else begin
      operand_a = exec_rs1;
    end
    if (exec_forward_classical[1]) begin
      operand_b = mem_result;
    end else if (exec_forward_quantum[1]) begin
      operand_b = {24'd0, mem_quantum_result};
    end else begin
      operand_b = exec_rs2;
    end
  end

  assign alu_b = exec_use_immediate ? exec_immediate : operand_b;

  // Forward the same way into the quantum operands
  logic [16:0]           quantum_operand_a;
  logic [NUM_QUEUES-1:0] quantum_operand_b;

  always_comb begin
    if (exec_quantum_forward_classical[0]) begin
      quantum_operand_a = mem_result[16:0];
    end else if (exec_quantum_forward_quantum[0]) begin
      quantum_operand_a = {9'd0, mem_quantum_result};
    end else begin
      quantum_operand_a = exec_quantum_rs1;
    end
    if (exec_quantum_forward_classical[1]) begin
      quantum_operand_b = mem_result[NUM_QUEUES-1:0];
    end else if (exec_quantum_forward_quantum[1]) begin
      quantum_operand_b = mem_quantum_result[NUM_QUEUES-1:0];
    end else begin
      quantum_operand_b = exec_quantum_rs2;
    end
  end

  // Compute the ALU result
  logic [31:0] sum;
  logic [31:0] alu_result;
  logic [31:0] exec_result;

  assign sum = operand_a + alu_b;

  always_comb begin
    unique case (exec_alu_op)
      ALU_ADD: alu_result = sum;
      ALU_SUB: alu_result = operand_a - alu_b;
      ALU_SLL: alu_result = operand_a << alu_b[4:0];
      ALU_SLT: alu_result = {31'd0, $signed(operand_a) < $signed(alu_b)};
      ALU_SLTU: alu_result = {31'd0, operand_a < alu_b};
      ALU_XOR: alu_result = operand_a ^ alu_b;
      ALU_SRL: alu_result = operand_a >> alu_b[4:0];
      ALU_SRA: alu_result = $signed(operand_a) >>> alu_b[4:0];
      ALU_OR: alu_result = operand_a | alu_b;
      default: alu_result = operand_a & alu_b;
    endcase
  end

  assign exec_result = exec_use_alu ? alu_result : {exec_fixed_result, 2'b00};

  // Resolve branches and jumps
  logic equal;
  logic less;
  logic less_unsigned;
  logic taken;

  assign equal = operand_a == operand_b;
  assign less = $signed(operand_a) < $signed(operand_b);
  assign less_unsigned = operand_a < operand_b;

  always_comb begin
    unique case (exec_funct3)
      3'b000: taken = equal;
      3'b001: taken = !equal;
      3'b100: taken = less;
      3'b101: taken = !less;
      3'b110: taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

  // Jump targets drop address bits [1:0], so the PC stays word aligned without an exception.
  assign redirect = exec_valid && (exec_jal || exec_jalr || (exec_branch && taken));
  assign redirect_target = exec_jalr ? sum[31:2] : exec_target;

  // Commit the quantum instruction unless its own pair's older jump was taken
  assign q_commit = exec_quantum_valid && !(exec_quantum_younger && redirect) && !core_abort;
  assign q_insn = exec_quantum_insn;
  assign q_operand_a = {15'd0, quantum_operand_a};
  assign q_operand_b = {{(32 - NUM_QUEUES){1'b0}}, quantum_operand_b};

  // Read the named result bits for qfbr
  logic [7:0] feedback_group;
  logic [7:0] feedback_value;

  always_comb begin
    unique case (exec_quantum_insn[18:17])
      2'd0: feedback_group = fb_result[7:0];
      2'd1: feedback_group = fb_result[15:8];
      2'd2: feedback_group = fb_result[23:16];
      default: feedback_group = 8'd0;
    endcase
  end

  assign feedback_value = feedback_group & exec_quantum_insn[31:24];

  // Build the store data and byte mask
  logic [31:0] store_data;
  logic [31:0] store_mask;

  always_comb begin
    unique case (exec_funct3)
      WIDTH_BYTE: begin
        store_data = {4{operand_b[7:0]}};
        store_mask = 32'h0000_00ff << (8 * sum[1:0]);
      end
      WIDTH_HALF: begin
        store_data = {2{operand_b[15:0]}};
        store_mask = sum[1] ? 32'hffff_0000 : 32'h0000_ffff;
      end
      default: begin
        store_data = operand_b;
        store_mask = 32'hffff_ffff;
      end
    endcase
  end

  // Share the data SRAM with the host, which takes a cycle the core leaves free
  logic core_access;
  logic host_dmem_granted;

  assign core_access = exec_valid && (exec_load || exec_store);
  assign host_dmem_grant = host_dmem_req && !core_access && !host_dmem_granted;

  assign dmem_enable = (core_access && !core_abort) || host_dmem_grant;
  assign dmem_write = host_dmem_grant ? host_dmem_write : exec_store;
  assign dmem_address = host_dmem_grant ? host_dmem_addr : sum[9:2];
  assign dmem_write_data = host_dmem_grant ? host_dmem_wdata : store_data;
  assign dmem_write_mask = host_dmem_grant ? 32'hffff_ffff : store_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_dmem_granted <= 1'b0;
      dmem_read_last <= 1'b0;
    end else begin
      host_dmem_granted <= host_dmem_grant;
      dmem_read_last <= dmem_enable && !dmem_write;
    end
  end

  // Align loads in WB
  logic [7:0]  load_byte;
  logic [15:0] load_half;
  logic [31:0] load_value;

  assign load_byte = wb_load_data[8*wb_offset +: 8];
  assign load_half = wb_offset[1] ? wb_load_data[31:16] : wb_load_data[15:0];

  always_comb begin
    unique case (wb_funct3)
      WIDTH_BYTE: load_value = {{24{load_byte[7]}}, load_byte};
      WIDTH_HALF: load_value = {{16{load_half[15]}}, load_half};
      WIDTH_BYTE_UNSIGNED: load_value = {24'd0, load_byte};
      WIDTH_HALF_UNSIGNED: load_value = {16'd0, load_half};
      default: load_value = wb_load_data;
    endcase
  end

  assign wb_value = wb_load ? load_value : wb_result;
  assign host_dmem_rdata = wb_load_data;

  // Drop the older write when both slots of a pair write one register
  logic wb_classical_writes;
  logic wb_quantum_writes_now;
  logic same_register;

  assign wb_classical_writes = wb_valid && wb_writes;
  assign wb_quantum_writes_now = wb_quantum_valid && wb_quantum_writes;
  assign same_register = wb_rd == wb_quantum_rd;

  assign classical_write = wb_classical_writes && !(wb_quantum_writes_now && same_register && wb_quantum_younger);
  assign classical_write_address = wb_rd;
  assign classical_write_data = wb_value;
  assign quantum_write = wb_quantum_writes_now && !(wb_classical_writes && same_register && !wb_quantum_younger);
  assign quantum_write_address = wb_quantum_rd;
  assign quantum_write_data = {24'd0, wb_quantum_result};

  // Report hazards to issue
  logic read_quantum_meas;
  logic exec_quantum_meas;
  logic read_quantum_wait;
  logic exec_quantum_wait;

  assign load_dest_read = (read_valid && read_opcode == OPCODE_LOAD) ? read_insn[11:7] : 5'd0;
  assign load_dest_exec = (exec_valid && exec_load) ? exec_rd : 5'd0;
  assign control_in_flight = (read_valid && is_control(read_opcode)) || (exec_valid && (exec_branch || exec_jal || exec_jalr));

  assign read_quantum_meas = read_quantum_valid && read_quantum_insn[14:12] == QOP_MEAS;
  assign exec_quantum_meas = exec_quantum_valid && exec_quantum_insn[14:12] == QOP_MEAS;
  assign meas_in_flight = (read_quantum_meas ? qubit_mask(read_quantum_insn[31:24], read_quantum_insn[18:17]) : 24'd0)
      | (exec_quantum_meas ? qubit_mask(exec_quantum_insn[31:24], exec_quantum_insn[18:17]) : 24'd0);
  assign read_quantum_wait = read_quantum_insn[14:12] == QOP_WAIT || read_quantum_insn[14:12] == QOP_WAITR;
  assign exec_quantum_wait = exec_quantum_insn[14:12] == QOP_WAIT || exec_quantum_insn[14:12] == QOP_WAITR;
  assign wait_in_flight = (read_quantum_valid && read_quantum_wait) || (exec_quantum_valid && exec_quantum_wait);

  // Advance the valid flags, flushing what is younger than a taken jump. An abort discards RD and EX, while
  // instructions that have left EX complete, so the registers and memory hold a precise state.
  logic read_valid_next;
  logic read_quantum_valid_next;
  logic exec_valid_next;
  logic exec_quantum_valid_next;
  logic mem_valid_next;
  logic wb_valid_next;
  logic wb_quantum_valid_next;

  assign read_valid_next = issue_classical && !redirect && !core_abort;
  assign read_quantum_valid_next = issue_quantum && !redirect && !core_abort;
  assign exec_valid_next = read_valid && !redirect && !core_abort;
  assign exec_quantum_valid_next = read_quantum_valid && !redirect && !core_abort;
  assign mem_valid_next = exec_valid && !core_abort;
  assign wb_valid_next = mem_valid;
  assign wb_quantum_valid_next = mem_quantum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_quantum_valid <= 1'b0;
      exec_valid <= 1'b0;
      exec_quantum_valid <= 1'b0;
      mem_valid <= 1'b0;
      mem_quantum_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_quantum_valid <= 1'b0;
      pipe_empty <= 1'b1;
    end else begin
      read_valid <= read_valid_next;
      read_quantum_valid <= read_quantum_valid_next;
      exec_valid <= exec_valid_next;
      exec_quantum_valid <= exec_quantum_valid_next;
      mem_valid <= mem_valid_next;
      mem_quantum_valid <= q_commit;
      wb_valid <= wb_valid_next;
      wb_quantum_valid <= wb_quantum_valid_next;
      pipe_empty <= !(read_valid_next || read_quantum_valid_next || exec_valid_next || exec_quantum_valid_next
          || mem_valid_next || q_commit || wb_valid_next || wb_quantum_valid_next);
    end
  end

  // Gate each stage's data on the valid flag of the stage before
  logic read_clk;
  logic read_quantum_clk;
  logic exec_clk;
  logic exec_quantum_clk;
  logic mem_clk;
  logic mem_quantum_clk;
  logic wb_clk;
  logic wb_quantum_clk;
  logic load_data_clk;

  qiu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_classical),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  qiu_clock_gate u_read_quantum_gate (
    .clk         (clk),
    .enable      (issue_quantum),
    .test_enable (scan_en),
    .gated_clk   (read_quantum_clk)
  );

  qiu_clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  qiu_clock_gate u_exec_quantum_gate (
    .clk         (clk),
    .enable      (read_quantum_valid),
    .test_enable (scan_en),
    .gated_clk   (exec_quantum_clk)
  );

  qiu_clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (exec_valid),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  qiu_clock_gate u_mem_quantum_gate (
    .clk         (clk),
    .enable      (exec_quantum_valid),
    .test_enable (scan_en),
    .gated_clk   (mem_quantum_clk)
  );

  qiu_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (mem_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  qiu_clock_gate u_wb_quantum_gate (
    .clk         (clk),
    .enable      (mem_quantum_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_quantum_clk)
  );

  qiu_clock_gate u_load_data_gate (
    .clk         (clk),
    .enable      (dmem_read_last),
    .test_enable (scan_en),
    .gated_clk   (load_data_clk)
  );

  always_ff @(posedge read_clk) begin
    read_insn <= classical_insn;
    read_pc <= classical_pc;
  end

  always_ff @(posedge read_quantum_clk) begin
    read_quantum_insn <= quantum_insn;
    read_quantum_younger <= quantum_younger;
  end

  always_ff @(posedge exec_clk) begin
    exec_rs1 <= operand_value[0];
    exec_rs2 <= operand_value[1];
    exec_forward_classical <= forward_classical[1:0];
    exec_forward_quantum <= forward_quantum[1:0];
    exec_immediate <= read_immediate;
    exec_use_immediate <= read_use_immediate;
    exec_use_alu <= read_use_alu;
    exec_alu_op <= read_alu_op;
    exec_fixed_result <= read_fixed_result;
    exec_target <= pc_relative;
    exec_branch <= read_opcode == OPCODE_BRANCH;
    exec_jal <= read_opcode == OPCODE_JAL;
    exec_jalr <= read_opcode == OPCODE_JALR;
    exec_load <= read_opcode == OPCODE_LOAD;
    exec_store <= read_opcode == OPCODE_STORE;
    exec_funct3 <= read_funct3;
    exec_writes <= writes_rd(read_opcode, read_insn[11:7]);
    exec_rd <= read_insn[11:7];
  end

  // Keep only the operand bits that qwaitr and qcwr use.
  always_ff @(posedge exec_quantum_clk) begin
    exec_quantum_insn <= read_quantum_insn;
    exec_quantum_younger <= read_quantum_younger;
    exec_quantum_rs1 <= operand_value[2][16:0];
    exec_quantum_rs2 <= operand_value[3][NUM_QUEUES-1:0];
    exec_quantum_forward_classical <= forward_classical[3:2];
    exec_quantum_forward_quantum <= forward_quantum[3:2];
  end

  always_ff @(posedge mem_clk) begin
    mem_result <= exec_result;
    mem_load <= exec_load;
    mem_funct3 <= exec_funct3;
    mem_offset <= sum[1:0];
    mem_writes <= exec_writes;
    mem_rd <= exec_rd;
  end

  always_ff @(posedge mem_quantum_clk) begin
    mem_quantum_writes <= exec_quantum_writes;
    mem_quantum_rd <= exec_quantum_insn[11:7];
    mem_quantum_result <= feedback_value;
    mem_quantum_younger <= exec_quantum_younger;
  end

  always_ff @(posedge wb_clk) begin
    wb_result <= mem_result;
    wb_load <= mem_load;
    wb_funct3 <= mem_funct3;
    wb_offset <= mem_offset;
    wb_writes <= mem_writes;
    wb_rd <= mem_rd;
  end

  always_ff @(posedge wb_quantum_clk) begin
    wb_quantum_writes <= mem_quantum_writes;
    wb_quantum_rd <= mem_quantum_rd;
    wb_quantum_result <= mem_quantum_result;
    wb_quantum_younger <= mem_quantum_younger;
  end

  // The SRAM outputs go straight into this register.
  always_ff @(posedge load_data_clk) begin
    wb_load_data <= dmem_read_data;
  end

endmodule
