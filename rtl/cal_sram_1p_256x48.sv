module cal_sram_1p_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  logic memory_enable;
  logic write_enable;
  logic read_enable;

  // no access during scan shift
  assign memory_enable = en & ~scan_en;
  assign write_enable = memory_enable & wr_en;
  assign read_enable = memory_enable & ~wr_en;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

endmodule
