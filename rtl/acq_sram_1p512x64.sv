// Single-port 512x64 SRAM
module acq_sram_1p512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata_q,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        bist_write;
  logic        bist_read;
  logic        bist_men;
  logic [63:0] bist_word;
  logic [63:0] dout;
  logic        read;
  logic        read_q;
  logic        read_issued_q;
  logic        read_expect_q;
  logic        check_q;
  logic        check_expect_q;
  logic        unused_port;

  // decode the BIST operation
  assign bist_write = bist_en & bist_we;
  assign bist_read = bist_en & bist_re;
  assign bist_men = bist_write | bist_read;
  assign bist_word = {64{bist_data}};
  assign unused_port = bist_port;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_word),
    .A_BIST_BM({64{1'b1}})
  );

  // note the reads of this cycle
  assign read = bist_en ? bist_read : (men & ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (read_q) begin
      rdata_q <= dout;
    end
  end

  // follow a BIST read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_expect_q <= 1'b0;
      check_q <= 1'b0;
      check_expect_q <= 1'b0;
    end else begin
      read_issued_q <= bist_read;
      read_expect_q <= bist_expect;
      check_q <= read_issued_q;
      check_expect_q <= read_expect_q;
    end
  end

  // compare the capture with the background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (check_q && (rdata_q != {64{check_expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
