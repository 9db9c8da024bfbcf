// Cell acquisition correlator

module baltrum_acq #(
  parameter int LANES = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_valid,
  input  logic [11:0] fe_re,
  input  logic [11:0] fe_im,
  output logic        dm_valid,
  output logic [11:0] dm_re,
  output logic [11:0] dm_im,
  output logic        dm_frame,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  logic rst_n;
  logic hrst_n;
  logic gate_test_en;
  logic unused_scan;

  // resets and test controls
  acq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  acq_reset_sync u_host_reset (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  assign gate_test_en = scan_en | bist_mode;
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // unit status kept for the layout only
  logic npss_unit_busy;
  logic nsss_unit_busy;
  logic peak_busy;
  logic unused_busy;

  assign unused_busy = npss_unit_busy ^ nsss_unit_busy ^ peak_busy;

  // configuration and commands
  logic        cmd_npss_start;
  logic        cmd_nsss_start;
  logic        abort;
  logic [23:0] nco_step;
  logic [14:0] frame_offset;
  logic [7:0]  frames_m1;
  logic [3:0]  gain;
  logic [11:0] start0;
  logic [11:0] start1;
  logic [8:0]  cell_first;
  logic [8:0]  cell_last;

  // decimated stream
  logic        dec_valid;
  logic [15:0] dec_re;
  logic [15:0] dec_im;
  logic [11:0] dec_bin;
  logic        dec_filled;

  // shared BIST bus
  logic       bist_en;
  logic       bist_we;
  logic       bist_re;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_port;
  logic       bist_expect;
  logic [2:0] unit_fail;

  acq_frontend u_frontend (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .fe_valid     (fe_valid),
    .fe_re        (fe_re),
    .fe_im        (fe_im),
    .dm_valid     (dm_valid),
    .dm_re        (dm_re),
    .dm_im        (dm_im),
    .dm_frame     (dm_frame),
    .nco_step     (nco_step),
    .frame_offset (frame_offset),
    .restart      (cmd_npss_start),
    .dec_valid    (dec_valid),
    .dec_re       (dec_re),
    .dec_im       (dec_im),
    .dec_bin      (dec_bin),
    .dec_filled   (dec_filled)
  );

  // NPSS search
  logic        upd_valid;
  logic        upd_first;
  logic [11:0] upd_bin;
  logic [31:0] upd_re;
  logic [31:0] upd_im;
  logic        accum_done;
  logic        scan_rd;
  logic [11:0] scan_bin;
  logic        scan_valid;
  logic [31:0] scan_re;
  logic [31:0] scan_im;
  logic        peak_start;
  logic        peak_done;
  logic [11:0] peak0_bin;
  logic [15:0] peak0_angle;
  logic [31:0] peak0_mag;
  logic [11:0] peak1_bin;
  logic [15:0] peak1_angle;
  logic [31:0] peak1_mag;

  acq_npss u_npss (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .start        (cmd_npss_start),
    .abort        (abort),
    .frames_m1    (frames_m1),
    .gain         (gain),
    .dec_valid    (dec_valid),
    .dec_re       (dec_re),
    .dec_im       (dec_im),
    .dec_bin      (dec_bin),
    .dec_filled   (dec_filled),
    .upd_valid    (upd_valid),
    .upd_first    (upd_first),
    .upd_bin      (upd_bin),
    .upd_re       (upd_re),
    .upd_im       (upd_im),
    .accum_done   (accum_done),
    .busy         (npss_unit_busy),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_port    (bist_port),
    .bist_expect  (bist_expect),
    .bist_fail    (unit_fail[0])
  );

  acq_bins u_bins (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .test_mode    (test_mode),
    .upd_valid    (upd_valid),
    .upd_first    (upd_first),
    .upd_bin      (upd_bin),
    .upd_re       (upd_re),
    .upd_im       (upd_im),
    .scan_rd      (scan_rd),
    .scan_bin     (scan_bin),
    .scan_valid   (scan_valid),
    .scan_re      (scan_re),
    .scan_im      (scan_im),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_port    (bist_port),
    .bist_expect  (bist_expect),
    .bist_fail    (unit_fail[1])
  );

  acq_peak u_peak (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .start        (peak_start),
    .abort        (abort),
    .scan_rd      (scan_rd),
    .scan_bin     (scan_bin),
    .scan_valid   (scan_valid),
    .scan_re      (scan_re),
    .scan_im      (scan_im),
    .done         (peak_done),
    .busy         (peak_busy),
    .peak0_bin    (peak0_bin),
    .peak0_angle  (peak0_angle),
    .peak0_mag    (peak0_mag),
    .peak1_bin    (peak1_bin),
    .peak1_angle  (peak1_angle),
    .peak1_mag    (peak1_mag)
  );

  // NSSS capture, DFT and broadcast
  logic        captured;
  logic        dft_done;
  logic        bc_rd;
  logic [2:0]  bc_comb;
  logic [7:0]  bc_index;
  logic        bc_valid;
  logic [15:0] bc_re;
  logic [15:0] bc_im;

  acq_nsss u_nsss (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .arm          (cmd_nsss_start),
    .abort        (abort),
    .start0       (start0),
    .start1       (start1),
    .dec_valid    (dec_valid),
    .dec_re       (dec_re),
    .dec_im       (dec_im),
    .dec_bin      (dec_bin),
    .captured     (captured),
    .dft_done     (dft_done),
    .busy         (nsss_unit_busy),
    .bc_rd        (bc_rd),
    .bc_comb      (bc_comb),
    .bc_index     (bc_index),
    .bc_valid     (bc_valid),
    .bc_re        (bc_re),
    .bc_im        (bc_im),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_port    (bist_port),
    .bist_expect  (bist_expect),
    .bist_fail    (unit_fail[2])
  );

  // hypothesis lanes
  logic                   pass_start;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][8:0]  lane_cell;
  logic [LANES-1:0][1:0]  lane_phase;
  logic [LANES-1:0]       score_valid;
  logic [LANES-1:0][31:0] score;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    acq_lane u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .gate_test_en (gate_test_en),
      .pass_start   (pass_start),
      .hyp_valid    (lane_valid[i]),
      .cell_id      (lane_cell[i]),
      .phase        (lane_phase[i]),
      .bc_valid     (bc_valid),
      .bc_re        (bc_re),
      .bc_im        (bc_im),
      .score_valid  (score_valid[i]),
      .score        (score[i])
    );
  end

  // best four
  logic             sort_done;
  logic [3:0]       best_valid;
  logic [3:0][8:0]  best_cell;
  logic [3:0][1:0]  best_phase;
  logic [3:0][2:0]  best_comb;
  logic [3:0][31:0] best_score;

  acq_sorter #(
    .LANES (LANES)
  ) u_sorter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .clear        (cmd_nsss_start),
    .abort        (abort),
    .cell_first   (cell_first),
    .cell_last    (cell_last),
    .score_valid  (|score_valid),
    .scores       (score),
    .done         (sort_done),
    .best_valid   (best_valid),
    .best_cell    (best_cell),
    .best_phase   (best_phase),
    .best_comb    (best_comb),
    .best_score   (best_score)
  );

  // operation sequence
  logic       busy;
  logic       npss_busy;
  logic       nsss_busy;
  logic [1:0] nsss_phase;
  logic       npss_done;
  logic       nsss_done;

  acq_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .npss_start   (cmd_npss_start),
    .nsss_start   (cmd_nsss_start),
    .abort        (abort),
    .dec_valid    (dec_valid),
    .dec_filled   (dec_filled),
    .accum_done   (accum_done),
    .peak_done    (peak_done),
    .captured     (captured),
    .dft_done     (dft_done),
    .sort_done    (sort_done),
    .cell_first   (cell_first),
    .cell_last    (cell_last),
    .busy         (busy),
    .npss_busy    (npss_busy),
    .nsss_busy    (nsss_busy),
    .nsss_phase   (nsss_phase),
    .peak_start   (peak_start),
    .npss_done    (npss_done),
    .nsss_done    (nsss_done),
    .bc_rd        (bc_rd),
    .bc_comb      (bc_comb),
    .bc_index     (bc_index),
    .pass_start   (pass_start),
    .lane_valid   (lane_valid),
    .lane_cell    (lane_cell),
    .lane_phase   (lane_phase)
  );

  // register file and clock crossings
  acq_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .gate_test_en   (gate_test_en),
    .busy           (busy),
    .npss_busy      (npss_busy),
    .nsss_busy      (nsss_busy),
    .nsss_phase     (nsss_phase),
    .npss_done      (npss_done),
    .nsss_done      (nsss_done),
    .peak0_bin      (peak0_bin),
    .peak0_angle    (peak0_angle),
    .peak0_mag      (peak0_mag),
    .peak1_bin      (peak1_bin),
    .peak1_angle    (peak1_angle),
    .peak1_mag      (peak1_mag),
    .best_valid     (best_valid),
    .best_cell      (best_cell),
    .best_phase     (best_phase),
    .best_comb      (best_comb),
    .best_score     (best_score),
    .cmd_npss_start (cmd_npss_start),
    .cmd_nsss_start (cmd_nsss_start),
    .abort          (abort),
    .nco_step       (nco_step),
    .frame_offset   (frame_offset),
    .frames_m1      (frames_m1),
    .gain           (gain),
    .start0         (start0),
    .start1         (start1),
    .cell_first     (cell_first),
    .cell_last      (cell_last)
  );

  // SRAM self-test
  acq_bist #(
    .UNITS (3)
  ) u_bist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .gate_test_en (gate_test_en),
    .bist_mode    (bist_mode),
    .unit_fail    (unit_fail),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_port    (bist_port),
    .bist_expect  (bist_expect),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
