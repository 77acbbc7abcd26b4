// Scan chain check

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERSION = 1'b0,
  parameter int PATTERN = 512
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  bit pattern [LENGTH + PATTERN];
  bit [31:0] lfsr;
  int shifts;
  logic expected;

  // Keep scan_in unknown until the pattern starts, because the clock may
  // already have shifted once and a known bit would then arrive a shift early.
  initial begin
    scan_in = 1'bx;
    done = 1'b0;
    errors = 0;
    shifts = 0;

    // Seed each chain differently
    lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (CHAIN + 1));

    for (int index = 0; index < LENGTH + PATTERN; index++) begin
      // Apply the next pattern bit away from the active edge
      @(negedge clock);
      pattern[index] = lfsr[0];
      scan_in = lfsr[0];
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);

      // Check what the last flop holds after this many shifts
      if (shifts < LENGTH) begin
        if (scan_out !== 1'bx) begin
          errors++;
          if (errors <= 5) begin
            $display("scan: chain %0d gives %b after %0d of %0d shifts, before any pattern bit can arrive",
                     CHAIN, scan_out, shifts, LENGTH);
          end
        end
      end else begin
        expected = pattern[shifts - LENGTH] ^ INVERSION;
        if (scan_out !== expected) begin
          errors++;
          if (errors <= 5) begin
            $display("scan: chain %0d gives %b after %0d shifts, expected %b (pattern bit %0d)",
                     CHAIN, scan_out, shifts, expected, shifts - LENGTH);
          end
        end
      end

      @(posedge clock);
      shifts++;
    end
    done = 1'b1;
  end

endmodule
