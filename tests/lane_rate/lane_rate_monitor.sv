// Raw lane rate monitor
module lane_rate_monitor #(
  parameter logic [1:0] PASS_TYPE = 2'd1
) (
  input logic clk,
  input logic rst_n,
  input logic idle,
  input logic stripe_wait,
  input logic group_start,
  input logic columns,
  input logic stripe_end,
  input logic pass_end,
  input logic go,
  input logic bits_ready,
  input logic need_head,
  input logic head_valid,
  input logic last_in_word,
  input logic last_in_group,
  input logic flag_pending,
  input logic plane_pending,
  input logic keep_current,
  input logic group_skip,
  input logic group_enter,
  input logic past_last_group,
  input logic stripe_gnt,
  input logic writes_idle,
  input logic bk_req,
  input logic bk_gnt,
  input logic pass_done
);

  import lane_rate_pkg::*;

  int lane = -1;
  bit peak = 1'b0;
  string drop_name = "";
  int drop_class = -1;

  initial begin
    lane = add_lane($sformatf("%m"), int'(PASS_TYPE));
    peak = $test$plusargs("lane_rate_peak");

    // Leave one class uncounted on the first lane, to show that the sum check fails
    if ($value$plusargs("lane_rate_drop=%s", drop_name) && lane == 0) begin
      for (int c = 0; c < Classes; c++) begin
        if (class_name(c) == drop_name) drop_class = c;
      end
      if (drop_class < 0) $error("lane rate: no class %s to drop", drop_name);
    end
  end

  // Classify the cycle
  // Each class is written out on its own, so that a cycle in no class or in two
  // fails the check below instead of falling into a default.
  logic busy;
  logic denied;
  logic head_missing;
  logic slot_busy;
  logic [Classes-1:0] hits;

  assign busy = !idle;
  assign denied = bk_req && !bk_gnt;
  assign head_missing = need_head && !head_valid;
  assign slot_busy = (last_in_word && flag_pending) || (last_in_group && plane_pending);

  always_comb begin
    hits = '0;
    hits[Taken] = columns && go;
    hits[Bits] = columns && !bits_ready;
    hits[FlagRead] = columns && bits_ready && !denied && head_missing;
    hits[WriteSlot] = columns && bits_ready && !denied && !head_missing && slot_busy;
    hits[BankArbitration] = (columns && bits_ready && denied && (head_missing || slot_busy))
                            || (group_start && keep_current && !group_enter && denied)
                            || (stripe_end && !writes_idle && denied);
    hits[GroupStart] = group_start && keep_current && (group_enter || !denied);
    hits[GroupSkip] = group_start && group_skip;
    hits[StripeChange] = (stripe_wait && stripe_gnt) || (group_start && past_last_group)
                         || (stripe_end && (writes_idle || !denied));
    hits[StripeGrant] = stripe_wait && !stripe_gnt;
    hits[PassEnd] = pass_end;
  end

  // Count the cycle and check that it falls in exactly one class
  always @(posedge clk) begin
    if (rst_n && lane >= 0) begin
      if (busy) busy_cycles[lane][phase]++;
      for (int c = 0; c < Classes; c++) begin
        if (hits[c] && c != drop_class) class_cycles[lane][phase][c]++;
      end
      if (busy ? !$onehot(hits) : (hits != '0)) begin
        class_errors++;
        if (class_errors <= 5) $error("lane rate: %m busy %b in classes %b", busy, hits);
      end
      if (pass_done) pass_count[lane][phase]++;
      if (busy && denied) denied_cycles[lane][phase]++;
    end
  end

  // Track runs of consecutive column steps
  longint this_run_cycles = 0;
  longint this_run_columns = 0;

  always @(posedge clk) begin
    if (rst_n && lane >= 0) begin
      if (columns) begin
        this_run_cycles++;
        if (go) this_run_columns++;
      end else if (this_run_cycles > 0) begin
        runs[lane][phase]++;
        run_cycles[lane][phase] += this_run_cycles;
        run_columns[lane][phase] += this_run_columns;
        if (this_run_columns == this_run_cycles) full_runs[lane][phase]++;
        if (shortest_run[lane][phase] < 0 || this_run_columns < shortest_run[lane][phase]) begin
          shortest_run[lane][phase] = this_run_columns;
        end
        this_run_cycles = 0;
        this_run_columns = 0;
      end
    end
  end

  // With every input ready, a run must take a column in each of its cycles
  always @(posedge clk) begin
    if (rst_n && peak && columns && !go) begin
      peak_errors++;
      if (peak_errors <= 5) begin
        $error("lane rate: %m took no column in a run (bits %b, head %b, slot %b, bank denied %b)",
               bits_ready, !head_missing, !slot_busy, denied);
      end
    end
  end

endmodule
