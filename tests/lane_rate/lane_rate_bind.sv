// Raw lane rate monitor binding
bind t1_raw_lane lane_rate_monitor #(
  .PASS_TYPE (PASS_TYPE)
) u_lane_rate (
  .clk             (clk),
  .rst_n           (rst_n),
  .idle            (state == IDLE),
  .stripe_wait     (state == STRIPE_WAIT),
  .group_start     (state == GROUP_START),
  .columns         (state == COLUMNS),
  .stripe_end      (state == STRIPE_END),
  .pass_end        (state == PASS_END),
  .go              (go),
  .bits_ready      (bit_count >= 6'd8),
  .need_head       (need_head),
  .head_valid      (head_valid),
  .last_in_word    (last_in_word),
  .last_in_group   (last_in_group),
  .flag_pending    (flag_pending),
  .plane_pending   (plane_pending),
  .keep_current    (keep_current),
  .group_skip      (group_skip),
  .group_enter     (group_enter),
  .past_last_group (group > last_group),
  .stripe_gnt      (stripe_gnt),
  .writes_idle     (writes_idle),
  .bk_req          (bk_req),
  .bk_gnt          (bk_gnt),
  .pass_done       (pass_done)
);
