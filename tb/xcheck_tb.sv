// baltrum-acq unknown-value check

`timescale 1ns/1ps

module xcheck_tb;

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
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic bist_mode;
  wire bist_done;
  wire bist_fail;

  assign ahb_hready = ahb_hreadyout;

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

  // clocks, hclk offset by an odd phase
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    fork
      forever #4.348 core_clk = ~core_clk;
      begin
        #3.701;
        forever #10.417 hclk = ~hclk;
      end
    join_none
  end

  bit checking;
  int unknowns;
  int samples;
  string x_input;

  // control outputs at every edge once both resets have ended
  wire [13:0] control = {dm_valid, dm_frame, ahb_hreadyout, ahb_hresp, irq, bist_done, bist_fail, scan_out};

  task automatic sample_outputs(string clock);
    samples++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("[%0.1f ns] unknown on %s edge: dm_valid %b dm_frame %b hreadyout %b hresp %b irq %b bist_done %b bist_fail %b scan_out %b",
                 $realtime, clock, dm_valid, dm_frame, ahb_hreadyout, ahb_hresp, irq, bist_done, bist_fail, scan_out);
    end
  endtask

  always @(posedge core_clk)
    if (checking)
      sample_outputs("core_clk");

  always @(posedge hclk)
    if (checking)
      sample_outputs("hclk");

  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && unknowns == 0);
    $display("[%0.1f ns] %s 0x%03h: hrdata 0x%08h hresp %b", $realtime, write ? "write" : "read", address,
             ahb_hrdata, ahb_hresp);
  endtask

  initial begin
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fe_valid = 1'b0;
    fe_re = '0;
    fe_im = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;

    // leave one input unknown on request, to show that the check can fail
    if ($value$plusargs("x_input=%s", x_input)) begin
      $display("input %s is left unknown", x_input);
      case (x_input)
        "hresetn": force hresetn = 1'bx;
        "core_rst_n": force core_rst_n = 1'bx;
        "fe_valid": force fe_valid = 1'bx;
        "ahb_hsel": force ahb_hsel = 1'bx;
        "ahb_htrans": force ahb_htrans = 2'bxx;
        "ahb_hsize": force ahb_hsize = 3'bxxx;
        "ahb_hwrite": force ahb_hwrite = 1'bx;
        "bist_mode": force bist_mode = 1'bx;
        "test_mode": force test_mode = 1'bx;
        "scan_en": force scan_en = 1'bx;
        default: $fatal(1, "no such input %s", x_input);
      endcase
    end

    // reset both domains
    $display("[%0.1f ns] phase: reset", $realtime);
    repeat (6) @(posedge hclk);
    $display("[%0.1f ns] outputs in reset: dm_valid %b hreadyout %b irq %b bist_done %b scan_out %b",
             $realtime, dm_valid, ahb_hreadyout, irq, bist_done, scan_out);
    hresetn <= 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // idle bus and samples
    $display("[%0.1f ns] phase: idle", $realtime);
    repeat (400) @(posedge core_clk);

    // short bus access
    $display("[%0.1f ns] phase: bus access", $realtime);
    bus_transfer(1'b0, 12'h000, 32'h0);
    bus_transfer(1'b1, 12'h018, 32'h0000_0A5C);
    bus_transfer(1'b0, 12'h018, 32'h0);
    bus_transfer(1'b0, 12'h008, 32'h0);
    repeat (200) @(posedge core_clk);

    checking = 1'b0;
    if (unknowns == 0) begin
      $display("XCHECK PASS: %0d output samples, none unknown", samples);
    end else begin
      $display("XCHECK FAIL: %0d of %0d output samples unknown", unknowns, samples);
      $error("unknown value on a control output");
    end
    $finish;
  end

endmodule
