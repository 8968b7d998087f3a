// SRAM wrapper, 512 x 32

module whb_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_expect,
  input  logic        bist_compare,
  output logic        bist_error,

  output logic        busy
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_wdata_q;
  logic [31:0] dout;

  // register macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= men;
      wen_q      <= wen;
      ren_q      <= ren;
      bist_en_q  <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // register address and data
  always_ff @(posedge clk) begin
    addr_q       <= addr;
    wdata_q      <= wdata;
    bist_addr_q  <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_wdata_q),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Capture A_DOUT with no logic in front of the flops, because the macro's
  // clock-to-output takes most of the period at the slow corner.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // compare BIST read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_compare && (rdata != bist_expect);
    end
  end

  assign busy = men_q;

endmodule
