// Hypothesis correlation lane

module acq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_en,
  input  logic        pass_start,
  input  logic        hyp_valid,
  input  logic [8:0]  cell_id,
  input  logic [1:0]  phase,
  input  logic        bc_valid,
  input  logic [15:0] bc_re,
  input  logic [15:0] bc_im,
  output logic        score_valid,
  output logic [31:0] score
);

  import acq_tables_pkg::*;

  localparam logic [7:0] ZC_LENGTH = 8'd131;

  logic gclk;
  logic lane_enable;

  acq_clock_gate u_cg (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (gate_test_en),
    .gclk        (gclk)
  );

  // hypothesis of the next pass
  logic       next_valid_q;
  logic [8:0] next_cell_q;
  logic [1:0] next_phase_q;
  logic       load_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_cell_q <= '0;
      next_phase_q <= '0;
      load_q <= 1'b0;
    end else begin
      load_q <= pass_start;
      if (pass_start) begin
        next_valid_q <= hyp_valid;
        next_cell_q <= cell_id;
        next_phase_q <= phase;
      end
    end
  end

  // root index and scrambling mask of the next cell
  logic [7:0] next_root;
  logic [6:0] next_mask;

  always_comb begin
    if (next_cell_q >= 9'd378) begin
      next_root = 8'(next_cell_q - 9'd375);
      next_mask = 7'd127;
    end else if (next_cell_q >= 9'd252) begin
      next_root = 8'(next_cell_q - 9'd249);
      next_mask = 7'd63;
    end else if (next_cell_q >= 9'd126) begin
      next_root = 8'(next_cell_q - 9'd123);
      next_mask = 7'd31;
    end else begin
      next_root = 8'(next_cell_q + 9'd3);
      next_mask = 7'd0;
    end
  end

  // reference state for the RE that enters the input register next
  logic       run_q;
  logic       valid_q;
  logic [7:0] root_q;
  logic [6:0] mask_q;
  logic [1:0] step_q;
  logic [7:0] index_q;
  logic [7:0] zc_phase_q;
  logic [7:0] zc_delta_q;
  logic [1:0] rotation_q;

  logic [8:0] phase_sum;
  logic [8:0] delta_sum;
  logic [7:0] zc_phase_next;
  logic [7:0] zc_delta_next;

  always_comb begin
    phase_sum = {1'b0, zc_phase_q} + {1'b0, zc_delta_q};
    delta_sum = {1'b0, zc_delta_q} + {1'b0, root_q};
    zc_phase_next = (phase_sum >= {1'b0, ZC_LENGTH}) ? 8'(phase_sum - {1'b0, ZC_LENGTH}) : phase_sum[7:0];
    zc_delta_next = (delta_sum >= {1'b0, ZC_LENGTH}) ? 8'(delta_sum - {1'b0, ZC_LENGTH}) : delta_sum[7:0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      valid_q <= 1'b0;
      root_q <= '0;
      mask_q <= '0;
      step_q <= '0;
      index_q <= '0;
      zc_phase_q <= '0;
      zc_delta_q <= '0;
      rotation_q <= '0;
    end else if (load_q) begin
      run_q <= 1'b1;
      valid_q <= next_valid_q;
      root_q <= next_root;
      mask_q <= next_mask;
      step_q <= next_phase_q;
      index_q <= '0;
      zc_phase_q <= '0;
      zc_delta_q <= next_root;
      rotation_q <= '0;
    end else if (run_q) begin
      index_q <= index_q + 8'd1;
      rotation_q <= rotation_q + step_q;
      if (index_q == 8'd130) begin
        zc_phase_q <= '0;
        zc_delta_q <= root_q;
      end else begin
        zc_phase_q <= zc_phase_next;
        zc_delta_q <= zc_delta_next;
      end
      if (index_q == 8'd131) begin
        run_q <= 1'b0;
      end
    end
  end

  // fold the phase onto the first half of the table, where the sine changes sign
  logic               fold;
  logic [7:0]         table_index;
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic signed [12:0] ref_sum;
  logic signed [12:0] ref_difference;

  always_comb begin
    fold = zc_phase_q > 8'd65;
    table_index = fold ? 8'(ZC_LENGTH - zc_phase_q) : zc_phase_q;
    table_cos = zc_cos(table_index);
    table_sin = fold ? -zc_sin(table_index) : zc_sin(table_index);
    ref_sum = 13'(table_cos) + 13'(table_sin);
    ref_difference = 13'(table_sin) - 13'(table_cos);
  end

  // input register and reference lookup
  logic               in_valid_q;
  logic               in_first_q;
  logic               in_last_q;
  logic signed [15:0] in_re_q;
  logic signed [15:0] in_im_q;
  logic signed [11:0] ref_cos_q;
  logic signed [12:0] ref_sum_q;
  logic signed [12:0] ref_difference_q;
  logic [1:0]         in_rotation_q;
  logic               in_negate_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_re_q <= '0;
      in_im_q <= '0;
      ref_cos_q <= '0;
      ref_sum_q <= '0;
      ref_difference_q <= '0;
      in_rotation_q <= '0;
      in_negate_q <= 1'b0;
    end else begin
      in_valid_q <= bc_valid && run_q && valid_q;
      in_first_q <= index_q == 8'd0;
      in_last_q <= index_q == 8'd131;
      in_re_q <= bc_re;
      in_im_q <= bc_im;
      ref_cos_q <= table_cos;
      ref_sum_q <= ref_sum;
      ref_difference_q <= ref_difference;
      in_rotation_q <= rotation_q;
      in_negate_q <= ^(mask_q & index_q[6:0]);
    end
  end

  // three products: c (a + b), a (d - c) and b (c + d)
  logic signed [16:0] in_sum;
  logic               prod_valid_q;
  logic               prod_first_q;
  logic               prod_last_q;
  logic [1:0]         prod_rotation_q;
  logic               prod_negate_q;
  logic signed [28:0] prod_common_q;
  logic signed [28:0] prod_real_q;
  logic signed [28:0] prod_imag_q;

  always_comb begin
    in_sum = 17'(in_re_q) + 17'(in_im_q);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_first_q <= 1'b0;
      prod_last_q <= 1'b0;
      prod_rotation_q <= '0;
      prod_negate_q <= 1'b0;
      prod_common_q <= '0;
      prod_real_q <= '0;
      prod_imag_q <= '0;
    end else begin
      prod_valid_q <= in_valid_q;
      prod_first_q <= in_first_q;
      prod_last_q <= in_last_q;
      prod_rotation_q <= in_rotation_q;
      prod_negate_q <= in_negate_q;
      prod_common_q <= 29'(in_sum * ref_cos_q);
      prod_real_q <= 29'(in_im_q * ref_sum_q);
      prod_imag_q <= 29'(in_re_q * ref_difference_q);
    end
  end

  // sum the products with the rounding constant
  // A negation by the scrambling sign is a half turn, so it joins the frame-phase rotation.
  logic               sum_valid_q;
  logic               sum_first_q;
  logic               sum_last_q;
  logic [1:0]         sum_turn_q;
  logic signed [29:0] sum_re_q;
  logic signed [29:0] sum_im_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
      sum_turn_q <= '0;
      sum_re_q <= '0;
      sum_im_q <= '0;
    end else begin
      sum_valid_q <= prod_valid_q;
      sum_first_q <= prod_first_q;
      sum_last_q <= prod_last_q;
      sum_turn_q <= prod_rotation_q + {prod_negate_q, 1'b0};
      sum_re_q <= 30'(prod_common_q) - 30'(prod_real_q) + 30'sd1024;
      sum_im_q <= 30'(prod_common_q) + 30'(prod_imag_q) + 30'sd1024;
    end
  end

  // round and turn by the frame phase and scrambling sign
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic signed [17:0] turned_re;
  logic signed [17:0] turned_im;

  always_comb begin
    rounded_re = 18'(sum_re_q >>> 11);
    rounded_im = 18'(sum_im_q >>> 11);
    case (sum_turn_q)
      2'd1: begin
        turned_re = -rounded_im;
        turned_im = rounded_re;
      end
      2'd2: begin
        turned_re = -rounded_re;
        turned_im = -rounded_im;
      end
      2'd3: begin
        turned_re = rounded_im;
        turned_im = -rounded_re;
      end
      default: begin
        turned_re = rounded_re;
        turned_im = rounded_im;
      end
    endcase
  end

  logic               term_valid_q;
  logic               term_first_q;
  logic               term_last_q;
  logic signed [17:0] term_re_q;
  logic signed [17:0] term_im_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
      term_last_q <= 1'b0;
      term_re_q <= '0;
      term_im_q <= '0;
    end else begin
      term_valid_q <= sum_valid_q;
      term_first_q <= sum_first_q;
      term_last_q <= sum_last_q;
      term_re_q <= turned_re;
      term_im_q <= turned_im;
    end
  end

  // accumulate over the pass
  logic               acc_last_q;
  logic signed [31:0] acc_re_q;
  logic signed [31:0] acc_im_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last_q <= 1'b0;
      acc_re_q <= '0;
      acc_im_q <= '0;
    end else begin
      acc_last_q <= term_valid_q && term_last_q;
      if (term_valid_q) begin
        acc_re_q <= (term_first_q ? 32'sd0 : acc_re_q) + 32'(term_re_q);
        acc_im_q <= (term_first_q ? 32'sd0 : acc_im_q) + 32'(term_im_q);
      end
    end
  end

  // score, held until the next pass ends
  logic        magnitude_valid_q;
  logic [31:0] magnitude_re_q;
  logic [31:0] magnitude_im_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid_q <= 1'b0;
      magnitude_re_q <= '0;
      magnitude_im_q <= '0;
    end else begin
      magnitude_valid_q <= acc_last_q;
      if (acc_last_q) begin
        magnitude_re_q <= acc_re_q[31] ? 32'(-acc_re_q) : 32'(acc_re_q);
        magnitude_im_q <= acc_im_q[31] ? 32'(-acc_im_q) : 32'(acc_im_q);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score <= '0;
    end else begin
      score_valid <= magnitude_valid_q;
      if (magnitude_valid_q) begin
        score <= magnitude_re_q + magnitude_im_q;
      end
    end
  end

  // run the clock only around a pass
  always_comb begin
    lane_enable = pass_start || load_q || run_q || in_valid_q || prod_valid_q || sum_valid_q || term_valid_q || acc_last_q
                  || magnitude_valid_q || score_valid;
  end

endmodule
