// baltrum-acq scan shift check

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int SEARCH = LONGEST + 32;
  localparam int FLUSH = 4 * ((LONGEST + 11) / 4);
  localparam int WALK = FLUSH + SEARCH;
  localparam int CYCLES = WALK + CHAINS + SEARCH;

  logic core_clk;
  logic core_rst_n;
  logic fe_valid;
  logic [11:0] fe_re;
  logic [11:0] fe_im;
  wire dm_valid;
  wire [11:0] dm_re;
  wire [11:0] dm_im;
  wire dm_frame;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic bist_mode;
  wire bist_done;
  wire bist_fail;

  logic [CHAINS-1:0] observed [CYCLES];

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
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Shift pattern: 0011 in a phase of its own for each chain, then a single one at a
  // cycle of its own, with zeros longer than any chain around it.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < FLUSH)
      return ((cycle + chain) >> 1) & 1;
    return cycle == WALK + chain;
  endfunction

  // count differences from the pattern delayed by a given length
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (observed[cycle][chain] !== stimulus(chain, cycle - delay))
        count++;
    return count;
  endfunction

  // count unknown outputs
  function automatic int unknowns(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if ($isunknown(observed[cycle][chain]))
        count++;
    return count;
  endfunction

  // run both clocks in phase
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    int passed;
    int failed;

    if ($bits(dut.scan_in) != CHAINS)
      $fatal(1, "scan shift: the report has %0d chains and the netlist %0d scan inputs", CHAINS, $bits(dut.scan_in));

    // hold the design in shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    fe_valid = 1'b0;
    fe_re = '0;
    fe_im = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_in = '0;

    // pulse both resets, then release them
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(negedge core_clk);

    // shift, sampling each output before the edge that moves it
    $display("scan shift: %0d cycles of %0.0f ns on %0d chains", CYCLES, PERIOD, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
    end

    // compare each chain at its reported length and measure the real one
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int measured;
      string verdict;

      errors = mismatches(chain, LENGTH[chain]);
      unknown = unknowns(chain, LENGTH[chain]);
      measured = -1;
      for (int delay = 1; delay <= SEARCH && measured < 0; delay++)
        if (mismatches(chain, delay) == 0)
          measured = delay;

      if (errors == 0 && measured == LENGTH[chain]) begin
        passed++;
        verdict = "pass";
      end else begin
        failed++;
        verdict = "FAIL";
      end
      $display("chain %0d on %s: reported %0d, measured %s, %0d mismatches, %0d unknown: %s",
               chain, DOMAIN[chain], LENGTH[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
               errors, unknown, verdict);
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
