// AHB-Lite register file

module acq_regs #(
  parameter int LANES = 5
) (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic            irq,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hrst_n,
  input  logic            gate_test_en,
  input  logic            busy,
  input  logic            npss_busy,
  input  logic            nsss_busy,
  input  logic [1:0]      nsss_phase,
  input  logic            npss_done,
  input  logic            nsss_done,
  input  logic [11:0]     peak0_bin,
  input  logic [15:0]     peak0_angle,
  input  logic [31:0]     peak0_mag,
  input  logic [11:0]     peak1_bin,
  input  logic [15:0]     peak1_angle,
  input  logic [31:0]     peak1_mag,
  input  logic [3:0]      best_valid,
  input  logic [3:0][8:0] best_cell,
  input  logic [3:0][1:0] best_phase,
  input  logic [3:0][2:0] best_comb,
  input  logic [3:0][31:0] best_score,
  output logic            cmd_npss_start,
  output logic            cmd_nsss_start,
  output logic            abort,
  output logic [23:0]     nco_step,
  output logic [14:0]     frame_offset,
  output logic [7:0]      frames_m1,
  output logic [3:0]      gain,
  output logic [11:0]     start0,
  output logic [11:0]     start1,
  output logic [8:0]      cell_first,
  output logic [8:0]      cell_last
);

  // register words
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd3;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] WORD_NCO_STEP = 10'd5;
  localparam logic [9:0] WORD_NPSS_CONFIG = 10'd6;
  localparam logic [9:0] WORD_FRAME_OFFSET = 10'd7;
  localparam logic [9:0] WORD_NSSS_START = 10'd8;
  localparam logic [9:0] WORD_CELL_RANGE = 10'd9;
  localparam logic [9:0] WORD_PEAK0 = 10'd12;
  localparam logic [9:0] WORD_PEAK0_MAG = 10'd13;
  localparam logic [9:0] WORD_PEAK1 = 10'd14;
  localparam logic [9:0] WORD_PEAK1_MAG = 10'd15;
  localparam logic [9:0] WORD_BEST_FIRST = 10'd16;
  localparam logic [9:0] WORD_BEST_LAST = 10'd23;

  // command bits, one-hot after priority
  localparam int CMD_ABORT = 0;
  localparam int CMD_NPSS = 1;
  localparam int CMD_NSSS = 2;
  localparam int CMD_NCO = 3;

  typedef enum logic [2:0] {
    RESP_IDLE,
    RESP_COMMAND,
    RESP_WAIT,
    RESP_OKAY,
    RESP_ERROR1,
    RESP_ERROR2
  } resp_t;

  // bus side handshake state

  logic       req_toggle_q;
  logic [3:0] command_q;
  logic       ack_seen_q;
  logic       result_seen_q;
  logic       result_ack_q;
  logic [1:0] toggle_sync;
  logic [4:0] status_sync;
  logic       ack_toggle_q;
  logic       ack_error_q;
  logic       result_toggle_q;
  logic       result_kind_q;
  logic [4:0] status_q;
  logic       core_ready_q;

  acq_sync #(.WIDTH(2)) u_sync_toggle (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({result_toggle_q, ack_toggle_q}),
    .q     (toggle_sync)
  );

  acq_sync #(.WIDTH(5)) u_sync_status (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_q),
    .q     (status_sync)
  );

  logic ready_host;
  logic ack_event;
  logic result_event;

  always_comb begin
    ready_host = status_sync[0];
    ack_event = ready_host && (toggle_sync[0] != ack_seen_q);
    result_event = ready_host && (toggle_sync[1] != result_seen_q);
  end

  // address phase
  resp_t      resp_q;
  logic       data_write_q;
  logic [9:0] data_word_q;
  logic       data_read_q;

  logic       address_valid;
  logic       address_mapped;
  logic [9:0] address_word;

  always_comb begin
    address_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
    address_word = ahb_haddr[11:2];
    address_mapped = (address_word <= WORD_CELL_RANGE) || ((address_word >= WORD_PEAK0) && (address_word <= WORD_BEST_LAST));
  end

  // SEQ and NONSEQ both start a transfer, and the top data bits hold no field
  logic unused_bus;

  assign unused_bus = ahb_htrans[0] ^ (^ahb_hwdata[31:28]);

  // command decode from the write data
  logic [3:0] command_next;

  always_comb begin
    command_next = '0;
    if (ahb_hwdata[2]) begin
      command_next[CMD_ABORT] = 1'b1;
    end else if (ahb_hwdata[0]) begin
      command_next[CMD_NPSS] = 1'b1;
    end else if (ahb_hwdata[1]) begin
      command_next[CMD_NSSS] = 1'b1;
    end else if (ahb_hwdata[3]) begin
      command_next[CMD_NCO] = 1'b1;
    end
  end

  // response sequence
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      resp_q <= RESP_IDLE;
      data_write_q <= 1'b0;
      data_word_q <= '0;
      data_read_q <= 1'b0;
      req_toggle_q <= 1'b0;
      command_q <= '0;
      ack_seen_q <= 1'b0;
    end else begin
      if (ahb_hready) begin
        data_write_q <= address_valid && ahb_hwrite && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && address_mapped;
        data_read_q <= address_valid && !ahb_hwrite && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && address_mapped;
        data_word_q <= address_word;
      end
      if (!ready_host) begin
        req_toggle_q <= 1'b0;
        ack_seen_q <= 1'b0;
      end else if (ack_event) begin
        ack_seen_q <= toggle_sync[0];
      end
      case (resp_q)
        RESP_COMMAND: begin
          if (command_next == 4'd0) begin
            resp_q <= RESP_OKAY;
          end else if (!ready_host) begin
            resp_q <= RESP_ERROR1;
          end else begin
            resp_q <= RESP_WAIT;
            command_q <= command_next;
            req_toggle_q <= !req_toggle_q;
          end
        end
        RESP_WAIT: begin
          if (!ready_host) begin
            resp_q <= RESP_ERROR1;
          end else if (ack_event) begin
            resp_q <= ack_error_q ? RESP_ERROR1 : RESP_OKAY;
          end
        end
        RESP_ERROR1: begin
          resp_q <= RESP_ERROR2;
        end
        default: begin
          resp_q <= RESP_IDLE;
          if (ahb_hready && address_valid) begin
            if (!((ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && address_mapped)) begin
              resp_q <= RESP_ERROR1;
            end else if (ahb_hwrite && address_word == WORD_CTRL) begin
              resp_q <= RESP_COMMAND;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    ahb_hreadyout = (resp_q == RESP_IDLE) || (resp_q == RESP_OKAY) || (resp_q == RESP_ERROR2);
    ahb_hresp = (resp_q == RESP_ERROR1) || (resp_q == RESP_ERROR2);
  end

  // accepted start commands clear the result flags
  logic accepted_npss;
  logic accepted_nsss;

  always_comb begin
    accepted_npss = (resp_q == RESP_WAIT) && ready_host && ack_event && !ack_error_q && command_q[CMD_NPSS];
    accepted_nsss = (resp_q == RESP_WAIT) && ready_host && ack_event && !ack_error_q && command_q[CMD_NSSS];
  end

  // register writes
  logic        write_now;
  logic [2:0]  irq_status_q;
  logic [2:0]  irq_enable_q;
  logic [23:0] nco_step_q;
  logic [11:0] npss_config_q;
  logic [14:0] frame_offset_q;
  logic [11:0] start0_q;
  logic [11:0] start1_q;
  logic [8:0]  cell_first_q;
  logic [8:0]  cell_last_q;
  logic        npss_valid_q;
  logic        nsss_valid_q;
  logic        ready_seen_q;

  always_comb begin
    write_now = data_write_q && (resp_q == RESP_IDLE);
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable_q <= '0;
      nco_step_q <= '0;
      npss_config_q <= '0;
      frame_offset_q <= '0;
      start0_q <= '0;
      start1_q <= '0;
      cell_first_q <= 9'd0;
      cell_last_q <= 9'd503;
    end else if (write_now) begin
      case (data_word_q)
        WORD_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[2:0];
        WORD_NCO_STEP: nco_step_q <= ahb_hwdata[23:0];
        WORD_NPSS_CONFIG: npss_config_q <= ahb_hwdata[11:0];
        WORD_FRAME_OFFSET: frame_offset_q <= ahb_hwdata[14:0];
        WORD_NSSS_START: begin
          start0_q <= ahb_hwdata[11:0];
          start1_q <= ahb_hwdata[27:16];
        end
        WORD_CELL_RANGE: begin
          cell_first_q <= ahb_hwdata[8:0];
          cell_last_q <= ahb_hwdata[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  // interrupt status, an event wins over a clearing write
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  always_comb begin
    irq_set[0] = result_event && !result_kind_q;
    irq_set[1] = result_event && result_kind_q;
    irq_set[2] = ready_seen_q && !ready_host;
    irq_clear = (write_now && data_word_q == WORD_IRQ_STATUS) ? ahb_hwdata[2:0] : 3'd0;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status_q <= '0;
      ready_seen_q <= 1'b0;
      npss_valid_q <= 1'b0;
      nsss_valid_q <= 1'b0;
      result_seen_q <= 1'b0;
      result_ack_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq <= |(((irq_status_q & ~irq_clear) | irq_set) & irq_enable_q);
      ready_seen_q <= ready_host;
      if (!ready_host) begin
        result_seen_q <= 1'b0;
        result_ack_q <= 1'b0;
      end else if (result_event) begin
        result_seen_q <= toggle_sync[1];
        result_ack_q <= toggle_sync[1];
      end
      if (irq_set[0]) begin
        npss_valid_q <= 1'b1;
      end else if (accepted_npss) begin
        npss_valid_q <= 1'b0;
      end
      if (irq_set[1]) begin
        nsss_valid_q <= 1'b1;
      end else if (accepted_nsss) begin
        nsss_valid_q <= 1'b0;
      end
    end
  end

  // result copies, clocked only on a completion
  logic             copy_gclk;
  logic [11:0]      peak0_bin_q;
  logic [15:0]      peak0_angle_q;
  logic [31:0]      peak0_mag_q;
  logic [11:0]      peak1_bin_q;
  logic [15:0]      peak1_angle_q;
  logic [31:0]      peak1_mag_q;
  logic [3:0]       best_valid_q;
  logic [3:0][8:0]  best_cell_q;
  logic [3:0][1:0]  best_phase_q;
  logic [3:0][2:0]  best_comb_q;
  logic [3:0][31:0] best_score_q;

  acq_clock_gate u_cg_copy (
    .clk         (hclk),
    .enable      (result_event),
    .test_enable (gate_test_en),
    .gclk        (copy_gclk)
  );

  always_ff @(posedge copy_gclk or negedge hresetn) begin
    if (!hresetn) begin
      peak0_bin_q <= '0;
      peak0_angle_q <= '0;
      peak0_mag_q <= '0;
      peak1_bin_q <= '0;
      peak1_angle_q <= '0;
      peak1_mag_q <= '0;
      best_valid_q <= '0;
      best_cell_q <= '0;
      best_phase_q <= '0;
      best_comb_q <= '0;
      best_score_q <= '0;
    end else if (result_event) begin
      if (!result_kind_q) begin
        peak0_bin_q <= peak0_bin;
        peak0_angle_q <= peak0_angle;
        peak0_mag_q <= peak0_mag;
        peak1_bin_q <= peak1_bin;
        peak1_angle_q <= peak1_angle;
        peak1_mag_q <= peak1_mag;
      end else begin
        best_valid_q <= best_valid;
        best_cell_q <= best_cell;
        best_phase_q <= best_phase;
        best_comb_q <= best_comb;
        best_score_q <= best_score;
      end
    end
  end

  // read data
  logic [1:0] nsss_phase_host;
  logic [1:0] best_entry;

  always_comb begin
    nsss_phase_host = {status_sync[4], status_sync[4] ^ status_sync[3]};
    best_entry = data_word_q[2:1];
    ahb_hrdata = '0;
    if (data_read_q) begin
      case (data_word_q)
        WORD_ID: ahb_hrdata = {16'hBA17, 8'h00, 8'(LANES)};
        WORD_STATUS: ahb_hrdata = {24'd0, nsss_valid_q, npss_valid_q, nsss_phase_host, 1'b0, status_sync[2], status_sync[1], ready_host};
        WORD_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status_q};
        WORD_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable_q};
        WORD_NCO_STEP: ahb_hrdata = {8'd0, nco_step_q};
        WORD_NPSS_CONFIG: ahb_hrdata = {20'd0, npss_config_q};
        WORD_FRAME_OFFSET: ahb_hrdata = {17'd0, frame_offset_q};
        WORD_NSSS_START: ahb_hrdata = {4'd0, start1_q, 4'd0, start0_q};
        WORD_CELL_RANGE: ahb_hrdata = {7'd0, cell_last_q, 7'd0, cell_first_q};
        WORD_PEAK0: ahb_hrdata = {peak0_angle_q, 4'd0, peak0_bin_q};
        WORD_PEAK0_MAG: ahb_hrdata = peak0_mag_q;
        WORD_PEAK1: ahb_hrdata = {peak1_angle_q, 4'd0, peak1_bin_q};
        WORD_PEAK1_MAG: ahb_hrdata = peak1_mag_q;
        default: begin
          if (data_word_q >= WORD_BEST_FIRST) begin
            if (data_word_q[0]) begin
              ahb_hrdata = best_score_q[best_entry];
            end else begin
              ahb_hrdata = {best_valid_q[best_entry], 8'd0, best_comb_q[best_entry], 2'd0, best_phase_q[best_entry], 7'd0, best_cell_q[best_entry]};
            end
          end
        end
      endcase
    end
  end

  // core side synchronizer and activity

  logic       core_gclk;
  logic [1:0] core_sync;
  logic       req_seen_q;
  logic       core_enable;

  acq_sync #(.WIDTH(2)) u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({result_ack_q, req_toggle_q}),
    .q     (core_sync)
  );

  logic       copy_pending;
  logic       request;
  logic [4:0] status_next;
  logic [1:0] phase_gray;

  always_comb begin
    copy_pending = result_toggle_q != core_sync[1];
    request = hrst_n && (core_sync[0] != req_seen_q) && !copy_pending && !npss_done && !nsss_done;
    phase_gray = {nsss_phase[1], nsss_phase[1] ^ nsss_phase[0]};
    status_next = {phase_gray, nsss_busy, npss_busy, core_ready_q};
    core_enable = request || !hrst_n || npss_done || nsss_done || !core_ready_q || (status_next != status_q)
                  || cmd_npss_start || cmd_nsss_start || abort;
  end

  acq_clock_gate u_cg_core (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (gate_test_en),
    .gclk        (core_gclk)
  );

  // command acceptance
  logic accept_npss;
  logic accept_nsss;
  logic command_error;
  logic abort_q;

  always_comb begin
    accept_npss = request && command_q[CMD_NPSS] && !busy;
    accept_nsss = request && command_q[CMD_NSSS] && !busy;
    command_error = (command_q[CMD_NPSS] || command_q[CMD_NSSS]) && busy;
    abort = abort_q || !hrst_n;
  end

  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
      status_q <= '0;
      req_seen_q <= 1'b0;
      ack_toggle_q <= 1'b0;
      ack_error_q <= 1'b0;
      result_toggle_q <= 1'b0;
      result_kind_q <= 1'b0;
      cmd_npss_start <= 1'b0;
      cmd_nsss_start <= 1'b0;
      abort_q <= 1'b0;
    end else if (!hrst_n) begin
      core_ready_q <= 1'b1;
      status_q <= status_next;
      req_seen_q <= 1'b0;
      ack_toggle_q <= 1'b0;
      ack_error_q <= 1'b0;
      result_toggle_q <= 1'b0;
      result_kind_q <= 1'b0;
      cmd_npss_start <= 1'b0;
      cmd_nsss_start <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
      status_q <= status_next;
      cmd_npss_start <= accept_npss;
      cmd_nsss_start <= accept_nsss;
      abort_q <= request && command_q[CMD_ABORT];
      if (request) begin
        req_seen_q <= core_sync[0];
        ack_toggle_q <= !ack_toggle_q;
        ack_error_q <= command_error;
      end
      if (npss_done || nsss_done) begin
        result_toggle_q <= !result_toggle_q;
        result_kind_q <= nsss_done;
      end
    end
  end

  // configuration shadow
  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= '0;
      frame_offset <= '0;
      frames_m1 <= '0;
      gain <= '0;
      start0 <= '0;
      start1 <= '0;
      cell_first <= '0;
      cell_last <= '0;
    end else if (!hrst_n) begin
      nco_step <= '0;
      frame_offset <= '0;
    end else begin
      if (accept_npss || accept_nsss || (request && command_q[CMD_NCO])) begin
        nco_step <= nco_step_q;
        frame_offset <= frame_offset_q;
      end
      if (accept_npss || accept_nsss) begin
        frames_m1 <= npss_config_q[7:0];
        gain <= npss_config_q[11:8];
        start0 <= start0_q;
        start1 <= start1_q;
        cell_first <= cell_first_q;
        cell_last <= cell_last_q;
      end
    end
  end

endmodule
