// Peak scan and angle
module acq_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test_en,

  input  logic               start,
  input  logic               abort,

  output logic               scan_rd,
  output logic [11:0]        scan_bin,
  input  logic               scan_valid,
  input  logic signed [31:0] scan_re,
  input  logic signed [31:0] scan_im,

  output logic               done,
  output logic               busy,
  output logic [11:0]        peak0_bin,
  output logic [15:0]        peak0_angle,
  output logic [31:0]        peak0_mag,
  output logic [11:0]        peak1_bin,
  output logic [15:0]        peak1_angle,
  output logic [31:0]        peak1_mag
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    LOAD,
    ROTATE,
    FINISH
  } state_t;

  localparam logic [11:0] LAST_BIN = 12'd2399;
  localparam logic [3:0] LAST_ITERATION = 4'd13;

  logic               gclk;
  logic               clock_enable;
  state_t             state;

  logic [11:0]        receive_bin;
  logic               mag_valid;
  logic               mag_last;
  logic [32:0]        mag;
  logic [11:0]        mag_bin;
  logic signed [31:0] mag_re;
  logic signed [31:0] mag_im;
  logic               scan_last;

  logic               best_valid;
  logic [32:0]        best_mag;
  logic [11:0]        best_bin;
  logic signed [31:0] best_re;
  logic signed [31:0] best_im;
  logic               second_valid;
  logic [32:0]        second_mag;
  logic [11:0]        second_bin;
  logic signed [31:0] second_re;
  logic signed [31:0] second_im;
  logic               beats_best;
  logic               beats_second;

  logic               target;
  logic [3:0]         iteration;
  logic signed [34:0] cordic_x;
  logic signed [34:0] cordic_y;
  logic [15:0]        cordic_z;
  logic signed [34:0] load_x;
  logic signed [34:0] load_y;
  logic signed [34:0] shifted_x;
  logic signed [34:0] shifted_y;
  logic [15:0]        best_angle;

  // open the clock while a scan runs
  assign clock_enable = start | abort | (state != IDLE) | done;

  acq_clock_gate u_cg (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(gate_test_en),
    .gclk(gclk)
  );

  // sequence the scan and the two rotations
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= 1'b0;
      iteration <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= SCAN;
      target <= 1'b0;
    end else begin
      case (state)
        SCAN: begin
          if (scan_last) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= ROTATE;
          iteration <= '0;
        end
        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == LAST_ITERATION) begin
            target <= 1'b1;
            state <= target ? FINISH : LOAD;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign scan_last = mag_valid & mag_last;

  // issue one read a cycle for bins 0 to 2399
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_rd <= 1'b0;
      scan_bin <= '0;
    end else if (abort) begin
      scan_rd <= 1'b0;
    end else if (start) begin
      scan_rd <= 1'b1;
      scan_bin <= '0;
    end else if (scan_rd) begin
      if (scan_bin == LAST_BIN) begin
        scan_rd <= 1'b0;
      end else begin
        scan_bin <= scan_bin + 12'd1;
      end
    end
  end

  // take the magnitude of each returned bin
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      receive_bin <= '0;
      mag_valid <= 1'b0;
    end else if (start) begin
      receive_bin <= '0;
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= scan_valid & (state == SCAN);
      if (scan_valid) begin
        receive_bin <= receive_bin + 12'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
      mag_bin <= '0;
      mag_last <= 1'b0;
      mag_re <= '0;
      mag_im <= '0;
    end else if (scan_valid) begin
      mag <= magnitude(scan_re) + magnitude(scan_im);
      mag_bin <= receive_bin;
      mag_last <= (receive_bin == LAST_BIN);
      mag_re <= scan_re;
      mag_im <= scan_im;
    end
  end

  // keep the best two bins
  // The compares are strict, so a tie keeps the lower bin.
  assign beats_best = ~best_valid | (mag > best_mag);
  assign beats_second = ~second_valid | (mag > second_mag);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_mag <= '0;
      best_bin <= '0;
      best_re <= '0;
      best_im <= '0;
      second_valid <= 1'b0;
      second_mag <= '0;
      second_bin <= '0;
      second_re <= '0;
      second_im <= '0;
    end else if (start) begin
      best_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (mag_valid) begin
      if (beats_best) begin
        best_valid <= 1'b1;
        best_mag <= mag;
        best_bin <= mag_bin;
        best_re <= mag_re;
        best_im <= mag_im;
        second_valid <= best_valid;
        second_mag <= best_mag;
        second_bin <= best_bin;
        second_re <= best_re;
        second_im <= best_im;
      end else if (beats_second) begin
        second_valid <= 1'b1;
        second_mag <= mag;
        second_bin <= mag_bin;
        second_re <= mag_re;
        second_im <= mag_im;
      end
    end
  end

  // fold the vector into the right half plane
  assign load_x = target ? 35'(second_re) : 35'(best_re);
  assign load_y = target ? 35'(second_im) : 35'(best_im);

  // rotate toward the x axis, one iteration a cycle
  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_z <= '0;
    end else if (state == LOAD) begin
      if (load_x < 0) begin
        cordic_x <= -load_x;
        cordic_y <= -load_y;
        cordic_z <= 16'd32768;
      end else begin
        cordic_x <= load_x;
        cordic_y <= load_y;
        cordic_z <= 16'd0;
      end
    end else if (state == ROTATE) begin
      if (!cordic_y[34]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + arctangent(iteration);
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - arctangent(iteration);
      end
    end
  end

  // keep the first angle while the second is found
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_angle <= '0;
    end else if ((state == LOAD) && target) begin
      best_angle <= cordic_z;
    end
  end

  // publish the result, held until the next one
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH) & ~abort;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak0_bin <= '0;
      peak0_angle <= '0;
      peak0_mag <= '0;
      peak1_bin <= '0;
      peak1_angle <= '0;
      peak1_mag <= '0;
    end else if ((state == FINISH) && !abort) begin
      peak0_bin <= best_bin;
      peak0_angle <= best_angle;
      peak0_mag <= saturate_magnitude(best_mag);
      peak1_bin <= second_bin;
      peak1_angle <= cordic_z;
      peak1_mag <= saturate_magnitude(second_mag);
    end
  end

  function automatic logic [32:0] magnitude(input logic signed [31:0] value);
    if (value < 0) begin
      magnitude = 33'd0 - 33'(value);
    end else begin
      magnitude = 33'(value);
    end
  endfunction

  function automatic logic [31:0] saturate_magnitude(input logic [32:0] value);
    if (value[32]) begin
      saturate_magnitude = 32'hffffffff;
    end else begin
      saturate_magnitude = value[31:0];
    end
  endfunction

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

endmodule
