--- a/rtl/lto_reg_bridge.sv
+++ b/rtl/lto_reg_bridge.sv
@@ -47,7 +47,9 @@
   // Constants
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h4C544F01;
+  // The low byte is the block's revision: 01 at release 1.3, 02 with the
+  // pass error interrupt cause.
+  localparam logic [31:0] ID_VALUE = 32'h4C544F02;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_CTRL         = 12'h001;
@@ -127,8 +129,10 @@
   logic [4:0]  ctrl_iter_max_q;
   logic [5:0]  ctrl_delay_q;
   logic [7:0]  tol_q;
-  logic [1:0]  irq_enable_q;
+  logic [2:0]  irq_enable_q;
   logic        irq_pass_q;
+  logic        irq_error_q;
+  logic        pass_error;
   logic        irq_far_q;
   logic        irq_level_q;
   logic        done_q;
@@ -371,9 +375,9 @@
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
-      irq_enable_q <= 2'd0;
+      irq_enable_q <= 3'd0;
     end else if (write_irq_enable) begin
-      irq_enable_q <= cmd_wdata_q[1:0];
+      irq_enable_q <= cmd_wdata_q[2:0];
     end
   end
 
@@ -437,6 +441,21 @@
     end
   end
 
+  // PASS_ERROR: a pass ended (completed, aborted or by a dsp reset) with
+  // DIVZERO or TAPSAT set; the sequencer holds both until the next accepted
+  // START, so they are valid in the done pulse's cycle.
+  assign pass_error = st_done_pulse & (st_divzero | st_tapsat);
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      irq_error_q <= 1'b0;
+    end else if (pass_error) begin
+      irq_error_q <= 1'b1;
+    end else if (write_irq_status & cmd_wdata_q[2]) begin
+      irq_error_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       irq_far_q <= 1'b0;
@@ -451,13 +470,14 @@
     if (core_reset) begin
       irq_level_q <= 1'b0;
     end else begin
-      irq_level_q <= |({irq_far_q, irq_pass_q} & irq_enable_q);
+      irq_level_q <= |({irq_error_q, irq_far_q, irq_pass_q} & irq_enable_q);
     end
   end
 
   // Read multiplexer
   // The pass ends with BUSY low and the done pulse in the same cycle, so the
-  // pulse is read through to keep BUSY and DONE consistent.
+  // pulse is read through to keep BUSY and DONE consistent; PASS_ERROR is
+  // read through the same way.
   assign status_word = {8'd0, st_state, 5'd0, last_lane_q, 2'd0, start_ignored_q,
                         st_aborted, st_tapsat, st_divzero, done_q | pass_completed, st_busy};
 
