module ksf_sram_2p (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        a_en,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_wdata,
  input  wire [31:0] a_mask,
  input  wire        b_en,
  input  wire [7:0]  b_addr,
  output reg  [31:0] b_rdata
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;
  reg         b_pending;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data register beside the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
    end else begin
      b_pending <= b_en;
    end
  end

  always @(posedge clk) begin
    if (b_pending) begin
      b_rdata <= b_dout;
    end
  end

endmodule
