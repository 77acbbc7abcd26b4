// Drain proof checks

  // Let group_waiting differ only while the front requests plane words, where it is not read
  always_comb begin
    if (!first && original.front_state != original.FRONT_PLANES) begin
      waiting_outside_planes: assert (original.group_waiting == mutant.group_waiting);
    end
  end
