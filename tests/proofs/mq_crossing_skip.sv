// MQ lane proof checks

  logic [63:0] sums_before;
  logic        busy_before;

  always_ff @(posedge clk) begin
    sums_before <= sum_bits;
    busy_before <= !original_cmd_ready;
  end

  // Inputs from the engine
  always_comb begin
    // The sequencer clears the summaries only when it issues a block's first pass, with every lane idle
    if (!first && rst_n && busy_before) begin
      summaries_grow: assume ((sums_before & ~sum_bits) == 64'd0);
    end
    // The top's input stage passes only blocks of at most 64 columns and 64 rows
    if (cmd_valid && original_cmd_ready) begin
      block_size_limit: assume (cmd_width <= 7'd64 && cmd_height <= 7'd64);
    end
  end

  // Invariants of the scan
  always_comb begin
    if (!first) begin
      if (original.kind != original.K_IDLE) begin
        block_size_kept: assert (original.block_width <= 7'd64 && original.stripe_count <= 5'd16);
      end
      fetch_near_scan: assert ({1'b0, original.fetch_stripe} <= {1'b0, original.scan_stripe} + 5'd1);

      // A step at column 0 follows an entry at group 0, which was open then and stays open
      if (original.run_kind && original.column_r == 7'd0) begin
        group_zero_open: assert (original.scan_open[0]);
      end
    end
  end
