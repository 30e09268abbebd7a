// Host registers and run control

module qiu_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_live,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        bridge_request,
  input  logic [1:0]  bridge_region,
  input  logic [10:0] bridge_index,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,
  output logic        core_start,
  output logic [31:0] start_pc,
  output logic        core_halt,
  output logic        core_abort,
  input  logic        core_running,
  input  logic        pipe_empty,
  input  logic        prog_illegal,
  input  logic [31:0] halt_pc,
  output logic        host_imem_req,
  output logic        host_imem_write,
  output logic [10:0] host_imem_addr,
  output logic [31:0] host_imem_wdata,
  input  logic        host_imem_grant,
  input  logic [31:0] host_imem_rdata,
  output logic        host_dmem_req,
  output logic        host_dmem_write,
  output logic [7:0]  host_dmem_addr,
  output logic [31:0] host_dmem_wdata,
  input  logic        host_dmem_grant,
  input  logic [31:0] host_dmem_rdata,
  input  logic        queues_empty,
  input  logic        any_pending,
  input  logic [31:0] timeline,
  input  logic [15:0] late_count,
  input  logic [15:0] pended_count,
  input  logic        sticky_late,
  input  logic        sticky_pend,
  input  logic [23:0] fb_result,
  input  logic [23:0] fb_pending,
  output logic        run_clear,
  output logic        q_abort,
  output logic        timeline_active,
  output logic [1:0]  sticky_clear
);

  localparam logic [1:0] REGION_IMEM = 2'b00;
  localparam logic [1:0] REGION_DMEM = 2'b01;
  localparam logic [1:0] REGION_CSR = 2'b10;

  localparam logic [3:0] CSR_CTRL = 4'h0;
  localparam logic [3:0] CSR_STATUS = 4'h1;
  localparam logic [3:0] CSR_START_PC = 4'h2;
  localparam logic [3:0] CSR_STICKY = 4'h3;
  localparam logic [3:0] CSR_LATE = 4'h4;
  localparam logic [3:0] CSR_PENDED = 4'h5;
  localparam logic [3:0] CSR_TIMELINE = 4'h6;
  localparam logic [3:0] CSR_RESULTS = 4'h7;
  localparam logic [3:0] CSR_PENDING = 4'h8;
  localparam logic [3:0] CSR_HALT_PC = 4'h9;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_DECIDE,
    HOST_GRANT,
    HOST_READ_WAIT,
    HOST_READ,
    HOST_ACKNOWLEDGE
  } host_state_t;

  host_state_t state;
  host_state_t state_next;
  logic        fabric_ready;
  logic        fabric_seen;
  logic        request_seen;
  logic        accept;
  logic        orphan;
  logic        copy_clk;
  logic [1:0]  copy_region;
  logic [10:0] copy_index;
  logic [3:0]  csr_offset;
  logic        copy_write;
  logic [31:0] copy_wdata;
  logic        csr_write;
  logic        unit_busy;
  logic        finish;
  logic        error_next;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] csr_rdata;
  logic [31:0] rdata_next;
  logic        imem_req_next;
  logic        dmem_req_next;
  logic        ctrl_start;
  logic        ctrl_halt;
  logic        ctrl_abort;
  logic        running;
  logic        draining;
  logic        quiet;
  logic [1:0]  quiet_count;
  logic        start_pulse;
  logic        halt_pulse;
  logic        abort_pulse;
  logic [10:0] start_word;
  logic        sticky_illegal;

  // Fabric reset as seen on clk
  qiu_reset_sync u_fabric_reset_sync (
    .clk        (clk),
    .rst_n      (fabric_live),
    .scan_mode  (scan_mode),
    .sync_rst_n (fabric_ready)
  );

  // fabric_ready falls at once with the fabric reset. This register takes it
  // at a clk edge, and an access that the core took is done only if the
  // register still showed the fabric out of reset in the cycle after the one
  // it was taken in. A request taken after a fabric reset fell, which the
  // holding registers may no longer match, is so never done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_seen <= 1'b0;
    end else begin
      fabric_seen <= fabric_ready;
    end
  end

  // The request synchronizer follows the core's reset only, so that the
  // request changes at clk edges alone.
  qiu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_request),
    .sync_out (request_seen)
  );

  // Copy the request
  assign accept = (state == HOST_IDLE) & request_seen;

  qiu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_region <= bridge_region;
    copy_index <= bridge_index;
    copy_write <= bridge_write;
    copy_wdata <= bridge_wdata;
  end

  assign csr_offset = copy_index[3:0];
  assign host_imem_write = copy_write;
  assign host_imem_addr = copy_index;
  assign host_imem_wdata = copy_wdata;
  assign host_dmem_write = copy_write;
  assign host_dmem_addr = copy_index[7:0];
  assign host_dmem_wdata = copy_wdata;

  // Read the registers
  always_comb begin
    case (csr_offset)
      CSR_STATUS: csr_rdata = {29'd0, ~running & ~draining, draining, running};
      CSR_START_PC: csr_rdata = start_pc;
      CSR_STICKY: csr_rdata = {29'd0, sticky_illegal, sticky_pend, sticky_late};
      CSR_LATE: csr_rdata = {16'd0, late_count};
      CSR_PENDED: csr_rdata = {16'd0, pended_count};
      CSR_TIMELINE: csr_rdata = timeline;
      CSR_RESULTS: csr_rdata = {8'd0, fb_result};
      CSR_PENDING: csr_rdata = {8'd0, fb_pending};
      CSR_HALT_PC: csr_rdata = halt_pc;
      default: csr_rdata = 32'd0;
    endcase
  end

  // Perform the access
  assign csr_write = (state == HOST_DECIDE) & fabric_seen & (copy_region == REGION_CSR) & copy_write;
  assign unit_busy = core_running | running;

  always_comb begin
    state_next = state;
    finish = 1'b0;
    error_next = 1'b0;
    rdata_load = 1'b0;
    rdata_next = csr_rdata;
    imem_req_next = host_imem_req;
    dmem_req_next = host_dmem_req;
    case (state)
      HOST_IDLE: begin
        if (request_seen) begin
          state_next = HOST_DECIDE;
        end
      end
      HOST_DECIDE: begin
        if (!fabric_seen) begin
          state_next = HOST_IDLE;
        end else if (copy_region == REGION_CSR) begin
          finish = 1'b1;
          rdata_load = ~copy_write;
        end else if (copy_region == REGION_DMEM) begin
          dmem_req_next = 1'b1;
          state_next = HOST_GRANT;
        end else if ((copy_region == REGION_IMEM) & ~unit_busy) begin
          imem_req_next = 1'b1;
          state_next = HOST_GRANT;
        end else begin
          finish = 1'b1;
          error_next = 1'b1;
        end
      end
      HOST_GRANT: begin
        if ((host_imem_req & host_imem_grant) | (host_dmem_req & host_dmem_grant)) begin
          imem_req_next = 1'b0;
          dmem_req_next = 1'b0;
          if (copy_write) begin
            finish = 1'b1;
          end else begin
            state_next = HOST_READ_WAIT;
          end
        end
      end
      HOST_READ_WAIT: begin
        state_next = HOST_READ;
      end
      HOST_READ: begin
        finish = 1'b1;
        rdata_load = 1'b1;
        rdata_next = (copy_region == REGION_IMEM) ? host_imem_rdata : host_dmem_rdata;
      end
      HOST_ACKNOWLEDGE: begin
        if (!request_seen) begin
          state_next = HOST_IDLE;
        end
      end
      default: begin
        imem_req_next = 1'b0;
        dmem_req_next = 1'b0;
        state_next = HOST_IDLE;
      end
    endcase

    // Acknowledge only a request that stayed up for the whole access
    if (finish) begin
      if (orphan | ~request_seen) begin
        state_next = HOST_IDLE;
      end else begin
        state_next = HOST_ACKNOWLEDGE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOST_IDLE;
      orphan <= 1'b0;
      bridge_acknowledge <= 1'b0;
      host_imem_req <= 1'b0;
      host_dmem_req <= 1'b0;
    end else begin
      state <= state_next;
      host_imem_req <= imem_req_next;
      host_dmem_req <= dmem_req_next;
      bridge_acknowledge <= (state_next == HOST_ACKNOWLEDGE);
      if (accept) begin
        orphan <= 1'b0;
      end else if (~request_seen) begin
        orphan <= 1'b1;
      end
    end
  end

  // The error has no reset, like the read data: the fabric side reads it only
  // while it still sees the acknowledge, which may be after a core reset.
  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_error <= error_next;
    end
  end

  // Hold read data
  qiu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    bridge_rdata <= rdata_next;
  end

  // Decode a control write
  assign ctrl_abort = csr_write & (csr_offset == CSR_CTRL) & copy_wdata[2];
  assign ctrl_halt = csr_write & (csr_offset == CSR_CTRL) & copy_wdata[1] & ~copy_wdata[2];
  assign ctrl_start = csr_write & (csr_offset == CSR_CTRL) & copy_wdata[0] & ~copy_wdata[1] & ~copy_wdata[2];

  // Track the run state
  // Draining ends after four quiet cycles, because the queue and flag status
  // from the quantum side lags a commit by up to three cycles.
  assign quiet = ~core_running & pipe_empty & queues_empty & ~any_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      quiet_count <= 2'd0;
      start_pulse <= 1'b0;
      halt_pulse <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      start_pulse <= ctrl_start & ~running & ~draining;
      halt_pulse <= ctrl_halt & running;
      abort_pulse <= ctrl_abort;
      if (draining & quiet) begin
        quiet_count <= quiet_count + 2'd1;
      end else begin
        quiet_count <= 2'd0;
      end
      if (ctrl_abort) begin
        running <= 1'b0;
        draining <= 1'b0;
      end else if (ctrl_start & ~running & ~draining) begin
        running <= 1'b1;
      end else if (running & ~core_running & ~start_pulse) begin
        running <= 1'b0;
        draining <= 1'b1;
      end else if (draining & quiet & (quiet_count == 2'd3)) begin
        draining <= 1'b0;
      end
    end
  end

  assign core_start = start_pulse;
  assign run_clear = start_pulse;
  assign core_halt = halt_pulse;
  assign core_abort = abort_pulse;
  assign q_abort = abort_pulse;
  assign timeline_active = running | draining;

  // Keep the start address and sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_word <= 11'd0;
      sticky_illegal <= 1'b0;
      sticky_clear <= 2'b00;
    end else begin
      if (csr_write & (csr_offset == CSR_START_PC)) begin
        start_word <= copy_wdata[12:2];
      end
      if (prog_illegal) begin
        sticky_illegal <= 1'b1;
      end else if (start_pulse | (csr_write & (csr_offset == CSR_STICKY) & copy_wdata[2])) begin
        sticky_illegal <= 1'b0;
      end
      if (csr_write & (csr_offset == CSR_STICKY)) begin
        sticky_clear <= copy_wdata[1:0];
      end else begin
        sticky_clear <= 2'b00;
      end
    end
  end

  assign start_pc = {19'd0, start_word, 2'b00};

endmodule
