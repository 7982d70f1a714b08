// ----------------------------------------------------------------------------
// lto_tb.sv  Self-checking top-level testbench of lto
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module lto_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h001;
  localparam logic [11:0] ADDR_TOL          = 12'h002;
  localparam logic [11:0] ADDR_CMD          = 12'h003;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h005;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h006;
  localparam logic [11:0] ADDR_FAR_STATUS   = 12'h007;
  localparam logic [11:0] ADDR_PASS_CYCLES  = 12'h008;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h009;
  localparam logic [11:0] ADDR_NOISE_LO     = 12'h00A;
  localparam logic [11:0] ADDR_NOISE_HI     = 12'h00B;
  localparam logic [11:0] ADDR_ITERATIONS   = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS      = 12'h100;

  localparam logic [31:0] ID_VALUE   = 32'h4C54_4F02;
  localparam logic [31:0] CTRL_RESET = 32'h1410_0000;
  localparam logic [31:0] CTRL_MASK  = 32'h3F1F_0107;
  localparam logic [31:0] TOL_RESET  = 32'h0000_0080;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_ABORT  = 32'h2;

  localparam logic [31:0] IRQ_DONE   = 32'h1;
  localparam logic [31:0] IRQ_ERROR  = 32'h4;

  localparam int ST_BUSY    = 0;
  localparam int ST_DONE    = 1;
  localparam int ST_DIVZERO = 2;
  localparam int ST_TAPSAT  = 3;
  localparam int ST_ABORTED = 4;
  localparam int ST_IGNORED = 5;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam int BEATS = 1024;

  localparam int FEED_SPREAD = 0;   // lanes in turn, one selected beat in eight
  localparam int FEED_BURST  = 1;   // selected beats back to back
  localparam int FEED_RANDOM = 2;   // mixed lanes with gaps

  localparam int TAP_ALWAYS = 0;
  localparam int TAP_RANDOM = 1;
  localparam int TAP_HOLD   = 2;

  localparam int KIND_END = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         dsp_clk;
  logic         dsp_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         cap_valid;
  logic [162:0] cap_data;
  logic         cap_ready;
  logic         tap_valid;
  logic [63:0]  tap_data;
  logic         tap_ready;
  logic [31:0]  far_status;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode;
  logic         scan_en;
  logic         scan_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lto dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_ready  (cap_ready),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_ready  (tap_ready),
    .far_status (far_status),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       test_list [$];
  int          seed;
  logic [63:0] rng;
  bit          clock_start = 1'b0;
  real         core_period;
  real         dsp_period;
  real         reg_period;
  real         core_phase;
  real         dsp_phase;
  real         reg_phase;
  real         watchdog_ns;

  int          core_count;
  int          dsp_count;
  int          reg_count;

  // case data
  string        case_name;
  logic [162:0] beats  [0:BEATS-1];
  logic [31:0]  case_config [0:7];
  logic [63:0]  case_expect [0:63];
  int           lane;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  task automatic fail(input string why);
    $display("BENCH FAIL %s: %s (t=%0.3f ns)", test_name, why, $realtime);
    $finish;
  endtask

  task automatic note(input string what);
    $display("bench %0.3f ns: %s", $realtime, what);
  endtask

  // xorshift generator, seeded from +seed, so a run repeats exactly
  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic real rand_real(input real low, input real high);
    return low + (high - low) * real'(rand32() % 32'd10000) / 10000.0;
  endfunction

  function automatic logic [162:0] random_beat(input int beat_lane);
    logic [162:0] beat;
    for (int i = 0; i < 5; i++) beat[32*i +: 32] = rand32();
    beat[162:160] = 3'(beat_lane);
    return beat;
  endfunction

  function automatic int signed_field(input logic [63:0] word, input int low, input int width);
    logic [63:0] field;
    field = (word >> low) & ((64'd1 << width) - 64'd1);
    if (field[width-1]) return int'(field) - (1 << width);
    return int'(field);
  endfunction

  task automatic core_wait(input int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  task automatic dsp_wait(input int n);
    repeat (n) @(posedge dsp_clk);
    #0.1;
  endtask

  task automatic reg_wait(input int n);
    repeat (n) @(posedge reg_clk);
    #0.1;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed on an ideal grid so that the mean period is exact even
  // though each delay rounds to the 1 ps precision.
  initial begin : core_clock
    real edge_time;
    core_clk = 1'b0;
    wait (clock_start);
    edge_time = $realtime + core_phase;
    forever begin
      #(edge_time - $realtime);
      core_clk = 1'b1;
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = 1'b0;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : dsp_clock
    real edge_time;
    dsp_clk = 1'b0;
    wait (clock_start);
    edge_time = $realtime + dsp_phase;
    forever begin
      #(edge_time - $realtime);
      dsp_clk = 1'b1;
      edge_time = edge_time + dsp_period / 2.0;
      #(edge_time - $realtime);
      dsp_clk = 1'b0;
      edge_time = edge_time + dsp_period / 2.0;
    end
  end

  initial begin : reg_clock
    real edge_time;
    reg_clk = 1'b0;
    wait (clock_start);
    edge_time = $realtime + reg_phase;
    forever begin
      #(edge_time - $realtime);
      reg_clk = 1'b1;
      edge_time = edge_time + reg_period / 2.0;
      #(edge_time - $realtime);
      reg_clk = 1'b0;
      edge_time = edge_time + reg_period / 2.0;
    end
  end

  always @(posedge core_clk) core_count <= core_count + 1;
  always @(posedge dsp_clk)  dsp_count  <= dsp_count + 1;
  always @(posedge reg_clk)  reg_count  <= reg_count + 1;

  initial begin : watchdog
    wait (clock_start);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Counters of mid-cycle samples with a reset pin low, per observing domain.
  // Outputs are judged only once the level has had time to pass the
  // synchronizers: 4 own cycles, 8 dsp cycles for core_rst_n seen from dsp
  // and 6 reg cycles for core_rst_n seen from reg.
  int dsp_low_dsp;
  int core_low_dsp;
  int reg_low_reg;
  int core_low_reg;
  int dsp_excuse;     // dsp cycles in which stalls and withdrawals are excused
  int reg_quiet;      // reg cycles since reg_rst_n and core_rst_n were last low
  bit host_waiting;
  bit host_busy;
  bit monitors_on;    // outputs are judged once the first reset has acted

  initial begin : dsp_monitor
    wait (clock_start);
    forever begin
      @(posedge dsp_clk);
      #0.05;
      dsp_low_dsp  = dsp_rst_n  ? 0 : dsp_low_dsp + 1;
      core_low_dsp = core_rst_n ? 0 : core_low_dsp + 1;
      if (!dsp_rst_n || !core_rst_n) begin
        if (dsp_excuse < 24) dsp_excuse = 24;
      end else if (dsp_excuse > 0) begin
        dsp_excuse = dsp_excuse - 1;
      end
      if (dsp_low_dsp >= 4 || core_low_dsp >= 8) begin
        if (cap_ready) fail("cap_ready high while dsp or core is in reset");
        if (tap_valid) fail("tap_valid high while dsp or core is in reset");
      end
    end
  end

  initial begin : reg_monitor
    wait (clock_start);
    forever begin
      @(posedge reg_clk);
      #0.05;
      reg_low_reg  = reg_rst_n  ? 0 : reg_low_reg + 1;
      core_low_reg = core_rst_n ? 0 : core_low_reg + 1;
      reg_quiet = (reg_rst_n && core_rst_n) ? reg_quiet + 1 : 0;
      if (reg_low_reg >= 4 || core_low_reg >= 6) begin
        if (reg_ack) fail("reg_ack given while reg or core is in reset");
        if (reg_irq) fail("reg_irq high while reg or core is in reset");
      end
      if (monitors_on && reg_ack && !host_waiting) fail("reg_ack without an outstanding request");
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  int host_req_cycle;    // core_count when req rose
  int host_ack_cycle;    // core_count when ack was seen
  int host_cycles;       // reg cycles from req to ack
  int host_max_cycles;

  // The host raises req at a mid-cycle and holds it until it sees ack. It
  // keeps req high through the edge that ends the ack cycle, as a registered
  // host would, and then keeps it low for at least one edge. A request that
  // meets reg_rst_n or core_rst_n low is given up after 6 such cycles and
  // must then never be acknowledged.
  bit          host_go = 1'b0;
  bit          host_done;
  bit          host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_acked;

  // One process drives the port; callers hand it their access, which keeps
  // the simulator from copying the protocol into every call site.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    if (host_busy) fail("bench: overlapping register accesses");
    host_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    rdata = host_rdata;
    acked = host_acked;
    host_busy = 1'b0;
  endtask

  initial begin : host_server
    wait (clock_start);
    forever begin
      wait (host_go);
      host_go = 1'b0;
      host_cycle(host_write, host_addr, host_wdata, host_rdata, host_acked);
      host_done = 1'b1;
    end
  end

  task automatic host_cycle(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int  cycles;
    int  reset_cycles;
    bit  strict;
    @(posedge reg_clk);
    #0.1;
    strict = (reg_quiet >= 8);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    host_waiting = 1'b1;
    host_req_cycle = core_count;
    cycles = 0;
    reset_cycles = 0;
    acked = 1'b0;
    rdata = '0;
    forever begin
      @(posedge reg_clk);
      #0.1;
      cycles++;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (!reg_rst_n || !core_rst_n) begin
        strict = 1'b0;
        reset_cycles++;
        if (reset_cycles >= 6) break;
      end
      if (reg_quiet < 8) strict = 1'b0;
      if (strict && cycles > 16) fail($sformatf("no reg_ack within 16 reg_clk cycles (addr 0x%03h)", addr));
      if (cycles > 400) fail($sformatf("no reg_ack after 400 reg_clk cycles (addr 0x%03h)", addr));
    end
    host_waiting = 1'b0;
    host_ack_cycle = core_count;
    host_cycles = cycles;
    if (acked && strict && cycles > host_max_cycles) host_max_cycles = cycles;
    if (acked) begin
      @(posedge reg_clk);
      #0.1;
    end
    reg_req   = 1'b0;
    reg_we    = rand32() % 2 == 0;
    reg_addr  = 12'(rand32());
    reg_wdata = rand32();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
    if (!acked) fail($sformatf("write to 0x%03h not acknowledged", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit acked;
    reg_access(1'b0, addr, '0, rdata, acked);
    if (!acked) fail($sformatf("read of 0x%03h not acknowledged", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, rdata, value, mask));
  endtask

  task automatic read_result(input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_RESULTS + 12'(2 * word), low);
    reg_read(ADDR_RESULTS + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  task automatic expect_irq(input bit level, input string what);
    for (int i = 0; i < 12; i++) begin
      if (reg_irq == level) return;
      reg_wait(1);
    end
    fail($sformatf("%s: reg_irq stays %0d", what, !level));
  endtask

  // ==========================================================================
  // Capture source
  // ==========================================================================

  int  feed_mode;
  bit  feed_run;        // pass beats are due
  bit  feed_traffic;    // idle traffic on the bus
  bit  feed_junk;       // selected-lane beats outside a pass
  int  feed_index;      // pass beats accepted
  int  feed_slot;
  int  feed_lane;
  bit  feed_hold_pass;
  bit  feed_ready;
  bit  capture_armed;
  bit  stall_open;
  int  stall_episodes;
  int  stall_waits;
  int  feed_last_accept_dsp;

  function automatic int other_lane();
    return (feed_lane + 1 + rand_range(0, 6)) % 8;
  endfunction

  function automatic bit junk_allowed();
    return feed_junk || (feed_run && feed_index >= BEATS);
  endfunction

  task automatic present(input logic [162:0] beat, input bit is_pass);
    cap_valid = 1'b1;
    cap_data = beat;
    feed_hold_pass = is_pass;
  endtask

  task automatic present_pass_beat();
    present({3'(feed_lane), beats[feed_index][159:0]}, 1'b1);
  endtask

  task automatic present_idle();
    int pick;
    pick = rand_range(0, 7);
    if (!feed_traffic || pick < 2) begin
      cap_valid = 1'b0;
      cap_data = random_beat(feed_lane);
    end else if (pick < 4 && junk_allowed()) begin
      present(random_beat(feed_lane), 1'b0);
    end else begin
      present(random_beat(other_lane()), 1'b0);
    end
  endtask

  // Each beat is held until accepted. The pair (cap_valid, cap_ready) seen at
  // a mid-cycle decides the transfer at the next dsp_clk edge.
  initial begin : feeder
    wait (clock_start);
    forever begin
      bit want_pass;
      @(posedge dsp_clk);
      #0.1;

      if (cap_valid && feed_ready) begin
        if (feed_hold_pass) begin
          feed_index++;
          feed_last_accept_dsp = dsp_count;
        end
        feed_slot = (feed_slot + 1) % 8;
        cap_valid = 1'b0;
      end

      if (!cap_valid) begin
        want_pass = feed_run && feed_index < BEATS;
        case (feed_mode)
          FEED_BURST: begin
            if (want_pass) present_pass_beat();
            else present_idle();
          end
          FEED_SPREAD: begin
            if (!feed_traffic && !want_pass) begin
              cap_valid = 1'b0;
            end else if (feed_slot == 0) begin
              if (want_pass) present_pass_beat();
              else if (junk_allowed()) present(random_beat(feed_lane), 1'b0);
              else present(random_beat(other_lane()), 1'b0);
            end else begin
              present(random_beat((feed_lane + feed_slot) % 8), 1'b0);
            end
          end
          default: begin
            int pick;
            pick = rand_range(0, 15);
            if (pick < 2) begin
              cap_valid = 1'b0;
              cap_data = random_beat(feed_lane);
            end else if (pick < 8 && want_pass) begin
              present_pass_beat();
            end else if (want_pass || feed_traffic) begin
              if (pick < 10 && junk_allowed()) present(random_beat(feed_lane), 1'b0);
              else present(random_beat(other_lane()), 1'b0);
            end else begin
              cap_valid = 1'b0;
            end
          end
        endcase
      end

      feed_ready = cap_ready;

      // cap_ready may be low only in reset, or in a pass while the next window
      // is not free, so a stall starts within a few beats of a window boundary.
      if (!cap_ready && dsp_excuse == 0 && monitors_on) begin
        if (!capture_armed) fail("cap_ready low outside a pass");
        if (!stall_open) begin
          stall_open = 1'b1;
          stall_episodes++;
          if (feed_index < 128 || feed_index >= BEATS || feed_index % 128 > 4)
            fail($sformatf("cap_ready fell after %0d selected beats, not at a window boundary", feed_index));
        end
        if (cap_valid) stall_waits++;
      end else if (cap_ready) begin
        stall_open = 1'b0;
      end
    end
  end

  task automatic wait_stall(input real timeout_ns);
    real start;
    start = $realtime;
    while (!stall_open) begin
      dsp_wait(1);
      if ($realtime - start > timeout_ns) fail("no stall between windows");
    end
  endtask

  task automatic wait_beats(input int count, input real timeout_ns);
    real start;
    start = $realtime;
    while (feed_index < count) begin
      dsp_wait(1);
      if ($realtime - start > timeout_ns)
        fail($sformatf("capture stuck at %0d of %0d selected beats", feed_index, count));
    end
  endtask

  // ==========================================================================
  // Tap sink
  // ==========================================================================

  int          tap_policy;
  int          tap_budget;      // words still to accept, negative for no limit
  bit          tap_allowed;     // a pass may send words
  logic [63:0] tap_log [$];
  int          tap_log_cycle [$];
  int          tap_total;
  int          tap_end_words;
  int          tap_end_cycle;
  logic [63:0] tap_end_data;
  bit          tap_seen_valid;
  logic [63:0] tap_seen_data;
  int          tap_held_cycles;   // dsp cycles that RX words 0 to 6 waited on the bus
  int          tap_held_words;
  bit          tap_word_held;

  // SOLVE_CYCLES includes the handover of RX words 0 to 7, so a word that
  // waits on the bus may delay the next one
  function automatic bit early_rx_word(input logic [63:0] word);
    return word[60:58] == 3'd0 && word[52:48] < 5'd28;
  endfunction

  initial begin : tap_sink
    wait (clock_start);
    forever begin
      @(posedge dsp_clk);
      #0.1;

      if (tap_seen_valid && tap_ready) begin
        if (monitors_on && tap_end_words != 0)
          fail($sformatf("tap word 0x%016h after the end-of-pass word 0x%016h of its pass", tap_seen_data,
                         tap_end_data));
        tap_log.push_back(tap_seen_data);
        tap_log_cycle.push_back(core_count);
        tap_total++;
        if (tap_seen_data[60:58] == 3'(KIND_END)) begin
          tap_end_words++;
          tap_end_cycle = core_count;
          tap_end_data = tap_seen_data;
        end
        if (tap_budget > 0) tap_budget--;
        if (tap_word_held) tap_held_words++;
        tap_word_held = 1'b0;
      end else if (tap_seen_valid) begin
        if (early_rx_word(tap_seen_data)) begin
          tap_held_cycles++;
          tap_word_held = 1'b1;
        end
        if (dsp_excuse == 0 && monitors_on) begin
          if (!tap_valid) fail("tap_valid fell before the word was accepted");
          if (tap_data !== tap_seen_data) fail("tap_data changed before the word was accepted");
        end
      end

      if (monitors_on && tap_valid && !tap_allowed)
        fail($sformatf("stale tap word 0x%016h outside a pass", tap_data));

      tap_seen_valid = tap_valid;
      tap_seen_data = tap_data;

      case (tap_policy)
        TAP_ALWAYS: tap_ready = 1'b1;
        TAP_RANDOM: tap_ready = rand_range(0, 3) != 0;
        default:    tap_ready = 1'b0;
      endcase
      if (tap_budget == 0) tap_ready = 1'b0;
    end
  end

  task automatic wait_tap_valid(input real timeout_ns);
    real start;
    start = $realtime;
    while (!tap_valid) begin
      dsp_wait(1);
      if ($realtime - start > timeout_ns) fail("no tap word appeared");
    end
  endtask

  task automatic wait_tap_total(input int count, input real timeout_ns);
    real start;
    start = $realtime;
    while (tap_log.size() < count) begin
      dsp_wait(1);
      if ($realtime - start > timeout_ns)
        fail($sformatf("only %0d of %0d tap words accepted", tap_log.size(), count));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pins fall together and each rises after its own length. The bench's
  // view of the pass follows the reset: core abandons it, dsp aborts it.
  bit  reset_go = 1'b0;
  bit  reset_done;
  bit  reset_core;
  bit  reset_dsp;
  bit  reset_reg;
  real reset_core_ns;
  real reset_dsp_ns;
  real reset_reg_ns;

  task automatic apply_reset(input bit core, input bit dsp, input bit regs,
                             input real core_ns, input real dsp_ns, input real reg_ns);
    reset_core = core;
    reset_dsp = dsp;
    reset_reg = regs;
    reset_core_ns = core_ns;
    reset_dsp_ns = dsp_ns;
    reset_reg_ns = reg_ns;
    reset_done = 1'b0;
    reset_go = 1'b1;
    wait (reset_done);
  endtask

  initial begin : reset_server
    wait (clock_start);
    forever begin
      wait (reset_go);
      reset_go = 1'b0;
      reset_pulse(reset_core, reset_dsp, reset_reg, reset_core_ns, reset_dsp_ns, reset_reg_ns);
      reset_done = 1'b1;
    end
  end

  task automatic reset_pulse(input bit core, input bit dsp, input bit regs,
                             input real core_ns, input real dsp_ns, input real reg_ns);
    if (core) core_rst_n = 1'b0;
    if (dsp)  dsp_rst_n  = 1'b0;
    if (regs) reg_rst_n  = 1'b0;
    if (core || dsp) begin
      if (dsp_excuse < 24) dsp_excuse = 24;
      feed_run = 1'b0;
      feed_junk = 1'b1;
      capture_armed = 1'b0;
    end
    fork
      begin
        if (core) begin
          #(core_ns);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (dsp) begin
          #(dsp_ns);
          dsp_rst_n = 1'b1;
        end
      end
      begin
        if (regs) begin
          #(reg_ns);
          reg_rst_n = 1'b1;
        end
      end
      begin
        // a word on the bus is withdrawn by now, and none may follow
        if (core) begin
          dsp_wait(10);
          tap_allowed = 1'b0;
        end
      end
    join
  endtask

  // kind: 0 core, 1 dsp, 2 reg, 3 all three together
  task automatic min_reset(input int kind);
    case (kind)
      0: apply_reset(1, 0, 0, 30.0, 0.0, 0.0);
      1: apply_reset(0, 1, 0, 0.0, 10.0, 0.0);
      2: apply_reset(0, 0, 1, 0.0, 0.0, 40.0);
      default: apply_reset(1, 1, 1, 30.0, 10.0, 40.0);
    endcase
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "core";
      1: return "dsp";
      2: return "reg";
      default: return "all";
    endcase
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic check_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"missing case file ", path});
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string path;
    case_name = name;
    foreach (case_config[i]) case_config[i] = 32'hDEAD_0000 | 32'(i);
    foreach (case_expect[i]) case_expect[i] = 64'hDEAD_BEEF_0000_0000 | 64'(i);
    path = {"tests/cases/", name, "/config.memh"};
    check_file(path);
    $readmemh(path, case_config);
    lane = int'(case_config[0][2:0]);

    // a short file would leave the last beat with the wrong lane
    foreach (beats[i]) beats[i] = {3'(~lane), 160'd0};
    path = {"tests/cases/", name, "/beats.memh"};
    check_file(path);
    $readmemh(path, beats);
    path = {"tests/cases/", name, "/expect.memh"};
    check_file(path);
    $readmemh(path, case_expect);
    if (case_config[0] > 7 || case_config[1][2:0] != 3'(lane) || case_expect[63] != 64'd0 ||
        beats[BEATS-1][162:160] != 3'(lane) || beats[0][162:160] != 3'(lane))
      fail({"case files of ", name, " are incomplete or inconsistent"});
    feed_lane = lane;
    note($sformatf("case %s: lane %0d, CTRL 0x%08h, TOL 0x%02h, far_status 0x%08h",
                   name, lane, case_config[1], case_config[2][7:0], case_config[3]));
  endtask

  // ==========================================================================
  // Pass control
  // ==========================================================================

  int start_req_cycle;
  int start_ack_cycle;
  real start_ack_time;
  real end_time;

  // Beats of the pass start at least 16 dsp_clk cycles after the START ack.
  // No selected-lane beat is offered between the START request and then,
  // because its arming time inside the block is not defined.
  task automatic issue_start_body(input bit reg_reset_after);
    real start;
    feed_run = 1'b0;
    feed_junk = 1'b0;
    feed_lane = lane;
    start = $realtime;
    dsp_wait(2);
    while (cap_valid && cap_data[162:160] == 3'(lane)) begin
      dsp_wait(1);
      if ($realtime - start > 2000.0) fail("a selected-lane beat is not taken before START");
    end
    tap_log.delete();
    tap_log_cycle.delete();
    tap_end_words = 0;
    tap_held_cycles = 0;
    tap_held_words = 0;
    tap_word_held = 1'b0;
    tap_allowed = 1'b1;
    stall_episodes = 0;
    stall_waits = 0;
    reg_write(ADDR_CMD, CMD_START);
    start_req_cycle = host_req_cycle;
    start_ack_cycle = host_ack_cycle;
    start_ack_time = $realtime;
    if (reg_reset_after) begin
      #(rand_real(0.0, 2.0));
      apply_reset(0, 0, 1, 0.0, 0.0, 40.0);
      expect_reg(ADDR_ID, '1, ID_VALUE, "first access after reg_rst_n");
    end
  endtask

  task automatic arm_feeder(input int mode);
    dsp_wait(16 + rand_range(0, 6));
    feed_index = 0;
    feed_slot = 0;
    feed_mode = mode;
    capture_armed = 1'b1;
    feed_run = 1'b1;
  endtask

  task automatic start_pass_body(input int mode);
    reg_write(ADDR_CTRL, case_config[1]);
    reg_write(ADDR_TOL, case_config[2]);
    issue_start_body(1'b0);
    arm_feeder(mode);
  endtask

  task automatic wait_pass_end_body(input real timeout_ns);
    real start;
    start = $realtime;
    while (tap_end_words == 0) begin
      dsp_wait(1);
      if ($realtime - start > timeout_ns)
        fail($sformatf("no end-of-pass word within %0.0f ns (%0d beats, %0d words)", timeout_ns,
                       feed_index, tap_total));
    end
    end_time = $realtime;
    feed_run = 1'b0;
    feed_junk = 1'b1;
    capture_armed = 1'b0;
    dsp_wait(16);
  endtask

  task automatic wait_idle(input real timeout_ns, output logic [31:0] status);
    real start;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[ST_BUSY]) break;
      if ($realtime - start > timeout_ns) fail("STATUS.BUSY does not clear");
    end
  endtask

  // ==========================================================================
  // Comparisons
  // ==========================================================================

  // Fields are compared exactly, and the first one that differs is named
  task automatic compare_fields(input logic [63:0] got, input logic [63:0] want, input int width,
                                input string kind, input string what);
    if (got === want) return;
    for (int k = 0; k < 4; k++) begin
      int difference;
      difference = signed_field(got, width * k, width) - signed_field(want, width * k, width);
      if (difference != 0) begin
        fail($sformatf("%s: 0x%016h, expected 0x%016h (%s %0d off by %0d)", what, got, want, kind, k,
                       difference));
        return;
      end
    end
    fail($sformatf("%s: 0x%016h, expected 0x%016h", what, got, want));
  endtask

  task automatic compare_taps(input logic [63:0] got, input logic [63:0] want, input string what);
    compare_fields(got, want, 12, "tap field", what);
  endtask

  task automatic compare_coefficients(input logic [63:0] got, input logic [63:0] want, input string what);
    compare_fields(got, want, 8, "coefficient", what);
  endtask

  task automatic compare_exact(input logic [63:0] got, input logic [63:0] want, input string what);
    if (got !== want) fail($sformatf("%s: 0x%016h, expected 0x%016h", what, got, want));
  endtask

  task automatic check_rx_word(input int index, input logic [63:0] word);
    compare_taps(word, case_expect[4 + index], $sformatf("RX tap word %0d", index));
  endtask

  // ignored: START_IGNORED was set during the pass, so bit 5 of the end word
  // is not compared
  task automatic check_words(input bit ignored);
    logic [63:0] end_word;
    logic [63:0] end_mask;
    if (tap_log.size() != 10)
      fail($sformatf("pass sent %0d tap words, expected 10", tap_log.size()));
    for (int i = 0; i < 8; i++) check_rx_word(i, tap_log[i]);
    compare_coefficients(tap_log[8], case_expect[12], "TX request word");
    end_mask = ignored ? ~(64'd1 << ST_IGNORED) : '1;
    end_word = tap_log[9];
    if ((end_word & end_mask) !== (case_expect[13] & end_mask))
      fail($sformatf("end-of-pass word 0x%016h, expected 0x%016h", end_word, case_expect[13]));
  endtask

  task automatic check_results();
    logic [63:0] word;
    logic [31:0] pass_cycles;
    int          base;
    int          reached;
    base = 12 * lane;
    for (int w = 0; w < 8; w++) begin
      read_result(base + w, word);
      compare_taps(word, case_expect[14 + w], $sformatf("results word %0d (RX taps)", base + w));
    end
    read_result(base + 8, word);
    check_status_copy(base + 8, word);
    compare_coefficients(word, case_expect[22], $sformatf("results word %0d (TX request, STATUS)", base + 8));
    read_result(base + 9, word);
    compare_exact(word, case_expect[23], $sformatf("results word %0d (noise)", base + 9));
    read_result(base + 10, word);
    if (word[63:32] !== case_expect[24][63:32])
      fail($sformatf("results word %0d (iterations): 0x%016h, expected 0x%016h in bits 63:32",
                     base + 10, word, case_expect[24]));
    reg_read(ADDR_PASS_CYCLES, pass_cycles);
    if (word[31:0] == 0 || word[31:0] > pass_cycles)
      fail($sformatf("results word %0d: pass cycles %0d, register %0d", base + 10, word[31:0], pass_cycles));
    read_result(base + 11, word);
    compare_exact(word, 64'd0, $sformatf("results word %0d", base + 11));

    reached = int'(case_expect[0][7:0]);
    for (int w = 0; 2 * w < reached; w++) begin
      read_result(96 + w, word);
      if (word[31:0] !== case_expect[25 + w][31:0])
        fail($sformatf("residual log entry %0d: 0x%08h, expected 0x%08h", 2 * w, word[31:0],
                       case_expect[25 + w][31:0]));
      if (2 * w + 1 < reached) begin
        if (word[63:32] !== case_expect[25 + w][63:32])
          fail($sformatf("residual log entry %0d: 0x%08h, expected 0x%08h", 2 * w + 1, word[63:32],
                         case_expect[25 + w][63:32]));
      end else if (word[63:32] !== 32'd0) begin
        fail($sformatf("residual log word %0d: unreached half 0x%08h, expected 0", 96 + w, word[63:32]));
      end
    end
    for (int w = 0; w < 8; w++) begin
      read_result(120 + w, word);
      compare_exact(word, case_expect[49 + w], $sformatf("results word %0d (h_q)", 120 + w));
    end
  endtask

  // Checks after a completed pass. full adds the results memory.
  task automatic check_pass_body(input bit full, input bit ignored, input bit figure);
    logic [31:0] status;
    logic [31:0] value;
    int          low_bound;
    int          high_bound;
    int          solve_expected;
    int          solve_slack;

    check_words(ignored);

    reg_read(ADDR_STATUS, status);
    if (status[ST_BUSY] || !status[ST_DONE] || status[4:2] != case_expect[1][4:2] ||
        status[ST_IGNORED] != ignored || status[10:8] != 3'(lane))
      fail($sformatf("STATUS 0x%08h after the pass, expected flags 0x%0h, lane %0d", status,
                     case_expect[1][4:2] << 2, lane));
    expect_reg(ADDR_ITERATIONS, '1, case_expect[0][31:0], "ITERATIONS");
    expect_reg(ADDR_NOISE_LO, '1, case_expect[3][31:0], "NOISE_LO");
    expect_reg(ADDR_NOISE_HI, '1, {16'd0, case_expect[3][47:32]}, "NOISE_HI");
    expect_reg(ADDR_FAR_STATUS, '1, far_status, "FAR_STATUS");

    // PASS_CYCLES counts from START to the end word's acceptance
    reg_read(ADDR_PASS_CYCLES, value);
    low_bound = tap_end_cycle - start_ack_cycle - 4;
    high_bound = tap_end_cycle - start_req_cycle + 12;
    if (int'(value) < low_bound || int'(value) > high_bound)
      fail($sformatf("PASS_CYCLES %0d outside the bench's window %0d..%0d", value, low_bound, high_bound));
    if (figure) begin
      $display("FIGURE pass_cycles %0d", value);
      if (value > 36000) fail($sformatf("PASS_CYCLES %0d over the budget of 36000", value));
    end
    note($sformatf("pass %s: PASS_CYCLES %0d, %0d stalls", case_name, value, stall_episodes));

    // SOLVE_CYCLES is exact unless the sink held an RX word, which can add
    // at most the time it waited
    solve_expected = int'(case_expect[2][31:0]);
    solve_slack = (tap_held_cycles * 103 + 99) / 100 + 2 * tap_held_words;
    reg_read(ADDR_SOLVE_CYCLES, value);
    note($sformatf("SOLVE_CYCLES %0d, model %0d, tap words held %0d dsp cycles", value, solve_expected,
                   tap_held_cycles));
    if (solve_expected == 0) fail("case has no SOLVE_CYCLES");
    if (int'(value) < solve_expected || int'(value) > solve_expected + solve_slack)
      fail($sformatf("SOLVE_CYCLES %0d, expected %0d (up to %0d more for held tap words)", value,
                     solve_expected, solve_slack));

    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[0]) fail("IRQ_STATUS.PASS_DONE not set after the pass");
    if (value[2] != (case_expect[1][3:2] != 2'd0))
      fail($sformatf("IRQ_STATUS 0x%08h after a pass with DIVZERO %0d and TAPSAT %0d", value, case_expect[1][2],
                     case_expect[1][3]));
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, 32'h0, "PASS_DONE and PASS_ERROR after their W1C");

    if (full) check_results();
    tap_allowed = 1'b0;
  endtask

  // After a dsp reset or an abort the pass ends ABORTED, with at most the
  // end word on the tap bus. first_word: words accepted before the reset.
  task automatic check_aborted_body(input int first_word, input int aborted_lane);
    logic [31:0] status;
    logic [31:0] irq;
    wait_idle(60000.0, status);
    if (!status[ST_ABORTED] || status[10:8] != 3'(aborted_lane))
      fail($sformatf("STATUS 0x%08h after an aborted pass of lane %0d", status, aborted_lane));
    reg_read(ADDR_IRQ_STATUS, irq);
    if (!irq[0]) fail("IRQ_STATUS.PASS_DONE not set after an aborted pass");
    if (irq[2] != (status[3:2] != 2'd0))
      fail($sformatf("IRQ_STATUS 0x%08h after an aborted pass with STATUS 0x%08h", irq, status));
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    dsp_wait(8);
    if (tap_log.size() > first_word + 1)
      fail($sformatf("%0d tap words after the abort", tap_log.size() - first_word));
    if (tap_log.size() == first_word + 1) begin
      logic [63:0] word;
      word = tap_log[first_word];
      if (word[63:61] != 3'(aborted_lane) || word[60:58] != 3'(KIND_END) || !word[ST_ABORTED])
        fail($sformatf("word 0x%016h after the abort is not an ABORTED end word", word));
      check_end_status(word, status);
    end
    tap_allowed = 1'b0;
    feed_junk = 1'b1;
  endtask

  // After core_rst_n the pass is abandoned and STATUS is cleared.
  task automatic check_abandoned_body();
    expect_reg(ADDR_STATUS, 32'h0000_FFFF, 32'h0, "STATUS after core_rst_n");
    expect_reg(ADDR_CTRL, '1, CTRL_RESET, "CTRL after core_rst_n");
    expect_reg(ADDR_TOL, '1, TOL_RESET, "TOL after core_rst_n");
  endtask

  // Register traffic beside a reset: reads of STATUS until told to stop.
  bit poll_stop;

  task automatic poll_registers();
    logic [31:0] value;
    bit acked;
    while (!poll_stop) begin
      reg_access(1'b0, ADDR_STATUS, '0, value, acked);
    end
  endtask

  // ==========================================================================
  // Pass service
  // ==========================================================================

  localparam int DO_START     = 0;
  localparam int DO_ISSUE     = 1;
  localparam int DO_WAIT_END  = 2;
  localparam int DO_CHECK     = 3;
  localparam int DO_ABORTED   = 4;
  localparam int DO_ABANDONED = 5;
  localparam int DO_RECOVER   = 6;

  bit  pass_go = 1'b0;
  bit  pass_done;
  int  pass_code;
  int  pass_arg [3];
  real pass_time;

  // The pass steps run in one process for the same reason as the host.
  task automatic pass_service(input int code, input int arg0, input int arg1, input int arg2,
                              input real time_ns);
    pass_code = code;
    pass_arg[0] = arg0;
    pass_arg[1] = arg1;
    pass_arg[2] = arg2;
    pass_time = time_ns;
    pass_done = 1'b0;
    pass_go = 1'b1;
    wait (pass_done);
  endtask

  initial begin : pass_server
    wait (clock_start);
    forever begin
      wait (pass_go);
      pass_go = 1'b0;
      case (pass_code)
        DO_START:     start_pass_body(pass_arg[0]);
        DO_ISSUE:     issue_start_body(pass_arg[0] != 0);
        DO_WAIT_END:  wait_pass_end_body(pass_time);
        DO_CHECK:     check_pass_body(pass_arg[0] != 0, pass_arg[1] != 0, pass_arg[2] != 0);
        DO_ABORTED:   check_aborted_body(pass_arg[0], pass_arg[1]);
        DO_ABANDONED: check_abandoned_body();
        default:      recover_after_body(pass_arg[0], pass_arg[1]);
      endcase
      pass_done = 1'b1;
    end
  end

  task automatic start_pass(input int mode);
    pass_service(DO_START, mode, 0, 0, 0.0);
  endtask

  task automatic issue_start(input bit reg_reset_after);
    pass_service(DO_ISSUE, int'(reg_reset_after), 0, 0, 0.0);
  endtask

  task automatic wait_pass_end(input real timeout_ns);
    pass_service(DO_WAIT_END, 0, 0, 0, timeout_ns);
  endtask

  task automatic check_pass(input bit full, input bit ignored, input bit figure);
    pass_service(DO_CHECK, int'(full), int'(ignored), int'(figure), 0.0);
  endtask

  task automatic check_aborted(input int first_word, input int aborted_lane);
    pass_service(DO_ABORTED, first_word, aborted_lane, 0, 0.0);
  endtask

  task automatic check_abandoned();
    pass_service(DO_ABANDONED, 0, 0, 0, 0.0);
  endtask

  task automatic recover_after(input int kind, input int words_before);
    pass_service(DO_RECOVER, kind, words_before, 0, 0.0);
  endtask

  // ==========================================================================
  // Runs with full passes
  // ==========================================================================

  task automatic run_case(input string name, input int mode, input int policy, input bit figure);
    load_case(name);
    far_status = case_config[3];
    feed_mode = mode;
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = policy;
    dsp_wait(100);
    start_pass(mode);
    wait_pass_end(120000.0);
    if (mode == FEED_BURST) begin
      if (stall_waits == 0) fail("back-to-back beats never waited for a free window");
      note($sformatf("%0d stalls, %0d beat cycles waited", stall_episodes, stall_waits));
    end
    check_pass(1'b1, 1'b0, figure);
  endtask

  // ==========================================================================
  // core_rst_n alone
  // ==========================================================================

  task automatic run_reset_core();
    logic [63:0] word;
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    // mid-capture, with register reads in flight
    start_pass(FEED_RANDOM);
    wait_beats(rand_range(64, 900), 60000.0);
    poll_stop = 1'b0;
    fork
      poll_registers();
      begin
        reg_wait(rand_range(2, 8));
        #(rand_real(0.0, 5.0));
        poll_stop = 1'b1;
        apply_reset(1, 0, 0, rand_real(30.0, 90.0), 0.0, 0.0);
        expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
      end
    join
    check_abandoned();
    feed_junk = 1'b1;
    dsp_wait(500);

    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    check_pass(1'b0, 1'b0, 1'b0);

    // with the first tap word waiting on the bus
    tap_policy = TAP_HOLD;
    start_pass(FEED_BURST);
    wait_tap_valid(60000.0);
    dsp_wait(rand_range(0, 20));
    apply_reset(1, 0, 0, rand_real(30.0, 60.0), 0.0, 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
    tap_policy = TAP_RANDOM;
    check_abandoned();
    for (int w = 0; w < 8; w++) begin
      read_result(12 * lane + w, word);
      compare_taps(word, case_expect[14 + w], $sformatf("results word %0d kept over core_rst_n", 12 * lane + w));
    end
    read_result(12 * lane + 9, word);
    compare_exact(word, case_expect[23], "noise word kept over core_rst_n");
    dsp_wait(400);

    start_pass(FEED_SPREAD);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // dsp_rst_n alone
  // ==========================================================================

  task automatic run_reset_dsp();
    logic [31:0] value;
    int          accepted;
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    check_pass(1'b0, 1'b0, 1'b0);

    // idle, right after a pass: no tap word may be replayed
    feed_junk = 1'b1;
    tap_policy = TAP_ALWAYS;
    dsp_wait(rand_range(0, 30));
    apply_reset(0, 1, 0, 0.0, rand_real(10.0, 40.0), 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp_rst_n");
    reg_read(ADDR_STATUS, value);
    if (value[ST_BUSY] || !value[ST_DONE] || value[ST_ABORTED])
      fail($sformatf("STATUS 0x%08h after dsp_rst_n while idle", value));
    dsp_wait(2000);

    // mid-capture, while a beat waits for the next window
    tap_policy = TAP_RANDOM;
    start_pass(FEED_BURST);
    wait_stall(20000.0);
    dsp_wait(rand_range(0, 400));
    #(rand_real(0.0, 1.2));
    apply_reset(0, 1, 0, 0.0, rand_real(10.0, 30.0), 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp_rst_n");
    check_aborted(0, lane);
    dsp_wait(300);

    // between tap words: the words before the reset are the pass's own, none
    // after it except an ABORTED end word
    accepted = rand_range(1, 8);
    tap_policy = TAP_ALWAYS;
    tap_budget = accepted;
    start_pass(FEED_BURST);
    wait_tap_total(accepted, 60000.0);
    dsp_wait(rand_range(0, 10));
    apply_reset(0, 1, 0, 0.0, rand_real(10.0, 20.0), 0.0);
    tap_budget = -1;
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp_rst_n");
    for (int i = 0; i < accepted; i++) check_rx_word(i, tap_log[i]);
    check_aborted(accepted, lane);
    dsp_wait(300);

    // dsp_rst_n while idle after an aborted pass
    begin
      logic [31:0] st;
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      fork
        apply_reset(0, 1, 0, 0.0, 300.0, 0.0);
        begin
          reg_wait(20);
          reg_read(ADDR_STATUS, st);
          note($sformatf("STATUS 0x%08h during dsp_rst_n, idle after an aborted pass", st));
          if (st[ST_BUSY]) fail($sformatf("STATUS 0x%08h: BUSY without START during dsp_rst_n", st));
        end
      join
      dsp_wait(200);
      reg_read(ADDR_IRQ_STATUS, st);
      if (st[0] || st[2])
        fail($sformatf("IRQ_STATUS 0x%08h: PASS_DONE or PASS_ERROR set by dsp_rst_n while idle", st));
    end

    // START while dsp_rst_n is held: the pass either ends ABORTED or waits
    // for the dsp side and then completes
    tap_policy = TAP_RANDOM;
    reg_write(ADDR_CTRL, case_config[1]);
    reg_write(ADDR_TOL, case_config[2]);
    feed_junk = 1'b0;
    fork
      apply_reset(0, 1, 0, 0.0, 300.0, 0.0);
      begin
        reg_wait(4);
        issue_start(1'b0);
      end
    join
    dsp_wait(2000);
    reg_read(ADDR_STATUS, value);
    note($sformatf("STATUS 0x%08h after START during dsp_rst_n", value));
    if (value[ST_BUSY]) begin
      arm_feeder(FEED_BURST);
      wait_pass_end(60000.0);
      check_pass(1'b0, 1'b0, 1'b0);
    end else begin
      check_aborted(0, lane);
    end
    dsp_wait(300);

    tap_policy = TAP_RANDOM;
    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // reg_rst_n alone
  // ==========================================================================

  task automatic reg_reset_with_traffic();
    poll_stop = 1'b0;
    fork
      poll_registers();
      begin
        reg_wait(rand_range(2, 10));
        #(rand_real(0.0, 5.0));
        poll_stop = 1'b1;
        apply_reset(0, 0, 1, 0.0, 0.0, rand_real(40.0, 90.0));
        expect_reg(ADDR_ID, '1, ID_VALUE, "first access after reg_rst_n");
      end
    join
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] other;
    load_case("short");
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    far_status = case_config[3] ^ 32'h0F0F_0F0F;
    dsp_wait(60);
    far_status = case_config[3];
    dsp_wait(60);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_reg(ADDR_IRQ_STATUS, 32'h2, 32'h2, "FAR_CHANGE after a far_status change");
    expect_irq(1'b1, "FAR_CHANGE enabled");

    // the pass goes on through reg_rst_n, in capture and with a word waiting
    start_pass(FEED_RANDOM);
    wait_beats(rand_range(64, 900), 60000.0);
    reg_reset_with_traffic();
    expect_reg(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS kept over reg_rst_n");
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h2, "IRQ_ENABLE kept over reg_rst_n");
    expect_irq(1'b1, "reg_irq after reg_rst_n");
    tap_policy = TAP_HOLD;
    wait_tap_valid(60000.0);
    reg_reset_with_traffic();
    tap_policy = TAP_RANDOM;
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);

    // DR-6: a W1C write right before reg_rst_n must not be repeated after it.
    // FAR_CHANGE is set again during the reset, so a repeat would clear it.
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    #(rand_real(0.0, 2.0));
    fork
      apply_reset(0, 0, 1, 0.0, 0.0, 40.0);
      begin
        dsp_wait(4);
        far_status = case_config[3] ^ 32'h5555_0000;
      end
    join
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after reg_rst_n");
    reg_wait(40);
    expect_reg(ADDR_IRQ_STATUS, 32'h2, 32'h2, "FAR_CHANGE after reg_rst_n (W1C repeated?)");
    reg_read(ADDR_FAR_STATUS, other);
    if (other != far_status) fail($sformatf("FAR_STATUS 0x%08h, pin 0x%08h", other, far_status));
    far_status = case_config[3];
    dsp_wait(60);
    reg_write(ADDR_IRQ_STATUS, 32'h3);

    // DR-6: START right before reg_rst_n starts exactly one pass
    reg_write(ADDR_CTRL, case_config[1]);
    reg_write(ADDR_TOL, case_config[2]);
    issue_start(1'b1);
    reg_wait(40);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || value[ST_IGNORED])
      fail($sformatf("STATUS 0x%08h after START and reg_rst_n", value));
    arm_feeder(FEED_BURST);
    wait_pass_end(60000.0);
    check_pass(1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Minimum-length resets from a random state and across a tap word
  // ==========================================================================

  function automatic bit normal_end_seen();
    foreach (tap_log[i])
      if (tap_log[i][60:58] == 3'(KIND_END) && !tap_log[i][ST_ABORTED]) return 1'b1;
    return 1'b0;
  endfunction

  // A dsp reset that meets the end word in flight may leave the pass
  // complete instead of aborted.
  task automatic recover_after_body(input int kind, input int words_before);
    logic [31:0] status;
    expect_reg(ADDR_ID, '1, ID_VALUE, $sformatf("first access after %s reset", kind_name(kind)));
    case (kind)
      1: begin
        if (normal_end_seen()) begin
          reg_read(ADDR_STATUS, status);
          if (status[ST_BUSY] || !status[ST_DONE] || status[ST_ABORTED])
            fail($sformatf("STATUS 0x%08h after a pass that ended at dsp_rst_n", status));
          tap_allowed = 1'b0;
        end else begin
          check_aborted_body(words_before, lane);
        end
      end
      2: ;
      default: check_abandoned_body();
    endcase
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    real pass_ns;
    int  order [4];
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    pass_ns = end_time - start_ack_time;
    check_pass(1'b0, 1'b0, 1'b0);

    // each reset at its minimum length, alone and together, at a random time
    // into a pass
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      real at_ns;
      int  kind;
      kind = order[i];
      at_ns = rand_real(0.0, pass_ns * 0.95);
      start_pass(FEED_RANDOM);
      #(at_ns);
      if (tap_end_words != 0) begin
        wait_pass_end(1000.0);
        check_pass(1'b0, 1'b0, 1'b0);
        continue;
      end
      note($sformatf("%s reset %0.0f ns into the pass, %0d beats, %0d words", kind_name(kind), at_ns,
                     feed_index, tap_log.size()));
      tap_budget = -1;
      min_reset(kind);
      if (kind == 2) begin
        expect_reg(ADDR_ID, '1, ID_VALUE, "first access after reg_rst_n");
        wait_pass_end(60000.0);
        check_pass(1'b0, 1'b0, 1'b0);
      end else begin
        int words;
        words = tap_log.size();
        for (int w = 0; w < words && w < 8; w++) check_rx_word(w, tap_log[w]);
        recover_after(kind, words);
      end
      dsp_wait(200);
    end

    // across the transfer of a tap word: the reset starts k dsp cycles after
    // a word's acceptance
    for (int k = 0; k < 10; k++) begin
      int kind;
      int accepted;
      int words;
      kind = (k + seed) % 3 == 2 ? 3 : (k + seed) % 3;
      accepted = rand_range(1, 8);
      tap_policy = TAP_ALWAYS;
      tap_budget = accepted;
      start_pass(FEED_BURST);
      wait_tap_total(accepted, 60000.0);
      dsp_wait(k);
      #(rand_real(0.0, 1.0));
      min_reset(kind);
      tap_budget = -1;
      words = tap_log.size();
      for (int w = 0; w < words && w < 8; w++) check_rx_word(w, tap_log[w]);
      recover_after(kind, words);
      dsp_wait(100);
    end

    // DR-8: core_rst_n of exactly 30 ns right after a completed write, with
    // the release stepped across one reg_clk period. A write performed again
    // after the reset would leave TOL changed or a pass running.
    for (int k = 0; k < 10; k++) begin
      if (k % 2 == 0) reg_write(ADDR_TOL, 32'h40 + 32'(k));
      else reg_write(ADDR_CMD, CMD_START);
      #(0.5 * k + rand_real(0.0, 0.1));
      apply_reset(1, 0, 0, 30.0, 0.0, 0.0);
      for (int check = 0; check < 2; check++) begin
        if (k % 2 == 0) begin
          expect_reg(ADDR_TOL, '1, TOL_RESET, $sformatf("DR-8 step %0d: TOL after core_rst_n", k));
        end else begin
          reg_read(ADDR_STATUS, value);
          if (value[15:0] != 0)
            fail($sformatf("DR-8 step %0d: STATUS 0x%08h after core_rst_n, START repeated", k, value));
        end
        reg_wait(20);
      end
    end

    tap_policy = TAP_RANDOM;
    start_pass(FEED_SPREAD);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Minimum-length resets across register, far-status and window transfers
  // ==========================================================================

  // A dsp reset that meets a pass before its first beat may either abort it
  // or leave it waiting for the dsp side, and then it must complete.
  task automatic settle_dsp_reset();
    logic [31:0] status;
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp reset");
    dsp_wait(1000);
    reg_read(ADDR_STATUS, status);
    if (status[ST_BUSY]) begin
      arm_feeder(FEED_BURST);
      wait_pass_end(60000.0);
      check_pass(1'b0, 1'b0, 1'b0);
    end else begin
      check_aborted(0, lane);
    end
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [31:0] tol;
    int          latency;
    int          release_delay;
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    // register request and acknowledge
    latency = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_ID, value);
      if (host_cycles > latency) latency = host_cycles;
    end
    tol = TOL_RESET;
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k <= latency + 1; k++) begin
        logic [31:0] written;
        bit          acked;
        written = 32'(rand_range(0, 255));
        fork
          reg_access(1'b1, ADDR_TOL, written, value, acked);
          begin
            wait (host_waiting);
            reg_wait(k);
            #(rand_real(0.0, 4.8));
            min_reset(kind);
          end
        join
        if (kind != 1) expect_reg(ADDR_ID, '1, ID_VALUE, $sformatf("first access after %s reset",
                                                                   kind_name(kind)));
        reg_read(ADDR_TOL, value);
        case (kind)
          0, 3: if (value != TOL_RESET)
                  fail($sformatf("TOL 0x%08h after %s reset during its write", value, kind_name(kind)));
          1:    if (!acked || value != written)
                  fail($sformatf("write of TOL 0x%02h beside dsp_rst_n: acked %0d, reads 0x%08h", written,
                                 acked, value));
          default: if (value != written && value != tol)
                  fail($sformatf("TOL 0x%08h after reg_rst_n during a write of 0x%02h (old 0x%02h)", value,
                                 written, tol));
        endcase
        tol = value;
      end
    end

    // far-status snapshot
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 2) continue;
      for (int k = 0; k < 14; k++) begin
        dsp_wait(1);
        far_status = rand32();
        dsp_wait(k);
        #(rand_real(0.0, 1.1));
        min_reset(kind);
        expect_reg(ADDR_ID, '1, ID_VALUE, $sformatf("first access after %s reset", kind_name(kind)));
        dsp_wait(40);
        expect_reg(ADDR_FAR_STATUS, '1, far_status, $sformatf("FAR_STATUS after %s reset %0d cycles into a change",
                                                                kind_name(kind), k));
      end
    end
    far_status = case_config[3];
    dsp_wait(40);

    // arming of the capture after START
    for (int k = 0; k < 16; k++) begin
      int kind;
      kind = (k + seed) % 3 == 2 ? 3 : (k + seed) % 3;
      reg_write(ADDR_CTRL, case_config[1]);
      reg_write(ADDR_TOL, case_config[2]);
      issue_start(1'b0);
      dsp_wait(k);
      #(rand_real(0.0, 1.1));
      min_reset(kind);
      if (kind == 1) begin
        feed_junk = 1'b0;
        settle_dsp_reset();
      end else begin
        recover_after(kind, 0);
      end
    end

    // window progress after the first 16 rows
    for (int k = 0; k < 12; k++) begin
      int kind;
      kind = (k + seed) % 3 == 2 ? 3 : (k + seed) % 3;
      start_pass(FEED_BURST);
      wait_beats(16, 20000.0);
      dsp_wait(k);
      #(rand_real(0.0, 1.1));
      min_reset(kind);
      recover_after(kind, 0);
    end

    // window release: a reference pass gives the delay from the last beat of
    // window 1 to the end of the stall, and the reset start is swept over the
    // cycles before it
    start_pass(FEED_BURST);
    wait_beats(128, 20000.0);
    begin
      int  accepted_at;
      real start;
      accepted_at = feed_last_accept_dsp;
      start = $realtime;
      while (stall_episodes == 0 || stall_open) begin
        dsp_wait(1);
        if ($realtime - start > 20000.0) fail("no stall after window 1 with back-to-back beats");
      end
      release_delay = dsp_count - accepted_at;
    end
    note($sformatf("window 1 released %0d dsp cycles after its last beat", release_delay));
    wait_pass_end(60000.0);
    check_pass(1'b0, 1'b0, 1'b0);
    for (int k = 0; k < 12; k++) begin
      int kind;
      int offset;
      kind = (k + seed + 1) % 3 == 2 ? 3 : (k + seed + 1) % 3;
      start_pass(FEED_BURST);
      wait_beats(128, 20000.0);
      offset = release_delay - 10 + k;
      if (offset > 0) dsp_wait(offset);
      #(rand_real(0.0, 1.1));
      min_reset(kind);
      recover_after(kind, 0);
    end

    start_pass(FEED_RANDOM);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Pass control: held tap bus, writes during a pass, far status, ABORT
  // ==========================================================================

  task automatic run_traffic();
    logic [31:0] value;
    logic [31:0] changed_ctrl;
    int          changed_lane;
    int          hold_cycles;
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_HOLD;
    dsp_wait(50);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h3);

    start_pass(FEED_RANDOM);
    wait_beats(rand_range(50, 200), 60000.0);

    // CTRL and TOL written during the pass take effect at the next START
    changed_lane = (lane + rand_range(1, 7)) % 8;
    changed_ctrl = (case_config[1] & ~32'h7) | 32'(changed_lane);
    changed_ctrl = changed_ctrl ^ 32'h0100_0100;
    changed_ctrl[20:16] = 5'(rand_range(1, 31));
    reg_write(ADDR_CTRL, changed_ctrl);
    reg_write(ADDR_TOL, 32'h7F);
    expect_reg(ADDR_CTRL, '1, changed_ctrl & CTRL_MASK, "CTRL written during a pass");
    reg_write(ADDR_CMD, CMD_START);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || !value[ST_IGNORED] || value[10:8] != 3'(lane))
      fail($sformatf("STATUS 0x%08h after START while busy", value));

    // far_status changes during FAR_STATUS reads: the snapshot is one of the
    // two driven values
    for (int i = 0; i < 16; i++) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      first_value = rand32();
      second_value = rand32();
      dsp_wait(1);
      far_status = first_value;
      dsp_wait(40);
      fork
        reg_read(ADDR_FAR_STATUS, value);
        begin
          reg_wait(rand_range(0, 8));
          dsp_wait(rand_range(0, 4));
          far_status = second_value;
        end
      join
      if (value != first_value && value != second_value)
        fail($sformatf("FAR_STATUS 0x%08h is neither 0x%08h nor 0x%08h", value, first_value, second_value));
    end
    dsp_wait(1);
    far_status = case_config[3];

    // tap bus held at the end of the pass
    wait_tap_valid(60000.0);
    hold_cycles = rand_range(2000, 3000);
    dsp_wait(hold_cycles);
    if (tap_log.size() != 0) fail("a tap word was taken while tap_ready was low");
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY]) fail("pass ended while its words wait on the tap bus");
    tap_policy = TAP_RANDOM;
    wait_pass_end(60000.0);
    expect_irq(1'b1, "PASS_DONE enabled");
    check_pass(1'b1, 1'b1, 1'b0);
    reg_read(ADDR_PASS_CYCLES, value);
    if (int'(value) < hold_cycles) fail($sformatf("PASS_CYCLES %0d leaves out the tap-bus wait", value));
    expect_irq(1'b0, "PASS_DONE cleared");

    // the next START takes the changed CTRL; ABORT ends that pass
    lane = changed_lane;
    issue_start(1'b0);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || value[ST_IGNORED] || value[ST_ABORTED] || value[10:8] != 3'(changed_lane))
      fail($sformatf("STATUS 0x%08h at the START after a CTRL change", value));
    arm_feeder(FEED_BURST);
    wait_stall(20000.0);
    dsp_wait(rand_range(0, 400));
    reg_write(ADDR_CMD, CMD_ABORT);
    feed_run = 1'b0;
    capture_armed = 1'b0;
    dsp_excuse = 200;
    check_aborted(0, changed_lane);
    if (tap_log.size() != 1) fail("no end word after ABORT");
    if (tap_log[0][27:24] != far_status[4 * changed_lane +: 4])
      fail($sformatf("end word 0x%016h: far status of lane %0d should be %0h", tap_log[0], changed_lane,
                     far_status[4 * changed_lane +: 4]));

    // ABORT while idle changes nothing
    tap_allowed = 1'b0;
    reg_write(ADDR_CMD, CMD_ABORT);
    dsp_wait(400);
    reg_read(ADDR_STATUS, value);
    if (value[ST_BUSY] || !value[ST_ABORTED]) fail($sformatf("STATUS 0x%08h after ABORT while idle", value));

    // the original settings give the case result again
    lane = int'(case_config[0][2:0]);
    start_pass(FEED_SPREAD);
    wait_pass_end(60000.0);
    check_pass(1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // ABORT at the end of a pass
  // ==========================================================================

  localparam int LATE_PASSES  = 120;
  localparam int LATE_OFFSETS = 2;

  // The words of a pass follow the order of a completed pass up to exactly
  // one end word, and the end word agrees with STATUS read afterwards.
  // outcome: 0 aborted before the TX request word, 1 aborted after it,
  // 2 completed.
  task automatic check_end_rules(output int outcome);
    logic [31:0] status;
    logic [31:0] irq;
    logic [63:0] end_word;
    int          count;

    count = tap_log.size();
    if (count == 0) fail("pass ended without an end-of-pass word");
    for (int i = 0; i < count; i++) begin
      logic [63:0] word;
      word = tap_log[i];
      if (word[63:61] != 3'(lane))
        fail($sformatf("tap word %0d 0x%016h is not of lane %0d", i, word, lane));
      if (i == count - 1) begin
        if (word[60:58] != 3'(KIND_END))
          fail($sformatf("last tap word %0d 0x%016h of the pass is not an end-of-pass word", i, word));
      end else if (word[60:58] == 3'(KIND_END)) begin
        fail($sformatf("end-of-pass word 0x%016h is word %0d of %0d", word, i, count));
      end else if (i < 8) begin
        if (word[60:58] != 3'd0 || word[52:48] != 5'(4 * i))
          fail($sformatf("tap word %0d 0x%016h, expected the RX taps word of index %0d", i, word, 4 * i));
      end else if (i != 8 || word[60:58] != 3'd1) begin
        fail($sformatf("tap word %0d 0x%016h, expected %s", i, word,
                       i == 8 ? "the TX request word" : "no further word"));
      end
    end

    end_word = tap_log[count - 1];
    reg_read(ADDR_STATUS, status);
    if (status[ST_BUSY] || status[ST_IGNORED] || status[10:8] != 3'(lane))
      fail($sformatf("STATUS 0x%08h after the end-of-pass word 0x%016h", status, end_word));
    if (end_word[ST_DONE] == end_word[ST_ABORTED])
      fail($sformatf("end-of-pass word 0x%016h has DONE %0d and ABORTED %0d", end_word, end_word[ST_DONE],
                     end_word[ST_ABORTED]));
    if (end_word[15:0] !== status[15:0])
      fail($sformatf("end-of-pass word 0x%016h disagrees with STATUS 0x%08h read afterwards", end_word,
                     status));
    if (end_word[ST_DONE] && count != 10)
      fail($sformatf("completed pass sent %0d tap words, expected 10", count));

    reg_read(ADDR_IRQ_STATUS, irq);
    if (!irq[0] || irq[2] != (status[3:2] != 2'd0))
      fail($sformatf("IRQ_STATUS 0x%08h after a pass with STATUS 0x%08h", irq, status));
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);

    if (end_word[ST_DONE]) outcome = 2;
    else if (count == 10) outcome = 1;
    else outcome = 0;
  endtask

  // ABORT is written one or two reg_clk cycles after the seventh RX taps
  // word is taken. The write then reaches the core near the cycle in which
  // the end word is handed to the queue, and the clocks drift against each
  // other from pass to pass, so some passes meet that cycle. ITER_MAX 1
  // keeps the passes short, and the case values are not compared.
  task automatic run_abort_late();
    logic [31:0] status;
    int          tally [LATE_OFFSETS][3];
    int          outcome;
    load_case("short");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_ALWAYS;
    dsp_wait(50);
    reg_write(ADDR_CTRL, {case_config[1][31:21], 5'd1, case_config[1][15:0]});
    reg_write(ADDR_TOL, case_config[2]);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    foreach (tally[i, j]) tally[i][j] = 0;

    for (int pass = 0; pass < LATE_PASSES; pass++) begin
      int offset;
      offset = pass % LATE_OFFSETS;
      issue_start(1'b0);
      arm_feeder(FEED_BURST);
      wait_tap_total(7, 60000.0);
      reg_wait(1 + offset);
      reg_write(ADDR_CMD, CMD_ABORT);
      wait_pass_end(20000.0);
      wait_idle(20000.0, status);
      dsp_wait(24);
      check_end_rules(outcome);
      tally[offset][outcome]++;
      tap_allowed = 1'b0;
    end

    // both sides of the handover must have been reached
    begin
      int after_tx;
      int completed;
      after_tx = 0;
      completed = 0;
      for (int offset = 0; offset < LATE_OFFSETS; offset++) begin
        note($sformatf("ABORT %0d reg_clk cycles late: %0d aborted before the TX word, %0d after it, %0d done",
                       1 + offset, tally[offset][0], tally[offset][1], tally[offset][2]));
        after_tx += tally[offset][1];
        completed += tally[offset][2];
      end
      if (after_tx == 0 || completed == 0)
        fail($sformatf("ABORT sweep missed the end word's handover: %0d aborted after the TX word, %0d done",
                       after_tx, completed));
    end

    // the case result again with its own settings
    tap_policy = TAP_RANDOM;
    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Saturated outputs, and ABORT during the solve
  // ==========================================================================

  // The faint case saturates RX taps at both ends and a TX coefficient, and
  // stops round 2 on TOL with ITER_MAX 0 acting as 16. After an ABORT in the
  // solve the running operation must end cleanly: the next pass gives the
  // case result and its exact SOLVE_CYCLES.
  task automatic run_faint();
    load_case("faint");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    start_pass(FEED_RANDOM);
    wait_pass_end(120000.0);
    check_pass(1'b1, 1'b0, 1'b0);

    for (int i = 0; i < 2; i++) begin
      int delay;
      tap_policy = TAP_RANDOM;
      start_pass(FEED_BURST);
      wait_beats(BEATS, 60000.0);

      // The front end ends about 2,000 core cycles after the last beat and
      // the solve of this case takes about 20,000, so both times fall in it.
      delay = i == 0 ? rand_range(2600, 4000) : rand_range(4000, 17000);
      core_wait(delay);
      if (tap_log.size() != 0) fail("bench: tap words before the ABORT in the solve");
      note($sformatf("ABORT %0d core cycles after the last beat", delay));
      reg_write(ADDR_CMD, CMD_ABORT);
      feed_run = 1'b0;
      capture_armed = 1'b0;
      check_aborted(0, lane);
      if (tap_log.size() != 1) fail("ABORT during the solve sent no end word");
      dsp_wait(200);

      tap_policy = TAP_ALWAYS;
      start_pass(i == 0 ? FEED_SPREAD : FEED_BURST);
      wait_pass_end(120000.0);
      check_pass(1'b1, 1'b0, 1'b0);
    end
  endtask

  // ==========================================================================
  // STATUS copies, and TAPSAT of the last output quantized
  // ==========================================================================

  // Results word 12k+8 and the end word hold STATUS[15:0] of the pass, with
  // BUSY and START_IGNORED at 0
  localparam logic [15:0] STATUS_COPY_MASK = 16'hFFDE;

  localparam int ABORT_SWEEP = 10;

  task automatic check_status_copy(input int word_index, input logic [63:0] word);
    logic [31:0] status;
    logic [15:0] end_field;
    end_field = tap_log[tap_log.size() - 1][15:0];
    reg_read(ADDR_STATUS, status);
    if (word[47:32] !== end_field)
      fail($sformatf("results word %0d: STATUS copy 0x%04h, end word STATUS field 0x%04h", word_index,
                     word[47:32], end_field));
    if (word[47:32] !== (status[15:0] & STATUS_COPY_MASK))
      fail($sformatf("results word %0d: STATUS copy 0x%04h, STATUS 0x%08h", word_index, word[47:32], status));
  endtask

  task automatic check_end_status(input logic [63:0] word, input logic [31:0] status);
    if (word[15:0] !== (status[15:0] & STATUS_COPY_MASK))
      fail($sformatf("aborted end word 0x%016h: STATUS field 0x%04h, STATUS 0x%08h after the pass", word,
                     word[15:0], status));
  endtask

  // Line 57 of expect.memh marks the saturated outputs in the order they
  // are quantized, four bits per word: RX word w and then the TX request
  function automatic bit saturated_before(input int groups);
    logic [35:0] mask;
    mask = case_expect[57][35:0];
    if (groups >= 9) return |mask;
    return |(mask & ((36'd1 << (4 * groups)) - 36'd1));
  endfunction

  // The pass has ended after an ABORT during the output quantization. The
  // words sent before the end word were quantized, and so may be the next
  // one, which the ABORT then stopped on its way to the tap bus.
  task automatic check_abort_in_output(input int target, inout int hits);
    logic [31:0] status;
    logic [63:0] end_word;
    int          sent;
    bit          low;
    bit          high;
    sent = tap_log.size() - 1;
    end_word = tap_log[sent];
    if (!end_word[ST_ABORTED]) begin
      note("ABORT after the end word was queued, the pass completed");
      check_pass(1'b0, 1'b0, 1'b0);
      return;
    end
    for (int i = 0; i < sent; i++) begin
      if (i < 8) check_rx_word(i, tap_log[i]);
      else compare_coefficients(tap_log[i], case_expect[12], "TX request word before the end word");
    end

    wait_idle(20000.0, status);
    low = saturated_before(sent);
    high = saturated_before(sent + 1);
    note($sformatf("ABORT after %0d words: end word STATUS field 0x%04h, STATUS 0x%08h", sent, end_word[15:0],
                   status));
    if (status[ST_TAPSAT] != low && status[ST_TAPSAT] != high)
      fail($sformatf("STATUS 0x%08h after ABORT with %0d words sent: TAPSAT %0d, or %0d if the next was quantized",
                     status, sent, low, high));
    if (end_word[15:0] !== (status[15:0] & STATUS_COPY_MASK))
      fail($sformatf("end word 0x%016h after ABORT with %0d words sent: STATUS field 0x%04h, STATUS 0x%08h",
                     end_word, sent, end_word[15:0], status));
    if (sent == target && status[ST_TAPSAT] && !low) hits++;
    check_aborted(sent, lane);
  endtask

  // The case saturates first at the last output of RX word 3 to 7 or of the
  // TX request, and the quantizer flags a saturation a cycle after its value.
  // A completed pass is checked in full, then ABORT is swept in dsp cycles
  // from the transfer of the word three ahead of that one. The core takes
  // the write about 20 ns after that transfer, and the sweep moves it over
  // 12 ns, more than the quantization of one word.
  task automatic run_tapsat_last(input string name);
    logic [35:0] mask;
    int          target;
    int          hits;
    load_case(name);
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    dsp_wait(50);

    mask = case_expect[57][35:0];
    target = 0;
    while (target < 8 && mask[4 * target +: 4] == 4'd0) target++;
    if (target < 3 || mask[4 * target +: 4] != 4'b1000)
      fail($sformatf("case %s: saturated outputs 0x%09h do not start at the last output of a word", name, mask));

    start_pass(FEED_RANDOM);
    wait_pass_end(60000.0);
    check_pass(1'b1, 1'b0, 1'b0);

    hits = 0;
    for (int k = 0; k < ABORT_SWEEP; k++) begin
      dsp_wait(100);
      tap_policy = TAP_ALWAYS;
      start_pass(FEED_BURST);
      wait_tap_total(target - 2, 60000.0);
      dsp_wait(k);
      #(rand_real(0.0, dsp_period));
      reg_write(ADDR_CMD, CMD_ABORT);
      wait_pass_end(20000.0);
      check_abort_in_output(target, hits);
    end
    note($sformatf("%0d of %0d ABORTs left %s quantized and not sent", hits, ABORT_SWEEP,
                   target == 8 ? "the TX request" : $sformatf("RX word %0d", target)));
    if (hits == 0) fail("no ABORT fell between the quantization of the first saturated output and its word");
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic run_regmap();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [63:0] word;
    logic [11:0] undefined [12];
    int          abort_lane;
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    feed_lane = 0;
    tap_policy = TAP_RANDOM;
    tap_allowed = 1'b0;
    dsp_wait(20);

    // reset values
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, '1, CTRL_RESET, "CTRL reset value");
    expect_reg(ADDR_TOL, '1, TOL_RESET, "TOL reset value");
    expect_reg(ADDR_CMD, '1, 32'h0, "CMD reads 0");
    expect_reg(ADDR_STATUS, 32'hFF00_FFFF, 32'h0, "STATUS reset value");
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS reset value");
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE reset value");
    expect_reg(ADDR_FAR_STATUS, '1, 32'h0, "FAR_STATUS with far_status 0");
    expect_reg(ADDR_PASS_CYCLES, '1, 32'h0, "PASS_CYCLES reset value");
    expect_reg(ADDR_SOLVE_CYCLES, '1, 32'h0, "SOLVE_CYCLES reset value");
    expect_reg(ADDR_NOISE_LO, '1, 32'h0, "NOISE_LO reset value");
    expect_reg(ADDR_NOISE_HI, '1, 32'h0, "NOISE_HI reset value");
    expect_reg(ADDR_ITERATIONS, '1, 32'h0, "ITERATIONS reset value");
    if (reg_irq) fail("reg_irq high after reset");

    // read-write fields
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, '1, CTRL_MASK, "CTRL all ones");
    for (int i = 0; i < 4; i++) begin
      value = rand32();
      reg_write(ADDR_CTRL, value);
      expect_reg(ADDR_CTRL, '1, value & CTRL_MASK, "CTRL random");
    end
    reg_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL zero (ITER_MAX 0 reads back as 0)");
    reg_write(ADDR_TOL, 32'hFFFF_FFA5);
    expect_reg(ADDR_TOL, '1, 32'hA5, "TOL");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE zero");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'hFF00_FFFF, 32'h0, "STATUS after a write");
    reg_write(ADDR_FAR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_FAR_STATUS, '1, 32'h0, "FAR_STATUS after a write");
    reg_write(ADDR_PASS_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_NOISE_HI, 32'hFFFF_FFFF);
    reg_write(ADDR_ITERATIONS, 32'hFFFF_FFFF);
    expect_reg(ADDR_PASS_CYCLES, '1, 32'h0, "PASS_CYCLES after a write");
    expect_reg(ADDR_NOISE_HI, '1, 32'h0, "NOISE_HI after a write");
    expect_reg(ADDR_ITERATIONS, '1, 32'h0, "ITERATIONS after a write");
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = ADDR_RESULTS + 12'(rand_range(0, 255));
      reg_read(address, old_value);
      reg_write(address, ~old_value);
      expect_reg(address, '1, old_value, $sformatf("results address 0x%03h after a write", address));
    end

    // undefined addresses read 0 and ignore writes
    undefined = '{12'h00D, 12'h00F, 12'h010, 12'h07F, 12'h0FF, 12'h200, 12'h201, 12'h400, 12'h800,
                  12'hFFF, 12'h0, 12'h0};
    undefined[10] = 12'h200 + 12'(rand_range(0, 12'hDFF));
    undefined[11] = 12'h00D + 12'(rand_range(0, 12'h0F2));
    foreach (undefined[i]) begin
      reg_write(undefined[i], rand32());
      expect_reg(undefined[i], '1, 32'h0, $sformatf("undefined address 0x%03h", undefined[i]));
    end
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after writes to undefined addresses");
    expect_reg(ADDR_TOL, '1, 32'hA5, "TOL after writes to undefined addresses");

    // FAR_CHANGE, W1C and reg_irq
    dsp_wait(1);
    far_status = rand32() | 32'h1;
    dsp_wait(40);
    expect_reg(ADDR_FAR_STATUS, '1, far_status, "FAR_STATUS snapshot");
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h2, "FAR_CHANGE");
    reg_wait(4);
    if (reg_irq) fail("reg_irq high with IRQ_ENABLE 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_wait(4);
    if (reg_irq) fail("reg_irq high for FAR_CHANGE with only PASS_DONE and PASS_ERROR enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "FAR_CHANGE enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h2, "IRQ_STATUS after writing 0");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h2, "IRQ_STATUS after clearing PASS_DONE only");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing FAR_CHANGE");
    expect_irq(1'b0, "FAR_CHANGE cleared");
    dsp_wait(1);
    far_status = ~far_status;
    dsp_wait(30);
    expect_reg(ADDR_FAR_STATUS, '1, far_status, "FAR_STATUS refreshed");
    expect_irq(1'b1, "FAR_CHANGE set again");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "FAR_CHANGE cleared");

    // PASS_DONE, START_IGNORED and ABORTED from passes that are aborted
    abort_lane = rand_range(0, 7);
    lane = abort_lane;
    reg_write(ADDR_CTRL, 32'h1410_0000 | 32'(abort_lane));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    issue_start(1'b0);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || value[10:8] != 3'(abort_lane) || value[5:1] != 0)
      fail($sformatf("STATUS 0x%08h after START", value));
    reg_write(ADDR_CMD, CMD_START);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || !value[ST_IGNORED]) fail($sformatf("STATUS 0x%08h after START while busy", value));
    if (reg_irq) fail("reg_irq high during a pass");
    reg_write(ADDR_CMD, CMD_ABORT);
    dsp_excuse = 200;
    check_aborted(0, abort_lane);
    if (tap_log.size() != 1) fail("ABORT sent no end word");
    reg_read(ADDR_STATUS, value);
    if (!value[ST_IGNORED]) fail($sformatf("STATUS 0x%08h: START_IGNORED lost at ABORT", value));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    issue_start(1'b0);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY] || value[5:1] != 0)
      fail($sformatf("STATUS 0x%08h: flags not cleared by the next START", value));
    dsp_wait(rand_range(0, 200));
    reg_write(ADDR_CMD, CMD_ABORT);
    dsp_excuse = 200;
    wait_idle(20000.0, value);
    expect_irq(1'b1, "PASS_DONE after ABORT");
    if (tap_log.size() != 1) fail("ABORT sent no end word");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "PASS_DONE cleared");
    tap_allowed = 1'b0;

    // a reg reset keeps the registers, a core reset restores their reset
    // values and keeps the results memory
    reg_write(ADDR_CTRL, 32'h0A1F_0103);
    reg_write(ADDR_TOL, 32'h33);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    apply_reset(0, 0, 1, 0.0, 0.0, rand_real(40.0, 60.0));
    expect_reg(ADDR_CTRL, '1, 32'h0A1F_0103, "CTRL kept over reg_rst_n");
    expect_reg(ADDR_TOL, '1, 32'h33, "TOL kept over reg_rst_n");
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE kept over reg_rst_n");
    read_result(12 * abort_lane + 11, word);
    apply_reset(1, 0, 0, rand_real(30.0, 60.0), 0.0, 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
    expect_reg(ADDR_CTRL, '1, CTRL_RESET, "CTRL after core_rst_n");
    expect_reg(ADDR_TOL, '1, TOL_RESET, "TOL after core_rst_n");
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after core_rst_n");
    expect_reg(ADDR_STATUS, 32'h0000_FFFF, 32'h0, "STATUS after core_rst_n");
    expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h0, "PASS_DONE after core_rst_n");
    begin
      logic [63:0] again;
      read_result(12 * abort_lane + 11, again);
      if (again !== word) fail("results memory changed over core_rst_n");
    end

    // Scan shift scrambles every register, so outputs are not judged until
    // a reset of all three domains has followed the return to func.
    monitors_on = 1'b0;
    feed_traffic = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 40; i++) begin
      scan_in = 8'(rand32());
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    dsp_wait(4);
    apply_reset(1, 1, 1, 60.0, 60.0, 60.0);
    reg_wait(10);
    monitors_on = 1'b1;
    feed_traffic = 1'b1;
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after scan shift and reset");
    expect_reg(ADDR_CTRL, '1, CTRL_RESET, "CTRL after scan shift and reset");
    expect_reg(ADDR_TOL, '1, TOL_RESET, "TOL after scan shift and reset");
    expect_reg(ADDR_STATUS, 32'h0000_FFFF, 32'h0, "STATUS after scan shift and reset");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    lane = 0;
    issue_start(1'b0);
    dsp_wait(rand_range(20, 200));
    reg_write(ADDR_CMD, CMD_ABORT);
    dsp_excuse = 200;
    check_aborted(0, 0);
    if (tap_log.size() != 1) fail("ABORT after scan shift sent no end word");
  endtask

  // ==========================================================================
  // PASS_ERROR
  // ==========================================================================

  int meet_offset;

  // Rising edges of each clock lie on the grid phase + n * period
  function automatic real next_edge(input real after, input real phase, input real period);
    return phase + period * ($floor((after - phase) / period) + 1.0);
  endfunction

  // The end word waits on the bus with tap_ready low, and is transferred
  // offset core cycles after a fixed point of an IRQ_STATUS access. The
  // access waits for a reg_clk edge whose next four edges all lie at least
  // 30 ps from a core_clk edge, and the transfer takes a dsp_clk edge 0.3 to
  // 0.9 ns before a core_clk edge, so that every crossing has one outcome and
  // an offset always gives the same core cycle.
  task automatic timed_access(input bit write, input logic [31:0] wdata, input int offset,
                              output logic [31:0] rdata);
    real request_edge;
    real core_edge;
    real target;
    real transfer;
    bit  acked;
    forever begin
      reg_wait(1);
      request_edge = next_edge($realtime, reg_phase, reg_period);
      core_edge = next_edge(request_edge, core_phase, core_period);
      if (core_edge - request_edge < 0.75 || core_edge - request_edge > 0.85) continue;
      target = core_edge + offset * core_period;
      transfer = next_edge(target - 0.9, dsp_phase, dsp_period);
      if (transfer < target - 0.3) break;
    end
    fork
      reg_access(write, ADDR_IRQ_STATUS, wdata, rdata, acked);
      begin
        #(transfer - dsp_period + 0.05 - $realtime);
        tap_policy = TAP_ALWAYS;
      end
    join
    if (!acked) fail("timed access to IRQ_STATUS not acknowledged");
  endtask

  // A pass aborted before its first beat, its end word taken by a timed
  // access. irq: IRQ_STATUS once the pass has ended.
  task automatic probe_end(input bit write, input int offset, output logic [31:0] rdata,
                           output logic [31:0] irq);
    logic [31:0] status;
    tap_policy = TAP_HOLD;
    issue_start(1'b0);
    dsp_wait(rand_range(20, 100));
    reg_write(ADDR_CMD, CMD_ABORT);
    dsp_excuse = 200;
    wait_tap_valid(20000.0);
    dsp_wait(20);
    timed_access(write, IRQ_DONE, offset, rdata);
    wait_tap_total(1, 20000.0);
    wait_idle(20000.0, status);
    if (!status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h after ABORT", status));
    reg_read(ADDR_IRQ_STATUS, irq);
    if (irq[2]) fail($sformatf("IRQ_STATUS 0x%08h: PASS_ERROR from a pass without DIVZERO or TAPSAT", irq));
    reg_write(ADDR_IRQ_STATUS, IRQ_DONE);
    tap_allowed = 1'b0;
    feed_junk = 1'b1;
  endtask

  // The offset at which the access falls in the cycle in which the pass
  // ends: the last read that already shows PASS_DONE. A write of 1 in that
  // cycle must leave PASS_DONE set and one a cycle later must clear it, which
  // confirms that reads and writes meet the end in the same cycle.
  task automatic find_meet_offset();
    logic [31:0] rdata;
    logic [31:0] irq;
    int          low;
    int          high;
    low = 0;
    high = 24;
    probe_end(1'b0, low, rdata, irq);
    if (!rdata[0]) fail($sformatf("timed read at offset %0d comes before the end of the pass", low));
    probe_end(1'b0, high, rdata, irq);
    if (rdata[0]) fail($sformatf("timed read at offset %0d comes after the end of the pass", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      probe_end(1'b0, middle, rdata, irq);
      if (rdata[0]) low = middle;
      else high = middle;
    end
    meet_offset = low;
    probe_end(1'b1, meet_offset, rdata, irq);
    if (!irq[0]) fail($sformatf("PASS_DONE cleared by a W1C at offset %0d, where a read first shows it", low));
    probe_end(1'b1, meet_offset - 1, rdata, irq);
    if (irq[0]) fail($sformatf("PASS_DONE kept over a W1C at offset %0d, after the end", low - 1));
    note($sformatf("accesses meet the end of a pass at offset %0d", meet_offset));
  endtask

  task automatic wait_divzero(input real timeout_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[ST_BUSY]) fail($sformatf("STATUS 0x%08h: the pass ended before DIVZERO", status));
      if (status[ST_DIVZERO]) break;
      if ($realtime - start > timeout_ns) fail("DIVZERO not set during the pass");
    end
    expect_reg(ADDR_IRQ_STATUS, IRQ_ERROR, 32'h0, "PASS_ERROR while the pass runs");
  endtask

  task automatic run_pass_error();
    logic [31:0] rdata;
    logic [31:0] value;
    load_case("zero");
    far_status = case_config[3];
    feed_traffic = 1'b1;
    feed_junk = 1'b1;
    tap_policy = TAP_RANDOM;
    tap_allowed = 1'b0;
    dsp_wait(60);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    reg_write(ADDR_CTRL, case_config[1]);
    reg_write(ADDR_TOL, case_config[2]);
    find_meet_offset();

    // completed with DIVZERO, read in the cycle in which it ends, and
    // reg_irq from PASS_ERROR alone
    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
    expect_reg(ADDR_IRQ_ENABLE, '1, IRQ_ERROR, "IRQ_ENABLE with PASS_ERROR alone");
    tap_policy = TAP_RANDOM;
    tap_budget = 9;
    start_pass(FEED_BURST);
    wait_tap_total(9, 120000.0);
    wait_tap_valid(20000.0);
    dsp_wait(20);
    tap_policy = TAP_HOLD;
    tap_budget = -1;
    timed_access(1'b0, '0, meet_offset, rdata);
    if (!rdata[0]) fail($sformatf("timed read 0x%08h missed the end of the pass", rdata));
    if (!rdata[2]) fail($sformatf("IRQ_STATUS 0x%08h in the cycle in which a pass with DIVZERO ends", rdata));
    wait_pass_end(20000.0);
    expect_irq(1'b1, "PASS_ERROR enabled alone");
    expect_reg(ADDR_IRQ_STATUS, '1, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after a pass with DIVZERO");
    check_pass(1'b0, 1'b0, 1'b0);
    expect_irq(1'b0, "PASS_ERROR cleared");
    dsp_wait(200);

    // aborted with DIVZERO, and a W1C in the cycle in which it ends
    tap_policy = TAP_HOLD;
    start_pass(FEED_BURST);
    wait_beats(BEATS, 60000.0);
    wait_divzero(60000.0);
    reg_write(ADDR_CMD, CMD_ABORT);
    feed_run = 1'b0;
    capture_armed = 1'b0;
    dsp_excuse = 200;
    wait_tap_valid(20000.0);
    if (tap_log.size() != 0) fail("tap words before the end word of an aborted pass");
    dsp_wait(20);
    timed_access(1'b1, IRQ_DONE | IRQ_ERROR, meet_offset, rdata);
    wait_tap_total(1, 20000.0);
    wait_idle(20000.0, value);
    if (!value[ST_ABORTED] || !value[ST_DIVZERO]) fail($sformatf("STATUS 0x%08h after ABORT", value));
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[0]) fail($sformatf("IRQ_STATUS 0x%08h: the timed W1C missed the end of the pass", value));
    if (value != (IRQ_DONE | IRQ_ERROR))
      fail($sformatf("IRQ_STATUS 0x%08h after a W1C in the cycle in which an aborted pass with DIVZERO ends",
                     value));

    // W1C of each bit, and the enable
    expect_irq(1'b1, "PASS_ERROR enabled alone");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    expect_reg(ADDR_IRQ_STATUS, '1, IRQ_ERROR, "IRQ_STATUS after clearing PASS_DONE and FAR_CHANGE");
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    expect_irq(1'b0, "PASS_ERROR disabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
    expect_irq(1'b1, "PASS_ERROR enabled again");
    reg_write(ADDR_IRQ_STATUS, IRQ_ERROR);
    expect_reg(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing PASS_ERROR");
    expect_irq(1'b0, "PASS_ERROR cleared");
    tap_allowed = 1'b0;
    feed_junk = 1'b1;
    dsp_wait(200);

    // ended by dsp_rst_n with DIVZERO, then cleared by core_rst_n
    start_pass(FEED_BURST);
    wait_beats(BEATS, 60000.0);
    wait_divzero(60000.0);
    apply_reset(0, 1, 0, 0.0, rand_real(10.0, 30.0), 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after dsp_rst_n");
    wait_idle(20000.0, value);
    if (!value[ST_ABORTED] || !value[ST_DIVZERO]) fail($sformatf("STATUS 0x%08h after dsp_rst_n", value));
    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, IRQ_DONE | IRQ_ERROR, "IRQ_STATUS after dsp_rst_n");
    expect_irq(1'b1, "PASS_ERROR after dsp_rst_n");
    if (tap_log.size() != 0) fail("tap word of a pass ended by dsp_rst_n");
    tap_allowed = 1'b0;
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    apply_reset(1, 0, 0, rand_real(30.0, 60.0), 0.0, 0.0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "first access after core_rst_n");
    expect_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, 32'h0, "IRQ_STATUS after core_rst_n");
    expect_reg(ADDR_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after core_rst_n");
    check_abandoned();
    dsp_wait(200);

    // completed with neither flag
    load_case("short");
    far_status = case_config[3];
    dsp_wait(60);
    reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
    tap_policy = TAP_RANDOM;
    start_pass(FEED_BURST);
    wait_pass_end(60000.0);
    reg_wait(12);
    if (reg_irq) fail("reg_irq after a pass without DIVZERO or TAPSAT, PASS_ERROR enabled alone");
    check_pass(1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (rng == 0) rng = 64'h1;
    void'(rand32());

    core_period = 1.1765;
    dsp_period = 1.2047;
    reg_period = 5.0;
    if ($value$plusargs("period_ns=%f", period) && period > 0.1 && period < 100.0) core_period = period;
    core_phase = rand_real(0.0, core_period);
    dsp_phase = rand_real(0.0, dsp_period);
    reg_phase = rand_real(0.0, reg_period);

    // +test may name several tests, separated by commas, run in turn
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(name);
          name = "";
        end else begin
          name = {name, test_name.substr(i, i)};
        end
      end
    end

    watchdog_ns = 0.0;
    foreach (test_list[i]) begin
      case (test_list[i])
        "workload", "b2b", "illcond", "zero": watchdog_ns += 150000.0;
        "tapsat_tx", "tapsat_rx":                watchdog_ns += 500000.0;
        "regmap":                                watchdog_ns += 60000.0;
        "pass_error":                            watchdog_ns += 200000.0;
        "abort_late":                            watchdog_ns += 4000000.0;
        default:                                 watchdog_ns += 900000.0;
      endcase
    end

    // ports idle, every domain in reset
    core_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cap_valid = 1'b0;
    cap_data = '0;
    tap_ready = 1'b0;
    far_status = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;

    core_count = 0;
    dsp_count = 0;
    reg_count = 0;
    dsp_low_dsp = 0;
    core_low_dsp = 0;
    reg_low_reg = 0;
    core_low_reg = 0;
    dsp_excuse = 0;
    reg_quiet = 0;
    host_waiting = 1'b0;
    host_busy = 1'b0;
    monitors_on = 1'b0;
    host_max_cycles = 0;
    feed_mode = FEED_SPREAD;
    feed_run = 1'b0;
    feed_traffic = 1'b0;
    feed_junk = 1'b0;
    feed_index = 0;
    feed_slot = 0;
    feed_lane = 0;
    feed_hold_pass = 1'b0;
    feed_ready = 1'b0;
    capture_armed = 1'b0;
    stall_open = 1'b0;
    stall_episodes = 0;
    stall_waits = 0;
    tap_policy = TAP_ALWAYS;
    tap_budget = -1;
    tap_allowed = 1'b0;
    tap_total = 0;
    tap_end_words = 0;
    tap_end_data = '0;
    tap_seen_valid = 1'b0;
    tap_seen_data = '0;
    tap_held_cycles = 0;
    tap_held_words = 0;
    tap_word_held = 1'b0;
    poll_stop = 1'b0;
    lane = 0;
    case_name = "none";

    note($sformatf("test %s, seed %0d, periods %0.4f %0.4f %0.4f ns", test_name, seed, core_period,
                   dsp_period, reg_period));
    clock_start = 1'b1;

    // resets released in a random order
    #(60.0);
    fork
      begin #(rand_real(0.0, 20.0)); core_rst_n = 1'b1; end
      begin #(rand_real(0.0, 20.0)); dsp_rst_n = 1'b1; end
      begin #(rand_real(0.0, 20.0)); reg_rst_n = 1'b1; end
    join
    reg_wait(10);
    monitors_on = 1'b1;

    foreach (test_list[i]) begin
      case (test_list[i])
        "workload":    run_case("nominal", FEED_SPREAD, TAP_ALWAYS, 1'b1);
        "b2b":         run_case("nominal", FEED_BURST, TAP_RANDOM, 1'b0);
        "illcond":     run_case("illcond", FEED_RANDOM, TAP_RANDOM, 1'b0);
        "zero": begin
          run_case("zero", FEED_BURST, TAP_RANDOM, 1'b0);
          run_case("sparse", FEED_RANDOM, TAP_RANDOM, 1'b0);
        end
        "reset_core":  run_reset_core();
        "reset_dsp":   run_reset_dsp();
        "reset_reg":   run_reset_reg();
        "reset_min":   run_reset_min();
        "reset_sweep": run_reset_sweep();
        "traffic":     run_traffic();
        "abort_late":  run_abort_late();
        "faint":       run_faint();
        "tapsat_tx":   run_tapsat_last("clamp");
        "tapsat_rx":   run_tapsat_last("lasttap");
        "regmap":      run_regmap();
        "pass_error":  run_pass_error();
        default:       fail({"unknown test ", test_list[i]});
      endcase
    end

    dsp_wait(50);
    note($sformatf("longest register access %0d reg_clk cycles", host_max_cycles));
    $display("BENCH PASS");
    $finish;
  end

endmodule
