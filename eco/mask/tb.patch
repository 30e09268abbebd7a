--- a/tb/qiu_tb.sv
+++ b/tb/qiu_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [31:0] RESULTS = 32'h0000_801C;
   localparam logic [31:0] PENDING = 32'h0000_8020;
   localparam logic [31:0] HALT_PC = 32'h0000_8024;
+  localparam logic [31:0] CW_MASK = 32'h0000_8028;
 
   localparam logic [31:0] CTRL_START = 32'd1;
   localparam logic [31:0] CTRL_HALT = 32'd2;
@@ -174,6 +175,27 @@
   bit checks_on = 0;
   longint cycle = 0;
 
+  // Times of the last clk edges, by edge count
+  realtime clk_time [16];
+
+  // Expected CW_MASK: the triggers seen in a cycle were registered with port_mask
+  localparam logic [31:0] PORT_BITS = (32'd1 << NUM_QUEUES) - 32'd1;
+  logic [NUM_QUEUES-1:0] port_mask = '0;
+  longint mask_take_cycle [$];
+  longint mask_change_cycle [$];
+  logic [NUM_QUEUES-1:0] mask_change_value [$];
+  logic [NUM_QUEUES-1:0] boundary_seen = '0;
+  longint mask_applied = 0;
+
+  // The core takes a CW_MASK write at the third clk edge after the hclk edge that raises
+  // its request and does it at the fourth. The trigger registered at the fifth edge is the
+  // first with the new value, and the checker sees it at the sixth.
+  function automatic void schedule_mask(longint request_cycle, logic [31:0] value);
+    mask_take_cycle.push_back(request_cycle + 3);
+    mask_change_cycle.push_back(request_cycle + 6);
+    mask_change_value.push_back(value[NUM_QUEUES-1:0]);
+  endfunction
+
   // Bus interconnect: the unit owns hready while it holds the data phase
   logic unit_data_phase = 1'b0;
   logic other_ready = 1'b1;
@@ -406,6 +428,8 @@
   int played [NUM_QUEUES];
   longint first_play [NUM_QUEUES];
   longint last_play [NUM_QUEUES];
+  int muted [NUM_QUEUES];
+  longint last_taken [NUM_QUEUES];
   longint last_stamp_played = -1;
   int mark_queue = -1;
   longint mark_stamp = 0;
@@ -428,6 +452,8 @@
       played[queue] = 0;
       first_play[queue] = -1;
       last_play[queue] = -1;
+      muted[queue] = 0;
+      last_taken[queue] = -1;
     end
     locked = 0;
     prefix_mode = 0;
@@ -464,10 +490,179 @@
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
+    logic [7:0] expected;
+    if (!entry_due(queue)) return 0;
+    stamp = expected_stamp[queue][expected_head[queue]];
+    expected = expected_codeword[queue][expected_head[queue]];
+    expected_head[queue]++;
+
+    // A program stopped by the host may not have issued this entry, and only a new codeword
+    // shows that it played
+    if (prefix_mode && word === last_codeword[queue]) begin
+      if (word !== expected && stamp < cut_stamp) cut_stamp = stamp;
+      return 1;
+    end
+    if (prefix_mode && stamp > cut_stamp)
+      fail($sformatf("muted queue %0d loaded stamp %0d after the program was stopped before stamp %0d", queue + 1, stamp, cut_stamp));
+    if (word !== expected)
+      fail($sformatf("muted queue %0d stamp %0d loaded %h, expected %h", queue + 1, stamp, word, expected));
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
+      void'(mask_take_cycle.pop_front());
+      void'(mask_change_cycle.pop_front());
+      void'(mask_change_value.pop_front());
+    end
+  endfunction
+
+  // Follow each transfer into the unit at the port: the hclk edge that raises its request,
+  // and the acknowledge that holds back the next request until hclk has seen it fall
+  longint hclk_edges = 0;
+  longint ack_fall_cycle = 0;
+  int ack_edges = 3;
+  bit unit_phase = 0;
+  bit unit_phase_first = 0;
+  bit unit_write = 0;
+  bit unit_requested = 0;
+  logic [31:0] unit_address;
+  logic [31:0] unit_wdata;
+  longint unit_first_edge = 0;
+  longint request_wait = 0;
+  longint previous_count = 0;
+  bit start_pending = 0;
+  event request_raised;
+
+  function automatic void raise_request(longint count);
+    unit_requested = 1;
+    request_wait = hclk_edges - unit_first_edge;
+    if (unit_write && unit_address == CW_MASK) schedule_mask(count, unit_wdata);
+
+    // The core does the START at the fourth clk edge. The next cycle is the START's own,
+    // and the cycle with timeline 0 ends at the sixth edge.
+    if (unit_write && unit_address == CTRL && unit_wdata[2:0] == 3'b001 && start_pending) begin
+      start_pending = 0;
+      locked = 1;
+      timeline_zero = count + 6;
+    end
+  endfunction
+
+  always @(posedge hclk) begin
+    logic ready_now;
+    logic readyout_now;
+    logic response_now;
+    logic select_now;
+    logic [1:0] trans_now;
+    logic write_now;
+    logic [31:0] address_now;
+    logic [31:0] wdata_now;
+    logic reset_now;
+    realtime edge_time;
+    longint count;
+    bit launch;
+
+    // Sample the port at the edge, then count the clk edges up to it. Read the count 1 ps
+    // late, so that a clk edge at the same instant is counted, because it still samples
+    // the old request.
+    ready_now = hready;
+    readyout_now = hreadyout;
+    response_now = hresp;
+    select_now = hsel;
+    trans_now = htrans;
+    write_now = hwrite;
+    address_now = haddr;
+    wdata_now = hwdata;
+    reset_now = hresetn;
+    edge_time = $realtime;
+    #0.001;
+    count = cycle;
+    hclk_edges++;
+
+    if (reset_now !== 1'b1) unit_phase = 0;
+
+    // End of a data phase. ERROR in its first cycle means that no request was raised. Otherwise
+    // the request fell at the previous edge, and the core drops its acknowledge three clk edges later.
+    if (unit_phase && (readyout_now === 1'b1 || response_now === 1'b1)) begin
+      if (!(unit_phase_first && readyout_now === 1'b0)) begin
+        ack_fall_cycle = previous_count + 3;
+        ack_edges = 0;
+      end
+      unit_phase = 0;
+    end
+
+    // Count the edges that follow the fall of the acknowledge. The third can raise a request.
+    if (ack_edges < 3 && count >= ack_fall_cycle && clk_time[ack_fall_cycle % 16] < edge_time) ack_edges++;
+    launch = reset_now === 1'b1 && edges_since_reset >= 3 && ack_edges >= 3;
+
+    // A write raises its request at the end of its first data-phase cycle or later
+    if (unit_phase) begin
+      if (unit_phase_first) begin
+        unit_wdata = wdata_now;
+        unit_first_edge = hclk_edges;
+      end
+      if (!unit_requested && launch) begin
+        raise_request(count);
+        -> request_raised;
+      end
+      unit_phase_first = 0;
+    end
+
+    // Address phase. A read can raise its request at its end.
+    if (reset_now === 1'b1 && ready_now === 1'b1 && select_now === 1'b1 && trans_now[1] === 1'b1) begin
+      unit_phase = 1;
+      unit_phase_first = 1;
+      unit_write = write_now;
+      unit_address = address_now;
+      unit_requested = 0;
+      unit_first_edge = hclk_edges + 1;
+      if (!write_now && launch) begin
+        raise_request(count);
+        -> request_raised;
+      end
+    end
+    previous_count = count;
+  end
+
+  // A fabric reset drops each CW_MASK write that the core has not taken. An acknowledge that
+  // is up falls at the next clk edge, because the request is gone.
+  always @(negedge hresetn) begin
+    while (mask_take_cycle.size() > 0 && mask_take_cycle[$] > cycle) begin
+      void'(mask_take_cycle.pop_back());
+      void'(mask_change_cycle.pop_back());
+      void'(mask_change_value.pop_back());
+    end
+    if (unit_phase && unit_requested) begin
+      ack_fall_cycle = cycle + 1;
+      ack_edges = 0;
+    end
+    unit_phase = 0;
+  end
+
   function automatic void check_overdue();
     longint stamp;
     for (int queue = 0; queue < NUM_QUEUES; queue++) begin
@@ -523,20 +718,32 @@
     logic [QUBITS-1:0] result_next_value;
     logic [7:0] word;
     cycle++;
+    clk_time[cycle % 16] = $realtime;
     valid_next = '0;
     result_next_value = QUBITS'($urandom);
     if (!rst_n && reset_edges > 0) begin
       if (checks_on && (cw_trigger !== '0 || cw_codeword !== '0))
         fail($sformatf("core reset: cw_trigger %b cw_codeword %h, expected 0", cw_trigger, cw_codeword));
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
@@ -561,6 +768,12 @@
       if (reset_edges == 0) begin
         expect_on = 0;
         for (int queue = 0; queue < NUM_QUEUES; queue++) last_codeword[queue] = 8'd0;
+        port_mask = '0;
+        mask_take_cycle.delete();
+        mask_change_cycle.delete();
+        mask_change_value.delete();
+        ack_edges = 3;
+        unit_phase = 0;
         pulse_cycle.delete();
         pulse_qubit.delete();
         pulse_value.delete();
@@ -807,8 +1020,13 @@
         write_word(START_PC, 32'd0);
         arm_case(step_flag);
         start_cycle = cycle;
+        start_pending = 1;
         write_word(CTRL, CTRL_START);
-        $display("[%0t] case %s started", $time, step_case);
+        if (start_pending) begin
+          fail($sformatf("%s: START write not seen at the port", step_case));
+          start_pending = 0;
+        end
+        $display("[%0t] case %s started, timeline 0 ends at clk edge %0d", $time, step_case, timeline_zero);
       end
 
       STEP_WAIT: begin
@@ -1896,7 +2114,11 @@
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
@@ -2069,6 +2291,379 @@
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
+  // Check that the muted ports played nothing, and took every entry of a whole case
+  function automatic void check_muted(input logic [NUM_QUEUES-1:0] ports, input bit whole, input string what);
+    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
+      if (!ports[queue]) continue;
+      if (played[queue] != 0 || muted[queue] == 0 || (whole && muted[queue] != expected_tail[queue]))
+        fail($sformatf("%s: queue %0d played %0d and muted %0d of %0d entries", what, queue + 1, played[queue], muted[queue], expected_tail[queue]));
+    end
+    $display("[%0t] %s: %0d codewords muted, %0d played", $time, what, muted.sum(), played.sum());
+  endfunction
+
+  // Writes to the other registers leave CW_MASK, and a read changes nothing
+  task automatic mask_decode();
+    $display("[%0t] CW_MASK against the other offsets", $time);
+    write_word(START_PC, 32'h0000_0124);
+    write_mask(32'h54, "CW_MASK beside START_PC");
+    expect_word(START_PC, 32'h0000_0124, "START_PC after a CW_MASK write");
+
+    // Each read below follows a write of other data, which the bridge still holds
+    write_mask(32'h2B, "CW_MASK before the other offsets");
+    for (int offset = 0; offset < 32'h40; offset += 4) begin
+      if (offset == 32'h28) continue;
+      write_word(CTRL + 32'(offset), offset == 0 ? 32'hFFFF_FF80 : 32'hFFFF_FFD4);
+      expect_word(CW_MASK, 32'h2B, $sformatf("CW_MASK after a write to offset %h", offset));
+    end
+    expect_word(CW_MASK, 32'h2B, "CW_MASK read a second time");
+    write_word(START_PC, 32'd0);
+  endtask
+
+  // Every port muted from START to the end of draining
+  task automatic mask_all_ports();
+    $display("[%0t] every port muted for a whole case", $time);
+    write_mask(32'h7F, "CW_MASK mutes every port");
+    load_case("codeword_burst", 0);
+    start_case(0);
+    wait_idle();
+    finish_case(1);
+    check_muted(7'h7F, 1, "codeword_burst with every port muted");
+    expect_word(CW_MASK, 32'h7F, "CW_MASK after the end of draining");
+  endtask
+
+  // CW_MASK writes right behind another transfer, during a burst on every port
+  task automatic mask_back_to_back();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] value;
+    int response;
+    int response1;
+    int kind;
+    logic [NUM_QUEUES-1:0] changed;
+    int waits [3];
+    $display("[%0t] CW_MASK writes right behind another transfer", $time);
+    value = 32'h2A;
+    waits = '{0, 0, 0};
+    for (int run = 0; run < 3; run++) begin
+      start_case(0);
+      wait_timeline(expected_stamp[0][0]);
+      for (int step = 0; step < 5; step++) begin
+        kind = (5 * run + step) % 4;
+        value = value ^ 32'h7F;
+        changed = port_mask ^ value[NUM_QUEUES-1:0];
+        boundary_seen = '0;
+        clk_cycles(step);
+        case (kind)
+          0: ahb_pair(0, STATUS, 32'd0, 1, CW_MASK, value, first, response, second, response1);
+          1: ahb_pair(1, START_PC, 32'd0, 1, CW_MASK, value, first, response, second, response1);
+          2: ahb_pair(0, CW_MASK, 32'd0, 1, CW_MASK, value, first, response, second, response1);
+          default: ahb_pair(1, DMEM_BASE + 32'd1020, 32'h0000_1020, 1, CW_MASK, value, first, response, second, response1);
+        endcase
+        if (response != OKAY || response1 != OKAY)
+          fail($sformatf("back-to-back transfers %0d ended with %0d and %0d", kind, response, response1));
+        if (kind == 2 && first !== (value ^ 32'h7F))
+          fail($sformatf("CW_MASK read %h right before a write, expected %h", first, value ^ 32'h7F));
+        if (port_mask !== value[NUM_QUEUES-1:0])
+          fail($sformatf("back-to-back CW_MASK write: the checker holds %b, expected %b", port_mask, value[NUM_QUEUES-1:0]));
+        if (boundary_seen !== changed)
+          fail($sformatf("back-to-back CW_MASK write: ports %b changed, but only %b had entries on both sides", changed, boundary_seen));
+        if (request_wait >= 0 && request_wait < 3) waits[request_wait]++;
+        $display("[%0t] CW_MASK write behind transfer %0d: request %0d hclk edges after the first data-phase edge, ports change from stamp %0d",
+                 $time, kind, request_wait, mask_applied - timeline_zero - 1);
+      end
+      wait_idle();
+      finish_case(1);
+    end
+    $display("[%0t] requests raised 0, 1 and 2 edges late: %0d, %0d, %0d", $time, waits[0], waits[1], waits[2]);
+    if (waits[1] == 0 || waits[2] == 0) fail("back-to-back CW_MASK writes did not meet both phases of the acknowledge");
+  endtask
+
+  // HALT, ABORT, START and the end of draining leave CW_MASK as it is
+  task automatic mask_run_control();
+    $display("[%0t] CW_MASK across START, HALT, draining and ABORT", $time);
+    load_case("host_loop", 0);
+    write_mask(32'h0B, "CW_MASK mutes ports 1, 2 and 4");
+    start_case(1);
+    clk_cycles(400);
+    write_word(CTRL, CTRL_HALT);
+    wait_idle();
+    finish_case(1);
+    check_muted(7'h0B, 0, "host_loop halted");
+    expect_word(CW_MASK, 32'h0B, "CW_MASK after HALT and draining");
+
+    start_case(1);
+    clk_cycles(400);
+    write_word(CTRL, CTRL_ABORT);
+    clk_cycles(4);
+    expect_on = 0;
+    check_muted(7'h0B, 0, "host_loop aborted");
+    expect_word(STATUS, STATUS_IDLE, "STATUS after ABORT");
+    expect_word(CW_MASK, 32'h0B, "CW_MASK after ABORT");
+  endtask
+
+  // Predicated entries are muted as unconditional ones are
+  task automatic mask_predicated();
+    $display("[%0t] ports 1, 5 and 7 muted across their predicated entries", $time);
+    write_mask(32'h51, "CW_MASK mutes ports 1, 5 and 7");
+    run_case("feedback");
+    check_muted(7'h51, 1, "feedback");
+    expect_word(CW_MASK, 32'h51, "CW_MASK after feedback");
+  endtask
+
+  // A fabric reset drops a CW_MASK write that the core has not taken, and lets a taken one finish
+  task automatic mask_fabric_cut();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] expected;
+    int response;
+    $display("[%0t] fabric reset across the core's take of a CW_MASK write", $time);
+    for (int edges = 1; edges <= 6; edges++) begin
+      old_value = edges % 2 ? 32'h0F : 32'h70;
+      new_value = old_value ^ 32'h7F;
+      write_mask(old_value, "CW_MASK before a cut write");
+      fork
+        ahb_access(1, 1, CW_MASK, new_value, 3'd2, data, response);
+        begin
+          @(request_raised);
+          clk_cycles(edges);
+          #1.5;
+          hresetn = 1'b0;
+        end
+      join
+      hclk_cycles(2);
+      @(posedge hclk);
+      #1;
+      hresetn = 1'b1;
+      expected = edges >= 3 ? new_value : old_value;
+      expect_word(CW_MASK, expected, $sformatf("CW_MASK after a fabric reset %0d clk edges after the request", edges));
+      $display("[%0t] fabric reset %0d clk edges after the request: CW_MASK %h", $time, edges, expected);
+      if (port_mask !== expected[NUM_QUEUES-1:0])
+        fail($sformatf("fabric reset %0d clk edges after the request: the checker holds %b, expected %b", edges, port_mask, expected[NUM_QUEUES-1:0]));
+    end
+  endtask
+
+  // A readout muted under its measure leaves qubit 3 pending, and only ABORT recovers
+  task automatic mask_readout_stall();
+    logic [31:0] program_text [6];
+    logic [31:0] first;
+    logic [31:0] second;
+    $display("[%0t] readout port muted under a measure of qubit 3", $time);
+
+    // Load qwait 40; qmeas 0x08, 0, 0; qcw 0x83, 0x20, 1; qfbr x5, 0x08, 0; sw x5, 64(x0); ebreak
+    program_text = '{32'h0014_000B, 32'h0800_400B, 32'h8340_900B, 32'h0800_528B, 32'h0450_2023, 32'h0010_0073};
+    for (int index = 0; index < 6; index++) write_word(32'(index * 4), program_text[index]);
+
+    // Expect the readout at stamp 41, its result 1 and the stored word
+    step_case = "readout_stall";
+    check_index = '{16};
+    check_value = '{32'd8};
+    case_queue = '{READOUT_QUEUE - 1};
+    case_stamp = '{41};
+    case_codeword = '{8'h83};
+    for (int qubit = 0; qubit < QUBITS; qubit++) case_results[qubit] = "";
+    case_results[3] = "1";
+    case_delay = 1;
+    case_cycles = 300;
+    case_mark_queue = -1;
+    has_count = 1;
+    expected_late = 0;
+    expected_pended = 0;
+    has_sticky = 1;
+    expected_sticky = 32'd0;
+    has_halt_pc = 1;
+    expected_halt_pc = 32'h14;
+    has_timeline = 0;
+
+    // Run with port 6 muted, so that issue waits at the qfbr while the timeline counts
+    write_mask(32'h20, "CW_MASK mutes the readout port");
+    start_case(0);
+    clk_cycles(200);
+    check_muted(7'h20, 1, "readout_stall");
+    expect_word(STATUS, STATUS_RUNNING, "STATUS with the qfbr waiting for qubit 3");
+    expect_word(PENDING, 32'h08, "PENDING with the readout muted");
+    read_word(TIMELINE, first);
+    clk_cycles(100);
+    read_word(TIMELINE, second);
+    if (second <= first) fail($sformatf("TIMELINE went from %0d to %0d with issue stalled", first, second));
+
+    // Halt, after which the unit drains without end
+    write_word(CTRL, CTRL_HALT);
+    clk_cycles(200);
+    expect_word(STATUS, STATUS_DRAINING, "STATUS after HALT with qubit 3 pending");
+    expect_word(HALT_PC, 32'h0C, "HALT_PC at the waiting qfbr");
+    expect_word(PENDING, 32'h08, "PENDING after HALT");
+
+    // Unmute port 6, which starts no readout, because the codeword has already played
+    write_mask(32'd0, "CW_MASK unmutes the readout port while draining");
+    clk_cycles(200);
+    expect_word(STATUS, STATUS_DRAINING, "STATUS after unmuting the readout port");
+    expect_word(PENDING, 32'h08, "PENDING after unmuting the readout port");
+
+    // Abort, which clears the pending flag and stops the timeline
+    write_word(CTRL, CTRL_ABORT);
+    expect_on = 0;
+    expect_word(STATUS, STATUS_IDLE, "STATUS after ABORT");
+    expect_word(PENDING, 32'd0, "PENDING after ABORT");
+    read_word(TIMELINE, first);
+    clk_cycles(20);
+    expect_word(TIMELINE, first, "TIMELINE after ABORT");
+    $display("[%0t] readout_stall: STATUS running, then draining, then idle after ABORT at timeline %0d", $time, first);
+
+    // Start again and expect the readout and the stored result
+    write_word(DMEM_BASE + 32'd64, 32'hDEAD_0010);
+    start_case(0);
+    wait_idle();
+    finish_case(1);
+    if (played[READOUT_QUEUE - 1] != 1) fail($sformatf("readout_stall: queue 6 played %0d codewords after ABORT", played[READOUT_QUEUE - 1]));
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
+    wait_timeline(expected_stamp[0][0]);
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
+    expect_word(CW_MASK, 32'd0, "CW_MASK after the fabric resets");
+
+    mask_decode();
+    mask_all_ports();
+    mask_back_to_back();
+    mask_run_control();
+    mask_predicated();
+    mask_fabric_cut();
+    mask_readout_stall();
+    write_mask(32'd0, "CW_MASK cleared");
+    expect_word(CW_MASK, 32'd0, "CW_MASK at the end");
+  endtask
+
   // Run selection
   task automatic run_test(input string name);
     case (name)
@@ -2095,6 +2690,7 @@
       "late_reads": run_late_reads();
       "late_clear": run_late_clear();
       "random": run_listed("random,random_2");
+      "mask": run_mask();
       default: run_listed(name);
     endcase
   endtask
