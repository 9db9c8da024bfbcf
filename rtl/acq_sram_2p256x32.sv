// Two-port 256x32 SRAM
module acq_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_rdata_q,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_rdata_q,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        bist_write;
  logic        bist_read;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [31:0] bist_word;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read;
  logic        b_read;
  logic        a_read_q;
  logic        b_read_q;
  logic        read_issued_q;
  logic        read_port_q;
  logic        read_expect_q;
  logic        check_q;
  logic        check_port_q;
  logic        check_expect_q;
  logic [31:0] check_word;

  // decode the BIST operation
  assign bist_in_range = ~bist_addr[8];
  assign bist_write = bist_en & bist_we & bist_in_range;
  assign bist_read = bist_en & bist_re & bist_in_range;
  assign bist_word = {32{bist_data}};

  // port 0 writes through A and reads through B, port 1 the reverse
  assign a_bist_wen = bist_write & bist_port;
  assign a_bist_ren = bist_read & bist_port;
  assign b_bist_wen = bist_write & ~bist_port;
  assign b_bist_ren = bist_read & ~bist_port;
  assign a_bist_men = a_bist_wen | a_bist_ren;
  assign b_bist_men = b_bist_wen | b_bist_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(bist_addr[7:0]),
    .A_BIST_DIN(bist_word),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(bist_addr[7:0]),
    .B_BIST_DIN(bist_word),
    .B_BIST_BM({32{1'b1}})
  );

  // note the reads of this cycle
  assign a_read = bist_en ? a_bist_ren : (a_men & a_ren);
  assign b_read = bist_en ? b_bist_ren : (b_men & b_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_read;
      b_read_q <= b_read;
    end
  end

  // capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata_q <= '0;
    end else if (a_read_q) begin
      a_rdata_q <= a_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata_q <= '0;
    end else if (b_read_q) begin
      b_rdata_q <= b_dout;
    end
  end

  // follow a BIST read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_port_q <= 1'b0;
      read_expect_q <= 1'b0;
      check_q <= 1'b0;
      check_port_q <= 1'b0;
      check_expect_q <= 1'b0;
    end else begin
      read_issued_q <= bist_read;
      read_port_q <= bist_port;
      read_expect_q <= bist_expect;
      check_q <= read_issued_q;
      check_port_q <= read_port_q;
      check_expect_q <= read_expect_q;
    end
  end

  // compare the capture with the background
  assign check_word = check_port_q ? a_rdata_q : b_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (check_q && (check_word != {32{check_expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
