// Four-state reset testbench

`timescale 1ns / 1ps

module tb_xreset;

  localparam real CORE_PERIOD = 7.407;
  localparam real HCLK_PERIOD = 20.0;
  localparam logic [7:0] STYLE = 8'h0D;
  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_STATUS = 5'h08;
  localparam logic [31:0] ID_VALUE = 32'h4854_0001;
  localparam int READY_LIMIT = 100;
  localparam int BEAT_LIMIT = 40000;

  // Ports
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic        cs_valid;
  wire         cs_ready;
  logic [63:0] cs_data;
  logic        cs_last;
  wire         cf_valid;
  logic        cf_ready;
  wire  [63:0] cf_data;
  wire  [15:0] cf_tag;
  wire         cf_last;
  wire         cf_skipped;
  logic        hsel;
  logic [4:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  wire  [5:0]  scan_out;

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

  // Clocks, hclk out of phase with core_clk
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Results
  int errors = 0;
  bit checking = 1'b0;
  int core_samples = 0;
  int host_samples = 0;
  int read_checks = 0;
  int beats = 0;
  realtime check_start;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("xreset: ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Control outputs on core_clk, at any change once checking has begun
  always @(cs_ready, cf_valid, cf_last, cf_skipped) begin
    if (checking && $isunknown({cs_ready, cf_valid, cf_last, cf_skipped})) begin
      fail($sformatf("core_clk control output unknown: cs_ready %b cf_valid %b cf_last %b cf_skipped %b",
                     cs_ready, cf_valid, cf_last, cf_skipped));
    end
  end

  // Control outputs on hclk, at any change once checking has begun
  always @(hreadyout, hresp) begin
    if (checking && $isunknown({hreadyout, hresp})) begin
      fail($sformatf("hclk control output unknown: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // Sample every control output between edges as well
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({cs_ready, cf_valid, cf_last, cf_skipped})) begin
        fail($sformatf("core_clk control output unknown at a sample: cs_ready %b cf_valid %b cf_last %b cf_skipped %b",
                       cs_ready, cf_valid, cf_last, cf_skipped));
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      host_samples++;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hclk control output unknown at a sample: hreadyout %b hresp %b", hreadyout, hresp));
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
      end
    end
  end

  // Expected beats, in order
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] tag;
    logic        last;
    logic        skipped;
  } beat_t;
  beat_t expected [$];

  // Data buses are judged only while their valid is high
  always @(posedge core_clk) begin
    beat_t want;
    if (checking && cf_valid === 1'b1 && cf_ready === 1'b1) begin
      beats++;
      if ($isunknown({cf_data, cf_tag})) begin
        fail($sformatf("beat with unknown data: cf_tag %h cf_data %h", cf_tag, cf_data));
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected beat, tag %h", cf_tag));
      end else begin
        want = expected.pop_front();
        if (cf_tag !== want.tag || cf_last !== want.last || cf_skipped !== want.skipped || cf_data !== want.data) begin
          fail($sformatf("beat tag %h last %b skipped %b data %h, expected tag %h last %b skipped %b data %h",
                         cf_tag, cf_last, cf_skipped, cf_data, want.tag, want.last, want.skipped, want.data));
        end
      end
    end
  end

  // Header word of a record with no coding passes
  function automatic logic [63:0] header(input logic [15:0] tag, input int width, input int height,
                                         input logic [7:0] style);
    logic [63:0] word;
    word = 64'd0;
    word[15:0] = tag;
    word[22:16] = width[6:0];
    word[29:23] = height[6:0];
    word[39:32] = style;
    return word;
  endfunction

  // Send a record, each word from the first cycle that cs_ready allows
  // Drive and judge cs_ready between edges, where it holds the value that the
  // next edge sees.
  task automatic send_record(input logic [67:0] words [$]);
    int index;
    int waited;
    index = 0;
    waited = 0;
    while (index < words.size()) begin
      @(negedge core_clk);
      cs_valid = 1'b1;
      cs_data = words[index][63:0];
      cs_last = words[index][64];
      if (cs_ready === 1'b1) begin
        index++;
      end else if (++waited > READY_LIMIT) begin
        fail("cs_ready stayed low");
        break;
      end
    end
    @(negedge core_clk);
    cs_valid = 1'b0;
    cs_data = 64'bx;
    cs_last = 1'bx;
  endtask

  // Send a record of one header word with no coding passes
  task automatic send_header(input logic [63:0] word);
    logic [67:0] words [$];
    words.push_back({4'h1, word});
    send_record(words);
  endtask

  // Queue the beats that a record of no passes gives
  task automatic expect_record(input logic [15:0] tag, input int width, input int height, input bit skipped);
    beat_t beat;
    int count;
    count = skipped ? 1 : ((height + 3) / 4) * width;
    for (int index = 0; index < count; index++) begin
      beat.data = 64'd0;
      beat.tag = tag;
      beat.last = index == count - 1;
      beat.skipped = skipped;
      expected.push_back(beat);
    end
  endtask

  // First record of a case from the reference model, with its beats
  logic [67:0] case_words [4096];
  logic [87:0] case_beats [16384];
  logic [67:0] decoded_record [$];
  beat_t decoded_beats [$];

  task automatic load_case(input string name);
    string folder;
    beat_t beat;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    $readmemh({folder, "/", name, ".cs.hex"}, case_words);
    $readmemh({folder, "/", name, ".cf.hex"}, case_beats);
    foreach (case_words[index]) begin
      if ($isunknown(case_words[index])) begin
        break;
      end
      decoded_record.push_back(case_words[index]);
      if (case_words[index][64]) begin
        break;
      end
    end
    foreach (case_beats[index]) begin
      if ($isunknown(case_beats[index])) begin
        break;
      end
      beat.data = case_beats[index][63:0];
      beat.tag = case_beats[index][79:64];
      beat.last = case_beats[index][80];
      beat.skipped = case_beats[index][81];
      decoded_beats.push_back(beat);
      if (beat.last) begin
        break;
      end
    end
    if (decoded_record.size() == 0 || !decoded_record[$][64] || decoded_beats.size() == 0 || !decoded_beats[$].last) begin
      fail($sformatf("case %s in %s is missing or has no whole first record", name, folder));
    end
    $display("xreset: case %s, first record of %0d words and %0d beats", name, decoded_record.size(),
             decoded_beats.size());
  endtask

  // Wait until every expected beat has left
  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < BEAT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d beats missing", what, expected.size()));
      expected.delete();
    end
  endtask

  // Read a register with its address phase in the current hclk cycle
  task automatic ahb_read(input logic [4:0] address, input logic [31:0] want, input logic [31:0] mask,
                         input string what);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 5'bx;
    hwrite = 1'bx;
    hsize = 3'bx;
    @(negedge hclk);
    read_checks++;
    if ($isunknown(hrdata)) begin
      fail($sformatf("%s: hrdata unknown in the data phase", what));
    end else if ((hrdata & mask) !== (want & mask)) begin
      fail($sformatf("%s: hrdata %h, expected %h under mask %h", what, hrdata, want, mask));
    end
  endtask

  // Wait for cs_ready after a core reset ends
  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (cs_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (cs_ready !== 1'b1) begin
      fail($sformatf("%s: cs_ready still low %0d cycles after the release", what, READY_LIMIT));
    end else begin
      $display("xreset: %s: cs_ready rose %0d core_clk cycles after the release", what, waited);
    end
  endtask

  // Hold a record in flight across a core reset
  task automatic core_reset_in_traffic();
    int sent;
    int waited;
    foreach (decoded_beats[index]) begin
      expected.push_back(decoded_beats[index]);
    end
    sent = beats;
    send_record(decoded_record);
    waited = 0;
    while (beats < sent + 20 && waited < BEAT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats < sent + 20) begin
      fail("core reset: the record before it gave fewer than 20 beats");
    end
    // Drop the expected beats between edges, since a beat is taken at every edge
    @(negedge core_clk);
    expected.delete();

    // Assert between edges, as the pin is asynchronous
    #(CORE_PERIOD * 0.12);
    core_rst_n = 1'b0;
    $display("xreset: core_rst_n asserted alone in mid-traffic, after %0d beats of %0d", beats - sent,
             decoded_beats.size());
    @(negedge core_clk);
    if (cs_ready !== 1'b0 || cf_valid !== 1'b0) begin
      fail($sformatf("core reset: cs_ready %b cf_valid %b, expected both 0", cs_ready, cf_valid));
    end
    repeat (5) @(posedge core_clk);
    #(CORE_PERIOD * 0.61);
    core_rst_n = 1'b1;
    wait_ready("core reset alone");

    // The first record after the reset is the only one that leaves
    expect_record(16'h00D4, 1, 1, 1'b1);
    send_header(header(16'h00D4, 1, 1, 8'h00));
    drain("record after the core reset");
  endtask

  // Reset the AHB side while a record drains
  task automatic host_reset_in_traffic();
    expect_record(16'h00E5, 16, 8, 1'b0);
    send_header(header(16'h00E5, 16, 8, STYLE));
    repeat (3) @(posedge core_clk);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    $display("xreset: hresetn asserted alone in mid-traffic");
    repeat (3) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    ahb_read(ADDRESS_ID, ID_VALUE, '1, "ID in the first hclk cycle after hresetn alone");
    drain("record across the AHB reset");
  endtask

  initial begin
    // Start from unknown state with both resets asserted and data inputs unknown
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    cs_valid = 1'b0;
    cs_data = 64'bx;
    cs_last = 1'bx;
    cf_ready = 1'b1;
    hsel = 1'b0;
    haddr = 5'bx;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 3'bx;
    hwdata = 32'bx;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 6'bx;
    $display("xreset: hinterland_t1 from unknown state, both resets asserted");

    // Judge from the second edge of each clock on
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge hclk);
    #0.1;
    checking = 1'b1;
    check_start = $realtime;
    $display("xreset: checking cs_ready cf_valid cf_last cf_skipped hreadyout hresp from %0.1f ns", check_start);
    $display("xreset: cf_data and cf_tag judged on beats, hrdata in read data phases, scan_out not at all");
    repeat (8) @(posedge hclk);
    if (cs_ready !== 1'b0 || cf_valid !== 1'b0 || cf_last !== 1'b0 || cf_skipped !== 1'b0) begin
      fail($sformatf("in reset: cs_ready %b cf_valid %b cf_last %b cf_skipped %b, expected 0",
                     cs_ready, cf_valid, cf_last, cf_skipped));
    end

    // Release hresetn on an hclk edge and read in the first cycle after it
    #0.5;
    hresetn = 1'b1;
    $display("xreset: hresetn released at %0.1f ns", $realtime);
    ahb_read(ADDRESS_ID, ID_VALUE, '1, "ID in the first hclk cycle after hresetn");

    // Only CORE_DOWN is fixed while the core is in reset
    ahb_read(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS with the core in reset");

    // Release core_rst_n between core_clk edges
    repeat (5) @(posedge core_clk);
    #(CORE_PERIOD * 0.29);
    core_rst_n = 1'b1;
    $display("xreset: core_rst_n released at %0.1f ns", $realtime);
    wait_ready("power-up reset");

    // Decode a skipped record and a record of no passes
    expect_record(16'h00A1, 1, 1, 1'b1);
    send_header(header(16'h00A1, 1, 1, 8'h00));
    expect_record(16'h00B2, 4, 4, 1'b0);
    send_header(header(16'h00B2, 4, 4, STYLE));
    drain("first records");

    // Decode a record of the reference model and check every beat
    load_case("basic");
    foreach (decoded_beats[index]) begin
      expected.push_back(decoded_beats[index]);
    end
    send_record(decoded_record);
    drain("decoded record");

    // Each reset alone in mid-traffic
    core_reset_in_traffic();
    host_reset_in_traffic();
    repeat (20) @(posedge core_clk);

    checking = 1'b0;
    $display("xreset: cs_ready cf_valid cf_last cf_skipped sampled at %0d core_clk edges, hreadyout hresp at %0d hclk edges, from %0.1f to %0.1f ns",
             core_samples, host_samples, check_start, $realtime);
    $display("xreset: %0d beats with cf_data and cf_tag known, %0d reads with hrdata known", beats, read_checks);
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("XRESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2_000_000;
    $error("XRESET FAIL: watchdog, %0d errors before it", errors);
    $finish;
  end

endmodule
