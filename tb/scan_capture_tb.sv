// baltrum-acq scan capture run

`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;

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

  // Bits are held by chain position: index LONGEST-1-p is position p, counted from scan_in.
  logic [LONGEST-1:0] load [CHAINS];
  logic [LONGEST-1:0] previous [CHAINS];
  logic [LONGEST-1:0] unload [CHAINS];

  int patterns;
  int seed;
  string response;
  int file;
  logic [31:0] state;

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

  // Draw load bits from a 32-bit xorshift, so that every simulator gives the same patterns.
  function automatic logic draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // pulse the chosen clocks once, inputs changing with the clocks low
  task automatic pulse(input logic core, input logic bus);
    #(PERIOD / 2);
    core_clk = core;
    hclk = bus;
    #(PERIOD / 2);
    core_clk = 1'b0;
    hclk = 1'b0;
  endtask

  // shift the next load in and the last response out
  task automatic shift();
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain])
          unload[chain][LONGEST - LENGTH[chain] + cycle] = scan_out[chain];
        scan_in[chain] = load[chain][cycle];
      end
      pulse(1'b1, 1'b1);
    end
  endtask

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 8;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("response=%s", response))
      response = "response.txt";
    if ($bits(dut.scan_in) != CHAINS)
      $fatal(1, "scan capture: the report has %0d chains and the netlist %0d scan inputs", CHAINS, $bits(dut.scan_in));
    if (patterns < 1 || seed == 0)
      $fatal(1, "scan capture: need at least one pattern and a seed other than 0");
    state = seed;

    file = $fopen(response, "w");
    if (file == 0)
      $fatal(1, "scan capture: cannot write %s", response);
    $fwrite(file, "# scan capture response: %0d patterns, seed %0d, %0d chains\n", patterns, seed, CHAINS);

    // hold the design in test mode with quiet inputs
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
    pulse(1'b1, 1'b1);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    pulse(1'b1, 1'b1);

    $display("scan capture: %0d patterns of %0d shift cycles on %0d chains, seed %0d", patterns, LONGEST, CHAINS, seed);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      // draw the next load, or zeros after the last pattern
      for (int chain = 0; chain < CHAINS; chain++)
        for (int cycle = 0; cycle < LONGEST; cycle++)
          load[chain][cycle] = pattern < patterns ? draw() : 1'b0;

      // load it while the last response comes out
      shift();
      if (pattern > 0)
        for (int chain = 0; chain < CHAINS; chain++)
          $fwrite(file, "%0d %0d %b %b\n", pattern - 1, chain, previous[chain], unload[chain]);
      if (pattern == patterns)
        break;

      // capture once in each domain, core clock first
      scan_en = 1'b0;
      pulse(1'b1, 1'b0);
      pulse(1'b0, 1'b1);
      scan_en = 1'b1;
      previous = load;
      $display("scan capture: pattern %0d captured", pattern);
    end

    $fclose(file);
    $display("scan capture: %0d patterns unloaded into %s", patterns, response);
    $finish;
  end

endmodule
