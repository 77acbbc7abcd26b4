// hinterland-T1 top-level testbench
`timescale 1ns/1ps

module hinterland_t1_tb;

  localparam int CaseLines = 65536;
  localparam logic [67:0] WordEnd = {4'h8, 64'h0};
  localparam logic [31:0] IdValue = 32'h4854_0001;
  localparam logic [31:0] ControlReset = 32'h0000_00F1;
  localparam logic [31:0] ControlFields = 32'h0000_00F1;
  localparam logic [4:0] AddressId = 5'h00;
  localparam logic [4:0] AddressControl = 5'h04;
  localparam logic [4:0] AddressStatus = 5'h08;
  localparam logic [4:0] AddressSkipped = 5'h0C;
  localparam logic [4:0] AddressBlocks = 5'h10;
  localparam int MaxErrors = 4;
  localparam int ConfigPollLimit = 200;
  localparam int KindRead = 0;
  localparam int KindWrite = 1;
  localparam int KindIdle = 2;
  localparam int KindBusy = 3;
  localparam int KindUnselected = 4;
  localparam int ResetNow = 1;
  localparam int ResetInTraffic = 2;
  localparam real HclkHalfPeriod = 10.0;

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
  logic        cf_ready = 1'b0;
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
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = 6'd0;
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
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "basic";
  string stream_case = "basic";
  logic [31:0] stream_control = 32'h0000_00F1;
  real core_period = 7.407;
  int seed = 1;
  longint watchdog_ns = 4_000_000;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // Assert both resets just after time 0, as at power-up
  // Every asynchronous reset then sees a falling edge before the first clock
  // edge, which a level held from time 0 does not give, so that no register
  // runs from its random start state while its reset is low.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Start hclk out of phase with core_clk
  initial begin
    #3.3;
    forever begin
      #(HclkHalfPeriod) hclk = ~hclk;
    end
  end

  // Keep the time of the last core_clk rising edge and the step between edges
  realtime core_rise_time = 0.0;
  realtime core_rise_step = 0.0;

  always @(posedge core_clk) begin
    if (core_rise_time > 0.0) begin
      core_rise_step = $realtime - core_rise_time;
    end
    core_rise_time = $realtime;
  end

  // Verdict
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= MaxErrors) begin
      finish_bench();
    end
  endtask

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  // Random numbers, one generator for each clock domain
  logic [31:0] core_random_state = 32'h2545_F491;
  logic [31:0] ahb_random_state = 32'h9E37_79B9;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] core_random();
    core_random_state = next_random(core_random_state);
    return core_random_state;
  endfunction

  function automatic logic [31:0] ahb_random();
    ahb_random_state = next_random(ahb_random_state);
    return ahb_random_state;
  endfunction

  function automatic bit core_chance(input int percent);
    return (core_random() % 100) < percent;
  endfunction

  // Records for cs_ and the beats expected on cf_
  logic [67:0] cs_words [CaseLines];
  logic [87:0] cf_beats [CaseLines];
  int cs_count = 0;
  int cf_count = 0;
  int case_records = 0;
  int case_skipped = 0;
  int case_good_beats = 0;
  string case_name = "";
  string case_folder = "tests/cases";
  int stream_repeats = 1;
  int cs_total = 0;
  int cf_total = 0;
  int cs_limit = 0;
  logic [87:0] cf_alternative [$];
  bit          alternative_locked = 1'b0;

  function automatic logic [67:0] cs_word(input int index);
    return cs_words[index % cs_count];
  endfunction

  function automatic logic [87:0] cf_beat(input int index);
    return cf_beats[index % cf_count];
  endfunction

  task automatic load_case(input string name, input string expected_name);
    string path;
    cf_alternative.delete();
    for (int i = 0; i < CaseLines; i++) begin
      cs_words[i] = WordEnd;
      cf_beats[i] = {8'h80, 80'd0};
    end
    path = {case_folder, "/", name, ".cs.hex"};
    $readmemh(path, cs_words);
    path = {case_folder, "/", expected_name, ".cf.hex"};
    $readmemh(path, cf_beats);

    // Count up to the end markers
    cs_count = CaseLines;
    for (int i = 0; i < CaseLines; i++) begin
      if (cs_words[i] === WordEnd) begin
        cs_count = i;
        break;
      end
    end
    cf_count = CaseLines;
    for (int i = 0; i < CaseLines; i++) begin
      if (cf_beats[i][87]) begin
        cf_count = cf_beats[i][80] ? i + 1 : i;
        break;
      end
    end
    if (cs_count == 0 || cs_count == CaseLines || cf_count == 0 || cf_count == CaseLines) begin
      fail($sformatf("case %s / %s is missing, empty or has no end marker (%0d words, %0d beats)",
                     name, expected_name, cs_count, cf_count));
      finish_bench();
    end
    if (!cs_words[cs_count - 1][64]) begin
      fail($sformatf("case %s: the last word does not carry cs_last", name));
      finish_bench();
    end

    // Count records, skipped records and good beats
    case_records = 0;
    case_skipped = 0;
    case_good_beats = 0;
    for (int i = 0; i < cf_count; i++) begin
      case_records += int'(cf_beats[i][80]);
      case_skipped += int'(cf_beats[i][81]);
      case_good_beats += int'(!cf_beats[i][81]);
    end
    case_name = expected_name;
    cs_total = cs_count * stream_repeats;
    cf_total = cf_count * stream_repeats;
    case_records *= stream_repeats;
    case_skipped *= stream_repeats;
    case_good_beats *= stream_repeats;
    $display("case %s: %0d words, %0d beats, %0d records, %0d skipped, sent %0d times", expected_name, cs_count,
             cf_count, case_records / stream_repeats, case_skipped / stream_repeats, stream_repeats);
  endtask

  // Core-side agent state
  logic [31:0] current_control = ControlReset;
  longint core_cycle = 0;
  bit     cs_enable = 1'b0;
  int     cs_position = 0;
  int     cs_gap_percent = 0;
  int     cf_ready_percent = 100;
  int     cf_position = 0;
  bit     cs_handshake = 1'b0;
  bit     cs_taken = 1'b0;
  bit     cf_handshake = 1'b0;
  bit     cf_stalled = 1'b0;
  bit     beats_forbidden = 1'b0;
  int     release_edges = 0;
  longint first_offer_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_progress_cycle = 0;
  longint progress_limit = 150_000;
  int     good_beats_taken = 0;
  int     records_since_reset = 0;
  int     skipped_since_reset = 0;
  int     blocks_taken = 0;
  int     skipped_taken = 0;
  int     block_beats = 0;
  bit     cs_ready_seen = 1'b0;
  longint first_ready_cycle = -1;
  int     first_ready_word = -1;
  logic [81:0] cf_held = 82'd0;
  bit     cf_held_known = 1'b0;
  bit     cf_closed = 1'b0;
  realtime cf_open_edge = -1.0;

  // Core reset requests
  int     core_reset_request = 0;
  bit     core_release_request = 1'b0;
  bit     core_reset_done = 1'b0;
  bit     hold_block_open = 1'b0;
  longint reset_wait_start = 0;

  function automatic bit cs_in_mid_record();
    return cs_position > 0 && cs_position < cs_total && !cs_word(cs_position - 1)[64];
  endfunction

  function automatic bit cf_in_mid_block();
    return block_beats > 0;
  endfunction

  task automatic restart_stream();
    cs_limit = cs_total;
    cs_position = 0;
    cf_position = 0;
    block_beats = 0;
    good_beats_taken = 0;
    blocks_taken = 0;
    skipped_taken = 0;
    first_offer_cycle = -1;
    last_beat_cycle = -1;
    last_progress_cycle = core_cycle;
  endtask

  task automatic judge_beat();
    logic [87:0] expected;
    if (beats_forbidden) begin
      fail($sformatf("cf_valid rose while dispatch is stopped (tag %h)", cf_tag));
      return;
    end
    if (cf_position >= cf_total) begin
      fail($sformatf("unexpected beat after the %0d beats of %s: tag %h last %b skipped %b data %h",
                     cf_total, case_name, cf_tag, cf_last, cf_skipped, cf_data));
      return;
    end
    expected = cf_beat(cf_position);
    if (!alternative_locked && cf_position < cf_alternative.size() && {cf_skipped, cf_last, cf_tag, cf_data} === cf_alternative[cf_position][81:0]) begin
      return;
    end
    if (cf_last !== expected[80] || cf_skipped !== expected[81] || cf_tag !== expected[79:64]
        || cf_data !== expected[63:0]) begin
      fail($sformatf("%s beat %0d: got tag %h last %b skipped %b data %h, expected tag %h last %b skipped %b data %h",
                     case_name, cf_position, cf_tag, cf_last, cf_skipped, cf_data, expected[79:64],
                     expected[80], expected[81], expected[63:0]));
    end
  endtask

  // Between beats the outputs keep the last beat, and a core reset clears cf_last and cf_skipped
  task automatic judge_idle_outputs();
    if (cf_last !== cf_held[80] || cf_skipped !== cf_held[81]) begin
      fail($sformatf("cf_last %b, cf_skipped %b between beats, expected %b, %b", cf_last, cf_skipped,
                     cf_held[80], cf_held[81]));
    end
    if (cf_held_known && (cf_tag !== cf_held[79:64] || cf_data !== cf_held[63:0])) begin
      fail($sformatf("cf_tag %h, cf_data %h between beats, expected the last beat's %h, %h", cf_tag, cf_data,
                     cf_held[79:64], cf_held[63:0]));
    end
  endtask

  // Take stock of the last rising edge at each falling edge, judge the outputs and drive the next inputs
  always @(negedge core_clk) begin
    logic [87:0] expected_beat;
    core_cycle++;

    // Account for the transfers of the last rising edge
    cs_taken = cs_handshake;
    if (cs_handshake) begin
      cs_position++;
      last_progress_cycle = core_cycle;
    end
    if (cf_handshake) begin
      expected_beat = cf_beat(cf_position);
      good_beats_taken += int'(!expected_beat[81]);
      skipped_taken += int'(expected_beat[81]);
      blocks_taken += int'(expected_beat[80]);
      records_since_reset += int'(expected_beat[80]);
      skipped_since_reset += int'(expected_beat[81]);
      block_beats = expected_beat[80] ? 0 : block_beats + 1;
      cf_position++;
      last_beat_cycle = core_cycle - 1;
      last_progress_cycle = core_cycle;
    end

    // Hold cs_ready and cf_valid low through the reset and its two synchronizer edges
    if (!core_rst_n || release_edges < 2) begin
      if (core_rst_n) begin
        release_edges++;
      end
      if (core_cycle > 3 && (cs_ready !== 1'b0 || cf_valid !== 1'b0)) begin
        fail($sformatf("cs_ready %b, cf_valid %b while the core is in reset", cs_ready, cf_valid));
      end
      if (core_cycle > 3) begin
        judge_idle_outputs();
      end
    end else begin
      if (cf_valid) begin
        judge_beat();
        cf_held = {cf_skipped, cf_last, cf_tag, cf_data};
        cf_held_known = 1'b1;
      end else begin
        judge_idle_outputs();
      end
      if (cf_stalled && cf_valid !== 1'b1) begin
        fail("cf_valid fell before its beat was taken");
      end
      if (cs_ready && !cs_ready_seen) begin
        cs_ready_seen = 1'b1;
        first_ready_cycle = core_cycle;
        first_ready_word = cs_valid ? cs_position : -1;
      end
    end

    // Stop a stream that makes no progress
    if (cs_enable && (cs_position < cs_total || cf_position < cf_total) && !beats_forbidden
        && core_cycle - last_progress_cycle > progress_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d words taken, %0d of %0d beats received",
                     progress_limit, cs_position, cs_total, cf_position, cf_total));
      finish_bench();
    end

    // Apply a core reset that was asked for
    if (core_reset_request == ResetNow || (core_reset_request == ResetInTraffic && cs_in_mid_record() && cf_in_mid_block())) begin
      core_rst_n = 1'b0;
      core_reset_request = 0;
      core_reset_done = 1'b1;
      hold_block_open = 1'b0;
      cs_enable = 1'b0;
      cs_valid = 1'b0;
      release_edges = 0;
      cs_ready_seen = 1'b0;
      cf_held[81:80] = 2'b00;
      records_since_reset = 0;
      skipped_since_reset = 0;
      $display("core reset asserted at cycle %0d: word %0d of %0d, beat %0d of %0d, %0d beats into the block",
               core_cycle, cs_position, cs_total, cf_position, cf_total, block_beats);
      restart_stream();
    end else if (core_reset_request == ResetInTraffic) begin
      hold_block_open = cf_in_mid_block();
      if (core_cycle - reset_wait_start > 20_000) begin
        fail("no cycle was both in mid-record on cs_ and in mid-block on cf_");
        finish_bench();
      end
    end
    if (core_release_request) begin
      core_rst_n = 1'b1;
      core_release_request = 1'b0;
      $display("core reset released at cycle %0d", core_cycle);
    end

    // Drive cs_, holding a word until it is taken
    if (!cs_valid || cs_taken) begin
      if (cs_enable && cs_position < cs_limit && !(cs_gap_percent > 0 && core_chance(cs_gap_percent))) begin
        cs_valid = 1'b1;
        cs_data = cs_word(cs_position)[63:0];
        cs_last = cs_word(cs_position)[64];
        if (first_offer_cycle < 0) begin
          first_offer_cycle = core_cycle;
        end
      end else begin
        cs_valid = 1'b0;
        cs_data = {core_random(), core_random()};
        cs_last = core_random() % 2;
      end
    end

    // Drive cf_ready, which a closed port raises only for the rising edge at cf_open_edge
    if (hold_block_open) begin
      cf_ready = 1'b0;
    end else if (cf_closed) begin
      cf_ready = cf_open_edge > 0.0 && core_rise_time + core_rise_step > cf_open_edge - 0.5
                 && core_rise_time + core_rise_step < cf_open_edge + 0.5;
    end else if (cf_ready_percent >= 100) begin
      cf_ready = 1'b1;
    end else begin
      cf_ready = core_chance(cf_ready_percent);
    end

    // Decide the transfers of the next rising edge
    cs_handshake = cs_valid && cs_ready && core_rst_n;
    cf_handshake = cf_valid && cf_ready && core_rst_n && release_edges >= 2;
    cf_stalled = cf_valid && !cf_ready && core_rst_n && release_edges >= 2;
  end

  // Check that cs_ready and cf_valid fall with core_rst_n, before any clock edge
  always @(negedge core_rst_n) begin
    #1.0;
    if (!core_rst_n && (cs_ready !== 1'b0 || cf_valid !== 1'b0)) begin
      fail($sformatf("cs_ready %b, cf_valid %b 1 ns after core_rst_n fell", cs_ready, cf_valid));
    end
  end

  // AHB master
  bit ahb_judge = 1'b0;

  always @(negedge hclk) begin
    if (ahb_judge && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
    end
    ahb_judge = hresetn;
  end

  // Queue transfers that run back to back, one for each hclk cycle
  int          transfer_count = 0;
  int          transfer_kind [16];
  logic [4:0]  transfer_address [16];
  logic [2:0]  transfer_size [16];
  logic [31:0] transfer_wdata [16];
  logic [31:0] transfer_rdata [16];
  bit          release_hresetn_first = 1'b0;

  task automatic add_transfer(input int kind, input logic [4:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    transfer_kind[transfer_count] = kind;
    transfer_address[transfer_count] = address;
    transfer_size[transfer_count] = size;
    transfer_wdata[transfer_count] = data;
    transfer_rdata[transfer_count] = 32'hDEAD_BEEF;
    transfer_count++;
  endtask

  task automatic run_transfers();
    for (int i = 0; i <= transfer_count; i++) begin
      @(negedge hclk);

      // Data phase of the previous transfer
      if (i > 0 && transfer_kind[i - 1] == KindRead) begin
        transfer_rdata[i - 1] = hrdata;
      end
      if (i > 0 && (transfer_kind[i - 1] == KindWrite || transfer_kind[i - 1] == KindUnselected)) begin
        hwdata = transfer_wdata[i - 1];
      end else begin
        hwdata = ahb_random();
      end

      // Address phase of this one
      if (i == 0 && release_hresetn_first) begin
        hresetn = 1'b1;
        alternative_locked = 1'b0;
        release_hresetn_first = 1'b0;
      end
      if (i < transfer_count) begin
        hsel = transfer_kind[i] != KindUnselected;
        haddr = transfer_address[i];
        hsize = transfer_size[i];
        hwrite = transfer_kind[i] != KindRead;
        htrans = transfer_kind[i] == KindIdle ? 2'b00 : transfer_kind[i] == KindBusy ? 2'b01 : {1'b1, ahb_random() % 2 == 1};
      end else begin
        hsel = ahb_random() % 2;
        haddr = ahb_random();
        hsize = 3'd2;
        hwrite = ahb_random() % 2;
        htrans = 2'b00;
      end
    end
    transfer_count = 0;
  endtask

  task automatic ahb_write(input logic [4:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    add_transfer(KindWrite, address, data, size);
    run_transfers();
  endtask

  task automatic ahb_read(input logic [4:0] address, output logic [31:0] data);
    add_transfer(KindRead, address, 32'd0);
    run_transfers();
    data = transfer_rdata[0];
  endtask

  task automatic ahb_expect(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Wait until STATUS reads 0, with the core up and holding CONTROL
  task automatic wait_config(input string what, input int limit = ConfigPollLimit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(AddressStatus, status);
      if (status == 32'd0) begin
        return;
      end
      if (status[31:2] != 30'd0) begin
        fail($sformatf("%s: STATUS reads %h, reserved bits set", what, status));
      end
    end
    fail($sformatf("%s: STATUS still %h after %0d reads", what, status, limit));
    finish_bench();
  endtask

  // Write CONTROL and wait until the core holds it, seeing CONFIG_BUSY on the way
  task automatic write_control(input logic [31:0] value);
    logic [31:0] status;
    bit busy_seen;
    add_transfer(KindWrite, AddressControl, value);
    for (int i = 0; i < 4; i++) begin
      add_transfer(KindRead, AddressStatus, 32'd0);
    end
    run_transfers();
    busy_seen = 1'b0;
    for (int i = 1; i < 5; i++) begin
      busy_seen |= transfer_rdata[i][1];
    end
    if (!busy_seen) begin
      fail($sformatf("CONFIG_BUSY never read 1 in the four cycles after CONTROL was written with %h", value));
    end
    wait_config($sformatf("CONTROL = %h", value), 6);
    current_control = value & ControlFields;
    ahb_expect(AddressControl, current_control, "CONTROL after a write");
  endtask

  // Wait for a counter that crosses from the core to read a value
  task automatic expect_counter(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      ahb_read(address, data);
      if (data == expected) begin
        return;
      end
    end
    fail($sformatf("%s reads %0d, expected %0d", what, data, expected));
  endtask

  // Stream helpers
  task automatic start_stream(input string name, input string expected_name, input int gap_percent,
                              input int ready_percent);
    load_case(name, expected_name);
    cs_gap_percent = gap_percent;
    cf_ready_percent = ready_percent;
    restart_stream();
    cs_enable = 1'b1;
  endtask

  task automatic wait_stream(input string what);
    while (cs_position < cs_total || cf_position < cf_total) begin
      @(negedge core_clk);
    end
    cs_enable = 1'b0;

    // Let the design fall idle, with no further beat and cs_ready high
    repeat (40) @(negedge core_clk);
    if (cs_ready !== 1'b1) begin
      fail($sformatf("%s: cs_ready is low with the design idle", what));
    end
    $display("%s: %0d words sent, %0d beats received, %0d records, %0d skipped", what, cs_position,
             cf_position, blocks_taken, skipped_taken);
  endtask

  // Send the first records of a case, and fail when their beats take longer than the limit
  task automatic send_first_records(input string name, input int count, input longint cycle_limit);
    int records;
    longint start_cycle;
    load_case(name, name);
    records = 0;
    cs_total = 0;
    while (records < count) begin
      records += int'(cs_words[cs_total][64]);
      cs_total++;
    end
    records = 0;
    cf_total = 0;
    while (records < count) begin
      records += int'(cf_beats[cf_total][80]);
      cf_total++;
    end
    restart_stream();
    cs_gap_percent = 0;
    cf_ready_percent = 100;
    cs_enable = 1'b1;
    start_cycle = core_cycle;
    while (cs_position < cs_total || cf_position < cf_total) begin
      @(negedge core_clk);
      if (core_cycle - start_cycle > cycle_limit) begin
        fail($sformatf("%s: %0d of %0d words taken and %0d of %0d beats received after %0d cycles", name,
                       cs_position, cs_total, cf_position, cf_total, cycle_limit));
        finish_bench();
      end
    end
    cs_enable = 1'b0;
    $display("%s: first %0d records in %0d cycles", name, count, core_cycle - start_cycle);
  endtask

  task automatic wait_beats(input int count);
    while (cf_position < count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_counters(input string what);
    expect_counter(AddressBlocks, records_since_reset, {"BLOCKS ", what});
    expect_counter(AddressSkipped, skipped_since_reset, {"SKIPPED ", what});
  endtask

  // Reset sequences
  task automatic release_core();
    @(negedge core_clk);
    core_release_request = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic release_hresetn_with_read();
    release_hresetn_first = 1'b1;
    add_transfer(KindRead, AddressId, 32'd0);
    add_transfer(KindRead, AddressControl, 32'd0);
    run_transfers();
    if (transfer_rdata[0] !== IdValue || transfer_rdata[1] !== ControlReset) begin
      fail($sformatf("ID %h, CONTROL %h in the first cycles after hresetn", transfer_rdata[0], transfer_rdata[1]));
    end
  endtask

  // Leave both resets, the core first when core_first is set, so that it waits for hresetn to fetch CONTROL
  task automatic start_up(input bit core_first = 1'b0);
    repeat (4) @(negedge hclk);
    if (core_first) begin
      release_core();
      repeat (60) @(negedge core_clk);
      if (cs_ready !== 1'b0) fail("cs_ready rose before CONTROL could be fetched");
      @(negedge hclk);
      release_hresetn_with_read();
    end else begin
      release_hresetn_with_read();
      repeat (3) @(negedge core_clk);
      release_core();
    end
    wait_config("start-up");
  endtask

  // Write a value and then the wanted one back to back, so that the core must end with the last
  task automatic write_control_twice(input logic [31:0] first, input logic [31:0] last);
    add_transfer(KindWrite, AddressControl, first);
    add_transfer(KindWrite, AddressControl, last);
    run_transfers();
    wait_config("two CONTROL writes", 12);
    current_control = last & ControlFields;
    ahb_expect(AddressControl, current_control, "CONTROL after two writes");
  endtask

  // Send normal traffic with a given CONTROL
  task automatic test_stream(input string name, input logic [31:0] control, input int gap_percent,
                             input int ready_percent, input bit core_first = 1'b0);
    start_up(core_first);
    if (control != ControlReset) begin
      write_control_twice(ControlReset ^ 32'h0000_0031, control);
    end
    start_stream(name, name, gap_percent, ready_percent);
    wait_stream(name);
    check_counters("after the stream");
  endtask

  // Follow the error records with raw refinement passes that wait for a bank
  task automatic test_errors();
    test_stream("errors", 32'h0000_0041, 10, 70);
    start_stream("bank_conflict", "bank_conflict", 10, 70);
    wait_stream("bank_conflict");
    check_counters("after the bank conflicts");
  endtask

  // Apply back-pressure on cf_ and gaps on cs_valid over several cases
  task automatic test_backpressure();
    start_up();
    start_stream("workload_small", "workload_small", 30, 40);
    wait_stream("workload_small with back-pressure");
    start_stream("errors", "errors", 50, 25);
    wait_stream("errors with back-pressure");
    start_stream("corners", "corners", 20, 60);
    wait_stream("corners with back-pressure");
    check_counters("after three streams");
  endtask

  // Measure a sustained stream with every word offered and every beat taken at once
  task automatic measure(input string name, input string figure);
    real rate;
    longint cycles;
    start_stream(name, name, 0, 100);
    wait_stream(name);
    cycles = last_beat_cycle - first_offer_cycle + 1;
    rate = 4.0 * good_beats_taken / cycles;
    $display("%s: %0d coefficients in %0d cycles", name, 4 * good_beats_taken, cycles);
    $display("FIGURE %s %.4f", figure, rate);
  endtask

  task automatic test_workload();
    start_up();
    measure("workload", "coefficients_per_cycle");
    measure("workload_small", "small_block_coefficients_per_cycle");
    check_counters("after the workload");
  endtask

  // Stop dispatch with ENGINE_EN = 0, then decode every record on engine 0
  task automatic test_same_engine();
    start_up();
    write_control(32'h0000_0001);
    beats_forbidden = 1'b1;
    start_stream("same_engine", "same_engine", 0, 100);
    repeat (2000) @(negedge core_clk);

    // The first header is good, so it waits at the parser and cs_ stalls two words later
    if (cs_position != 3) begin
      fail($sformatf("with ENGINE_EN = 0, cs_ took %0d words of a good record, expected the header and two more",
                     cs_position));
    end
    beats_forbidden = 1'b0;
    last_progress_cycle = core_cycle;
    write_control(32'h0000_0011);
    wait_stream("same_engine");
    check_counters("after the stream");
    test_midpoint_change();
    check_counters("after the MIDPOINT change");

    // Starve the lanes in mid-stripe with a long record written while a block decodes
    start_stream("lane_stall", "lane_stall", 0, 100);
    wait_stream("lane_stall");
    check_counters("after the lane stalls");
  endtask

  // Change MIDPOINT between records that one engine holds at the same time. Records 0, 2
  // and 6 of basic go with MIDPOINT 1, 0 and 1, so that whichever record slot the engine
  // starts with, one record is taken while the other slot holds a record of the other value.
  task automatic test_midpoint_change();
    logic [67:0] words [$];
    logic [87:0] with_midpoint [$];
    logic [87:0] without_midpoint [$];
    int chosen [3];
    int ends [3];
    int record;
    int beat_record;

    chosen = '{0, 2, 6};

    // Collect the words and both expectations of the chosen records
    load_case("basic", "basic");
    record = 0;
    for (int i = 0; i < cs_count; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (record == chosen[k]) begin
          words.push_back(cs_words[i]);
          ends[k] = words.size();
        end
      end
      record += int'(cs_words[i][64]);
    end
    record = 0;
    for (int i = 0; i < cf_count; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (record == chosen[k]) with_midpoint.push_back(cf_beats[i]);
      end
      record += int'(cf_beats[i][80]);
    end
    load_case("basic_nomid", "basic_nomid");
    record = 0;
    for (int i = 0; i < cf_count; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (record == chosen[k]) without_midpoint.push_back(cf_beats[i]);
      end
      record += int'(cf_beats[i][80]);
    end

    // Expect MIDPOINT 1, 0 and 1, where the first record, taken before any change, may use either value
    cs_count = words.size();
    for (int i = 0; i < cs_count; i++) cs_words[i] = words[i];
    cf_count = with_midpoint.size();
    beat_record = 0;
    for (int i = 0; i < cf_count; i++) begin
      cf_beats[i] = beat_record == 1 ? without_midpoint[i] : with_midpoint[i];
      if (beat_record == 0) cf_alternative.push_back(without_midpoint[i]);
      beat_record += int'(with_midpoint[i][80]);
    end
    cs_total = cs_count;
    cf_total = cf_count;
    case_records = 3;
    case_skipped = 0;
    case_name = "MIDPOINT change";

    // Send each record once the core holds its value
    restart_stream();
    cs_gap_percent = 0;
    cf_ready_percent = 100;
    for (int k = 0; k < 3; k++) begin
      if (k > 0) begin
        write_control(current_control ^ 32'h1);
      end
      cs_limit = ends[k];
      cs_enable = 1'b1;
      while (cs_position < ends[k]) begin
        @(negedge core_clk);
      end
    end
    wait_stream("MIDPOINT change");
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] data;

    // Reset values, with the core still in reset and its synchronizers bypassed for a while
    test_mode = 1'b1;
    repeat (4) @(negedge hclk);
    release_hresetn_first = 1'b1;
    add_transfer(KindRead, AddressId, 32'd0);
    add_transfer(KindRead, AddressControl, 32'd0);
    add_transfer(KindRead, AddressStatus, 32'd0);
    add_transfer(KindRead, AddressSkipped, 32'd0);
    add_transfer(KindRead, AddressBlocks, 32'd0);
    add_transfer(KindRead, 5'h14, 32'd0);
    add_transfer(KindRead, 5'h18, 32'd0);
    add_transfer(KindRead, 5'h1C, 32'd0);
    run_transfers();
    if (transfer_rdata[0] !== IdValue) fail($sformatf("ID resets to %h", transfer_rdata[0]));
    if (transfer_rdata[1] !== ControlReset) fail($sformatf("CONTROL resets to %h", transfer_rdata[1]));
    if (transfer_rdata[2][0] !== 1'b1 || transfer_rdata[2][31:2] !== 30'd0) begin
      fail($sformatf("STATUS reads %h with the core in reset", transfer_rdata[2]));
    end
    if (transfer_rdata[3] !== 32'd0) fail($sformatf("SKIPPED resets to %h", transfer_rdata[3]));
    if (transfer_rdata[4] !== 32'd0) fail($sformatf("BLOCKS resets to %h", transfer_rdata[4]));
    for (int i = 5; i < 8; i++) begin
      if (transfer_rdata[i] !== 32'd0) fail($sformatf("unmapped address reads %h", transfer_rdata[i]));
    end
    $display("registers: reset values checked");

    // Decode in test mode, where core_rst_n takes effect without the synchronizers
    release_core();
    wait_config("core reset release in test mode", 20);
    send_first_records("basic", 2, 40_000);
    check_counters("in test mode");
    core_reset_request = ResetNow;
    repeat (2) @(negedge core_clk);
    test_mode = 1'b0;

    // Leave the core reset, with cs_ready low until the configuration is back
    repeat (20) @(negedge core_clk);
    if (cs_ready !== 1'b0) fail("cs_ready is high with the core in reset");
    release_core();
    wait_config("core reset release", 20);
    repeat (4) @(negedge core_clk);
    if (cs_ready !== 1'b1) fail("cs_ready is low after the configuration reached the core");

    // Read and write CONTROL, whose reserved bits read 0
    write_control(32'h0000_0050);
    write_control(32'h0000_00A1);
    write_control(32'hFFFF_FFFF);
    write_control(32'h0000_0030);

    // Address bits 1:0 are ignored
    ahb_write(AddressControl | 5'h3, 32'h0000_0041);
    ahb_expect(AddressControl | 5'h2, 32'h0000_0041, "CONTROL written and read with address bits 1:0 set");
    ahb_expect(AddressId | 5'h1, IdValue, "ID read with address bit 0 set");
    wait_config("CONTROL written at 0x07", 6);
    write_control(32'h0000_0030);

    // Writes of other sizes are ignored
    ahb_write(AddressControl, 32'h0000_00C1, 3'd0);
    ahb_write(AddressControl, 32'h0000_00C1, 3'd1);
    ahb_expect(AddressControl, 32'h0000_0030, "CONTROL after byte and halfword writes");
    ahb_expect(AddressStatus, 32'd0, "STATUS after byte and halfword writes");

    // Writes to read-only and unmapped addresses are ignored
    ahb_write(AddressId, 32'h1234_5678);
    ahb_write(AddressStatus, 32'hFFFF_FFFF);
    ahb_write(AddressSkipped, 32'h0000_0077);
    ahb_write(AddressBlocks, 32'h0000_0066);
    ahb_write(5'h14, 32'hFFFF_FFFF);
    ahb_write(5'h18, 32'hFFFF_FFFF);
    ahb_write(5'h1C, 32'hFFFF_FFFF);
    ahb_expect(AddressId, IdValue, "ID after a write");
    ahb_expect(AddressStatus, 32'd0, "STATUS after a write");
    ahb_expect(AddressSkipped, 32'd0, "SKIPPED after a write");
    ahb_expect(AddressBlocks, 32'd0, "BLOCKS after a write");
    ahb_expect(5'h14, 32'd0, "unmapped 0x14 after a write");
    ahb_expect(5'h18, 32'd0, "unmapped 0x18 after a write");
    ahb_expect(5'h1C, 32'd0, "unmapped 0x1C after a write");
    ahb_expect(AddressControl, 32'h0000_0030, "CONTROL after writes elsewhere");

    // Idle, busy and unselected transfers are ignored
    add_transfer(KindIdle, AddressControl, 32'h0000_0081);
    add_transfer(KindBusy, AddressControl, 32'h0000_0081);
    add_transfer(KindUnselected, AddressControl, 32'h0000_0081);
    add_transfer(KindRead, AddressControl, 32'd0);
    run_transfers();
    if (transfer_rdata[3] !== 32'h0000_0030) begin
      fail($sformatf("CONTROL reads %h after idle, busy and unselected writes", transfer_rdata[3]));
    end

    // An address phase is taken only while hready is high
    @(negedge hclk);
    hsel = 1'b1;
    haddr = AddressControl;
    hwrite = 1'b1;
    htrans = 2'b10;
    hready = 1'b0;
    @(negedge hclk);
    hwdata = 32'h0000_0021;
    @(negedge hclk);
    hready = 1'b1;
    hwdata = 32'h0000_0061;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0091;
    ahb_expect(AddressControl, 32'h0000_0091, "CONTROL after a write held by hready");
    wait_config("write held by hready", 6);

    // Back-to-back write then read of one register, and read then write
    add_transfer(KindWrite, AddressControl, 32'h0000_0061);
    add_transfer(KindRead, AddressControl, 32'd0);
    add_transfer(KindRead, AddressControl, 32'd0);
    add_transfer(KindWrite, AddressControl, 32'h0000_00C1);
    add_transfer(KindRead, AddressControl, 32'd0);
    add_transfer(KindWrite, AddressControl, 32'h0000_0091);
    add_transfer(KindWrite, AddressControl, 32'h0000_00C1);
    add_transfer(KindRead, AddressControl, 32'd0);
    run_transfers();
    if (transfer_rdata[1] !== 32'h0000_0061) fail($sformatf("read right after a write gives %h", transfer_rdata[1]));
    if (transfer_rdata[2] !== 32'h0000_0061) fail($sformatf("second read after a write gives %h", transfer_rdata[2]));
    if (transfer_rdata[4] !== 32'h0000_00C1) fail($sformatf("read after read-write gives %h", transfer_rdata[4]));
    if (transfer_rdata[7] !== 32'h0000_00C1) fail($sformatf("read after two writes gives %h", transfer_rdata[7]));
    wait_config("back-to-back writes", 12);
    current_control = 32'h0000_00C1;

    // A known stream on engines 2 and 3, with reads while it runs, then the counters
    start_stream("errors", "errors", 0, 100);
    while (cf_position < cf_total) begin
      ahb_read(AddressBlocks, data);
      if (data > blocks_taken) fail($sformatf("BLOCKS reads %0d with %0d records taken", data, blocks_taken));
    end
    wait_stream("errors");
    check_counters("after the stream");
    ahb_expect(AddressStatus, 32'd0, "STATUS after the stream");
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_in_traffic(input string after_name, input logic [31:0] control_during);
    logic [31:0] status;
    longint release_cycle;

    core_reset_done = 1'b0;
    reset_wait_start = core_cycle;
    core_reset_request = ResetInTraffic;
    while (!core_reset_done) begin
      @(negedge core_clk);
    end

    // Read the AHB side, which shows CORE_DOWN and cleared counters within 8 hclk cycles
    for (int i = 0; i < 10; i++) begin
      ahb_read(AddressStatus, status);
      if (i >= 4 && status[0] !== 1'b1) fail($sformatf("STATUS reads %h during the core reset", status));
      ahb_expect(AddressId, IdValue, "ID during the core reset");
    end
    ahb_expect(AddressSkipped, 32'd0, "SKIPPED during the core reset");
    ahb_expect(AddressBlocks, 32'd0, "BLOCKS during the core reset");
    ahb_expect(AddressControl, current_control, "CONTROL during the core reset");
    if (control_during != current_control) begin
      ahb_write(AddressControl, control_during);
      current_control = control_during;
      ahb_expect(AddressControl, control_during, "CONTROL written during the core reset");
    end

    // Offer the first record of the next stream before the release
    load_case(after_name, after_name);
    restart_stream();
    cs_gap_percent = 0;
    cf_ready_percent = 100;
    cs_enable = 1'b1;
    repeat (3) @(negedge core_clk);
    release_core();
    release_cycle = core_cycle;

    // The first word is taken in the first cycle that cs_ready allows
    while (!cs_ready_seen) begin
      @(negedge core_clk);
      if (core_cycle - release_cycle > 60) begin
        fail("cs_ready stayed low 60 cycles after the core reset");
        finish_bench();
      end
    end
    if (first_ready_word != 0) begin
      fail($sformatf("cs_ready first rose with word %0d offered", first_ready_word));
    end
    $display("cs_ready rose %0d cycles after the release", first_ready_cycle - release_cycle);
    wait_config("core reset release", 20);
  endtask

  task automatic test_reset_core();
    start_up();
    write_control(32'h0000_00F0);
    stream_repeats = 3;
    start_stream("reset_core_nomid", "reset_core_nomid", 0, 100);

    // Abandon the stream in mid-record, then expect MIDPOINT = 0 on the first record after the reset
    core_reset_in_traffic("reset_core_nomid", 32'h0000_00F0);
    wait_beats(cf_total / 3);

    // Again, with CONTROL written while the core is in reset
    core_reset_in_traffic("reset_core", ControlReset);
    wait_stream("reset_core");
    check_counters("since the core reset");
  endtask

  // AHB reset alone, with a transfer of the given kind in the first cycle after it
  task automatic pulse_hresetn(input int kind, input logic [31:0] data, input int low_cycles = 3);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_judge = 1'b0;
    current_control = ControlReset;
    repeat (low_cycles) @(negedge hclk);
    release_hresetn_first = 1'b1;
    add_transfer(kind, AddressControl, data);
    add_transfer(KindRead, AddressStatus, 32'd0);
    add_transfer(KindRead, AddressControl, 32'd0);
    run_transfers();
    if (transfer_rdata[1][0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h in the second cycle after hresetn", transfer_rdata[1]));
    end
  endtask

  task automatic test_reset_ahb();
    logic [87:0] with_midpoint [$];
    start_up();
    write_control(32'h0000_0031);
    stream_repeats = 4;
    start_stream("reset_ahb", "reset_ahb", 0, 100);

    // Read the defaults in the first cycle after hresetn, with no beat lost or changed
    wait_beats(cf_total / 4);
    pulse_hresetn(KindRead, 32'd0);
    if (transfer_rdata[0] !== ControlReset) begin
      fail($sformatf("CONTROL reads %h in the first cycle after hresetn", transfer_rdata[0]));
    end
    if (cf_position >= cf_total) fail("reset_ahb ended before hresetn was released");
    wait_config("hresetn release", 20);

    // A write in the first cycle after hresetn is taken
    wait_beats(cf_total / 2);
    pulse_hresetn(KindWrite, 32'h0000_0051);
    if (transfer_rdata[2] !== 32'h0000_0051) begin
      fail($sformatf("CONTROL reads %h after a write in the first cycle after hresetn", transfer_rdata[2]));
    end
    current_control = 32'h0000_0051;
    if (cf_position >= cf_total) fail("reset_ahb ended before hresetn was released");
    wait_config("hresetn release", 20);
    wait_stream("reset_ahb");
    stream_repeats = 1;

    // Hold hresetn low for 20 us in mid-traffic with MIDPOINT = 0 and engine 0 alone, so
    // that records leave the parser during the reset. A beat that leaves before the
    // release belongs to a header that left the parser before it, so it must still use
    // MIDPOINT = 0; the reset value may show only after the release.
    write_control(32'h0000_0010);
    load_case("workload_small", "workload_small");
    for (int i = 0; i < cf_count; i++) with_midpoint.push_back(cf_beats[i]);
    start_stream("workload_small", "workload_small_nomid", 0, 100);
    cf_alternative = with_midpoint;
    alternative_locked = 1'b1;
    wait_beats(cf_total / 4);
    pulse_hresetn(KindRead, 32'd0, 1000);
    if (cf_position >= cf_total) fail("workload_small ended before hresetn was released");
    wait_config("hresetn release", 20);
    wait_stream("workload_small across a long hresetn");

    // Check that hresetn clears the counters and undoes MIDPOINT = 0 in the core
    write_control(32'h0000_00F0);
    pulse_hresetn(KindRead, 32'd0);
    if (transfer_rdata[0] !== ControlReset) fail($sformatf("CONTROL reads %h after hresetn", transfer_rdata[0]));
    records_since_reset = 0;
    skipped_since_reset = 0;
    wait_config("hresetn release", 20);
    check_counters("after hresetn");
    start_stream("basic", "basic", 0, 100);
    wait_stream("basic after hresetn");
    check_counters("after hresetn and a stream");
    test_count_release();
  endtask

  // The record counters leave the AHB reset through the copy of hresetn on hclk and then
  // their synchronizer on core_clk. A record whose last beat is taken after hresetn rises,
  // at the last core_clk edge before that copy rises, is therefore not counted, and the
  // next record is.
  task automatic test_count_release();
    logic [63:0] header [2];
    logic [31:0] data;
    realtime host_edge;
    realtime core_edge;
    bit released;

    // Two records that fail the header check (style 0), each one skipped beat
    cf_alternative.delete();
    for (int i = 0; i < 2; i++) begin
      header[i] = {2'b00, 12'd0, 6'd0, 4'd1, 8'h00, 2'd0, 7'd4, 7'd4, 16'hC0DE + 16'(i)};
      cs_words[i] = {4'h1, header[i]};
      cf_beats[i] = {6'd0, 2'b11, header[i][15:0], 64'd0};
    end
    cs_words[2] = WordEnd;
    cf_beats[2] = {8'h80, 80'd0};
    cs_count = 2;
    cf_count = 2;
    cs_total = 2;
    cf_total = 2;
    case_name = "counter release";
    restart_stream();
    cs_gap_percent = 0;
    cf_ready_percent = 100;

    // Hold the first skipped beat on cf_
    cf_closed = 1'b1;
    cs_limit = 1;
    cs_enable = 1'b1;
    for (int i = 0; i < 100 && cf_valid !== 1'b1; i++) begin
      @(negedge core_clk);
    end
    if (cf_valid !== 1'b1) fail("counter release: the skipped beat did not reach cf_");

    // Release hresetn at an hclk falling edge whose next rising edge is at least 1 ns away
    // from every core_clk edge, and take the beat at the last core_clk edge before it
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_judge = 1'b0;
    current_control = ControlReset;
    repeat (3) @(negedge hclk);
    released = 1'b0;
    for (int i = 0; i < 20 && !released; i++) begin
      @(negedge hclk);
      host_edge = $realtime + HclkHalfPeriod;
      core_edge = core_rise_time + core_rise_step;
      while (core_edge + core_rise_step < host_edge) begin
        core_edge += core_rise_step;
      end
      if (host_edge - core_edge >= 1.0 && core_edge + core_rise_step - host_edge >= 1.0) begin
        hresetn = 1'b1;
        cf_open_edge = core_edge;
        released = 1'b1;
      end
    end
    if (!released) fail("counter release: no hclk edge fell between core_clk edges");
    @(posedge hclk);
    repeat (3) @(negedge core_clk);
    cf_open_edge = -1.0;
    if (cf_position != 1) begin
      fail($sformatf("counter release: %0d beats taken at the core_clk edge before the hclk edge", cf_position));
    end
    $display("counter release: beat taken at %t, hclk edge at %t", core_edge, host_edge);

    // Expect both counters to stay at 0, then to count the next record
    wait_config("hresetn release", 20);
    for (int i = 0; i < 4; i++) begin
      ahb_read(AddressBlocks, data);
      if (data !== 32'd0) fail($sformatf("BLOCKS reads %0d after a record that left before the core side's release", data));
      ahb_read(AddressSkipped, data);
      if (data !== 32'd0) fail($sformatf("SKIPPED reads %0d after a record that left before the core side's release", data));
    end
    records_since_reset = 0;
    skipped_since_reset = 0;
    cf_closed = 1'b0;
    cs_limit = cs_total;
    wait_stream("counter release");
    check_counters("after the record that followed hresetn");
  endtask

  // Select the test
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    core_random_state = core_random_state ^ (seed * 32'h0101_0101);
    ahb_random_state = ahb_random_state ^ (seed * 32'h1001_0001);
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);

    void'($value$plusargs("case=%s", stream_case));
    void'($value$plusargs("control=%h", stream_control));

    // Runs that name one engine in ENGINE_EN give engines 1 to 3 a share of the decoding
    case (test_name)
      "basic":        test_stream("basic", ControlReset, 0, 100);
      "basic_nomid":  test_stream("basic_nomid", 32'h0000_0080, 0, 100, 1'b1);
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "corners":      test_stream("corners", 32'h0000_0021, 0, 100);
      "stream":       test_stream(stream_case, stream_control, 0, 100);
      "same_engine":  test_same_engine();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_ahb":    test_reset_ahb();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
