// AHB-Lite front end

module qiu_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  // Burst, protection and lock are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        core_held_n,
  output logic        fabric_live,
  output logic        bridge_request,
  output logic [1:0]  bridge_region,
  output logic [10:0] bridge_index,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;
  state_t state_next;
  logic   ready_next;
  logic   resp_next;
  logic   request_next;
  logic   core_ready;
  logic   fabric_settled;
  logic   request_rst_n;
  logic   acknowledge;
  logic [1:0] settle_count;
  logic   launch_ready;
  logic   transfer;
  logic   upper_zero;
  logic   imem_region;
  logic   dmem_region;
  logic   csr_region;
  logic   legal;
  logic   accept;
  logic   reject;
  logic   data_load;
  logic   rdata_load;
  logic   address_clk;
  logic   data_clk;
  logic   rdata_clk;

  // Core reset as seen on hclk
  // core_held_n falls with rst_n and rises with the core's own reset. Its first
  // stage falls at once, so no reset is missed, and core_ready follows at the
  // next hclk edge, so that the registers that read it see it change only at
  // an edge.
  qiu_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_core_reset_sync (
    .clk        (hclk),
    .rst_n      (core_held_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_ready)
  );

  // The acknowledge follows the core's reset, not the fabric's, so that after a
  // fabric reset a new request still waits for the old acknowledge to fall.
  qiu_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (core_ready),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge)
  );

  // An acknowledge that rose just before a fabric reset can still be inside the
  // synchronizer, so no request is raised until it has had two edges to show.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settle_count[1]) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign launch_ready = settle_count[1] & ~acknowledge;

  // Hand the fabric reset to the core from a register, so that the crossing
  // starts at a flop and not at the port with its input delay.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_settled <= 1'b0;
    end else begin
      fabric_settled <= 1'b1;
    end
  end

  // Take the port in scan mode, because the register shifts with chain 7 and
  // would pulse the core's resets while the chains shift.
  sg13g2_mux2_1 u_fabric_bypass (
    .A0 (fabric_settled),
    .A1 (hresetn),
    .S  (scan_mode),
    .X  (fabric_live)
  );

  // Decode the address phase
  assign transfer = hsel & htrans[1] & hready;
  assign upper_zero = (haddr[31:16] == 16'h0000);
  assign imem_region = upper_zero & (haddr[15:13] == 3'b000);
  assign dmem_region = upper_zero & (haddr[15:10] == 6'b010000);
  assign csr_region = upper_zero & (haddr[15:6] == 10'b1000000000);
  assign legal = (imem_region | dmem_region | csr_region) & (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign accept = (state == STATE_IDLE) & transfer & legal & core_ready;
  assign reject = (state == STATE_IDLE) & transfer & ~(legal & core_ready);

  // Sequence the data phase
  always_comb begin
    state_next = state;
    ready_next = hreadyout;
    resp_next = hresp;
    request_next = bridge_request;
    case (state)
      STATE_IDLE: begin
        ready_next = 1'b1;
        resp_next = 1'b0;
        if (accept) begin
          ready_next = 1'b0;
          if (hwrite) begin
            state_next = STATE_DATA;
          end else if (launch_ready) begin
            request_next = 1'b1;
            state_next = STATE_WAIT;
          end else begin
            state_next = STATE_LAUNCH;
          end
        end else if (reject) begin
          ready_next = 1'b0;
          resp_next = 1'b1;
          state_next = STATE_ERROR;
        end
      end
      STATE_DATA, STATE_LAUNCH: begin
        if (!core_ready) begin
          resp_next = 1'b1;
          state_next = STATE_ERROR;
        end else if (launch_ready) begin
          request_next = 1'b1;
          state_next = STATE_WAIT;
        end else begin
          state_next = STATE_LAUNCH;
        end
      end
      STATE_WAIT: begin
        if (!core_ready) begin
          request_next = 1'b0;
          resp_next = 1'b1;
          state_next = STATE_ERROR;
        end else if (acknowledge) begin
          request_next = 1'b0;
          if (bridge_error) begin
            resp_next = 1'b1;
            state_next = STATE_ERROR;
          end else begin
            ready_next = 1'b1;
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_ERROR: begin
        ready_next = 1'b1;
        state_next = STATE_IDLE;
      end
      default: begin
        ready_next = 1'b1;
        resp_next = 1'b0;
        request_next = 1'b0;
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
    end
  end

  // Drop the request at once when either side enters reset
  assign request_rst_n = hresetn & core_ready;

  always_ff @(posedge hclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      bridge_request <= 1'b0;
    end else begin
      bridge_request <= request_next;
    end
  end

  // Hold address and direction
  // The holding registers have no reset. hresetn keeps them from loading while
  // the fabric is in reset, so that a request that the core may still take
  // finds them unchanged.
  qiu_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accept & hresetn),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_region <= haddr[15:14];
    bridge_index <= haddr[12:2];
    bridge_write <= hwrite;
  end

  // Hold write data
  assign data_load = (state == STATE_DATA);

  qiu_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bridge_wdata <= hwdata;
  end

  // Take read data with the acknowledge
  assign rdata_load = (state == STATE_WAIT) & core_ready & acknowledge & ~bridge_write;

  qiu_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'h0000_0000;
    end else begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
