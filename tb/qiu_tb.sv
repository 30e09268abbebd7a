// Quantum instruction unit testbench

`timescale 1ns/1ps

module qiu_tb;

  localparam int NUM_QUEUES = 6;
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

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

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
  always @(posedge clk) begin
    logic [QUBITS-1:0] valid_next;
    logic [QUBITS-1:0] result_next_value;
    logic [7:0] word;
    cycle++;
    valid_next = '0;
    result_next_value = QUBITS'($urandom);
    if (!rst_n) begin
      if (checks_on && (cw_trigger !== '0 || cw_codeword !== '0))
        fail($sformatf("core reset: cw_trigger %b cw_codeword %h, expected 0", cw_trigger, cw_codeword));
      for (int queue = 0; queue < NUM_QUEUES; queue++) last_codeword[queue] = 8'd0;
      pulse_cycle.delete();
      pulse_qubit.delete();
      pulse_value.delete();
      model_results = '0;
    end else if (checks_on) begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        word = cw_codeword[8*queue +: 8];
        if (cw_trigger[queue] === 1'b1) begin
          take_trigger(queue, word);
          last_codeword[queue] = word;
          if (queue == 5 && word[7]) schedule_readout(word);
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
      end else begin
        fail($sformatf("%s: unknown line '%s'", name, key));
      end
    end
    $fclose(file);
    if (case_cycles <= 0) fail($sformatf("%s: no cycles line", name));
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

  task automatic run_case(input string name);
    load_case(name, 0);
    start_case(0);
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
        expect_on = 0;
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
      "ahb": begin
        run_host();
        run_listed("drain,drain_pending,illegal");
        run_back_to_back();
      end
      "timeline": run_listed("timeline_waits,timeline_shots,timeline_late");
      "branch": run_listed("branch,upper_code");
      "queues": run_listed("queues,count_limit");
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
    $display("qiu_tb: run %s, core clock %0.3f ns", test_name, clk_period_ns);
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
