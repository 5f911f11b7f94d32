// ============================================================================
// ceq_sram_512x64.sv
// Work bank macro wrapper with half-word mask
// ============================================================================

module ceq_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask
);

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({{32{wmask[1]}}, {32{wmask[0]}}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_mask)
  );

endmodule
