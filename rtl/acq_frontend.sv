// Front end derotation and decimation
module acq_frontend
  import acq_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test_en,

  input  logic               fe_valid,
  input  logic signed [11:0] fe_re,
  input  logic signed [11:0] fe_im,

  output logic               dm_valid,
  output logic signed [11:0] dm_re,
  output logic signed [11:0] dm_im,
  output logic               dm_frame,

  input  logic [23:0]        nco_step,
  input  logic [14:0]        frame_offset,
  input  logic               restart,

  output logic               dec_valid,
  output logic signed [15:0] dec_re,
  output logic signed [15:0] dec_im,
  output logic [11:0]        dec_bin,
  output logic               dec_filled
);

  localparam int FRAME_LENGTH = 19200;
  localparam int BIN_COUNT = 2400;
  localparam logic [11:0] FIRST_BIN = 12'd2144;

  logic               gclk;
  logic               clock_enable;

  logic [23:0]        phase;
  logic [14:0]        stream_index;
  logic               later_group;

  logic               in_valid;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic [9:0]         in_angle;
  logic               in_frame;
  logic [2:0]         in_slot;
  logic               in_first;

  logic               lut_valid;
  logic signed [11:0] lut_re;
  logic signed [11:0] lut_im;
  logic [10:0]        lut_cos;
  logic [10:0]        lut_sin;
  logic               lut_cos_negative;
  logic               lut_sin_negative;
  logic               lut_frame;
  logic [2:0]         lut_slot;
  logic               lut_first;

  logic               trig_valid;
  logic signed [11:0] trig_re;
  logic signed [11:0] trig_im;
  logic signed [11:0] trig_cos;
  logic signed [11:0] trig_sin;
  logic               trig_frame;
  logic [2:0]         trig_slot;
  logic               trig_first;

  logic signed [24:0] total_re;
  logic signed [24:0] total_im;

  logic               sum_valid;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic               sum_frame;
  logic [2:0]         sum_slot;
  logic               sum_first;

  logic               sat_valid;
  logic signed [11:0] sat_re;
  logic signed [11:0] sat_im;
  logic               sat_frame;
  logic [2:0]         sat_slot;
  logic               sat_first;

  logic [2:0]         out_slot;
  logic               out_first;

  logic signed [15:0] acc_re;
  logic signed [15:0] acc_im;
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;
  logic [8:0]         fill_count;
  logic [11:0]        bin_count;

  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [10:0]        quarter_low;
  logic [10:0]        quarter_high;
  logic signed [11:0] table_low;
  logic signed [11:0] table_high;
  logic               unused_table_sign;

  // open the clock while a sample is in flight
  assign clock_enable = fe_valid | restart | in_valid | lut_valid | trig_valid | sum_valid | sat_valid | dm_valid
                      | dec_valid;

  acq_clock_gate u_cg (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(gate_test_en),
    .gclk(gclk)
  );

  // step the phase and the stream index per accepted sample
  // A sample accepted at the edge that takes restart still belongs to the old stream.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      stream_index <= '0;
      later_group <= 1'b0;
    end else if (restart) begin
      phase <= '0;
      stream_index <= '0;
      later_group <= 1'b0;
    end else if (fe_valid) begin
      phase <= phase + nco_step;
      if (stream_index == 15'(FRAME_LENGTH - 1)) begin
        stream_index <= '0;
      end else begin
        stream_index <= stream_index + 15'd1;
      end
      if (stream_index[2:0] == 3'd7) begin
        later_group <= 1'b1;
      end
    end
  end

  // register the input sample with its phase and index
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_re <= '0;
      in_im <= '0;
      in_angle <= '0;
      in_frame <= 1'b0;
      in_slot <= '0;
      in_first <= 1'b0;
    end else if (fe_valid) begin
      in_re <= fe_re;
      in_im <= fe_im;
      in_angle <= phase[23:14];
      in_frame <= (stream_index == frame_offset);
      in_slot <= stream_index[2:0];
      in_first <= ~later_group;
    end
  end

  // look up the quarter wave
  assign quadrant = in_angle[9:8];
  assign offset = in_angle[7:0];
  assign table_low = nco_quarter({1'b0, offset});
  assign table_high = nco_quarter(9'd256 - {1'b0, offset});
  assign quarter_low = table_low[10:0];
  assign quarter_high = table_high[10:0];
  assign unused_table_sign = table_low[11] ^ table_high[11];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lut_valid <= 1'b0;
    end else begin
      lut_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lut_re <= '0;
      lut_im <= '0;
      lut_cos <= '0;
      lut_sin <= '0;
      lut_cos_negative <= 1'b0;
      lut_sin_negative <= 1'b0;
      lut_frame <= 1'b0;
      lut_slot <= '0;
      lut_first <= 1'b0;
    end else if (in_valid) begin
      lut_re <= in_re;
      lut_im <= in_im;
      lut_cos <= quadrant[0] ? quarter_low : quarter_high;
      lut_sin <= quadrant[0] ? quarter_high : quarter_low;
      lut_cos_negative <= quadrant[1] ^ quadrant[0];
      lut_sin_negative <= quadrant[1];
      lut_frame <= in_frame;
      lut_slot <= in_slot;
      lut_first <= in_first;
    end
  end

  // apply the quadrant signs
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= lut_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trig_re <= '0;
      trig_im <= '0;
      trig_cos <= '0;
      trig_sin <= '0;
      trig_frame <= 1'b0;
      trig_slot <= '0;
      trig_first <= 1'b0;
    end else if (lut_valid) begin
      trig_re <= lut_re;
      trig_im <= lut_im;
      trig_cos <= lut_cos_negative ? -$signed({1'b0, lut_cos}) : $signed({1'b0, lut_cos});
      trig_sin <= lut_sin_negative ? -$signed({1'b0, lut_sin}) : $signed({1'b0, lut_sin});
      trig_frame <= lut_frame;
      trig_slot <= lut_slot;
      trig_first <= lut_first;
    end
  end

  // multiply, add and round
  assign total_re = 25'(trig_re * trig_cos) + 25'(trig_im * trig_sin) + 25'sd1024;
  assign total_im = 25'(trig_im * trig_cos) - 25'(trig_re * trig_sin) + 25'sd1024;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= trig_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_frame <= 1'b0;
      sum_slot <= '0;
      sum_first <= 1'b0;
    end else if (trig_valid) begin
      sum_re <= 14'(total_re >>> 11);
      sum_im <= 14'(total_im >>> 11);
      sum_frame <= trig_frame;
      sum_slot <= trig_slot;
      sum_first <= trig_first;
    end
  end

  // saturate to 12 bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sat_valid <= 1'b0;
    end else begin
      sat_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sat_re <= '0;
      sat_im <= '0;
      sat_frame <= 1'b0;
      sat_slot <= '0;
      sat_first <= 1'b0;
    end else if (sum_valid) begin
      sat_re <= sat12(sum_re);
      sat_im <= sat12(sum_im);
      sat_frame <= sum_frame;
      sat_slot <= sum_slot;
      sat_first <= sum_first;
    end
  end

  // drive the output register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_frame <= 1'b0;
    end else begin
      dm_valid <= sat_valid;
      dm_frame <= sat_valid & sat_frame;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dm_re <= '0;
      dm_im <= '0;
      out_slot <= '0;
      out_first <= 1'b0;
    end else if (sat_valid) begin
      dm_re <= sat_re;
      dm_im <= sat_im;
      out_slot <= sat_slot;
      out_first <= sat_first;
    end
  end

  // accumulate eight samples
  assign next_re = acc_re + 16'(dm_re);
  assign next_im = acc_im + 16'(dm_im);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (dm_valid) begin
      if (out_slot == 3'd0) begin
        acc_re <= 16'(dm_re);
        acc_im <= 16'(dm_im);
      end else begin
        acc_re <= next_re;
        acc_im <= next_im;
      end
    end
  end

  // emit the decimated sample with its bin
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dm_valid & (out_slot == 3'd7);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_re <= '0;
      dec_im <= '0;
      dec_bin <= '0;
      dec_filled <= 1'b0;
      fill_count <= '0;
      bin_count <= '0;
    end else if (dm_valid && (out_slot == 3'd7)) begin
      dec_re <= next_re;
      dec_im <= next_im;
      if (out_first) begin
        dec_bin <= FIRST_BIN;
        dec_filled <= 1'b0;
        fill_count <= 9'd1;
        bin_count <= FIRST_BIN + 12'd1;
      end else begin
        dec_bin <= bin_count;
        dec_filled <= fill_count[8];
        if (!fill_count[8]) begin
          fill_count <= fill_count + 9'd1;
        end
        if (bin_count == 12'(BIN_COUNT - 1)) begin
          bin_count <= '0;
        end else begin
          bin_count <= bin_count + 12'd1;
        end
      end
    end
  end

  function automatic logic signed [11:0] sat12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      sat12 = 12'sd2047;
    end else if (value < -14'sd2048) begin
      sat12 = -12'sd2048;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

endmodule
