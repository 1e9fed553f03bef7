module sme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;
  localparam int SEGMENT_SAMPLES = 4096;
  localparam int SET_WORDS = 16384;
  localparam int SET_SLOTS = 64;
  localparam int OP_LIMIT = 8192;
  localparam int SEGMENT_LIMIT = 4096;
  localparam int RECORD_LIMIT = 65536;
  localparam int RECORD_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 2000;
  localparam int AHB_TIMEOUT = 2000;
  localparam int RETRY_LIMIT = 64;
  localparam int READY_SETTLE = 16;
  localparam int LATENCY_MAX = 700;
  localparam int SEGMENT_CYCLES_MAX = 4096;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.73;

  localparam logic [7:0] OP_WAIT_UNTIL = 8'h01;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h02;
  localparam logic [7:0] OP_END = 8'h03;
  localparam logic [7:0] OP_SEGMENT = 8'h10;
  localparam logic [7:0] OP_FALSE_STARTS = 8'h11;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_READ_RETRY = 8'h22;
  localparam logic [7:0] OP_READ_EITHER = 8'h23;
  localparam logic [7:0] OP_READ_SPLIT = 8'h24;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h31;
  localparam logic [7:0] OP_TREADY = 8'h32;
  localparam logic [7:0] OP_SLOT = 8'h33;
  localparam logic [7:0] OP_TEST_MODE = 8'h34;
  localparam logic [7:0] OP_RESET_PULSE = 8'h35;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // design ports
  logic clk;
  logic rst_n;
  logic fabric_clk;
  logic fabric_rst_n;

  logic [31:0] smp_tdata [PARTITIONS];
  logic smp_tvalid [PARTITIONS];
  logic [9:0] smp_tuser [PARTITIONS];
  logic smp_tlast [PARTITIONS];
  logic smp_tready [PARTITIONS];

  logic slot_strobe;

  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic rpt_tready;

  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  sme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .smp0_tdata   (smp_tdata[0]),
    .smp0_tvalid  (smp_tvalid[0]),
    .smp0_tuser   (smp_tuser[0]),
    .smp0_tlast   (smp_tlast[0]),
    .smp0_tready  (smp_tready[0]),
    .smp1_tdata   (smp_tdata[1]),
    .smp1_tvalid  (smp_tvalid[1]),
    .smp1_tuser   (smp_tuser[1]),
    .smp1_tlast   (smp_tlast[1]),
    .smp1_tready  (smp_tready[1]),
    .smp2_tdata   (smp_tdata[2]),
    .smp2_tvalid  (smp_tvalid[2]),
    .smp2_tuser   (smp_tuser[2]),
    .smp2_tlast   (smp_tlast[2]),
    .smp2_tready  (smp_tready[2]),
    .smp3_tdata   (smp_tdata[3]),
    .smp3_tvalid  (smp_tvalid[3]),
    .smp3_tuser   (smp_tuser[3]),
    .smp3_tlast   (smp_tlast[3]),
    .smp3_tready  (smp_tready[3]),
    .slot_strobe  (slot_strobe),
    .rpt_tdata    (rpt_tdata),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tlast    (rpt_tlast),
    .rpt_tready   (rpt_tready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run data
  string test_name;
  string case_dir;
  real core_period = 0.0;

  logic [127:0] stream_ops [OP_LIMIT];
  logic [127:0] bus_ops [OP_LIMIT];
  logic [127:0] control_ops [OP_LIMIT];
  logic [31:0] set_words [SET_SLOTS * SET_WORDS];
  logic [31:0] set_count [1];
  logic [63:0] expected [RECORD_LIMIT + 1];
  logic [31:0] expected_segment [RECORD_LIMIT];
  int set_slot_of_op [OP_LIMIT];
  int expected_count;
  int watchdog_cycles;

  // shared state
  event core_tick;
  event fabric_tick;
  int cycle = -1;
  bit released = 1'b0;
  bit failed = 1'b0;
  bit stream_done = 1'b0;
  bit bus_done = 1'b0;
  bit control_done = 1'b0;
  int stream_position = 0;
  int bus_position = 0;
  int control_position = 0;
  int record_count = 0;
  int segments_played = 0;
  int last_offered [SEGMENT_LIMIT];
  int reset_pulses = 0;
  int fabric_reset_pulses = 0;
  int reset_start = 0;
  int reset_accept = 0;

  // address phases of marked writes, for resets placed against them
  int mark_count = 0;
  realtime mark_time [OP_LIMIT];

  // next access offered in the data phase of the current one, as a pipelined master does
  bit pipeline_next = 1'b0;
  bit pipeline_write = 1'b0;
  logic [15:0] pipeline_address = '0;
  bit address_taken = 1'b0;
  realtime taken_time = 0;

  // report stream pacing, read by the core monitor
  int ready_mode = 1;
  logic [31:0] ready_state = 32'h1;
  int ready_percent = 100;

  // fabric samples taken at each fabric edge
  logic sampled_fabric_rst_n;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;
  bit ahb_data_phase = 1'b0;

  // figures
  int latency_max = 0;
  int tlast_records = 0;
  int last_tlast_cycle = 0;
  int last_tlast_segment = 0;
  longint segment_cycle_sum = 0;
  int segment_cycle_pairs = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    $finish;
  endtask

  function automatic logic [7:0] op_code(input logic [127:0] op);
    return op[127:120];
  endfunction

  function automatic logic [23:0] op_a0(input logic [127:0] op);
    return op[119:96];
  endfunction

  function automatic logic [31:0] op_a1(input logic [127:0] op);
    return op[95:64];
  endfunction

  function automatic logic [31:0] op_a2(input logic [127:0] op);
    return op[63:32];
  endfunction

  function automatic logic [31:0] op_a3(input logic [127:0] op);
    return op[31:0];
  endfunction

  function automatic string response_name(input logic response);
    if (response) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // clocks
  initial begin
    real edge_time;
    clk = 1'b0;
    edge_time = 0.0;
    wait (core_period > 0.0);
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit missing(input string path);
    if (!file_exists(path)) begin
      $display("BENCH FAIL cannot open %s", path);
      failed = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int op_count(ref logic [127:0] ops [OP_LIMIT]);
    for (int i = 0; i < OP_LIMIT; i++) begin
      if (op_code(ops[i]) == OP_END) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  task automatic check_thread(input string thread, ref logic [127:0] ops [OP_LIMIT], input int count,
                              input logic [7:0] first_own, input logic [7:0] last_own);
    logic [7:0] code;
    if (count == 0) begin
      fail($sformatf("ops_%s.hex has no END", thread));
    end
    for (int i = 0; i < count; i++) begin
      code = op_code(ops[i]);
      if (!(code inside {OP_WAIT_UNTIL, OP_WAIT_RECORDS, OP_END}) && !(code >= first_own && code <= last_own)) begin
        fail($sformatf("ops_%s.hex line %0d: op %02h is not a %s op", thread, i, code, thread));
      end
    end
  endtask

  task automatic load_case();
    int counts [3];
    int slots;
    int set_of_slot [SET_SLOTS];
    int wait_max;
    int segments;
    int bus_accesses;
    int reset_cycles;
    int start_cycles;
    string path;

    case_dir = {"tests/cases/", test_name, "/"};
    if (missing({case_dir, "ops_stream.hex"}) || missing({case_dir, "ops_bus.hex"})
        || missing({case_dir, "ops_ctrl.hex"}) || missing({case_dir, "expect.hex"})
        || missing({case_dir, "expect_seg.hex"}) || missing("tests/cases/sets/count.hex")) begin
      return;
    end

    // unread lines must not look like ops or records
    for (int i = 0; i < OP_LIMIT; i++) begin
      stream_ops[i] = '0;
      bus_ops[i] = '0;
      control_ops[i] = '0;
      set_slot_of_op[i] = 0;
    end
    for (int i = 0; i <= RECORD_LIMIT; i++) begin
      expected[i] = '0;
    end
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      expected_segment[i] = '0;
    end
    set_count[0] = '0;

    $readmemh({case_dir, "ops_stream.hex"}, stream_ops);
    $readmemh({case_dir, "ops_bus.hex"}, bus_ops);
    $readmemh({case_dir, "ops_ctrl.hex"}, control_ops);
    $readmemh({case_dir, "expect.hex"}, expected);
    $readmemh({case_dir, "expect_seg.hex"}, expected_segment);
    $readmemh("tests/cases/sets/count.hex", set_count);

    counts[0] = op_count(stream_ops);
    counts[1] = op_count(bus_ops);
    counts[2] = op_count(control_ops);
    check_thread("stream", stream_ops, counts[0], OP_SEGMENT, OP_FALSE_STARTS);
    check_thread("bus", bus_ops, counts[1], OP_WRITE, OP_READ_SPLIT);
    check_thread("ctrl", control_ops, counts[2], OP_CORE_RESET, OP_RESET_PULSE);
    if (failed) begin
      return;
    end

    expected_count = int'(expected[0]);
    if (expected[0] > 64'(RECORD_LIMIT)) begin
      fail($sformatf("expect.hex announces %0d records, the bench holds %0d", expected[0], RECORD_LIMIT));
      return;
    end

    // sample sets, each loaded once into its own slot
    slots = 0;
    segments = 0;
    for (int i = 0; i < counts[0]; i++) begin
      if (op_code(stream_ops[i]) == OP_SEGMENT) begin
        int set_index;
        int slot;
        set_index = int'(op_a1(stream_ops[i]));
        if (op_a1(stream_ops[i]) >= set_count[0]) begin
          fail($sformatf("ops_stream.hex line %0d: set %0d, count.hex gives %0d sets", i, op_a1(stream_ops[i]), set_count[0]));
          return;
        end
        slot = -1;
        for (int s = 0; s < slots; s++) begin
          if (set_of_slot[s] == set_index) begin
            slot = s;
          end
        end
        if (slot < 0) begin
          if (slots == SET_SLOTS) begin
            fail($sformatf("more than %0d distinct sample sets in one run", SET_SLOTS));
            return;
          end
          slot = slots;
          set_of_slot[slot] = set_index;
          path = $sformatf("tests/cases/sets/set%0d.hex", set_index);
          if (missing(path)) begin
            return;
          end
          $readmemh(path, set_words, slot * SET_WORDS, slot * SET_WORDS + SET_WORDS - 1);
          slots++;
        end
        set_slot_of_op[i] = slot;
        segments++;
      end
    end
    if (segments > SEGMENT_LIMIT) begin
      fail($sformatf("%0d segments in one run, the bench holds %0d", segments, SEGMENT_LIMIT));
      return;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (int'(expected_segment[i]) >= segments) begin
        fail($sformatf("expect_seg.hex line %0d names segment %0d of %0d", i, expected_segment[i], segments));
        return;
      end
    end

    // watchdog from the latest wait and the work that can follow it
    wait_max = 0;
    bus_accesses = 0;
    reset_cycles = 0;
    start_cycles = 0;
    for (int i = 0; i < counts[0]; i++) begin
      if (op_code(stream_ops[i]) == OP_WAIT_UNTIL && int'(op_a1(stream_ops[i])) > wait_max) begin
        wait_max = int'(op_a1(stream_ops[i]));
      end
      if (op_code(stream_ops[i]) == OP_FALSE_STARTS) begin
        start_cycles += 2 * int'(op_a1(stream_ops[i]));
      end
    end
    for (int i = 0; i < counts[1]; i++) begin
      if (op_code(bus_ops[i]) == OP_WAIT_UNTIL && int'(op_a1(bus_ops[i])) > wait_max) begin
        wait_max = int'(op_a1(bus_ops[i]));
      end
      if (op_code(bus_ops[i]) inside {OP_WRITE, OP_READ, OP_READ_RETRY, OP_READ_EITHER}) begin
        bus_accesses++;
      end
      if (op_code(bus_ops[i]) == OP_READ_SPLIT) begin
        bus_accesses += 2;
      end
    end
    for (int i = 0; i < counts[2]; i++) begin
      if (op_code(control_ops[i]) == OP_WAIT_UNTIL && int'(op_a1(control_ops[i])) > wait_max) begin
        wait_max = int'(op_a1(control_ops[i]));
      end
      if (op_code(control_ops[i]) == OP_CORE_RESET) begin
        if (op_a2(control_ops[i]) <= op_a1(control_ops[i])) begin
          fail($sformatf("ops_ctrl.hex line %0d: CORE_RESET gives no cycle after its release for the partitions", i));
          return;
        end
        reset_cycles += int'(op_a2(control_ops[i]));
      end
      if (op_code(control_ops[i]) == OP_FABRIC_RESET) begin
        reset_cycles += 3 * int'(op_a1(control_ops[i]));
      end
    end
    watchdog_cycles = wait_max + segments * (SEGMENT_SAMPLES + 4) + start_cycles + bus_accesses * 400 + reset_cycles
                      + RECORD_TIMEOUT + QUIET_CYCLES + 20000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));

    $display("sme_tb: test %s, %0d segments from %0d sets, %0d bus accesses, %0d records expected, core period %0.5f ns",
             test_name, segments, slots, bus_accesses, expected_count, core_period);
  endtask

  // core monitor
  // every check of a core edge is done here, on the values sampled at that edge, before the op threads move on
  logic [63:0] held_tdata = '0;
  logic held_tlast = 1'b0;
  bit held_valid = 1'b0;
  int held_pulses = 0;
  int ready_edges = 0;
  int seen_pulses = 0;
  bit core_checks = 1'b0;

  always @(posedge clk) begin
    bit accepted;
    bit any_ready;
    bit all_ready;

    if (released) begin
      cycle = cycle + 1;
    end

    any_ready = 1'b0;
    all_ready = 1'b1;
    accepted = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      any_ready |= (smp_tready[p] === 1'b1);
      all_ready &= (smp_tready[p] === 1'b1);
      accepted |= (smp_tvalid[p] === 1'b1) && (smp_tready[p] !== 1'b0);
    end

    // core reset
    if (core_checks && !rst_n) begin
      if (accepted) begin
        fail("a sample was accepted while rst_n was low");
      end
      if (any_ready) begin
        fail("smpN_tready high while rst_n was low");
      end
      if (rpt_tvalid !== 1'b0) begin
        fail("rpt_tvalid not low while rst_n was low");
      end
    end

    // partitions still on their way out of a core reset
    if (core_checks && rst_n && cycle > reset_start && cycle < reset_accept) begin
      if (accepted) begin
        fail($sformatf("a sample was accepted %0d cycles after rst_n asserted, before the partitions take samples again",
                       cycle - reset_start));
      end
      if (any_ready) begin
        fail($sformatf("smpN_tready high %0d cycles after rst_n asserted, before the partitions take samples again",
                       cycle - reset_start));
      end
      if (rpt_tvalid !== 1'b0) begin
        fail($sformatf("rpt_tvalid high %0d cycles after rst_n asserted, before the partitions take samples again",
                       cycle - reset_start));
      end
    end

    if (!rst_n || seen_pulses != reset_pulses) begin
      ready_edges = 0;
    end else if (ready_edges < READY_SETTLE) begin
      ready_edges++;
    end
    seen_pulses = reset_pulses;

    if (released && rst_n) begin
      if ($isunknown({smp_tready[0], smp_tready[1], smp_tready[2], smp_tready[3], rpt_tvalid})) begin
        fail("unknown value on smpN_tready or rpt_tvalid out of reset");
      end
      if (ready_edges >= READY_SETTLE && !all_ready) begin
        fail($sformatf("smpN_tready low %0d cycles after reset release (%b%b%b%b)", READY_SETTLE,
                       smp_tready[3], smp_tready[2], smp_tready[1], smp_tready[0]));
      end
    end

    // report stream stays put while it is held
    if (released && rst_n && held_valid && held_pulses == reset_pulses) begin
      if (rpt_tvalid !== 1'b1 || rpt_tdata !== held_tdata || rpt_tlast !== held_tlast) begin
        fail($sformatf("report record %016h withdrawn or changed while rpt_tready was low", held_tdata));
      end
    end
    held_valid = released && rst_n && rpt_tvalid === 1'b1 && rpt_tready === 1'b0;
    held_tdata = rpt_tdata;
    held_tlast = rpt_tlast;
    held_pulses = reset_pulses;

    // records
    if (released && rst_n && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      check_record();
    end

    // report stream pacing for the next cycle
    case (ready_mode)
      0: rpt_tready <= 1'b0;
      1: rpt_tready <= 1'b1;
      default: begin
        ready_state = xorshift(ready_state);
        rpt_tready <= (ready_state % 100) < ready_percent;
      end
    endcase

    -> core_tick;
  end

  task automatic check_record();
    int segment;
    int latency;
    if ($isunknown({rpt_tdata, rpt_tlast})) begin
      fail($sformatf("record %0d has unknown bits: %016h", record_count, rpt_tdata));
    end
    if (record_count >= expected_count) begin
      fail($sformatf("extra record %0d: %016h (expected %0d records)", record_count, rpt_tdata, expected_count));
    end
    if (rpt_tdata !== expected[record_count + 1]) begin
      fail($sformatf("record %0d mismatch: got %016h expected %016h", record_count, rpt_tdata, expected[record_count + 1]));
    end
    if (rpt_tlast !== rpt_tdata[0]) begin
      fail($sformatf("record %0d: rpt_tlast %b but record bit 0 is %b", record_count, rpt_tlast, rpt_tdata[0]));
    end
    if (rpt_tlast) begin
      segment = int'(expected_segment[record_count]);
      if (segment >= segments_played) begin
        fail($sformatf("record %0d closes segment %0d before its samples were played", record_count, segment));
      end
      latency = cycle - last_offered[segment];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (tlast_records > 0 && segment == last_tlast_segment + 1) begin
        segment_cycle_sum += longint'(cycle) - longint'(last_tlast_cycle);
        segment_cycle_pairs++;
      end
      last_tlast_cycle = cycle;
      last_tlast_segment = segment;
      tlast_records++;
    end
    record_count++;
  endtask

  // fabric monitor
  int fabric_ready_edges = 0;
  int fabric_seen_pulses = 0;
  bit fabric_checks = 1'b0;

  always @(posedge fabric_clk) begin
    sampled_fabric_rst_n = fabric_rst_n;
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;

    if (fabric_checks && !fabric_rst_n && hreadyout !== 1'b0) begin
      fail("hreadyout not low while fabric_rst_n was low");
    end

    if (!fabric_rst_n || fabric_seen_pulses != fabric_reset_pulses) begin
      fabric_ready_edges = 0;
    end else if (fabric_ready_edges < READY_SETTLE) begin
      fabric_ready_edges++;
    end
    fabric_seen_pulses = fabric_reset_pulses;

    if (fabric_checks && fabric_rst_n) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("unknown value on hreadyout or hresp out of fabric reset");
      end
      if (!ahb_data_phase && fabric_ready_edges >= READY_SETTLE && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("idle bus without a zero-wait OKAY (hreadyout %b, hresp %b)", hreadyout, hresp));
      end
    end

    -> fabric_tick;
  end

  // stream thread
  logic [31:0] idle_state = 32'h2545_f491;

  // idle ports carry noise to show that nothing is taken without tvalid
  task automatic idle_port(input int p);
    idle_state = xorshift(idle_state);
    smp_tdata[p] <= idle_state;
    idle_state = xorshift(idle_state);
    smp_tuser[p] <= idle_state[9:0];
    smp_tlast[p] <= idle_state[10];
    smp_tvalid[p] <= 1'b0;
  endtask

  task automatic stream_idle();
    for (int p = 0; p < PARTITIONS; p++) begin
      idle_port(p);
    end
  endtask

  task automatic play_segment(input int slot, input logic [3:0] tag, input logic [31:0] fault);
    int fault_partition;
    int fault_kind;
    int fault_position;
    int source;
    int length;
    bit cut;
    bit send;
    logic [9:0] user;
    logic last;

    fault_partition = int'(fault[1:0]);
    fault_kind = int'(fault[4:2]);
    fault_position = int'(fault[8:5]) * 256 + int'(fault[16:9]);

    // a cut segment ends at its faulty sample, and only the faulty port carries it
    cut = fault[17];
    length = cut ? fault_position + 1 : SEGMENT_SAMPLES;

    for (int i = 0; i < length; i++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bit faulty;
        faulty = fault_kind != 0 && p == fault_partition;
        source = i;
        send = !cut || faulty;
        if (faulty && fault_kind == 1 && i >= fault_position) begin
          source = i + 1;
          send = source < SEGMENT_SAMPLES;
        end
        if (faulty && fault_kind == 5 && i == fault_position) begin
          send = 1'b0;
        end
        if (send) begin
          user = {tag, 2'(p), 4'(source >> 8)};
          last = (source & 255) == 255;
          if (faulty && source == fault_position) begin
            case (fault_kind)
              2: user[5:4] = 2'(p + 1);
              3: user[9:6] = tag + 4'd1;
              4: last = 1'b1;
              default: ;
            endcase
          end
          smp_tdata[p] <= set_words[slot * SET_WORDS + p * SEGMENT_SAMPLES + source];
          smp_tuser[p] <= user;
          smp_tlast[p] <= last;
          smp_tvalid[p] <= 1'b1;
        end else begin
          idle_port(p);
        end
      end
      @(core_tick);
    end

    // the last sample is taken at this edge
    last_offered[segments_played] = cycle;
    segments_played++;
    stream_idle();
  endtask

  // each antenna 0 sample starts a segment that the idle cycle after it aborts
  task automatic play_false_starts(input int count, input logic [3:0] tag, input logic [3:0] idle_ports);
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (idle_ports[p]) begin
          idle_port(p);
        end else begin
          smp_tdata[p] <= '0;
          smp_tuser[p] <= {tag, 2'(p), 4'd0};
          smp_tlast[p] <= 1'b0;
          smp_tvalid[p] <= 1'b1;
        end
      end
      @(core_tick);
      stream_idle();
      @(core_tick);
    end
  endtask

  initial begin : stream_thread
    logic [127:0] op;
    wait (released);
    @(core_tick);
    for (stream_position = 0; !stream_done; stream_position++) begin
      op = stream_ops[stream_position];
      case (op_code(op))
        OP_WAIT_UNTIL: begin
          while (cycle < int'(op_a1(op))) begin
            @(core_tick);
            stream_idle();
          end
        end
        OP_WAIT_RECORDS: begin
          while (record_count < int'(op_a1(op))) begin
            @(core_tick);
            stream_idle();
          end
        end
        OP_SEGMENT: begin
          play_segment(set_slot_of_op[stream_position], 4'(op_a2(op)), op_a3(op));
        end
        OP_FALSE_STARTS: begin
          play_false_starts(int'(op_a1(op)), 4'(op_a2(op)), 4'(op_a3(op)));
        end
        default: begin
          stream_done = 1'b1;
        end
      endcase
    end
  end

  // bus thread
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic response, output logic [31:0] read_data,
                            output bit caught, input bit mark = 1'b0);
    int waited;
    int pulses;
    bit error_first;

    pulses = fabric_reset_pulses;
    caught = 1'b0;
    response = 1'b0;
    read_data = '0;
    waited = 0;

    // address phase, already taken at the end of the previous data phase when pipelined
    if (address_taken) begin
      address_taken = 1'b0;
    end else begin
      hsel <= 1'b1;
      htrans <= HTRANS_NONSEQ;
      haddr <= address;
      hwrite <= write;
      hsize <= size;
      hburst <= 3'b000;
      hprot <= 4'b0011;
      do begin
        @(fabric_tick);
        waited++;
        if (!sampled_fabric_rst_n || pulses != fabric_reset_pulses) begin
          caught = 1'b1;
        end else if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB address phase to %04h not taken in %0d fabric cycles", address, AHB_TIMEOUT));
        end
      end while (!caught && !sampled_hreadyout);
      taken_time = $realtime;
    end
    if (mark && !caught) begin
      mark_time[mark_count + 1] = taken_time;
      mark_count++;
    end

    // data phase
    if (pipeline_next && !caught) begin
      haddr <= pipeline_address;
      hwrite <= pipeline_write;
      hsize <= 3'd2;
    end else begin
      htrans <= HTRANS_IDLE;
    end
    if (write && !caught) begin
      hwdata <= data;
    end
    ahb_data_phase = !caught;
    error_first = 1'b0;
    while (ahb_data_phase) begin
      @(fabric_tick);
      waited++;
      if (!sampled_fabric_rst_n || pulses != fabric_reset_pulses) begin
        caught = 1'b1;
        ahb_data_phase = 1'b0;
      end else if (sampled_hreadyout) begin
        if (sampled_hresp && !error_first) begin
          fail($sformatf("AHB access to %04h: ERROR response without its first cycle", address));
        end
        if (!sampled_hresp && error_first) begin
          fail($sformatf("AHB access to %04h: hresp dropped in the second ERROR cycle", address));
        end
        response = sampled_hresp;
        read_data = sampled_hrdata;
        ahb_data_phase = 1'b0;
        address_taken = pipeline_next;
        taken_time = $realtime;
      end else begin
        if (error_first) begin
          fail($sformatf("AHB access to %04h: hreadyout low after the first ERROR cycle", address));
        end
        error_first = sampled_hresp;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB access to %04h hung for %0d fabric cycles", address, AHB_TIMEOUT));
        end
      end
    end

    // a master in the fabric reset domain drops its transfer
    if (caught) begin
      htrans <= HTRANS_IDLE;
      while (!sampled_fabric_rst_n) begin
        @(fabric_tick);
      end
    end
  endtask

  task automatic bus_op(input logic [127:0] op, input int position);
    logic [23:0] argument;
    logic [1:0] expected_response;
    logic [2:0] size;
    logic [15:0] address;
    logic response;
    logic [31:0] read_data;
    logic [31:0] mask;
    bit caught;
    bit write;
    int attempts;

    argument = op_a0(op);
    expected_response = argument[1:0];
    size = argument[4:2] == 3'd0 ? 3'd2 : argument[4:2];
    address = 16'(op_a1(op));
    mask = op_a3(op);
    write = op_code(op) == OP_WRITE;
    attempts = 0;

    do begin
      ahb_access(write, address, op_a2(op), size, response, read_data, caught, argument[6]);
      attempts++;
    end while (op_code(op) == OP_READ_RETRY && (response || caught) && attempts < RETRY_LIMIT);

    if (caught) begin
      $display("sme_tb: bus op %0d (%s %04h) caught by fabric reset, not checked", position,
               access_name(write), address);
      return;
    end
    if (op_code(op) == OP_READ_RETRY && response) begin
      fail($sformatf("bus op %0d: read of %04h still ERROR after %0d attempts", position, address, RETRY_LIMIT));
    end
    if (expected_response != 2'd2 && response != expected_response[0]) begin
      fail($sformatf("bus op %0d: %s %04h gave %s, expected %s", position, access_name(write), address,
                     response_name(response), response_name(expected_response[0])));
    end
    if (!write && !response) begin
      if ($isunknown(read_data & mask)) begin
        fail($sformatf("bus op %0d: read of %04h returned unknown bits %08h", position, address, read_data));
      end
      if ((read_data & mask) !== (op_a2(op) & mask)) begin
        fail($sformatf("bus op %0d: read of %04h gave %08h, expected %08h under mask %08h", position, address,
                       read_data, op_a2(op), mask));
      end
    end
  endtask

  // OKAY with one of two words, or ERROR where the op allows it
  task automatic bus_either(input logic [127:0] op, input int position);
    logic [23:0] argument;
    logic [15:0] address;
    logic response;
    logic [31:0] read_data;
    bit caught;
    bit retry;
    int attempts;

    argument = op_a0(op);
    address = 16'(op_a1(op));
    retry = argument[5];
    attempts = 0;
    do begin
      ahb_access(1'b0, address, '0, 3'd2, response, read_data, caught);
      attempts++;
    end while (retry && (response || caught) && attempts < RETRY_LIMIT);

    if (caught) begin
      $display("sme_tb: bus op %0d (read %04h) caught by fabric reset, not checked", position, address);
      return;
    end
    if (retry && response) begin
      fail($sformatf("bus op %0d: read of %04h still ERROR after %0d attempts", position, address, RETRY_LIMIT));
    end
    if (argument[1:0] != 2'd2 && response != argument[0]) begin
      fail($sformatf("bus op %0d: read %04h gave %s, expected %s", position, address, response_name(response),
                     response_name(argument[0])));
    end
    if (!response && read_data !== op_a2(op) && read_data !== op_a3(op)) begin
      fail($sformatf("bus op %0d: read of %04h gave %08h with OKAY, expected %08h or %08h", position, address,
                     read_data, op_a2(op), op_a3(op)));
    end
  endtask

  // each status byte of the op in exactly one of two registers, the other byte 0
  task automatic bus_split(input logic [127:0] op, input int position);
    logic [15:0] address [2];
    logic response [2];
    logic [31:0] read_data [2];
    logic [31:0] events;
    logic [7:0] event_byte;
    logic [7:0] first_byte;
    logic [7:0] second_byte;
    bit caught;

    address[0] = 16'(op_a1(op));
    address[1] = 16'(op_a3(op));
    events = op_a2(op);
    for (int n = 0; n < 2; n++) begin
      ahb_access(1'b0, address[n], '0, 3'd2, response[n], read_data[n], caught);
      if (caught) begin
        $display("sme_tb: bus op %0d (read %04h) caught by fabric reset, not checked", position, address[n]);
        return;
      end
      if (response[n] || $isunknown(read_data[n])) begin
        fail($sformatf("bus op %0d: read of %04h gave %s, %08h", position, address[n], response_name(response[n]),
                       read_data[n]));
      end
    end

    for (int b = 0; b < 4; b++) begin
      event_byte = events[8 * b +: 8];
      first_byte = read_data[0][8 * b +: 8];
      second_byte = read_data[1][8 * b +: 8];
      if (!(first_byte == event_byte && second_byte == 8'h00) && !(first_byte == 8'h00 && second_byte == event_byte)) begin
        fail($sformatf("bus op %0d: %04h reads %08h and %04h reads %08h, byte %0d should be %02h in exactly one of them",
                       position, address[0], read_data[0], address[1], read_data[1], b, event_byte));
      end
    end
  endtask

  initial begin : bus_thread
    logic [127:0] op;
    wait (released);
    @(fabric_tick);
    for (bus_position = 0; !bus_done; bus_position++) begin
      op = bus_ops[bus_position];
      case (op_code(op))
        OP_WAIT_UNTIL: begin
          while (cycle < int'(op_a1(op))) begin
            @(fabric_tick);
          end
        end
        OP_WAIT_RECORDS: begin
          while (record_count < int'(op_a1(op))) begin
            @(fabric_tick);
          end
        end
        OP_WRITE, OP_READ, OP_READ_RETRY, OP_READ_EITHER: begin
          // a0 bit 7: the next op's address is offered in this access's data phase
          pipeline_next = op[103];
          if (pipeline_next) begin
            if (op_code(op) == OP_READ_RETRY || op[101]
                || !(op_code(bus_ops[bus_position + 1]) inside {OP_WRITE, OP_READ, OP_READ_EITHER})) begin
              fail($sformatf("bus op %0d: only a single access can carry the next one in its data phase", bus_position));
            end
            pipeline_write = op_code(bus_ops[bus_position + 1]) == OP_WRITE;
            pipeline_address = 16'(op_a1(bus_ops[bus_position + 1]));
          end
          if (op_code(op) == OP_READ_EITHER) begin
            bus_either(op, bus_position);
          end else begin
            bus_op(op, bus_position);
          end
          pipeline_next = 1'b0;
        end
        OP_READ_SPLIT: begin
          bus_split(op, bus_position);
        end
        default: begin
          bus_done = 1'b1;
        end
      endcase
    end
  end

  // control thread
  task automatic core_reset(input int hold, input int accept);
    reset_start = cycle;
    reset_accept = cycle + accept;
    #(0.3 * core_period);
    rst_n = 1'b0;
    reset_pulses++;
    #0.01;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (smp_tready[p] !== 1'b0) begin
        fail($sformatf("smp%0d_tready did not fall when rst_n asserted", p));
      end
    end
    repeat (hold) @(core_tick);
    #(0.3 * core_period);
    rst_n = 1'b1;
    @(core_tick);
  endtask

  // rst_n falls fall_ps after the given clk edge counted from a marked write's address phase, and is
  // low for width_ps, so that it covers no rising edge or exactly one
  task automatic reset_pulse(input int mark, input int edges, input int fall_ps, input int width_ps);
    real period_ps;
    int covered;

    period_ps = core_period * 1000.0;
    if (fall_ps <= 0 || real'(fall_ps) >= period_ps || width_ps <= 20) begin
      fail($sformatf("reset pulse at %0d ps for %0d ps does not fall inside a clk cycle", fall_ps, width_ps));
    end
    if (mark_count >= mark && $realtime > mark_time[mark]) begin
      fail($sformatf("reset pulse op reached after the address phase of marked write %0d", mark));
    end
    wait (mark_count >= mark);
    repeat (edges) @(posedge clk);
    #(fall_ps / 1000.0);

    covered = int'($floor((real'(fall_ps) + real'(width_ps)) / period_ps));
    if (covered > 1 || (real'(fall_ps + width_ps) - real'(covered) * period_ps) < 20.0) begin
      fail($sformatf("reset pulse at %0d ps for %0d ps ends within 20 ps of an edge or covers %0d", fall_ps,
                     width_ps, covered));
    end
    reset_start = cycle;
    reset_accept = cycle + 8 + covered;
    rst_n = 1'b0;
    reset_pulses++;
    #0.01;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (smp_tready[p] !== 1'b0) begin
        fail($sformatf("smp%0d_tready did not fall when rst_n asserted", p));
      end
    end
    #((width_ps - 10) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int hold);
    @(fabric_tick);
    #(0.3 * FABRIC_PERIOD);
    fabric_rst_n = 1'b0;
    fabric_reset_pulses++;
    repeat (hold) @(fabric_tick);
    #(0.3 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    @(core_tick);
  endtask

  initial begin : control_thread
    logic [127:0] op;
    wait (released);
    @(core_tick);
    for (control_position = 0; !control_done; control_position++) begin
      op = control_ops[control_position];
      case (op_code(op))
        OP_WAIT_UNTIL: begin
          while (cycle < int'(op_a1(op))) begin
            @(core_tick);
          end
        end
        OP_WAIT_RECORDS: begin
          while (record_count < int'(op_a1(op))) begin
            @(core_tick);
          end
        end
        OP_CORE_RESET: begin
          core_reset(int'(op_a1(op)), int'(op_a2(op)));
        end
        OP_FABRIC_RESET: begin
          fabric_reset(int'(op_a1(op)));
        end
        OP_TREADY: begin
          ready_mode = int'(op_a1(op));
          ready_state = op_a2(op) == 0 ? 32'h1 : op_a2(op);
          ready_percent = int'(op_a3(op));
        end
        OP_SLOT: begin
          slot_strobe <= 1'b1;
          @(core_tick);
          slot_strobe <= 1'b0;
        end
        OP_TEST_MODE: begin
          test_mode <= op_a1(op) != 32'd0;
        end
        OP_RESET_PULSE: begin
          reset_pulse(int'(op_a0(op)), int'(op_a1(op)), int'(op_a2(op)), int'(op_a3(op)));
        end
        default: begin
          control_done = 1'b1;
        end
      endcase
    end
  end

  // watchdog
  initial begin : watchdog
    wait (released);
    forever begin
      @(core_tick);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: stream op %0d, bus op %0d, ctrl op %0d, %0d of %0d records",
                       watchdog_cycles, stream_position, bus_position, control_position, record_count,
                       expected_count));
      end
    end
  end

  // run
  initial begin : run
    int start;
    int segment_cycles;

    for (int i = 0; i < SEGMENT_LIMIT; i++) begin
      last_offered[i] = 0;
    end

    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    slot_strobe = 1'b0;
    rpt_tready = 1'b1;
    hsel = 1'b1;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      smp_tdata[p] = '0;
      smp_tvalid[p] = 1'b0;
      smp_tuser[p] = '0;
      smp_tlast[p] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      core_period = 0.88889;
    end
    load_case();
    if (failed) begin
      $finish;
    end

    // power-on reset, asserted after time zero so that the synchronizers see an edge
    #0.1;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    core_checks = 1'b1;
    repeat (2) @(posedge fabric_clk);
    fabric_checks = 1'b1;
    repeat (8) @(posedge fabric_clk);
    #(0.3 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    repeat (24) @(posedge clk);
    #(0.3 * core_period);
    rst_n = 1'b1;
    released = 1'b1;

    wait (stream_done && bus_done && control_done);
    start = cycle;
    while (record_count < expected_count) begin
      @(core_tick);
      if (cycle - start > RECORD_TIMEOUT) begin
        fail($sformatf("%0d of %0d records after %0d cycles", record_count, expected_count, RECORD_TIMEOUT));
      end
    end
    repeat (QUIET_CYCLES) @(core_tick);

    if (test_name == "workload") begin
      segment_cycles = 0;
      if (segment_cycle_pairs == 0) begin
        fail("no two consecutive segments closed with a record, segment_cycles cannot be measured");
      end else begin
        segment_cycles = int'((segment_cycle_sum + longint'(segment_cycle_pairs) / 2) / longint'(segment_cycle_pairs));
      end
      $display("FIGURE segment_cycles %0d", segment_cycles);
      $display("FIGURE report_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_MAX) begin
        fail($sformatf("report latency %0d cycles, the limit is %0d", latency_max, LATENCY_MAX));
      end
      if (segment_cycles > SEGMENT_CYCLES_MAX) begin
        fail($sformatf("segment period %0d cycles, the limit is %0d", segment_cycles, SEGMENT_CYCLES_MAX));
      end
    end

    if (!failed) begin
      $display("sme_tb: %0d records, %0d segments, %0d cycles", record_count, segments_played, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
