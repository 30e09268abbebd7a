// Instruction fetch

module qiu_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         core_start,
  input  logic [31:0]  start_pc,
  input  logic         core_abort,
  input  logic         core_running,

  input  logic [1:0]   issue_count,
  input  logic         redirect,
  input  logic [31:2]  redirect_target,

  output logic [31:2]  pc,
  output logic [127:0] line_buffer,
  output logic         buffer_valid,

  output logic         imem_enable,
  output logic [8:0]   imem_address,
  output logic         imem0_write,
  output logic         imem1_write,
  output logic [63:0]  imem_write_data,
  output logic [63:0]  imem_write_mask,
  input  logic [63:0]  imem0_read_data,
  input  logic [63:0]  imem1_read_data,

  input  logic         host_imem_req,
  input  logic         host_imem_write,
  input  logic [10:0]  host_imem_addr,
  input  logic [31:0]  host_imem_wdata,
  output logic         host_imem_grant,
  output logic [31:0]  host_imem_rdata
);

  logic       fetch_request;
  logic [8:0] fetch_line;
  logic       line_ready;
  logic       host_granted;
  logic       host_read_pending;
  logic [1:0] host_word;

  // Find the end of the buffered line
  logic consumed;
  logic load_core;

  assign consumed = (pc[3:2] == 2'd3 && issue_count != 2'd0) || (pc[3:2] == 2'd2 && issue_count == 2'd2);
  assign load_core = core_running && line_ready && (!buffer_valid || consumed);

  // Advance the PC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= 30'd0;
    end else if (core_start) begin
      pc <= start_pc[31:2];
    end else if (redirect && !core_abort) begin
      pc <= redirect_target;
    end else begin
      pc <= pc + {28'd0, issue_count};
    end
  end

  // Read one line ahead of the buffer
  logic restart;

  assign restart = core_start || (redirect && core_running && !core_abort);

  logic line_ready_next;
  logic buffer_valid_next;

  assign line_ready_next = fetch_request || (line_ready && !load_core);
  assign buffer_valid_next = load_core || (buffer_valid && !consumed);

  // The SRAM outputs hold the prefetched line, so a read may only start at an edge where that line is sure to
  // go into the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_line <= 9'd0;
      line_ready <= 1'b0;
      buffer_valid <= 1'b0;
    end else if (core_start || core_abort || redirect) begin
      fetch_request <= restart;
      fetch_line <= core_start ? start_pc[12:4] : redirect_target[12:4];
      line_ready <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      fetch_request <= core_running && (!line_ready_next || !buffer_valid_next);
      fetch_line <= fetch_line + {8'd0, fetch_request};
      line_ready <= line_ready_next;
      buffer_valid <= buffer_valid_next;
    end
  end

  // Grant the host a free SRAM cycle while the core is stopped
  assign host_imem_grant = host_imem_req && !core_running && !fetch_request && !host_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_granted <= 1'b0;
      host_read_pending <= 1'b0;
      host_word <= 2'd0;
    end else begin
      host_granted <= host_imem_grant;
      host_read_pending <= host_imem_grant && !host_imem_write;
      if (host_imem_grant) begin
        host_word <= host_imem_addr[1:0];
      end
    end
  end

  // Drive the SRAM pins
  assign imem_enable = fetch_request || host_imem_grant;
  assign imem_address = host_imem_grant ? host_imem_addr[10:2] : fetch_line;
  assign imem0_write = host_imem_grant && host_imem_write && !host_imem_addr[1];
  assign imem1_write = host_imem_grant && host_imem_write && host_imem_addr[1];
  assign imem_write_data = {host_imem_wdata, host_imem_wdata};
  assign imem_write_mask = host_imem_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Load the line buffer straight from the SRAM outputs
  logic buffer_clk;

  qiu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load_core || host_read_pending),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    line_buffer <= {imem1_read_data, imem0_read_data};
  end

  // Byte offsets of the start address are ignored
  logic [1:0] unused_start_pc;

  assign unused_start_pc = start_pc[1:0];

  // Host read data come from the buffer, which the core leaves alone while it is stopped.
  assign host_imem_rdata = line_buffer[32*host_word +: 32];

endmodule
