// Phase power testbench

`timescale 1ns/1ps

module phase_tb;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] NCO_STEP_ADDR = 12'h014;
  localparam logic [11:0] NPSS_CONFIG_ADDR = 12'h018;
  localparam logic [11:0] FRAME_OFFSET_ADDR = 12'h01C;
  localparam logic [11:0] NSSS_START_ADDR = 12'h020;
  localparam logic [11:0] CELL_RANGE_ADDR = 12'h024;
  localparam logic [31:0] CMD_NPSS = 32'h1;
  localparam logic [31:0] CMD_NSSS = 32'h2;

  localparam real HCLK_HALF = 10.417;
  localparam int FILL_SAMPLES = 2048;
  localparam int FRAME_SAMPLES = 19200;
  localparam int CANDIDATE_GAP = 1200;
  localparam int CAPTURE_LEAD = 16;
  localparam int WINDOW_DECIMATED = 240;
  localparam int MACROS = 8;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_valid = 1'b0;
  logic [11:0] fe_re = '0;
  logic [11:0] fe_im = '0;
  wire dm_valid;
  wire [11:0] dm_re;
  wire [11:0] dm_im;
  wire dm_frame;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [8:0] scan_out;
  wire bist_done;
  wire bist_fail;

  baltrum_acq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fe_valid(fe_valid),
    .fe_re(fe_re),
    .fe_im(fe_im),
    .dm_valid(dm_valid),
    .dm_re(dm_re),
    .dm_im(dm_im),
    .dm_frame(dm_frame),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  function automatic real core_period();
    real period = 8.695;
    void'($value$plusargs("core_period_ns=%f", period));
    return period;
  endfunction

  // Round the half period up to the picosecond of the timescale, so that 8.695 ns runs as 8.696 ns as it always
  // has. Rounding to nearest would leave the tie to the simulator.
  real core_half = $ceil(core_period() * 500.0 - 1.0e-6) / 1000.0;
  always #(core_half) core_clk = ~core_clk;
  initial begin
    #3.701;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // run settings
  string phase_name;
  real window_from_ns;
  real window_ns;
  int seed = 1;
  int failures = 0;

  task automatic fail(string text);
    $display("[%0.1f ns] FAIL %s", $realtime, text);
    failures++;
  endtask

  // bus master, driven 1 ns after each hclk edge
  task automatic bus_cycle();
    @(posedge hclk);
    #1;
  endtask

  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output int waits);
    bit ready;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      ready = ahb_hreadyout;
      bus_cycle();
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : ahb_hwdata;
    waits = 0;
    forever begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      bus_cycle();
      if (ready)
        break;
      waits++;
    end
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    bus_access(1'b1, address, data, rdata, error, waits);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h: ERROR", data, address));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bus_access(1'b0, address, '0, data, error, waits);
    if (error)
      fail($sformatf("read of 0x%03h: ERROR", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(STATUS_ADDR, status);
  endtask

  // samples: a random complex stream, near-Gaussian with sigma about 300 LSB
  bit stream_on = 1'b0;
  bit stream_fast = 1'b0;
  longint unsigned sample_step;
  longint unsigned sample_phase = 0;
  int unsigned sample_count = 0;

  function automatic logic [11:0] noise();
    int value = 0;
    for (int k = 0; k < 4; k++)
      value += int'($urandom_range(511)) - 256;
    return 12'(value);
  endfunction

  always @(posedge core_clk) begin
    #1;
    if (stream_on) begin
      sample_phase += sample_step;
      if (stream_fast || sample_phase >> 32 != 0) begin
        sample_phase &= 64'hFFFF_FFFF;
        fe_valid = 1'b1;
        fe_re = noise();
        fe_im = noise();
        sample_count++;
      end else begin
        fe_valid = 1'b0;
      end
    end else begin
      fe_valid = 1'b0;
    end
  end

  task automatic wait_samples(int unsigned count);
    while (sample_count < count)
      @(posedge core_clk);
  endtask

  task automatic wait_until(real time_ns);
    if ($realtime > time_ns)
      fail($sformatf("phase set-up runs past %0.1f ns", time_ns));
    while ($realtime < time_ns)
      #1;
  endtask

  // window and its counters
  bit window_open = 1'b0;
  longint core_edges = 0;
  longint hclk_edges = 0;
  longint window_samples = 0;
  longint last_sample_edge = 0;
  longint spacing_min = 0;
  longint spacing_max = 0;
  longint reads [MACROS];
  longint writes [MACROS];

  always @(posedge core_clk)
    if (window_open) begin
      core_edges++;
      window_samples += fe_valid;
      if (fe_valid) begin
        if (window_samples > 1) begin
          if (spacing_min == 0 || core_edges - last_sample_edge < spacing_min)
            spacing_min = core_edges - last_sample_edge;
          if (core_edges - last_sample_edge > spacing_max)
            spacing_max = core_edges - last_sample_edge;
        end
        last_sample_edge = core_edges;
      end
    end
  always @(posedge hclk)
    if (window_open)
      hclk_edges++;

  // macro accesses at each port clock
  longint port_reads [9];
  longint port_writes [9];
  macro_port_counter count_bank0 (
    .clk(dut.\u_bins.u_bank0.u_macro .A_CLK),
    .bist_en(dut.\u_bins.u_bank0.u_macro .A_BIST_EN),
    .enable(dut.\u_bins.u_bank0.u_macro .A_MEN),
    .write(dut.\u_bins.u_bank0.u_macro .A_WEN),
    .read(dut.\u_bins.u_bank0.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[0]),
    .writes(port_writes[0])
  );
  macro_port_counter count_bank1 (
    .clk(dut.\u_bins.u_bank1.u_macro .A_CLK),
    .bist_en(dut.\u_bins.u_bank1.u_macro .A_BIST_EN),
    .enable(dut.\u_bins.u_bank1.u_macro .A_MEN),
    .write(dut.\u_bins.u_bank1.u_macro .A_WEN),
    .read(dut.\u_bins.u_bank1.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[1]),
    .writes(port_writes[1])
  );
  macro_port_counter count_bank2 (
    .clk(dut.\u_bins.u_bank2.u_macro .A_CLK),
    .bist_en(dut.\u_bins.u_bank2.u_macro .A_BIST_EN),
    .enable(dut.\u_bins.u_bank2.u_macro .A_MEN),
    .write(dut.\u_bins.u_bank2.u_macro .A_WEN),
    .read(dut.\u_bins.u_bank2.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[2]),
    .writes(port_writes[2])
  );
  macro_port_counter count_bank3 (
    .clk(dut.\u_bins.u_bank3.u_macro .A_CLK),
    .bist_en(dut.\u_bins.u_bank3.u_macro .A_BIST_EN),
    .enable(dut.\u_bins.u_bank3.u_macro .A_MEN),
    .write(dut.\u_bins.u_bank3.u_macro .A_WEN),
    .read(dut.\u_bins.u_bank3.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[3]),
    .writes(port_writes[3])
  );
  macro_port_counter count_bank4 (
    .clk(dut.\u_bins.u_bank4.u_macro .A_CLK),
    .bist_en(dut.\u_bins.u_bank4.u_macro .A_BIST_EN),
    .enable(dut.\u_bins.u_bank4.u_macro .A_MEN),
    .write(dut.\u_bins.u_bank4.u_macro .A_WEN),
    .read(dut.\u_bins.u_bank4.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[4]),
    .writes(port_writes[4])
  );
  macro_port_counter count_dline_a (
    .clk(dut.\u_npss.u_dline.u_macro .A_CLK),
    .bist_en(dut.\u_npss.u_dline.u_macro .A_BIST_EN),
    .enable(dut.\u_npss.u_dline.u_macro .A_MEN),
    .write(dut.\u_npss.u_dline.u_macro .A_WEN),
    .read(dut.\u_npss.u_dline.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[5]),
    .writes(port_writes[5])
  );
  macro_port_counter count_dline_b (
    .clk(dut.\u_npss.u_dline.u_macro .B_CLK),
    .bist_en(dut.\u_npss.u_dline.u_macro .B_BIST_EN),
    .enable(dut.\u_npss.u_dline.u_macro .B_MEN),
    .write(dut.\u_npss.u_dline.u_macro .B_WEN),
    .read(dut.\u_npss.u_dline.u_macro .B_REN),
    .window(window_open),
    .reads(port_reads[6]),
    .writes(port_writes[6])
  );
  macro_port_counter count_re0 (
    .clk(dut.\u_nsss.u_re0.u_macro .A_CLK),
    .bist_en(dut.\u_nsss.u_re0.u_macro .A_BIST_EN),
    .enable(dut.\u_nsss.u_re0.u_macro .A_MEN),
    .write(dut.\u_nsss.u_re0.u_macro .A_WEN),
    .read(dut.\u_nsss.u_re0.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[7]),
    .writes(port_writes[7])
  );
  macro_port_counter count_re1 (
    .clk(dut.\u_nsss.u_re1.u_macro .A_CLK),
    .bist_en(dut.\u_nsss.u_re1.u_macro .A_BIST_EN),
    .enable(dut.\u_nsss.u_re1.u_macro .A_MEN),
    .write(dut.\u_nsss.u_re1.u_macro .A_WEN),
    .read(dut.\u_nsss.u_re1.u_macro .A_REN),
    .window(window_open),
    .reads(port_reads[8]),
    .writes(port_writes[8])
  );

  int port_macro [9] = '{0, 1, 2, 3, 4, 5, 5, 6, 7};
  string macro_names [MACROS] = '{"u_bins.u_bank0.u_macro", "u_bins.u_bank1.u_macro", "u_bins.u_bank2.u_macro",
                                  "u_bins.u_bank3.u_macro", "u_bins.u_bank4.u_macro", "u_npss.u_dline.u_macro",
                                  "u_nsss.u_re0.u_macro", "u_nsss.u_re1.u_macro"};

  // A trace counts from this call, unless the simulator was given the window's start on its command line.
  string saif_file;
  realtime window_opened;

  task automatic open_window();
    $display("[%0.1f ns] window opens", $realtime);
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
    window_opened = $realtime;
    window_open = 1'b1;
  endtask

  task automatic close_window();
    window_open = 1'b0;
    $display("[%0.1f ns] window closes", $realtime);
    $display("WINDOW %s from_ns %0.3f to_ns %0.3f core_edges %0d hclk_edges %0d samples %0d",
             phase_name, window_opened, $realtime, core_edges, hclk_edges, window_samples);
    if (window_samples > 1)
      $display("SAMPLES %s spacing %0d to %0d core_clk edges", phase_name, spacing_min, spacing_max);
    foreach (reads[k]) begin
      reads[k] = 0;
      writes[k] = 0;
    end
    foreach (port_reads[k]) begin
      reads[port_macro[k]] += port_reads[k];
      writes[port_macro[k]] += port_writes[k];
    end
    foreach (reads[k])
      $display("MACRO %s reads %0d writes %0d", macro_names[k], reads[k], writes[k]);
  endtask

  // check that the operation is in the expected state
  task automatic expect_status(string label, logic [31:0] mask, logic [31:0] value);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", label, status, value, mask));
    else
      $display("[%0.1f ns]   %s: STATUS 0x%08h ok", $realtime, label, status);
  endtask

  // reset both domains and wait for the core
  task automatic reset_all();
    logic [31:0] status;
    #100;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) bus_cycle();
    for (int k = 0; k < 40; k++) begin
      read_status(status);
      if (status[0])
        break;
    end
    if (!status[0])
      fail("core_ready stays low after reset");
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    write_reg(NCO_STEP_ADDR, 32'h0000_2A3B);
    write_reg(FRAME_OFFSET_ADDR, 32'd0);
  endtask

  task automatic command(logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    bus_access(1'b1, CTRL_ADDR, value, rdata, error, waits);
    if (error)
      fail($sformatf("command 0x%0h: ERROR", value));
    else
      $display("[%0.1f ns]   command 0x%0h: OKAY after %0d wait states", $realtime, value, waits);
  endtask

  // program a capture 16 decimated samples ahead; returns the index of candidate 1's last sample
  task automatic start_capture(output int unsigned last_sample);
    int unsigned decimated = sample_count / 8 + 1;
    int unsigned bin0 = (decimated + CAPTURE_LEAD - 256) % 2400;
    int unsigned bin1 = (bin0 + CANDIDATE_GAP) % 2400;
    write_reg(CELL_RANGE_ADDR, {16'd503, 16'd0});
    write_reg(NSSS_START_ADDR, {4'd0, 12'(bin1), 4'd0, 12'(bin0)});
    command(CMD_NSSS);
    last_sample = (decimated + CAPTURE_LEAD + CANDIDATE_GAP + WINDOW_DECIMATED) * 8;
    $display("[%0.1f ns]   capture at bins %0d and %0d, decimated sample %0d, ends at sample %0d",
             $realtime, bin0, bin1, decimated, last_sample);
  endtask

  task automatic run_window(string label, logic [31:0] mask, logic [31:0] value);
    expect_status({label, " before the window"}, mask, value);
    wait_until(window_from_ns);
    open_window();
    while ($realtime < window_from_ns + window_ns)
      @(posedge core_clk);
    close_window();
    expect_status({label, " after the window"}, mask, value);
  endtask

  // phases
  task automatic phase_search();
    write_reg(NPSS_CONFIG_ADDR, {20'd0, 4'd4, 8'd15});
    stream_fast = 1'b1;
    stream_on = 1'b1;
    command(CMD_NPSS);
    // Fill and frame 0 go by at one sample a cycle, so that the window falls in frame 1.
    wait_samples(FILL_SAMPLES + FRAME_SAMPLES + 1000);
    stream_fast = 1'b0;
    $display("[%0.1f ns]   frame 1 reached at 1.92 Msps", $realtime);
    run_window("search", 32'h0000_0036, 32'h0000_0002);
  endtask

  task automatic phase_capture();
    int unsigned last_sample;
    stream_fast = 1'b1;
    stream_on = 1'b1;
    wait_samples(4096);
    stream_fast = 1'b0;
    wait_until(window_from_ns - 200.0);
    while ($realtime < window_from_ns)
      @(posedge hclk);
    // The window spans the whole capture, from the command to candidate 1's last sample.
    open_window();
    start_capture(last_sample);
    wait_samples(last_sample + 8);
    repeat (20) @(posedge core_clk);
    window_ns = $realtime - window_from_ns;
    close_window();
    expect_status("capture ends in the DFT or the sweep", 32'h0000_0024, 32'h0000_0024);
  endtask

  task automatic phase_sweep();
    int unsigned last_sample;
    logic [31:0] status;
    realtime dft_from;
    realtime sweep_from;
    stream_fast = 1'b1;
    stream_on = 1'b1;
    wait_samples(4096);
    start_capture(last_sample);
    wait_samples(last_sample);
    stream_fast = 1'b0;
    // time the DFT by polling the phase
    do read_status(status); while (status[5:4] == 2'd1);
    dft_from = $realtime;
    do read_status(status); while (status[5:4] == 2'd2);
    sweep_from = $realtime;
    $display("[%0.1f ns]   DFT about %0d core cycles (STATUS polling), sweep from %0.1f ns", $realtime,
             int'((sweep_from - dft_from) / (2.0 * core_half)), sweep_from);
    run_window("sweep", 32'h0000_0034, 32'h0000_0034);
  endtask

  // sub-parts, for a window inside the peak scan or the DFT
  task automatic phase_scan();
    write_reg(NPSS_CONFIG_ADDR, {20'd0, 4'd4, 8'd0});
    stream_fast = 1'b1;
    stream_on = 1'b1;
    command(CMD_NPSS);
    wait_samples(FILL_SAMPLES + FRAME_SAMPLES);
    stream_fast = 1'b0;
    $display("[%0.1f ns]   last sample of frame 0 offered", $realtime);
    wait_until(window_from_ns - 500.0);
    run_window("scan", 32'h0000_0036, 32'h0000_0002);
  endtask

  task automatic phase_dft();
    int unsigned last_sample;
    stream_fast = 1'b1;
    stream_on = 1'b1;
    wait_samples(4096);
    start_capture(last_sample);
    wait_samples(last_sample);
    stream_fast = 1'b0;
    wait_until(window_from_ns - 500.0);
    run_window("dft", 32'h0000_0034, 32'h0000_0024);
  endtask

  task automatic phase_idle();
    run_window("idle", 32'h0000_0037, 32'h0000_0001);
  endtask

  // run
  initial begin
    if (!$value$plusargs("phase=%s", phase_name))
      phase_name = "search";
    if (!$value$plusargs("window_from_ns=%f", window_from_ns))
      window_from_ns = 500000.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 1050000.0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // Take the step against the clock rate rounded to the kHz (115.009 MHz at 8.695 ns), which keeps the sample
    // instants of the 8.695 ns runs.
    sample_step = longint'(1.92 / ($floor(1.0e6 / core_period() + 0.5) / 1000.0) * 4294967296.0);
    $display("phase_tb: phase %s, window from %0.1f ns for %0.1f ns, core_clk %0.3f ns, hclk %0.3f ns",
             phase_name, window_from_ns, window_ns, 2.0 * core_half, 2.0 * HCLK_HALF);

    reset_all();
    case (phase_name)
      "search": phase_search();
      "capture": phase_capture();
      "sweep": phase_sweep();
      "idle": phase_idle();
      "scan": phase_scan();
      "dft": phase_dft();
      default: fail({"unknown phase ", phase_name});
    endcase

    if (failures == 0)
      $display("PHASE PASS %s", phase_name);
    else
      $display("PHASE FAIL %s: %0d failures", phase_name, failures);
    $finish;
  end

endmodule

// Access counter of one macro port
module macro_port_counter (
  input clk,
  input bist_en,
  input enable,
  input write,
  input read,
  input window,
  output longint reads,
  output longint writes
);

  initial begin
    reads = 0;
    writes = 0;
  end

  // A write with its read enable (write-through) counts as a write.
  always @(posedge clk)
    if (window && !bist_en && enable) begin
      if (write)
        writes++;
      else if (read)
        reads++;
    end

endmodule
