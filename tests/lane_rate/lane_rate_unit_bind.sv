// Raw lane rate report in the raw lane unit bench
bind tb_raw_lane lane_rate_report #(
  .MODE ("peak")
) u_lane_rate_report (
  .clk           (clk),
  .bench_phase   (0),
  .model_columns (longint'(visited_columns))
);
