// Engine scan shift testbench

`timescale 1ns / 1ps

module tb_scan_engine;

  `include "chains.svh"

  // Shift period, shortened only by the shift-rate fault case
`ifndef SCAN_PERIOD
`define SCAN_PERIOD 40.0
`endif
  localparam real PERIOD = `SCAN_PERIOD;
  logic scan_en = 1'b1;

  logic core_clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];
  int total;

  // Hold functional inputs unknown, so that any path from them into a chain shows
  t1_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .in_valid(1'bx),
    .in_data(64'bx),
    .in_last(1'bx),
    .in_word_credit(),
    .in_word_credit_count(),
    .in_slot_credit(),
    .out_valid(),
    .out_data(),
    .out_tag(),
    .out_last(),
    .out_skipped(),
    .out_credit(1'bx),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERSION(CHAIN_INVERSION[chain])
    ) u_check (
      .clock(core_clk),
      .scan_en(scan_en),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .errors(errors[chain])
    );
  end

  initial begin
    $display("scan: t1_engine, %0d chains, shifting at %0.0f ns", CHAINS, PERIOD);
    wait (&done);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d errors", chain, CHAIN_LENGTH[chain], errors[chain]);
      total += errors[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", total);
    end
    $finish;
  end

endmodule
