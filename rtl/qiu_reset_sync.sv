// Reset synchronizer

module qiu_reset_sync #(
  // 0: the output falls at once with rst_n. 1: the first stage falls at once,
  // so that no pulse is missed, and the output follows at the next edge, so
  // that every register behind it sees the assertion at a clock edge.
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  if (ASSERT_AT_EDGE) begin : g_edge
    always_ff @(posedge clk) begin
      second_stage <= first_stage;
    end
  end else begin : g_at_once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_stage <= 1'b0;
      end else begin
        second_stage <= first_stage;
      end
    end
  end

  // Bypass in scan so the tester controls the reset. The mux is a kit cell so
  // that synthesis cannot fold it into the logic that the reset feeds, where
  // the scan-mode case analysis could no longer cut the raw reset off.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (sync_rst_n)
  );

endmodule
