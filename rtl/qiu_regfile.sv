// Integer register file

module qiu_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  rs1_address,
  output logic [31:0] rs1_data,
  input  logic [4:0]  rs2_address,
  output logic [31:0] rs2_data,
  input  logic [4:0]  quantum_rs1_address,
  output logic [31:0] quantum_rs1_data,
  input  logic [4:0]  quantum_rs2_address,
  output logic [31:0] quantum_rs2_data,

  input  logic        classical_write,
  input  logic [4:0]  classical_write_address,
  input  logic [31:0] classical_write_data,
  input  logic        quantum_write,
  input  logic [4:0]  quantum_write_address,
  input  logic [31:0] quantum_write_data
);

  logic [31:0] register_table [32];

  assign register_table[0] = 32'd0;

  // Gate each register on its own write enable
  for (genvar i = 1; i < 32; i++) begin : g_register
    logic        classical_hit;
    logic        quantum_hit;
    logic        register_clk;
    logic [31:0] value;

    assign classical_hit = classical_write && classical_write_address == 5'(i);
    assign quantum_hit = quantum_write && quantum_write_address == 5'(i);

    qiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (classical_hit || quantum_hit),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    // Both ports never write one register in the same cycle, because the pipe drops the older write.
    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= quantum_hit ? quantum_write_data : classical_write_data;
      end
    end

    assign register_table[i] = value;
  end

  // Read two ports for each slot
  assign rs1_data = register_table[rs1_address];
  assign rs2_data = register_table[rs2_address];
  assign quantum_rs1_data = register_table[quantum_rs1_address];
  assign quantum_rs2_data = register_table[quantum_rs2_address];

endmodule
