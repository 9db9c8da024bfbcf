diff -ru a/tb/baltrum_acq_tb.sv b/tb/baltrum_acq_tb.sv
--- a/tb/baltrum_acq_tb.sv
+++ b/tb/baltrum_acq_tb.sv
@@ -1830,6 +1830,88 @@
     compare_words("bist: peaks", PEAK0_ADDR, 4);
   endtask
 
+  // BIST outputs once bist_mode is low
+  bit bist_watch = 1'b0;
+  longint bist_watched;
+  longint bist_kept;
+  always @(posedge core_clk)
+    if (bist_watch) begin
+      bist_watched++;
+      if (bist_done === 1'b1 && bist_fail === 1'b0)
+        bist_kept++;
+      else if (bist_watched - bist_kept == 1)
+        note($sformatf("bist_done %b bist_fail %b at core cycle %0d", bist_done, bist_fail, core_cycle));
+    end
+
+  // run: bist_release
+  task automatic run_bist_release();
+    logic [31:0] npss_words [3];
+    logic [31:0] nsss_words [3];
+    longint released;
+    longint cycles;
+    int npss_length;
+    phase("enter bist mode under core reset");
+    hresetn = 1'b0;
+    core_rst_n = 1'b0;
+    repeat (6) @(posedge hclk);
+    checks_on = 1'b1;
+    hresetn <= #1ps 1'b1;
+    @(negedge core_clk);
+    bist_mode = 1'b1;
+    repeat (8) @(negedge core_clk);
+
+    phase("release and run the BIST");
+    core_rst_n = 1'b1;
+    released = core_cycle;
+    while (bist_done !== 1'b1 && core_cycle - released < BIST_LIMIT + 10)
+      @(posedge core_clk);
+    cycles = core_cycle - released;
+    check_equal("bist_release: cycles from the release to bist_done", cycles, BIST_CYCLES);
+    check_true("bist_release: bist_done and bist_fail", bist_done === 1'b1 && bist_fail === 1'b0,
+               $sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
+    repeat (20) @(posedge core_clk);
+
+    // Keep the core out of reset from here to the end, so that only the gate on bist_mode can hand the memories back.
+    phase("lower bist_mode with no reset");
+    @(negedge core_clk);
+    bist_mode = 1'b0;
+    bist_watched = 0;
+    bist_kept = 0;
+    bist_watch = 1'b1;
+    wait_core_ready("bist_release");
+
+    phase("search on the acquire vectors");
+    load_samples("acquire.in.hex");
+    load_words("acquire.nsss.cfg.hex", 3);
+    for (int k = 0; k < 3; k++)
+      nsss_words[k] = word_mem[k][31:0];
+    load_words("acquire.npss.cfg.hex", 3);
+    for (int k = 0; k < 3; k++)
+      npss_words[k] = word_mem[k][31:0];
+    npss_length = (256 + 2400 * (npss_words[1][7:0] + 1)) * 8;
+    acquire_search_start("bist_release: search", npss_words[0], npss_words[1], npss_words[2], npss_length);
+    wait_stream_done(npss_length + 1000);
+    wait_irq("bist_release: npss_done", 40000);
+    load_words("acquire.npss.exp.hex", 4);
+    compare_words("bist_release: peaks", PEAK0_ADDR, 4);
+
+    phase("sweep on the rest of the stream");
+    acquire_sweep_start("bist_release: sweep", nsss_words[0], nsss_words[1], nsss_words[2], npss_length);
+    wait_irq("bist_release: nsss_done", sample_count - npss_length + 200000);
+    stream_on = 1'b0;
+    load_words("acquire.nsss.exp.hex", 8);
+    compare_words("bist_release: best four", BEST0_ADDR, 8);
+    check_best_four("bist_release");
+
+    phase("BIST outputs through the search and sweep");
+    bist_watch = 1'b0;
+    check_true("bist_release: bist_done and bist_fail held since bist_mode fell",
+               bist_watched > 0 && bist_kept == bist_watched,
+               $sformatf("bist_done 1 and bist_fail 0 in %0d of %0d core cycles", bist_kept, bist_watched));
+    check_true("bist_release: bist_done and bist_fail at the end", bist_done === 1'b1 && bist_fail === 1'b0,
+               $sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
+  endtask
+
   // run: search_after_reset
   task automatic run_search_after_reset();
     logic [31:0] status;
@@ -1970,7 +2052,7 @@
   function automatic bit known_run(string name);
     return name == "workload" || name == "npss" || name == "acquire" || name == "passthrough" ||
            name == "reset_core" || name == "reset_host" || name == "reset_both" || name == "ahb_errors" ||
-           name == "bist" || name == "search_after_reset" || name == "peaks";
+           name == "bist" || name == "search_after_reset" || name == "peaks" || name == "bist_release";
   endfunction
 
   task automatic finish_run();
@@ -2072,6 +2154,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "bist_release") begin
+      run_bist_release();
+      finish_run();
+    end
+  end
 
 
   // port assertions on the bus
