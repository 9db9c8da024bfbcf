// NSSS capture and symbol DFT

module acq_nsss (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_en,
  input  logic        arm,
  input  logic        abort,
  input  logic [11:0] start0,
  input  logic [11:0] start1,
  input  logic        dec_valid,
  input  logic [15:0] dec_re,
  input  logic [15:0] dec_im,
  input  logic [11:0] dec_bin,
  output logic        captured,
  output logic        dft_done,
  output logic        busy,
  input  logic        bc_rd,
  input  logic [2:0]  bc_comb,
  input  logic [7:0]  bc_index,
  output logic        bc_valid,
  output logic [15:0] bc_re,
  output logic [15:0] bc_im,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port,
  input  logic        bist_expect,
  output logic        bist_fail
);

  import acq_tables_pkg::*;

  localparam logic [8:0] SAMPLE_BASE = 9'd336;

  // start of symbol l in_symbol the window
  function automatic logic [7:0] symbol_start(input logic [3:0] symbol);
    case (symbol)
      4'd0: symbol_start = 8'd53;
      4'd1: symbol_start = 8'd70;
      4'd2: symbol_start = 8'd87;
      4'd3: symbol_start = 8'd104;
      4'd4: symbol_start = 8'd121;
      4'd5: symbol_start = 8'd138;
      4'd6: symbol_start = 8'd156;
      4'd7: symbol_start = 8'd173;
      4'd8: symbol_start = 8'd190;
      4'd9: symbol_start = 8'd207;
      4'd10: symbol_start = 8'd224;
      default: symbol_start = 8'd255;
    endcase
  endfunction

  logic gclk;
  logic unit_enable;

  acq_clock_gate u_cg (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (gate_test_en),
    .gclk        (gclk)
  );

  // window capture, one engine per candidate
  logic [1:0]       wait_q;
  logic [1:0]       capture_q;
  logic [1:0]       complete_q;
  logic [1:0][7:0]  position_q;
  logic [1:0][3:0]  symbol_q;
  logic [1:0]       write_q;
  logic [1:0][8:0]  write_addr_q;
  logic [31:0]      write_data_q;
  logic [1:0][11:0] start_bin;

  always_comb begin
    start_bin[0] = start0;
    start_bin[1] = start1;
  end

  logic [1:0]      take;
  logic [1:0][7:0] current;
  logic [1:0][7:0] relative;
  logic [1:0]      in_symbol;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      take[t] = dec_valid && (capture_q[t] || (wait_q[t] && dec_bin == start_bin[t]));
      current[t] = capture_q[t] ? position_q[t] : 8'd0;
      relative[t] = current[t] - symbol_start(symbol_q[t]);
      in_symbol[t] = (current[t] >= symbol_start(symbol_q[t])) && (relative[t] < 8'd16);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
      capture_q <= '0;
      complete_q <= '0;
      position_q <= '0;
      symbol_q <= '0;
      write_q <= '0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else if (abort) begin
      wait_q <= '0;
      capture_q <= '0;
      complete_q <= '0;
      write_q <= '0;
    end else if (arm) begin
      wait_q <= 2'b11;
      capture_q <= '0;
      complete_q <= '0;
      position_q <= '0;
      symbol_q <= '0;
      write_q <= '0;
    end else begin
      write_data_q <= {dec_im, dec_re};
      for (int t = 0; t < 2; t++) begin
        write_q[t] <= take[t] && in_symbol[t];
        write_addr_q[t] <= SAMPLE_BASE + {1'b0, symbol_q[t], 4'd0} + {5'd0, relative[t][3:0]};
        if (take[t]) begin
          wait_q[t] <= 1'b0;
          capture_q[t] <= current[t] != 8'd239;
          complete_q[t] <= current[t] == 8'd239;
          position_q[t] <= current[t] + 8'd1;
          if (in_symbol[t] && relative[t][3:0] == 4'd15) begin
            symbol_q[t] <= symbol_q[t] + 4'd1;
          end
        end
      end
    end
  end

  // DFT loop over candidate, symbol, offset, subcarrier and slot
  logic       dft_run_q;
  logic       dft_tail_q;
  logic       dft_candidate_q;
  logic [3:0] dft_symbol_q;
  logic [1:0] dft_offset_q;
  logic [3:0] dft_carrier_q;
  logic [4:0] dft_slot_q;
  logic [3:0] dft_bin_q;
  logic [3:0] dft_index_q;
  logic       have_result_q;
  logic [8:0] issue_addr_q;
  logic       issue_candidate_q;

  logic       captured_q;
  logic       start_dft;
  logic       last_re;
  logic       dft_read;
  logic       dft_write;
  logic [8:0] re_addr;
  logic [8:0] offset_base;

  always_comb begin
    start_dft = (complete_q == 2'b11) && !dft_run_q && !dft_tail_q && !captured_q;
    last_re = dft_candidate_q && (dft_symbol_q == 4'd10) && (dft_offset_q == 2'd2) && (dft_carrier_q == 4'd11);
    dft_read = dft_run_q && (dft_slot_q != 5'd16);
    dft_write = (dft_run_q || dft_tail_q) && (dft_slot_q == 5'd16) && have_result_q;
    case (dft_offset_q)
      2'd1: offset_base = 9'd132;
      2'd2: offset_base = 9'd264;
      default: offset_base = 9'd0;
    endcase
    re_addr = offset_base + {1'b0, dft_symbol_q, 3'd0} + {2'd0, dft_symbol_q, 2'd0} + {5'd0, dft_carrier_q};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      captured <= 1'b0;
      dft_done <= 1'b0;
      dft_run_q <= 1'b0;
      dft_tail_q <= 1'b0;
      dft_candidate_q <= 1'b0;
      dft_symbol_q <= '0;
      dft_offset_q <= '0;
      dft_carrier_q <= '0;
      dft_slot_q <= '0;
      dft_bin_q <= '0;
      dft_index_q <= '0;
      have_result_q <= 1'b0;
      issue_addr_q <= '0;
      issue_candidate_q <= 1'b0;
    end else if (abort || arm) begin
      captured_q <= 1'b0;
      captured <= 1'b0;
      dft_done <= 1'b0;
      dft_run_q <= 1'b0;
      dft_tail_q <= 1'b0;
      have_result_q <= 1'b0;
    end else begin
      captured <= start_dft;
      dft_done <= dft_tail_q && (dft_slot_q == 5'd16);
      if (start_dft) begin
        captured_q <= 1'b1;
        dft_run_q <= 1'b1;
        dft_candidate_q <= 1'b0;
        dft_symbol_q <= '0;
        dft_offset_q <= '0;
        dft_carrier_q <= '0;
        dft_slot_q <= '0;
        dft_bin_q <= 4'd9;
        dft_index_q <= '0;
        have_result_q <= 1'b0;
      end else if (dft_run_q || dft_tail_q) begin
        dft_index_q <= dft_index_q + dft_bin_q;
        if (dft_slot_q == 5'd15 && dft_run_q) begin
          issue_addr_q <= re_addr;
          issue_candidate_q <= dft_candidate_q;
        end
        if (dft_slot_q != 5'd16) begin
          dft_slot_q <= dft_slot_q + 5'd1;
        end else begin
          dft_slot_q <= '0;
          dft_index_q <= '0;
          have_result_q <= 1'b1;
          if (dft_tail_q) begin
            dft_tail_q <= 1'b0;
          end else if (last_re) begin
            dft_run_q <= 1'b0;
            dft_tail_q <= 1'b1;
          end else begin
            dft_carrier_q <= dft_carrier_q + 4'd1;
            dft_bin_q <= dft_bin_q + 4'd1;
            if (dft_carrier_q == 4'd11) begin
              dft_carrier_q <= '0;
              dft_offset_q <= dft_offset_q + 2'd1;
              dft_bin_q <= 4'd10 + {2'd0, dft_offset_q};
              if (dft_offset_q == 2'd2) begin
                dft_offset_q <= '0;
                dft_bin_q <= 4'd9;
                dft_symbol_q <= dft_symbol_q + 4'd1;
                if (dft_symbol_q == 4'd10) begin
                  dft_symbol_q <= '0;
                  dft_candidate_q <= 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // read tags, aligned with the capture registers two edges later
  logic       tag_valid_q;
  logic       tag_first_q;
  logic       tag_last_q;
  logic       tag_candidate_q;
  logic [3:0] tag_index_q;
  logic       term_valid_q;
  logic       term_first_q;
  logic       term_last_q;
  logic       term_candidate_q;

  logic signed [11:0] coef_cos_q;
  logic signed [11:0] coef_sin_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_first_q <= 1'b0;
      tag_last_q <= 1'b0;
      tag_candidate_q <= 1'b0;
      tag_index_q <= '0;
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
      term_last_q <= 1'b0;
      term_candidate_q <= 1'b0;
      coef_cos_q <= '0;
      coef_sin_q <= '0;
    end else begin
      tag_valid_q <= dft_read && !abort && !arm;
      tag_first_q <= dft_slot_q == 5'd0;
      tag_last_q <= dft_slot_q == 5'd15;
      tag_candidate_q <= dft_candidate_q;
      tag_index_q <= dft_index_q;
      term_valid_q <= tag_valid_q;
      term_first_q <= tag_first_q;
      term_last_q <= tag_last_q;
      term_candidate_q <= tag_candidate_q;
      coef_cos_q <= dft_cos(tag_index_q);
      coef_sin_q <= dft_sin(tag_index_q);
    end
  end

  // macros and their capture registers
  logic [1:0]       macro_men;
  logic [1:0]       macro_wen;
  logic [1:0]       macro_ren;
  logic [1:0][8:0]  macro_addr;
  logic [1:0][31:0] macro_din;
  logic [1:0][31:0] macro_rdata;
  logic [1:0]       macro_fail;

  logic [31:0] result_q;
  logic [8:0]  result_addr_q;
  logic        result_candidate_q;
  logic [8:0]  sweep_addr;
  logic [8:0]  comb_base;

  always_comb begin
    case (bc_comb)
      3'd1,
      3'd4: comb_base = 9'd132;
      3'd2,
      3'd5: comb_base = 9'd264;
      default: comb_base = 9'd0;
    endcase
    sweep_addr = comb_base + {1'b0, bc_index};
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      macro_men[t] = 1'b0;
      macro_wen[t] = 1'b0;
      macro_ren[t] = 1'b0;
      macro_addr[t] = sweep_addr;
      macro_din[t] = write_data_q;
      if (write_q[t]) begin
        macro_men[t] = 1'b1;
        macro_wen[t] = 1'b1;
        macro_addr[t] = write_addr_q[t];
      end else if (dft_read && dft_candidate_q == 1'(t)) begin
        macro_men[t] = 1'b1;
        macro_ren[t] = 1'b1;
        macro_addr[t] = SAMPLE_BASE + {1'b0, dft_symbol_q, dft_slot_q[3:0]};
      end else if (dft_write && result_candidate_q == 1'(t)) begin
        macro_men[t] = 1'b1;
        macro_wen[t] = 1'b1;
        macro_addr[t] = result_addr_q;
        macro_din[t] = result_q;
      end else if (bc_rd && (bc_comb >= 3'd3) == 1'(t)) begin
        macro_men[t] = 1'b1;
        macro_ren[t] = 1'b1;
      end
    end
  end

  acq_sram_1p512x32 u_re0 (
    .clk         (gclk),
    .rst_n       (rst_n),
    .men         (macro_men[0]),
    .wen         (macro_wen[0]),
    .ren         (macro_ren[0]),
    .addr        (macro_addr[0]),
    .din         (macro_din[0]),
    .rdata_q     (macro_rdata[0]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_port   (bist_port),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[0])
  );

  acq_sram_1p512x32 u_re1 (
    .clk         (gclk),
    .rst_n       (rst_n),
    .men         (macro_men[1]),
    .wen         (macro_wen[1]),
    .ren         (macro_ren[1]),
    .addr        (macro_addr[1]),
    .din         (macro_din[1]),
    .rdata_q     (macro_rdata[1]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_port   (bist_port),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[1])
  );

  always_comb begin
    bist_fail = |macro_fail;
  end

  // broadcast select follows the read by one edge
  logic read_q;
  logic read_select_q;
  logic broadcast_select_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_select_q <= 1'b0;
      bc_valid <= 1'b0;
      broadcast_select_q <= 1'b0;
    end else begin
      read_q <= bc_rd;
      read_select_q <= bc_comb >= 3'd3;
      bc_valid <= read_q;
      broadcast_select_q <= read_select_q;
    end
  end

  always_comb begin
    bc_re = broadcast_select_q ? macro_rdata[1][15:0] : macro_rdata[0][15:0];
    bc_im = broadcast_select_q ? macro_rdata[1][31:16] : macro_rdata[0][31:16];
  end

  // complex multiply and accumulate of the DFT
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_comb begin
    sample_re = term_candidate_q ? macro_rdata[1][15:0] : macro_rdata[0][15:0];
    sample_im = term_candidate_q ? macro_rdata[1][31:16] : macro_rdata[0][31:16];
  end

  logic               prod_valid_q;
  logic               prod_first_q;
  logic               prod_last_q;
  logic signed [27:0] prod_rc_q;
  logic signed [27:0] prod_is_q;
  logic signed [27:0] prod_ic_q;
  logic signed [27:0] prod_rs_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_first_q <= 1'b0;
      prod_last_q <= 1'b0;
      prod_rc_q <= '0;
      prod_is_q <= '0;
      prod_ic_q <= '0;
      prod_rs_q <= '0;
    end else begin
      prod_valid_q <= term_valid_q;
      prod_first_q <= term_first_q;
      prod_last_q <= term_last_q;
      prod_rc_q <= 28'(sample_re * coef_cos_q);
      prod_is_q <= 28'(sample_im * coef_sin_q);
      prod_ic_q <= 28'(sample_im * coef_cos_q);
      prod_rs_q <= 28'(sample_re * coef_sin_q);
    end
  end

  logic               acc_valid_q;
  logic               acc_last_q;
  logic signed [31:0] acc_re_q;
  logic signed [31:0] acc_im_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      acc_last_q <= 1'b0;
      acc_re_q <= '0;
      acc_im_q <= '0;
    end else begin
      acc_valid_q <= prod_valid_q;
      acc_last_q <= prod_valid_q && prod_last_q;
      if (prod_valid_q) begin
        acc_re_q <= (prod_first_q ? 32'sd0 : acc_re_q) + 32'(prod_rc_q) + 32'(prod_is_q);
        acc_im_q <= (prod_first_q ? 32'sd0 : acc_im_q) + 32'(prod_ic_q) - 32'(prod_rs_q);
      end
    end
  end

  // round and saturate the RE
  logic signed [32:0] round_re;
  logic signed [32:0] round_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic signed [15:0] element_re;
  logic signed [15:0] element_im;

  always_comb begin
    round_re = 33'(acc_re_q) + 33'sd8192;
    round_im = 33'(acc_im_q) + 33'sd8192;
    scaled_re = 19'(round_re >>> 14);
    scaled_im = 19'(round_im >>> 14);
    if (scaled_re > 19'sd32767) begin
      element_re = 16'sh7fff;
    end else if (scaled_re < -19'sd32768) begin
      element_re = 16'sh8000;
    end else begin
      element_re = scaled_re[15:0];
    end
    if (scaled_im > 19'sd32767) begin
      element_im = 16'sh7fff;
    end else if (scaled_im < -19'sd32768) begin
      element_im = 16'sh8000;
    end else begin
      element_im = scaled_im[15:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
      result_addr_q <= '0;
      result_candidate_q <= 1'b0;
    end else if (acc_last_q) begin
      result_q <= {element_im, element_re};
      result_addr_q <= issue_addr_q;
      result_candidate_q <= issue_candidate_q;
    end
  end

  // activity
  always_comb begin
    busy = (|wait_q) || (|capture_q) || (complete_q == 2'b11 && !captured_q) || dft_run_q || dft_tail_q;
    unit_enable = arm || abort || busy || (|write_q) || bc_rd || read_q || bc_valid || tag_valid_q || term_valid_q
                  || prod_valid_q || acc_valid_q || captured || dft_done;
  end

endmodule
