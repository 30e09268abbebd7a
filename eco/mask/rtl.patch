--- a/rtl/qiu_host.sv
+++ b/rtl/qiu_host.sv
@@ -1,6 +1,8 @@
 // Host registers and run control
 
-module qiu_host (
+module qiu_host #(
+  parameter int NUM_QUEUES = 7
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        fabric_live,
@@ -46,7 +48,8 @@
   output logic        run_clear,
   output logic        q_abort,
   output logic        timeline_active,
-  output logic [1:0]  sticky_clear
+  output logic [1:0]  sticky_clear,
+  output logic [NUM_QUEUES-1:0] cw_mask
 );
 
   localparam logic [1:0] REGION_IMEM = 2'b00;
@@ -63,6 +66,7 @@
   localparam logic [3:0] CSR_RESULTS = 4'h7;
   localparam logic [3:0] CSR_PENDING = 4'h8;
   localparam logic [3:0] CSR_HALT_PC = 4'h9;
+  localparam logic [3:0] CSR_MASK = 4'hA;
 
   typedef enum logic [2:0] {
     HOST_IDLE,
@@ -176,6 +180,7 @@
       CSR_RESULTS: csr_rdata = {8'd0, fb_result};
       CSR_PENDING: csr_rdata = {8'd0, fb_pending};
       CSR_HALT_PC: csr_rdata = halt_pc;
+      CSR_MASK: csr_rdata = {{(32 - NUM_QUEUES){1'b0}}, cw_mask};
       default: csr_rdata = 32'd0;
     endcase
   end
@@ -369,4 +374,13 @@
 
   assign start_pc = {19'd0, start_word, 2'b00};
 
+  // Mute the codeword ports
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cw_mask <= '0;
+    end else if (csr_write & (csr_offset == CSR_MASK)) begin
+      cw_mask <= copy_wdata[NUM_QUEUES-1:0];
+    end
+  end
+
 endmodule
--- a/rtl/qiu.sv
+++ b/rtl/qiu.sv
@@ -376,6 +376,8 @@
   );
 
   // Timing queues, one per codeword port
+  logic [NUM_QUEUES-1:0] cw_mask;
+
   for (genvar i = 0; i < NUM_QUEUES; i++) begin : g_queue
     qiu_queue u_queue (
       .clk               (clk),
@@ -388,6 +390,7 @@
       .queue_write_entry (queue_write_entry[32*i +: 32]),
       .fb_result         (fb_result),
       .fb_predicate      (fb_predicate),
+      .mute              (cw_mask[i]),
       .cw_codeword       (cw_codeword[8*i +: 8]),
       .cw_trigger        (cw_trigger[i]),
       .queue_nearly_full (queue_nearly_full[i]),
@@ -438,7 +441,9 @@
     .bridge_error       (bridge_error)
   );
 
-  qiu_host u_host (
+  qiu_host #(
+    .NUM_QUEUES (NUM_QUEUES)
+  ) u_host (
     .clk                (clk),
     .rst_n              (core_rst_n),
     .fabric_live        (fabric_live),
@@ -484,7 +489,8 @@
     .run_clear          (run_clear),
     .q_abort            (q_abort),
     .timeline_active    (timeline_active),
-    .sticky_clear       (sticky_clear)
+    .sticky_clear       (sticky_clear),
+    .cw_mask            (cw_mask)
   );
 
   // The layout flow stitches the chains and replaces this tie-off.
--- a/rtl/qiu_queue.sv
+++ b/rtl/qiu_queue.sv
@@ -17,6 +17,8 @@
   input  logic [23:0] fb_result,
   input  logic [23:0] fb_predicate,
 
+  input  logic        mute,
+
   output logic [7:0]  cw_codeword,
   output logic        cw_trigger,
 
@@ -261,7 +263,7 @@
       if (play && !queue_clear) begin
         cw_codeword <= head_entry[13:6];
       end
-      cw_trigger <= play && !queue_clear;
+      cw_trigger <= play && !queue_clear && !mute;
       queue_late <= late_drop && !queue_clear;
       queue_pended <= pended && !queue_clear;
     end
