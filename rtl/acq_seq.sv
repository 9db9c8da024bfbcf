// Operation sequencer

module acq_seq #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_test_en,
  input  logic                  npss_start,
  input  logic                  nsss_start,
  input  logic                  abort,
  input  logic                  dec_valid,
  input  logic                  dec_filled,
  input  logic                  accum_done,
  input  logic                  peak_done,
  input  logic                  captured,
  input  logic                  dft_done,
  input  logic                  sort_done,
  input  logic [8:0]            cell_first,
  input  logic [8:0]            cell_last,
  output logic                  busy,
  output logic                  npss_busy,
  output logic                  nsss_busy,
  output logic [1:0]            nsss_phase,
  output logic                  peak_start,
  output logic                  npss_done,
  output logic                  nsss_done,
  output logic                  bc_rd,
  output logic [2:0]            bc_comb,
  output logic [7:0]            bc_index,
  output logic                  pass_start,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][8:0] lane_cell,
  output logic [LANES-1:0][1:0] lane_phase
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    ACCUMULATE,
    SCAN,
    CAPTURE,
    DFT,
    SWEEP
  } state_t;

  localparam logic [3:0] LANE_STEP = 4'(LANES);

  logic   gclk;
  state_t state_q;
  logic   scan_wait_q;
  logic   [2:0] slack_q;
  logic   issuing_q;
  logic   [2:0] comb_q;
  logic   [7:0] index_q;
  logic   [8:0] base_cell_q;
  logic   [1:0] base_phase_q;

  acq_clock_gate u_cg (
    .clk         (clk),
    .enable      (npss_start | nsss_start | abort | busy | npss_done | nsss_done | peak_start),
    .test_enable (gate_test_en),
    .gclk        (gclk)
  );

  // first hypothesis of the next pass
  logic [3:0] phase_sum;
  logic [8:0] next_cell;
  logic       combination_end;

  always_comb begin
    phase_sum = {2'd0, base_phase_q} + LANE_STEP;
    next_cell = base_cell_q + {7'd0, phase_sum[3:2]};
    combination_end = next_cell > cell_last;
  end

  // operation states
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      scan_wait_q <= 1'b0;
      slack_q <= '0;
      peak_start <= 1'b0;
      npss_done <= 1'b0;
      nsss_done <= 1'b0;
      issuing_q <= 1'b0;
      comb_q <= '0;
      index_q <= '0;
      base_cell_q <= '0;
      base_phase_q <= '0;
    end else if (abort) begin
      state_q <= IDLE;
      scan_wait_q <= 1'b0;
      peak_start <= 1'b0;
      npss_done <= 1'b0;
      nsss_done <= 1'b0;
      issuing_q <= 1'b0;
    end else begin
      peak_start <= 1'b0;
      npss_done <= 1'b0;
      nsss_done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (npss_start) begin
            state_q <= FILL;
          end else if (nsss_start) begin
            state_q <= CAPTURE;
          end
        end
        FILL: begin
          if (accum_done) begin
            state_q <= SCAN;
            scan_wait_q <= 1'b1;
            slack_q <= '0;
          end else if (dec_valid && dec_filled) begin
            state_q <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (accum_done) begin
            state_q <= SCAN;
            scan_wait_q <= 1'b1;
            slack_q <= '0;
          end
        end
        SCAN: begin
          if (scan_wait_q) begin
            slack_q <= slack_q + 3'd1;
            if (slack_q == 3'd3) begin
              scan_wait_q <= 1'b0;
              peak_start <= 1'b1;
            end
          end else if (peak_done && !peak_start) begin
            state_q <= IDLE;
            npss_done <= 1'b1;
          end
        end
        CAPTURE: begin
          if (captured) begin
            state_q <= DFT;
          end
        end
        DFT: begin
          if (dft_done) begin
            state_q <= SWEEP;
            issuing_q <= 1'b1;
            comb_q <= '0;
            index_q <= '0;
            base_cell_q <= cell_first;
            base_phase_q <= '0;
          end
        end
        SWEEP: begin
          if (issuing_q) begin
            index_q <= index_q + 8'd1;
            if (index_q == 8'd131) begin
              index_q <= '0;
              if (!combination_end) begin
                base_cell_q <= next_cell;
                base_phase_q <= phase_sum[1:0];
              end else if (comb_q != 3'd5) begin
                comb_q <= comb_q + 3'd1;
                base_cell_q <= cell_first;
                base_phase_q <= '0;
              end else begin
                issuing_q <= 1'b0;
              end
            end
          end else if (sort_done) begin
            state_q <= IDLE;
            nsss_done <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // broadcast reads and lane hypotheses
  always_comb begin
    bc_rd = issuing_q;
    bc_comb = comb_q;
    bc_index = index_q;
    pass_start = issuing_q && (index_q == 8'd0);
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] lane_sum;
      lane_sum = {2'd0, base_phase_q} + 4'(i);
      lane_cell[i] = base_cell_q + {7'd0, lane_sum[3:2]};
      lane_phase[i] = lane_sum[1:0];
      lane_valid[i] = lane_cell[i] <= cell_last;
    end
  end

  // status
  always_comb begin
    busy = state_q != IDLE;
    npss_busy = (state_q == FILL) || (state_q == ACCUMULATE) || (state_q == SCAN);
    nsss_busy = (state_q == CAPTURE) || (state_q == DFT) || (state_q == SWEEP);
    case (state_q)
      CAPTURE: nsss_phase = 2'd1;
      DFT: nsss_phase = 2'd2;
      SWEEP: nsss_phase = 2'd3;
      default: nsss_phase = 2'd0;
    endcase
  end

endmodule
