// baltrum-acq testbench

`timescale 1ns/1ps

module baltrum_acq_tb;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] NCO_STEP_ADDR = 12'h014;
  localparam logic [11:0] NPSS_CONFIG_ADDR = 12'h018;
  localparam logic [11:0] FRAME_OFFSET_ADDR = 12'h01C;
  localparam logic [11:0] NSSS_START_ADDR = 12'h020;
  localparam logic [11:0] CELL_RANGE_ADDR = 12'h024;
  localparam logic [11:0] PEAK0_ADDR = 12'h030;
  localparam logic [11:0] BEST0_ADDR = 12'h040;
  localparam logic [11:0] RESULT_LAST_ADDR = 12'h05C;

  localparam logic [11:0] RW_ADDR [6] = '{IRQ_ENABLE_ADDR, NCO_STEP_ADDR, NPSS_CONFIG_ADDR,
                                          FRAME_OFFSET_ADDR, NSSS_START_ADDR, CELL_RANGE_ADDR};
  localparam logic [31:0] RW_MASK [6] = '{32'h0000_0007, 32'h00FF_FFFF, 32'h0000_0FFF,
                                          32'h0000_7FFF, 32'h0FFF_0FFF, 32'h01FF_01FF};
  localparam logic [31:0] RW_RESET [6] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h01F7_0000};

  // commands and status bits
  localparam logic [31:0] CMD_NPSS = 32'h1;
  localparam logic [31:0] CMD_NSSS = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;
  localparam logic [31:0] CMD_NCO = 32'h8;
  localparam int ST_READY = 0;
  localparam int ST_NPSS_BUSY = 1;
  localparam int ST_NSSS_BUSY = 2;
  localparam int ST_NPSS_VALID = 6;
  localparam int ST_NSSS_VALID = 7;
  localparam logic [31:0] IRQ_NPSS = 32'h1;
  localparam logic [31:0] IRQ_NSSS = 32'h2;
  localparam logic [31:0] IRQ_CORE = 32'h4;

  localparam int SAMPLE_DEPTH = 1 << 19;
  localparam int FRAME_LENGTH = 19200;
  localparam int LATENCY_LIMIT = 345000;
  localparam int BIST_LIMIT = 16000;
  localparam int BIST_OPERATIONS = 2 * 10 * 512;
  // The two passes run back to back. The release adds two synchronizer edges and the start cycle, and the
  // last read takes four more cycles to its compare and to bist_done.
  localparam int BIST_CYCLES = BIST_OPERATIONS + 7;
  localparam real HCLK_PERIOD = 20.834;
  // The aborted search's last bin update falls within two cycles of the next start over these delays, so one of
  // them puts it in the start's own cycle. Each delay counts core cycles from an hclk edge to the last sample,
  // and the start is written 8 hclk edges after that edge.
  localparam int LAST_SAMPLE_FIRST_DELAY = 4;
  localparam int LAST_SAMPLE_LAST_DELAY = 8;
  localparam int START_DELAY_HCLK = 8;
  localparam string CASES = "tests/cases/";

  typedef enum int {OKAY, ERROR, DROPPED} response_t;

  // ports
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

  // the only slave on the bus, so its own hreadyout closes the loop
  logic hready_low;
  assign ahb_hready = ahb_hreadyout && !hready_low;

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

  // run state
  string test_name;
  int seed;
  int error_count;
  bit checks_on;
  real core_period;
  real core_half;
  real hclk_phase;
  int lanes;

  task automatic fail(string text);
    error_count++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endtask

  task automatic phase(string text);
    $display("[%0.1f ns] phase: %s", $realtime, text);
  endtask

  task automatic note(string text);
    $display("[%0.1f ns]   %s", $realtime, text);
  endtask

  task automatic check_equal(string label, logic [63:0] actual, logic [63:0] expected);
    if (actual === expected)
      $display("[%0.1f ns]   check %s: %0d (0x%0h), expected %0d, ok", $realtime, label, actual, actual, expected);
    else
      fail($sformatf("%s: 0x%0h, expected 0x%0h", label, actual, expected));
  endtask

  task automatic check_true(string label, bit condition, string detail = "");
    if (condition)
      $display("[%0.1f ns]   check %s: %s ok", $realtime, label, detail);
    else
      fail($sformatf("%s: %s", label, detail));
  endtask

  // vector memories
  logic [24:0] sample_mem [SAMPLE_DEPTH];
  logic [24:0] pt_mem [4096];
  logic [25:0] pt_dm_mem [4096];
  logic [32:0] word_mem [64];
  int sample_count;

  task automatic load_samples(string name);
    foreach (sample_mem[i])
      sample_mem[i] = '1;
    $readmemh({CASES, name}, sample_mem);
    sample_count = 0;
    while (sample_count < SAMPLE_DEPTH && !sample_mem[sample_count][24])
      sample_count++;
    note($sformatf("loaded %0d samples from %s", sample_count, name));
    if (sample_count == 0)
      fail($sformatf("no samples in %s", name));
  endtask

  task automatic load_words(string name, int expected_count);
    int count;
    foreach (word_mem[i])
      word_mem[i] = '1;
    $readmemh({CASES, name}, word_mem);
    count = 0;
    while (count < 64 && !word_mem[count][32])
      count++;
    note($sformatf("loaded %0d words from %s", count, name));
    if (count != expected_count)
      fail($sformatf("%s holds %0d words, expected %0d", name, count, expected_count));
  endtask

  task automatic load_passthrough();
    int count;
    foreach (pt_mem[i])
      pt_mem[i] = '1;
    foreach (pt_dm_mem[i])
      pt_dm_mem[i] = '1;
    $readmemh({CASES, "passthrough.in.hex"}, pt_mem);
    $readmemh({CASES, "passthrough.dm.hex"}, pt_dm_mem);
    count = 0;
    foreach (pt_mem[i])
      if (!pt_mem[i][24] && !pt_dm_mem[i][25])
        count++;
    if (count != 4096)
      fail($sformatf("passthrough vectors hold %0d complete lines, expected 4096", count));
  endtask

  // sample acceptance as the interface defines it
  logic [1:0] release_count;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      release_count <= 2'd0;
    else if (release_count != 2'd3)
      release_count <= release_count + 2'd1;
  wire accepting = core_rst_n && release_count >= 2'd2;
  wire accept_now = accepting && fe_valid;

  // streamer settings
  bit stream_on;
  bit stream_from_pt;
  int stream_pos;
  int stream_end;
  int valid_percent;
  int expect_mode;
  int index_base;
  int frame_offset_expected;
  int offer_pos;
  int watch_pos;
  longint watch_cycle;

  // output scoreboard
  longint core_cycle;
  longint sb_cycle [$];
  int sb_pos [$];
  int sb_mode [$];
  int sb_base [$];
  int sb_frame_offset [$];
  logic [23:0] sb_sample [$];
  int dm_count;
  int dm_compared;
  int frame_count;
  longint accepted_total;
  logic irq_core_seen;
  longint irq_rise_cycle;
  int irq_rises;

  function automatic logic [11:0] unity_gain(logic [11:0] value);
    int product;
    product = ($signed(value) * 2047 + 1024) >>> 11;
    return 12'(product);
  endfunction

  always @(posedge core_clk) begin : stream_and_check
    longint cycle;
    int position;
    int mode;
    int base;
    int offset;
    logic [23:0] sample;
    logic [24:0] expected;
    logic [24:0] actual;
    bit offer;
    core_cycle++;

    // irq as seen from the core clock
    if (irq === 1'b1 && irq_core_seen !== 1'b1) begin
      irq_rise_cycle = core_cycle;
      irq_rises++;
    end
    irq_core_seen = irq;

    // output register
    if (!core_rst_n) begin
      if (checks_on && (dm_valid !== 1'b0 || dm_frame !== 1'b0))
        fail($sformatf("dm_valid %b dm_frame %b while core_rst_n is low", dm_valid, dm_frame));
      sb_cycle.delete();
      sb_pos.delete();
      sb_mode.delete();
      sb_base.delete();
      sb_frame_offset.delete();
      sb_sample.delete();
    end else if (checks_on) begin
      if (dm_valid === 1'b1) begin
        dm_count++;
        if (dm_frame)
          frame_count++;
        if (sb_cycle.size() == 0) begin
          fail($sformatf("dm_valid at core cycle %0d with no accepted sample 5 cycles before", core_cycle));
        end else begin
          cycle = sb_cycle.pop_front();
          position = sb_pos.pop_front();
          mode = sb_mode.pop_front();
          base = sb_base.pop_front();
          offset = sb_frame_offset.pop_front();
          sample = sb_sample.pop_front();
          if (core_cycle - cycle != 6)
            fail($sformatf("sample accepted at core cycle %0d left at cycle %0d, latency %0d register edges, expected 5",
                           cycle, core_cycle - 1, core_cycle - 1 - cycle));
          actual = {dm_frame, dm_im, dm_re};
          expected = 'x;
          if (mode == 1 && position >= base)
            expected = pt_dm_mem[position - base][24:0];
          else if (mode == 2 && position >= base)
            expected = {(position - base) % FRAME_LENGTH == offset, unity_gain(sample[23:12]), unity_gain(sample[11:0])};
          if (mode == 1 || mode == 2) begin
            dm_compared++;
            if (actual !== expected)
              fail($sformatf("stream index %0d: dm {frame, im, re} = 0x%07h, expected 0x%07h",
                             position - base, actual, expected));
          end else if (mode == 3 && position >= base) begin
            dm_compared++;
            if (dm_frame !== ((position - base) % FRAME_LENGTH == offset))
              fail($sformatf("stream index %0d: dm_frame %b, frame offset %0d", position - base, dm_frame, offset));
          end
        end
      end else if (dm_valid !== 1'b0) begin
        fail($sformatf("dm_valid is %b", dm_valid));
      end
      if (sb_cycle.size() > 0 && core_cycle - sb_cycle[0] > 6)
        fail($sformatf("sample accepted at core cycle %0d has not left after 5 cycles", sb_cycle[0]));
    end

    // accepted sample
    if (accept_now) begin
      accepted_total++;
      sb_cycle.push_back(core_cycle);
      sb_pos.push_back(offer_pos);
      sb_mode.push_back(expect_mode);
      sb_base.push_back(index_base);
      sb_frame_offset.push_back(frame_offset_expected);
      sb_sample.push_back({fe_im, fe_re});
      if (offer_pos == watch_pos)
        watch_cycle = core_cycle;
      if (offer_pos == stream_pos)
        stream_pos++;
    end

    // next offer
    offer = stream_on && stream_pos < stream_end && ($urandom_range(99) < valid_percent);
    if (offer) begin
      sample = stream_from_pt ? pt_mem[stream_pos % 4096][23:0] : sample_mem[stream_pos][23:0];
      fe_valid <= 1'b1;
      fe_re <= sample[11:0];
      fe_im <= sample[23:12];
      offer_pos <= stream_pos;
    end else begin
      fe_valid <= 1'b0;
      fe_re <= 12'($urandom);
      fe_im <= 12'($urandom);
      offer_pos <= -1;
    end
  end

  task automatic start_stream(int first, int last, int percent, int mode, bit from_pt = 0);
    stream_on = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    stream_from_pt = from_pt;
    stream_pos = first;
    stream_end = last;
    valid_percent = percent;
    expect_mode = mode;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_stream_done(int limit_cycles);
    int cycles;
    cycles = 0;
    while (stream_pos < stream_end && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (stream_pos < stream_end)
      fail($sformatf("stream stalled at position %0d of %0d", stream_pos, stream_end));
    stream_on = 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // AHB-Lite master
  logic data_phase;
  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];

  task automatic bus_idle_signals();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'd2;
  endtask

  // bus requests
  bit bus_request;
  bit request_cycle_only;
  int request_count;
  bit request_select;
  logic [1:0] request_trans;
  bit request_hold;
  bit request_write [2];
  logic [11:0] request_address [2];
  logic [31:0] request_wdata [2];
  logic [2:0] request_size [2];
  int request_check;
  string request_label;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  logic [31:0] reply_rdata [2];
  response_t reply_response [2];
  int reply_waits [2];
  realtime reply_accepted_at;
  logic reply_hreadyout;
  logic reply_hresp;

  // Drive the bus from this always block alone. Verilator runs a nonblocking assignment in an initial
  // block, or in a task called from one, as a blocking one, so the design could take it at the same edge.
  always begin : bus_server
    bit error_seen;
    wait (bus_request);
    for (int k = 0; k < 2; k++) begin
      reply_waits[k] = 0;
      reply_rdata[k] = '0;
      reply_response[k] = DROPPED;
    end
    reply_accepted_at = -1.0;

    if (request_cycle_only) begin
      // drive one bus cycle that starts no transfer, then look at the cycle after it
      ahb_hsel <= request_select;
      ahb_haddr <= request_address[0];
      ahb_htrans <= request_trans;
      ahb_hwrite <= request_write[0];
      ahb_hsize <= request_size[0];
      hready_low <= request_hold;
      @(posedge hclk);
      bus_idle_signals();
      hready_low <= 1'b0;
      ahb_hwdata <= request_wdata[0];
      @(posedge hclk);
      reply_hreadyout = ahb_hreadyout;
      reply_hresp = ahb_hresp;
    end else begin
      // address phase
      ahb_hsel <= 1'b1;
      ahb_haddr <= request_address[0];
      ahb_htrans <= 2'b10;
      ahb_hwrite <= request_write[0];
      ahb_hsize <= request_size[0];
      @(posedge hclk);
      while (hresetn && !ahb_hready)
        @(posedge hclk);
      reply_accepted_at = $realtime;

      // data phases, each under the address phase of the next transfer
      for (int k = 0; k < request_count; k++) begin
        if (k + 1 < request_count) begin
          ahb_hsel <= 1'b1;
          ahb_haddr <= request_address[k + 1];
          ahb_htrans <= 2'b10;
          ahb_hwrite <= request_write[k + 1];
          ahb_hsize <= request_size[k + 1];
        end else begin
          bus_idle_signals();
        end
        ahb_hwdata <= request_write[k] ? request_wdata[k] : $urandom;
        error_seen = 1'b0;
        while (hresetn) begin
          @(posedge hclk);
          if (!hresetn)
            break;
          if (ahb_hreadyout) begin
            reply_rdata[k] = ahb_hrdata;
            reply_response[k] = ahb_hresp ? ERROR : OKAY;
            if (reply_response[k] == ERROR && !error_seen)
              fail($sformatf("ERROR response at 0x%03h without its first cycle", request_address[k]));
            break;
          end
          if (ahb_hresp) begin
            if (error_seen)
              fail($sformatf("first ERROR cycle at 0x%03h lasts more than one cycle", request_address[k]));
            error_seen = 1'b1;
          end else if (error_seen) begin
            fail($sformatf("hresp fell during the ERROR response at 0x%03h", request_address[k]));
          end
          reply_waits[k]++;
          if (reply_waits[k] > 2000) begin
            fail($sformatf("transfer to 0x%03h hangs with hreadyout low", request_address[k]));
            break;
          end
        end
        if (!hresetn) begin
          if (k + 1 < request_count)
            bus_idle_signals();
          break;
        end
      end
      ahb_hwdata <= $urandom;
    end

    // plain register access: OKAY with no wait state, then an optional compare
    if (request_check > 0 && (reply_response[0] != OKAY || reply_waits[0] != 0))
      fail($sformatf("%s 0x%03h: response %s after %0d wait states, expected OKAY with none",
                     request_write[0] ? "write to" : "read of", request_address[0], reply_response[0].name(),
                     reply_waits[0]));
    if (request_check == 2) begin
      if ((reply_rdata[0] & request_mask) === (request_expected & request_mask))
        $display("[%0.1f ns]   check %s (0x%03h): 0x%08h, expected 0x%08h under mask 0x%08h, ok",
                 $realtime, request_label, request_address[0], reply_rdata[0], request_expected, request_mask);
      else
        fail($sformatf("%s (0x%03h): 0x%08h, expected 0x%08h under mask 0x%08h",
                       request_label, request_address[0], reply_rdata[0], request_expected, request_mask));
    end
    bus_request = 1'b0;
  end

  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, int check);
    request_cycle_only = 1'b0;
    request_count = 1;
    request_write[0] = write;
    request_address[0] = address;
    request_wdata[0] = wdata;
    request_size[0] = size;
    request_check = check;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata,
                              output response_t response, output int waits);
    bus_access(write, address, wdata, size, 0);
    rdata = reply_rdata[0];
    response = reply_response[0];
    waits = reply_waits[0];
  endtask

  // command write with a register write queued in its data phase
  task automatic write_behind_command(input logic [31:0] value, input logic [11:0] address,
                                      input logic [31:0] data, output response_t command_response,
                                      output int command_waits, output response_t queued_response,
                                      output int queued_waits);
    request_cycle_only = 1'b0;
    request_count = 2;
    request_write[0] = 1'b1;
    request_address[0] = CTRL_ADDR;
    request_wdata[0] = value;
    request_size[0] = 3'd2;
    request_write[1] = 1'b1;
    request_address[1] = address;
    request_wdata[1] = data;
    request_size[1] = 3'd2;
    request_check = 0;
    bus_request = 1'b1;
    wait (!bus_request);
    command_response = reply_response[0];
    command_waits = reply_waits[0];
    queued_response = reply_response[1];
    queued_waits = reply_waits[1];
  endtask

  // write cycle that the slave must not take as a transfer
  task automatic bus_cycle(input bit select, input logic [1:0] trans, input bit hold, input logic [11:0] address,
                           input logic [31:0] wdata, output logic hreadyout, output logic hresp);
    request_cycle_only = 1'b1;
    request_select = select;
    request_trans = trans;
    request_hold = hold;
    request_write[0] = 1'b1;
    request_address[0] = address;
    request_wdata[0] = wdata;
    request_size[0] = 3'd2;
    request_check = 0;
    bus_request = 1'b1;
    wait (!bus_request);
    hreadyout = reply_hreadyout;
    hresp = reply_hresp;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    bus_access(1'b1, address, data, 3'd2, 1);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bus_access(1'b0, address, '0, 3'd2, 1);
    data = reply_rdata[0];
  endtask

  task automatic check_reg(string label, logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    request_label = label;
    request_expected = expected;
    request_mask = mask;
    bus_access(1'b0, address, '0, 3'd2, 2);
  endtask

  task automatic command(logic [31:0] value, output response_t response, output int waits);
    logic [31:0] rdata;
    bus_transfer(1'b1, CTRL_ADDR, value, 3'd2, rdata, response, waits);
  endtask

  task automatic command_expect(string label, logic [31:0] value, response_t expected);
    response_t response;
    int waits;
    command(value, response, waits);
    if (response == expected)
      $display("[%0.1f ns]   check %s (CTRL = 0x%0h): %s after %0d wait states, ok",
               $realtime, label, value, response.name(), waits);
    else
      fail($sformatf("%s (CTRL = 0x%0h): %s after %0d wait states, expected %s",
                     label, value, response.name(), waits, expected.name()));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(STATUS_ADDR, status);
  endtask

  task automatic wait_core_ready(string label, int max_reads = 40);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (!status[ST_READY] && reads < max_reads);
    check_true({label, ": STATUS.core_ready rises"}, status[ST_READY],
               $sformatf("after %0d STATUS reads", reads));
  endtask

  task automatic wait_irq(string label, int limit_cycles);
    int cycles;
    cycles = 0;
    while (irq !== 1'b1 && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check_true({label, ": irq rises"}, irq === 1'b1, $sformatf("after %0d core cycles", cycles));
  endtask

  task automatic wait_irq_status(string label, logic [31:0] bits, int limit_cycles);
    logic [31:0] value;
    int cycles;
    cycles = 0;
    do begin
      read_reg(IRQ_STATUS_ADDR, value);
      wait_core_cycles(50);
      cycles += 55;
    end while ((value & bits) != bits && cycles < limit_cycles);
    check_true({label, ": IRQ_STATUS event"}, (value & bits) == bits,
               $sformatf("IRQ_STATUS 0x%0h, waited for 0x%0h, %0d core cycles", value, bits, cycles));
  endtask

  task automatic expect_irq(string label, bit level);
    int edges;
    edges = 0;
    while (irq !== level && edges < 2) begin
      @(posedge hclk);
      edges++;
    end
    check_true(label, irq === level, $sformatf("irq %b after %0d hclk edges, expected %b", irq, edges, level));
  endtask

  task automatic check_irq_level(string label);
    logic [31:0] status_first;
    logic [31:0] status_second;
    logic [31:0] enable;
    read_reg(IRQ_STATUS_ADDR, status_first);
    read_reg(IRQ_ENABLE_ADDR, enable);
    read_reg(IRQ_STATUS_ADDR, status_second);
    @(posedge hclk);
    if (status_first == status_second)
      check_true({label, ": irq follows IRQ_STATUS & IRQ_ENABLE"}, irq === |(status_second[2:0] & enable[2:0]),
                 $sformatf("irq %b, IRQ_STATUS 0x%0h, IRQ_ENABLE 0x%0h", irq, status_second, enable));
  endtask

  // resets
  task automatic reset_all();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    hresetn <= #1ps 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge hclk);
    wait_core_ready("reset release");
  endtask

  task automatic pulse_core_reset(int hclk_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic check_reset_values(string label, bit skip_npss_config = 0);
    logic [31:0] data;
    read_reg(ID_ADDR, data);
    check_true({label, ": ID"}, data[31:16] == 16'hBA17 && data[15:8] == 8'h00 && data[7:0] != 8'h00,
               $sformatf("0x%08h against 0xBA17_00LL", data));
    check_reg({label, ": STATUS"}, STATUS_ADDR, 32'h0, 32'hFFFF_FFFE);
    check_reg({label, ": IRQ_STATUS"}, IRQ_STATUS_ADDR, 32'h0);
    check_reg({label, ": CTRL reads 0"}, CTRL_ADDR, 32'h0);
    for (int r = 0; r < 6; r++)
      if (!(skip_npss_config && RW_ADDR[r] == NPSS_CONFIG_ADDR))
        check_reg($sformatf("%s: RW register", label), RW_ADDR[r], RW_RESET[r]);
    for (logic [11:0] a = PEAK0_ADDR; a <= RESULT_LAST_ADDR; a += 4)
      check_reg($sformatf("%s: result register", label), a, 32'h0);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    read_reg(ID_ADDR, data);
    lanes = data[7:0];
    note($sformatf("ID 0x%08h, %0d lanes", data, lanes));
    if (lanes == 0) begin
      fail("ID.LANES is 0");
      lanes = 1;
    end
  endtask

  // result comparison
  task automatic compare_words(string label, logic [11:0] first_address, int count);
    for (int k = 0; k < count; k++)
      check_reg($sformatf("%s word %0d", label, k), first_address + 12'(4 * k), word_mem[k][31:0]);
  endtask

  task automatic check_best_four(string label);
    logic [31:0] best [4];
    logic [31:0] score [4];
    for (int r = 0; r < 4; r++) begin
      read_reg(BEST0_ADDR + 12'(8 * r), best[r]);
      read_reg(BEST0_ADDR + 12'(8 * r + 4), score[r]);
    end
    for (int r = 0; r < 4; r++) begin
      check_true($sformatf("%s: BEST%0d valid", label, r), best[r][31], $sformatf("0x%08h", best[r]));
      if (r > 0)
        check_true($sformatf("%s: SCORE%0d not above SCORE%0d", label, r, r - 1), score[r] <= score[r - 1],
                   $sformatf("%0d after %0d", score[r], score[r - 1]));
      for (int q = 0; q < r; q++)
        check_true($sformatf("%s: BEST%0d and BEST%0d differ in hypothesis", label, q, r),
                   {best[q][8:0], best[q][17:16]} != {best[r][8:0], best[r][17:16]},
                   $sformatf("cell %0d phase %0d against cell %0d phase %0d",
                             best[q][8:0], best[q][17:16], best[r][8:0], best[r][17:16]));
    end
  endtask

  // NPSS search on the loaded samples, from an idle core
  task automatic npss_search(string label, logic [31:0] nco_step, logic [31:0] config_word,
                             logic [31:0] frame_offset, int percent);
    int frames;
    int length;
    logic [31:0] status;
    frames = config_word[7:0] + 1;
    length = (256 + 2400 * frames) * 8;
    check_true({label, ": sample file length"}, sample_count == length,
               $sformatf("%0d samples for %0d frames, expected %0d", sample_count, frames, length));
    write_reg(NCO_STEP_ADDR, nco_step);
    write_reg(NPSS_CONFIG_ADDR, config_word);
    write_reg(FRAME_OFFSET_ADDR, frame_offset);
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS);
    command_expect({label, ": NPSS_START"}, CMD_NPSS, OKAY);
    read_status(status);
    check_true({label, ": STATUS after start"},
               status[ST_NPSS_BUSY] && !status[ST_NSSS_BUSY] && !status[ST_NPSS_VALID] && status[5:4] == 2'd0,
               $sformatf("0x%08h: npss_busy set, nsss_busy, npss_valid and nsss_phase clear", status));
    index_base = 0;
    frame_offset_expected = frame_offset;
    start_stream(0, sample_count, percent, 3);
    wait_stream_done(sample_count * 400 / percent + 1000);
    check_true({label, ": no done event before the scan"}, irq === 1'b0, $sformatf("irq %b", irq));
    wait_irq({label, ": npss_done"}, 40000);
    check_reg({label, ": IRQ_STATUS"}, IRQ_STATUS_ADDR, IRQ_NPSS);
    read_status(status);
    check_true({label, ": STATUS after done"},
               !status[ST_NPSS_BUSY] && status[ST_NPSS_VALID] && status[ST_READY],
               $sformatf("0x%08h: npss_busy clear, npss_valid and core_ready set", status));
    check_irq_level(label);
    write_reg(IRQ_STATUS_ADDR, IRQ_NPSS);
    check_reg({label, ": IRQ_STATUS cleared"}, IRQ_STATUS_ADDR, 32'h0);
    expect_irq({label, ": irq falls after the clear"}, 1'b0);
  endtask

  // short sweep that leaves STATUS.nsss_valid set, right after a core reset
  task automatic make_nsss_result(string label);
    logic [31:0] status;
    pulse_core_reset(5);
    wait_core_ready({label, ": core reset before a short sweep"});
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(NCO_STEP_ADDR, 32'h0);
    write_reg(NSSS_START_ADDR, 32'h0);
    write_reg(CELL_RANGE_ADDR, 32'h0);
    command_expect({label, ": NSSS_START of a one-cell sweep"}, CMD_NSSS, OKAY);
    index_base = 0;
    start_stream(0, 4096, 100, 0, 1);
    wait_stream_done(6000);
    wait_irq_status({label, ": short sweep"}, IRQ_NSSS, 60000);
    read_status(status);
    check_true({label, ": STATUS.nsss_valid set"}, status[ST_NSSS_VALID] && !status[ST_NSSS_BUSY],
               $sformatf("0x%08h", status));
    write_reg(IRQ_STATUS_ADDR, 32'h7);
  endtask

  // command write with a reset asserted after delay_ns from the edge before its address phase
  task automatic reset_during_command(string label, real delay_ns, bit core_reset, bit host_reset, bit strict,
                                      output response_t response);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] irq_status;
    int waits;
    bit held;
    bit early;
    bit valid_before;
    realtime reset_at;
    realtime accepted_at;
    read_status(status);
    valid_before = status[ST_NSSS_VALID];
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    @(posedge hclk);
    held = 1'b0;
    fork
      bus_transfer(1'b1, CTRL_ADDR, CMD_NSSS, 3'd2, rdata, response, waits);
      begin
        #(delay_ns);
        reset_at = $realtime;
        held = data_phase && !ahb_hreadyout;
        if (core_reset)
          core_rst_n = 1'b0;
        if (host_reset)
          hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        if (host_reset)
          hresetn <= #1ps 1'b1;
        if (core_reset) begin
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      end
    join
    accepted_at = reply_accepted_at;
    note($sformatf("%s: reset at %0.1f ns, %0.1f ns into the data phase, command %s, response %s after %0d wait states",
                   label, delay_ns, reset_at - accepted_at, held ? "held" : "not held", response.name(),
                   waits));
    @(posedge hclk);
    wait_core_ready(label);
    wait_core_cycles(400);
    read_status(status);
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true({label, ": no command runs after the release"},
               !status[ST_NPSS_BUSY] && !status[ST_NSSS_BUSY] && status[5:4] == 2'd0,
               $sformatf("STATUS 0x%08h", status));
    check_true({label, ": no done event"}, irq_status[1:0] == 2'b00, $sformatf("IRQ_STATUS 0x%08h", irq_status));
    if (host_reset) begin
      check_true({label, ": bus reset values"}, status[7:1] == 7'h0 && irq_status == 32'h0,
                 $sformatf("STATUS 0x%08h IRQ_STATUS 0x%08h", status, irq_status));
      check_true({label, ": transfer dropped or completed"}, response != ERROR || !held,
                 $sformatf("response %s", response.name()));
    end else begin
      check_true({label, ": nsss_valid set before the command"}, valid_before, "");
      check_true({label, ": IRQ_STATUS.core_reset set"}, irq_status[2], $sformatf("IRQ_STATUS 0x%08h", irq_status));
      if (response == OKAY)
        check_true({label, ": OKAY took effect"}, !status[ST_NSSS_VALID],
                   $sformatf("STATUS 0x%08h, nsss_valid must be cleared by the accepted start", status));
      else if (response == ERROR)
        check_true({label, ": ERROR had no effect"}, status[ST_NSSS_VALID],
                   $sformatf("STATUS 0x%08h, nsss_valid must still be set", status));
      else
        fail({label, ": transfer dropped without a bus reset"});

      // require ERROR when the core was in reset before the request could reach it
      early = accepted_at < 0.0 || reset_at < accepted_at + HCLK_PERIOD;
      if (strict && early)
        check_true({label, ": command ends with ERROR"}, response == ERROR,
                   $sformatf("response %s, core_rst_n fell %0.1f ns into the data phase",
                             response.name(), reset_at - accepted_at));
    end
    write_reg(IRQ_STATUS_ADDR, 32'h7);
  endtask

  // one BIST from a core reset, back in func mode afterwards
  task automatic bist_pass(string label, output longint cycles);
    longint released;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge core_clk);
    bist_mode = 1'b1;
    repeat (8) @(negedge core_clk);
    check_true({label, ": bist_done low in reset"}, bist_done === 1'b0, $sformatf("bist_done %b", bist_done));
    core_rst_n = 1'b1;
    released = core_cycle;
    while (bist_done !== 1'b1 && core_cycle - released < BIST_LIMIT + 10)
      @(posedge core_clk);
    cycles = core_cycle - released;
    check_true({label, ": bist_done within 16,000 cycles"}, bist_done === 1'b1 && cycles <= BIST_LIMIT,
               $sformatf("bist_done %b after %0d core cycles", bist_done, cycles));
    check_equal({label, ": cycles from the release to bist_done"}, cycles, BIST_CYCLES);
    check_true({label, ": bist_fail"}, bist_fail === 1'b0, $sformatf("bist_fail %b", bist_fail));
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge core_clk);
    bist_mode = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready(label);
  endtask

  // run: workload
  task automatic run_workload();
    logic [31:0] status;
    int s0;
    int s1;
    int last_decimated;
    longint latency;
    phase("reset");
    reset_all();
    read_lanes();
    load_words("workload.cfg.hex", 3);
    load_samples("workload.in.hex");
    s0 = word_mem[1][11:0];
    s1 = word_mem[1][27:16];
    last_decimated = 256 + ((s0 > s1) ? s0 : s1) + 239;
    watch_pos = last_decimated * 8 + 7;
    check_true("workload: file covers both capture windows", sample_count > watch_pos,
               $sformatf("%0d samples, last capture sample at index %0d", sample_count, watch_pos));

    phase("configure and start the sweep");
    write_reg(NCO_STEP_ADDR, word_mem[0][31:0]);
    write_reg(NSSS_START_ADDR, word_mem[1][31:0]);
    write_reg(CELL_RANGE_ADDR, word_mem[2][31:0]);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NSSS);
    command_expect("workload: NSSS_START", CMD_NSSS, OKAY);
    read_status(status);
    check_true("workload: STATUS after start", status[ST_NSSS_BUSY] && !status[ST_NSSS_VALID],
               $sformatf("0x%08h", status));

    phase("stream the workload at one sample per cycle");
    index_base = 0;
    frame_offset_expected = 0;
    watch_cycle = -1;
    start_stream(0, sample_count, 100, 3);
    wait_stream_done(sample_count + 1000);
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[5:4] == 2'd3 || !status[ST_NSSS_BUSY])
        break;
      wait_core_cycles(500);
    end
    check_true("workload: STATUS.nsss_phase reaches the sweep", status[5:4] == 2'd3, $sformatf("0x%08h", status));

    phase("wait for nsss_done");
    wait_irq("workload: nsss_done", LATENCY_LIMIT + 20000);
    @(negedge core_clk);
    latency = irq_rise_cycle - watch_cycle;
    $display("FIGURE nsss_latency_cycles %0d", latency);
    check_true("workload: nsss latency", watch_cycle > 0 && latency > 0 && latency <= LATENCY_LIMIT,
               $sformatf("%0d core cycles from the last capture sample to irq, limit %0d", latency, LATENCY_LIMIT));

    phase("compare the best four");
    load_words("workload.exp.hex", 8);
    compare_words("workload: best four", BEST0_ADDR, 8);
    check_best_four("workload");
    read_status(status);
    check_true("workload: STATUS after done", !status[ST_NSSS_BUSY] && status[ST_NSSS_VALID] && status[5:4] == 2'd0,
               $sformatf("0x%08h", status));
    check_reg("workload: IRQ_STATUS", IRQ_STATUS_ADDR, IRQ_NSSS);
    check_irq_level("workload");
    write_reg(IRQ_STATUS_ADDR, IRQ_NSSS);
    expect_irq("workload: irq falls after the clear", 1'b0);
  endtask

  // run: npss
  task automatic run_npss();
    logic [31:0] config_words [6];
    phase("reset");
    reset_all();
    load_words("npss.cfg.hex", 6);
    for (int k = 0; k < 6; k++)
      config_words[k] = word_mem[k][31:0];

    phase("search 1");
    load_samples("npss1.in.hex");
    npss_search("npss search 1", config_words[0], config_words[1], config_words[2], 100);
    load_words("npss1.exp.hex", 4);
    compare_words("npss search 1: peaks", PEAK0_ADDR, 4);

    phase("search 2 without reset");
    load_samples("npss2.in.hex");
    npss_search("npss search 2", config_words[3], config_words[4], config_words[5], 100);
    load_words("npss2.exp.hex", 4);
    compare_words("npss search 2: peaks", PEAK0_ADDR, 4);
  endtask

  // acquire: start a search on the first part of the stream
  task automatic acquire_search_start(string label, logic [31:0] step, logic [31:0] config_word,
                                      logic [31:0] frame_offset, int length);
    write_reg(NCO_STEP_ADDR, step);
    write_reg(NPSS_CONFIG_ADDR, config_word);
    write_reg(FRAME_OFFSET_ADDR, frame_offset);
    frame_offset_expected = frame_offset;
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_NSSS);
    command_expect({label, ": NPSS_START"}, CMD_NPSS, OKAY);
    index_base = 0;
    start_stream(0, length, 100, 3);
  endtask

  // acquire: start a sweep on the rest of the stream
  task automatic acquire_sweep_start(string label, logic [31:0] step, logic [31:0] starts, logic [31:0] cells,
                                     int first);
    write_reg(NCO_STEP_ADDR, step);
    write_reg(NSSS_START_ADDR, starts);
    write_reg(CELL_RANGE_ADDR, cells);
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_NSSS);
    command_expect({label, ": NSSS_START"}, CMD_NSSS, OKAY);
    start_stream(first, sample_count, 100, 3);
  endtask

  // state after an ABORT: idle, no done event, irq low
  task automatic check_aborted(string label, logic [31:0] valid_bits);
    logic [31:0] status;
    logic [31:0] irq_status;
    read_status(status);
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true({label, ": core idle"}, status[ST_READY] && status[2:1] == 2'b00 && status[5:4] == 2'd0,
               $sformatf("STATUS 0x%08h", status));
    check_true({label, ": result valid bits"}, (status & 32'hC0) == valid_bits,
               $sformatf("STATUS 0x%08h, expected npss_valid and nsss_valid 0x%02h", status, valid_bits));
    check_true({label, ": no done event"}, irq_status[1:0] == 2'b00 && irq === 1'b0,
               $sformatf("IRQ_STATUS 0x%08h irq %b", irq_status, irq));
  endtask

  // run: acquire
  task automatic run_acquire();
    logic [31:0] best;
    logic [31:0] status;
    logic [31:0] npss_words [3];
    logic [31:0] nsss_words [3];
    int npss_length;
    int sweep_cycles;
    int polls;
    phase("reset");
    reset_all();
    read_lanes();
    load_samples("acquire.in.hex");
    load_words("acquire.nsss.cfg.hex", 3);
    for (int k = 0; k < 3; k++)
      nsss_words[k] = word_mem[k][31:0];
    load_words("acquire.npss.cfg.hex", 3);
    for (int k = 0; k < 3; k++)
      npss_words[k] = word_mem[k][31:0];
    npss_length = (256 + 2400 * (npss_words[1][7:0] + 1)) * 8;
    check_true("acquire: stream longer than the NPSS part", sample_count > npss_length,
               $sformatf("%0d samples, NPSS part %0d", sample_count, npss_length));
    sweep_cycles = 6 * ((4 * (nsss_words[2][24:16] - nsss_words[2][8:0] + 1) + lanes - 1) / lanes) * 132;

    phase("ABORT of a search in its second frame, samples still streaming");
    acquire_search_start("acquire: first search", npss_words[0], npss_words[1], npss_words[2], npss_length);
    wait_core_cycles(8 * (256 + 2400 + 1200));
    read_status(status);
    check_true("acquire: first search accumulating", status[ST_NPSS_BUSY], $sformatf("STATUS 0x%08h", status));
    command_expect("acquire: ABORT of the search", CMD_ABORT, OKAY);
    check_aborted("acquire: right after the ABORT", 32'h0);
    wait_core_cycles(4000);
    stop_stream();
    check_aborted("acquire: 4,000 cycles after the ABORT", 32'h0);

    phase("search after the ABORT");
    acquire_search_start("acquire: second search", npss_words[0], npss_words[1], npss_words[2], npss_length);
    wait_stream_done(npss_length + 1000);
    check_true("acquire: no done event before the scan", irq === 1'b0, $sformatf("irq %b", irq));
    wait_irq("acquire: npss_done", 40000);
    load_words("acquire.npss.exp.hex", 4);
    compare_words("acquire: peaks after the ABORT", PEAK0_ADDR, 4);

    phase("ABORT of a sweep in mid-pass");
    acquire_sweep_start("acquire: first sweep", nsss_words[0], nsss_words[1], nsss_words[2], npss_length);
    wait_stream_done(sample_count - npss_length + 1000);
    polls = 0;
    do begin
      read_status(status);
      wait_core_cycles(100);
      polls++;
    end while (status[5:4] != 2'd3 && status[ST_NSSS_BUSY] && polls < 400);
    check_true("acquire: first sweep reaches its passes", status[5:4] == 2'd3, $sformatf("STATUS 0x%08h", status));
    wait_core_cycles(sweep_cycles / 2);
    read_status(status);
    check_true("acquire: first sweep still in its passes", status[5:4] == 2'd3 && status[ST_NSSS_BUSY],
               $sformatf("STATUS 0x%08h", status));
    command_expect("acquire: ABORT of the sweep", CMD_ABORT, OKAY);
    check_aborted("acquire: right after the ABORT of the sweep", 32'h40);
    wait_core_cycles(sweep_cycles);
    check_aborted("acquire: a sweep's length after the ABORT", 32'h40);
    for (logic [11:0] a = BEST0_ADDR; a <= RESULT_LAST_ADDR; a += 4)
      check_reg("acquire: best-four register keeps its reset value", a, 32'h0);
    compare_words("acquire: peaks kept through the aborted sweep", PEAK0_ADDR, 4);

    phase("search and sweep after the aborted sweep");
    acquire_search_start("acquire: third search", npss_words[0], npss_words[1], npss_words[2], npss_length);
    wait_stream_done(npss_length + 1000);
    wait_irq("acquire: npss_done", 40000);
    compare_words("acquire: peaks after the aborted sweep", PEAK0_ADDR, 4);
    acquire_sweep_start("acquire: second sweep", nsss_words[0], nsss_words[1], nsss_words[2], npss_length);
    wait_irq("acquire: nsss_done", sample_count - npss_length + 200000);
    stream_on = 1'b0;
    note($sformatf("acquire: nsss_done after stream position %0d of %0d", stream_pos, sample_count));
    load_words("acquire.nsss.exp.hex", 8);
    compare_words("acquire: best four", BEST0_ADDR, 8);
    read_reg(BEST0_ADDR, best);
    check_true("acquire: true cell at offset +1", best[31] && (best[22:20] == 3'd2 || best[22:20] == 3'd5),
               $sformatf("BEST0 0x%08h, cell %0d, combination %0d", best, best[8:0], best[22:20]));
    read_status(status);
    check_true("acquire: STATUS after done", status[ST_NPSS_VALID] && status[ST_NSSS_VALID] && status[2:1] == 2'b00,
               $sformatf("0x%08h", status));

    phase("BIST raised on the idle core after the sweep, with no reset");
    bist_from_idle("acquire");
  endtask

  // BIST raised on an idle core after functional traffic, with no reset between
  task automatic bist_from_idle(string label);
    longint raised;
    longint cycles;
    @(negedge core_clk);
    bist_mode = 1'b1;
    raised = core_cycle;
    while (bist_done !== 1'b1 && core_cycle - raised < BIST_LIMIT + 10)
      @(posedge core_clk);
    cycles = core_cycle - raised;
    check_true({label, ": bist_done from an idle core within 16,000 cycles"}, bist_done === 1'b1 && cycles <= BIST_LIMIT,
               $sformatf("bist_done %b after %0d core cycles", bist_done, cycles));
    check_true({label, ": bist_fail after functional traffic"}, bist_fail === 1'b0, $sformatf("bist_fail %b", bist_fail));
    @(negedge core_clk);
    bist_mode = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // run: passthrough
  task automatic run_passthrough();
    phase("reset");
    reset_all();
    load_words("passthrough.cfg.hex", 2);
    write_reg(NCO_STEP_ADDR, word_mem[0][31:0]);
    write_reg(FRAME_OFFSET_ADDR, word_mem[1][31:0]);
    check_reg("passthrough: NCO_STEP", NCO_STEP_ADDR, word_mem[0][31:0], 32'h00FF_FFFF);
    check_reg("passthrough: FRAME_OFFSET", FRAME_OFFSET_ADDR, word_mem[1][31:0], 32'h0000_7FFF);
    command_expect("passthrough: NCO_LOAD", CMD_NCO, OKAY);
    check_reg("passthrough: STATUS idle", STATUS_ADDR, 32'h1, 32'h0000_0036);

    phase("stream 4096 samples with a random valid pattern");
    index_base = 0;
    dm_count = 0;
    dm_compared = 0;
    frame_count = 0;
    start_stream(0, 4096, 45, 1, 1);
    wait_stream_done(40000);
    check_equal("passthrough: outputs compared", dm_compared, 4096);
    check_equal("passthrough: dm_valid count", dm_count, 4096);
    check_equal("passthrough: dm_frame count", frame_count, 1);
  endtask

  // run: reset_core
  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] config_words [3];
    response_t response;
    int waits;
    realtime asserted_at;
    int edges;
    phase("reset and pass-through before the core reset");
    reset_all();
    load_words("passthrough.cfg.hex", 2);
    config_words[0] = word_mem[0][31:0];
    config_words[1] = word_mem[1][31:0];
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(FRAME_OFFSET_ADDR, config_words[1]);
    command_expect("reset_core: NCO_LOAD", CMD_NCO, OKAY);
    index_base = 0;
    dm_compared = 0;
    start_stream(0, 1024, 70, 1, 1);
    wait_stream_done(4000);
    check_equal("reset_core: outputs compared before the reset", dm_compared, 1024);

    phase("start a search and stream into it");
    load_samples("npss1.in.hex");
    load_words("npss.cfg.hex", 6);
    write_reg(NCO_STEP_ADDR, word_mem[0][31:0]);
    write_reg(NPSS_CONFIG_ADDR, word_mem[1][31:0]);
    write_reg(FRAME_OFFSET_ADDR, word_mem[2][31:0]);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_CORE);
    command_expect("reset_core: NPSS_START", CMD_NPSS, OKAY);
    frame_offset_expected = word_mem[2][31:0];
    start_stream(0, sample_count, 100, 3);
    wait_core_cycles(6000 + $urandom_range(400));
    read_status(status);
    check_true("reset_core: search running", status[ST_NPSS_BUSY], $sformatf("STATUS 0x%08h", status));

    phase("assert core_rst_n alone in mid-traffic");
    #($urandom_range(7000) / 1000.0);
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    note($sformatf("core_rst_n asserted at %0.3f ns, stream position %0d", asserted_at, stream_pos));
    edges = 0;
    repeat (3) begin
      read_status(status);
      edges += 2;
    end
    check_true("reset_core: STATUS.core_ready falls within 3 hclk cycles", !status[ST_READY],
               $sformatf("STATUS 0x%08h read %0d hclk edges after the assertion", status, edges));
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true("reset_core: IRQ_STATUS.core_reset set", irq_status[2] && !irq_status[0],
               $sformatf("IRQ_STATUS 0x%08h", irq_status));
    check_true("reset_core: irq high", irq === 1'b1, $sformatf("irq %b", irq));
    check_true("reset_core: dm_valid low", dm_valid === 1'b0, $sformatf("dm_valid %b", dm_valid));

    // offer stream index 0 from before the release, so that it is taken at the first accepting edge
    stream_on = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    stream_from_pt = 1'b1;
    stream_pos = 0;
    stream_end = 1;
    valid_percent = 100;
    expect_mode = 2;
    index_base = 0;
    frame_offset_expected = 0;
    dm_compared = 0;
    stream_on = 1'b1;
    repeat (3) @(posedge hclk);

    phase("release, then a command and a sample at the first possible edges");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    command(CMD_NPSS, response, waits);
    check_true("reset_core: command in the first hclk cycle after the release", response == ERROR,
               $sformatf("response %s after %0d wait states, core_ready still low", response.name(), waits));
    write_reg(NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    check_reg("reset_core: write and read-back after the release", NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    wait_core_ready("reset_core");
    wait_core_cycles(20);
    check_equal("reset_core: first accepted sample compared", dm_compared, 1);
    read_status(status);
    check_true("reset_core: search cancelled", !status[ST_NPSS_BUSY] && !status[ST_NPSS_VALID] && status[5:4] == 2'd0,
               $sformatf("STATUS 0x%08h", status));

    phase("fresh pass-through stretch");
    stop_stream();
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(FRAME_OFFSET_ADDR, config_words[1]);
    command_expect("reset_core: NPSS_START restarts stream index and NCO phase", CMD_NPSS, OKAY);
    index_base = 0;
    dm_compared = 0;
    frame_count = 0;
    start_stream(0, 4096, 60, 1, 1);
    wait_stream_done(20000);
    check_equal("reset_core: outputs compared after the reset", dm_compared, 4096);
    check_equal("reset_core: dm_frame count", frame_count, 1);
    command_expect("reset_core: ABORT", CMD_ABORT, OKAY);
    wait_core_cycles(3000);
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true("reset_core: no npss_done from the cancelled or aborted search", !irq_status[0],
               $sformatf("IRQ_STATUS 0x%08h", irq_status));
    check_reg("reset_core: STATUS idle", STATUS_ADDR, 32'h1, 32'h0000_00F7);
  endtask

  // run: reset_host
  task automatic run_reset_host();
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] data;
    int sweep_cycles;
    longint reset_cycle;
    longint watch_until;
    phase("reset and register fields");
    reset_all();
    read_lanes();
    for (int r = 0; r < 6; r++) begin
      write_reg(RW_ADDR[r], 32'hFFFF_FFFF);
      check_reg("reset_host: writable bits", RW_ADDR[r], RW_MASK[r]);
      write_reg(RW_ADDR[r], 32'h0);
      check_reg("reset_host: cleared", RW_ADDR[r], 32'h0);
    end

    phase("core reset to set IRQ_STATUS.core_reset");
    pulse_core_reset(5);
    wait_core_ready("reset_host");
    check_reg("reset_host: IRQ_STATUS.core_reset", IRQ_STATUS_ADDR, IRQ_CORE);

    phase("start the full sweep");
    load_words("workload.cfg.hex", 3);
    load_samples("workload.in.hex");
    write_reg(NCO_STEP_ADDR, word_mem[0][31:0]);
    write_reg(NSSS_START_ADDR, word_mem[1][31:0]);
    write_reg(CELL_RANGE_ADDR, word_mem[2][31:0]);
    write_reg(NPSS_CONFIG_ADDR, 32'h0000_0F3C);
    write_reg(FRAME_OFFSET_ADDR, 32'h0000_1234);
    write_reg(IRQ_ENABLE_ADDR, 32'h7);
    command_expect("reset_host: NSSS_START", CMD_NSSS, OKAY);
    index_base = 0;
    start_stream(0, sample_count, 100, 0);
    wait_stream_done(sample_count + 1000);
    sweep_cycles = 6 * ((2016 + lanes - 1) / lanes) * 132;
    do begin
      read_status(status);
      wait_core_cycles(200);
    end while (status[5:4] != 2'd3 && status[ST_NSSS_BUSY]);
    check_true("reset_host: sweep running", status[5:4] == 2'd3, $sformatf("STATUS 0x%08h", status));
    wait_core_cycles(sweep_cycles / 2);
    read_status(status);
    check_true("reset_host: still in mid-sweep", status[5:4] == 2'd3 && status[ST_NSSS_BUSY],
               $sformatf("STATUS 0x%08h", status));

    phase("assert hresetn alone, samples streaming");
    start_stream(0, 4096, 50, 0, 1);
    @(posedge hclk);
    hresetn <= #1ps 1'b0;
    reset_cycle = core_cycle;
    repeat (5) @(posedge hclk);
    check_true("reset_host: irq low in reset", irq === 1'b0, $sformatf("irq %b", irq));
    hresetn <= #1ps 1'b1;
    write_reg(NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    check_reg("reset_host: write in the first hclk cycle after the release", NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    check_reset_values("reset_host: after hresetn", 1);
    stop_stream();
    check_true("reset_host: pass-through continued through hresetn", accepted_total > 0 && dm_count > 0, "");

    phase("a new command after the bus reset");
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_NSSS);
    load_words("npss.cfg.hex", 6);
    begin
      logic [31:0] step;
      logic [31:0] config_word;
      logic [31:0] offset;
      step = word_mem[0][31:0];
      config_word = word_mem[1][31:0];
      offset = word_mem[2][31:0];
      load_samples("npss1.in.hex");
      npss_search("reset_host: search after the bus reset", step, config_word, offset, 100);
    end
    load_words("npss1.exp.hex", 4);
    compare_words("reset_host: peaks", PEAK0_ADDR, 4);
    watch_until = reset_cycle + sweep_cycles / 2 + 20000;
    if (core_cycle < watch_until)
      wait_core_cycles(int'(watch_until - core_cycle));
    read_reg(IRQ_STATUS_ADDR, irq_status);
    read_status(status);
    check_true("reset_host: no nsss_done after the bus reset", !irq_status[1] && !status[ST_NSSS_VALID],
               $sformatf("IRQ_STATUS 0x%08h STATUS 0x%08h, %0d core cycles after the reset",
                         irq_status, status, core_cycle - reset_cycle));
    read_reg(BEST0_ADDR, data);
    check_equal("reset_host: BEST0 still at its reset value", data, 32'h0);
  endtask

  // run: reset_both
  task automatic run_reset_both();
    int deviations;
    logic [31:0] status;
    response_t response;
    bit random_start;
    int okay_count;
    int error_count_seen;
    longint bist_first;
    longint bist_second;
    phase("run from the random start state");
    checks_on = 1'b0;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    deviations = 0;
    repeat (8) begin
      @(posedge hclk);
      deviations += (irq !== 1'b0) + (bist_done !== 1'b0) + (bist_fail !== 1'b0) + (ahb_hreadyout !== 1'b1) +
                    (ahb_hresp !== 1'b0) + (dm_valid !== 1'b0) + (dm_frame !== 1'b0) + (dm_re != 12'h0) +
                    (dm_im != 12'h0) + (ahb_hrdata != 32'h0) + (scan_out != 9'h0);
    end
    note($sformatf("outputs before reset: dm_re 0x%03h dm_im 0x%03h hrdata 0x%08h irq %b bist_done %b scan_out 0x%03h",
                   dm_re, dm_im, ahb_hrdata, irq, bist_done, scan_out));
    random_start = $test$plusargs("verilator+rand+reset+2");
    if (random_start)
      check_true("reset_both: random start state is visible at the outputs", deviations > 0,
                 $sformatf("%0d output samples away from their reset values in 8 hclk cycles", deviations));

    phase("both resets for exactly 4 hclk cycles");
    @(posedge hclk);
    hresetn <= #1ps 1'b0;
    core_rst_n <= 1'b0;
    @(posedge hclk);
    checks_on = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #1ps 1'b1;
    core_rst_n <= 1'b1;
    write_reg(NPSS_CONFIG_ADDR, 32'h0000_05A3);
    check_reg("reset_both: write in the first hclk cycle after the release", NPSS_CONFIG_ADDR, 32'h0000_05A3);
    wait_core_ready("reset_both");
    check_reset_values("reset_both: after the minimum reset", 1);

    phase("pass-through after the minimum reset");
    load_words("passthrough.cfg.hex", 2);
    write_reg(NCO_STEP_ADDR, word_mem[0][31:0]);
    write_reg(FRAME_OFFSET_ADDR, word_mem[1][31:0]);
    command_expect("reset_both: NCO_LOAD", CMD_NCO, OKAY);
    index_base = 0;
    dm_compared = 0;
    start_stream(0, 1024, 80, 1, 1);
    wait_stream_done(4000);
    check_equal("reset_both: outputs compared", dm_compared, 1024);

    phase("core reset at each core cycle of a command handshake");
    make_nsss_result("reset_both");
    okay_count = 0;
    error_count_seen = 0;
    for (int j = 0; j < 18; j++) begin
      read_status(status);
      if (!status[ST_NSSS_VALID])
        make_nsss_result("reset_both");
      reset_during_command($sformatf("reset_both: core reset at offset %0d", j), j * 2.0 * core_half + 1.0,
                           1'b1, 1'b0, 1'b0, response);
      if (response == OKAY)
        okay_count++;
      else
        error_count_seen++;
    end
    note($sformatf("reset_both: %0d offsets ended OKAY, %0d ERROR", okay_count, error_count_seen));

    phase("both resets at each hclk cycle of a command handshake");
    for (int k = 0; k < 7; k++) begin
      reset_during_command($sformatf("reset_both: both resets in hclk cycle %0d", k), (k + 0.5) * HCLK_PERIOD,
                           1'b1, 1'b1, 1'b0, response);
      check_reg("reset_both: bus registers reset", CELL_RANGE_ADDR, 32'h01F7_0000);
      command_expect("reset_both: a new command after the resets", CMD_NSSS, OKAY);
      read_status(status);
      check_true("reset_both: new sweep running", status[ST_NSSS_BUSY], $sformatf("STATUS 0x%08h", status));
      command_expect("reset_both: ABORT", CMD_ABORT, OKAY);
      wait_core_cycles(50);
      read_status(status);
      check_true("reset_both: idle after ABORT", !status[ST_NSSS_BUSY], $sformatf("STATUS 0x%08h", status));
    end

    phase("bus reset alone at each hclk cycle of a command handshake");
    for (int k = 0; k < 7; k++)
      reset_during_command($sformatf("reset_both: hresetn in hclk cycle %0d", k), (k + 0.5) * HCLK_PERIOD,
                           1'b0, 1'b1, 1'b0, response);

    // The BIST state starts from the random values, so only a complete reset gives the same length twice.
    phase("two BIST runs, each from a core reset");
    bist_pass("reset_both: first BIST", bist_first);
    bist_pass("reset_both: second BIST", bist_second);
    check_equal("reset_both: BIST length repeats", bist_second, bist_first);
  endtask

  // run: peaks
  task automatic run_peaks();
    logic [31:0] config_words [5];
    logic [31:0] status;
    logic [31:0] irq_status;
    int zero_length;
    phase("reset");
    reset_all();
    read_lanes();
    load_words("peaks.cfg.hex", 5);
    for (int k = 0; k < 5; k++)
      config_words[k] = word_mem[k][31:0];

    phase("search on a silent stream, every bin tied at zero");
    load_samples("peaks_zero.in.hex");
    zero_length = sample_count;
    npss_search("peaks: silent search", config_words[0], config_words[1], config_words[2], 100);
    load_words("peaks_zero.exp.hex", 4);
    compare_words("peaks: silent search peaks", PEAK0_ADDR, 4);

    phase("sweep of zero scores right after the silent search");
    write_reg(NSSS_START_ADDR, config_words[3]);
    write_reg(CELL_RANGE_ADDR, config_words[4]);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NSSS);
    command_expect("peaks: NSSS_START", CMD_NSSS, OKAY);
    read_status(status);
    check_true("peaks: sweep armed", status[ST_NSSS_BUSY] && !status[ST_NSSS_VALID] && status[ST_NPSS_VALID],
               $sformatf("STATUS 0x%08h", status));
    index_base = -zero_length;
    start_stream(0, 8 * 248, 100, 3);
    wait_stream_done(8 * 248 + 1000);
    wait_irq("peaks: nsss_done", 60000);
    check_reg("peaks: IRQ_STATUS after the sweep", IRQ_STATUS_ADDR, IRQ_NSSS);
    load_words("peaks.nsss.exp.hex", 8);
    compare_words("peaks: best four of equal scores", BEST0_ADDR, 8);
    check_best_four("peaks: zero scores");
    load_words("peaks_zero.exp.hex", 4);
    compare_words("peaks: silent search peaks kept", PEAK0_ADDR, 4);
    write_reg(IRQ_STATUS_ADDR, IRQ_NSSS);

    phase("ABORT before the last sample of a search, then NPSS_START at each delay from that sample");
    load_samples("peaks_sparse.in.hex");
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(NPSS_CONFIG_ADDR, config_words[1]);
    write_reg(FRAME_OFFSET_ADDR, config_words[2]);
    frame_offset_expected = config_words[2];
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS);
    command_expect("peaks: NPSS_START of the first aborted search", CMD_NPSS, OKAY);
    for (int delay = LAST_SAMPLE_FIRST_DELAY; delay <= LAST_SAMPLE_LAST_DELAY; delay++) begin
      index_base = 0;
      start_stream(0, sample_count - 1, 100, 3);
      wait_stream_done(sample_count + 1000);
      read_status(status);
      check_true("peaks: search running before its last sample", status[ST_NPSS_BUSY] && irq === 1'b0,
                 $sformatf("STATUS 0x%08h irq %b", status, irq));
      // let the last complete decimated sample reach its bin, so that only the last bin is left when the ABORT lands
      wait_core_cycles(32);
      command_expect("peaks: ABORT before the last sample", CMD_ABORT, OKAY);
      @(posedge hclk);
      fork
        begin
          wait_core_cycles(delay);
          start_stream(sample_count - 1, sample_count, 100, 3);
        end
        begin
          repeat (START_DELAY_HCLK) @(posedge hclk);
          command_expect($sformatf("peaks: NPSS_START, last sample %0d cycles after the hclk edge", delay), CMD_NPSS,
                         OKAY);
        end
      join
      stop_stream();

      // hold the samples back so that a scan started by the aborted search would finish now
      wait_core_cycles(4000);
      read_status(status);
      read_reg(IRQ_STATUS_ADDR, irq_status);
      check_true("peaks: new search waits for its samples", status[ST_NPSS_BUSY] && irq_status == 32'h0 && irq === 1'b0,
                 $sformatf("STATUS 0x%08h IRQ_STATUS 0x%08h irq %b", status, irq_status, irq));
    end

    phase("search with ten tied bins and the best in the last bin, started after the aborted searches");
    read_status(status);
    check_true("peaks: sparse search running", status[ST_NPSS_BUSY] && !status[ST_NPSS_VALID],
               $sformatf("STATUS 0x%08h", status));
    index_base = 0;
    start_stream(0, sample_count, 100, 3);
    wait_stream_done(sample_count + 1000);
    check_true("peaks: no done event before the scan", irq === 1'b0, $sformatf("irq %b", irq));
    wait_irq("peaks: sparse search npss_done", 40000);
    check_reg("peaks: IRQ_STATUS after the sparse search", IRQ_STATUS_ADDR, IRQ_NPSS);
    load_words("peaks_sparse.exp.hex", 4);
    compare_words("peaks: sparse search peaks", PEAK0_ADDR, 4);
    write_reg(IRQ_STATUS_ADDR, IRQ_NPSS);
    read_status(status);
    check_true("peaks: both results valid", status[ST_NPSS_VALID] && status[ST_NSSS_VALID] && status[2:1] == 2'b00,
               $sformatf("STATUS 0x%08h", status));

    phase("ABORT of a search in its fill");
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS);
    command_expect("peaks: NPSS_START", CMD_NPSS, OKAY);
    index_base = 0;
    start_stream(0, 4000, 100, 3);
    wait_core_cycles(1200);
    command_expect("peaks: ABORT in the fill", CMD_ABORT, OKAY);
    read_status(status);
    check_true("peaks: idle right after ABORT", !status[ST_NPSS_BUSY] && !status[ST_NPSS_VALID] && status[ST_READY],
               $sformatf("STATUS 0x%08h", status));
    wait_stream_done(6000);
    wait_core_cycles(4000);
    read_status(status);
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true("peaks: no done event after ABORT", !status[ST_NPSS_BUSY] && irq_status == 32'h0 && irq === 1'b0,
               $sformatf("STATUS 0x%08h IRQ_STATUS 0x%08h irq %b", status, irq_status, irq));
    compare_words("peaks: peaks hold the last result", PEAK0_ADDR, 4);
  endtask

  // run: ahb_errors
  task automatic run_ahb_errors();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] config_words [3];
    logic [11:0] unmapped [12];
    response_t response;
    response_t second_response;
    int waits;
    int second_waits;
    int baseline;
    logic hreadyout;
    logic hresp;
    phase("reset");
    reset_all();

    phase("illegal transfer sizes");
    write_reg(NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_transfer(1'b1, NPSS_CONFIG_ADDR, 32'h0000_0123, 3'(size), rdata, response, waits);
      check_true($sformatf("ahb_errors: write with hsize %0d", size), response == ERROR && waits == 1,
                 $sformatf("%s after %0d wait states, expected ERROR after 1", response.name(), waits));
      bus_transfer(1'b0, NPSS_CONFIG_ADDR, 32'h0, 3'(size), rdata, response, waits);
      check_true($sformatf("ahb_errors: read with hsize %0d", size), response == ERROR && waits == 1,
                 $sformatf("%s after %0d wait states, expected ERROR after 1", response.name(), waits));
    end
    check_reg("ahb_errors: NPSS_CONFIG unchanged by the illegal sizes", NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    bus_transfer(1'b1, CTRL_ADDR, CMD_NPSS, 3'd1, rdata, response, waits);
    check_true("ahb_errors: command with hsize 1", response == ERROR && waits == 1,
               $sformatf("%s after %0d wait states", response.name(), waits));
    check_reg("ahb_errors: no search started by it", STATUS_ADDR, 32'h1, 32'h0000_0037);

    phase("unmapped and unaligned addresses");
    unmapped = '{12'h028, 12'h02C, 12'h060, 12'h064, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
                 12'h002, 12'h015, 12'h01A, 12'h043};
    foreach (unmapped[k]) begin
      bus_transfer(1'b1, unmapped[k], 32'hFFFF_FFFF, 3'd2, rdata, response, waits);
      check_true($sformatf("ahb_errors: write to 0x%03h", unmapped[k]), response == ERROR && waits == 1,
                 $sformatf("%s after %0d wait states", response.name(), waits));
      bus_transfer(1'b0, unmapped[k], 32'h0, 3'd2, rdata, response, waits);
      check_true($sformatf("ahb_errors: read of 0x%03h", unmapped[k]), response == ERROR && waits == 1,
                 $sformatf("%s after %0d wait states", response.name(), waits));
    end
    check_reg("ahb_errors: NPSS_CONFIG after the unmapped writes", NPSS_CONFIG_ADDR, 32'h0000_0A5C);
    for (int r = 0; r < 6; r++)
      if (RW_ADDR[r] != NPSS_CONFIG_ADDR)
        check_reg("ahb_errors: RW register after the unmapped writes", RW_ADDR[r], RW_RESET[r]);

    phase("writes to read-only registers");
    for (logic [11:0] a = 12'h000; a <= RESULT_LAST_ADDR; a += 4) begin
      if (a == CTRL_ADDR || a == 12'h00C || (a >= 12'h010 && a <= 12'h02C))
        continue;
      read_reg(a, previous);
      write_reg(a, ~previous);
      check_reg("ahb_errors: read-only register ignores the write", a, previous);
    end
    check_reg("ahb_errors: CTRL reads 0", CTRL_ADDR, 32'h0);

    phase("bus cycles that are not transfers");
    for (int variant = 0; variant < 4; variant++) begin
      bus_cycle(variant != 2, (variant == 0) ? 2'b00 : (variant == 1) ? 2'b01 : 2'b10, variant == 3,
                NPSS_CONFIG_ADDR, 32'h0000_0111, hreadyout, hresp);
      check_true($sformatf("ahb_errors: no data phase for bus cycle variant %0d", variant),
                 hreadyout === 1'b1 && hresp === 1'b0, $sformatf("hreadyout %b hresp %b", hreadyout, hresp));
      check_reg($sformatf("ahb_errors: NPSS_CONFIG unchanged by variant %0d", variant), NPSS_CONFIG_ADDR,
                32'h0000_0A5C);
    end

    phase("interrupt status and enable");
    write_reg(IRQ_ENABLE_ADDR, IRQ_CORE);
    pulse_core_reset(5);
    wait_core_ready("ahb_errors");
    check_reg("ahb_errors: IRQ_STATUS.core_reset", IRQ_STATUS_ADDR, IRQ_CORE);
    check_true("ahb_errors: irq with core_reset enabled", irq === 1'b1, $sformatf("irq %b", irq));
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    expect_irq("ahb_errors: irq with core_reset masked", 1'b0);
    write_reg(IRQ_STATUS_ADDR, 32'h3);
    check_reg("ahb_errors: writing 0 to a bit keeps it", IRQ_STATUS_ADDR, IRQ_CORE);
    write_reg(IRQ_ENABLE_ADDR, 32'h7);
    expect_irq("ahb_errors: irq with core_reset enabled again", 1'b1);
    write_reg(IRQ_STATUS_ADDR, IRQ_CORE);
    check_reg("ahb_errors: writing 1 clears it", IRQ_STATUS_ADDR, 32'h0);
    expect_irq("ahb_errors: irq after the clear", 1'b0);

    phase("command priority");
    command_expect("ahb_errors: ABORT with NPSS_START while idle", CMD_ABORT | CMD_NPSS, OKAY);
    wait_core_cycles(20);
    check_reg("ahb_errors: ABORT wins, nothing started", STATUS_ADDR, 32'h1, 32'h0000_0037);
    command_expect("ahb_errors: NPSS_START with NSSS_START and NCO_LOAD", CMD_NPSS | CMD_NSSS | CMD_NCO, OKAY);
    read_status(status);
    check_true("ahb_errors: NPSS_START wins", status[ST_NPSS_BUSY] && !status[ST_NSSS_BUSY],
               $sformatf("STATUS 0x%08h", status));
    command_expect("ahb_errors: ABORT while busy", CMD_ABORT, OKAY);
    read_status(status);
    check_true("ahb_errors: idle after ABORT", !status[ST_NPSS_BUSY] && !status[ST_NSSS_BUSY],
               $sformatf("STATUS 0x%08h", status));
    command_expect("ahb_errors: NSSS_START with NCO_LOAD", CMD_NSSS | CMD_NCO, OKAY);
    read_status(status);
    check_true("ahb_errors: NSSS_START wins", status[ST_NSSS_BUSY] && !status[ST_NPSS_BUSY],
               $sformatf("STATUS 0x%08h", status));
    command_expect("ahb_errors: ABORT of the sweep", CMD_ABORT, OKAY);
    wait_core_cycles(200);
    check_reg("ahb_errors: no done event after ABORT", IRQ_STATUS_ADDR, 32'h0);

    phase("commands while a search runs");
    load_words("npss.cfg.hex", 6);
    config_words[0] = word_mem[0][31:0];
    config_words[1] = word_mem[1][31:0];
    config_words[2] = word_mem[2][31:0];
    load_samples("npss1.in.hex");
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(NPSS_CONFIG_ADDR, config_words[1]);
    write_reg(FRAME_OFFSET_ADDR, config_words[2]);
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS);
    command_expect("ahb_errors: NPSS_START", CMD_NPSS, OKAY);
    index_base = 0;
    frame_offset_expected = config_words[2];
    start_stream(0, sample_count, 100, 3);
    wait_core_cycles(5000);
    write_reg(NCO_STEP_ADDR, config_words[0] ^ 32'h0012_3456);
    write_reg(NPSS_CONFIG_ADDR, config_words[1] ^ 32'h0000_0301);
    write_reg(FRAME_OFFSET_ADDR, 32'h0000_0007);
    command_expect("ahb_errors: NPSS_START while busy", CMD_NPSS, ERROR);
    command_expect("ahb_errors: NSSS_START while busy", CMD_NSSS, ERROR);
    command_expect("ahb_errors: NPSS_START with NCO_LOAD while busy", CMD_NPSS | CMD_NCO, ERROR);
    read_status(status);
    check_true("ahb_errors: search still running", status[ST_NPSS_BUSY] && !status[ST_NSSS_BUSY],
               $sformatf("STATUS 0x%08h", status));
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(FRAME_OFFSET_ADDR, config_words[2]);

    // NCO_LOAD with unchanged values, and a write queued behind it
    write_behind_command(CMD_NCO, IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_CORE, response, waits, second_response,
                         second_waits);
    check_true("ahb_errors: NCO_LOAD while busy is held, then OKAY", response == OKAY && waits > 0,
               $sformatf("%s after %0d wait states", response.name(), waits));
    check_true("ahb_errors: write queued behind the held command", second_response == OKAY && second_waits == 0,
               $sformatf("%s after %0d wait states", second_response.name(), second_waits));
    check_reg("ahb_errors: queued write landed", IRQ_ENABLE_ADDR, IRQ_NPSS | IRQ_CORE);
    wait_stream_done(sample_count + 2000);
    wait_irq("ahb_errors: npss_done", 40000);
    load_words("npss1.exp.hex", 4);
    compare_words("ahb_errors: peaks unaffected by the refused commands", PEAK0_ADDR, 4);
    write_reg(IRQ_STATUS_ADDR, 32'h7);

    phase("ABORT of a running search");
    command_expect("ahb_errors: NPSS_START", CMD_NPSS, OKAY);
    start_stream(0, 4000, 100, 0);
    wait_stream_done(6000);
    command_expect("ahb_errors: ABORT", CMD_ABORT, OKAY);
    wait_core_cycles(4000);
    read_status(status);
    read_reg(IRQ_STATUS_ADDR, irq_status);
    check_true("ahb_errors: aborted search gives no done event",
               !status[ST_NPSS_BUSY] && !status[ST_NPSS_VALID] && irq_status[0] == 1'b0,
               $sformatf("STATUS 0x%08h IRQ_STATUS 0x%08h", status, irq_status));
    compare_words("ahb_errors: peaks hold the last result", PEAK0_ADDR, 4);

    phase("core_rst_n in each hclk cycle of a command write");
    make_nsss_result("ahb_errors");
    command(CMD_NCO, response, baseline);
    note($sformatf("ahb_errors: a command is held for %0d wait states", baseline));
    for (int k = -1; k <= baseline + 1; k++) begin
      read_status(status);
      if (!status[ST_NSSS_VALID])
        make_nsss_result("ahb_errors");
      reset_during_command(k < 0 ? "ahb_errors: core reset in the address phase" :
                           $sformatf("ahb_errors: core reset in data phase cycle %0d", k), (k + 1.5) * HCLK_PERIOD,
                           1'b1, 1'b0, 1'b1, response);
    end

    phase("write of 0 to CTRL");
    read_status(status);
    command(32'h0, response, waits);
    check_true("ahb_errors: CTRL = 0 takes one wait state, then OKAY", response == OKAY && waits == 1,
               $sformatf("%s after %0d wait states", response.name(), waits));
    check_reg("ahb_errors: STATUS unchanged by CTRL = 0", STATUS_ADDR, status, 32'h0000_00F7);
  endtask

  // run: bist
  task automatic run_bist();
    longint released;
    longint cycles;
    int hold;
    phase("enter bist mode under core reset");
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    hresetn <= #1ps 1'b1;
    @(negedge core_clk);
    bist_mode = 1'b1;
    repeat (8) @(negedge core_clk);
    check_true("bist: bist_done low in reset", bist_done === 1'b0, $sformatf("bist_done %b", bist_done));

    phase("release and run the BIST");
    core_rst_n = 1'b1;
    released = core_cycle;
    while (bist_done !== 1'b1 && core_cycle - released < BIST_LIMIT + 10)
      @(posedge core_clk);
    cycles = core_cycle - released;
    check_true("bist: bist_done within 16,000 cycles", bist_done === 1'b1 && cycles <= BIST_LIMIT,
               $sformatf("bist_done %b after %0d core cycles", bist_done, cycles));
    check_equal("bist: cycles from the release to bist_done, two March C- passes over 512 words", cycles,
                BIST_CYCLES);
    check_true("bist: bist_fail", bist_fail === 1'b0, $sformatf("bist_fail %b", bist_fail));
    hold = 0;
    repeat (300) begin
      @(posedge core_clk);
      if (bist_done === 1'b1 && bist_fail === 1'b0)
        hold++;
    end
    check_equal("bist: result held for 300 cycles", hold, 300);

    phase("leave bist mode and run a search");
    core_rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge core_clk);
    bist_mode = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready("bist");
    load_words("npss.cfg.hex", 6);
    begin
      logic [31:0] step;
      logic [31:0] config_word;
      logic [31:0] offset;
      step = word_mem[0][31:0];
      config_word = word_mem[1][31:0];
      offset = word_mem[2][31:0];
      load_samples("npss1.in.hex");
      npss_search("bist: search after the BIST", step, config_word, offset, 100);
    end
    load_words("npss1.exp.hex", 4);
    compare_words("bist: peaks", PEAK0_ADDR, 4);
  endtask

  // run: search_after_reset
  task automatic run_search_after_reset();
    logic [31:0] status;
    logic [31:0] config_words [6];
    response_t response;
    int waits;
    int attempts;
    realtime released_at;
    phase("reset and a first search that is cut short");
    reset_all();
    load_words("npss.cfg.hex", 6);
    for (int k = 0; k < 6; k++)
      config_words[k] = word_mem[k][31:0];
    load_samples("npss1.in.hex");
    write_reg(NCO_STEP_ADDR, config_words[0]);
    write_reg(NPSS_CONFIG_ADDR, config_words[1]);
    write_reg(FRAME_OFFSET_ADDR, config_words[2]);
    command_expect("search_after_reset: NPSS_START of search 1", CMD_NPSS, OKAY);
    start_stream(0, 24000, 100, 0);
    wait_stream_done(30000);

    phase("core reset, then configure search 2 while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    write_reg(NCO_STEP_ADDR, config_words[3]);
    write_reg(NPSS_CONFIG_ADDR, config_words[4]);
    write_reg(FRAME_OFFSET_ADDR, config_words[5]);
    write_reg(IRQ_STATUS_ADDR, 32'h7);
    write_reg(IRQ_ENABLE_ADDR, IRQ_NPSS);
    repeat (2) @(posedge hclk);
    load_samples("npss2.in.hex");

    phase("NPSS_START from the first hclk cycle after the release");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_at = $realtime;
    attempts = 0;
    do begin
      command(CMD_NPSS, response, waits);
      attempts++;
      note($sformatf("search_after_reset: attempt %0d, %s after %0d wait states", attempts, response.name(), waits));
    end while (response != OKAY && attempts < 20);
    check_true("search_after_reset: first accepted command", response == OKAY && $realtime - released_at < 20 * HCLK_PERIOD,
               $sformatf("OKAY at attempt %0d, %0.1f ns after the release", attempts, $realtime - released_at));
    read_status(status);
    check_true("search_after_reset: search running", status[ST_NPSS_BUSY] && status[ST_READY],
               $sformatf("STATUS 0x%08h", status));

    phase("search 2 on the npss2 vectors");
    index_base = 0;
    frame_offset_expected = config_words[5];
    start_stream(0, sample_count, 100, 3);
    wait_stream_done(sample_count + 1000);
    wait_irq("search_after_reset: npss_done", 40000);
    load_words("npss2.exp.hex", 4);
    compare_words("search_after_reset: peaks", PEAK0_ADDR, 4);
  endtask

  // watchdog
  real watchdog_ns;
  initial begin
    #1;
    watchdog_ns = 3.0e6;
    if (test_name == "workload" || test_name == "reset_host" || test_name == "acquire")
      watchdog_ns = 6.0e6;
    if (core_period > 8.7)
      watchdog_ns = watchdog_ns * core_period / 8.695;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "reset_both") begin
      hresetn = 1'b1;
      core_rst_n = 1'b1;
    end else begin
      hresetn = 1'b0;
      core_rst_n = 1'b0;
    end

    // clocks
    core_clk = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    core_half = $itor($rtoi(core_period * 500.0 + 0.5)) / 1000.0;

    // keep every hclk edge an odd number of picoseconds off the core_clk grid
    hclk_phase = ($rtoi(core_half * 1000.0 + 0.5) % 2 == 0) ? 3.701 : 3.700;
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    checks_on = 1'b0;
    error_count = 0;
    core_cycle = 0;
    stream_on = 1'b0;
    stream_pos = 0;
    stream_end = 0;
    expect_mode = 0;
    index_base = 0;
    watch_pos = -1;
    watch_cycle = -1;
    irq_rise_cycle = -1;
    lanes = 1;
    fe_valid = 1'b0;
    fe_re = '0;
    fe_im = '0;
    hready_low = 1'b0;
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
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("baltrum_acq_tb: run %s, core_clk %0.3f ns, hclk %0.3f ns from %0.3f ns",
             test_name, 2.0 * core_half, HCLK_PERIOD, hclk_phase);
    load_passthrough();
    run_go = 1'b1;
    if (!known_run(test_name))
      fail($sformatf("unknown run %s", test_name));
  end

  function automatic bit known_run(string name);
    return name == "workload" || name == "npss" || name == "acquire" || name == "passthrough" ||
           name == "reset_core" || name == "reset_host" || name == "reset_both" || name == "ahb_errors" ||
           name == "bist" || name == "search_after_reset" || name == "peaks";
  endfunction

  task automatic finish_run();
    repeat (10) @(posedge hclk);
    phase($sformatf("done, %0d core cycles, %0d samples accepted, %0d outputs", core_cycle, accepted_total, dm_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // one process per run keeps each generated function small
  bit run_go;
  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "npss") begin
      run_npss();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "acquire") begin
      run_acquire();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "passthrough") begin
      run_passthrough();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_host") begin
      run_reset_host();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ahb_errors") begin
      run_ahb_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "search_after_reset") begin
      run_search_after_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "peaks") begin
      run_peaks();
      finish_run();
    end
  end


  // port assertions on the bus
  ap_error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !checks_on)
    (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else fail("ERROR response: first cycle not followed by hresp with hreadyout high");

  ap_error_first_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !checks_on)
    (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response: second cycle without a first cycle");

  ap_ready_when_idle: assert property (@(posedge hclk) disable iff (!hresetn || !checks_on)
    !data_phase |-> (ahb_hreadyout && !ahb_hresp))
    else fail("hreadyout low or hresp high with no transfer in its data phase");

  ap_bus_reset: assert property (@(posedge hclk) disable iff (!checks_on)
    !hresetn |-> (ahb_hreadyout && !ahb_hresp && !irq))
    else fail("hreadyout, hresp or irq not at the reset value while hresetn is low");

  // port assertions on the samples
  ap_pass_latency: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    $past(accept_now, 6) |-> dm_valid)
    else fail("an accepted sample did not leave exactly 5 cycles after its input register edge");

  ap_pass_no_extra: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    dm_valid |-> $past(accept_now, 6))
    else fail("dm_valid without a sample accepted 5 cycles before");

  ap_frame_with_valid: assert property (@(posedge core_clk) disable iff (!checks_on)
    !dm_valid |-> !dm_frame)
    else fail("dm_frame high without dm_valid");

  ap_hold_when_invalid: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    (!dm_valid && $past(core_rst_n)) |-> ($stable(dm_re) && $stable(dm_im)))
    else fail("dm_re or dm_im changed with dm_valid low");

  ap_bist_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n || !bist_mode || !checks_on)
    bist_done |=> (bist_done && $stable(bist_fail)))
    else fail("bist_done or bist_fail changed after the BIST finished");

endmodule
