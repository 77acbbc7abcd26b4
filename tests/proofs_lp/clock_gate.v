// Clock gate kept as a cell for the proofs

(* blackbox *)
module t1_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);
endmodule
