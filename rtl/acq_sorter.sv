// Best-four hypothesis sorter

module acq_sorter #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_test_en,
  input  logic                   clear,
  input  logic                   abort,
  input  logic [8:0]             cell_first,
  input  logic [8:0]             cell_last,
  input  logic                   score_valid,
  input  logic [LANES-1:0][31:0] scores,
  output logic                   done,
  output logic [3:0]             best_valid,
  output logic [3:0][8:0]        best_cell,
  output logic [3:0][1:0]        best_phase,
  output logic [3:0][2:0]        best_comb,
  output logic [3:0][31:0]       best_score
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  logic gclk;
  logic active_q;
  logic taking_q;
  logic cand_valid_q;
  logic finish_q;

  acq_clock_gate u_cg (
    .clk         (clk),
    .enable      (clear | abort | active_q | done),
    .test_enable (gate_test_en),
    .gclk        (gclk)
  );

  // hypothesis of the next score, in sweep order
  logic [LANE_BITS-1:0] lane_q;
  logic [8:0]           cell_q;
  logic [1:0]           phase_q;
  logic [2:0]           comb_q;
  logic                 last_hyp;

  always_comb begin
    last_hyp = (cell_q == cell_last) && (phase_q == 2'd3);
  end

  // select the score of the lane in turn
  logic [31:0] lane_score;

  always_comb begin
    lane_score = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_q == LANE_BITS'(k)) begin
        lane_score = scores[k];
      end
    end
  end

  // candidate register
  logic [31:0] cand_score_q;
  logic [8:0]  cand_cell_q;
  logic [1:0]  cand_phase_q;
  logic [2:0]  cand_comb_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      taking_q <= 1'b0;
      lane_q <= '0;
      cell_q <= '0;
      phase_q <= '0;
      comb_q <= '0;
      cand_valid_q <= 1'b0;
      finish_q <= 1'b0;
      cand_score_q <= '0;
      cand_cell_q <= '0;
      cand_phase_q <= '0;
      cand_comb_q <= '0;
    end else if (clear || abort) begin
      active_q <= clear && !abort;
      taking_q <= 1'b0;
      lane_q <= '0;
      cell_q <= cell_first;
      phase_q <= '0;
      comb_q <= '0;
      cand_valid_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (active_q) begin
      cand_valid_q <= taking_q;
      finish_q <= 1'b0;
      if (taking_q) begin
        cand_score_q <= lane_score;
        cand_cell_q <= cell_q;
        cand_phase_q <= phase_q;
        cand_comb_q <= comb_q;
        lane_q <= lane_q + 1'b1;
        phase_q <= phase_q + 2'd1;
        if (phase_q == 2'd3) begin
          cell_q <= cell_q + 9'd1;
        end
        if (last_hyp) begin
          cell_q <= cell_first;
          comb_q <= comb_q + 3'd1;
          taking_q <= 1'b0;
          finish_q <= comb_q == 3'd5;
        end else if (lane_q == LAST_LANE) begin
          taking_q <= 1'b0;
        end
      end else if (score_valid) begin
        taking_q <= 1'b1;
        lane_q <= '0;
      end
      if (finish_q) begin
        active_q <= 1'b0;
      end
    end
  end

  // position of the candidate in the list
  logic [3:0] match;
  logic [3:0] above;
  logic       matched;
  logic [1:0] match_index;
  logic [2:0] position;
  logic       accept;

  always_comb begin
    match = '0;
    above = '0;
    for (int j = 0; j < 4; j++) begin
      match[j] = best_valid[j] && (best_cell[j] == cand_cell_q) && (best_phase[j] == cand_phase_q);
      above[j] = best_valid[j] && !match[j] && (best_score[j] >= cand_score_q);
    end
    matched = |match;
    match_index = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (match[j]) begin
        match_index = 2'(j);
      end
    end
    position = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
    if (matched) begin
      accept = cand_score_q > best_score[match_index];
    end else begin
      accept = position != 3'd4;
    end
  end

  // insert the candidate and shift the entries between
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
      best_cell <= '0;
      best_phase <= '0;
      best_comb <= '0;
      best_score <= '0;
    end else if (clear) begin
      best_valid <= '0;
      best_cell <= '0;
      best_phase <= '0;
      best_comb <= '0;
      best_score <= '0;
    end else if (active_q && cand_valid_q && accept) begin
      if (position == 3'd0) begin
        best_valid[0] <= 1'b1;
        best_cell[0] <= cand_cell_q;
        best_phase[0] <= cand_phase_q;
        best_comb[0] <= cand_comb_q;
        best_score[0] <= cand_score_q;
      end
      for (int j = 1; j < 4; j++) begin
        if (3'(j) == position) begin
          best_valid[j] <= 1'b1;
          best_cell[j] <= cand_cell_q;
          best_phase[j] <= cand_phase_q;
          best_comb[j] <= cand_comb_q;
          best_score[j] <= cand_score_q;
        end else if (3'(j) > position && (!matched || 2'(j) <= match_index)) begin
          best_valid[j] <= best_valid[j - 1];
          best_cell[j] <= best_cell[j - 1];
          best_phase[j] <= best_phase[j - 1];
          best_comb[j] <= best_comb[j - 1];
          best_score[j] <= best_score[j - 1];
        end
      end
    end
  end

  // signal after the final update
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= active_q && finish_q && !clear && !abort;
    end
  end

endmodule
