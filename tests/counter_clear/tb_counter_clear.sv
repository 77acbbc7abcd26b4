// Counter clear testbench
`timescale 1ns/1ps

module tb_counter_clear;

  localparam int CaseLines = 65536;
  localparam logic [67:0] WordEnd = {4'h8, 64'h0};
  localparam logic [4:0] AddressStatus = 5'h08;
  localparam logic [4:0] AddressSkipped = 5'h0C;
  localparam logic [4:0] AddressBlocks = 5'h10;
  localparam real CorePeriod = 7.407;
  localparam real HclkHalfPeriod = 10.0;
  localparam int ReadsAfterReady = 12;
  localparam real PulseDelay = 0.5;
  localparam real PulseWidth = 2.0;
  localparam real CoreAfterHost = 0.3;
  localparam real PowerUpHclkRise = 3.0;
  localparam real HclkMargin = 0.8;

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

  // Runs in test mode start from a power-up, unless they count through resets
  function automatic bit power_up_run();
    return $test$plusargs("test_mode") && !$test$plusargs("reset_while_counting");
  endfunction

  // Clocks, with hclk out of phase with core_clk
  // At power-up in test mode the first hclk edge comes before the first core_clk edge.
  initial begin
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(power_up_run() ? PowerUpHclkRise : 13.3);
    hclk = 1'b1;
    forever #(HclkHalfPeriod) hclk = ~hclk;
  end

  // Assert both resets just after time 0, so that every asynchronous reset sees an edge
  // The test-mode run powers up with both resets low from time 0, so it asserts them
  // in the inactive region of time 0, after every process has reached its event control.
  initial begin
    test_mode = $test$plusargs("test_mode");
    if (power_up_run()) begin
      #0;
    end else begin
      #0.001;
    end
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Verdict
  int errors = 0;
  int max_errors = 8;
  string first_failure = "";

  task automatic fail(input string message);
    errors++;
    if (first_failure == "") begin
      first_failure = message;
    end
    $error("counter clear: %s", message);
    if (errors >= max_errors) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("counter_clear: PASS");
    end else begin
      $display("counter_clear: FAIL: %s (%0d errors)", first_failure, errors);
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
    $display("counter clear: case %s, %0d records, %0d words, %0d beats", name, record_last_word.size(), words,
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
  int     beats_checked = 0;
  int     last_beats_judged = 0;
  longint last_beat_cycle = 0;
  longint previous_last_beat_cycle = 0;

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
    if (cf_last === 1'b1) begin
      last_beats_judged++;
      previous_last_beat_cycle = last_beat_cycle;
      last_beat_cycle = core_cycle;
    end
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
      void'(cs_queue.pop_front());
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

  // Watch every bit of both counters, which may change only at a rising core_clk edge
  // The paths name the RTL hierarchy, so the bench runs on RTL only.
  wire [31:0] core_skipped = dut.u_cfg_cdc.core_skipped;
  wire [31:0] core_records = dut.u_cfg_cdc.core_records;
  realtime last_rise = -1.0;
  bit watching = 1'b0;
  logic [31:0] seen_skipped = 32'd0;
  logic [31:0] seen_records = 32'd0;
  int off_edge_changes = 0;

  always @(posedge core_clk) begin
    last_rise = $realtime;
  end

  // Follow hclk, whose edges place the hresetn pulses in test mode
  realtime last_hclk_rise = -1.0;
  int hclk_rises = 0;

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
    hclk_rises++;
  end

  always @(core_skipped or core_records) begin
    if (watching && $realtime != last_rise) begin
      off_edge_changes++;
      fail($sformatf("counter bits change at %.3f ns, %.3f ns after the rising core_clk edge at %.3f ns: core_skipped %h -> %h (bits %h), core_records %h -> %h (bits %h)",
                     $realtime, $realtime - last_rise, last_rise, seen_skipped, core_skipped,
                     seen_skipped ^ core_skipped, seen_records, core_records, seen_records ^ core_records));
    end
    seen_skipped = core_skipped;
    seen_records = core_records;
  end

  // Drop the stream as a core reset does
  task automatic drop_stream();
    cs_queue.delete();
    cf_queue.delete();
    cs_valid = 1'b0;
    cs_handshake = 1'b0;
    cf_handshake = 1'b0;
  endtask

  // Read BLOCKS and SKIPPED in turn over AHB while a reset window is open
  // After the reset falls, each read must show the count before the reset, an
  // earlier snapshot of it, or 0, never less than the last read, and 0 once read.
  bit reading = 1'b0;
  bit reset_fallen = 1'b0;
  realtime fall_time = 0.0;
  logic [31:0] count_at_fall [2];
  int reads_after_fall = 0;
  int zero_reads = 0;

  task automatic read_counters();
    logic [31:0] value;
    logic [31:0] floor [2];
    bit cleared [2];
    logic [4:0] address;
    int which = 0;
    floor[0] = 32'd0;
    floor[1] = 32'd0;
    cleared[0] = 1'b0;
    cleared[1] = 1'b0;
    reads_after_fall = 0;
    zero_reads = 0;
    while (reading) begin
      address = which == 0 ? AddressBlocks : AddressSkipped;
      ahb_transfer(1'b0, address, 32'd0, value);
      if (!reset_fallen) begin
        if (value < floor[which]) begin
          fail($sformatf("%s reads %h after %h, before the reset", which == 0 ? "BLOCKS" : "SKIPPED", value,
                         floor[which]));
        end
        floor[which] = value;
      end else begin
        reads_after_fall++;
        if (value == 32'd0) begin
          cleared[which] = 1'b1;
          zero_reads++;
        end else if (cleared[which] || value < floor[which] || value > count_at_fall[which]) begin
          fail($sformatf("%s reads %h %.1f ns after core_rst_n fell, count before the reset %h, last read %h%s",
                         which == 0 ? "BLOCKS" : "SKIPPED", value, $realtime - fall_time, count_at_fall[which],
                         floor[which], cleared[which] ? ", 0 read already" : ""));
        end else begin
          floor[which] = value;
        end
        if (value != 32'd0 && $realtime - fall_time > 10 * 2.0 * HclkHalfPeriod) begin
          fail($sformatf("%s reads %h %.1f ns after core_rst_n fell, more than 10 hclk cycles",
                         which == 0 ? "BLOCKS" : "SKIPPED", value, $realtime - fall_time));
        end
      end
      which = 1 - which;
    end
  endtask

  // Leave reset
  task automatic start_up();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status_clear("start-up");
    $display("counter clear: both resets released, CONTROL at its reset value");
  endtask

  task automatic wait_records(input logic [31:0] count);
    while (core_records < count) begin
      @(negedge core_clk);
      if (cf_queue.size() == 0) begin
        fail($sformatf("%s: the case ended with core_records %h", phase, core_records));
        finish_bench();
      end
    end
  endtask

  // Judge the AHB side's copies of the counts after each hclk edge while core_rst_n is low
  // A copy may show 0, its value before the edge or the snapshot at the fall, nothing else.
  task automatic judge_copies(input string what, input logic [63:0] snapshot, input logic [31:0] records_before,
                              input logic [31:0] skipped_before);
    logic [31:0] copy [2];
    logic [31:0] previous [2];
    logic [31:0] allowed [2];
    string names [2] = '{"record_count", "skipped_count"};
    int edges = 0;
    previous[0] = records_before;
    previous[1] = skipped_before;
    allowed[0] = snapshot[31:0];
    allowed[1] = snapshot[63:32];
    forever begin
      @(posedge hclk);
      if (core_rst_n !== 1'b0) begin
        break;
      end
      #(1.0);
      edges++;
      copy[0] = dut.u_cfg_cdc.record_count;
      copy[1] = dut.u_cfg_cdc.skipped_count;
      if (edges == 1) begin
        $display("counter clear: %s: the hclk edge at %.3f ns copies records %h and skipped %h", what,
                 last_hclk_rise, copy[0], copy[1]);
      end
      for (int which = 0; which < 2; which++) begin
        if (copy[which] !== 32'd0 && copy[which] !== previous[which] && copy[which] !== allowed[which]) begin
          fail($sformatf("%s: the hclk edge at %.3f ns, %.3f ns after core_rst_n fell, copies %s %h, neither 0, its value before the edge %h nor the snapshot's count at the fall %h",
                         what, last_hclk_rise, last_hclk_rise - fall_time, names[which], copy[which], previous[which],
                         allowed[which]));
        end
        previous[which] = copy[which];
      end
    end
    $display("counter clear: %s: record_count and skipped_count judged after %0d hclk edges while core_rst_n was low",
             what, edges);
  endtask

  // Send the case, and drop core_rst_n a given time before a rising edge at which a
  // record leaves and a snapshot is loaded, once BLOCKS has passed 0x103
  // With +reset_at_take the fall comes before an hclk edge that copies a snapshot
  // instead, one whose record count has bits set both above bit 7 and in bits 7:0, and
  // the AHB side's copies are judged at that edge and every later one in the reset.
  task automatic reset_while_counting(input int run, input real lead_ns);
    int tries = 0;
    bit record_leaving;
    bit at_take = $test$plusargs("reset_at_take");
    logic [63:0] snapshot;
    logic [31:0] copies_at_fall [2];
    phase = $sformatf("reset %0d", run);
    for (int record = 0; record < record_last_word.size(); record++) begin
      send_record(record);
    end
    wait_records(32'h0000_00F0);

    // Read the counters over AHB across the reset
    reset_fallen = 1'b0;
    reading = 1'b1;
    fork
      read_counters();
    join_none
    wait_records(32'h0000_0103);

    // Find an hclk edge that copies a snapshot with both parts of its record count set
    // The snapshot is judged lead_ns before the edge, where the fall clears it.
    if (at_take) begin
      do begin
        @(posedge hclk);
        #(2.0 * HclkHalfPeriod - lead_ns);
        snapshot = dut.u_cfg_cdc.status_hold;
        tries++;
      end while (!(dut.u_cfg_cdc.status_take === 1'b1 && |snapshot[31:8] === 1'b1 && |snapshot[7:0] === 1'b1)
                 && tries < 400);
      if (tries >= 400) begin
        fail($sformatf("%s: no hclk edge copying a snapshot with record count bits above and in 7:0 in 400 cycles",
                       phase));
        finish_bench();
      end
    end else begin

      // Find an edge that loads a snapshot while a record leaves
      do begin
        @(posedge core_clk);
        #(CorePeriod - lead_ns);
        record_leaving = dut.u_cfg_cdc.record_sent === 1'b1;
        tries++;
      end while (!(dut.u_cfg_cdc.status_send === 1'b1 && record_leaving) && tries < 400);
      if (tries >= 400) begin
        fail($sformatf("%s: no edge with a snapshot and a leaving record in 400 cycles", phase));
        finish_bench();
      end
    end
    count_at_fall[0] = core_records;
    count_at_fall[1] = core_skipped;
    copies_at_fall[0] = dut.u_cfg_cdc.record_count;
    copies_at_fall[1] = dut.u_cfg_cdc.skipped_count;
    fall_time = $realtime;
    reset_fallen = 1'b1;
    core_rst_n = 1'b0;
    drop_stream();
    if (at_take) begin
      $display("counter clear: %s: core_rst_n falls at %.3f ns, %.3f ns before the hclk edge at %.3f ns that copies the snapshot, records %h and skipped %h in it, core_records %h, core_skipped %h",
               phase, fall_time, lead_ns, fall_time + lead_ns, snapshot[31:0], snapshot[63:32], count_at_fall[0],
               count_at_fall[1]);
      fork
        judge_copies(phase, snapshot, copies_at_fall[0], copies_at_fall[1]);
      join_none
    end else begin
      $display("counter clear: %s: core_rst_n falls at %.3f ns, %.3f ns before a rising edge with a snapshot and a record leaving, core_records %h, core_skipped %h",
               phase, fall_time, lead_ns, count_at_fall[0], count_at_fall[1]);
    end

    // Hold the reset past the reads' limit, then release it between edges
    repeat (40) @(posedge hclk);
    reading = 1'b0;
    repeat (3) @(posedge hclk);
    $display("counter clear: %s: %0d counter reads after the fall, %0d of them 0", phase, reads_after_fall,
             zero_reads);
    if (zero_reads == 0) begin
      fail($sformatf("%s: no counter read 0 after the reset", phase));
    end
    @(posedge core_clk);
    #(2.1 + run);
    core_rst_n = 1'b1;
    reset_fallen = 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  // Send records after the last reset, check their beats and that both counters count from 0
  task automatic count_again(input int records);
    logic [31:0] blocks;
    logic [31:0] skipped;
    int skipped_expected = 0;
    phase = "after the resets";
    for (int record = 0; record < records; record++) begin
      send_record(record);
      skipped_expected += int'(cf_beats[record_first_beat[record]][81]);
    end
    wait_drained(phase);
    repeat (40) @(posedge core_clk);
    ahb_transfer(1'b0, AddressBlocks, 32'd0, blocks);
    ahb_transfer(1'b0, AddressSkipped, 32'd0, skipped);
    $display("counter clear: %s: %0d records sent, BLOCKS %0d, SKIPPED %0d, %0d beats checked", phase, records,
             blocks, skipped, beats_checked);
    if (blocks !== records || skipped !== skipped_expected) begin
      fail($sformatf("%s: BLOCKS %0d and SKIPPED %0d, expected %0d and %0d", phase, blocks, skipped, records,
                     skipped_expected));
    end
  endtask

  // Read STATUS in every hclk cycle until it reads 0, and fail on an unknown bit
  // Back-to-back reads see every value that STATUS takes, the first snapshot's included.
  // After a core reset, STATUS reads 0 until the first snapshot of the reset has crossed,
  // so a run given down_first waits for CORE_DOWN to read 1 before it.
  task automatic watch_status(input string what, input bit down_first);
    logic [31:0] status;
    logic [31:0] shown;
    string history = "";
    int reads = 0;
    int repeats = 0;
    int unknown_reads = 0;
    bit down_seen = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = AddressStatus;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    do begin
      @(negedge hclk);
      status = hrdata;
      reads++;
      if ($isunknown(status)) begin
        unknown_reads++;
        if (unknown_reads == 1) begin
          fail($sformatf("%s: STATUS reads %h in read %0d after the release, CORE_DOWN %b, CONFIG_BUSY %b", what,
                         status, reads, status[0], status[1]));
        end
      end
      if (status[0] === 1'b1) begin
        down_seen = 1'b1;
      end

      // Keep the values read, each with its number of reads
      if (reads > 1 && status === shown) begin
        repeats++;
      end else begin
        if (reads > 1) begin
          history = {history, $sformatf("%h x%0d, ", shown, repeats)};
        end
        shown = status;
        repeats = 1;
      end
    end while ((status !== 32'd0 || (down_first && !down_seen)) && reads < 400);
    hsel = 1'b0;
    htrans = 2'b00;
    history = {history, $sformatf("%h x%0d", shown, repeats)};
    $display("counter clear: %s: STATUS read in %0d hclk cycles after the release: %s", what, reads, history);
    if (status !== 32'd0 || (down_first && !down_seen)) begin
      fail($sformatf("%s: STATUS still %h after %0d reads%s", what, status, reads,
                     down_seen ? "" : ", CORE_DOWN never read 1"));
      finish_bench();
    end
  endtask

  // Read BLOCKS, SKIPPED and STATUS once the snapshot has crossed, and expect 0 in each
  task automatic expect_cleared(input string what, input bit down_first);
    logic [31:0] blocks;
    logic [31:0] skipped;
    logic [31:0] status;
    watch_status(what, down_first);
    repeat (10) @(posedge hclk);
    ahb_transfer(1'b0, AddressBlocks, 32'd0, blocks);
    ahb_transfer(1'b0, AddressSkipped, 32'd0, skipped);
    ahb_transfer(1'b0, AddressStatus, 32'd0, status);
    $display("counter clear: %s: BLOCKS %h, SKIPPED %h, STATUS %h", what, blocks, skipped, status);
    if (blocks !== 32'd0 || skipped !== 32'd0) begin
      fail($sformatf("%s: counted after the pulse, BLOCKS %h and SKIPPED %h, expected 0 and 0", what, blocks,
                     skipped));
    end
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %h after the pulse, expected 0", what, status));
    end
  endtask

  // Note the first core_clk edge after a release at which cs_ready is high
  realtime ready_after = 0.0;
  realtime ready_time = -1.0;

  always @(posedge core_clk) begin
    if (ready_time < 0.0 && $realtime > ready_after && cs_ready === 1'b1) begin
      ready_time = $realtime;
    end
  end

  // Read STATUS in every hclk cycle from a release on, then BLOCKS, SKIPPED and STATUS
  // once cs_ready has been high again for ReadsAfterReady hclk cycles, and expect 0 in each
  // Once CORE_DOWN has read 1 it may read 0 only while cs_ready is high again. After a
  // core reset the first reads can still show the snapshot from before it, so only
  // power-up and hresetn, which start STATUS at 0x0000_0003, hold it to 1 from the first read.
  task automatic read_after_release(input string what, input bit down_at_start, input bit down_expected);
    logic [31:0] value;
    logic [31:0] shown;
    logic [31:0] blocks;
    logic [31:0] skipped;
    logic [31:0] status;
    realtime release_time;
    string history = "";
    int step = 0;
    int reads = 0;
    int repeats = 0;
    int cycles_ready = 0;
    bit down_seen;
    bit unknown_seen = 1'b0;
    bit early_zero_seen = 1'b0;
    release_time = $realtime;
    ready_after = release_time;
    ready_time = -1.0;
    down_seen = down_at_start;

    // Read back to back, each value at the falling edge of its data phase
    @(negedge hclk);
    hsel = 1'b1;
    haddr = AddressStatus;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    while (step < 4) begin
      @(negedge hclk);
      value = hrdata;
      if (ready_time >= 0.0) begin
        cycles_ready++;
      end
      case (step)
        0: begin
          reads++;
          if ($isunknown(value) && !unknown_seen) begin
            unknown_seen = 1'b1;
            fail($sformatf("%s: STATUS reads %h in read %0d after the release, CORE_DOWN %b, CONFIG_BUSY %b, cs_ready %s",
                           what, value, reads, value[0], value[1], ready_time >= 0.0 ? "high again" : "not yet high"));
          end
          if (value[0] === 1'b1) begin
            down_seen = 1'b1;
          end else if (value[0] === 1'b0 && down_seen && ready_time < 0.0 && !early_zero_seen) begin
            early_zero_seen = 1'b1;
            fail($sformatf("%s: CORE_DOWN reads 0 in read %0d after the release, before cs_ready is high again", what,
                           reads));
          end

          // Keep the values read, each with its number of reads
          if (reads > 1 && value === shown) begin
            repeats++;
          end else begin
            if (reads > 1) begin
              history = {history, $sformatf("%h x%0d, ", shown, repeats)};
            end
            shown = value;
            repeats = 1;
          end
          if (cycles_ready >= ReadsAfterReady) begin
            haddr = AddressBlocks;
            step = 1;
          end else if (reads >= 400) begin
            fail($sformatf("%s: cs_ready not high again within %0d hclk cycles of the release", what, reads));
            finish_bench();
          end
        end
        1: begin
          blocks = value;
          haddr = AddressSkipped;
          step = 2;
        end
        2: begin
          skipped = value;
          haddr = AddressStatus;
          step = 3;
        end
        3: begin
          status = value;
          hsel = 1'b0;
          htrans = 2'b00;
          step = 4;
        end
      endcase
    end
    history = {history, $sformatf("%h x%0d", shown, repeats)};
    $display("counter clear: %s: STATUS read in %0d hclk cycles after the release: %s; cs_ready high again %.3f ns after the release",
             what, reads, history, ready_time - release_time);
    $display("counter clear: %s: %0d hclk cycles after cs_ready rose, BLOCKS %h, SKIPPED %h, STATUS %h", what,
             ReadsAfterReady, blocks, skipped, status);

    // Judge the reads
    if (down_expected && !down_seen) begin
      fail($sformatf("%s: CORE_DOWN never read 1 after the release", what));
    end
    if (blocks !== 32'd0 || skipped !== 32'd0) begin
      fail($sformatf("%s: BLOCKS %h and SKIPPED %h %0d hclk cycles after cs_ready rose, expected 0 and 0", what,
                     blocks, skipped, ReadsAfterReady));
    end
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %h %0d hclk cycles after cs_ready rose, expected 0", what, status,
                     ReadsAfterReady));
    end
  endtask

  // Power up in test mode from both resets low at time 0. hresetn is released on the
  // first hclk edge and core_rst_n 0.3 ns later, before the first core_clk edge, so no
  // core_clk edge falls in the reset and flops without a reset hold X until loaded.
  task automatic power_up_test_mode();
    phase = "test mode power-up";
    wait (core_rst_n === 1'b0 && hresetn === 1'b0);
    if ($realtime != 0.0 || test_mode !== 1'b1) begin
      fail($sformatf("%s: resets low from %.3f ns with test_mode %b, expected both from 0 ns with test_mode 1", phase,
                     $realtime, test_mode));
    end

    // Release hresetn on the first hclk edge, which still sees it low
    @(posedge hclk);
    hresetn <= 1'b1;
    #(CoreAfterHost);
    core_rst_n = 1'b1;
    if (hclk_rises != 1 || last_rise >= 0.0) begin
      fail($sformatf("%s: core_rst_n released at %.3f ns after %0d hclk edges, core_clk edge at %.3f ns, expected after the first hclk edge and before the first core_clk edge",
                     phase, $realtime, hclk_rises, last_rise));
    end
    $display("counter clear: %s: both resets low from 0 ns, hresetn released on the first hclk edge at %.3f ns, core_rst_n at %.3f ns, before the first core_clk edge at %.3f ns",
             phase, last_hclk_rise, $realtime, CorePeriod / 2.0);
    read_after_release(phase, 1'b1, 1'b1);
  endtask

  // Send one record at a rising edge no earlier than start at which cs_ready is high,
  // and wait for the rising edge that takes its last beat
  task automatic send_one(input int record, input realtime start, output realtime send_time,
                          output realtime edge_time);
    int first;
    int cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      if (cycles > hang_cycles) begin
        fail($sformatf("%s: cs_ready low for %0d cycles", phase, cycles));
        finish_bench();
      end
    end while (cs_ready !== 1'b1 || $realtime < start - 0.01);
    send_time = $realtime;
    first = last_beats_judged;
    send_record(record);
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      if (cycles > hang_cycles) begin
        fail($sformatf("%s: hang, the last beat not taken after %0d cycles", phase, cycles));
        finish_bench();
      end
    end while (last_beats_judged == first);
    edge_time = $realtime;
  endtask

  // Check that a pulse stays between the edge that takes a record's last beat and the
  // next one, and comes while the record's event is held
  // The event path names the RTL hierarchy.
  task automatic check_pulse(input realtime edge_time, input realtime fall, input bit event_held);
    $display("counter clear: %s: low from %.3f to %.3f ns, between the edge at %.3f ns that takes the last beat and the next at %.3f ns",
             phase, fall, $realtime, edge_time, edge_time + CorePeriod);
    if (last_rise != edge_time) begin
      fail($sformatf("%s: a rising core_clk edge at %.3f ns inside the pulse", phase, last_rise));
    end
    if (!event_held) begin
      fail($sformatf("%s: the record's events not held at the pulse, record_sent %b, skipped_sent %b", phase,
                     dut.u_merge.record_sent, dut.u_merge.skipped_sent));
    end
  endtask

  // Pulse core_rst_n between the edge that takes a record's last beat and the next one
  task automatic core_pulse_between_edges(input int record, input string kind, input real delay, input real width);
    realtime send_time;
    realtime edge_time;
    realtime fall;
    bit event_held;
    phase = $sformatf("test mode, core_rst_n %.1f ns after the last beat of the %s, %.1f ns low", delay, kind, width);
    send_one(record, 0.0, send_time, edge_time);
    #(delay);
    event_held = dut.u_merge.record_sent === 1'b1
                 && dut.u_merge.skipped_sent === cf_beats[record_last_beat[record]][81];
    fall = $realtime;
    core_rst_n = 1'b0;
    drop_stream();
    #(width);
    core_rst_n = 1'b1;
    check_pulse(edge_time, fall, event_held);
    read_after_release(phase, 1'b0, 1'b1);
  endtask

  // Find the next hclk edge, and whether it leaves HclkMargin to both core_clk edges around it
  function automatic realtime next_hclk_rise(input realtime after);
    return last_hclk_rise + 2.0 * HclkHalfPeriod * ($floor((after - last_hclk_rise) / (2.0 * HclkHalfPeriod)) + 1.0);
  endfunction

  function automatic bit room_for_hclk_edge(input realtime edge_time);
    realtime hclk_edge = next_hclk_rise(edge_time);
    return hclk_edge - edge_time >= HclkMargin && edge_time + CorePeriod - hclk_edge >= HclkMargin;
  endfunction

  // Pulse hresetn from between the edge that takes a record's last beat and the next hclk
  // edge up to that edge. The record is sent again, moved by as many cycles as bring its
  // last beat before a fitting hclk edge at the same latency, until one ends so. Each of
  // those counts, and the pulse must clear them all.
  task automatic host_pulse_between_edges(input int record, input string kind);
    realtime send_time;
    realtime edge_time;
    realtime hclk_edge;
    realtime fall;
    bit event_held;
    int later;
    int tries = 0;
    phase = $sformatf("test mode, hresetn after the last beat of the %s up to the next hclk edge", kind);
    send_one(record, 0.0, send_time, edge_time);
    tries++;
    while (!room_for_hclk_edge(edge_time)) begin
      if (tries >= 8) begin
        fail($sformatf("%s: no last beat with room before the next hclk edge in %0d records", phase, tries));
        finish_bench();
      end
      later = int'((edge_time - send_time) / CorePeriod) + 40;
      while (!room_for_hclk_edge(edge_time + later * CorePeriod)) begin
        later++;
      end
      send_one(record, send_time + later * CorePeriod, send_time, edge_time);
      tries++;
    end
    hclk_edge = next_hclk_rise(edge_time);

    // Fall halfway to the hclk edge and rise on it, which still sees hresetn low
    #((hclk_edge - edge_time) / 2.0);
    event_held = dut.u_merge.record_sent === 1'b1
                 && dut.u_merge.skipped_sent === cf_beats[record_last_beat[record]][81];
    fall = $realtime;
    hresetn = 1'b0;
    @(posedge hclk);
    hresetn <= 1'b1;
    check_pulse(edge_time, fall, event_held);
    $display("counter clear: %s: the hclk edge %.3f ns after the last beat and %.3f ns before the next core_clk edge, record sent %0d times to find it",
             phase, hclk_edge - edge_time, edge_time + CorePeriod - hclk_edge, tries);
    if ($realtime - hclk_edge > 0.001 || hclk_edge - $realtime > 0.001) begin
      fail($sformatf("%s: hresetn released at %.3f ns, expected on the hclk edge at %.3f ns", phase, $realtime,
                     hclk_edge));
    end
    read_after_release(phase, 1'b1, 1'b0);
  endtask

  // Send the case's skipped records back to back, and pulse one reset pin low 0.5 ns
  // after the edge that takes the last beat of the chosen one (counted from 1)
  task automatic pulse_after_last_beat(input bit core_pin, input int chosen);
    int first;
    int sent = 0;
    realtime edge_time;
    logic [31:0] records_before;
    logic [31:0] skipped_before;
    logic [31:0] records_start;
    logic [31:0] skipped_start;
    bit event_held;
    phase = $sformatf("test mode, %s pulse", core_pin ? "core_rst_n" : "hresetn");
    first = last_beats_judged;
    records_start = core_records;
    skipped_start = core_skipped;
    for (int record = 0; record < record_last_word.size(); record++) begin
      if (cf_beats[record_first_beat[record]][81]) begin
        send_record(record);
        sent++;
      end
    end

    // Find the rising edge that takes the chosen last beat, judged at the falling edge before
    last_progress = core_cycle;
    do begin
      @(posedge core_clk);
      if (core_cycle - last_progress > hang_cycles) begin
        fail($sformatf("%s: hang, %0d of %0d last beats taken", phase, last_beats_judged - first, chosen));
        finish_bench();
      end
    end while (last_beats_judged < first + chosen);
    edge_time = $realtime;
    #(PulseDelay);

    // Pulse the pin, and drop the stream with the core
    records_before = core_records;
    skipped_before = core_skipped;
    event_held = dut.u_merge.record_sent === 1'b1 && dut.u_merge.skipped_sent === 1'b1;
    if (core_pin) begin
      core_rst_n = 1'b0;
      drop_stream();
    end else begin
      hresetn = 1'b0;
    end
    #(PulseWidth);
    if (core_pin) begin
      core_rst_n = 1'b1;
    end else begin
      hresetn = 1'b1;
    end
    if (last_rise > edge_time) begin
      fail($sformatf("%s: a rising core_clk edge at %.3f ns inside the pulse", phase, last_rise));
    end
    $display("counter clear: %s: low from %.3f to %.3f ns, after the edge at %.3f ns that takes the last beat of skipped record %0d of %0d, %0d cycle(s) after the one before, core_records %h and core_skipped %h before the pulse",
             phase, edge_time + PulseDelay, $realtime, edge_time, chosen, sent,
             last_beat_cycle - previous_last_beat_cycle, records_before, skipped_before);

    // Make sure the pulse has a count to clear and comes while the record's event is held
    // The event path names the RTL hierarchy.
    if (records_before != records_start + chosen - 1 || skipped_before != skipped_start + chosen - 1 || !event_held) begin
      fail($sformatf("%s: core_records %h, core_skipped %h and both record events %b before the pulse, expected %h, %h and 1",
                     phase, records_before, skipped_before, event_held, records_start + chosen - 1,
                     skipped_start + chosen - 1));
    end
    if (!core_pin && cf_queue.size() > 0) begin
      fail($sformatf("%s: %0d beats still expected after the pulse", phase, cf_queue.size()));
    end
    expect_cleared(phase, core_pin);
  endtask

  // Run power-up, a reset pulse between two core_clk edges after each kind of record,
  // a pulse on each reset pin in a stream and a count from 0, in test mode
  // In test mode either pin clears the counters at once, so the watch on
  // counter changes off a rising edge stays off.
  task automatic run_test_mode();
    real delays [3] = '{0.2, 0.9, 1.7};
    real widths [3] = '{0.5, 2.0, 3.5};
    string kinds [2] = '{"skipped record", "good 4x4 record"};
    int chosen [2];
    int good;
    int skipped_records = 0;
    chosen[0] = -1;
    for (int record = 0; record < record_last_word.size(); record++) begin
      skipped_records += int'(cf_beats[record_first_beat[record]][81]);
      if (chosen[0] < 0 && cf_beats[record_first_beat[record]][81]
          && record_first_word[record] == record_last_word[record]) begin
        chosen[0] = record;
      end
    end

    // Take the good record from the end of the case
    good = record_last_word.size() - 1;
    chosen[1] = good;
    if (chosen[0] < 0 || cf_beats[record_first_beat[good]][81] || record_last_beat[good] - record_first_beat[good] != 3) begin
      fail($sformatf("case %s has no one-word skipped record, or does not end with a good record of 4 beats", case_name));
      finish_bench();
    end

    // Report every case that fails, since each checks a different pulse
    max_errors = 64;
    power_up_test_mode();
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 3; delay++) begin
        for (int width = 0; width < 3; width++) begin
          core_pulse_between_edges(chosen[kind], kinds[kind], delays[delay], widths[width]);
        end
      end
      host_pulse_between_edges(chosen[kind], kinds[kind]);
    end
    pulse_after_last_beat(1'b1, skipped_records / 2);
    pulse_after_last_beat(1'b0, skipped_records);
    count_again(40);
  endtask

  initial begin
    real leads [3] = '{0.2, 0.3, 0.45};
    void'($value$plusargs("cases=%s", case_folder));
    load_case("counter_clear");
    wait (core_rst_n === 1'b0 && hresetn === 1'b0);
    if (power_up_run()) begin
      run_test_mode();
    end else begin
      start_up();
      watching = !test_mode;
      for (int run = 0; run < 3; run++) begin
        reset_while_counting(run, leads[run]);
      end
      count_again(40);
      if (!test_mode) begin
        $display("counter clear: %0d counter changes off a rising core_clk edge", off_edge_changes);
      end
    end
    finish_bench();
  end

  // Stop a run that overstays
  initial begin
    #(5_000_000.0);
    fail("time limit of 5 ms simulated time reached");
    finish_bench();
  end

endmodule
