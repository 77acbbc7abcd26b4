// Short core reset testbench
`timescale 1ns/1ps

module tb_short_reset;

  localparam int CaseLines = 65536;
  localparam logic [67:0] WordEnd = {4'h8, 64'h0};
  localparam logic [4:0] AddressControl = 5'h04;
  localparam logic [4:0] AddressStatus = 5'h08;
  localparam logic [4:0] AddressBlocks = 5'h10;
  localparam logic [31:0] ControlAll = 32'h0000_00F1;
  localparam logic [31:0] ControlEngine0 = 32'h0000_0011;
  localparam real CorePeriod = 7.407;
  localparam real HclkHalfPeriod = 10.0;
  localparam int MaxErrors = 8;

  // Ports
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        cs_valid = 1'b0;
  logic        cs_ready;
  logic [63:0] cs_data = 64'd0;
  logic        cs_last = 1'b0;
  logic        cf_valid;
  logic        cf_ready = 1'b1;
  logic [63:0] cf_data;
  logic [15:0] cf_tag;
  logic        cf_last;
  logic        cf_skipped;
  logic        hsel = 1'b0;
  logic [4:0]  haddr = 5'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [5:0]  scan_out;
  logic        test_mode = 1'b0;

  hinterland_t1 dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cs_valid   (cs_valid),
    .cs_ready   (cs_ready),
    .cs_data    (cs_data),
    .cs_last    (cs_last),
    .cf_valid   (cf_valid),
    .cf_ready   (cf_ready),
    .cf_data    (cf_data),
    .cf_tag     (cf_tag),
    .cf_last    (cf_last),
    .cf_skipped (cf_skipped),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // Run options
  string case_folder = "tests/cases";
  int hang_cycles = 100_000;
  int pulse_offset = 123;

  // Clocks, with hclk out of phase with core_clk
  initial begin
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(HclkHalfPeriod) hclk = ~hclk;
  end

  // Assert both resets just after time 0, so that every asynchronous reset sees an edge
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Verdict
  int errors = 0;
  string first_failure = "";

  task automatic fail(input string message);
    errors++;
    if (first_failure == "") begin
      first_failure = message;
    end
    $error("short reset: %s", message);
    if (errors >= MaxErrors) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("short reset bench: PASS, every beat right, assertions judged by the exit code");
    end else begin
      $display("short reset bench: FAIL: %s (%0d errors)", first_failure, errors);
    end
    $finish;
  endtask

  // Case
  logic [67:0] cs_words [CaseLines];
  logic [87:0] cf_beats [CaseLines];
  int record_first_word [$];
  int record_last_word [$];
  int record_first_beat [$];
  int record_last_beat [$];
  string case_name;

  task automatic load_case(input string name);
    string path;
    int words;
    int beats;
    for (int i = 0; i < CaseLines; i++) begin
      cs_words[i] = WordEnd;
      cf_beats[i] = {8'h80, 80'd0};
    end
    path = {case_folder, "/", name, ".cs.hex"};
    $readmemh(path, cs_words);
    path = {case_folder, "/", name, ".cf.hex"};
    $readmemh(path, cf_beats);

    // Find each record's words and beats
    words = 0;
    while (words < CaseLines && cs_words[words] !== WordEnd) begin
      if (words == 0 || cs_words[words - 1][64]) begin
        record_first_word.push_back(words);
      end
      if (cs_words[words][64]) begin
        record_last_word.push_back(words);
      end
      words++;
    end
    beats = 0;
    while (beats < CaseLines && !cf_beats[beats][87]) begin
      if (beats == 0 || cf_beats[beats - 1][80]) begin
        record_first_beat.push_back(beats);
      end
      if (cf_beats[beats][80]) begin
        record_last_beat.push_back(beats);
      end
      beats++;
    end
    if (words == 0 || beats == 0 || words == CaseLines || beats == CaseLines
        || record_last_word.size() != record_first_word.size()
        || record_last_beat.size() != record_last_word.size()) begin
      fail($sformatf("case %s in %s is missing or unreadable (%0d words, %0d beats)", name, case_folder,
                     words, beats));
      finish_bench();
    end
    case_name = name;
    $display("short reset: case %s, %0d records, %0d words, %0d beats", name, record_last_word.size(), words,
             beats);
  endtask

  // Stream state
  longint core_cycle = 0;
  int     cs_queue [$];
  int     cf_queue [$];
  bit     cs_handshake = 1'b0;
  bit     cf_handshake = 1'b0;
  string  phase = "start-up";
  longint last_progress = 0;
  int     watch_word = -1;
  longint watch_cycle = -1;
  int     beats_checked = 0;

  task automatic send_record(input int record);
    for (int i = record_first_word[record]; i <= record_last_word[record]; i++) begin
      cs_queue.push_back(i);
    end
    for (int i = record_first_beat[record]; i <= record_last_beat[record]; i++) begin
      cf_queue.push_back(i);
    end
  endtask

  // Judge the beat that the next rising edge takes
  task automatic judge_beat();
    int index;
    logic [87:0] expected;
    if (cf_queue.size() == 0) begin
      fail($sformatf("beat not expected: tag %h last %b skipped %b data %h", cf_tag, cf_last, cf_skipped, cf_data));
      return;
    end
    index = cf_queue.pop_front();
    expected = cf_beats[index];
    beats_checked++;
    if (cf_last !== expected[80] || cf_skipped !== expected[81] || cf_tag !== expected[79:64]
        || cf_data !== expected[63:0]) begin
      fail($sformatf("%s: %s beat %0d: got tag %h last %b skipped %b data %h, expected tag %h last %b skipped %b data %h",
                     phase, case_name, index, cf_tag, cf_last, cf_skipped, cf_data, expected[79:64], expected[80],
                     expected[81], expected[63:0]));
    end
  endtask

  // Account for the last rising edge and drive the next one, at each falling edge
  always @(negedge core_clk) begin
    core_cycle++;
    if (cs_handshake) begin
      if (cs_queue.pop_front() == watch_word) begin
        watch_cycle = core_cycle;
      end
      last_progress = core_cycle;
    end
    if (cf_handshake) begin
      last_progress = core_cycle;
    end

    // Hold a word until it is taken
    if (cs_queue.size() > 0) begin
      cs_valid = 1'b1;
      cs_data = cs_words[cs_queue[0]][63:0];
      cs_last = cs_words[cs_queue[0]][64];
    end else begin
      cs_valid = 1'b0;
      cs_data = 64'd0;
      cs_last = 1'b0;
    end

    cs_handshake = cs_valid && cs_ready === 1'b1;
    cf_handshake = cf_valid === 1'b1 && cf_ready;
    if (cf_valid === 1'bx) begin
      fail("cf_valid unknown");
    end
    if (cf_handshake) begin
      judge_beat();
    end
  end

  // Wait until every word is taken and every beat received, and fail on a hang
  task automatic wait_drained(input string what);
    last_progress = core_cycle;
    while (cs_queue.size() > 0 || cf_queue.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > hang_cycles) begin
        fail($sformatf("%s: hang, %0d words and %0d beats outstanding after %0d cycles without progress", what,
                       cs_queue.size(), cf_queue.size(), hang_cycles));
        finish_bench();
      end
    end
  endtask

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [4:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    read_data = hrdata;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
  endtask

  task automatic wait_status_clear(input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb_transfer(1'b0, AddressStatus, 32'd0, status);
      if (status == 32'd0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still %h", what, status));
    finish_bench();
  endtask

  // Bank reads granted in each engine, sampled by the next rising edge
  // The paths name the RTL hierarchy, so the bench runs on RTL only.
  logic [3:0] bank_reads [4];

  assign bank_reads[0] = dut.u_engine0.u_banks.bk_gnt & ~dut.u_engine0.u_banks.bk_we;
  assign bank_reads[1] = dut.u_engine1.u_banks.bk_gnt & ~dut.u_engine1.u_banks.bk_we;
  assign bank_reads[2] = dut.u_engine2.u_banks.bk_gnt & ~dut.u_engine2.u_banks.bk_we;
  assign bank_reads[3] = dut.u_engine3.u_banks.bk_gnt & ~dut.u_engine3.u_banks.bk_we;

  // Drop the stream as a core reset does
  task automatic drop_stream();
    cs_queue.delete();
    cf_queue.delete();
    cs_valid = 1'b0;
    cs_handshake = 1'b0;
    cf_handshake = 1'b0;
  endtask

  // Wait at falling edges for a granted read of the requesters in a mask, in the engines in a mask
  task automatic find_bank_read(input logic [3:0] engines, input logic [3:0] requesters, input int limit,
                                output int engine, output int requester);
    engine = -1;
    requester = -1;
    for (int cycle = 0; cycle < limit && engine < 0; cycle++) begin
      @(negedge core_clk);
      #0.1;
      for (int e = 0; e < 4 && engine < 0; e++) begin
        for (int r = 0; r < 4 && engine < 0; r++) begin
          if (engines[e] && requesters[r] && bank_reads[e][r] === 1'b1) begin
            engine = e;
            requester = r;
          end
        end
      end
    end
  endtask

  // Pulse core_rst_n 1 ns after the rising edge that samples the grant found
  // Cycles 0 gives a pulse of the given nanoseconds, shorter than a cycle; cycles 1 and
  // 2 hold it over that many rising edges.
  task automatic pulse_core_reset(input int cycles, input real low_ns);
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    drop_stream();
    if (cycles == 0) begin
      #(low_ns);
    end else begin
      repeat (cycles) @(posedge core_clk);
      #1.0;
    end
    core_rst_n = 1'b1;
  endtask

  // Send records and check every beat
  task automatic run_records(input int first, input int last, input string what);
    phase = what;
    for (int record = first; record <= last; record++) begin
      send_record(record);
    end
    wait_drained(what);
    $display("short reset: %s, records %0d to %0d, every beat right so far (%0d beats checked)", what, first,
             last, beats_checked);
  endtask

  task automatic expect_blocks(input int expected, input string what);
    logic [31:0] blocks;
    repeat (40) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      ahb_transfer(1'b0, AddressBlocks, 32'd0, blocks);
      if (blocks == expected) begin
        return;
      end
    end
    fail($sformatf("%s: BLOCKS reads %0d, expected %0d", what, blocks, expected));
  endtask

  task automatic write_control(input logic [31:0] value);
    logic [31:0] control;
    ahb_transfer(1'b1, AddressControl, value, control);
    wait_status_clear("CONTROL write");
    ahb_transfer(1'b0, AddressControl, 32'd0, control);
    if (control !== value) begin
      fail($sformatf("CONTROL reads %h, expected %h", control, value));
    end
    $display("short reset: CONTROL %h", control);
  endtask

  // Leave reset
  task automatic start_up();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status_clear("start-up");
    $display("short reset: both resets released");
  endtask

  // Functional mode: a 5 ns core reset while a lane of engine 0 has a bank read in flight
  task automatic functional_pulse();
    int engine;
    int requester;
    longint pulse_cycle;
    phase = "functional pulse";
    write_control(ControlEngine0);
    watch_word = record_first_word[0];
    watch_cycle = -1;
    send_record(0);
    while (watch_cycle < 0) begin
      @(negedge core_clk);
    end
    while (core_cycle < watch_cycle + pulse_offset) begin
      @(negedge core_clk);
    end
    find_bank_read(4'b0001, 4'b0111, 2000, engine, requester);
    if (engine < 0) begin
      fail("no bank read of a lane of u_engine0 within 2000 cycles of the pulse point");
      finish_bench();
    end
    pulse_cycle = core_cycle + 1;
    $display("short reset: core_rst_n low for 5.0 ns from 1.0 ns after edge %0d, %0d cycles after the header was taken, with a granted read of requester %0d of u_engine%0d at that edge",
             pulse_cycle, pulse_cycle - watch_cycle, requester, engine);
    pulse_core_reset(0, 5.0);
    repeat (10) @(posedge core_clk);
    run_records(0, record_last_word.size() - 1, "functional, after the 5 ns reset");
    expect_blocks(record_last_word.size(), "functional, after the 5 ns reset");
  endtask

  // Test mode: core resets of 5 ns, one and two cycles while all four engines decode
  task automatic test_mode_pulses();
    int engine;
    int requester;
    int cycles;
    longint send_cycle;
    phase = "test mode";
    write_control(ControlAll);
    @(negedge core_clk);
    test_mode = 1'b1;
    $display("short reset: test_mode 1, scan_en 0");
    for (int pulse = 0; pulse < 3; pulse++) begin
      phase = $sformatf("test mode pulse %0d", pulse);
      send_cycle = core_cycle;
      for (int record = 1; record < record_last_word.size(); record++) begin
        send_record(record);
      end
      repeat (600 + 400 * pulse) @(negedge core_clk);
      find_bank_read(4'b1111, pulse == 1 ? 4'b1000 : 4'b1111, 4000, engine, requester);
      if (engine < 0) begin
        fail($sformatf("%s: no granted bank read in any engine", phase));
        finish_bench();
      end
      cycles = pulse;
      $display("short reset: %s: core_rst_n low for %s from 1.0 ns after edge %0d, %0d cycles after the records were offered, with a granted read of requester %0d of u_engine%0d at that edge",
               phase, cycles == 0 ? "5.0 ns" : $sformatf("%0d rising edges", cycles), core_cycle + 1,
               core_cycle + 1 - send_cycle, requester, engine);
      pulse_core_reset(cycles, 5.0);
      repeat (10) @(posedge core_clk);
    end
    run_records(0, record_last_word.size() - 1, "test mode, after the three resets");
    expect_blocks(record_last_word.size(), "test mode, after the three resets");
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("offset=%d", pulse_offset));
    load_case("short_reset");
    start_up();
    functional_pulse();
    test_mode_pulses();
    $display("short reset bench: done, %0d beats checked", beats_checked);
    finish_bench();
  end

  // Stop a run that overstays
  initial begin
    #(10_000_000.0);
    fail("time limit of 10 ms simulated time reached");
    finish_bench();
  end

endmodule
