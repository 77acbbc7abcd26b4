// Raw lane proof checks

  // Keep the branch gate open exactly while the lane has a pass
  always_comb begin
    if (!first) begin
      busy_in_pass: assert (derivative.busy == (derivative.state != 3'd0));
    end
  end

  // Compare the copy of the stripe's summaries in COLUMNS, the only state that reads it
  always_comb begin
    if (!first && original.state == 3'd3) begin
      stripe_summary_in_columns: assert (original.stripe_summary == derivative.stripe_summary);
    end
  end

  // Keep the queue pointers inside the queue, past which a read is undefined
  always_comb begin
    if (!first) begin
      queue_pointers_inside: assert (original.queue_read < 2'd3 && original.queue_write < 2'd3);
    end
  end
