// Segment store proof checks

  // Keep the FIFO pointers inside the array, past which a read is undefined
  for (genvar lane = 0; lane < 3; lane++) begin : g_pointers
    always_comb begin
      if (!first) begin
        pointers_inside: assert (original.g_reader[lane].u_reader.read_pointer < 2'd3
                                 && original.g_reader[lane].u_reader.write_pointer < 2'd3);
      end
    end
  end
