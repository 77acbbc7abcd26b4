// Raw lane rate report
module lane_rate_report #(
  parameter string MODE = "workload"
) (
  input logic   clk,
  input int     bench_phase,
  input longint model_columns
);

  import lane_rate_pkg::*;

  // Follow the phase of the bench
  always @(posedge clk) begin
    lane_rate_pkg::phase <= bench_phase;
  end

  int problems = 0;

  function automatic void problem(string message);
    problems++;
    $error("lane rate: %s", message);
  endfunction

  function automatic string phase_name(int index);
    if (MODE == "peak") return "peak";
    return (index == 0) ? "workload" : "workload_small";
  endfunction

  function automatic string lane_name(int lane);
    string path;
    string name;
    path = lane_path[lane];
    name = (lane_type[lane] == 1) ? "SP" : "MR";
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_engine") return {"engine", path.substr(i + 8, i + 8), " ", name};
    end
    return name;
  endfunction

  function automatic string short_name(int index);
    string name;
    name = class_name(index);
    return (name.len() > 9) ? name.substr(0, 8) : name;
  endfunction

  function automatic real ratio(longint part, longint whole);
    return (whole == 0) ? 0.0 : real'(part) / real'(whole);
  endfunction

  // Model column count for a phase and pass type, when the run gives one
  function automatic longint model_count(int index, int pass_type);
    longint value;
    if ($value$plusargs($sformatf("lane_rate_model_%0d_%0d=%%d", index, pass_type), value)) return value;
    return -1;
  endfunction

  // Print one phase: a line for each lane, the totals and the class shares
  function automatic void report_phase(int index);
    longint total_busy;
    longint total[Classes];
    longint type_taken[3];
    longint type_busy[3];
    longint denied;
    string line;
    total_busy = 0;
    for (int c = 0; c < Classes; c++) total[c] = 0;
    for (int t = 0; t < 3; t++) begin
      type_taken[t] = 0;
      type_busy[t] = 0;
    end

    $display("lane rate: phase %s", phase_name(index));
    line = $sformatf("  %-10s %6s %9s %6s", "lane", "passes", "busy", "rate");
    for (int c = 0; c < Classes; c++) line = {line, $sformatf(" %9s", short_name(c))};
    $display("%s", line);
    for (int lane = 0; lane < lanes; lane++) begin
      longint sum;
      sum = 0;
      line = $sformatf("  %-10s %6d %9d %6.4f", lane_name(lane), pass_count[lane][index], busy_cycles[lane][index],
                       ratio(class_cycles[lane][index][Taken], busy_cycles[lane][index]));
      for (int c = 0; c < Classes; c++) begin
        line = {line, $sformatf(" %9d", class_cycles[lane][index][c])};
        sum += class_cycles[lane][index][c];
        total[c] += class_cycles[lane][index][c];
      end
      $display("%s", line);
      total_busy += busy_cycles[lane][index];
      type_taken[lane_type[lane]] += class_cycles[lane][index][Taken];
      type_busy[lane_type[lane]] += busy_cycles[lane][index];

      // The classes must add up to the busy cycles
      if (sum != busy_cycles[lane][index]) begin
        problem($sformatf("%s, phase %s: classes add up to %0d cycles, busy %0d", lane_name(lane), phase_name(index),
                          sum, busy_cycles[lane][index]));
      end
    end
    line = $sformatf("  %-10s %6s %9d %6.4f", "all", "", total_busy, ratio(total[Taken], total_busy));
    for (int c = 0; c < Classes; c++) line = {line, $sformatf(" %9d", total[c])};
    $display("%s", line);
    for (int t = 1; t <= 2; t++) begin
      longint expected;
      if (MODE == "peak") begin
        if (type_busy[t] == 0) continue;
        expected = model_columns;
      end else begin
        expected = model_count(index, t);
        if (expected < 0) problem($sformatf("phase %s: no model column count for pass type %0d", phase_name(index), t));
      end
      $display("  %s lanes: %0d columns in %0d busy cycles, %.4f a cycle%s", (t == 1) ? "SP" : "MR", type_taken[t],
               type_busy[t], ratio(type_taken[t], type_busy[t]),
               (expected >= 0) ? $sformatf(", model visits %0d", expected) : "");
      if (expected >= 0 && expected != type_taken[t]) begin
        problem($sformatf("phase %s: %s lanes took %0d columns, the model visits %0d", phase_name(index),
                          (t == 1) ? "SP" : "MR", type_taken[t], expected));
      end
    end
    denied = 0;
    for (int lane = 0; lane < lanes; lane++) denied += denied_cycles[lane][index];
    $display("  bank requests held without a grant in %0d busy cycles, %0d of which cost a cycle", denied, total[BankArbitration]);
    for (int c = 1; c < Classes; c++) begin
      $display("  stall %-16s %9d cycles, %5.2f%% of busy", class_name(c), total[c], 100.0 * ratio(total[c], total_busy));
    end
    if (total_busy == 0) problem($sformatf("phase %s: no raw lane was busy", phase_name(index)));
  endfunction

  final begin
    $display("lane rate: %0d raw lanes monitored", lanes);
    if (lanes == 0) problem("no raw lane was monitored");
    if (class_errors != 0) problem($sformatf("%0d busy cycles not in exactly one class", class_errors));
    if (MODE != "peak" && lanes != 8) problem($sformatf("%0d raw lanes monitored, expected 8", lanes));

    if (MODE == "peak") begin
      longint cycles;
      longint columns;
      longint taken;
      longint busy;
      longint count;
      longint full;
      longint shortest;
      report_phase(0);
      cycles = 0;
      columns = 0;
      taken = 0;
      busy = 0;
      count = 0;
      full = 0;
      shortest = -1;
      for (int lane = 0; lane < lanes; lane++) begin
        cycles += run_cycles[lane][0];
        columns += run_columns[lane][0];
        taken += class_cycles[lane][0][Taken];
        busy += busy_cycles[lane][0];
        count += runs[lane][0];
        full += full_runs[lane][0];
        if (shortest < 0 || (shortest_run[lane][0] >= 0 && shortest_run[lane][0] < shortest)) shortest = shortest_run[lane][0];
      end
      $display("lane rate: %0d runs, %0d at one column a cycle, %0d columns in %0d run cycles, shortest run %0d columns",
               count, full, columns, cycles, shortest);
      if (count == 0) problem("no run of column steps");
      if (peak_errors != 0) problem($sformatf("%0d run cycles without a column", peak_errors));
      if (full != count) problem($sformatf("%0d of %0d runs below one column a cycle", count - full, count));
      if (model_columns < 0) problem("no model column count");
      if (lanes > 0) begin
        string prefix;
        prefix = (lane_type[0] == 1) ? "raw_lane_sp_peak" : "raw_lane_mr_peak";
        $display("FIGURE %s_columns_per_cycle %.4f", prefix, ratio(columns, cycles));
        $display("FIGURE %s_pass_columns_per_cycle %.4f", prefix, ratio(taken, busy));
        for (int c = 1; c < Classes; c++) begin
          $display("FIGURE %s_stall_%s_cycles %0d", prefix, class_name(c), class_cycles[0][0][c]);
        end
      end
    end else begin
      for (int index = 0; index < Phases; index++) begin
        report_phase(index);
      end
      for (int index = 0; index < Phases; index++) begin
        longint taken;
        longint busy;
        longint granted;
        string prefix;
        prefix = (index == 0) ? "raw_lane" : "raw_lane_small_block";
        taken = 0;
        busy = 0;
        for (int lane = 0; lane < lanes; lane++) begin
          taken += class_cycles[lane][index][Taken];
          busy += busy_cycles[lane][index];
        end
        $display("FIGURE %s_sustained_columns_per_cycle %.4f", prefix, ratio(taken, busy));
        granted = busy;
        for (int lane = 0; lane < lanes; lane++) granted -= class_cycles[lane][index][StripeGrant];
        $display("FIGURE %s_granted_columns_per_cycle %.4f", prefix, ratio(taken, granted));
        for (int c = 1; c < Classes; c++) begin
          longint cycles;
          cycles = 0;
          for (int lane = 0; lane < lanes; lane++) cycles += class_cycles[lane][index][c];
          $display("FIGURE %s_stall_%s_cycles %0d", prefix, class_name(c), cycles);
        end
      end
    end

    if (problems == 0) begin
      $display("LANE RATE PASS");
    end else begin
      $display("LANE RATE FAIL: %0d problems", problems);
    end
  end

endmodule
