// Raw lane testbench
`timescale 1ns / 1ps

module tb_raw_lane #(
  parameter logic [1:0] PASS_TYPE = 2'd1
);

  localparam int CASE_WORDS = 1024;
  localparam int MAX_CASES = 1000;
  localparam int FLAGS_BEFORE = 16;
  localparam int PLANE_BEFORE = 272;
  localparam int FLAGS_AFTER = 336;
  localparam int PLANE_AFTER = 592;
  localparam int SEGMENT = 656;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7 clk = ~clk;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [1:0]  cmd_type = '0;
  logic [3:0]  cmd_plane = '0;
  logic [6:0]  cmd_width = '0;
  logic [6:0]  cmd_height = '0;
  logic        stripe_req;
  logic [3:0]  stripe_idx;
  logic        stripe_gnt;
  logic        stripe_done;
  logic [63:0] sum_bits = '0;
  logic        sig_set;
  logic [5:0]  sig_set_idx;
  logic        pass_done;
  logic        bk_req;
  logic        bk_we;
  logic [3:0]  bk_stripe;
  logic [5:0]  bk_word;
  logic [63:0] bk_wdata;
  logic [63:0] bk_wmask;
  logic        bk_gnt;
  logic        bk_rvalid = 1'b0;
  logic [63:0] bk_rdata = '0;
  logic        win_valid;
  logic [31:0] win_bytes;
  logic [2:0]  win_consume;

  t1_raw_lane #(
    .PASS_TYPE (PASS_TYPE)
  ) u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_type    (cmd_type),
    .cmd_plane   (cmd_plane),
    .cmd_first   (1'b0),
    .cmd_width   (cmd_width),
    .cmd_height  (cmd_height),
    .cmd_orient  (2'd0),
    .stripe_req  (stripe_req),
    .stripe_idx  (stripe_idx),
    .stripe_gnt  (stripe_gnt),
    .stripe_done (stripe_done),
    .sum_bits    (sum_bits),
    .sig_set     (sig_set),
    .sig_set_idx (sig_set_idx),
    .pass_done   (pass_done),
    .bk_req      (bk_req),
    .bk_we       (bk_we),
    .bk_stripe   (bk_stripe),
    .bk_word     (bk_word),
    .bk_wdata    (bk_wdata),
    .bk_wmask    (bk_wmask),
    .bk_gnt      (bk_gnt),
    .bk_rvalid   (bk_rvalid),
    .bk_rdata    (bk_rdata),
    .win_valid   (win_valid),
    .win_bytes   (win_bytes),
    .win_consume (win_consume)
  );

  logic [63:0] cases [MAX_CASES * CASE_WORDS];
  int case_count = 0;
  int errors = 0;
  int cycle = 0;
  int stall_percent = 30;
  int inject = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Bank model: one access a cycle, read data three cycles after the grant
  logic [63:0] memory [16][64];
  logic [63:0] read_pipe [3];
  logic        read_valid_pipe [3];
  logic        bank_ready = 1'b1;

  assign bk_gnt = bk_req && bank_ready;

  always @(posedge clk) begin
    read_valid_pipe[0] <= bk_gnt && !bk_we;
    read_pipe[0] <= memory[bk_stripe][bk_word];
    read_valid_pipe[1] <= read_valid_pipe[0];
    read_pipe[1] <= read_pipe[0];
    read_valid_pipe[2] <= read_valid_pipe[1];
    read_pipe[2] <= read_pipe[1];
    if (bk_gnt && bk_we) begin
      memory[bk_stripe][bk_word] <= (memory[bk_stripe][bk_word] & ~bk_wmask) | (bk_wdata & bk_wmask);
    end
  end

  assign bk_rvalid = read_valid_pipe[2];
  assign bk_rdata = read_pipe[2];

  // Window model: the segment, then 0xFF, with random gaps
  logic [7:0] segment [2048];
  int segment_length = 0;
  int position = 0;
  logic window_open = 1'b0;
  logic window_ready = 1'b0;

  assign win_valid = window_open && window_ready;

  function automatic logic [7:0] segment_byte(int n);
    return (n < segment_length) ? segment[n] : 8'hFF;
  endfunction

  assign win_bytes = {segment_byte(position), segment_byte(position + 1), segment_byte(position + 2), segment_byte(position + 3)};

  always @(posedge clk) begin
    if (win_valid) position <= position + int'(win_consume);
    if (win_consume != 3'd0 && !win_valid) fail("bytes consumed without a valid window");
  end

  // Sequencer model: stripe grants after a random delay, summaries from sig_set
  logic       pass_active = 1'b0;
  logic [4:0] granted_stripe = '0;
  logic       in_stripe = 1'b0;
  logic [4:0] stripes_done = '0;
  logic       grant_ready = 1'b0;

  assign stripe_gnt = stripe_req && grant_ready && pass_active && !in_stripe;

  always @(posedge clk) begin
    if (pass_active) begin
      if (stripe_gnt) begin
        if ({1'b0, stripe_idx} != stripes_done) fail($sformatf("stripe %0d requested, expected %0d", stripe_idx, stripes_done));
        in_stripe <= 1'b1;
        granted_stripe <= {1'b0, stripe_idx};
      end
      if (stripe_done) begin
        if (!in_stripe) fail("stripe_done outside a stripe");
        in_stripe <= 1'b0;
        stripes_done <= stripes_done + 5'd1;
      end
      if (sig_set) begin
        sum_bits[sig_set_idx] <= 1'b1;
        if ({1'b0, sig_set_idx[5:2]} != granted_stripe) fail("sig_set outside the current stripe");
      end
      if (bk_req && (!in_stripe || {1'b0, bk_stripe} != granted_stripe)) fail($sformatf("bank access to stripe %0d outside the granted stripe", bk_stripe));
    end
  end

  // Random stalls on the bank, the window and the stripe grants
  always @(negedge clk) begin
    bank_ready <= ($urandom_range(0, 99) >= stall_percent);
    window_ready <= ($urandom_range(0, 99) >= stall_percent);
    grant_ready <= ($urandom_range(0, 99) >= stall_percent);
  end

  // Run every case
  int total_columns = 0;
  int visited_columns = 0;
  int total_cycles = 0;
  int cases_run = 0;

  initial begin
    string file;
    int limit;
    if (!$value$plusargs("cases=%s", file)) file = "cases.hex";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("inject=%d", inject));
    for (int i = 0; i < MAX_CASES * CASE_WORDS; i++) cases[i] = 64'd0;
    $readmemh(file, cases);
    while (case_count < MAX_CASES && cases[case_count * CASE_WORDS] != 64'd0) case_count++;
    $display("raw lane %s: %0d cases from %s, %0d%% stalls", PASS_TYPE == 2'd1 ? "SP" : "MR", case_count, file, stall_percent);
    if (case_count == 0) begin
      $display("FAIL");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int k = 0; k < case_count; k++) begin
      int base;
      logic [63:0] params;
      int kind;
      int plane;
      int width;
      int height;
      int start_cycle;
      int wait_cycles;
      int case_errors;

      base = k * CASE_WORDS;
      params = cases[base];
      kind = int'(params[1:0]);
      plane = int'(params[5:2]);
      width = int'(params[14:8]);
      height = int'(params[22:16]);
      segment_length = int'(params[35:24]);
      case_errors = errors;

      // Take only the cases of this lane's pass type
      if (kind != int'(PASS_TYPE)) continue;
      cases_run++;

      // Load the bank, the segment and the summaries
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 64; w++) memory[s][w] = {$urandom, $urandom};
        for (int w = 0; w < 16; w++) memory[s][w] = cases[base + FLAGS_BEFORE + 16 * s + w];
        for (int g = 0; g < 4; g++) memory[s][16 + 4 * plane + g] = cases[base + PLANE_BEFORE + 4 * s + g];
      end
      for (int n = 0; n < 2048; n++) segment[n] = cases[base + SEGMENT + n / 8][8 * (n % 8) +: 8];
      position = 0;
      sum_bits = cases[base + 1];
      stripes_done = '0;
      in_stripe = 1'b0;

      // Start the pass
      window_open = 1'b1;
      pass_active = 1'b1;
      cmd_valid = 1'b1;
      cmd_type = 2'(kind);
      cmd_plane = 4'(plane);
      cmd_width = 7'(width);
      cmd_height = 7'(height);
      start_cycle = cycle;
      @(negedge clk);
      while (!cmd_ready) @(negedge clk);
      cmd_valid = 1'b0;

      // Wait for the end of the pass
      wait_cycles = 0;
      while (!pass_done) begin
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > 200000) begin
          fail($sformatf("case %0d: pass never ended", k));
          break;
        end
      end
      total_cycles += cycle - start_cycle;
      total_columns += width * ((height + 3) / 4);
      visited_columns += int'(cases[base + 3]);
      if (stripes_done != 5'((height + 3) / 4)) fail($sformatf("case %0d: %0d stripes written back", k, stripes_done));
      pass_active = 1'b0;
      window_open = 1'b0;
      repeat (3) @(negedge clk);

      // Compare the bank with the model
      if (inject != 0 && k == 2) memory[0][0] ^= 64'h1;
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 16; w++) begin
          if (memory[s][w] !== cases[base + FLAGS_AFTER + 16 * s + w]) begin
            fail($sformatf("case %0d (%s %0dx%0d plane %0d): flag word %0d of stripe %0d is %016x, expected %016x",
                           k, kind == 1 ? "SP" : "MR", width, height, plane, w, s, memory[s][w], cases[base + FLAGS_AFTER + 16 * s + w]));
          end
        end
        for (int g = 0; g < 4; g++) begin
          if (memory[s][16 + 4 * plane + g] !== cases[base + PLANE_AFTER + 4 * s + g]) begin
            fail($sformatf("case %0d (%s %0dx%0d plane %0d): plane word %0d of stripe %0d is %016x, expected %016x",
                           k, kind == 1 ? "SP" : "MR", width, height, plane, g, s, memory[s][16 + 4 * plane + g], cases[base + PLANE_AFTER + 4 * s + g]));
          end
        end
      end
      if (sum_bits !== cases[base + 2]) fail($sformatf("case %0d: summaries %016x, expected %016x", k, sum_bits, cases[base + 2]));
      if ((k + 1) % 50 == 0) $display("progress: %0d cases, %0d errors", k + 1, errors);
    end

    $display("%0d cases of this pass type", cases_run);
    if (cases_run == 0) fail("no case of this pass type");
    $display("columns %0d, coded columns %0d, cycles %0d", total_columns, visited_columns, total_cycles);
    $display("coded columns per cycle %0.3f", real'(visited_columns) / real'(total_cycles));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
