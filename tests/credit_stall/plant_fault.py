# Credit stall fault planter

import argparse
import json
import os
import shutil
import sys

# The drain's credit count as the derivative has it, on core_clk
COUNT = """  // Count output credits. Six cover the loop from a select to its credit's return
  // through the merge, so a record's beats can leave in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd6;
    end else begin
      credit <= credit - 3'(select) + 3'(out_credit);
    end
  end
"""

# The same count behind a branch gate that opens with the block and closes a
# number of cycles after its last beat, which review finding L3 rules out
GATED = """  // Count output credits behind a branch gate
  // Planted fault: the gate closes LINGER cycles after the block's last beat.
  logic       credit_busy;
  logic [3:0] credit_linger;
  logic       credit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_busy <= 1'b0;
      credit_linger <= '0;
    end else if (start) begin
      credit_busy <= 1'b1;
      credit_linger <= '0;
    end else if (done) begin
      credit_busy <= 1'b0;
      credit_linger <= 4'd{linger};
    end else if (credit_linger != 4'd0) begin
      credit_linger <= credit_linger - 4'd1;
    end
  end

  // Keep the gate open in reset, because a two-state run gives rst_n no falling edge
  // and the count would start from 0 instead of 6.
  t1_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (!rst_n || credit_busy || done || credit_linger != 4'd0),
    .scan_en   (1'b0),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd6;
    end else begin
      credit <= credit - 3'(select) + 3'(out_credit);
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description="Copy a design's sources with the drain's credit count gated.")
    parser.add_argument("design", help="design description with the file list")
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--linger", type=int, default=8, help="cycles the gate stays open after the last beat")
    parser.add_argument("--list", required=True, help="file list to write")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    with open(os.path.join(root, args.design)) as handle:
        files = json.load(handle)["files"]
    if not 0 <= args.linger < 16:
        print("credit stall fault: linger %d is outside 0 to 15" % args.linger)
        return 1

    # Copy every source, and gate the drain's count in its copy
    os.makedirs(args.out, exist_ok=True)
    copies = []
    planted = 0
    for name in files:
        source = os.path.join(root, name)
        target = os.path.join(args.out, os.path.basename(name))
        shutil.copyfile(source, target)
        if os.path.basename(name) == "t1_drain.sv":
            with open(target) as handle:
                text = handle.read()
            if text.count(COUNT) != 1:
                print("credit stall fault: the credit count of %s is not as expected" % source)
                return 1
            with open(target, "w") as handle:
                handle.write(text.replace(COUNT, GATED.replace("{linger}", str(args.linger))))
            planted += 1
        copies.append(target)
    if planted != 1:
        print("credit stall fault: no t1_drain.sv in %s" % args.design)
        return 1
    with open(args.list, "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print("credit stall fault: drain credit count gated, closing %d cycles after the last beat, in %s"
          % (args.linger, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