@@ -467,8 +487,8 @@
       ADDR_CTRL:         register_rdata = {2'd0, ctrl_delay_q, 3'd0, ctrl_iter_max_q, 7'd0, ctrl_force_q, 5'd0, ctrl_lane_q};
       ADDR_TOL:          register_rdata = {24'd0, tol_q};
       ADDR_STATUS:       register_rdata = status_word;
-      ADDR_IRQ_STATUS:   register_rdata = {30'd0, irq_far_q, irq_pass_q | st_done_pulse};
-      ADDR_IRQ_ENABLE:   register_rdata = {30'd0, irq_enable_q};
+      ADDR_IRQ_STATUS:   register_rdata = {29'd0, irq_error_q | pass_error, irq_far_q, irq_pass_q | st_done_pulse};
+      ADDR_IRQ_ENABLE:   register_rdata = {29'd0, irq_enable_q};
       ADDR_FAR_STATUS:   register_rdata = far_status_core;
       ADDR_PASS_CYCLES:  register_rdata = st_pass_cycles;
       ADDR_SOLVE_CYCLES: register_rdata = st_solve_cycles;
--- a/tb/lto_tb.sv
+++ b/tb/lto_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_ITERATIONS   = 12'h00C;
   localparam logic [11:0] ADDR_RESULTS      = 12'h100;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4C54_4F01;
+  localparam logic [31:0] ID_VALUE   = 32'h4C54_4F02;
   localparam logic [31:0] CTRL_RESET = 32'h1410_0000;
   localparam logic [31:0] CTRL_MASK  = 32'h3F1F_0107;
   localparam logic [31:0] TOL_RESET  = 32'h0000_0080;
@@ -32,8 +32,12 @@
   localparam logic [31:0] CMD_START  = 32'h1;
   localparam logic [31:0] CMD_ABORT  = 32'h2;
 
+  localparam logic [31:0] IRQ_DONE   = 32'h1;
+  localparam logic [31:0] IRQ_ERROR  = 32'h4;
+
   localparam int ST_BUSY    = 0;
   localparam int ST_DONE    = 1;
+  localparam int ST_DIVZERO = 2;
   localparam int ST_ABORTED = 4;
   localparam int ST_IGNORED = 5;
 
@@ -116,6 +120,7 @@
   // ==========================================================================
 
   string       test_name;
+  string       test_list [$];
   int          seed;
   logic [63:0] rng;
   bit          clock_start = 1'b0;
@@ -1036,8 +1041,11 @@
 
     reg_read(ADDR_IRQ_STATUS, value);
     if (!value[0]) fail("IRQ_STATUS.PASS_DONE not set after the pass");
-    reg_write(ADDR_IRQ_STATUS, 32'h1);
-    expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h0, "PASS_DONE after its W1C");
+    if (value[2] != (case_expect[1][3:2] != 2'd0))
+      fail($sformatf("IRQ_STATUS 0x%08h after a pass with DIVZERO %0d and TAPSAT %0d", value, case_expect[1][2],
+                     case_expect[1][3]));
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, 32'h0, "PASS_DONE and PASS_ERROR after their W1C");
 
     if (full) check_results();
     tap_allowed = 1'b0;
@@ -1053,7 +1061,9 @@
       fail($sformatf("STATUS 0x%08h after an aborted pass of lane %0d", status, aborted_lane));
     reg_read(ADDR_IRQ_STATUS, irq);
     if (!irq[0]) fail("IRQ_STATUS.PASS_DONE not set after an aborted pass");
-    reg_write(ADDR_IRQ_STATUS, 32'h1);
+    if (irq[2] != (status[3:2] != 2'd0))
+      fail($sformatf("IRQ_STATUS 0x%08h after an aborted pass with STATUS 0x%08h", irq, status));
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
     dsp_wait(8);
     if (tap_log.size() > first_word + 1)
       fail($sformatf("%0d tap words after the abort", tap_log.size() - first_word));
@@ -1310,7 +1320,8 @@
       join
       dsp_wait(200);
       reg_read(ADDR_IRQ_STATUS, st);
-      if (st[0]) fail("PASS_DONE set by dsp_rst_n while idle");
+      if (st[0] || st[2])
+        fail($sformatf("IRQ_STATUS 0x%08h: PASS_DONE or PASS_ERROR set by dsp_rst_n while idle", st));
     end
 
     // START while dsp_rst_n is held: the pass either ends ABORTED or waits
@@ -1912,7 +1923,7 @@
     reg_write(ADDR_TOL, 32'hFFFF_FFA5);
     expect_reg(ADDR_TOL, '1, 32'hA5, "TOL");
     reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h3, "IRQ_ENABLE all ones");
+    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE all ones");
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
     expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE zero");
 
@@ -1957,9 +1968,9 @@
     expect_reg(ADDR_IRQ_STATUS, '1, 32'h2, "FAR_CHANGE");
     reg_wait(4);
     if (reg_irq) fail("reg_irq high with IRQ_ENABLE 0");
-    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h5);
     reg_wait(4);
-    if (reg_irq) fail("reg_irq high for FAR_CHANGE with only PASS_DONE enabled");
+    if (reg_irq) fail("reg_irq high for FAR_CHANGE with only PASS_DONE and PASS_ERROR enabled");
     reg_write(ADDR_IRQ_ENABLE, 32'h2);
     expect_irq(1'b1, "FAR_CHANGE enabled");
     reg_write(ADDR_IRQ_STATUS, 32'h0);
@@ -2015,11 +2026,11 @@
     // values and keeps the results memory
     reg_write(ADDR_CTRL, 32'h0A1F_0103);
     reg_write(ADDR_TOL, 32'h33);
-    reg_write(ADDR_IRQ_ENABLE, 32'h3);
+    reg_write(ADDR_IRQ_ENABLE, 32'h7);
     apply_reset(0, 0, 1, 0.0, 0.0, rand_real(40.0, 60.0));
     expect_reg(ADDR_CTRL, '1, 32'h0A1F_0103, "CTRL kept over reg_rst_n");
     expect_reg(ADDR_TOL, '1, 32'h33, "TOL kept over reg_rst_n");
-    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h3, "IRQ_ENABLE kept over reg_rst_n");
+    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE kept over reg_rst_n");
     read_result(12 * abort_lane + 11, word);
     apply_reset(1, 0, 0, rand_real(30.0, 60.0), 0.0, 0.0);
     expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
@@ -2069,6 +2080,222 @@
   endtask
 
   // ==========================================================================
+  // PASS_ERROR
+  // ==========================================================================
+
+  int meet_offset;
+
+  // Rising edges of each clock lie on the grid phase + n * period
+  function automatic real next_edge(input real after, input real phase, input real period);
+    return phase + period * ($floor((after - phase) / period) + 1.0);
+  endfunction
+
+  // The end word waits on the bus with tap_ready low, and is transferred
+  // offset core cycles after a fixed point of an IRQ_STATUS access. The
+  // access waits for a reg_clk edge whose next four edges all lie at least
+  // 30 ps from a core_clk edge, and the transfer takes a dsp_clk edge 0.3 to
+  // 0.9 ns before a core_clk edge, so that every crossing has one outcome and
+  // an offset always gives the same core cycle.
+  task automatic timed_access(input bit write, input logic [31:0] wdata, input int offset,
+                              output logic [31:0] rdata);
+    real request_edge;
+    real core_edge;
+    real target;
+    real transfer;
+    bit  acked;
+    forever begin
+      reg_wait(1);
+      request_edge = next_edge($realtime, reg_phase, reg_period);
+      core_edge = next_edge(request_edge, core_phase, core_period);
+      if (core_edge - request_edge < 0.75 || core_edge - request_edge > 0.85) continue;
+      target = core_edge + offset * core_period;
+      transfer = next_edge(target - 0.9, dsp_phase, dsp_period);
+      if (transfer < target - 0.3) break;
+    end
+    fork
+      reg_access(write, ADDR_IRQ_STATUS, wdata, rdata, acked);
+      begin
+        #(transfer - dsp_period + 0.05 - $realtime);
+        tap_policy = TAP_ALWAYS;
+      end
+    join
+    if (!acked) fail("timed access to IRQ_STATUS not acknowledged");
+  endtask
+
+  // A pass aborted before its first beat, its end word taken by a timed
+  // access. irq: IRQ_STATUS once the pass has ended.
+  task automatic probe_end(input bit write, input int offset, output logic [31:0] rdata,
+                           output logic [31:0] irq);
+    logic [31:0] status;
+    tap_policy = TAP_HOLD;
+    issue_start(1'b0);
+    dsp_wait(rand_range(20, 100));
+    reg_write(ADDR_CMD, CMD_ABORT);
+    dsp_excuse = 200;
+    wait_tap_valid(20000.0);
+    dsp_wait(20);
+    timed_access(write, IRQ_DONE, offset, rdata);
+    wait_tap_total(1, 20000.0);
+    wait_idle(20000.0, status);
+    if (!status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h after ABORT", status));
+    reg_read(ADDR_IRQ_STATUS, irq);
+    if (irq[2]) fail($sformatf("IRQ_STATUS 0x%08h: PASS_ERROR from a pass without DIVZERO or TAPSAT", irq));
+    reg_write(ADDR_IRQ_STATUS, IRQ_DONE);
+    tap_allowed = 1'b0;
+    feed_junk = 1'b1;
+  endtask
+
+  // The offset at which the access falls in the cycle in which the pass
+  // ends: the last read that already shows PASS_DONE. A write of 1 in that
+  // cycle must leave PASS_DONE set and one a cycle later must clear it, which
+  // confirms that reads and writes meet the end in the same cycle.
+  task automatic find_meet_offset();
+    logic [31:0] rdata;
+    logic [31:0] irq;
+    int          low;
+    int          high;
+    low = 0;
+    high = 24;
+    probe_end(1'b0, low, rdata, irq);
+    if (!rdata[0]) fail($sformatf("timed read at offset %0d comes before the end of the pass", low));
+    probe_end(1'b0, high, rdata, irq);
+    if (rdata[0]) fail($sformatf("timed read at offset %0d comes after the end of the pass", high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      probe_end(1'b0, middle, rdata, irq);
+      if (rdata[0]) low = middle;
+      else high = middle;
+    end
+    meet_offset = low;
+    probe_end(1'b1, meet_offset, rdata, irq);
+    if (!irq[0]) fail($sformatf("PASS_DONE cleared by a W1C at offset %0d, where a read first shows it", low));
+    probe_end(1'b1, meet_offset - 1, rdata, irq);
+    if (irq[0]) fail($sformatf("PASS_DONE kept over a W1C at offset %0d, after the end", low - 1));
+    note($sformatf("accesses meet the end of a pass at offset %0d", meet_offset));
+  endtask
+
+  task automatic wait_divzero(input real timeout_ns);
+    logic [31:0] status;
+    real start;
+    start = $realtime;
+    forever begin
+      reg_read(ADDR_STATUS, status);
+      if (!status[ST_BUSY]) fail($sformatf("STATUS 0x%08h: the pass ended before DIVZERO", status));
+      if (status[ST_DIVZERO]) break;
+      if ($realtime - start > timeout_ns) fail("DIVZERO not set during the pass");
+    end
+    expect_reg(ADDR_IRQ_STATUS, IRQ_ERROR, 32'h0, "PASS_ERROR while the pass runs");
+  endtask
+
+  task automatic run_pass_error();
+    logic [31:0] rdata;
+    logic [31:0] value;
+    load_case("zero");
+    far_status = case_config[3];
+    feed_traffic = 1'b1;
+    feed_junk = 1'b1;
+    tap_policy = TAP_RANDOM;
+    tap_allowed = 1'b0;
+    dsp_wait(60);
+    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    reg_write(ADDR_CTRL, case_config[1]);
+    reg_write(ADDR_TOL, case_config[2]);
+    find_meet_offset();
+
+    // completed with DIVZERO, read in the cycle in which it ends, and
+    // reg_irq from PASS_ERROR alone
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
+    expect_reg(ADDR_IRQ_ENABLE, '1, IRQ_ERROR, "IRQ_ENABLE with PASS_ERROR alone");
+    tap_policy = TAP_RANDOM;
+    tap_budget = 9;
+    start_pass(FEED_BURST);
+    wait_tap_total(9, 120000.0);
+    wait_tap_valid(20000.0);
+    dsp_wait(20);
+    tap_policy = TAP_HOLD;
+    tap_budget = -1;
+    timed_access(1'b0, '0, meet_offset, rdata);
+    if (!rdata[0]) fail($sformatf("timed read 0x%08h missed the end of the pass", rdata));
+    if (!rdata[2]) fail($sformatf("IRQ_STATUS 0x%08h in the cycle in which a pass with DIVZERO ends", rdata));
+    wait_pass_end(20000.0);
+    expect_irq(1'b1, "PASS_ERROR enabled alone");
+    expect_reg(ADDR_IRQ_STATUS, '1, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after a pass with DIVZERO");
+    check_pass(1'b0, 1'b0, 1'b0);
+    expect_irq(1'b0, "PASS_ERROR cleared");
+    dsp_wait(200);
+
+    // aborted with DIVZERO, and a W1C in the cycle in which it ends
+    tap_policy = TAP_HOLD;
+    start_pass(FEED_BURST);
+    wait_beats(BEATS, 60000.0);
+    wait_divzero(60000.0);
+    reg_write(ADDR_CMD, CMD_ABORT);
+    feed_run = 1'b0;
+    capture_armed = 1'b0;
+    dsp_excuse = 200;
+    wait_tap_valid(20000.0);
+    if (tap_log.size() != 0) fail("tap words before the end word of an aborted pass");
+    dsp_wait(20);
+    timed_access(1'b1, IRQ_DONE | IRQ_ERROR, meet_offset, rdata);
+    wait_tap_total(1, 20000.0);
+    wait_idle(20000.0, value);
+    if (!value[ST_ABORTED] || !value[ST_DIVZERO]) fail($sformatf("STATUS 0x%08h after ABORT", value));
+    reg_read(ADDR_IRQ_STATUS, value);
+    if (!value[0]) fail($sformatf("IRQ_STATUS 0x%08h: the timed W1C missed the end of the pass", value));
+    if (value != (IRQ_DONE | IRQ_ERROR))
+      fail($sformatf("IRQ_STATUS 0x%08h after a W1C in the cycle in which an aborted pass with DIVZERO ends",
+                     value));
+
+    // W1C of each bit, and the enable
+    expect_irq(1'b1, "PASS_ERROR enabled alone");
+    reg_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_reg(ADDR_IRQ_STATUS, '1, IRQ_ERROR, "IRQ_STATUS after clearing PASS_DONE and FAR_CHANGE");
+    reg_write(ADDR_IRQ_ENABLE, 32'h3);
+    expect_irq(1'b0, "PASS_ERROR disabled");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
+    expect_irq(1'b1, "PASS_ERROR enabled again");
+    reg_write(ADDR_IRQ_STATUS, IRQ_ERROR);
+    expect_reg(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing PASS_ERROR");
+    expect_irq(1'b0, "PASS_ERROR cleared");
+    tap_allowed = 1'b0;
+    feed_junk = 1'b1;
+    dsp_wait(200);
+
+    // ended by dsp_rst_n with DIVZERO, then cleared by core_rst_n
+    start_pass(FEED_BURST);
+    wait_beats(BEATS, 60000.0);
+    wait_divzero(60000.0);
+    apply_reset(0, 1, 0, 0.0, rand_real(10.0, 30.0), 0.0);
+    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp_rst_n");
+    wait_idle(20000.0, value);
+    if (!value[ST_ABORTED] || !value[ST_DIVZERO]) fail($sformatf("STATUS 0x%08h after dsp_rst_n", value));
+    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after dsp_rst_n");
+    expect_irq(1'b1, "PASS_ERROR after dsp_rst_n");
+    if (tap_log.size() != 0) fail("tap word of a pass ended by dsp_rst_n");
+    tap_allowed = 1'b0;
+    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    apply_reset(1, 0, 0, rand_real(30.0, 60.0), 0.0, 0.0);
+    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
+    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, 32'h0, "IRQ_STATUS after core_rst_n");
+    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after core_rst_n");
+    check_abandoned();
+    dsp_wait(200);
+
+    // completed with neither flag
+    load_case("short");
+    far_status = case_config[3];
+    dsp_wait(60);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
+    tap_policy = TAP_RANDOM;
+    start_pass(FEED_BURST);
+    wait_pass_end(60000.0);
+    reg_wait(12);
+    if (reg_irq) fail("reg_irq after a pass without DIVZERO or TAPSAT, PASS_ERROR enabled alone");
+    check_pass(1'b0, 1'b0, 1'b0);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2088,11 +2315,29 @@
     dsp_phase = rand_real(0.0, dsp_period);
     reg_phase = rand_real(0.0, reg_period);
 
-    case (test_name)
-      "workload", "b2b", "illcond", "zero": watchdog_ns = 150000.0;
-      "regmap":                                watchdog_ns = 60000.0;
-      default:                                 watchdog_ns = 900000.0;
-    endcase
+    // +test may name several tests, separated by commas, run in turn
+    begin
+      string name;
+      name = "";
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_list.push_back(name);
+          name = "";
+        end else begin
+          name = {name, test_name.substr(i, i)};
+        end
+      end
+    end
+
+    watchdog_ns = 0.0;
+    foreach (test_list[i]) begin
+      case (test_list[i])
+        "workload", "b2b", "illcond", "zero": watchdog_ns += 150000.0;
+        "regmap":                                watchdog_ns += 60000.0;
+        "pass_error":                            watchdog_ns += 200000.0;
+        default:                                 watchdog_ns += 900000.0;
+      endcase
+    end
 
     // ports idle, every domain in reset
     core_rst_n = 1'b0;
@@ -2165,24 +2410,27 @@
     reg_wait(10);
     monitors_on = 1'b1;
 
-    case (test_name)
-      "workload":    run_case("nominal", FEED_SPREAD, TAP_ALWAYS, 1'b1);
-      "b2b":         run_case("nominal", FEED_BURST, TAP_RANDOM, 1'b0);
-      "illcond":     run_case("illcond", FEED_RANDOM, TAP_RANDOM, 1'b0);
-      "zero": begin
-        run_case("zero", FEED_BURST, TAP_RANDOM, 1'b0);
-        run_case("sparse", FEED_RANDOM, TAP_RANDOM, 1'b0);
-      end
-      "reset_core":  run_reset_core();
-      "reset_dsp":   run_reset_dsp();
-      "reset_reg":   run_reset_reg();
-      "reset_min":   run_reset_min();
-      "reset_sweep": run_reset_sweep();
-      "traffic":     run_traffic();
-      "faint":       run_faint();
-      "regmap":      run_regmap();
-      default:       fail({"unknown test ", test_name});
-    endcase
+    foreach (test_list[i]) begin
+      case (test_list[i])
+        "workload":    run_case("nominal", FEED_SPREAD, TAP_ALWAYS, 1'b1);
+        "b2b":         run_case("nominal", FEED_BURST, TAP_RANDOM, 1'b0);
+        "illcond":     run_case("illcond", FEED_RANDOM, TAP_RANDOM, 1'b0);
+        "zero": begin
+          run_case("zero", FEED_BURST, TAP_RANDOM, 1'b0);
+          run_case("sparse", FEED_RANDOM, TAP_RANDOM, 1'b0);
+        end
+        "reset_core":  run_reset_core();
+        "reset_dsp":   run_reset_dsp();
+        "reset_reg":   run_reset_reg();
+        "reset_min":   run_reset_min();
+        "reset_sweep": run_reset_sweep();
+        "traffic":     run_traffic();
+        "faint":       run_faint();
+        "regmap":      run_regmap();
+        "pass_error":  run_pass_error();
+        default:       fail({"unknown test ", test_list[i]});
+      endcase
+    end
 
     dsp_wait(50);
     note($sformatf("longest register access %0d reg_clk cycles", host_max_cycles));
