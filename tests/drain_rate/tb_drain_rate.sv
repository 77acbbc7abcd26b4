// Drain rate testbench
`timescale 1ns/1ps

module tb_drain_rate;

  localparam int CaseLines = 65536;
  localparam logic [67:0] WordEnd = {4'h8, 64'h0};
  localparam logic [4:0] AddressControl = 5'h04;
  localparam logic [4:0] AddressStatus = 5'h08;
  localparam logic [4:0] AddressBlocks = 5'h10;
  localparam logic [31:0] ControlAll = 32'h0000_00F1;
  localparam real CorePeriod = 7.407;
  localparam real HclkHalfPeriod = 10.0;
  localparam int MaxErrors = 16;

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
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // Run options
  string case_folder = "tests/cases";
  int hang_cycles = 100_000;
  int stall_cycles = 40_000;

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
    $error("drain rate: %s", message);
    if (errors >= MaxErrors) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("drain_rate: PASS");
    end else begin
      $display("drain_rate: FAIL: %s (%0d errors)", first_failure, errors);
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
    $display("drain rate: case %s, %0d records, %0d words, %0d beats", name, record_last_word.size(), words,
             beats);
  endtask

  // Stream state
  longint core_cycle = 0;
  int     cs_queue [$];
  int     cf_queue [$];
  bit     cs_handshake = 1'b0;
  bit     cf_handshake = 1'b0;
  bit     hold_ready_low = 1'b0;
  longint last_progress = 0;
  longint beat_cycle [int];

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
    beat_cycle[index] = core_cycle + 1;
    if (cf_last !== expected[80] || cf_skipped !== expected[81] || cf_tag !== expected[79:64]
        || cf_data !== expected[63:0]) begin
      fail($sformatf("%s beat %0d: got tag %h last %b skipped %b data %h, expected tag %h last %b skipped %b data %h",
                     case_name, index, cf_tag, cf_last, cf_skipped, cf_data, expected[79:64], expected[80],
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
    cf_ready = !hold_ready_low;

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

  // Check how many cycles a record's beats took from its first beat
  task automatic check_rate(input int record, input string what, input int limit);
    longint first_cycle = beat_cycle[record_first_beat[record]];
    longint last_cycle = beat_cycle[record_last_beat[record]];
    int beats = record_last_beat[record] - record_first_beat[record] + 1;
    $display("drain rate: %s (tag %h): %0d beats in %0d cycles from the first, limit %0d",
             what, cf_beats[record_first_beat[record]][79:64], beats, last_cycle - first_cycle, limit);
    if (last_cycle - first_cycle > limit) begin
      fail($sformatf("%s: %0d beats in %0d cycles from the first, limit %0d", what, beats,
                     last_cycle - first_cycle, limit));
    end
  endtask

  // Limit a record by the bank store's reads, from its header
  // A group of c columns needs ceil(c/4) flag words and one word per decoded plane, and
  // leaves no faster than one beat a cycle, so it costs the larger of the two counts.
  function automatic int bank_bound(input int record);
    logic [63:0] header = cs_words[record_first_word[record]][63:0];
    int width = header[22:16];
    int height = header[29:23];
    int planes = header[43:40];
    int passes = header[49:44];
    int decoded;
    int columns;
    int group_cycles = 0;

    // Count the planes down to the last pass's plane
    if (passes == 0) begin
      decoded = 0;
    end else if (passes == 1) begin
      decoded = 1;
    end else begin
      decoded = 2 + (passes - 2) / 3;
    end

    // Sum the groups of one stripe, then every stripe
    for (int first = 0; first < width; first += 16) begin
      columns = width - first < 16 ? width - first : 16;
      group_cycles += (columns + 3) / 4 + decoded > columns ? (columns + 3) / 4 + decoded : columns;
    end
    return (height + 3) / 4 * group_cycles + 6;
  endfunction

  // Send a record behind cf_ready held low, then release cf_ready and take its beats
  task automatic send_stalled(input int record, input string what);
    hold_ready_low = 1'b1;
    send_record(record);
    repeat (stall_cycles) @(posedge core_clk);
    if (cs_queue.size() != 0) begin
      fail($sformatf("%0d words of the %s not taken after %0d cycles", cs_queue.size(), what, stall_cycles));
    end
    if (cf_queue.size() != record_last_beat[record] - record_first_beat[record] + 1) begin
      fail("a beat was taken while cf_ready was low");
    end
    $display("drain rate: cf_ready held low for %0d cycles after the %s was sent", stall_cycles, what);
    hold_ready_low = 1'b0;
    wait_drained({what, " after the stall"});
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

  // Leave reset and write CONTROL
  task automatic start_up();
    logic [31:0] control;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status_clear("start-up");
    ahb_transfer(1'b1, AddressControl, ControlAll, control);
    wait_status_clear("CONTROL write");
    ahb_transfer(1'b0, AddressControl, 32'd0, control);
    if (control !== ControlAll) begin
      fail($sformatf("CONTROL reads %h, expected %h", control, ControlAll));
    end
    $display("drain rate: both resets released, CONTROL %h", control);
  endtask

  initial begin
    logic [31:0] blocks;
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("stall=%d", stall_cycles));
    load_case("drain_rate");
    start_up();

    // Records without passes, cf_ready high throughout
    send_record(0);
    wait_drained("64x64 record without passes");
    check_rate(0, "64x64 record without passes", 1030);
    repeat (20) @(posedge core_clk);
    send_record(1);
    wait_drained("64x16 record without passes");
    check_rate(1, "64x16 record without passes", 262);
    repeat (20) @(posedge core_clk);

    // Hold the decoded record behind cf_ready until its decoding has long ended
    // The model's cycle report gives about 16,300 engine cycles for this record.
    send_stalled(2, "64x64 record of 8 planes");
    check_rate(2, "64x64 record of 8 planes after the stall", 1030);
    repeat (20) @(posedge core_clk);

    // Records of 12 planes after the same stall
    // A group of 16 columns needs 4 + 12 words here, so a drain that reads the next group only after handing
    // off the previous one falls below one beat a cycle. The model gives about 19,500 and 5,400 engine cycles.
    send_stalled(3, "64x64 record of 12 planes");
    check_rate(3, "64x64 record of 12 planes after the stall", 1030);
    repeat (20) @(posedge core_clk);
    send_stalled(4, "32x32 record of 12 planes");
    check_rate(4, "32x32 record of 12 planes after the stall", 262);
    repeat (20) @(posedge core_clk);

    // Records of one nonzero sample with every pass, and a narrow one of 2 planes
    // The model gives at most about 12,800 engine cycles for these and the two records below.
    send_stalled(5, "64x64 record of 12 planes and one sample");
    check_rate(5, "64x64 record of 12 planes and one sample after the stall", 1030);
    repeat (20) @(posedge core_clk);
    send_stalled(6, "64x64 record of 9 planes and one sample");
    check_rate(6, "64x64 record of 9 planes and one sample after the stall", 1030);
    repeat (20) @(posedge core_clk);
    send_stalled(7, "4x64 record of 2 planes");
    check_rate(7, "4x64 record of 2 planes after the stall", 70);
    repeat (20) @(posedge core_clk);

    // Records with groups of more words than beats, limited by the bank store's reads
    send_stalled(8, "1x64 record of 6 planes");
    check_rate(8, "1x64 record of 6 planes after the stall", bank_bound(8));
    repeat (20) @(posedge core_clk);
    send_stalled(9, "24x64 record of 10 planes");
    check_rate(9, "24x64 record of 10 planes after the stall", bank_bound(9));
    repeat (20) @(posedge core_clk);

    // Two columns of one plane read two words a stripe for its two beats, so the next
    // stripe's gate must be asked while the flag word is read
    send_stalled(10, "2x64 record of 1 plane");
    check_rate(10, "2x64 record of 1 plane after the stall", bank_bound(10));

    // Every record counted
    repeat (40) @(posedge core_clk);
    ahb_transfer(1'b0, AddressBlocks, 32'd0, blocks);
    if (blocks !== record_last_word.size()) begin
      fail($sformatf("BLOCKS reads %0d, expected %0d", blocks, record_last_word.size()));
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
