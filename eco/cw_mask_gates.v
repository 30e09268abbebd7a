// Codeword port mask in spare cells

// The ports are nets of the routed layout, which eco/metal.tcl finds by the
// pins named in eco/metal_settings.tcl. rdata_next and trigger_next are the
// nets that drove the D pins of the read data and trigger registers before
// the change, and rdata_d and trigger_d the nets that drive them after it.
module cw_mask_gates (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic [2:0] state,
  input  logic [1:0] region,
  input  logic       write,
  input  logic       fabric_seen,
  input  logic [3:0] index,
  input  logic [6:0] wdata,
  input  logic [6:0] rdata_next,
  output logic [6:0] rdata_d,
  input  logic [6:0] trigger_next,
  output logic [6:0] trigger_d
);

  logic       index_low_zero;
  logic       index_low_set;
  logic       index_high_clear;
  logic       offset_mask;
  logic       state_low_clear;
  logic       decide_csr_clear;
  logic       decide_csr;
  logic       write_clear;
  logic       state_low;
  logic       write_unseen;
  logic       write_seen;
  logic       select_clear;
  logic       write_enable;
  logic       read_state_low;
  logic       not_read_state;
  logic       read_select_clear;
  logic       read_select_raw;
  logic       read_select;
  logic       state_middle;
  logic [6:0] mask;
  logic [6:0] mask_next;
  logic [6:0] mask_read_clear;
  logic [6:0] trigger_clear;

  // Decode offset 0x28 (index 4'b1010)
  sg13g2_nor2_1 index_low_gate (.A(index[2]), .B(index[0]), .Y(index_low_zero));
  sg13g2_xor2_1 index_low_inverter (.A(index_low_zero), .B(1'b1), .X(index_low_set));
  sg13g2_nand2_1 index_high_gate (.A(index[3]), .B(index[1]), .Y(index_high_clear));
  sg13g2_nor2_1 offset_gate (.A(index_high_clear), .B(index_low_set), .Y(offset_mask));

  // Decode a register write (state HOST_DECIDE, region CSR, write, fabric seen)
  // Buffer state[0] and state[1], whose registers already drive eight and
  // seven loads
  sg13g2_buf_4 state_buffer (.A(state[1]), .X(state_middle));
  sg13g2_buf_4 state_low_buffer (.A(state[0]), .X(state_low));
  sg13g2_nor2_1 state_gate (.A(state[2]), .B(state_middle), .Y(state_low_clear));
  sg13g2_nand2_1 decide_gate (.A(state_low), .B(region[1]), .Y(decide_csr_clear));
  sg13g2_nor2_1 csr_gate (.A(decide_csr_clear), .B(region[0]), .Y(decide_csr));
  sg13g2_nand2_1 seen_gate (.A(write), .B(fabric_seen), .Y(write_unseen));
  sg13g2_inv_1 seen_inverter (.A(write_unseen), .Y(write_seen));
  sg13g2_nand2_1 write_gate (.A(decide_csr), .B(write_seen), .Y(write_clear));
  sg13g2_nand2_1 select_gate (.A(state_low_clear), .B(offset_mask), .Y(select_clear));
  sg13g2_nor2_1 enable_gate (.A(write_clear), .B(select_clear), .Y(write_enable));

  // Decode a read of offset 0x28 in every state but HOST_READ
  sg13g2_nor2_1 read_state_gate (.A(state_middle), .B(state_low), .Y(read_state_low));
  sg13g2_nand2_1 not_read_gate (.A(state[2]), .B(read_state_low), .Y(not_read_state));
  sg13g2_nand2_1 read_select_gate (.A(offset_mask), .B(not_read_state), .Y(read_select_clear));
  sg13g2_xor2_1 read_select_inverter (.A(read_select_clear), .B(1'b1), .X(read_select_raw));
  sg13g2_buf_4 read_select_buffer (.A(read_select_raw), .X(read_select));

  // Mask register per port
  // A spare flop keeps its scan pins as the stitch left them, so that the
  // register stays in its chain.
  sg13g2_mux2_1 write_mux_0 (.A0(mask[0]), .A1(wdata[0]), .S(write_enable), .X(mask_next[0]));
  sg13g2_sdfrbpq_1 mask_register_0 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[0]), .Q(mask[0]));
  sg13g2_mux2_1 write_mux_1 (.A0(mask[1]), .A1(wdata[1]), .S(write_enable), .X(mask_next[1]));
  sg13g2_sdfrbpq_1 mask_register_1 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[1]), .Q(mask[1]));
  sg13g2_mux2_1 write_mux_2 (.A0(mask[2]), .A1(wdata[2]), .S(write_enable), .X(mask_next[2]));
  sg13g2_sdfrbpq_1 mask_register_2 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[2]), .Q(mask[2]));
  sg13g2_mux2_1 write_mux_3 (.A0(mask[3]), .A1(wdata[3]), .S(write_enable), .X(mask_next[3]));
  sg13g2_sdfrbpq_1 mask_register_3 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[3]), .Q(mask[3]));
  sg13g2_mux2_1 write_mux_4 (.A0(mask[4]), .A1(wdata[4]), .S(write_enable), .X(mask_next[4]));
  sg13g2_sdfrbpq_1 mask_register_4 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[4]), .Q(mask[4]));
  sg13g2_mux2_1 write_mux_5 (.A0(mask[5]), .A1(wdata[5]), .S(write_enable), .X(mask_next[5]));
  sg13g2_sdfrbpq_1 mask_register_5 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[5]), .Q(mask[5]));
  sg13g2_mux2_1 write_mux_6 (.A0(mask[6]), .A1(wdata[6]), .S(write_enable), .X(mask_next[6]));
  sg13g2_sdfrbpq_1 mask_register_6 (.CLK(clk), .RESET_B(core_reset_n), .D(mask_next[6]), .Q(mask[6]));

  // Read back the mask
  // Each bit's NAND of read_select and mask sits beside its mask register,
  // built from an AND-OR-invert or OR-AND-invert spare with one input tied
  // low (a cluster has one spare NAND, which the decode takes, and these
  // are otherwise unused). The read data bit passes one mux beside its
  // register, and the mask term selects it from further away.
  sg13g2_a21oi_1 read_gate_0 (.A1(read_select), .A2(mask[0]), .B1(1'b0), .Y(mask_read_clear[0]));
  sg13g2_mux2_1 read_mux_0 (.A0(1'b1), .A1(rdata_next[0]), .S(mask_read_clear[0]), .X(rdata_d[0]));
  sg13g2_o21ai_1 read_gate_1 (.A1(mask[1]), .A2(1'b0), .B1(read_select), .Y(mask_read_clear[1]));
  sg13g2_mux2_1 read_mux_1 (.A0(1'b1), .A1(rdata_next[1]), .S(mask_read_clear[1]), .X(rdata_d[1]));
  sg13g2_a21oi_1 read_gate_2 (.A1(read_select), .A2(mask[2]), .B1(1'b0), .Y(mask_read_clear[2]));
  sg13g2_mux2_1 read_mux_2 (.A0(1'b1), .A1(rdata_next[2]), .S(mask_read_clear[2]), .X(rdata_d[2]));
  sg13g2_o21ai_1 read_gate_3 (.A1(mask[3]), .A2(1'b0), .B1(read_select), .Y(mask_read_clear[3]));
  sg13g2_mux2_1 read_mux_3 (.A0(1'b1), .A1(rdata_next[3]), .S(mask_read_clear[3]), .X(rdata_d[3]));
  sg13g2_a21oi_1 read_gate_4 (.A1(read_select), .A2(mask[4]), .B1(1'b0), .Y(mask_read_clear[4]));
  sg13g2_mux2_1 read_mux_4 (.A0(1'b1), .A1(rdata_next[4]), .S(mask_read_clear[4]), .X(rdata_d[4]));
  sg13g2_o21ai_1 read_gate_5 (.A1(mask[5]), .A2(1'b0), .B1(read_select), .Y(mask_read_clear[5]));
  sg13g2_mux2_1 read_mux_5 (.A0(1'b1), .A1(rdata_next[5]), .S(mask_read_clear[5]), .X(rdata_d[5]));
  sg13g2_a21oi_1 read_gate_6 (.A1(read_select), .A2(mask[6]), .B1(1'b0), .Y(mask_read_clear[6]));
  sg13g2_mux2_1 read_mux_6 (.A0(1'b1), .A1(rdata_next[6]), .S(mask_read_clear[6]), .X(rdata_d[6]));

  // Hold the muted triggers low
  sg13g2_inv_1 trigger_inverter_0 (.A(trigger_next[0]), .Y(trigger_clear[0]));
  sg13g2_nor2_1 trigger_gate_0 (.A(trigger_clear[0]), .B(mask[0]), .Y(trigger_d[0]));
  sg13g2_inv_1 trigger_inverter_1 (.A(trigger_next[1]), .Y(trigger_clear[1]));
  sg13g2_nor2_1 trigger_gate_1 (.A(trigger_clear[1]), .B(mask[1]), .Y(trigger_d[1]));
  sg13g2_inv_1 trigger_inverter_2 (.A(trigger_next[2]), .Y(trigger_clear[2]));
  sg13g2_nor2_1 trigger_gate_2 (.A(trigger_clear[2]), .B(mask[2]), .Y(trigger_d[2]));
  sg13g2_inv_1 trigger_inverter_3 (.A(trigger_next[3]), .Y(trigger_clear[3]));
  sg13g2_nor2_1 trigger_gate_3 (.A(trigger_clear[3]), .B(mask[3]), .Y(trigger_d[3]));
  sg13g2_inv_1 trigger_inverter_4 (.A(trigger_next[4]), .Y(trigger_clear[4]));
  sg13g2_nor2_1 trigger_gate_4 (.A(trigger_clear[4]), .B(mask[4]), .Y(trigger_d[4]));
  sg13g2_inv_1 trigger_inverter_5 (.A(trigger_next[5]), .Y(trigger_clear[5]));
  sg13g2_nor2_1 trigger_gate_5 (.A(trigger_clear[5]), .B(mask[5]), .Y(trigger_d[5]));
  sg13g2_inv_1 trigger_inverter_6 (.A(trigger_next[6]), .Y(trigger_clear[6]));
  sg13g2_nor2_1 trigger_gate_6 (.A(trigger_clear[6]), .B(mask[6]), .Y(trigger_d[6]));

endmodule
