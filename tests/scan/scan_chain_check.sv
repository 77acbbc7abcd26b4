// Scan chain check

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERSION = 1'b0,
  parameter int PATTERN = 512,
  parameter real SHIFT_PERIOD = 40.0
) (
  input  logic clock,
  input  logic scan_en,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  bit pattern [LENGTH + PATTERN];
  realtime last_read;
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

      // Read scan_out only while shifting and one shift period apart, which
      // the multicycle paths to scan_out in the constraints rely on
      assert (scan_en === 1'b1)
        else $error("scan: chain %0d read with scan_en at %b", CHAIN, scan_en);
      assert (index == 0 || $realtime - last_read >= SHIFT_PERIOD)
        else $error("scan: chain %0d read %0.1f ns after the last read, under the shift period of %0.1f ns",
                    CHAIN, $realtime - last_read, SHIFT_PERIOD);
      last_read = $realtime;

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
