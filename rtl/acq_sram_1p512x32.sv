// Sample and RE memory wrapper

module acq_sram_1p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata_q,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic [31:0] dout;
  logic        read_q;
  logic        check_q;
  logic        expect_q;
  logic        unused_port;

  assign unused_port = bist_port;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_we | bist_re),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // mark reads for the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      read_q <= bist_en ? bist_re : (men & ren);
      check_q <= bist_en & bist_re;
      expect_q <= bist_expect;
    end
  end

  // capture register at the read pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (read_q) begin
      rdata_q <= dout;
    end
  end

  // compare against the background
  logic check_d;
  logic expect_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d <= 1'b0;
      expect_d <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_d <= check_q;
      expect_d <= expect_q;
      if (check_d && (rdata_q != {32{expect_d}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
