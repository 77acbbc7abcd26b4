// Output credit stall testbench
`timescale 1ns/1ps

module tb_credit_stall;

  localparam int CaseLines = 65536;
  localparam logic [67:0] WordEnd = {4'h8, 64'h0};
  localparam logic [4:0] AddressControl = 5'h04;
  localparam logic [4:0] AddressStatus = 5'h08;
  localparam logic [4:0] AddressBlocks = 5'h10;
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
  int seed = 1;
  int hold_cycles = 2000;
  int idle_credits = 6;
  int lead_beats;
  int hang_cycles = 150_000;
  int random_window = 300;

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

  task automatic fail(input string message);
    errors++;
    $error("credit stall: %s", message);
    if (errors >= MaxErrors) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("credit stall bench: PASS");
    end else begin
      $display("credit stall bench: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  // Seeded generators, the same in every simulator
  // The clocked block and the phase tasks draw from separate states, so that the
  // order in which a simulator wakes them does not change either sequence.
  logic [31:0] drive_random_state = 32'h2545_F491;
  logic [31:0] plan_random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random(inout logic [31:0] state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  function automatic int unsigned drive_random(input int unsigned range);
    return next_random(drive_random_state, range);
  endfunction

  function automatic int unsigned plan_random(input int unsigned range);
    return next_random(plan_random_state, range);
  endfunction

  // Case
  logic [67:0] cs_words [CaseLines];
  logic [87:0] cf_beats [CaseLines];
  int cs_count;
  int cf_count;
  int block_count;
  int record_end [$];
  int block_end [$];
  string case_name;

  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < CaseLines; i++) begin
      cs_words[i] = WordEnd;
      cf_beats[i] = {8'h80, 80'd0};
    end
    path = {case_folder, "/", name, ".cs.hex"};
    $readmemh(path, cs_words);
    path = {case_folder, "/", name, ".cf.hex"};
    $readmemh(path, cf_beats);

    // Find the records and the blocks
    record_end.delete();
    block_end.delete();
    cs_count = 0;
    while (cs_count < CaseLines && cs_words[cs_count] !== WordEnd) begin
      if (cs_words[cs_count][64]) begin
        record_end.push_back(cs_count);
      end
      cs_count++;
    end
    cf_count = 0;
    while (cf_count < CaseLines && !cf_beats[cf_count][87]) begin
      if (cf_beats[cf_count][80]) begin
        block_end.push_back(cf_count);
      end
      cf_count++;
    end
    block_count = block_end.size();
    if (cs_count == 0 || cf_count == 0 || cs_count == CaseLines || cf_count == CaseLines
        || record_end.size() != block_count || !cs_words[cs_count - 1][64]) begin
      fail($sformatf("case %s in %s is missing or unreadable (%0d words, %0d records, %0d beats, %0d blocks)",
                     name, case_folder, cs_count, record_end.size(), cf_count, block_count));
      finish_bench();
    end
    case_name = name;
    $display("credit stall: case %s, %0d words, %0d beats, %0d blocks", name, cs_count, cf_count, block_count);
  endtask

  // Stream state
  // A window of cf_ready opens in the clocked block itself, at the first falling edge
  // where window_point beats have been taken, so that it starts on an exact beat.
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;

  longint core_cycle = 0;
  int     cs_position = 0;
  int     cs_limit = 0;
  int     cf_position = 0;
  int     window_point = -1;
  int     window_mode = ReadyLow;
  int     window_left = 0;
  int     window_beat = 0;
  bit     window_open = 1'b0;
  int     run_left = 0;
  bit     run_low = 1'b0;
  bit     cs_handshake = 1'b0;
  bit     cf_handshake = 1'b0;
  bit     cf_stalled = 1'b0;
  logic [81:0] cf_offered = 82'd0;
  bit     checking = 1'b0;
  longint last_progress = 0;
  longint longest_wait = 0;
  string  phase = "";

  // Observe engine 0's drain, to count the windows that built the hazard: the
  // block's last beat leaves the drain with every credit out and cf_ready low.
  // The paths name the RTL hierarchy, so the bench runs on RTL only.
  int stall_sites = 0;
  int hazard_sites = 0;
  int random_hazards = 0;
  int credits_low_seen = 6;
  bit drain_end_seen = 1'b0;
  bit hazard_seen = 1'b0;
  wire [2:0] drain_credit = dut.u_engine0.u_drain.credit;
  wire       drain_done = dut.u_engine0.u_drain.done;

  always @(posedge core_clk) begin
    if (window_open && window_mode == ReadyLow) begin
      if (int'(drain_credit) < credits_low_seen) begin
        credits_low_seen = int'(drain_credit);
      end
      drain_end_seen |= drain_done;
      hazard_seen |= drain_done && drain_credit == 3'd0;
    end
    if (window_open && window_mode == ReadyRandom && drain_done && drain_credit == 3'd0 && !cf_ready) begin
      random_hazards++;
    end
  end

  // Judge the beat that the next rising edge takes
  task automatic judge_beat();
    logic [87:0] expected;
    if (cf_position >= cf_count) begin
      fail($sformatf("%s: beat after the %0d beats of %s: tag %h data %h", phase, cf_count, case_name,
                     cf_tag, cf_data));
      return;
    end
    expected = cf_beats[cf_position];
    if (cf_last !== expected[80] || cf_skipped !== expected[81] || cf_tag !== expected[79:64]
        || cf_data !== expected[63:0]) begin
      fail($sformatf("%s: %s beat %0d: got tag %h last %b skipped %b data %h, expected tag %h last %b skipped %b data %h",
                     phase, case_name, cf_position, cf_tag, cf_last, cf_skipped, cf_data, expected[79:64],
                     expected[80], expected[81], expected[63:0]));
    end
  endtask

  // Account for the last rising edge and drive the next one, at each falling edge
  always @(negedge core_clk) begin
    core_cycle++;

    if (cs_handshake) begin
      cs_position++;
      last_progress = core_cycle;
    end
    if (cf_handshake) begin
      cf_position++;
      last_progress = core_cycle;
    end
    if (checking && !window_open && core_cycle - last_progress > longest_wait) begin
      longest_wait = core_cycle - last_progress;
    end

    // Check that a beat that was not taken stays on the port
    if (checking && cf_valid === 1'bx) begin
      fail($sformatf("%s: cf_valid unknown", phase));
    end
    if (checking && cf_stalled && (cf_valid !== 1'b1 || {cf_skipped, cf_last, cf_tag, cf_data} !== cf_offered)) begin
      fail($sformatf("%s: beat %0d changed or fell on the port before it was taken", phase, cf_position));
    end

    // Hold a word until it is taken
    if (!cs_valid || cs_handshake) begin
      if (checking && cs_position < cs_limit) begin
        cs_valid = 1'b1;
        cs_data = cs_words[cs_position][63:0];
        cs_last = cs_words[cs_position][64];
      end else begin
        cs_valid = 1'b0;
        cs_data = {drive_random(1 << 16), drive_random(1 << 16), drive_random(1 << 16), drive_random(1 << 16)};
        cs_last = 1'b0;
      end
    end

    // Open the window at its beat and close it after its cycles
    if (!window_open && window_point >= 0 && cf_position >= window_point) begin
      window_open = 1'b1;
      window_beat = cf_position;
      run_low = 1'b0;
      run_left = 0;
    end
    if (window_open && window_left == 0) begin
      window_open = 1'b0;
      window_point = -1;
      last_progress = core_cycle;
    end

    // Drive cf_ready, in runs of random length inside a random window
    if (!window_open) begin
      cf_ready = 1'b1;
    end else if (window_mode == ReadyLow) begin
      cf_ready = 1'b0;
    end else begin
      if (run_left == 0) begin
        run_low = !run_low;
        run_left = run_low ? 1 + drive_random(48) : 1 + drive_random(6);
        if (drive_random(8) == 0) begin
          run_left = run_low ? 1 : 1 + drive_random(40);
        end
      end
      run_left--;
      cf_ready = !run_low;
    end
    if (window_open) begin
      window_left--;
    end

    cs_handshake = cs_valid && cs_ready === 1'b1;
    cf_handshake = cf_valid === 1'b1 && cf_ready;
    cf_stalled = cf_valid === 1'b1 && !cf_ready;
    cf_offered = {cf_skipped, cf_last, cf_tag, cf_data};
    if (cf_handshake) begin
      judge_beat();
    end
  end

  // Wait for a number of beats, and fail on a hang
  // The phase tasks run on rising edges, half a cycle away from the clocked block.
  task automatic wait_beats(input int count, input string what);
    while (cf_position < count) begin
      @(posedge core_clk);
      if (!window_open && core_cycle - last_progress > hang_cycles) begin
        fail($sformatf("%s: hang, no word taken and no beat received for %0d cycles, %0d of %0d words taken, %0d of %0d beats received, waiting for %s",
                       phase, hang_cycles, cs_position, cs_limit, cf_position, cf_count, what));
        finish_bench();
      end
    end
  endtask

  // Open a window of cf_ready at a beat and wait until it has closed
  task automatic run_window(input int block, input int point, input int mode, input int cycles);
    window_mode = mode;
    window_left = cycles;
    window_point = point;
    credits_low_seen = idle_credits;
    drain_end_seen = 1'b0;
    hazard_seen = 1'b0;
    wait_beats(point, $sformatf("beat %0d of block %0d (tag %h), where cf_ready is to fall", point - block_first(block),
                                block, cf_beats[block_end[block]][79:64]));
    while (window_point >= 0) begin
      @(posedge core_clk);
    end
  endtask

  // Hold cf_ready low from a beat before a block's end
  task automatic stall(input int block, input int point);
    run_window(block, point, ReadyLow, hold_cycles);
    stall_sites++;
    hazard_sites += int'(hazard_seen);
    $display("credit stall: %s block %0d (tag %h, %0d beats): cf_ready low from beat %0d for %0d cycles, drain credits down to %0d, %s",
             phase, block, cf_beats[block_end[block]][79:64], block_beats(block), window_beat - block_first(block),
             hold_cycles, credits_low_seen, hazard_seen ? "last beat left the drain with every credit out"
             : drain_end_seen ? "last beat left the drain with credits to spare" : "last beat still in the drain");
  endtask

  function automatic int block_first(input int block);
    return block == 0 ? 0 : block_end[block - 1] + 1;
  endfunction

  function automatic int block_beats(input int block);
    return block_end[block] - block_first(block) + 1;
  endfunction

  // The beat at which a window opens, lead beats before a block's last, within the block
  function automatic int lead_point(input int block, input int lead);
    return block_end[block] - lead + 1 > block_first(block) ? block_end[block] - lead + 1 : block_first(block);
  endfunction

  // Check that a phase built the hazard at least once
  task automatic expect_hazard(input int earlier);
    if (hazard_sites == earlier) begin
      fail($sformatf("%s: no stall had every credit out with the block's end inside the engine", phase));
    end
  endtask

  // Run a phase if the phases option names it
  string phases = "open held queued random";

  function automatic bit phase_wanted(input string name);
    for (int i = 0; i + name.len() <= phases.len(); i++) begin
      if (phases.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Start a phase on a case
  task automatic start_phase(input string name, input string case_file);
    phase = name;
    load_case(case_file);
    cs_position = 0;
    cs_limit = 0;
    cf_position = 0;
    window_point = -1;
    last_progress = core_cycle;
    checking = 1'b1;
  endtask

  // End a phase: every beat in, no more beats, cs_ready high, every credit back, BLOCKS counted
  int blocks_expected = 0;

  task automatic end_phase(input longint start_cycle);
    wait_beats(cf_count, "the last beat");
    repeat (60) @(negedge core_clk);
    if (cf_position != cf_count) begin
      fail($sformatf("%s: %0d beats received, expected %0d", phase, cf_position, cf_count));
    end
    if (cs_ready !== 1'b1 || cf_valid !== 1'b0) begin
      fail($sformatf("%s: cs_ready %b, cf_valid %b with the design idle", phase, cs_ready, cf_valid));
    end
    if (drain_credit !== 3'(idle_credits)) begin
      fail($sformatf("%s: engine 0's drain holds %0d output credits with the design idle, expected %0d", phase,
                     drain_credit, idle_credits));
    end
    blocks_expected += block_count;
    expect_blocks(blocks_expected);
    checking = 1'b0;
    $display("credit stall: %s done, %0d beats of %0d blocks in order in %0d cycles", phase, cf_position,
             block_count, core_cycle - start_cycle);
  endtask

  // Phase: send each record only once the previous block has left, so that credits
  // return to an idle drain, and stall cf_ across every block end
  task automatic phase_held(input string case_file);
    longint start_cycle = core_cycle;
    int hazards = hazard_sites;
    start_phase({"held ", case_file}, case_file);
    for (int block = 0; block < block_count; block++) begin
      cs_limit = record_end[block] + 1;
      stall(block, lead_point(block, lead_beats));
      wait_beats(block_end[block] + 1, $sformatf("the last beat of block %0d", block));
      repeat (40) @(posedge core_clk);
    end
    end_phase(start_cycle);
    expect_hazard(hazards);
  endtask

  // Phase: stream every record at once and stall cf_ across every block end
  task automatic phase_queued(input string case_file);
    longint start_cycle = core_cycle;
    int hazards = hazard_sites;
    start_phase({"queued ", case_file}, case_file);
    cs_limit = cs_count;
    for (int block = 0; block < block_count; block++) begin
      if (block_beats(block) > lead_beats) begin
        stall(block, lead_point(block, lead_beats));
      end
    end
    end_phase(start_cycle);
    expect_hazard(hazards);
  endtask

  // Phase: toggle cf_ready at random around every block end, and hold some records
  // back until the previous block has left
  task automatic phase_random(input string case_file);
    longint start_cycle = core_cycle;
    int held;
    int hazards;
    start_phase($sformatf("random %s seed %0d", case_file, seed), case_file);
    held = 0;
    hazards = random_hazards;
    for (int block = 0; block < block_count; block++) begin
      if (plan_random(2) == 0 || block == 0) begin
        wait_beats(block_first(block), $sformatf("the last beat of block %0d", block - 1));
        repeat (plan_random(64)) @(posedge core_clk);
        held += int'(block > 0);
      end
      cs_limit = record_end[block] + 1;
      run_window(block, lead_point(block, 1 + plan_random(lead_beats + 4)), ReadyRandom,
                 random_window / 2 + plan_random(random_window));
    end
    end_phase(start_cycle);
    $display("credit stall: %s toggled cf_ready around %0d block ends, %0d records held back, %0d block ends with every credit out",
             phase, block_count, held, random_hazards - hazards);
  endtask

  // Phase: reference stream, cf_ready high
  task automatic phase_open(input string case_file);
    longint start_cycle = core_cycle;
    start_phase({"open ", case_file}, case_file);
    cs_limit = cs_count;
    end_phase(start_cycle);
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

  task automatic expect_blocks(input int expected);
    logic [31:0] blocks;
    for (int i = 0; i < 8; i++) begin
      ahb_transfer(1'b0, AddressBlocks, 32'd0, blocks);
      if (blocks == expected) begin
        return;
      end
    end
    fail($sformatf("%s: BLOCKS reads %0d, expected %0d", phase, blocks, expected));
  endtask

  // Leave reset and enable engine 0 alone
  task automatic start_up();
    logic [31:0] control;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status_clear("start-up");
    ahb_transfer(1'b1, AddressControl, ControlEngine0, control);
    wait_status_clear("CONTROL write");
    ahb_transfer(1'b0, AddressControl, 32'd0, control);
    if (control !== ControlEngine0) begin
      fail($sformatf("CONTROL reads %h, expected %h", control, ControlEngine0));
    end
    $display("credit stall: engine 0 alone enabled, CONTROL %h", control);
  endtask

  initial begin
    string stall_case = "basic";
    string random_case = "corners";
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("credits=%d", idle_credits));
    // Open each stall one beat more before the block's end than the drain has credits
    lead_beats = idle_credits + 1;
    void'($value$plusargs("stall_case=%s", stall_case));
    void'($value$plusargs("random_case=%s", random_case));
    drive_random_state ^= seed * 32'h0101_0101;
    plan_random_state ^= seed * 32'h1001_0001;

    void'($value$plusargs("phases=%s", phases));
    $display("credit stall: seed %0d, hold %0d cycles, phases %s, core_clk period %.3f ns", seed, hold_cycles,
             phases, CorePeriod);

    start_up();
    if (phase_wanted("open")) begin
      phase_open(stall_case);
    end
    if (phase_wanted("held")) begin
      phase_held(stall_case);
    end
    if (phase_wanted("queued")) begin
      phase_queued(stall_case);
    end
    if (phase_wanted("random")) begin
      phase_random(random_case);
      phase_random(stall_case);
    end
    $display("credit stall: %0d stalls, %0d with every credit out across a block end inside the engine",
             stall_sites, hazard_sites);
    $display("credit stall: longest wait for a word or a beat with cf_ready free %0d cycles, hang limit %0d",
             longest_wait, hang_cycles);
    finish_bench();
  end

  // Stop a run that overstays
  initial begin
    #(60_000_000.0);
    fail("time limit of 60 ms simulated time reached");
    finish_bench();
  end

endmodule
