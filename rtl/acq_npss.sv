// NPSS differential correlator
module acq_npss (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test_en,

  input  logic               start,
  input  logic               abort,
  input  logic [7:0]         frames_m1,
  input  logic [3:0]         gain,

  input  logic               dec_valid,
  input  logic signed [15:0] dec_re,
  input  logic signed [15:0] dec_im,
  input  logic [11:0]        dec_bin,
  input  logic               dec_filled,

  output logic               upd_valid,
  output logic               upd_first,
  output logic [11:0]        upd_bin,
  output logic signed [31:0] upd_re,
  output logic signed [31:0] upd_im,
  output logic               accum_done,
  output logic               busy,

  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_port,
  input  logic               bist_expect,
  output logic               bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  localparam logic [11:0] FIRST_BIN = 12'd2144;
  localparam logic [11:0] LAST_BIN = 12'd2399;
  localparam logic [7:0] PRODUCT_BASE = 8'd64;
  localparam logic [32:0] ROUND_HALF = 33'd8192;

  logic               gclk;
  logic               clock_enable;
  state_t             state;

  logic               accept;
  logic [8:0]         fill_count;
  logic [4:0]         sample_pointer;
  logic [7:0]         product_pointer;
  logic [7:0]         frame;
  logic [7:0]         next_frame;
  logic [11:0]        next_bin;
  logic               issue;
  logic               issued;
  logic               last_issue;
  logic               sample_lag;
  logic               sample_update;

  logic [11:0]        stage;

  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic               head_lag;
  logic               head_update;
  logic [4:0]         head_sample_pointer;
  logic [7:0]         head_product_pointer;

  logic               tail_lag;
  logic               tail_update;
  logic [7:0]         tail_product_pointer;

  logic               a_men;
  logic               a_wen;
  logic               a_ren;
  logic [7:0]         a_addr;
  logic [31:0]        a_rdata_q;
  logic               b_men;
  logic               b_wen;
  logic               b_ren;
  logic [7:0]         b_addr;
  logic [31:0]        b_rdata_q;
  logic [7:0]         a_lag;
  logic [7:0]         b_lag;

  logic signed [15:0] lag_re;
  logic signed [15:0] lag_im;
  logic signed [15:0] p_next_im;
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic signed [31:0] product;
  logic signed [32:0] acc;
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;

  logic               a_term_used;
  logic               a_term_negative;
  logic               b_term_used;
  logic               b_term_negative;
  logic signed [15:0] a_term_re;
  logic signed [15:0] a_term_im;
  logic signed [15:0] b_term_re;
  logic signed [15:0] b_term_im;
  logic signed [19:0] a_add_re;
  logic signed [19:0] a_add_im;
  logic signed [19:0] b_add_re;
  logic signed [19:0] b_add_im;
  logic signed [19:0] d_base_re;
  logic signed [19:0] d_base_im;
  logic signed [19:0] d_re;
  logic signed [19:0] d_im;
  // open the clock while a search or its pipeline runs
  assign clock_enable = start | abort | (state != IDLE) | (|stage) | upd_valid;

  acq_clock_gate u_cg (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(gate_test_en),
    .gclk(gclk)
  );

  // accept decimated samples from m = 0 of the new stream
  // Samples of the old stream can still leave the front end after a start, so m = 0 is found by its bin.
  assign accept = dec_valid & ((state == RUN) | ((state == WAIT) & ~dec_filled & (dec_bin == FIRST_BIN)));

  // read the line only where the new stream has written it
  assign sample_lag = (state == RUN) & (fill_count >= 9'd17);
  assign sample_update = (state == RUN) & fill_count[8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= WAIT;
    end else if (accept && (state == WAIT)) begin
      state <= RUN;
    end else if (last_issue) begin
      state <= IDLE;
    end
  end

  assign busy = (state != IDLE);

  // count the stream and the rings
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      sample_pointer <= '0;
      product_pointer <= '0;
    end else if (start) begin
      fill_count <= '0;
      sample_pointer <= '0;
      product_pointer <= '0;
    end else if (accept) begin
      if (!fill_count[8]) begin
        fill_count <= fill_count + 9'd1;
      end
      sample_pointer <= sample_pointer + 5'd1;
      if (product_pointer == 8'd191) begin
        product_pointer <= '0;
      end else begin
        product_pointer <= product_pointer + 8'd1;
      end
    end
  end

  // step the per-sample schedule
  // A sample runs for 12 cycles and the next one can start 8 cycles after it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (abort || start || last_issue) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:0], accept};
    end
  end

  // hold the sample for the first eight cycles
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_re <= '0;
      head_im <= '0;
      head_lag <= 1'b0;
      head_update <= 1'b0;
      head_sample_pointer <= '0;
      head_product_pointer <= '0;
    end else if (accept) begin
      head_re <= dec_re;
      head_im <= dec_im;
      head_lag <= sample_lag;
      head_update <= sample_update;
      head_sample_pointer <= sample_pointer;
      head_product_pointer <= product_pointer;
    end
  end

  // hand over to the tail, which overlaps the next sample
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_lag <= 1'b0;
      tail_update <= 1'b0;
      tail_product_pointer <= '0;
    end else if (stage[7]) begin
      tail_lag <= head_lag;
      tail_update <= head_update;
      tail_product_pointer <= head_product_pointer;
    end
  end

  // port A writes x[m], then reads p[m-17j] for j = 1 to 7
  always_comb begin
    a_lag = 8'd0;
    for (int j = 1; j <= 7; j++) begin
      if (stage[j]) begin
        a_lag = 8'(17 * j);
      end
    end
  end

  assign a_wen = stage[0];
  assign a_ren = (|stage[7:1]) & head_update;
  assign a_men = a_wen | a_ren;
  assign a_addr = stage[0] ? {3'b000, head_sample_pointer} : product_address(head_product_pointer, a_lag);

  // port B reads x[m-17], p[m-136] and p[m-153], then writes p[m]
  // Port B stays idle in the first cycle of a sample, so the write of p[m] may overlap the next sample.
  assign b_lag = stage[5] ? 8'd136 : 8'd153;
  assign b_wen = stage[8] & tail_lag;
  assign b_ren = (stage[1] & head_lag) | ((stage[5] | stage[6]) & head_update);
  assign b_men = b_wen | b_ren;

  always_comb begin
    if (stage[1]) begin
      b_addr = {3'b000, head_sample_pointer - 5'd17};
    end else if (stage[8]) begin
      b_addr = PRODUCT_BASE + tail_product_pointer;
    end else begin
      b_addr = product_address(head_product_pointer, b_lag);
    end
  end

  acq_sram_2p256x32 u_dline (
    .clk(gclk),
    .rst_n(rst_n),
    .a_men(a_men),
    .a_wen(a_wen),
    .a_ren(a_ren),
    .a_addr(a_addr),
    .a_din({head_im, head_re}),
    .a_rdata_q(a_rdata_q),
    .b_men(b_men),
    .b_wen(b_wen),
    .b_ren(b_ren),
    .b_addr(b_addr),
    .b_din({p_next_im, p_re}),
    .b_rdata_q(b_rdata_q),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_port(bist_port),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  // share one multiplier over the four lag products
  // The capture register of port B holds x[m-17] until the read of p[m-136] lands in cycle 7.
  assign lag_re = b_rdata_q[15:0];
  assign lag_im = b_rdata_q[31:16];
  assign mul_a = (stage[4] | stage[5]) ? head_im : head_re;
  assign mul_b = stage[4] ? lag_im : (stage[5] ? lag_re : (stage[6] ? lag_im : lag_re));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (|stage[6:3]) begin
      product <= mul_a * mul_b;
    end
  end

  // sum the products with the rounding offset
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (stage[4] || stage[6]) begin
      acc <= 33'(product) + ROUND_HALF;
    end else if (stage[5]) begin
      acc <= acc + 33'(product);
    end else if (stage[7]) begin
      acc <= acc - 33'(product);
    end
  end

  // round and saturate p[m]
  assign p_next_im = sat16(19'(acc >>> 14));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else if (stage[6]) begin
      p_re <= sat16(19'(acc >>> 14));
    end else if (stage[8]) begin
      p_im <= p_next_im;
    end
  end

  // select the terms of d with the cover code signs
  always_comb begin
    a_term_used = |stage[9:3];
    a_term_negative = stage[3] | stage[6] | stage[8];
    b_term_used = stage[7] | stage[8] | stage[10];
    b_term_negative = stage[10];
    if (stage[10]) begin
      b_term_re = p_re;
      b_term_im = p_im;
    end else begin
      b_term_re = b_rdata_q[15:0];
      b_term_im = b_rdata_q[31:16];
    end
    a_term_re = a_rdata_q[15:0];
    a_term_im = a_rdata_q[31:16];
  end

  assign a_add_re = signed_term(a_term_re, a_term_used, a_term_negative);
  assign a_add_im = signed_term(a_term_im, a_term_used, a_term_negative);
  assign b_add_re = signed_term(b_term_re, b_term_used, b_term_negative);
  assign b_add_im = signed_term(b_term_im, b_term_used, b_term_negative);
  assign d_base_re = stage[3] ? 20'sd0 : d_re;
  assign d_base_im = stage[3] ? 20'sd0 : d_im;

  // accumulate d over the ten lag products
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d_re <= '0;
      d_im <= '0;
    end else if (((|stage[7:3]) && head_update) || ((|stage[10:8]) && tail_update)) begin
      d_re <= d_base_re + a_add_re + b_add_re;
      d_im <= d_base_im + a_add_im + b_add_im;
    end
  end

  // count bins and frames at the output, from bin 0 of frame 0
  assign issue = stage[11] & tail_update;
  assign next_bin = (!issued || (upd_bin == LAST_BIN)) ? 12'd0 : upd_bin + 12'd1;
  assign next_frame = (issued && (upd_bin == LAST_BIN)) ? frame + 8'd1 : frame;
  assign last_issue = issue & (next_frame == frames_m1) & (next_bin == LAST_BIN);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      upd_bin <= '0;
      frame <= '0;
    end else if (start) begin
      issued <= 1'b0;
      upd_bin <= '0;
      frame <= '0;
    end else if (issue) begin
      issued <= 1'b1;
      upd_bin <= next_bin;
      frame <= next_frame;
    end
  end

  // scale d into the bin addend
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      accum_done <= 1'b0;
    end else begin
      upd_valid <= issue & ~abort;
      accum_done <= last_issue & ~abort;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      upd_first <= 1'b0;
      upd_re <= '0;
      upd_im <= '0;
    end else if (issue) begin
      upd_first <= (next_frame == 8'd0);
      upd_re <= scale(d_re, gain);
      upd_im <= scale(d_im, gain);
    end
  end

  function automatic logic [7:0] product_address(input logic [7:0] pointer, input logic [7:0] lag);
    logic [8:0] difference;
    logic [7:0] offset;
    difference = {1'b0, pointer} - {1'b0, lag};
    if (difference[8]) begin
      offset = difference[7:0] + 8'd192;
    end else begin
      offset = difference[7:0];
    end
    product_address = PRODUCT_BASE + offset;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -19'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [19:0] signed_term(input logic signed [15:0] value, input logic used,
                                                     input logic negative);
    if (!used) begin
      signed_term = 20'sd0;
    end else if (negative) begin
      signed_term = -20'(value);
    end else begin
      signed_term = 20'(value);
    end
  endfunction

  // Only gains of 13 and over can push a 20-bit d past 32 bits.
  function automatic logic signed [31:0] scale(input logic signed [19:0] value, input logic [3:0] shift);
    logic [3:0] top;
    logic       overflow;
    top = value[19:16];
    case (shift)
      4'd13: overflow = (top[3:2] != {2{top[3]}});
      4'd14: overflow = (top[3:1] != {3{top[3]}});
      4'd15: overflow = (top != {4{top[3]}});
      default: overflow = 1'b0;
    endcase
    if (overflow) begin
      scale = top[3] ? 32'sh80000000 : 32'sh7fffffff;
    end else begin
      scale = 32'(value) <<< shift;
    end
  endfunction

endmodule
