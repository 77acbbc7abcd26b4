// Top scan shift testbench

`timescale 1ns / 1ps

module tb_scan_top;

  `include "chains.svh"

  // Shift period, shortened only by the shift-rate fault case
`ifndef SCAN_PERIOD
`define SCAN_PERIOD 40.0
`endif
  localparam real PERIOD = `SCAN_PERIOD;
  logic scan_en = 1'b1;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [5:0] scan_in;
  wire [5:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];
  int total;

  // Hold functional inputs unknown, so that any path from them into a chain shows
  hinterland_t1 dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .cs_valid(1'bx),
    .cs_ready(),
    .cs_data(64'bx),
    .cs_last(1'bx),
    .cf_valid(),
    .cf_ready(1'bx),
    .cf_data(),
    .cf_tag(),
    .cf_last(),
    .cf_skipped(),
    .hsel(1'bx),
    .haddr(5'bx),
    .htrans(2'bx),
    .hwrite(1'bx),
    .hsize(3'bx),
    .hwdata(32'bx),
    .hready(1'bx),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the shift rate, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERSION(CHAIN_INVERSION[chain])
    ) u_check (
      .clock(CHAIN_ON_HCLK[chain] ? hclk : core_clk),
      .scan_en(scan_en),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .errors(errors[chain])
    );
  end

  initial begin
    $display("scan: hinterland_t1, %0d chains, shifting at %0.0f ns", CHAINS, PERIOD);
    wait (&done);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %0d errors", chain,
               CHAIN_ON_HCLK[chain] ? "hclk" : "core_clk", CHAIN_LENGTH[chain], errors[chain]);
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
