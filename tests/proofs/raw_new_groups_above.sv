// Raw lane proof checks

  logic [63:0] sums_before;
  logic        busy_before;
  logic        reported_before;
  logic [5:0]  reported_index_before;

  always_ff @(posedge clk) begin
    sums_before <= sum_bits;
    busy_before <= !original_cmd_ready;
    reported_before <= original_sig_set;
    reported_index_before <= original_sig_set_idx;
  end

  // Inputs from the engine
  always_comb begin
    // The sequencer clears the summaries only when it issues a block's first pass, with every lane idle
    if (!first && rst_n && busy_before) begin
      summaries_grow: assume ((sums_before & ~sum_bits) == 64'd0);
    end
    // The sequencer sets the summary bit of each reported group at the next edge
    if (!first && rst_n && reported_before) begin
      summaries_take_report: assume (sum_bits[reported_index_before]);
    end
    // The top's input stage passes only blocks of 1 to 64 columns
    if (cmd_valid && original_cmd_ready) begin
      block_width_limit: assume (cmd_width >= 7'd1 && cmd_width <= 7'd64);
    end
  end

  // Name the groups and the summaries around the stripe
  logic [3:0] new_here;
  logic [3:0] original_above;
  logic [3:0] mutant_above;
  logic [3:0] here_sums;
  logic [3:0] above_sums;
  logic [3:0] reported;
  logic       scanning;

  assign new_here = original.new_groups;
  assign original_above = original.new_groups_above;
  assign mutant_above = mutant.new_groups_above;
  assign here_sums = sum_bits[{original.stripe, 2'b00} +: 4];
  assign above_sums = (original.stripe == 4'd0) ? 4'd0 : sum_bits[{original.stripe - 4'd1, 2'b00} +: 4];
  assign reported = (original_sig_set && original_sig_set_idx[5:2] == original.stripe) ? (4'd1 << original_sig_set_idx[1:0]) : 4'd0;
  assign scanning = original.state == original.GROUP_START || original.state == original.COLUMNS
                    || original.state == original.STRIPE_END;

  // Invariants of the column walk
  always_comb begin
    if (!first) begin
      queue_pointers_inside: assert (original.queue_read < 2'd3 && original.queue_write < 2'd3);
      if (original.state != original.IDLE) begin
        stripe_inside_block: assert (original.stripe <= original.last_stripe && original.last_group == {1'b0, original.last_column[5:4]});
      end
      if (original.state == original.COLUMNS) begin
        column_in_group: assert (original.column[5:4] == original.group[1:0]);
        last_column_known: assert (original.at_last_column == (original.column == original.last_column));
        group_inside_block: assert (original.group <= original.last_group);
      end
    end
  end

  // Invariants of the new groups. The mutant's groups above are those of its own stripe a
  // cycle before, or, while it waits for a stripe, those of the stripe above, which the
  // summaries hold by then.
  always_comb begin
    if (!first) begin
      if (!scanning) begin
        nothing_new_outside_stripe: assert (new_here == 4'd0 && !original_sig_set);
      end
      new_reported: assert ((new_here & ~(here_sums | reported)) == 4'd0);
      if (scanning || original.state == original.STRIPE_WAIT) begin
        original_above_summed: assert ((original_above & ~above_sums) == 4'd0);
      end
      if (scanning) begin
        mutant_above_own: assert ((mutant_above & ~new_here) == 4'd0);
      end
      if (original.state == original.STRIPE_WAIT) begin
        mutant_above_summed: assert ((mutant_above & ~above_sums) == 4'd0);
      end
    end
  end
