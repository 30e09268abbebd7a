// Quantum instruction unit testbench

`timescale 1ns/1ps

`include "qiu_config.svh"

module qiu_tb;

  // The design file gives its level's depth as a bench define. A level without it fails every run.
  localparam int QUEUE_DEPTH = `QIU_QUEUE_DEPTH;
`ifdef QIU_LEVEL_QUEUE_DEPTH
  localparam int LEVEL_QUEUE_DEPTH = `QIU_LEVEL_QUEUE_DEPTH;
`else
  localparam int LEVEL_QUEUE_DEPTH = 0;
`endif

  localparam int NUM_QUEUES = 7;
  localparam int READOUT_QUEUE = 6;
  localparam int QUBITS = 24;
  localparam int MAX_ERRORS = 12;

  // Host address map
  localparam logic [31:0] DMEM_BASE = 32'h0000_4000;
  localparam logic [31:0] CTRL = 32'h0000_8000;
  localparam logic [31:0] STATUS = 32'h0000_8004;
  localparam logic [31:0] START_PC = 32'h0000_8008;
  localparam logic [31:0] STICKY = 32'h0000_800C;
  localparam logic [31:0] LATE_COUNT = 32'h0000_8010;
  localparam logic [31:0] PENDED_COUNT = 32'h0000_8014;
  localparam logic [31:0] TIMELINE = 32'h0000_8018;
  localparam logic [31:0] RESULTS = 32'h0000_801C;
  localparam logic [31:0] PENDING = 32'h0000_8020;
  localparam logic [31:0] HALT_PC = 32'h0000_8024;

  localparam logic [31:0] CTRL_START = 32'd1;
  localparam logic [31:0] CTRL_HALT = 32'd2;
  localparam logic [31:0] CTRL_ABORT = 32'd4;
  localparam logic [31:0] STATUS_RUNNING = 32'd1;
  localparam logic [31:0] STATUS_DRAINING = 32'd2;
  localparam logic [31:0] STATUS_IDLE = 32'd4;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;
  localparam int CHECK_ERROR_AT_ONCE = 4;

  // Ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [QUBITS-1:0] meas_result;
  logic [QUBITS-1:0] meas_valid;
  logic [8*NUM_QUEUES-1:0] cw_codeword;
  logic [NUM_QUEUES-1:0] cw_trigger;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  qiu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .meas_result (meas_result),
    .meas_valid  (meas_valid),
    .cw_codeword (cw_codeword),
    .cw_trigger  (cw_trigger),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Result reporting
  int errors = 0;
  string test_name = "workload";
  string case_root = "tests/cases";

  bit stop_requested = 0;

  function automatic void finish_run();
`ifndef VERILATOR
    race_report();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("qiu_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) stop_requested = 1;
  endfunction

  // Stop early once the errors pile up
  initial begin
    wait (stop_requested);
    $display("stopping after %0d errors", errors);
    finish_run();
  end

  // Clocks
  real clk_period_ns = 8.695;
  bit clk_stopped = 0;
  realtime clk_stretch = 0.0;

  // clk_stopped holds clk low from its next fall, and clk runs on at the same phase once it
  // clears. clk_stretch lengthens the next low phase once, which moves every later clk edge
  // against hclk; it is set only while the unit is idle.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      if (!clk && clk_stretch > 0.0) begin
        #(clk_stretch);
        clk_stretch = 0.0;
      end
      clk = clk_stopped ? 1'b0 : ~clk;
    end
  end

  // Move clk against hclk by a share of its period, with the unit idle
  task automatic shift_clk_phase(input real share);
    clk_stretch = share * clk_period_ns;
    wait (clk_stretch == 0.0);
    @(posedge clk);
  endtask

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // Checks start once both resets have acted
  bit checks_on = 0;
  longint cycle = 0;

  // Bus interconnect: the unit owns hready while it holds the data phase
  logic unit_data_phase = 1'b0;
  logic other_ready = 1'b1;
  logic park_on_unit = 1'b0;
  assign hready = unit_data_phase ? hreadyout : other_ready;

  // Check the AHB-Lite slave responses
  logic error_first_cycle = 1'b0;
  logic data_phase_write = 1'b0;
  logic [31:0] last_read_data = 32'd0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h, expected 1, OKAY, 0", hreadyout, hresp, hrdata));
      error_first_cycle = 1'b0;
      last_read_data = 32'd0;
      unit_data_phase <= 1'b0;
    end else if (checks_on) begin
      if (unit_data_phase) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (error_first_cycle)
            fail("ERROR response held hreadyout low for more than one cycle");
          error_first_cycle = 1'b1;
        end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
          if (!error_first_cycle)
            fail("ERROR response without its first cycle with hreadyout low");
          error_first_cycle = 1'b0;
        end else if (hresp === 1'b0 && hreadyout === 1'b1) begin
          if (error_first_cycle)
            fail("ERROR response ended with OKAY in its second cycle");
          if (!data_phase_write && $isunknown(hrdata))
            fail("read completed with OKAY and unknown hrdata");
          error_first_cycle = 1'b0;
        end else if (hresp !== 1'b0 || hreadyout !== 1'b0) begin
          fail($sformatf("unknown response: hreadyout %b hresp %b", hreadyout, hresp));
        end else if (error_first_cycle) begin
          fail("ERROR response ended with a wait state");
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("no transfer to the unit, yet hreadyout %b hresp %b (zero-wait OKAY expected)", hreadyout, hresp));
      end
      if (!(unit_data_phase && !data_phase_write) && hrdata !== last_read_data)
        fail($sformatf("hrdata changed from %h to %h outside a read", last_read_data, hrdata));
      if (unit_data_phase && !data_phase_write && hreadyout === 1'b1)
        last_read_data = hrdata;
      if (hready === 1'b1) begin
        unit_data_phase <= hsel && htrans[1];
        data_phase_write = hwrite;
      end
    end
  end

  // Idle address phase
  task automatic bus_idle();
    hsel <= park_on_unit;
    htrans <= 2'b00;
    haddr <= $urandom;
    hwrite <= 1'($urandom);
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'($urandom);
    hmastlock <= 1'b0;
  endtask

  // Bus master: one process runs every transfer, the tests post requests to it
  bit bus_request = 0;
  bit bus_aligned;
  bit bus_write;
  logic [31:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0] bus_size;
  logic [31:0] bus_rdata;
  int bus_response;
  int bus_check;
  int bus_waits;
  logic [31:0] bus_expected;
  string bus_what;
  realtime address_time;

  // Take the bus at the next hclk edge and step 1 ns past it, so that the master never drives on the edge
  task automatic hclk_edge(output logic ready, output logic response_bit, output logic [31:0] read_data, output logic reset_high);
    @(posedge hclk);
    ready = hready;
    response_bit = hresp;
    read_data = hrdata;
    reset_high = hresetn;
    #1;
  endtask

  // Count hclk edges since the fabric reset
  int edges_since_reset = 0;

  always @(posedge hclk) begin
    if (!hresetn) edges_since_reset <= 0;
    else if (edges_since_reset < 1000) edges_since_reset <= edges_since_reset + 1;
  end

  // Address phase now, data phase until hready; aligned waits for the next hclk edge first
  always begin
    int waits;
    int address_edge;
    int settle_waits;
    logic ready;
    logic response_bit;
    logic [31:0] read_data;
    logic reset_high;
    wait (bus_request);
    if (bus_aligned) hclk_edge(ready, response_bit, read_data, reset_high);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= bus_address;
    hwrite <= bus_write;
    hsize <= bus_size;
    hburst <= 3'($urandom_range(0, 1));
    hprot <= 4'($urandom);
    hmastlock <= 1'b0;
    do hclk_edge(ready, response_bit, read_data, reset_high); while (reset_high && ready !== 1'b1);
    address_time = $realtime - 1.0;
    address_edge = edges_since_reset;
    if (!reset_high) begin
      bus_idle();
      bus_response = ABORTED;
      bus_rdata = 'x;
    end else begin
      bus_idle();
      hwdata <= bus_write ? bus_wdata : $urandom;
      waits = 0;
      do begin
        hclk_edge(ready, response_bit, read_data, reset_high);
        waits++;
        if (waits > 20000) begin
          fail($sformatf("transfer to %h never completed", bus_address));
          break;
        end
      end while (reset_high && ready !== 1'b1);
      bus_waits = waits;
      if (!reset_high) begin
        bus_response = ABORTED;
        bus_rdata = 'x;
      end else begin
        bus_response = response_bit ? ERROR : OKAY;
        bus_rdata = read_data;
      end
    end
    if (bus_check == CHECK_OKAY && bus_response != OKAY)
      fail($sformatf("%s: %s %h ended with %s", bus_what, bus_write ? "write to" : "read of", bus_address, bus_response == ERROR ? "ERROR" : "a reset"));
    if (bus_check == CHECK_VALUE && (bus_response != OKAY || bus_rdata !== bus_expected))
      fail($sformatf("%s: read %h from %h with %s, expected %h", bus_what, bus_rdata, bus_address, bus_response == OKAY ? "OKAY" : "ERROR", bus_expected));
    if ((bus_check == CHECK_ERROR || bus_check == CHECK_ERROR_AT_ONCE) && bus_response != ERROR)
      fail($sformatf("%s (%s %h, hsize %0d): expected ERROR", bus_what, bus_write ? "write" : "read", bus_address, bus_size));
    if (bus_check == CHECK_ERROR_AT_ONCE && bus_response == ERROR && bus_waits != 2)
      fail($sformatf("%s: ERROR took %0d cycles, expected 2", bus_what, bus_waits));

    // Register accesses take 5 to 7 hclk cycles, and the request of one whose address phase
    // ends at the first or second edge after the fabric reset waits for the third edge
    settle_waits = address_edge < 3 ? 3 - address_edge : 0;
    if (bus_response == OKAY && bus_size == 3'd2 && bus_address[1:0] == 2'b00 && bus_address >= CTRL && bus_address < CTRL + 32'h40
        && (bus_waits < 5 + settle_waits || bus_waits > 7 + settle_waits))
      fail($sformatf("register access to %h took %0d hclk cycles, its address phase ended at edge %0d after the fabric reset",
                     bus_address, bus_waits, address_edge));
    bus_request = 0;
  end

  task automatic bus_post(input bit aligned, input bit write, input logic [31:0] address,
                          input logic [31:0] wdata, input logic [2:0] size, input int check,
                          input logic [31:0] expected, input string what);
    bus_aligned = aligned;
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_check = check;
    bus_expected = expected;
    bus_what = what;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic ahb_access(input bit aligned, input bit write, input logic [31:0] address,
                            input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int response);
    bus_post(aligned, write, address, wdata, size, CHECK_NONE, 32'd0, "");
    rdata = bus_rdata;
    response = bus_response;
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data);
    bus_post(1, 1, address, data, 3'd2, CHECK_OKAY, 32'd0, "host write");
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] data);
    bus_post(1, 0, address, 32'd0, 3'd2, CHECK_OKAY, 32'd0, "host read");
    data = bus_rdata;
  endtask

  task automatic expect_word(input logic [31:0] address, input logic [31:0] expected, input string what);
    bus_post(1, 0, address, 32'd0, 3'd2, CHECK_VALUE, expected, what);
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size, input string what);
    bus_post(1, write, address, 32'hBAD0_0000 | {16'd0, address[15:0]}, size, CHECK_ERROR, 32'd0, what);
  endtask

  // Address, size and alignment errors
  task automatic expect_decode_error(input bit write, input logic [31:0] address, input logic [2:0] size, input string what);
    bus_post(1, write, address, 32'hBAD0_0000 | {16'd0, address[15:0]}, size, CHECK_ERROR_AT_ONCE, 32'd0, what);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Expected codewords of the running case
  bit expect_on = 0;
  bit prefix_mode = 0;
  bit locked = 0;
  longint timeline_zero = 0;
  longint cut_stamp = 0;
  localparam int MAX_EXPECTED = 8192;
  longint expected_stamp [NUM_QUEUES][MAX_EXPECTED];
  logic [7:0] expected_codeword [NUM_QUEUES][MAX_EXPECTED];
  int expected_head [NUM_QUEUES];
  int expected_tail [NUM_QUEUES];
  logic [7:0] last_codeword [NUM_QUEUES];
  int played [NUM_QUEUES];
  longint first_play [NUM_QUEUES];
  longint last_play [NUM_QUEUES];
  longint last_stamp_played = -1;
  int mark_queue = -1;
  longint mark_stamp = 0;
  longint mark_gap = -1;

  // Discriminator
  int readout_delay = 1;
  string result_text [QUBITS];
  int result_next [QUBITS];
  longint pulse_cycle [$];
  int pulse_qubit [$];
  bit pulse_value [$];
  logic [QUBITS-1:0] model_results = '0;
  longint last_result_cycle = -1000;

  function automatic void clear_expected();
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      expected_head[queue] = 0;
      expected_tail[queue] = 0;
      played[queue] = 0;
      first_play[queue] = -1;
      last_play[queue] = -1;
    end
    locked = 0;
    prefix_mode = 0;
    cut_stamp = 64'h7FFF_FFFF_FFFF_FFFF;
    last_stamp_played = -1;
    mark_gap = -1;
  endfunction

  function automatic void take_trigger(int queue, logic [7:0] word);
    longint stamp;
    longint due;
    if (!expect_on) begin
      fail($sformatf("queue %0d played %h while no codeword is expected", queue + 1, word));
      return;
    end
    if (expected_head[queue] == expected_tail[queue]) begin
      fail($sformatf("queue %0d played %h after its last expected codeword", queue + 1, word));
      return;
    end
    stamp = expected_stamp[queue][expected_head[queue]];
    if (!locked) begin
      locked = 1;
      timeline_zero = cycle - stamp - 1;
      $display("[%0t] time base locked on queue %0d stamp %0d", $time, queue + 1, stamp);
    end
    due = timeline_zero + stamp + 1;
    if (prefix_mode && stamp > cut_stamp)
      fail($sformatf("queue %0d played stamp %0d after the program was stopped before stamp %0d", queue + 1, stamp, cut_stamp));
    if (cycle != due)
      fail($sformatf("queue %0d played %h one cycle after timeline %0d, expected stamp %0d", queue + 1, word, cycle - timeline_zero - 1, stamp));
    if (word !== expected_codeword[queue][expected_head[queue]])
      fail($sformatf("queue %0d stamp %0d played %h, expected %h", queue + 1, stamp, word, expected_codeword[queue][expected_head[queue]]));
    expected_head[queue]++;
    played[queue]++;
    if (first_play[queue] < 0) first_play[queue] = cycle;
    last_play[queue] = cycle;
    if (stamp > last_stamp_played) last_stamp_played = stamp;
    if (queue == mark_queue && stamp == mark_stamp) mark_gap = cycle - last_result_cycle;
  endfunction

  function automatic void check_overdue();
    longint stamp;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      while (expected_head[queue] != expected_tail[queue] && timeline_zero + expected_stamp[queue][expected_head[queue]] + 1 <= cycle) begin
        stamp = expected_stamp[queue][expected_head[queue]];
        if (prefix_mode) begin
          if (stamp < cut_stamp) cut_stamp = stamp;
        end else begin
          fail($sformatf("queue %0d codeword %h with stamp %0d did not play", queue + 1, expected_codeword[queue][expected_head[queue]], stamp));
        end
        expected_head[queue]++;
      end
    end
  endfunction

  function automatic void schedule_readout(logic [7:0] word);
    int qubit = int'(word[4:0]);
    bit value;
    if (qubit >= QUBITS) begin
      fail($sformatf("readout codeword %h names qubit %0d", word, qubit));
      return;
    end
    if (result_next[qubit] >= result_text[qubit].len()) begin
      fail($sformatf("qubit %0d measured more often than its results allow", qubit));
      return;
    end
    value = result_text[qubit][result_next[qubit]] == "1";
    result_next[qubit]++;
    pulse_cycle.push_back(cycle + readout_delay);
    pulse_qubit.push_back(qubit);
    pulse_value.push_back(value);
  endfunction

  // Check the codeword ports and play the discriminator
  // The core runs on until the first clk edge after rst_n falls, so the ports are checked as
  // usual at that edge and read 0 from the next one.
  int reset_edges = 0;

  // Time of the last edge of each clock, for aiming a host access at a clk edge
  realtime clk_edge_time = 0.0;
  realtime clk_step = 0.0;
  realtime hclk_edge_time = 0.0;

  always @(posedge hclk) hclk_edge_time = $realtime;

  always @(posedge clk) begin
    if (clk_edge_time > 0.0) clk_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  always @(posedge clk) begin
    logic [QUBITS-1:0] valid_next;
    logic [QUBITS-1:0] result_next_value;
    logic [7:0] word;
    cycle++;
    valid_next = '0;
    result_next_value = QUBITS'($urandom);
    if (!rst_n && reset_edges > 0) begin
      if (checks_on && (cw_trigger !== '0 || cw_codeword !== '0))
        fail($sformatf("core reset: cw_trigger %b cw_codeword %h, expected 0", cw_trigger, cw_codeword));
    end else if (checks_on) begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        word = cw_codeword[8*queue +: 8];
        if (cw_trigger[queue] === 1'b1) begin
          take_trigger(queue, word);
          last_codeword[queue] = word;
          if (queue == READOUT_QUEUE - 1 && word[7]) schedule_readout(word);
        end else if (cw_trigger[queue] !== 1'b0) begin
          fail($sformatf("cw_trigger[%0d] is unknown", queue));
        end else if (word !== last_codeword[queue]) begin
          fail($sformatf("queue %0d codeword changed from %h to %h without a trigger", queue + 1, last_codeword[queue], word));
          last_codeword[queue] = word;
        end
      end
      if (expect_on && locked) check_overdue();

      // Drive the results due in the next cycle
      while (pulse_cycle.size() > 0 && pulse_cycle[0] <= cycle + 1) begin
        valid_next[pulse_qubit[0]] = 1'b1;
        result_next_value[pulse_qubit[0]] = pulse_value[0];
        model_results[pulse_qubit[0]] = pulse_value[0];
        last_result_cycle = cycle + 1;
        void'(pulse_cycle.pop_front());
        void'(pulse_qubit.pop_front());
        void'(pulse_value.pop_front());
      end
    end

    // Empty the queues and the discriminator at the core's reset edge
    if (!rst_n) begin
      if (reset_edges == 0) begin
        expect_on = 0;
        for (int queue = 0; queue < NUM_QUEUES; queue++) last_codeword[queue] = 8'd0;
        pulse_cycle.delete();
        pulse_qubit.delete();
        pulse_value.delete();
        valid_next = '0;
        model_results = '0;
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // Drive 1 ns after the edge, as the bus master does
    #1;
    meas_valid = valid_next;
    meas_result = result_next_value;
  end

  // Case files
  logic [31:0] program_words [$];
  logic [31:0] dmem_words [$];
  int check_index [$];
  logic [31:0] check_value [$];
  int case_queue [$];
  longint case_stamp [$];
  logic [7:0] case_codeword [$];
  bit has_count;
  int expected_late;
  int expected_pended;
  bit has_sticky;
  logic [31:0] expected_sticky;
  bit has_halt_pc;
  logic [31:0] expected_halt_pc;
  bit has_timeline;
  logic [31:0] expected_timeline;
  longint case_cycles;
  int case_delay;
  string case_results [QUBITS];
  int case_mark_queue;
  longint case_mark_stamp;
  int case_depth;
  longint stalled_timeline [$];
  int stalled_index [$];
  logic [31:0] stalled_value [$];
  longint late_step_cycle [$];
  int late_step_count [$];

  function automatic void read_hex(input string path, ref logic [31:0] words [$]);
    int file;
    string line;
    logic [31:0] word;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n" || line[0] == " ") continue;
      if ($sscanf(line, "%h", word) == 1) words.push_back(word);
    end
    $fclose(file);
  endfunction

  function automatic void read_case(input string name);
    string folder;
    string path;
    string line;
    string key;
    string text;
    int file;
    int first;
    longint second;
    logic [31:0] value;
    longint previous [NUM_QUEUES];
    folder = {case_root, "/", name};
    read_hex({folder, "/program.hex"}, program_words);
    read_hex({folder, "/dmem.hex"}, dmem_words);
    if (program_words.size() == 0 || program_words.size() > 2048)
      fail($sformatf("%s: program of %0d words", name, program_words.size()));
    if (dmem_words.size() != 256)
      fail($sformatf("%s: dmem.hex has %0d words, expected 256", name, dmem_words.size()));
    check_index.delete();
    check_value.delete();
    case_queue.delete();
    case_stamp.delete();
    case_codeword.delete();
    has_count = 0;
    has_sticky = 0;
    has_halt_pc = 0;
    has_timeline = 0;
    case_cycles = 0;
    case_delay = 1;
    case_mark_queue = -1;
    case_mark_stamp = 0;
    case_depth = 0;
    stalled_timeline.delete();
    stalled_index.delete();
    stalled_value.delete();
    late_step_cycle.delete();
    late_step_count.delete();
    for (int qubit = 0; qubit < QUBITS; qubit++) case_results[qubit] = "";
    for (int queue = 0; queue < NUM_QUEUES; queue++) previous[queue] = -1;
    path = {folder, "/expect.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      key = "";
      if ($sscanf(line, "%s", key) < 1 || key.len() == 0 || key[0] == "#") continue;
      if (key == "end") break;
      if (key == "readout") begin
        void'($sscanf(line, "%s %d", key, case_delay));
        if (case_delay < 1) fail($sformatf("%s: readout delay %0d", name, case_delay));
      end else if (key == "result") begin
        void'($sscanf(line, "%s %d %s", key, first, text));
        if (first < 0 || first >= QUBITS) fail($sformatf("%s: result for qubit %0d", name, first));
        else case_results[first] = text;
      end else if (key == "cw") begin
        void'($sscanf(line, "%s %d %d %h", key, first, second, value));
        if (first < 1 || first > NUM_QUEUES) begin
          fail($sformatf("%s: codeword for queue %0d", name, first));
        end else begin
          if (second < previous[first-1]) fail($sformatf("%s: stamps of queue %0d out of order", name, first));
          previous[first-1] = second;
          case_queue.push_back(first - 1);
          case_stamp.push_back(second);
          case_codeword.push_back(value[7:0]);
        end
      end else if (key == "dmem") begin
        void'($sscanf(line, "%s %d %h", key, first, value));
        check_index.push_back(first);
        check_value.push_back(value);
      end else if (key == "count") begin
        void'($sscanf(line, "%s %d %d", key, expected_late, expected_pended));
        has_count = 1;
      end else if (key == "sticky") begin
        void'($sscanf(line, "%s %h", key, expected_sticky));
        has_sticky = 1;
      end else if (key == "halt_pc") begin
        void'($sscanf(line, "%s %h", key, expected_halt_pc));
        has_halt_pc = 1;
      end else if (key == "cycles") begin
        void'($sscanf(line, "%s %d", key, case_cycles));
      end else if (key == "timeline") begin
        void'($sscanf(line, "%s %d", key, expected_timeline));
        has_timeline = 1;
      end else if (key == "feedback") begin
        void'($sscanf(line, "%s %d %d", key, case_mark_queue, case_mark_stamp));
        case_mark_queue = case_mark_queue - 1;
      end else if (key == "depth") begin
        void'($sscanf(line, "%s %d", key, case_depth));
      end else if (key == "stalled") begin
        void'($sscanf(line, "%s %d %d %h", key, second, first, value));
        stalled_timeline.push_back(second);
        stalled_index.push_back(first);
        stalled_value.push_back(value);
      end else if (key == "late_cycle") begin
        void'($sscanf(line, "%s %d %d", key, second, first));
        late_step_cycle.push_back(second);
        late_step_count.push_back(first);
      end else begin
        fail($sformatf("%s: unknown line '%s'", name, key));
      end
    end
    $fclose(file);
    if (case_cycles <= 0) fail($sformatf("%s: no cycles line", name));
    if (case_depth != 0 && case_depth != QUEUE_DEPTH) begin
      fail($sformatf("%s: the case is for queue depth %0d, the testbench is built for %0d", name, case_depth, QUEUE_DEPTH));
      stop_requested = 1;
    end
    $display("[%0t] case %s: %0d instructions, %0d codewords expected", $time, name, program_words.size(), case_queue.size());
  endfunction

  // Arm the codeword check and the discriminator for the loaded case
  function automatic void arm_case(bit prefix);
    int queue;
    clear_expected();
    for (int index = 0; index < case_queue.size(); index++) begin
      queue = case_queue[index];
      if (expected_tail[queue] == MAX_EXPECTED) begin
        fail($sformatf("more than %0d codewords expected on queue %0d", MAX_EXPECTED, queue + 1));
        break;
      end
      expected_stamp[queue][expected_tail[queue]] = case_stamp[index];
      expected_codeword[queue][expected_tail[queue]] = case_codeword[index];
      expected_tail[queue]++;
    end
    readout_delay = case_delay;
    for (int qubit = 0; qubit < QUBITS; qubit++) begin
      result_text[qubit] = case_results[qubit];
      result_next[qubit] = 0;
    end
    mark_queue = case_mark_queue;
    mark_stamp = case_mark_stamp;
    prefix_mode = prefix;
    expect_on = 1;
  endfunction

  function automatic bit legal_status(logic [31:0] value);
    return value == STATUS_RUNNING || value == STATUS_DRAINING || value == STATUS_IDLE;
  endfunction

  // Case steps: one process runs them, the runs post commands to it
  localparam int STEP_LOAD = 0;
  localparam int STEP_START = 1;
  localparam int STEP_WAIT = 2;
  localparam int STEP_FINISH = 3;

  bit step_request = 0;
  int step_kind;
  string step_case;
  bit step_flag;
  longint start_cycle;
  logic [31:0] timeline_end;

  always begin
    logic [31:0] status;
    int remaining;
    wait (step_request);
    case (step_kind)

      // Load the program and data through the host port
      STEP_LOAD: begin
        read_case(step_case);
        for (int index = 0; index < program_words.size(); index++)
          write_word(32'(index * 4), program_words[index]);
        for (int index = 0; index < dmem_words.size(); index++)
          write_word(DMEM_BASE + 32'(index * 4), dmem_words[index]);
        for (int index = 0; index < program_words.size(); index++) begin
          if (step_flag || index == 0 || index == program_words.size() - 1)
            expect_word(32'(index * 4), program_words[index], $sformatf("%s instruction %0d", step_case, index));
        end
        expect_word(DMEM_BASE + 32'd1020, dmem_words[255], $sformatf("%s data word 255", step_case));
      end

      // Start from word 0; the flag accepts a program cut short
      STEP_START: begin
        write_word(START_PC, 32'd0);
        arm_case(step_flag);
        start_cycle = cycle;
        write_word(CTRL, CTRL_START);
        $display("[%0t] case %s started", $time, step_case);
      end

      STEP_WAIT: begin
        forever begin
          read_word(STATUS, status);
          if (!legal_status(status)) fail($sformatf("%s: STATUS %h", step_case, status));
          if (status == STATUS_IDLE) break;
          if (cycle - start_cycle > case_cycles) begin
            fail($sformatf("%s: not idle %0d cycles after START", step_case, case_cycles));
            stop_requested = 1;
            wait (0);
          end
          hclk_cycles(20);
        end
        $display("[%0t] case %s idle after about %0d cycles", $time, step_case, cycle - start_cycle);
      end

      // Compare the end state with the case
      STEP_FINISH: begin
        while (pulse_cycle.size() > 0) clk_cycles(1);
        clk_cycles(4);
        remaining = 0;
        for (int queue = 0; queue < NUM_QUEUES; queue++) remaining += expected_tail[queue] - expected_head[queue];
        if (step_flag && !prefix_mode && remaining > 0)
          fail($sformatf("%s: %0d expected codewords never played", step_case, remaining));
        expect_on = 0;
        read_word(TIMELINE, timeline_end);
        expect_word(TIMELINE, timeline_end, $sformatf("%s: TIMELINE stopped in idle", step_case));
        // The timeline stops no earlier than 6 past the last stamp played
        if (locked && longint'(timeline_end) < last_stamp_played + 6)
          fail($sformatf("%s: TIMELINE %0d at idle, yet stamp %0d played", step_case, timeline_end, last_stamp_played));
        if (has_timeline && timeline_end !== expected_timeline)
          fail($sformatf("%s: TIMELINE %0d at idle, expected %0d", step_case, timeline_end, expected_timeline));
        for (int index = 0; index < check_index.size(); index++)
          expect_word(DMEM_BASE + 32'(4 * check_index[index]), check_value[index], $sformatf("%s: data word %0d", step_case, check_index[index]));
        if (has_count) begin
          expect_word(LATE_COUNT, 32'(expected_late), $sformatf("%s: LATE", step_case));
          expect_word(PENDED_COUNT, 32'(expected_pended), $sformatf("%s: PENDED", step_case));
        end
        if (has_sticky) expect_word(STICKY, expected_sticky, $sformatf("%s: STICKY", step_case));
        if (has_halt_pc) expect_word(HALT_PC, expected_halt_pc, $sformatf("%s: HALT_PC", step_case));
        expect_word(PENDING, 32'd0, $sformatf("%s: PENDING in idle", step_case));
        expect_word(RESULTS, 32'(model_results), $sformatf("%s: RESULTS", step_case));
        $display("[%0t] case %s checked: %0d codewords played, timeline %0d", $time, step_case, played.sum(), timeline_end);
      end

      default: fail($sformatf("unknown case step %0d", step_kind));
    endcase
    step_request = 0;
  end

  task automatic case_step(input int kind, input string name, input bit flag);
    step_kind = kind;
    step_case = name;
    step_flag = flag;
    step_request = 1;
    wait (!step_request);
  endtask

  task automatic load_case(input string name, input bit verify);
    case_step(STEP_LOAD, name, verify);
  endtask

  task automatic start_case(input bit prefix);
    case_step(STEP_START, step_case, prefix);
  endtask

  task automatic wait_idle();
    case_step(STEP_WAIT, step_case, 0);
  endtask

  task automatic finish_case(input bit check_codewords);
    case_step(STEP_FINISH, step_case, check_codewords);
  endtask

  // Read data words at the timelines that the case gives, while issue waits on a full queue
  task automatic check_stalled();
    logic [31:0] data;
    longint sum;
    sum = 0;
    for (int index = 0; index < stalled_timeline.size(); index++) begin
      while (!locked || cycle < timeline_zero + stalled_timeline[index]) begin
        if (cycle - start_cycle > case_cycles) begin
          fail($sformatf("%s: timeline %0d not reached", step_case, stalled_timeline[index]));
          return;
        end
        @(posedge clk);
      end
      read_word(DMEM_BASE + 32'(4 * stalled_index[index]), data);
      if (data !== stalled_value[index])
        fail($sformatf("%s: data word %0d read %h near timeline %0d with issue stalled, expected %h",
                       step_case, stalled_index[index], data, stalled_timeline[index], stalled_value[index]));
      sum += data;
    end
    $display("[%0t] case %s: %0d data words read with issue stalled, sum %0d", $time, step_case, stalled_timeline.size(), sum);
  endtask

  task automatic run_case(input string name);
    load_case(name, 0);
    start_case(0);
    if (stalled_timeline.size() > 0) check_stalled();
    wait_idle();
    finish_case(1);
  endtask

  // Workload figures
  task automatic report_ipc(input string name);
    logic [31:0] timeline_end;
    int count;
    count = 0;
    for (int index = 0; index < program_words.size(); index++) begin
      if (program_words[index] == 32'h0010_0073 || program_words[index] == 32'h0000_0073) break;
      if (program_words[index][6:0] == 7'b1100011 || program_words[index][6:0] == 7'b1101111 || program_words[index][6:0] == 7'b1100111)
        fail($sformatf("%s: instruction %0d jumps, so the count from the program does not hold", name, index));
      count++;
    end
    read_word(TIMELINE, timeline_end);
    if (timeline_end < 1000) fail($sformatf("%s: window of %0d cycles is shorter than 1000", name, timeline_end));
    $display("%0d instructions in %0d cycles from START to idle", count, timeline_end);
    $display("FIGURE ipc %0.2f", real'(count) / real'(timeline_end));

    // Every pair issues in one cycle; 24 cycles cover the pipeline's fill and the drain
    if (timeline_end > count / 2 + 24)
      fail($sformatf("%s: %0d cycles for %0d instructions that issue in pairs", name, timeline_end, count));
  endtask

  task automatic report_queue_rate();
    real lowest;
    real rate;
    lowest = 1.0e9;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (played[queue] == 0) begin
        rate = 0.0;
      end else begin
        rate = real'(played[queue]) / real'(last_play[queue] - first_play[queue] + 1);
      end
      $display("queue %0d: %0d codewords in %0d cycles", queue + 1, played[queue], last_play[queue] - first_play[queue] + 1);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE queue_rate %0.2f", lowest);
  endtask

  // Reset race monitor
  // A reset that falls between edges reaches the registers behind it at any phase. Where a net
  // that a register reads changes less than 1 ns before that register's clock edge, the watch
  // forces it to X across the edge. An if or case statement takes one branch on X, so with
  // race_split set the watch plays one of the splits instead (see qiu_tb_race_watch). The
  // forcing reaches inside the unit, so Verilator builds the bench without it.
  bit race_split = 0;

`ifndef VERILATOR
`define QIU_TB_RACE_NET(WATCH, LABEL, BITS, CLOCK, ENABLE, SOURCE, TARGET) \
  qiu_tb_race_watch #( \
    .WIDTH (BITS), \
    .NAME  (LABEL) \
  ) WATCH ( \
    .clock  (CLOCK), \
    .armed  (checks_on), \
    .enable (ENABLE), \
    .split  (race_split), \
    .source (SOURCE), \
    .tapped (), \
    .active (), \
    .value  () \
  ); \
  always @(posedge WATCH.active) force TARGET = WATCH.value; \
  always @(negedge WATCH.active) release TARGET;

  // A register behind a clock gate that the watched net enables. In a split the net keeps its
  // old value across the edge, and the register behaves as if its gate had taken the new
  // enable. Only a gate that closes can be played, by putting back what the register held.
`define QIU_TB_RACE_GATE(WATCH, ENABLE, HOLD, BITS, REGISTER) \
  logic HOLD``_enable; \
  logic [BITS-1:0] HOLD; \
  always @(posedge WATCH.tapped) begin \
    HOLD``_enable = ENABLE; \
    HOLD = REGISTER; \
  end \
  always @(negedge WATCH.tapped) begin \
    if (WATCH.forces > 0 && HOLD``_enable === 1'b0) REGISTER = HOLD; \
  end

  // The kit's SRAM model ignores an access whose enable, write enable or address is unknown.
  // After a forced edge the watch therefore writes X into every bit that such a write could
  // change, and into the read data where a read could have taken place.
`define QIU_TB_RACE_SRAM(WATCH, LABEL, WRAPPER, ADDRESS_BITS, DATA_BITS) \
  qiu_tb_race_watch #( \
    .WIDTH (2 + ADDRESS_BITS + 2 * DATA_BITS), \
    .NAME  (LABEL) \
  ) WATCH ( \
    .clock  (clk), \
    .armed  (checks_on), \
    .enable (1'b1), \
    .split  (1'b0), \
    .source ({WRAPPER.enable, WRAPPER.write, WRAPPER.address, WRAPPER.write_data, WRAPPER.write_mask}), \
    .tapped (), \
    .active (), \
    .value  () \
  ); \
  always @(posedge WATCH.active) begin \
    force WRAPPER.u_macro.A_MEN = WATCH.value[1 + ADDRESS_BITS + 2 * DATA_BITS]; \
    force WRAPPER.u_macro.A_WEN = WATCH.value[ADDRESS_BITS + 2 * DATA_BITS]; \
    force WRAPPER.u_macro.A_REN = ~WATCH.value[ADDRESS_BITS + 2 * DATA_BITS]; \
    force WRAPPER.u_macro.A_ADDR = WATCH.value[2 * DATA_BITS +: ADDRESS_BITS]; \
    force WRAPPER.u_macro.A_DIN = WATCH.value[DATA_BITS +: DATA_BITS]; \
    force WRAPPER.u_macro.A_BM = WATCH.value[0 +: DATA_BITS]; \
  end \
  always @(negedge WATCH.active) begin \
    logic enable; \
    logic write; \
    logic [ADDRESS_BITS-1:0] address; \
    logic [DATA_BITS-1:0] data; \
    logic [DATA_BITS-1:0] mask; \
    logic [DATA_BITS-1:0] word; \
    int reached; \
    {enable, write, address, data, mask} = WATCH.value; \
    if (WATCH.forces > 0) begin \
      reached = 0; \
      if (enable !== 1'b0 && write !== 1'b0 && (enable !== 1'b1 || write !== 1'b1 || $isunknown(address))) begin \
        for (int index = 0; index < 2 ** ADDRESS_BITS; index++) begin \
          if (index[ADDRESS_BITS-1:0] ==? address) begin \
            word = WRAPPER.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index]; \
            WRAPPER.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = word ^ ((word ^ data) & mask & 'x); \
            reached++; \
          end \
        end \
      end \
      if (enable !== 1'b0 && write !== 1'b1 && ($isunknown(enable) || $isunknown(write) || $isunknown(address))) \
        WRAPPER.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x; \
      if (reached > 0) $display("[%0t] race: %s may have written any of %0d words", $time, LABEL, reached); \
      release WRAPPER.u_macro.A_MEN; \
      release WRAPPER.u_macro.A_WEN; \
      release WRAPPER.u_macro.A_REN; \
      release WRAPPER.u_macro.A_ADDR; \
      release WRAPPER.u_macro.A_DIN; \
      release WRAPPER.u_macro.A_BM; \
    end \
  end

  // Watch what the fabric side reads of the core. The read data and the error are taken only
  // with the acknowledge, so they are watched only while the fabric side sees it.
  `QIU_TB_RACE_NET(race_core_ready, "u_ahb.core_ready", 1, hclk, 1'b1,
                   dut.u_ahb.u_core_reset_sync.sync_rst_n, dut.u_ahb.core_ready)
  `QIU_TB_RACE_NET(race_acknowledge, "u_ahb.acknowledge", 1, hclk, 1'b1,
                   dut.u_ahb.u_acknowledge_sync.sync_out, dut.u_ahb.acknowledge)
  `QIU_TB_RACE_NET(race_bridge_error, "u_ahb.bridge_error", 1, hclk, dut.u_ahb.acknowledge,
                   dut.bridge_error, dut.u_ahb.bridge_error)
  `QIU_TB_RACE_NET(race_bridge_rdata, "u_ahb.bridge_rdata", 32, hclk, dut.u_ahb.acknowledge,
                   dut.bridge_rdata, dut.u_ahb.bridge_rdata)

  `QIU_TB_RACE_GATE(race_core_ready, dut.u_ahb.rdata_load, race_ready_rdata, 32, dut.u_ahb.hrdata)
  `QIU_TB_RACE_GATE(race_core_ready, dut.u_ahb.accept, race_ready_region, 2, dut.u_ahb.bridge_region)
  `QIU_TB_RACE_GATE(race_core_ready, dut.u_ahb.accept, race_ready_index, 11, dut.u_ahb.bridge_index)
  `QIU_TB_RACE_GATE(race_core_ready, dut.u_ahb.accept, race_ready_write, 1, dut.u_ahb.bridge_write)
  `QIU_TB_RACE_GATE(race_acknowledge, dut.u_ahb.rdata_load, race_acknowledge_rdata, 32, dut.u_ahb.hrdata)

  // Watch the request as the core reads it
  `QIU_TB_RACE_NET(race_request_seen, "u_host.request_seen", 1, clk, 1'b1,
                   dut.u_host.u_request_sync.sync_out, dut.u_host.request_seen)
  `QIU_TB_RACE_GATE(race_request_seen, dut.u_host.accept, race_request_region, 2, dut.u_host.copy_region)
  `QIU_TB_RACE_GATE(race_request_seen, dut.u_host.accept, race_request_index, 11, dut.u_host.copy_index)
  `QIU_TB_RACE_GATE(race_request_seen, dut.u_host.accept, race_request_write, 1, dut.u_host.copy_write)
  `QIU_TB_RACE_GATE(race_request_seen, dut.u_host.accept, race_request_wdata, 32, dut.u_host.copy_wdata)

  // Watch the pins of the memory macros
  `QIU_TB_RACE_SRAM(race_imem0, "u_imem0 pins", dut.u_imem0, 9, 64)
  `QIU_TB_RACE_SRAM(race_imem1, "u_imem1 pins", dut.u_imem1, 9, 64)
  `QIU_TB_RACE_SRAM(race_dmem, "u_dmem pins", dut.u_dmem, 8, 32)

  // A race in the unit as it stands is a fault, whatever the run checks after it
  function automatic void race_report();
    int forces;
    forces = race_core_ready.forces + race_acknowledge.forces + race_bridge_error.forces + race_bridge_rdata.forces
             + race_request_seen.forces + race_imem0.forces + race_imem1.forces + race_dmem.forces;
    $display("race monitor: %0d edges forced", forces);
    if (forces > 0) fail($sformatf("%0d nets changed less than 1 ns before an edge of the clock that reads them", forces));
  endfunction
`endif

  // Runs
  string feedback_cases [3] = '{"feedback_edge", "feedback", "early_result"};

  task automatic run_workload();
    run_case("dual_issue");
    report_ipc("dual_issue");
    run_case("codeword_burst");
    report_queue_rate();
    run_listed("workload,play_loop");
  endtask

  // Measure the result to trigger bound on each case that marks its edge entry
  task automatic run_feedback();
    longint worst;
    int marked;
    worst = -1;
    marked = 0;
    foreach (feedback_cases[index]) begin
      run_case(feedback_cases[index]);
      if (case_mark_queue >= 0) begin
        marked++;
        if (mark_gap < 0) fail($sformatf("%s: the marked codeword did not play", feedback_cases[index]));
        else $display("%s: result to trigger %0d cycles", feedback_cases[index], mark_gap);
        if (mark_gap > worst) worst = mark_gap;
      end
    end
    if (marked == 0) fail("no feedback case marks its edge entry");
    else $display("FIGURE feedback_cycles %0d", worst);
    if (worst > 4) fail($sformatf("result to trigger took %0d cycles", worst));
  endtask

  // Two transfers back to back: the second address phase overlaps the first data phase
  task automatic ahb_pair(input bit write0, input logic [31:0] address0, input logic [31:0] wdata0,
                          input bit write1, input logic [31:0] address1, input logic [31:0] wdata1,
                          output logic [31:0] rdata0, output int response0,
                          output logic [31:0] rdata1, output int response1);
    logic ready;
    logic response_bit;
    logic reset_high;
    hclk_edge(ready, response_bit, rdata0, reset_high);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address0;
    hwrite <= write0;
    hsize <= 3'd2;
    do hclk_edge(ready, response_bit, rdata0, reset_high); while (ready !== 1'b1);
    haddr <= address1;
    hwrite <= write1;
    hwdata <= write0 ? wdata0 : $urandom;
    do hclk_edge(ready, response_bit, rdata0, reset_high); while (ready !== 1'b1);
    response0 = response_bit ? ERROR : OKAY;
    bus_idle();
    hwdata <= write1 ? wdata1 : $urandom;
    do hclk_edge(ready, response_bit, rdata1, reset_high); while (ready !== 1'b1);
    response1 = response_bit ? ERROR : OKAY;
  endtask

  // Cases of a run, one folder each
  task automatic run_listed(input string list);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) run_case(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  realtime crossing_done;

  // Wait for the count-th edge of a clock after a time. An edge at that very time is not
  // counted, because it does not see what the other clock launched then.
  task automatic clk_edges_after(input realtime start, input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if ($realtime > start) seen++;
    end
  endtask

  task automatic hclk_edges_after(input realtime start, input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge hclk);
      if ($realtime > start) seen++;
    end
  endtask

  // Release the core reset between hclk edges and place one transfer whose address phase ends
  // at a given hclk edge after the core's own release. Edge 2, at which the release reaches
  // hclk, must still end with ERROR and leave no trace, and edge 3 is the first that is done.
  task automatic release_probe(input realtime offset, input int edge_count, input bit write, input int index);
    logic [31:0] data;
    logic [31:0] wdata;
    int response;
    realtime released;
    @(posedge hclk);
    #3.7;
    rst_n = 1'b0;
    hclk_cycles(3);
    @(posedge hclk);
    #(offset);
    rst_n = 1'b1;
    released = $realtime;
    clk_edges_after(released, 2);
    hclk_edges_after($realtime, edge_count - 1);
    #1;
    wdata = 32'hC0DE_0000 | 32'(16 * index + edge_count);
    ahb_access(0, write, DMEM_BASE + 32'(4 * index), wdata, 3'd2, data, response);
    if ((edge_count < 3) != (response == ERROR))
      fail($sformatf("%s whose address phase ends at hclk edge %0d after the core's release (rst_n up %0.1f ns after an hclk edge) ended with %s",
                     write ? "write" : "read", edge_count, offset, response == ERROR ? "ERROR" : "OKAY"));
    if (write)
      expect_word(DMEM_BASE + 32'(4 * index), edge_count < 3 ? dmem_words[index] : wdata, "data word of a write right after a core reset");
    else if (edge_count >= 3 && data !== dmem_words[index])
      fail($sformatf("read right after a core reset returned %h, expected %h", data, dmem_words[index]));
  endtask

  // Core reset in mid-traffic
  task automatic run_reset_core();
    logic [31:0] data;
    int response;
    bit accepted;
    load_case("store_stream", 0);
    start_case(1);
    clk_cycles(250);

    // A host write waits behind the stores while the core enters reset
    $display("[%0t] core reset with a host write in flight", $time);
    fork
      ahb_access(1, 1, DMEM_BASE + 32'd80, 32'h1234_5678, 3'd2, data, response);
      begin
        hclk_cycles(8);
        #3.7;
        rst_n = 1'b0;
      end
    join
    if (response != ERROR) fail("host write in flight at core reset did not end with ERROR");

    // Transfers into the core fail while it is in reset
    park_on_unit = 1'b1;
    expect_error(1, DMEM_BASE + 32'd84, 3'd2, "data write during core reset");
    expect_error(0, STATUS, 3'd2, "STATUS read during core reset");
    expect_error(1, START_PC, 3'd2, "START_PC write during core reset");
    expect_error(1, 32'h0000_0100, 3'd2, "instruction write during core reset");
    hclk_cycles(4);
    park_on_unit = 1'b0;

    // Release between hclk edges with the next address phase already on the bus
    @(posedge hclk);
    #4.2;
    crossing_done = 0;
    rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        @(posedge hclk);
        @(posedge hclk);
        crossing_done = $realtime;
      end
    join_none
    ahb_access(0, 1, DMEM_BASE + 32'd88, 32'hFEED_0022, 3'd2, data, response);
    if (response != ERROR) fail("transfer in the first hclk cycle after rst_n rises did not end with ERROR");
    $display("[%0t] first transfer after the core reset ended with %s", $time, response == ERROR ? "ERROR" : "OKAY");

    // Every transfer after the release has crossed is done
    accepted = 0;
    for (int attempt = 0; attempt < 12 && !accepted; attempt++) begin
      ahb_access(1, 0, START_PC, 32'd0, 3'd2, data, response);
      if (response == OKAY) begin
        accepted = 1;
        if (data !== 32'd0) fail($sformatf("START_PC %h after core reset", data));
        $display("[%0t] transfers accepted again, %0d attempts after the first", $time, attempt + 1);
      end else if (crossing_done != 0 && address_time > crossing_done) begin
        fail("transfer ended with ERROR after the core reset release had crossed");
      end
    end
    if (!accepted) fail("no transfer accepted after the core reset");

    // Core state is reset and memories are kept
    expect_word(STATUS, STATUS_IDLE, "STATUS after core reset");
    expect_word(TIMELINE, 32'd0, "TIMELINE after core reset");
    expect_word(RESULTS, 32'd0, "RESULTS after core reset");
    expect_word(PENDING, 32'd0, "PENDING after core reset");
    expect_word(LATE_COUNT, 32'd0, "LATE after core reset");
    expect_word(PENDED_COUNT, 32'd0, "PENDED after core reset");
    expect_word(STICKY, 32'd0, "STICKY after core reset");
    expect_word(DMEM_BASE + 32'd80, dmem_words[20], "data word written in flight at core reset");
    expect_word(DMEM_BASE + 32'd84, dmem_words[21], "data word written during core reset");
    expect_word(DMEM_BASE + 32'd88, dmem_words[22], "data word written right after core reset");
    read_word(DMEM_BASE + 32'd400, data);
    if (data === dmem_words[100]) fail("data word stored before the core reset was lost");

    // Rerun without reloading: registers read 0 and the program is intact
    for (int index = 64; index < 95; index++)
      write_word(DMEM_BASE + 32'(4 * index), 32'hDEAD_0000 | 32'(index));
    clk_cycles(20);
    if (cw_codeword !== '0) fail("codewords not 0 after core reset");
    start_case(0);
    wait_idle();
    finish_case(1);

    // Core reset in the data phase of a write, before its request reaches the core
    $display("[%0t] core reset in the data phase of a write", $time);
    fork
      ahb_access(1, 1, DMEM_BASE + 32'd92, 32'hFACE_0023, 3'd2, data, response);
      begin
        hclk_cycles(2);
        #5.0;
        rst_n = 1'b0;
      end
    join
    if (response != ERROR) fail("write with a core reset in its data phase did not end with ERROR");
    hclk_cycles(3);
    #4.2;
    rst_n = 1'b1;
    clk_cycles(2);
    hclk_cycles(3);
    expect_word(DMEM_BASE + 32'd92, dmem_words[23], "data word of the write cut by the core reset");

    // First transfer done after a core reset, at eight phases of the release against hclk
    $display("[%0t] transfers at the second and third hclk edge after the core's release", $time);
    for (int step = 0; step < 8; step++) begin
      for (int edge_count = 2; edge_count <= 3; edge_count++) begin
        release_probe(0.4 + 2.4 * step, edge_count, 1, 30 + step);
        release_probe(0.4 + 2.4 * step, edge_count, 0, 40 + step);
      end
    end

    // Core reset with clk stopped: the fabric side takes the fall of rst_n without clk and
    // answers transfers into the core with ERROR at once
    $display("[%0t] core reset with clk stopped", $time);
    @(negedge clk);
    clk_stopped = 1;
    hclk_cycles(3);
    rst_n = 1'b0;
    hclk_cycles(4);
    bus_post(1, 0, STATUS, 32'd0, 3'd2, CHECK_ERROR_AT_ONCE, 32'd0, "STATUS read with clk stopped and rst_n low");
    bus_post(1, 1, DMEM_BASE + 32'd96, 32'h5700_0024, 3'd2, CHECK_ERROR_AT_ONCE, 32'd0, "data write with clk stopped and rst_n low");
    hclk_cycles(2);
    clk_stopped = 0;
    core_reset_recover();
    expect_word(STATUS, STATUS_IDLE, "STATUS after a core reset with clk stopped");
  endtask

  // Write, then pull hresetn low a given time after the hclk edge that raises the write's
  // request. The core takes the request at the third clk edge after it, so a cut before that
  // edge must leave the old value and a cut after it must let the write land once.
  task automatic fabric_cut_write(input int edges, input realtime delay, input bit to_register, input int index);
    logic [31:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int response;
    realtime raised;
    address = to_register ? START_PC : DMEM_BASE + 32'(4 * index);
    old_value = to_register ? 32'h0000_0C00 + 32'(4 * index) : 32'h0A0A_0000 | 32'(index);
    new_value = to_register ? 32'h0000_1000 + 32'(4 * index) : 32'h0B0B_0000 | 32'(index);
    write_word(address, old_value);
    hclk_cycles(6);

    // The address phase ends at the next hclk edge and the first data-phase cycle at the one after
    @(posedge hclk);
    #1;
    fork
      ahb_access(0, 1, address, new_value, 3'd2, data, response);
      begin
        @(posedge hclk);
        @(posedge hclk);
        raised = $realtime;
        clk_edges_after(raised, edges);
        #(delay);
        hresetn = 1'b0;
      end
    join
    if (response != ABORTED) fail($sformatf("write to %h ended before hresetn fell %0d clk edges after its request", address, edges));
    hclk_cycles(2);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hclk_cycles(6);
    expect_word(address, edges >= 3 ? new_value : old_value,
                $sformatf("%s after hresetn fell %0.1f ns after clk edge %0d of its write's request",
                          to_register ? "START_PC" : "data word", delay, edges));
  endtask

  // Fabric reset in mid-traffic
  task automatic run_reset_fabric();
    logic [31:0] data;
    int response;
    load_case("store_stream", 0);
    start_case(0);
    clk_cycles(250);

    // Host write X waits behind the stores when the fabric resets
    $display("[%0t] fabric reset with a host write in flight", $time);
    fork
      ahb_access(1, 1, DMEM_BASE + 32'h40, 32'hCAFE_0040, 3'd2, data, response);
      begin
        hclk_cycles(10);
        #2.9;
        hresetn = 1'b0;
      end
    join
    if (response != ABORTED) fail("host write finished before the fabric reset, so the stores did not hold it");
    hclk_cycles(3);

    // The first transfer after release writes Y
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_access(0, 1, DMEM_BASE + 32'h80, 32'hBEEF_0080, 3'd2, data, response);
    if (response != OKAY) fail("first transfer after hresetn rises did not end with OKAY");
    expect_word(DMEM_BASE + 32'h40, 32'hCAFE_0040, "write started before the fabric reset");
    expect_word(DMEM_BASE + 32'h80, 32'hBEEF_0080, "first write after the fabric reset");

    // Neither access runs again later
    write_word(DMEM_BASE + 32'h40, 32'h1111_0040);
    write_word(DMEM_BASE + 32'h80, 32'h2222_0080);
    clk_cycles(200);
    expect_word(DMEM_BASE + 32'h40, 32'h1111_0040, "word 0x40 overwritten later");
    expect_word(DMEM_BASE + 32'h80, 32'h2222_0080, "word 0x80 overwritten later");

    // A read in flight leaves no data for the next transfer
    for (int delay = 0; delay < 4; delay++) begin
      fork
        ahb_access(1, 0, DMEM_BASE + 32'd20, 32'd0, 3'd2, data, response);
        begin
          hclk_cycles(1 + delay);
          #1.3;
          hresetn = 1'b0;
        end
      join
      hclk_cycles(2);
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      ahb_access(0, 0, DMEM_BASE + 32'd24, 32'd0, 3'd2, data, response);
      if (response != OKAY || data !== dmem_words[6])
        fail($sformatf("read after a fabric reset %0d cycles into a read returned %h, expected %h", delay, data, dmem_words[6]));
    end

    wait_idle();
    finish_case(1);
    expect_word(DMEM_BASE + 32'h40, 32'h1111_0040, "word 0x40 at the end");

    // Fabric reset while idle, then a transfer at the first edge
    @(posedge hclk);
    #7.0;
    hresetn = 1'b0;
    hclk_cycles(2);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_access(0, 0, DMEM_BASE + 32'h80, 32'd0, 3'd2, data, response);
    if (response != OKAY || data !== 32'h2222_0080) fail("read at the first edge after an idle fabric reset");

    // Sweep a one-edge fabric reset across the end of a read, so that the acknowledge of the old
    // read is still in its synchronizer when the next read starts at the first edge
    $display("[%0t] short fabric resets across the end of a read", $time);
    for (int step = 0; step < 120; step++) begin
      fork
        ahb_access(1, 0, DMEM_BASE + 32'd28, 32'd0, 3'd2, data, response);
        begin
          hclk_cycles(2);
          #(0.35 + 1.3 * step);
          hresetn = 1'b0;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      ahb_access(0, 0, DMEM_BASE + 32'd24, 32'd0, 3'd2, data, response);
      if (response != OKAY || data !== dmem_words[6])
        fail($sformatf("read at the first edge after a fabric reset %0.1f ns into a read returned %h, expected %h",
                       0.35 + 1.3 * step, data, dmem_words[6]));
    end

    // A register read at the first edge after a fabric reset waits two more edges
    for (int step = 0; step < 16; step++) begin
      hclk_cycles(1);
      #(0.35 + 1.1 * step);
      hresetn = 1'b0;
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      bus_post(0, 0, START_PC, 32'd0, 3'd2, CHECK_VALUE, 32'd0, "START_PC read at the first edge after a fabric reset");
    end

    // Cut writes on both sides of the clk edge at which the core takes their request
    $display("[%0t] fabric resets around the core's take of a write", $time);
    for (int edges = 1; edges <= 4; edges++) begin
      fabric_cut_write(edges, 1.5, 0, 48 + 2 * edges);
      fabric_cut_write(edges, clk_period_ns - 1.5, 0, 49 + 2 * edges);
      fabric_cut_write(edges, 1.5, 1, 48 + 2 * edges);
      fabric_cut_write(edges, clk_period_ns - 1.5, 1, 49 + 2 * edges);
    end
    write_word(START_PC, 32'd0);
  endtask

  // Reset races
  // Each of these resets falls 300 ps before a clock edge. The monitor above turns the fall
  // into X, or into a split, wherever a register of the other side would see it between edges.
  localparam realtime RACE_LEAD = 0.3;

  // Release the core reset between hclk edges and wait until transfers are done again
  task automatic core_reset_recover();
    hclk_cycles(3);
    @(posedge hclk);
    #4.2;
    rst_n = 1'b1;
    clk_edges_after($realtime, 2);
    hclk_edges_after($realtime, 3);
    #1;
  endtask

  // Repeat a transfer 20 hclk cycles after a like one, which puts it within 30 ps of the same
  // phase of clk, and pull rst_n 300 ps before an hclk edge counted from the edge at which the
  // first one ended its wait states (offset 0)
  task automatic bus_race(input bit write, input logic [31:0] probe, input logic [31:0] address,
                          input logic [31:0] wdata, input int offset, output logic [31:0] rdata,
                          output int response);
    logic [31:0] data;
    realtime start;
    int waits;
    @(posedge hclk);
    #1;
    start = $realtime;
    ahb_access(0, write, probe, wdata ^ 32'hFFFF_FFFF, 3'd2, data, response);
    if (response != OKAY) fail($sformatf("transfer to %h before a core reset race ended with ERROR", probe));
    waits = bus_waits;
    while ($realtime < start + 20 * 20.0 - 2.0) @(posedge hclk);
    #1;
    fork
      ahb_access(0, write, address, wdata, 3'd2, rdata, response);
      begin
        repeat (waits + offset - 1) @(posedge hclk);
        #(20.0 - RACE_LEAD);
        rst_n = 1'b0;
      end
    join
  endtask

  // rst_n falls around the hclk edge at which a RESULTS read and a data write take the
  // acknowledge, once with X and once split. An OKAY must come with the access done, and an
  // ERROR may leave a write that the core did before its reset edge.
  task automatic race_bus();
    logic [31:0] data;
    logic [31:0] results;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int response;
    int okays;
    int index;
    $display("[%0t] core reset races on the fabric side", $time);
    load_case("feedback_edge", 0);
    for (int split = 1; split >= 0; split--) begin
      race_split = split;
      okays = 0;
      for (int offset = -2; offset <= 1; offset++) begin
        start_case(0);
        wait_idle();
        finish_case(1);
        results = 32'(model_results);
        bus_race(0, START_PC, RESULTS, 32'd0, offset, data, response);
        if (response == OKAY) okays++;
        if (response == OKAY && data !== results)
          fail($sformatf("RESULTS read cut by rst_n %0d hclk edges from its end ended with OKAY and %h, expected %h",
                         offset, data, results));
        core_reset_recover();
      end
      $display("[%0t] %0d of 4 RESULTS reads cut by rst_n ended with OKAY", $time, okays);

      okays = 0;
      for (int offset = -2; offset <= 1; offset++) begin
        index = 100 + 10 * split + offset;
        old_value = dmem_words[index];
        new_value = 32'h5EED_0000 | 32'(index);
        bus_race(1, DMEM_BASE + 32'd40, DMEM_BASE + 32'(4 * index), new_value, offset, data, response);
        if (response == OKAY) okays++;
        core_reset_recover();
        read_word(DMEM_BASE + 32'(4 * index), data);
        if (response == OKAY && data !== new_value)
          fail($sformatf("write cut by rst_n %0d hclk edges from its end ended with OKAY, yet the word holds %h", offset, data));
        else if (data !== new_value && data !== old_value)
          fail($sformatf("write cut by rst_n %0d hclk edges from its end left %h, expected %h or %h",
                         offset, data, old_value, new_value));
      end
      $display("[%0t] %0d of 4 writes cut by rst_n ended with OKAY", $time, okays);
    end
    race_split = 0;
  endtask

  // hresetn falls before the clk edge at which the core takes a STATUS read, and before the
  // next one, once with X and once split. The write before the read must not land again over
  // the program's store.
  task automatic race_fabric();
    logic [31:0] data;
    int response;
    realtime raised;
    $display("[%0t] fabric reset races on the core side", $time);
    load_case("late_store", 0);
    for (int split = 1; split >= 0; split--) begin
      race_split = split;
      for (int edges = 2; edges <= 3; edges++) begin
        start_case(0);
        write_word(DMEM_BASE + 32'h40, 32'h600D_F00D);
        clk_cycles(420);
        @(posedge hclk);
        #1;
        fork
          ahb_access(0, 0, STATUS, 32'd0, 3'd2, data, response);
          begin
            @(posedge hclk);
            raised = $realtime;
            clk_edges_after(raised, edges);
            #(clk_period_ns - RACE_LEAD);
            hresetn = 1'b0;
          end
        join
        if (response != ABORTED) fail($sformatf("STATUS read ended before hresetn fell before clk edge %0d of its request", edges + 1));
        hclk_cycles(2);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        hclk_cycles(6);
        expect_word(DMEM_BASE + 32'h40, 32'h0C0F_FEE0,
                    $sformatf("data word 16 after hresetn fell before clk edge %0d of a STATUS read", edges + 1));
        expect_word(STATUS, STATUS_IDLE, "STATUS after the fabric reset");
        wait_idle();
        finish_case(1);
      end
    end
    race_split = 0;

    // A write whose take the fabric reset precedes by 3 ns is never done
    fabric_cut_write(2, clk_period_ns - 3.0, 0, 70);
    fabric_cut_write(2, clk_period_ns - 3.0, 1, 71);
    write_word(START_PC, 32'd0);
  endtask

  // rst_n falls before clk edges 3 to 7 after the request of a host IMEM write, the fifth
  // ending its grant cycle, and inside a stream of stores with a host DMEM write waiting.
  // Only the write in flight may land, and the stores done are those ahead of the reset edge.
  task automatic race_memories();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] stored [int];
    int response;
    int index;
    int landed;
    int done;
    bit stopped;
    realtime raised;
    $display("[%0t] core reset races at the memories", $time);
    for (int word = 0; word < 64; word++) write_word(32'(4 * word), 32'h1300_0013 | 32'(word << 7));
    landed = 0;
    for (int edges = 3; edges <= 7; edges++) begin
      index = 64 + 9 * edges;
      write_word(32'(4 * index), 32'h0BAD_0000 | 32'(index));
      hclk_cycles(4);
      @(posedge hclk);
      #1;
      fork
        ahb_access(0, 1, 32'(4 * index), 32'h600D_0000 | 32'(index), 3'd2, data, response);
        begin
          @(posedge hclk);
          @(posedge hclk);
          raised = $realtime;
          clk_edges_after(raised, edges - 1);
          #(clk_period_ns - RACE_LEAD);
          rst_n = 1'b0;
        end
      join
      core_reset_recover();
      read_word(32'(4 * index), data);
      if (data === (32'h600D_0000 | 32'(index))) landed++;
      else if (data !== (32'h0BAD_0000 | 32'(index)) || response == OKAY)
        fail($sformatf("instruction write cut by rst_n before clk edge %0d of its request ended with %s and left %h",
                       edges, response == OKAY ? "OKAY" : "ERROR", data));
    end
    $display("[%0t] %0d of 5 cut instruction writes landed", $time, landed);
    if (landed == 0 || landed == 5) fail($sformatf("%0d of 5 cut instruction writes landed, so the resets missed the grant", landed));
    for (int word = 0; word < 64; word++)
      expect_word(32'(4 * word), 32'h1300_0013 | 32'(word << 7), $sformatf("instruction word %0d after the core reset races", word));

    for (int pass = 0; pass < 2; pass++) begin
      load_case("store_burst", 0);
      stored.delete();
      foreach (check_index[position]) stored[check_index[position]] = check_value[position];
      start_case(1);
      clk_cycles(60);
      old_value = dmem_words[8];
      new_value = 32'hB00C_0008;
      @(posedge hclk);
      #1;
      fork
        ahb_access(0, 1, DMEM_BASE + 32'd32, new_value, 3'd2, data, response);
        begin
          @(posedge hclk);
          @(posedge hclk);
          raised = $realtime;
          clk_edges_after(raised, 6 + pass);
          #(clk_period_ns - RACE_LEAD);
          rst_n = 1'b0;
        end
      join
      core_reset_recover();
      done = 0;
      stopped = 0;
      for (int word = 0; word < 256; word++) begin
        read_word(DMEM_BASE + 32'(4 * word), data);
        if (word == 8) begin
          if ((response == OKAY && data !== new_value) || (data !== new_value && data !== old_value))
            fail($sformatf("host write cut by rst_n ended with %s and left %h", response == OKAY ? "OKAY" : "ERROR", data));
        end else if (!stored.exists(word)) begin
          if (data !== dmem_words[word]) fail($sformatf("data word %0d changed from %h to %h at a core reset", word, dmem_words[word], data));
        end else if (data === stored[word] && !stopped) begin
          done++;
        end else if (data === dmem_words[word]) begin
          stopped = 1;
        end else begin
          fail($sformatf("data word %0d holds %h after a core reset in a store stream, expected %h or %h%s",
                         word, data, dmem_words[word], stored[word], stopped ? " as before" : ""));
        end
      end
      $display("[%0t] %0d of %0d stores were done before the core's reset edge", $time, done, stored.num());
      if (done == 0 || done == stored.num()) fail("the core reset did not fall inside the store stream");
    end
  endtask

  task automatic run_reset_race();
    race_bus();
    race_fabric();
    race_memories();
  endtask

  // Post one transfer so that the core does it at the edge that ends the cycle of a timeline.
  // The core takes a request at the third clk edge after its request edge and does a register
  // access at the fourth (Interface, Host port), and a read raises its request at the hclk edge
  // that ends its address phase, a write at the one after. An hclk edge that is the request
  // edge is one with that cycle's end as the fourth clk edge after it, at least 1 ns from the
  // clk edges on either side. With no such hclk edge far enough ahead, aimed is 0 and nothing
  // is posted. The last transfer into the unit must have ended at least 8 hclk cycles before.
  task automatic aimed_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input longint timeline, output bit aimed, output logic [31:0] rdata,
                              output int response);
    realtime target;
    realtime request;
    realtime drive;
    aimed = 0;
    rdata = 'x;
    response = ABORTED;
    #0.01;
    if (!locked || clk_step <= 0.0) return;
    target = clk_edge_time + real'(timeline_zero + timeline - cycle) * clk_step;
    request = hclk_edge_time;
    while (request < target - 4.0 * clk_step + 1.0) request += 20.0;
    if (request > target - 3.0 * clk_step - 1.0) return;
    drive = request - (write ? 40.0 : 20.0);
    if (drive <= $realtime + 1.0) return;
    while ($realtime < drive - 0.5) @(posedge hclk);
    #1;
    aimed = 1;
    ahb_access(0, write, address, wdata, 3'd2, rdata, response);
  endtask

  task automatic wait_locked();
    while (!locked) begin
      if (cycle - start_cycle > case_cycles) begin
        fail($sformatf("%s: no codeword played to lock the time base", step_case));
        return;
      end
      @(posedge clk);
    end
  endtask

  // LATE read at the end of each cycle around the drops of late_reads: every read must give
  // the count after a whole cycle, as the case's late_cycle lines give it. Each run aims one
  // read, at the first cycle not read yet that the run's clock phase can reach. The cycles
  // are counted from the first with a drop. Each run moves clk against hclk before its START,
  // since a START at an hclk edge leaves some cycles out of reach at one phase; late_reads_2
  // also moves the drops by a round of its loop. The two cases together must read every cycle.
  task automatic run_late_reads();
    localparam int FIRST = -2;
    localparam int LAST = 12;
    bit done [int];
    bit allowed;
    bit aimed;
    int runs;
    longint first_cycle;
    logic [31:0] data;
    int response;
    string name;
    for (int variant = 0; variant < 2 && done.num() < LAST - FIRST + 1; variant++) begin
      name = variant == 0 ? "late_reads" : "late_reads_2";
      load_case(name, 0);
      if (late_step_cycle.size() == 0) begin
        fail($sformatf("%s: the case gives no late_cycle lines", name));
        return;
      end
      first_cycle = late_step_cycle[0];
      for (runs = 0; runs < 20 && done.num() < LAST - FIRST + 1; runs++) begin
        // START at another phase of the two clocks in each run, in steps of 0.618 clk periods
        shift_clk_phase(0.618 * (runs + 1) - $floor(0.618 * (runs + 1)));
        start_case(0);
        wait_locked();
        aimed = 0;
        for (int offset = FIRST; offset <= LAST && !aimed; offset++) begin
          if (done.exists(offset)) continue;
          aimed_access(0, LATE_COUNT, 32'd0, first_cycle + offset, aimed, data, response);
          if (!aimed) continue;
          done[offset] = 1;
          allowed = data === 32'd0;
          foreach (late_step_count[index]) if (data === 32'(late_step_count[index])) allowed = 1;
          if (response != OKAY) fail($sformatf("%s: LATE read at the end of timeline %0d ended with an error", name, first_cycle + offset));
          else if (!allowed) fail($sformatf("%s: LATE read at the end of timeline %0d gave %0d, a count of no cycle", name, first_cycle + offset, data));
          else $display("[%0t] %s: LATE read at the end of timeline %0d (drop cycle %0d) gave %0d", $time, name, first_cycle + offset, offset, data);
        end
        wait_idle();
        finish_case(1);
      end
    end
    if (done.num() < LAST - FIRST + 1)
      fail($sformatf("late_reads: %0d of the cycles %0d to %0d from the first drop not read", LAST - FIRST + 1 - done.num(), FIRST, LAST));
  endtask

  // STICKY clear of 7 done at the end of the last drop's cycle of late_clear, which must keep
  // LATE set, and at the end of the cycle after it, which must clear it. Each takes runs, at
  // other phases of the two clocks, until the write can be aimed; late_clear_2 moves the drops
  // by four cycles for the cycles that no phase reaches in late_clear.
  task automatic run_late_clear();
    longint last;
    bit aimed;
    int runs;
    logic [31:0] data;
    logic [31:0] expected;
    int response;
    string name;
    for (int after = 0; after <= 1; after++) begin
      aimed = 0;
      for (int variant = 0; variant < 2 && !aimed; variant++) begin
        name = variant == 0 ? "late_clear" : "late_clear_2";
        load_case(name, 0);
        if (late_step_cycle.size() == 0) begin
          fail($sformatf("%s: the case gives no late_cycle lines", name));
          return;
        end
        last = late_step_cycle[late_step_cycle.size() - 1];
        for (runs = 0; runs < 10 && !aimed; runs++) begin
          shift_clk_phase(0.618 * (runs + 1) - $floor(0.618 * (runs + 1)));
          start_case(0);
          has_sticky = 0;
          wait_locked();
          // The aim itself: a TIMELINE read aimed at the end of a cycle must give its timeline
          for (longint probe = 48; probe <= 56 && !aimed; probe++) begin
            aimed_access(0, TIMELINE, 32'd0, probe, aimed, data, response);
            if (aimed && (response != OKAY || data !== 32'(probe)))
              fail($sformatf("%s: TIMELINE read aimed at the end of timeline %0d gave %0d", name, probe, data));
          end
          if (!aimed) fail($sformatf("%s: no TIMELINE read could be aimed between timelines 48 and 56", name));
          hclk_cycles(8);
          aimed_access(1, STICKY, 32'd7, last + after, aimed, data, response);
          if (aimed) begin
            expected = after == 0 ? 32'd1 : 32'd0;
            if (response != OKAY) fail($sformatf("%s: STICKY write ended with an error", name));
            read_word(STICKY, data);
            if (data !== expected)
              fail($sformatf("%s: STICKY %h after a clear at the end of timeline %0d, %s the last drop's cycle, expected %h",
                             name, data, last + after, after == 0 ? "which ends" : "one after", expected));
            else
              $display("[%0t] %s: STICKY %h after a clear at the end of timeline %0d", $time, name, data, last + after);
          end
          wait_idle();
          finish_case(1);
        end
      end
      if (!aimed) fail($sformatf("late_clear: no run let the STICKY write be aimed at the end of the last drop's cycle%s", after ? " + 1" : ""));
    end
  endtask

  // Host port protocol, errors and run control
  task automatic run_host();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    int response;
    int response1;
    bit seen;
    logic ready;
    logic response_bit;
    logic reset_high;

    $display("[%0t] registers after reset", $time);
    expect_word(STATUS, STATUS_IDLE, "STATUS after reset");
    expect_word(CTRL, 32'd0, "CTRL");
    expect_word(START_PC, 32'd0, "START_PC after reset");
    expect_word(STICKY, 32'd0, "STICKY after reset");
    expect_word(LATE_COUNT, 32'd0, "LATE after reset");
    expect_word(PENDED_COUNT, 32'd0, "PENDED after reset");
    expect_word(TIMELINE, 32'd0, "TIMELINE after reset");
    expect_word(RESULTS, 32'd0, "RESULTS after reset");
    expect_word(PENDING, 32'd0, "PENDING after reset");
    for (int offset = 32'h28; offset < 32'h40; offset += 4) begin
      write_word(CTRL + 32'(offset), 32'hFFFF_FFFF);
      expect_word(CTRL + 32'(offset), 32'd0, $sformatf("unused register %h", offset));
    end
    write_word(START_PC, 32'hFFFF_FFFF);
    expect_word(START_PC, 32'h0000_1FFC, "START_PC keeps bits 12:2");

    // Parked IDLE and BUSY transfers get zero-wait OKAY
    $display("[%0t] parked IDLE and BUSY", $time);
    park_on_unit = 1'b1;
    hclk_edge(ready, response_bit, data, reset_high);
    bus_idle();
    repeat (8) hclk_edge(ready, response_bit, data, reset_high);
    htrans <= 2'b01;
    repeat (4) hclk_edge(ready, response_bit, data, reset_high);
    bus_idle();
    repeat (2) hclk_edge(ready, response_bit, data, reset_high);

    // NONSEQ read straight after IDLE
    write_word(START_PC, 32'h0000_0124);
    expect_word(START_PC, 32'h0000_0124, "read after IDLE");
    park_on_unit = 1'b0;

    // Errors have the two-cycle shape and no effect
    $display("[%0t] error responses", $time);
    write_word(DMEM_BASE + 32'd16, 32'h4444_0004);
    expect_decode_error(1, 32'h0000_2000, 3'd2, "between the instruction and data memories");
    expect_decode_error(0, 32'h0000_3FFC, 3'd2, "below the data memory");
    expect_decode_error(1, 32'h0000_4400, 3'd2, "above the data memory");
    expect_decode_error(0, 32'h0000_8040, 3'd2, "above the registers");
    expect_decode_error(0, 32'h0000_C000, 3'd2, "unmapped");
    expect_decode_error(1, 32'h0001_4010, 3'd2, "data memory alias");
    expect_decode_error(0, 32'hFFFF_FFFC, 3'd2, "top of the address space");
    expect_decode_error(1, DMEM_BASE + 32'd16, 3'd0, "byte write");
    expect_decode_error(1, DMEM_BASE + 32'd16, 3'd1, "halfword write");
    expect_decode_error(1, DMEM_BASE + 32'd16, 3'd3, "doubleword write");
    expect_decode_error(0, START_PC, 3'd1, "halfword register read");
    expect_decode_error(1, DMEM_BASE + 32'd17, 3'd2, "misaligned write");
    expect_decode_error(1, DMEM_BASE + 32'd18, 3'd2, "misaligned write");
    expect_decode_error(0, DMEM_BASE + 32'd19, 3'd2, "misaligned read");
    expect_decode_error(1, START_PC + 32'd2, 3'd2, "misaligned register write");
    expect_decode_error(1, 32'h0000_0006, 3'd2, "misaligned instruction write");
    expect_word(DMEM_BASE + 32'd16, 32'h4444_0004, "data word after failed writes");
    expect_word(START_PC, 32'h0000_0124, "START_PC after failed writes");

    // Run control on an endless loop
    $display("[%0t] run control", $time);
    load_case("host_loop", 1);
    write_word(32'd800, 32'h0BAD_C0DE);
    start_case(1);
    clk_cycles(300);
    expect_word(STATUS, STATUS_RUNNING, "STATUS while running");
    expect_error(0, 32'd12, 3'd2, "instruction read while running");
    expect_error(1, 32'd800, 3'd2, "instruction write while running");
    read_word(DMEM_BASE + 32'd40, data);

    // START while running is ignored
    read_word(TIMELINE, first);
    write_word(CTRL, CTRL_START);
    read_word(TIMELINE, second);
    if (second <= first) fail($sformatf("START while running changed TIMELINE from %0d to %0d", first, second));
    expect_word(STATUS, STATUS_RUNNING, "STATUS after START while running");
    write_word(START_PC, 32'h0000_0040);
    clk_cycles(200);

    // HALT and START together halt
    write_word(CTRL, CTRL_START | CTRL_HALT);
    read_word(STATUS, data);
    if (data != STATUS_DRAINING && data != STATUS_IDLE) fail($sformatf("STATUS %h after HALT", data));
    wait_idle();
    read_word(HALT_PC, data);
    if (data < 32'h10 || data > 32'h68 || data[1:0] != 2'b00) fail($sformatf("HALT_PC %h outside the loop", data));
    finish_case(1);
    if (played.sum() < 100) fail($sformatf("only %0d codewords played before HALT", played.sum()));
    expect_word(32'd800, 32'h0BAD_C0DE, "instruction written while running");
    expect_word(START_PC, 32'h0000_0040, "START_PC written while running");

    // Commands in idle
    read_word(TIMELINE, first);
    write_word(CTRL, CTRL_START | CTRL_HALT);
    expect_word(STATUS, STATUS_IDLE, "STATUS after START with HALT in idle");
    write_word(CTRL, CTRL_ABORT | CTRL_START);
    expect_word(STATUS, STATUS_IDLE, "STATUS after START with ABORT in idle");
    write_word(CTRL, CTRL_HALT);
    write_word(CTRL, CTRL_ABORT);
    expect_word(STATUS, STATUS_IDLE, "STATUS after HALT and ABORT in idle");
    expect_word(TIMELINE, first, "TIMELINE after commands in idle");

    // Codewords play while the unit drains
    $display("[%0t] draining", $time);
    load_case("host_drain", 1);
    start_case(0);
    seen = 0;
    for (int poll = 0; poll < 40 && !seen; poll++) begin
      read_word(STATUS, data);
      seen = data == STATUS_DRAINING;
    end
    if (!seen) fail("STATUS never showed draining");
    expect_word(32'd0, program_words[0], "instruction read while draining");
    write_word(32'd1200, 32'h0000_1234);
    write_word(CTRL, CTRL_START);
    write_word(CTRL, CTRL_HALT);
    expect_word(STATUS, STATUS_DRAINING, "STATUS after START and HALT while draining");
    wait_idle();
    finish_case(1);
    expect_word(32'd1200, 32'h0000_1234, "instruction written while draining");

    // ABORT empties the queues
    $display("[%0t] abort while draining", $time);
    load_case("host_abort", 0);
    start_case(0);
    seen = 0;
    for (int poll = 0; poll < 40 && !seen; poll++) begin
      read_word(STATUS, data);
      seen = data == STATUS_DRAINING;
    end
    if (!seen) fail("STATUS never showed draining before ABORT");
    write_word(CTRL, CTRL_ABORT | CTRL_HALT);
    expect_word(STATUS, STATUS_IDLE, "STATUS after ABORT");
    expect_word(PENDING, 32'd0, "PENDING after ABORT");
    clk_cycles(3300);
    finish_case(1);

    // Sticky flags, then START clears them
    $display("[%0t] sticky flags", $time);
    run_case("host_sticky");
    write_word(STICKY, 32'd0);
    expect_word(STICKY, 32'd5, "STICKY after writing 0");
    write_word(STICKY, 32'd1);
    expect_word(STICKY, 32'd4, "STICKY after clearing LATE");
    run_case("host_drain");

    // Address phase held while another slave inserts waits
    $display("[%0t] address phase during another slave's wait states", $time);
    hclk_edge(ready, response_bit, data, reset_high);
    hsel <= 1'b0;
    htrans <= 2'b10;
    haddr <= 32'h9000_0000;
    hwrite <= 1'b1;
    hclk_edge(ready, response_bit, data, reset_high);
    other_ready <= 1'b0;
    hsel <= 1'b1;
    haddr <= START_PC;
    hwdata <= 32'hFFFF_FFFF;
    repeat (3) hclk_edge(ready, response_bit, data, reset_high);
    other_ready <= 1'b1;
    hclk_edge(ready, response_bit, data, reset_high);
    if (ready !== 1'b1) fail("bus not ready after another slave's wait states");
    bus_idle();
    hwdata <= 32'h0000_0ABC;
    do hclk_edge(ready, response_bit, data, reset_high); while (ready !== 1'b1);
    if (response_bit !== 1'b0) fail("transfer after another slave's wait states ended with ERROR");
    expect_word(START_PC, 32'h0000_0ABC, "address phase taken only with hready high");
  endtask

  // Pipelined transfers
  task automatic run_back_to_back();
    logic [31:0] first;
    logic [31:0] second;
    int response;
    int response1;
    // Back to back
    $display("[%0t] back-to-back transfers", $time);
    ahb_pair(1, START_PC, 32'h0000_0248, 0, START_PC, 32'd0, first, response, second, response1);
    if (response != OKAY || response1 != OKAY || second !== 32'h0000_0248) fail("write then read of START_PC back to back");
    ahb_pair(1, DMEM_BASE + 32'd12, 32'h3333_0003, 0, DMEM_BASE + 32'd12, 32'd0, first, response, second, response1);
    if (response != OKAY || response1 != OKAY || second !== 32'h3333_0003) fail("write then read of a data word back to back");
    ahb_pair(0, DMEM_BASE + 32'd12, 32'd0, 0, START_PC, 32'd0, first, response, second, response1);
    if (response != OKAY || response1 != OKAY || first !== 32'h3333_0003 || second !== 32'h0000_0248) fail("two reads back to back");
    ahb_pair(1, 32'h0000_2000, 32'd0, 0, START_PC, 32'd0, first, response, second, response1);
    if (response != ERROR || response1 != OKAY || second !== 32'h0000_0248) fail("ERROR followed at once by a read");
  endtask

  // Run selection
  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "feedback": run_feedback();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_race": run_reset_race();
      "race_bus": race_bus();
      "race_fabric": race_fabric();
      "race_memories": race_memories();
      "ahb": begin
        run_host();
        run_listed("drain,drain_pending,illegal");
        run_back_to_back();
      end
      "timeline": run_listed($sformatf("depth_%0d,timeline_shots,timeline_late", QUEUE_DEPTH));
      "branch": run_listed("branch,upper_code");
      "queues": begin
        run_listed("queues,count_limit,repeat_stamp,repeat_stamp_masks,late_mix");
        run_late_reads();
        run_late_clear();
      end
      "late_reads": run_late_reads();
      "late_clear": run_late_clear();
      "random": run_listed("random,random_2");
      default: run_listed(name);
    endcase
  endtask

  // Power-on reset and run selection
  string case_list;

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'($urandom);
    meas_valid = '0;
    meas_result = '0;
    hwdata = '0;
    bus_idle();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases_dir=%s", case_root));
    $display("qiu_tb: run %s, core clock %0.3f ns, queue depth %0d", test_name, clk_period_ns, QUEUE_DEPTH);
    if (LEVEL_QUEUE_DEPTH != QUEUE_DEPTH) begin
      if (LEVEL_QUEUE_DEPTH == 0) fail("the design file gives no queue depth to the testbench (QIU_LEVEL_QUEUE_DEPTH)");
      else fail($sformatf("the level's queue depth is %0d, but the testbench and RTL are built for %0d", LEVEL_QUEUE_DEPTH, QUEUE_DEPTH));
      finish_run();
    end
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_cycles(3);
    hclk_cycles(3);
    checks_on = 1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #5.1;
    rst_n = 1'b1;
    hclk_cycles(6);
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    if (case_list != "") run_listed(case_list);
    else run_test(test_name);
    finish_run();
  end

  // Watchdog over the whole run
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 12000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

endmodule

`ifndef VERILATOR
// Reset race watch

module qiu_tb_race_watch #(
  parameter int WIDTH = 1,
  parameter string NAME = ""
) (
  input  logic             clock,
  input  logic             armed,
  input  logic             enable,
  input  logic             split,
  input  logic [WIDTH-1:0] source,
  output logic             tapped,
  output logic             active,
  output logic [WIDTH-1:0] value
);

  localparam realtime WINDOW = 1.0;
  localparam realtime HOLD = 0.1;
  localparam realtime AT_EDGE = 0.01;
  localparam realtime SETTLE = 0.001;

  realtime rise = 0.0;
  realtime step = 0.0;
  realtime release_time;
  logic [WIDTH-1:0] previous;
  bit busy = 0;
  int forces = 0;
  event split_start;

  initial begin
    tapped = 1'b0;
    active = 1'b0;
  end

  // Measure the reading clock
  always @(posedge clock) begin
    if (rise > 0.0) step = $realtime - rise;
    rise = $realtime;
  end

  // A change that the last edge launched is at least a period from the next one. Bits that
  // differ from before the change are forced to X, and a further change widens the X. In a
  // split the net keeps its old value instead, and the registers behind its gates the new one.
  always @(source) begin
    realtime lead;
    if (busy) begin
      if (!split) value = value ^ ((value ^ source) & 'x);
    end else begin
      lead = rise + step - $realtime;
      if (armed && enable !== 1'b0 && step > 0.0 && lead > AT_EDGE && lead <= WINDOW) begin
        busy = 1;
        release_time = rise + step + HOLD;
        forces++;
        if (split) begin
          value = previous;
          $display("[%0t] race: %s changed %0.0f ps before an edge, old value across it and new behind its gates", $time, NAME, 1000.0 * lead);
          -> split_start;
        end else begin
          value = previous ^ ((previous ^ source) & 'x);
          $display("[%0t] race: %s changed %0.0f ps before an edge and is X across it", $time, NAME, 1000.0 * lead);
          active = 1'b1;
        end
      end else begin
        previous = source;
      end
    end
  end

  // Let the gates settle on the new value and note it, then put the old value back
  always @(split_start) begin
    #(SETTLE);
    tapped = 1'b1;
    #(SETTLE);
    active = 1'b1;
  end

  // Release shortly after the edge
  always @(posedge active) begin
    #(release_time - $realtime);
    previous = source;
    active = 1'b0;
    tapped = 1'b0;
    busy = 0;
  end

endmodule
`endif
