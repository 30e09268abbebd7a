--- a/tb/qiu_tb.sv
+++ b/tb/qiu_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [31:0] RESULTS = 32'h0000_801C;
   localparam logic [31:0] PENDING = 32'h0000_8020;
   localparam logic [31:0] HALT_PC = 32'h0000_8024;
+  localparam logic [31:0] CW_MASK = 32'h0000_8028;
 
   localparam logic [31:0] CTRL_START = 32'd1;
   localparam logic [31:0] CTRL_HALT = 32'd2;
@@ -142,6 +143,31 @@
   bit checks_on = 0;
   longint cycle = 0;
 
+  // Count the clk edges up to each hclk edge. Read the count 1 ps late, so that a clk
+  // edge at the same instant is counted, because it still samples the old request.
+  longint hclk_cycle = 0;
+
+  always @(posedge hclk) begin
+    #0.001;
+    hclk_cycle = cycle;
+  end
+
+  // Expected CW_MASK: the triggers seen in a cycle were registered with port_mask
+  localparam logic [31:0] PORT_BITS = (32'd1 << NUM_QUEUES) - 32'd1;
+  logic [NUM_QUEUES-1:0] port_mask = '0;
+  longint mask_change_cycle [$];
+  logic [NUM_QUEUES-1:0] mask_change_value [$];
+  logic [NUM_QUEUES-1:0] boundary_seen = '0;
+  longint mask_applied = 0;
+
+  // A CW_MASK write is done at the fourth clk edge after the hclk edge that raises its
+  // request. The trigger registered at the fifth edge is the first with the new value,
+  // and the checker sees it at the sixth.
+  function automatic void schedule_mask(longint request_cycle, logic [31:0] value);
+    mask_change_cycle.push_back(request_cycle + 6);
+    mask_change_value.push_back(value[NUM_QUEUES-1:0]);
+  endfunction
+
   // Bus interconnect: the unit owns hready while it holds the data phase
   logic unit_data_phase = 1'b0;
   logic other_ready = 1'b1;
@@ -249,6 +275,7 @@
     logic response_bit;
     logic [31:0] read_data;
     logic reset_high;
+    bit mask_requested;
     wait (bus_request);
     if (bus_aligned) hclk_edge(ready, response_bit, read_data, reset_high);
     hsel <= 1'b1;
@@ -270,9 +297,17 @@
       bus_idle();
       hwdata <= bus_write ? bus_wdata : $urandom;
       waits = 0;
+      mask_requested = 0;
       do begin
         hclk_edge(ready, response_bit, read_data, reset_high);
         waits++;
+
+        // A write raises its request at the end of its first data-phase cycle, but not
+        // before the third edge after a fabric reset
+        if (bus_write && bus_address == CW_MASK && !mask_requested && reset_high && !response_bit && edges_since_reset >= 3) begin
+          mask_requested = 1;
+          schedule_mask(hclk_cycle, bus_wdata);
+        end
         if (waits > 20000) begin
           fail($sformatf("transfer to %h never completed", bus_address));
           break;
@@ -374,6 +409,8 @@
   int played [NUM_QUEUES];
   longint first_play [NUM_QUEUES];
   longint last_play [NUM_QUEUES];
+  int muted [NUM_QUEUES];
+  longint last_taken [NUM_QUEUES];
   longint last_stamp_played = -1;
   int mark_queue = -1;
   longint mark_stamp = 0;
@@ -396,6 +433,8 @@
       played[queue] = 0;
       first_play[queue] = -1;
       last_play[queue] = -1;
+      muted[queue] = 0;
+      last_taken[queue] = -1;
     end
     locked = 0;
     prefix_mode = 0;
@@ -432,10 +471,45 @@
     played[queue]++;
     if (first_play[queue] < 0) first_play[queue] = cycle;
     last_play[queue] = cycle;
+    last_taken[queue] = cycle;
     if (stamp > last_stamp_played) last_stamp_played = stamp;
     if (queue == mark_queue && stamp == mark_stamp) mark_gap = cycle - last_result_cycle;
   endfunction
 
+  function automatic bit entry_due(int queue);
+    if (!expect_on || !locked || expected_head[queue] == expected_tail[queue]) return 0;
+    return timeline_zero + expected_stamp[queue][expected_head[queue]] + 1 == cycle;
+  endfunction
+
+  // A muted port loads the codeword of an entry that plays, with its trigger held low
+  function automatic bit take_muted(int queue, logic [7:0] word);
+    longint stamp;
+    if (!entry_due(queue)) return 0;
+    stamp = expected_stamp[queue][expected_head[queue]];
+    if (word !== expected_codeword[queue][expected_head[queue]])
+      fail($sformatf("muted queue %0d stamp %0d loaded %h, expected %h", queue + 1, stamp, word, expected_codeword[queue][expected_head[queue]]));
+    expected_head[queue]++;
+    muted[queue]++;
+    last_taken[queue] = cycle;
+    if (stamp > last_stamp_played) last_stamp_played = stamp;
+    return 1;
+  endfunction
+
+  // Take the CW_MASK values due by this cycle, and note each port that has an entry on
+  // both sides of the change
+  function automatic void apply_mask_changes();
+    logic [NUM_QUEUES-1:0] changed;
+    while (mask_change_cycle.size() > 0 && mask_change_cycle[0] <= cycle) begin
+      changed = port_mask ^ mask_change_value[0];
+      for (int queue = 0; queue < NUM_QUEUES; queue++)
+        if (changed[queue] && last_taken[queue] == cycle - 1 && entry_due(queue)) boundary_seen[queue] = 1'b1;
+      port_mask = mask_change_value[0];
+      mask_applied = cycle;
+      void'(mask_change_cycle.pop_front());
+      void'(mask_change_value.pop_front());
+    end
+  endfunction
+
   function automatic void check_overdue();
     longint stamp;
     for (int queue = 0; queue < NUM_QUEUES; queue++) begin
@@ -481,19 +555,33 @@
       if (checks_on && (cw_trigger !== '0 || cw_codeword !== '0))
         fail($sformatf("core reset: cw_trigger %b cw_codeword %h, expected 0", cw_trigger, cw_codeword));
       for (int queue = 0; queue < NUM_QUEUES; queue++) last_codeword[queue] = 8'd0;
+      port_mask = '0;
+      mask_change_cycle.delete();
+      mask_change_value.delete();
       pulse_cycle.delete();
       pulse_qubit.delete();
       pulse_value.delete();
       model_results = '0;
     end else if (checks_on) begin
+      apply_mask_changes();
       for (int queue = 0; queue < NUM_QUEUES; queue++) begin
         word = cw_codeword[8*queue +: 8];
         if (cw_trigger[queue] === 1'b1) begin
+          if (port_mask[queue]) fail($sformatf("queue %0d played %h while its CW_MASK bit is set", queue + 1, word));
           take_trigger(queue, word);
           last_codeword[queue] = word;
           if (queue == READOUT_QUEUE - 1 && word[7]) schedule_readout(word);
-        end else if (cw_trigger[queue] !== 1'b0) begin
+        end
+      end
+
+      // Check the ports without a trigger once every trigger has locked the time base
+      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
+        word = cw_codeword[8*queue +: 8];
+        if (cw_trigger[queue] === 1'b1) continue;
+        if (cw_trigger[queue] !== 1'b0) begin
           fail($sformatf("cw_trigger[%0d] is unknown", queue));
+        end else if (port_mask[queue] && take_muted(queue, word)) begin
+          last_codeword[queue] = word;
         end else if (word !== last_codeword[queue]) begin
           fail($sformatf("queue %0d codeword changed from %h to %h without a trigger", queue + 1, last_codeword[queue], word));
           last_codeword[queue] = word;
@@ -1144,7 +1232,11 @@
     expect_word(TIMELINE, 32'd0, "TIMELINE after reset");
     expect_word(RESULTS, 32'd0, "RESULTS after reset");
     expect_word(PENDING, 32'd0, "PENDING after reset");
-    for (int offset = 32'h28; offset < 32'h40; offset += 4) begin
+    expect_word(CW_MASK, 32'd0, "CW_MASK after reset");
+    write_word(CW_MASK, 32'hFFFF_FFFF);
+    expect_word(CW_MASK, 32'h0000_007F, "CW_MASK keeps bits 6:0");
+    write_word(CW_MASK, 32'd0);
+    for (int offset = 32'h2C; offset < 32'h40; offset += 4) begin
       write_word(CTRL + 32'(offset), 32'hFFFF_FFFF);
       expect_word(CTRL + 32'(offset), 32'd0, $sformatf("unused register %h", offset));
     end
@@ -1317,6 +1409,143 @@
     if (response != ERROR || response1 != OKAY || second !== 32'h0000_0248) fail("ERROR followed at once by a read");
   endtask
 
+  // Codeword port mask
+  task automatic wait_timeline(input longint stamp);
+    while (!locked || cycle < timeline_zero + stamp) @(posedge clk);
+  endtask
+
+  task automatic write_mask(input logic [31:0] value, input string what);
+    bus_post(1, 1, CW_MASK, value, 3'd2, CHECK_OKAY, 32'd0, what);
+  endtask
+
+  // Write CW_MASK while its changed ports play, and expect each of them on both sides of the change
+  task automatic change_mask(input logic [31:0] value, input string what);
+    logic [NUM_QUEUES-1:0] changed;
+    changed = port_mask ^ value[NUM_QUEUES-1:0];
+    boundary_seen = '0;
+    write_mask(value, what);
+    if (port_mask !== value[NUM_QUEUES-1:0])
+      fail($sformatf("%s: the checker holds CW_MASK %b after the write", what, port_mask));
+    if (boundary_seen !== changed)
+      fail($sformatf("%s: ports %b changed, but only %b had entries on both sides of the change", what, changed, boundary_seen));
+    else
+      $display("[%0t] %s: ports %b change from stamp %0d", $time, what, changed, mask_applied - timeline_zero - 1);
+  endtask
+
+  task automatic run_mask();
+    logic [31:0] data;
+    int response;
+    bit accepted;
+    longint first_stamp;
+    longint last_stamp;
+
+    // Reset value and read-back of every bit
+    $display("[%0t] CW_MASK read-back", $time);
+    expect_word(CW_MASK, 32'd0, "CW_MASK after reset");
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      write_mask(32'd1 << bit_index, "CW_MASK write of one bit");
+      expect_word(CW_MASK, (32'd1 << bit_index) & PORT_BITS, $sformatf("CW_MASK with bit %0d written", bit_index));
+    end
+    write_mask(~PORT_BITS, "CW_MASK write of the upper bits");
+    expect_word(CW_MASK, 32'd0, "CW_MASK with the upper bits written");
+    write_mask(32'h5555_5555, "CW_MASK write");
+    expect_word(CW_MASK, 32'h5555_5555 & PORT_BITS, "CW_MASK after 0x55555555");
+    write_mask(32'hAAAA_AAAA, "CW_MASK write");
+    expect_word(CW_MASK, 32'hAAAA_AAAA & PORT_BITS, "CW_MASK after 0xAAAAAAAA");
+    write_mask(32'd0, "CW_MASK write");
+
+    // Mute each port in turn while every queue plays every cycle
+    $display("[%0t] each port muted in turn during a burst", $time);
+    load_case("codeword_burst", 0);
+    start_case(0);
+    wait (locked);
+    for (int port = 0; port < NUM_QUEUES; port++)
+      change_mask(32'd1 << port, $sformatf("CW_MASK moved to port %0d", port + 1));
+    change_mask(32'd0, "CW_MASK cleared");
+    wait_idle();
+    finish_case(1);
+    for (int queue = 0; queue < NUM_QUEUES; queue++)
+      if (muted[queue] == 0) fail($sformatf("codeword_burst: no entry of queue %0d was muted", queue + 1));
+
+    // Mute port 3 across its late, pended and failed entries
+    $display("[%0t] port 3 muted across its drops", $time);
+    load_case("mask_burst", 0);
+    start_case(0);
+    first_stamp = expected_stamp[2][0];
+    last_stamp = expected_stamp[2][expected_tail[2] - 1];
+    wait_timeline(first_stamp + 40);
+    change_mask(32'h04, "CW_MASK mutes port 3 while it plays");
+    wait_timeline(last_stamp - 140);
+    expect_word(LATE_COUNT, 32'(expected_late), "LATE while port 3 is muted");
+    expect_word(PENDED_COUNT, 32'(expected_pended), "PENDED while port 3 is muted");
+    expect_word(STICKY, expected_sticky, "STICKY while port 3 is muted");
+    change_mask(32'd0, "CW_MASK unmutes port 3 while it plays");
+    wait_idle();
+    finish_case(1);
+    $display("[%0t] mask_burst: %0d codewords of queue 3 muted, %0d played", $time, muted[2], played[2]);
+    if (muted[2] < 200) fail($sformatf("mask_burst: only %0d entries of queue 3 muted", muted[2]));
+
+    // A core reset in mid-traffic clears the mask, and a write in the first cycle after it fails
+    $display("[%0t] core reset with port 3 muted", $time);
+    write_mask(32'h04, "CW_MASK in idle");
+    start_case(0);
+    wait_timeline(first_stamp + 100);
+    @(posedge hclk);
+    #3.7;
+    expect_on = 0;
+    rst_n = 1'b0;
+    hclk_cycles(4);
+    @(posedge hclk);
+    #4.2;
+    rst_n = 1'b1;
+    ahb_access(0, 1, CW_MASK, 32'h0000_0008, 3'd2, data, response);
+    if (response != ERROR) fail("CW_MASK write in the first hclk cycle after rst_n rises did not end with ERROR");
+    accepted = 0;
+    for (int attempt = 0; attempt < 12 && !accepted; attempt++) begin
+      ahb_access(1, 0, CW_MASK, 32'd0, 3'd2, data, response);
+      accepted = response == OKAY;
+    end
+    if (!accepted) fail("no transfer accepted after the core reset");
+    else if (data !== 32'd0) fail($sformatf("CW_MASK %h after the core reset, expected 0", data));
+    start_case(0);
+    wait_idle();
+    finish_case(1);
+    if (muted[2] != 0) fail($sformatf("%0d entries of queue 3 muted after the core reset", muted[2]));
+
+    // A fabric reset in mid-traffic keeps the mask, and accesses at the first edge after it are done
+    $display("[%0t] fabric reset with port 3 muted", $time);
+    write_mask(32'h04, "CW_MASK in idle");
+    start_case(0);
+    wait_timeline(first_stamp + 60);
+    @(posedge hclk);
+    #7.0;
+    hresetn = 1'b0;
+    hclk_cycles(2);
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    ahb_access(0, 0, CW_MASK, 32'd0, 3'd2, data, response);
+    if (response != OKAY || data !== 32'h0000_0004)
+      fail($sformatf("CW_MASK read at the first edge after a fabric reset gave %h with %s, expected 4", data, response == OKAY ? "OKAY" : "ERROR"));
+    wait_timeline(first_stamp + 200);
+    @(posedge hclk);
+    #7.0;
+    hresetn = 1'b0;
+    hclk_cycles(2);
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    boundary_seen = '0;
+    bus_post(0, 1, CW_MASK, 32'd0, 3'd2, CHECK_OKAY, 32'd0, "CW_MASK write at the first edge after a fabric reset");
+    if (port_mask !== '0 || boundary_seen !== NUM_QUEUES'(32'h04))
+      fail($sformatf("CW_MASK write at the first edge after a fabric reset: mask %b, ports seen on both sides %b", port_mask, boundary_seen));
+    wait_idle();
+    finish_case(1);
+    $display("[%0t] mask_burst: %0d codewords of queue 3 muted, %0d played", $time, muted[2], played[2]);
+    if (muted[2] == 0 || played[2] == 0) fail("fabric reset run: queue 3 was not both muted and played");
+    expect_word(CW_MASK, 32'd0, "CW_MASK at the end");
+  endtask
+
   // Run selection
   task automatic run_test(input string name);
     case (name)
@@ -1333,6 +1562,7 @@
       "branch": run_listed("branch,upper_code");
       "queues": run_listed("queues,count_limit");
       "random": run_listed("random,random_2");
+      "mask": run_mask();
       default: run_listed(name);
     endcase
   endtask
