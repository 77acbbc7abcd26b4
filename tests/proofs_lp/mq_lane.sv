// MQ lane proof checks

  // Compare the oldest mark's depth while a mark is queued, the only time it is read
  always_comb begin
    if (!first && original.u_decoder.mark_count != 3'd0) begin
      mark_depth_queued: assert (original.u_decoder.mark_depth == derivative.u_decoder.mark_depth);
    end
  end
