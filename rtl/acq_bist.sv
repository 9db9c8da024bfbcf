// SRAM March controller

module acq_bist #(
  parameter int UNITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_test_en,
  input  logic             bist_mode,
  input  logic [UNITS-1:0] unit_fail,
  output logic             bist_en,
  output logic             bist_we,
  output logic             bist_re,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_port,
  output logic             bist_expect,
  output logic             bist_done,
  output logic             bist_fail
);

  // elements of March C-
  localparam logic [2:0] ELEM_W0 = 3'd0;
  localparam logic [2:0] ELEM_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEM_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEM_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEM_R0 = 3'd5;

  logic       gclk;
  logic       running_q;
  logic       finished_q;
  logic [2:0] elem_q;
  logic       step_q;
  logic [8:0] addr_q;
  logic       port_q;
  logic [1:0] drain_q;

  acq_clock_gate u_cg (
    .clk         (clk),
    .enable      (bist_mode & ~bist_done),
    .test_enable (gate_test_en),
    .gclk        (gclk)
  );

  // element shape
  logic two_ops;
  logic down;
  logic first_value;

  always_comb begin
    two_ops = (elem_q != ELEM_W0) && (elem_q != ELEM_R0);
    down = (elem_q == ELEM_R0W1_DOWN) || (elem_q == ELEM_R1W0_DOWN);
    first_value = (elem_q == ELEM_R1W0_UP) || (elem_q == ELEM_R1W0_DOWN);
  end

  // next operation
  logic last_op;
  logic last_addr;

  always_comb begin
    last_op = !two_ops || step_q;
    last_addr = down ? (addr_q == 9'd0) : (addr_q == 9'd511);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finished_q <= 1'b0;
      elem_q <= ELEM_W0;
      step_q <= 1'b0;
      addr_q <= '0;
      port_q <= 1'b0;
      drain_q <= '0;
    end else if (!running_q && !finished_q) begin
      running_q <= 1'b1;
    end else if (running_q) begin
      step_q <= two_ops && !step_q;
      if (last_op) begin
        if (!last_addr) begin
          addr_q <= down ? addr_q - 9'd1 : addr_q + 9'd1;
        end else if (elem_q != ELEM_R0) begin
          elem_q <= elem_q + 3'd1;
          addr_q <= (elem_q == ELEM_R1W0_UP || elem_q == ELEM_R0W1_DOWN) ? 9'd511 : 9'd0;
        end else if (!port_q) begin
          elem_q <= ELEM_W0;
          addr_q <= '0;
          port_q <= 1'b1;
        end else begin
          running_q <= 1'b0;
          finished_q <= 1'b1;
        end
      end
    end else if (drain_q != 2'd3) begin
      drain_q <= drain_q + 2'd1;
    end
  end

  // drive the shared BIST bus
  logic is_read;

  always_comb begin
    is_read = (elem_q == ELEM_R0) || (two_ops && !step_q);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_port <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_en <= bist_mode;
      bist_we <= running_q && !is_read;
      bist_re <= running_q && is_read;
      bist_addr <= addr_q;
      bist_data <= (elem_q == ELEM_W0) ? 1'b0 : !first_value;
      bist_port <= port_q;
      bist_expect <= first_value;
    end
  end

  // report after the last compare
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (finished_q && drain_q == 2'd3) begin
      bist_done <= 1'b1;
      bist_fail <= |unit_fail;
    end
  end

endmodule
