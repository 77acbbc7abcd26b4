// MQ lane testbench
module tb_mq_lane;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [1:0]  cmd_type = 2'd0;
  logic [3:0]  cmd_plane = 4'd0;
  logic        cmd_first = 1'b0;
  logic [6:0]  cmd_width = 7'd1;
  logic [6:0]  cmd_height = 7'd1;
  logic [1:0]  cmd_orient = 2'd0;
  logic        stripe_req;
  logic [3:0]  stripe_idx;
  logic        stripe_gnt;
  logic        stripe_done;
  logic [63:0] sum_bits;
  logic        sig_set;
  logic [5:0]  sig_set_idx;
  logic        pass_done;
  logic        win_valid;
  logic [31:0] win_bytes;
  logic [2:0]  win_consume;
  logic        bk_req;
  logic        bk_we;
  logic [3:0]  bk_stripe;
  logic [5:0]  bk_word;
  logic [63:0] bk_wdata;
  logic [63:0] bk_wmask;
  logic        bk_gnt;
  logic        bk_rvalid;
  logic [63:0] bk_rdata;

  t1_mq_lane dut (.*);

  always #5 clk = ~clk;

  // Stall rates in percent, from plusargs
  int grant_stall;
  int window_stall;
  int stripe_stall;
  int summary_delay;

  // Bank memory with the store's timing: grant in the request cycle, data three cycles on
  logic [63:0] bank [16][64];
  logic        read_pipe [3];
  logic [63:0] data_pipe [3];
  logic        grant_roll;
  int          pass_stripes;
  int          pass_words;
  int          pass_groups;
  int          pass_plane;
  int          write_errors;
  int          bank_accesses;

  always_ff @(posedge clk) begin
    grant_roll <= ($urandom_range(99) >= grant_stall);
  end

  assign bk_gnt = bk_req && grant_roll;
  assign bk_rvalid = read_pipe[2];
  assign bk_rdata = data_pipe[2];

  always_ff @(posedge clk) begin
    read_pipe[0] <= bk_gnt && !bk_we;
    data_pipe[0] <= bank[bk_stripe][bk_word];
    read_pipe[1] <= read_pipe[0];
    data_pipe[1] <= data_pipe[0];
    read_pipe[2] <= read_pipe[1];
    data_pipe[2] <= data_pipe[1];
    if (bk_gnt) begin
      bank_accesses <= bank_accesses + 1;
    end
    if (bk_gnt && bk_we) begin
      bank[bk_stripe][bk_word] <= (bank[bk_stripe][bk_word] & ~bk_wmask) | (bk_wdata & bk_wmask);
      if (int'(bk_stripe) >= pass_stripes ||
          (bk_word < 16 && int'(bk_word) >= pass_words) ||
          (bk_word >= 16 && (int'(bk_word) != 16 + 4 * pass_plane + int'(bk_word[1:0]) ||
                             int'(bk_word[1:0]) >= pass_groups))) begin
        write_errors <= write_errors + 1;
        $display("ERROR: write outside the pass: stripe %0d word %0d", bk_stripe, bk_word);
      end
    end
  end

  // Segment window over a byte array, 0xFF past the end
  logic [7:0] segment [0:4095];
  int         segment_length;
  int         position;
  logic       window_roll;

  function automatic logic [7:0] byte_at(int index);
    return (index < segment_length) ? segment[index] : 8'hFF;
  endfunction

  assign win_bytes = {byte_at(position), byte_at(position + 1), byte_at(position + 2), byte_at(position + 3)};
  assign win_valid = window_roll && !(cmd_valid && cmd_ready);

  always_ff @(posedge clk) begin
    window_roll <= ($urandom_range(99) >= window_stall);
    if (cmd_valid && cmd_ready) begin
      position <= 0;
    end else if (win_valid) begin
      position <= position + int'(win_consume);
    end
  end

  // Sequencer: stripe grants in order, summaries from the bank and from sig_set
  logic [63:0] summary_base;
  logic [63:0] summary_live;
  logic [5:0]  summary_index [8];
  logic [7:0]  summary_valid;
  int          next_stripe;
  int          stripes_done;
  logic        stripe_roll;
  int          wavefront_errors;

  assign sum_bits = summary_base | summary_live;

  always_ff @(posedge clk) begin
    stripe_roll <= ($urandom_range(99) >= stripe_stall);
  end

  assign stripe_gnt = stripe_req && stripe_roll;

  always_ff @(posedge clk) begin
    if (stripe_req && stripe_gnt) begin
      if (int'(stripe_idx) != next_stripe) begin
        wavefront_errors <= wavefront_errors + 1;
        $display("ERROR: stripe %0d requested, %0d expected", stripe_idx, next_stripe);
      end
      next_stripe <= next_stripe + 1;
    end
    if (stripe_done) begin
      stripes_done <= stripes_done + 1;
    end

    // Delay each summary report by up to summary_delay cycles
    summary_valid <= {summary_valid[6:0], sig_set};
    summary_index[0] <= sig_set_idx;
    for (int k = 1; k < 8; k++) begin
      summary_index[k] <= summary_index[k - 1];
    end
    if (summary_valid[summary_delay]) begin
      summary_live[summary_index[summary_delay]] <= 1'b1;
    end
  end

  // Print the scan state each cycle with +trace
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace && rst_n) begin
      $display("%0t kind %0d stripe %0d col_r %0d col_in %0d r_v %0d rr_v %0d exec %0d fetch %0d/%0d/%0d q %0d head %0d/%0d ok %0d stale %0d req %0d gnt %0d done %0d pend %0d holds %0d/%0d",
               $time, dut.kind, dut.scan_stripe, dut.column_r, dut.column_in, dut.r_valid, dut.rr_valid,
               dut.execute, dut.fetch_state, dut.fetch_stripe, dut.fetch_word, dut.queue_count,
               dut.head_stripe, dut.head_word, dut.head_ok, dut.head_stale, stripe_req, stripe_gnt,
               stripe_done, dut.done_pending, dut.flag_hold_valid, dut.plane_hold_valid);
      $display("      sum %016h local %016h fskip %0h/%0h open %0h cert %0d", sum_bits, dut.local_sum,
               dut.fetch_skipped[0], dut.fetch_skipped[1], dut.scan_open, dut.fetch_certain_skip);
    end
  end

  // Count the cases that the run has exercised
  longint seen_zc;
  longint seen_sc;
  longint seen_mr;
  longint seen_run_zero;
  longint seen_run_one;
  longint seen_same_context;
  longint seen_jump;
  longint seen_stall;

  always_ff @(posedge clk) begin
    if (rst_n && dut.execute) begin
      seen_zc <= seen_zc + longint'(dut.kind == 4'd4);
      seen_sc <= seen_sc + longint'(dut.kind == 4'd5);
      seen_mr <= seen_mr + longint'(dut.kind == 4'd6);
      seen_run_zero <= seen_run_zero + longint'(dut.kind == 4'd7 && !dut.decision);
      seen_run_one <= seen_run_one + longint'(dut.kind == 4'd7 && dut.decision);
      seen_same_context <= seen_same_context + longint'(dut.step_symbol && dut.chosen_kind != 4'd10 &&
                                                        dut.cand_same[dut.choice]);
      seen_jump <= seen_jump + longint'(dut.chosen_kind == 4'd12);
    end
    if (rst_n && dut.step_symbol && !dut.execute) begin
      seen_stall <= seen_stall + 1;
    end
  end

  initial begin
    seen_zc = 0;
    seen_sc = 0;
    seen_mr = 0;
    seen_run_zero = 0;
    seen_run_one = 0;
    seen_same_context = 0;
    seen_jump = 0;
    seen_stall = 0;
  end

  // Expected bank contents of the block
  logic [63:0] expect_data [16][64];
  logic [63:0] expect_care [16][64];

  int file;
  int blocks;
  int misses;
  int passes_checked;
  int passes_failed;
  longint total_cycles;
  longint total_symbols;
  longint total_visits;
  longint total_steps;
  longint quiet_cycles;
  longint quiet_steps;

  function automatic logic [63:0] summary_of_bank(int stripes, int words);
    logic [63:0] result = '0;
    for (int s = 0; s < stripes; s++) begin
      for (int w = 0; w < words; w++) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            if (bank[s][w][16 * c + 4 * r] && expect_care[s][w][16 * c + 4 * r]) begin
              result[4 * s + w / 4] = 1'b1;
            end
          end
        end
      end
    end
    return result;
  endfunction

  initial begin
    string path;
    int width;
    int height;
    int orient;
    int planes;
    int passes;
    int value;
    if (!$value$plusargs("vectors=%s", path)) path = "lane_vectors.hex";
    if (!$value$plusargs("grant_stall=%d", grant_stall)) grant_stall = 20;
    if (!$value$plusargs("window_stall=%d", window_stall)) window_stall = 20;
    if (!$value$plusargs("stripe_stall=%d", stripe_stall)) stripe_stall = 30;
    if (!$value$plusargs("summary_delay=%d", summary_delay)) summary_delay = 3;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    $display("vectors %s, stalls: grant %0d%%, window %0d%%, stripe %0d%%, summary delay %0d",
             path, grant_stall, window_stall, stripe_stall, summary_delay);

    // Start from an older block's contents
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < 64; w++) begin
        bank[s][w] = {$urandom, $urandom};
      end
    end
    misses = 0;
    passes_checked = 0;
    passes_failed = 0;
    write_errors = 0;
    wavefront_errors = 0;
    total_cycles = 0;
    total_symbols = 0;
    total_visits = 0;
    total_steps = 0;
    quiet_cycles = 0;
    quiet_steps = 0;
    bank_accesses = 0;
    summary_live = '0;
    summary_base = '0;
    summary_valid = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    void'($fscanf(file, "%h", blocks));
    for (int b = 0; b < blocks; b++) begin
      void'($fscanf(file, "%h %h %h %h %h", width, height, orient, planes, passes));
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 64; w++) begin
          expect_data[s][w] = '0;
          expect_care[s][w] = '0;
        end
      end
      for (int p = 0; p < passes; p++) begin
        int kind;
        int plane;
        int mq;
        int first;
        int length;
        int symbols;
        int visits;
        int steps;
        int updates;
        int pass_misses;
        int cycles;
        void'($fscanf(file, "%h %h %h %h %h %h %h %h", kind, plane, mq, first, length, symbols, visits, steps));
        for (int i = 0; i < length; i++) begin
          void'($fscanf(file, "%h", value));
          segment[i] = value[7:0];
        end
        void'($fscanf(file, "%h", updates));
        for (int u = 0; u < updates; u++) begin
          int s;
          int w;
          logic [63:0] data;
          logic [63:0] care;
          void'($fscanf(file, "%h %h %h %h", s, w, data, care));
          expect_data[s][w] = data;
          expect_care[s][w] = care;
          // Stand in for a raw lane: apply its result directly
          if (mq == 0) begin
            bank[s][w] = (bank[s][w] & ~care) | (data & care);
          end
        end
        if (mq == 0) begin
          continue;
        end

        // Run the pass on the lane
        segment_length = length;
        pass_stripes = (height + 3) / 4;
        pass_words = (width + 3) / 4;
        pass_groups = (width + 15) / 16;
        pass_plane = plane;
        next_stripe = 0;
        stripes_done = 0;
        summary_live = '0;
        summary_base = first ? '0 : summary_of_bank(pass_stripes, pass_words);
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_type = kind[1:0];
        cmd_plane = plane[3:0];
        cmd_first = first[0];
        cmd_width = width[6:0];
        cmd_height = height[6:0];
        cmd_orient = orient[1:0];
        while (!cmd_ready) @(negedge clk);
        @(negedge clk);
        cmd_valid = 1'b0;
        cycles = 1;
        while (!pass_done && cycles < 200000) begin
          @(negedge clk);
          cycles++;
        end
        if (cycles >= 200000) begin
          $display("FAIL: block %0d pass %0d timed out", b, p);
          $display("%0d passed, %0d failed", passes_checked - passes_failed, passes_failed + 1);
          $finish;
        end

        // Compare the bank with the expected contents
        pass_misses = 0;
        for (int s = 0; s < pass_stripes; s++) begin
          for (int w = 0; w < 64; w++) begin
            if (((bank[s][w] ^ expect_data[s][w]) & expect_care[s][w]) != 0) begin
              pass_misses++;
              if (misses + pass_misses < 12) begin
                $display("  block %0d pass %0d stripe %0d word %0d: %016h, expected %016h care %016h",
                         b, p, s, w, bank[s][w], expect_data[s][w], expect_care[s][w]);
              end
            end
          end
        end
        if (stripes_done != pass_stripes) begin
          pass_misses++;
          $display("  block %0d pass %0d: %0d stripe_done pulses for %0d stripes", b, p, stripes_done, pass_stripes);
        end
        passes_checked++;
        if (pass_misses != 0) begin
          passes_failed++;
          misses += pass_misses;
        end
        total_cycles += cycles;
        total_symbols += symbols;
        total_visits += visits;
        total_steps += steps;
      end
      $display("block %0d: %0dx%0d orient %0d planes %0d passes %0d, %0d of %0d MQ passes failed so far",
               b, width, height, orient, planes, passes, passes_failed, passes_checked);
    end
    if (write_errors != 0 || wavefront_errors != 0) begin
      passes_failed++;
    end
    $display("MQ symbols %0d, lane steps %0d, cycles %0d, cycles per symbol %0.3f, cycles per step %0.3f, bank accesses %0d",
             total_symbols, total_steps, total_cycles, real'(total_cycles) / real'(total_symbols),
             real'(total_cycles) / real'(total_steps), bank_accesses);
    $display("seen: ZC %0d, SC %0d, MR %0d, run 0 %0d, run 1 %0d, same context %0d, group jumps %0d, symbol stalls %0d",
             seen_zc, seen_sc, seen_mr, seen_run_zero, seen_run_one, seen_same_context, seen_jump, seen_stall);
    $display("%0d passed, %0d failed", passes_checked - passes_failed, passes_failed);
    if (passes_failed == 0) $display("PASS: mq lane"); else $display("FAIL: mq lane");
    $finish;
  end

endmodule
