// NPSS bin accumulator
module acq_bins (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test_en,
  input  logic               test_mode,

  input  logic               upd_valid,
  input  logic               upd_first,
  input  logic [11:0]        upd_bin,
  input  logic signed [31:0] upd_re,
  input  logic signed [31:0] upd_im,

  input  logic               scan_rd,
  input  logic [11:0]        scan_bin,
  output logic               scan_valid,
  output logic signed [31:0] scan_re,
  output logic signed [31:0] scan_im,

  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_port,
  input  logic               bist_expect,
  output logic               bist_fail
);

  logic               gclk;
  logic               obs_gclk;
  logic               clock_enable;

  logic [11:0]        request_bin;
  logic [2:0]         request_bank;
  logic [8:0]         request_addr;

  logic               req_valid;
  logic               req_write;
  logic               req_first;
  logic [2:0]         req_bank;
  logic [8:0]         req_addr;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  logic               wait_valid;
  logic               wait_write;
  logic               wait_first;
  logic [2:0]         wait_bank;
  logic [8:0]         wait_addr;

  logic               add_valid;
  logic               add_write;
  logic               add_pair;
  logic [2:0]         add_channel;
  logic [2:0]         wait_channel;

  logic [4:0]         bank_men_q;
  logic [4:0]         bank_wen_q;
  logic [4:0]         bank_ren_q;
  logic [8:0]         bank_addr_q [5];
  logic [63:0]        bank_rdata [5];
  logic [4:0]         bank_fail;

  logic [63:0]        channel_a;
  logic [63:0]        channel_b;
  logic [63:0]        channel_c;
  logic [63:0]        read_word;
  logic signed [31:0] read_re;
  logic signed [31:0] read_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;
  logic [63:0]        write_data;
  logic [15:0]        obs_q;

  // open the clock while a request is in flight
  assign clock_enable = upd_valid | scan_rd | req_valid | wait_valid | add_valid | scan_valid;

  acq_clock_gate u_cg (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(gate_test_en),
    .gclk(gclk)
  );

  // split the bin into bank and word
  assign request_bin = upd_valid ? upd_bin : scan_bin;

  always_comb begin
    if (request_bin < 12'd480) begin
      request_bank = 3'd0;
      request_addr = request_bin[8:0];
    end else if (request_bin < 12'd960) begin
      request_bank = 3'd1;
      request_addr = 9'(request_bin - 12'd480);
    end else if (request_bin < 12'd1440) begin
      request_bank = 3'd2;
      request_addr = 9'(request_bin - 12'd960);
    end else if (request_bin < 12'd1920) begin
      request_bank = 3'd3;
      request_addr = 9'(request_bin - 12'd1440);
    end else begin
      request_bank = 3'd4;
      request_addr = 9'(request_bin - 12'd1920);
    end
  end

  // register the request and the bin sum
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else begin
      req_valid <= upd_valid | scan_rd;
      req_write <= upd_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_first <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
    end else if (upd_valid || scan_rd) begin
      req_first <= upd_valid & upd_first;
      req_bank <= request_bank;
      req_addr <= request_addr;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (upd_valid) begin
      sum_re <= upd_re;
      sum_im <= upd_im;
    end
  end

  // follow the request through the read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_write <= 1'b0;
      add_valid <= 1'b0;
      add_write <= 1'b0;
    end else begin
      wait_valid <= req_valid;
      wait_write <= req_write;
      add_valid <= wait_valid;
      add_write <= wait_write;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wait_first <= 1'b0;
      wait_bank <= '0;
      wait_addr <= '0;
    end else if (req_valid) begin
      wait_first <= req_first;
      wait_bank <= req_bank;
      wait_addr <= req_addr;
    end
  end

  // decode the channel selects
  always_comb begin
    case (wait_bank)
      3'd0, 3'd1: wait_channel = 3'b001;
      3'd2, 3'd3: wait_channel = 3'b010;
      default: wait_channel = 3'b100;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      add_pair <= 1'b0;
      add_channel <= '0;
    end else if (wait_valid) begin
      add_pair <= wait_bank[0];
      add_channel <= wait_first ? 3'b000 : wait_channel;
    end
  end

  // register each bank's address and enables at its pins
  // A write is loaded two cycles after its update. Updates come at least 8 cycles apart and never
  // overlap the scan, so a write and a read never load the same bank in one cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ren_q <= '0;
      bank_wen_q <= '0;
      bank_men_q <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        bank_ren_q[k] <= (upd_valid | scan_rd) & (request_bank == 3'(k));
        bank_wen_q[k] <= wait_write & (wait_bank == 3'(k));
        bank_men_q[k] <= ((upd_valid | scan_rd) & (request_bank == 3'(k))) | (wait_write & (wait_bank == 3'(k)));
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        bank_addr_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (wait_write && wait_bank == 3'(k)) begin
          bank_addr_q[k] <= wait_addr;
        end else if ((upd_valid || scan_rd) && request_bank == 3'(k)) begin
          bank_addr_q[k] <= request_addr;
        end
      end
    end
  end

  acq_sram_1p512x64 u_bank0 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(bank_men_q[0]),
    .wen(bank_wen_q[0]),
    .ren(bank_ren_q[0]),
    .addr(bank_addr_q[0]),
    .din(write_data),
    .rdata_q(bank_rdata[0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bank_fail[0])
  );

  acq_sram_1p512x64 u_bank1 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(bank_men_q[1]),
    .wen(bank_wen_q[1]),
    .ren(bank_ren_q[1]),
    .addr(bank_addr_q[1]),
    .din(write_data),
    .rdata_q(bank_rdata[1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bank_fail[1])
  );

  acq_sram_1p512x64 u_bank2 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(bank_men_q[2]),
    .wen(bank_wen_q[2]),
    .ren(bank_ren_q[2]),
    .addr(bank_addr_q[2]),
    .din(write_data),
    .rdata_q(bank_rdata[2]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bank_fail[2])
  );

  acq_sram_1p512x64 u_bank3 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(bank_men_q[3]),
    .wen(bank_wen_q[3]),
    .ren(bank_ren_q[3]),
    .addr(bank_addr_q[3]),
    .din(write_data),
    .rdata_q(bank_rdata[3]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bank_fail[3])
  );

  acq_sram_1p512x64 u_bank4 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(bank_men_q[4]),
    .wen(bank_wen_q[4]),
    .ren(bank_ren_q[4]),
    .addr(bank_addr_q[4]),
    .din(write_data),
    .rdata_q(bank_rdata[4]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bank_fail[4])
  );

  assign bist_fail = |bank_fail;

  // select the captured word through the channels
  assign channel_a = add_pair ? bank_rdata[1] : bank_rdata[0];
  assign channel_b = add_pair ? bank_rdata[3] : bank_rdata[2];
  assign channel_c = bank_rdata[4];
  assign read_word = ({64{add_channel[0]}} & channel_a) | ({64{add_channel[1]}} & channel_b)
                   | ({64{add_channel[2]}} & channel_c);

  assign read_re = read_word[31:0];
  assign read_im = read_word[63:32];

  // add into the bank with no register before the data pins
  // A first-frame write clears the channel select, so the addend is added to zero and no select follows the adder.
  assign total_re = saturated_sum(read_re, sum_re);
  assign total_im = saturated_sum(read_im, sum_im);
  assign write_data = {total_im, total_re};

  // return the scanned bin
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= add_valid & ~add_write;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_re <= '0;
      scan_im <= '0;
    end else if (add_valid && !add_write) begin
      scan_re <= read_re;
      scan_im <= read_im;
    end
  end

  // observe the write bus in scan capture
  // The gate opens on test_mode alone because these flops have no functional load.
  acq_clock_gate u_cg_obs (
    .clk(clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gclk(obs_gclk)
  );

  always_ff @(posedge obs_gclk or negedge rst_n) begin
    if (!rst_n) begin
      obs_q <= '0;
    end else begin
      obs_q <= write_data[15:0] ^ write_data[31:16] ^ write_data[47:32] ^ write_data[63:48];
    end
  end

  function automatic logic signed [31:0] saturated_sum(input logic signed [31:0] a, input logic signed [31:0] b);
    logic signed [32:0] sum;
    sum = 33'(a) + 33'(b);
    if (sum[32] != sum[31]) begin
      saturated_sum = sum[32] ? 32'sh80000000 : 32'sh7fffffff;
    end else begin
      saturated_sum = sum[31:0];
    end
  endfunction

endmodule
