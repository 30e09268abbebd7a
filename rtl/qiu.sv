// Timed-issue quantum instruction unit

module qiu #(
  parameter int NUM_QUEUES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic                    hmastlock,
  input  logic                    hready,
  input  logic [31:0]             hwdata,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  input  logic [23:0]             meas_result,
  input  logic [23:0]             meas_valid,

  output logic [8*NUM_QUEUES-1:0] cw_codeword,
  output logic [NUM_QUEUES-1:0]   cw_trigger,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // Core reset
  // The core takes the assertion at a clk edge, so that every core register
  // and SRAM pin changes only at an edge. The fabric side sees rst_n at once,
  // and the core's reset until it is released.
  logic core_rst_n;
  logic core_held_n;

  qiu_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  assign core_held_n = rst_n & core_rst_n;

  // Run control
  logic        core_start;
  logic [31:0] start_pc;
  logic        core_halt;
  logic        core_abort;
  logic        core_running;
  logic        pipe_empty;
  logic        prog_illegal;
  logic [31:2] pc;
  logic [31:0] halt_pc;

  assign halt_pc = {pc, 2'b00};

  // Host memory access
  logic        host_imem_req;
  logic        host_imem_write;
  logic [10:0] host_imem_addr;
  logic [31:0] host_imem_wdata;
  logic        host_imem_grant;
  logic [31:0] host_imem_rdata;
  logic        host_dmem_req;
  logic        host_dmem_write;
  logic [7:0]  host_dmem_addr;
  logic [31:0] host_dmem_wdata;
  logic        host_dmem_grant;
  logic [31:0] host_dmem_rdata;

  // Fetch and instruction SRAMs
  logic [1:0]   issue_count;
  logic         redirect;
  logic [31:2]  redirect_target;
  logic [127:0] line_buffer;
  logic         buffer_valid;
  logic         imem_enable;
  logic [8:0]   imem_address;
  logic         imem0_write;
  logic         imem1_write;
  logic [63:0]  imem_write_data;
  logic [63:0]  imem_write_mask;
  logic [63:0]  imem0_read_data;
  logic [63:0]  imem1_read_data;

  qiu_fetch u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_start      (core_start),
    .start_pc        (start_pc),
    .core_abort      (core_abort),
    .core_running    (core_running),
    .issue_count     (issue_count),
    .redirect        (redirect),
    .redirect_target (redirect_target),
    .pc              (pc),
    .line_buffer     (line_buffer),
    .buffer_valid    (buffer_valid),
    .imem_enable     (imem_enable),
    .imem_address    (imem_address),
    .imem0_write     (imem0_write),
    .imem1_write     (imem1_write),
    .imem_write_data (imem_write_data),
    .imem_write_mask (imem_write_mask),
    .imem0_read_data (imem0_read_data),
    .imem1_read_data (imem1_read_data),
    .host_imem_req   (host_imem_req),
    .host_imem_write (host_imem_write),
    .host_imem_addr  (host_imem_addr),
    .host_imem_wdata (host_imem_wdata),
    .host_imem_grant (host_imem_grant),
    .host_imem_rdata (host_imem_rdata)
  );

  qiu_imem_ram u_imem0 (
    .clk        (clk),
    .enable     (imem_enable),
    .write      (imem0_write),
    .address    (imem_address),
    .write_data (imem_write_data),
    .write_mask (imem_write_mask),
    .read_data  (imem0_read_data)
  );

  qiu_imem_ram u_imem1 (
    .clk        (clk),
    .enable     (imem_enable),
    .write      (imem1_write),
    .address    (imem_address),
    .write_data (imem_write_data),
    .write_mask (imem_write_mask),
    .read_data  (imem1_read_data)
  );

  // Issue
  logic [4:0]            load_dest_read;
  logic [4:0]            load_dest_exec;
  logic                  control_in_flight;
  logic [23:0]           meas_in_flight;
  logic                  wait_in_flight;
  logic                  lead_stall;
  logic [NUM_QUEUES-1:0] queue_nearly_full;
  logic [23:0]           fb_pending;
  logic [23:0]           fb_result;
  logic                  issue_classical;
  logic [31:0]           classical_insn;
  logic [31:2]           classical_pc;
  logic                  issue_quantum;
  logic [31:0]           quantum_insn;
  logic                  quantum_younger;

  qiu_issue #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_issue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_start        (core_start),
    .core_halt         (core_halt),
    .core_abort        (core_abort),
    .core_running      (core_running),
    .prog_illegal      (prog_illegal),
    .pc                (pc),
    .line_buffer       (line_buffer),
    .buffer_valid      (buffer_valid),
    .issue_count       (issue_count),
    .load_dest_read    (load_dest_read),
    .load_dest_exec    (load_dest_exec),
    .control_in_flight (control_in_flight),
    .meas_in_flight    (meas_in_flight),
    .wait_in_flight    (wait_in_flight),
    .lead_stall        (lead_stall),
    .queue_nearly_full (queue_nearly_full),
    .fb_pending        (fb_pending),
    .issue_classical   (issue_classical),
    .classical_insn    (classical_insn),
    .classical_pc      (classical_pc),
    .issue_quantum     (issue_quantum),
    .quantum_insn      (quantum_insn),
    .quantum_younger   (quantum_younger)
  );

  // Register file
  logic [4:0]  rs1_address;
  logic [31:0] rs1_data;
  logic [4:0]  rs2_address;
  logic [31:0] rs2_data;
  logic [4:0]  quantum_rs1_address;
  logic [31:0] quantum_rs1_data;
  logic [4:0]  quantum_rs2_address;
  logic [31:0] quantum_rs2_data;
  logic        classical_write;
  logic [4:0]  classical_write_address;
  logic [31:0] classical_write_data;
  logic        quantum_write;
  logic [4:0]  quantum_write_address;
  logic [31:0] quantum_write_data;

  qiu_regfile u_regfile (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .rs1_address             (rs1_address),
    .rs1_data                (rs1_data),
    .rs2_address             (rs2_address),
    .rs2_data                (rs2_data),
    .quantum_rs1_address     (quantum_rs1_address),
    .quantum_rs1_data        (quantum_rs1_data),
    .quantum_rs2_address     (quantum_rs2_address),
    .quantum_rs2_data        (quantum_rs2_data),
    .classical_write         (classical_write),
    .classical_write_address (classical_write_address),
    .classical_write_data    (classical_write_data),
    .quantum_write           (quantum_write),
    .quantum_write_address   (quantum_write_address),
    .quantum_write_data      (quantum_write_data)
  );

  // Classical and quantum pipes with the data SRAM
  logic        q_commit;
  logic [31:0] q_insn;
  logic [31:0] q_operand_a;
  logic [31:0] q_operand_b;
  logic        dmem_enable;
  logic        dmem_write;
  logic [7:0]  dmem_address;
  logic [31:0] dmem_write_data;
  logic [31:0] dmem_write_mask;
  logic [31:0] dmem_read_data;

  qiu_exec #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_exec (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .core_abort              (core_abort),
    .issue_classical         (issue_classical),
    .classical_insn          (classical_insn),
    .classical_pc            (classical_pc),
    .issue_quantum           (issue_quantum),
    .quantum_insn            (quantum_insn),
    .quantum_younger         (quantum_younger),
    .load_dest_read          (load_dest_read),
    .load_dest_exec          (load_dest_exec),
    .control_in_flight       (control_in_flight),
    .meas_in_flight          (meas_in_flight),
    .wait_in_flight          (wait_in_flight),
    .pipe_empty              (pipe_empty),
    .redirect                (redirect),
    .redirect_target         (redirect_target),
    .q_commit                (q_commit),
    .q_insn                  (q_insn),
    .q_operand_a             (q_operand_a),
    .q_operand_b             (q_operand_b),
    .fb_result               (fb_result),
    .rs1_address             (rs1_address),
    .rs1_data                (rs1_data),
    .rs2_address             (rs2_address),
    .rs2_data                (rs2_data),
    .quantum_rs1_address     (quantum_rs1_address),
    .quantum_rs1_data        (quantum_rs1_data),
    .quantum_rs2_address     (quantum_rs2_address),
    .quantum_rs2_data        (quantum_rs2_data),
    .classical_write         (classical_write),
    .classical_write_address (classical_write_address),
    .classical_write_data    (classical_write_data),
    .quantum_write           (quantum_write),
    .quantum_write_address   (quantum_write_address),
    .quantum_write_data      (quantum_write_data),
    .dmem_enable             (dmem_enable),
    .dmem_write              (dmem_write),
    .dmem_address            (dmem_address),
    .dmem_write_data         (dmem_write_data),
    .dmem_write_mask         (dmem_write_mask),
    .dmem_read_data          (dmem_read_data),
    .host_dmem_req           (host_dmem_req),
    .host_dmem_write         (host_dmem_write),
    .host_dmem_addr          (host_dmem_addr),
    .host_dmem_wdata         (host_dmem_wdata),
    .host_dmem_grant         (host_dmem_grant),
    .host_dmem_rdata         (host_dmem_rdata)
  );

  qiu_dmem_ram u_dmem (
    .clk        (clk),
    .enable     (dmem_enable),
    .write      (dmem_write),
    .address    (dmem_address),
    .write_data (dmem_write_data),
    .write_mask (dmem_write_mask),
    .read_data  (dmem_read_data)
  );

  // Timestamp unit
  logic                     run_clear;
  logic                     q_abort;
  logic                     timeline_active;
  logic [1:0]               sticky_clear;
  logic [NUM_QUEUES-1:0]    queue_late;
  logic [NUM_QUEUES-1:0]    queue_pended;
  logic [NUM_QUEUES-1:0]    queue_empty;
  logic [31:0]              timeline;
  logic                     queues_empty;
  logic [15:0]              late_count;
  logic [15:0]              pended_count;
  logic                     sticky_late;
  logic                     sticky_pend;
  logic [NUM_QUEUES-1:0]    queue_write_valid;
  logic [32*NUM_QUEUES-1:0] queue_write_entry;
  logic [17:0]              meas_stamp;
  logic                     meas_reached;

  qiu_timestamp #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_timestamp (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .q_commit          (q_commit),
    .q_insn            (q_insn),
    .q_operand_a       (q_operand_a),
    .q_operand_b       (q_operand_b),
    .run_clear         (run_clear),
    .q_abort           (q_abort),
    .timeline_active   (timeline_active),
    .sticky_clear      (sticky_clear),
    .queue_late        (queue_late),
    .queue_pended      (queue_pended),
    .queue_empty       (queue_empty),
    .timeline          (timeline),
    .lead_stall        (lead_stall),
    .queues_empty      (queues_empty),
    .late_count        (late_count),
    .pended_count      (pended_count),
    .sticky_late       (sticky_late),
    .sticky_pend       (sticky_pend),
    .queue_write_valid (queue_write_valid),
    .queue_write_entry (queue_write_entry),
    .meas_stamp        (meas_stamp),
    .meas_reached      (meas_reached)
  );

  // Feedback register file
  logic [23:0] fb_predicate;
  logic        any_pending;

  qiu_feedback u_feedback (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .meas_result  (meas_result),
    .meas_valid   (meas_valid),
    .q_commit     (q_commit),
    .q_insn       (q_insn),
    .run_clear    (run_clear),
    .q_abort      (q_abort),
    .timeline     (timeline),
    .meas_stamp   (meas_stamp),
    .meas_reached (meas_reached),
    .fb_result    (fb_result),
    .fb_pending   (fb_pending),
    .fb_predicate (fb_predicate),
    .any_pending  (any_pending)
  );

  // Timing queues, one per codeword port
  for (genvar i = 0; i < NUM_QUEUES; i++) begin : g_queue
    qiu_queue u_queue (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .run_clear         (run_clear),
      .q_abort           (q_abort),
      .timeline_active   (timeline_active),
      .queue_write_valid (queue_write_valid[i]),
      .queue_write_entry (queue_write_entry[32*i +: 32]),
      .fb_result         (fb_result),
      .fb_predicate      (fb_predicate),
      .cw_codeword       (cw_codeword[8*i +: 8]),
      .cw_trigger        (cw_trigger[i]),
      .queue_nearly_full (queue_nearly_full[i]),
      .queue_empty       (queue_empty[i]),
      .queue_late        (queue_late[i]),
      .queue_pended      (queue_pended[i])
    );
  end

  // Host bridge
  logic        fabric_live;
  logic        bridge_request;
  logic [1:0]  bridge_region;
  logic [10:0] bridge_index;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  qiu_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .core_held_n        (core_held_n),
    .fabric_live        (fabric_live),
    .bridge_request     (bridge_request),
    .bridge_region      (bridge_region),
    .bridge_index       (bridge_index),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error)
  );

  qiu_host u_host (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fabric_live        (fabric_live),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .bridge_request     (bridge_request),
    .bridge_region      (bridge_region),
    .bridge_index       (bridge_index),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .core_start         (core_start),
    .start_pc           (start_pc),
    .core_halt          (core_halt),
    .core_abort         (core_abort),
    .core_running       (core_running),
    .pipe_empty         (pipe_empty),
    .prog_illegal       (prog_illegal),
    .halt_pc            (halt_pc),
    .host_imem_req      (host_imem_req),
    .host_imem_write    (host_imem_write),
    .host_imem_addr     (host_imem_addr),
    .host_imem_wdata    (host_imem_wdata),
    .host_imem_grant    (host_imem_grant),
    .host_imem_rdata    (host_imem_rdata),
    .host_dmem_req      (host_dmem_req),
    .host_dmem_write    (host_dmem_write),
    .host_dmem_addr     (host_dmem_addr),
    .host_dmem_wdata    (host_dmem_wdata),
    .host_dmem_grant    (host_dmem_grant),
    .host_dmem_rdata    (host_dmem_rdata),
    .queues_empty       (queues_empty),
    .any_pending        (any_pending),
    .timeline           (timeline),
    .late_count         (late_count),
    .pended_count       (pended_count),
    .sticky_late        (sticky_late),
    .sticky_pend        (sticky_pend),
    .fb_result          (fb_result),
    .fb_pending         (fb_pending),
    .run_clear          (run_clear),
    .q_abort            (q_abort),
    .timeline_active    (timeline_active),
    .sticky_clear       (sticky_clear)
  );

  // The layout flow stitches the chains and replaces this tie-off.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

endmodule
