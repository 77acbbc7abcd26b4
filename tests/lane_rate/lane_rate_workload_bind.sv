// Raw lane rate report in the top-level bench
bind hinterland_t1_tb lane_rate_report #(
  .MODE ("workload")
) u_lane_rate_report (
  .clk           (core_clk),
  .bench_phase   ((case_name == "workload_small") ? 1 : 0),
  .model_columns (-64'sd1)
);
