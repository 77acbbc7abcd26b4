// Flag and magnitude bank store
module t1_bank_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       bk_req,
  input  logic [3:0]       bk_we,
  input  logic [3:0][3:0]  bk_stripe,
  input  logic [3:0][5:0]  bk_word,
  input  logic [3:0][63:0] bk_wdata,
  input  logic [3:0][63:0] bk_wmask,
  output logic [3:0]       bk_gnt,
  output logic [3:0]       bk_rvalid,
  output logic [3:0][63:0] bk_rdata
);

  logic [3:0][1:0]  bank;
  logic [3:0][3:0]  hit;
  logic [3:0][3:0]  served;
  logic [3:0]       cross_req;
  logic [3:0]       cross_we;
  logic [3:0][7:0]  cross_addr;
  logic [3:0][63:0] cross_wdata;
  logic [3:0][63:0] cross_wmask;
  logic [3:0]       sram_req;
  logic [3:0]       sram_we;
  logic [3:0][7:0]  sram_addr;
  logic [3:0][63:0] sram_wdata;
  logic [3:0][63:0] sram_wmask;
  logic [3:0][63:0] sram_rdata;
  logic [3:0]       read_stage1;
  logic [3:0]       read_stage2;
  logic [3:0]       read_stage3;
  logic [3:0][1:0]  bank_stage1;
  logic [3:0][1:0]  bank_stage2;
  logic [3:0][1:0]  bank_stage3;

  // Decode each requester's bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank[i] = bk_stripe[i][1:0];
      for (int b = 0; b < 4; b++) begin
        hit[b][i] = bk_req[i] && (bank[i] == b[1:0]);
      end
    end
  end

  // Grant the lowest requester index on each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      served[b][0] = hit[b][0];
      served[b][1] = hit[b][1] && !hit[b][0];
      served[b][2] = hit[b][2] && !hit[b][1] && !hit[b][0];
      served[b][3] = hit[b][3] && !hit[b][2] && !hit[b][1] && !hit[b][0];
    end
    for (int i = 0; i < 4; i++) begin
      bk_gnt[i] = served[0][i] || served[1][i] || served[2][i] || served[3][i];
    end
  end

  // Steer the granted request to its bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cross_req[b] = |hit[b];
      cross_we[b] = 1'b0;
      cross_addr[b] = '0;
      cross_wdata[b] = '0;
      cross_wmask[b] = '0;
      for (int i = 0; i < 4; i++) begin
        cross_we[b] = cross_we[b] | (served[b][i] & bk_we[i]);
        cross_addr[b] = cross_addr[b] | ({8{served[b][i]}} & {bk_stripe[i][3:2], bk_word[i]});
        cross_wdata[b] = cross_wdata[b] | ({64{served[b][i]}} & bk_wdata[i]);
        cross_wmask[b] = cross_wmask[b] | ({64{served[b][i]}} & bk_wmask[i]);
      end
    end
  end

  // Register every bank input beside its SRAM. The crossbar and the wire along the
  // pin channel do not fit in one cycle ahead of the early SRAM clock and its setup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req <= '0;
      sram_we <= '0;
    end else begin
      sram_req <= cross_req;
      sram_we <= cross_we;
    end
  end

  // Load the address on an access and the data on a write only
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cross_req[b]) begin
        sram_addr[b] <= cross_addr[b];
      end
      if (cross_we[b]) begin
        sram_wdata[b] <= cross_wdata[b];
        sram_wmask[b] <= cross_wmask[b];
      end
    end
  end

  // Bank SRAMs
  for (genvar b = 0; b < 4; b++) begin : g_bank
    t1_sram_256x64 u_sram (
      .clk   (clk),
      .req   (sram_req[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .wmask (sram_wmask[b]),
      .rdata (sram_rdata[b])
    );
  end

  // Track granted reads to their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
      read_stage3 <= '0;
      bank_stage1 <= '0;
      bank_stage2 <= '0;
      bank_stage3 <= '0;
    end else begin
      read_stage1 <= bk_gnt & ~bk_we;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      bank_stage1 <= bank;
      bank_stage2 <= bank_stage1;
      bank_stage3 <= bank_stage2;
    end
  end

  // Return read data
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bk_rvalid[i] = read_stage3[i];
      bk_rdata[i] = sram_rdata[bank_stage3[i]];
    end
  end

  // Check one access per bank and that every grant reaches its bank
  for (genvar b = 0; b < 4; b++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (!rst_n)
                     (served[b] & (served[b] - 4'd1)) == 4'd0)
      else $error("bank %0d takes two accesses in one cycle", b);
    assert property (@(posedge clk) disable iff (!rst_n)
                     sram_req[b] == $past(cross_req[b]))
      else $error("bank %0d access does not follow its crossbar by one cycle", b);
    assert property (@(posedge clk) disable iff (!rst_n)
                     $past(cross_req[b]) |-> sram_we[b] == $past(cross_we[b])
                                             && sram_addr[b] == $past(cross_addr[b]))
      else $error("bank %0d address differs from its crossbar one cycle before", b);
    assert property (@(posedge clk) disable iff (!rst_n)
                     $past(cross_we[b]) |-> sram_wdata[b] == $past(cross_wdata[b])
                                            && sram_wmask[b] == $past(cross_wmask[b]))
      else $error("bank %0d write data differs from its crossbar one cycle before", b);
  end

  for (genvar i = 0; i < 4; i++) begin : g_check_requester
    assert property (@(posedge clk) disable iff (!rst_n)
                     bk_gnt[i] |-> cross_req[bank[i]] && cross_we[bank[i]] == bk_we[i]
                                   && cross_addr[bank[i]] == {bk_stripe[i][3:2], bk_word[i]})
      else $error("granted request %0d does not reach bank %0d", i, bank[i]);
    assert property (@(posedge clk) disable iff (!rst_n)
                     bk_req[i] && !bk_gnt[i] |-> served[bank[i]] != 4'd0)
      else $error("request %0d is neither granted nor blocked", i);
    assert property (@(posedge clk) disable iff (!rst_n)
                     $past(bk_gnt[i] && !bk_we[i], 3) |-> bk_rvalid[i])
      else $error("granted read %0d returns no data", i);
    assert property (@(posedge clk) disable iff (!rst_n)
                     bk_rvalid[i] |-> $past(bk_gnt[i] && !bk_we[i], 3))
      else $error("read data %0d arrives without a read granted three cycles before", i);
  end

endmodule
