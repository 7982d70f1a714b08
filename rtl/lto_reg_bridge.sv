// ----------------------------------------------------------------------------
// lto_reg_bridge.sv  Register port crossing, register file, results
// ----------------------------------------------------------------------------
module lto_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        core_reset_in_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        reg_reset_in_core,
  input  logic        scan_en,

  output logic [2:0]  cfg_lane,
  output logic        cfg_force,
  output logic [4:0]  cfg_iter_max,
  output logic [5:0]  cfg_delay,
  output logic [7:0]  cfg_tol,
  output logic        cmd_start,
  output logic        cmd_abort,

  input  logic        st_busy,
  input  logic        st_done_pulse,
  input  logic        st_divzero,
  input  logic        st_tapsat,
  input  logic        st_aborted,
  input  logic [7:0]  st_state,
  input  logic [31:0] st_pass_cycles,
  input  logic [31:0] st_solve_cycles,
  input  logic [31:0] st_iterations,
  input  logic [47:0] st_noise_acc,
  input  logic [31:0] far_status_core,

  input  logic        res_we,
  input  logic [6:0]  res_addr,
  input  logic [63:0] res_wdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The low byte is the block's revision: 01 at release 1.3, 02 with the
  // pass error interrupt cause.
  localparam logic [31:0] ID_VALUE = 32'h4C544F02;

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

  localparam logic [1:0] REG_IDLE = 2'd0;
  localparam logic [1:0] REG_WAIT = 2'd1;
  localparam logic [1:0] REG_DONE = 2'd2;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_EXEC = 2'd1;
  localparam logic [1:0] CORE_READ = 2'd2;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic        reg_req_q;
  logic        reg_we_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [1:0]  reg_state_q;
  logic        req_tgl_q;
  logic [44:0] req_xhold_q;
  logic        rsp_sync;
  logic        reg_blocked;
  logic        reg_launch;
  logic        reg_answer;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        irq_sync;
  logic        reg_irq_q;

  logic        req_sync;
  logic        rsp_tgl_q;
  logic [31:0] rsp_xhold_q;
  logic [1:0]  core_state_q;
  logic        core_follow;
  logic        core_pending;
  logic        core_capture;
  logic        capture_enable;
  logic        capture_clk;
  logic        cmd_we_q;
  logic [11:0] cmd_addr_q;
  // Reserved write data bits are carried but never decoded
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] cmd_wdata_q;
  // verilator lint_on UNUSEDSIGNAL

  logic        exec;
  logic        exec_write;
  logic        results_read;
  logic        results_issue;
  logic        exec_answer;
  logic        write_ctrl;
  logic        write_tol;
  logic        write_cmd;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        start_accept;
  logic        start_reject;
  logic [31:0] register_rdata;
  logic [31:0] results_rdata;

  logic [2:0]  ctrl_lane_q;
  logic        ctrl_force_q;
  logic [4:0]  ctrl_iter_max_q;
  logic [5:0]  ctrl_delay_q;
  logic [7:0]  tol_q;
  logic [2:0]  irq_enable_q;
  logic        irq_pass_q;
  logic        irq_error_q;
  logic        pass_error;
  logic        irq_far_q;
  logic        irq_level_q;
  logic        done_q;
  logic        pass_completed;
  logic        start_ignored_q;
  logic [2:0]  last_lane_q;
  logic [31:0] far_prev_q;
  logic        far_change;
  logic        cmd_start_q;
  logic        cmd_abort_q;
  logic [31:0] status_word;

  logic        results_ce;
  logic        results_we;
  logic [6:0]  results_addr;
  logic [63:0] results_word;

  // ==========================================================================
  // Register port, reg side
  // ==========================================================================

  // Input registers
  always_ff @(posedge reg_clk) begin
    reg_req_q   <= reg_req;
    reg_we_q    <= reg_we;
    reg_addr_q  <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  lto_sync u_rsp_sync (
    .clk (reg_clk),
    .d   (rsp_tgl_q),
    .q   (rsp_sync)
  );

  assign reg_blocked = reg_reset | core_reset_in_reg;
  assign reg_launch  = (reg_state_q == REG_IDLE) & reg_req_q & ~reg_blocked & ~(req_tgl_q ^ rsp_sync);
  assign reg_answer  = (reg_state_q == REG_WAIT) & ~reg_blocked & ~(req_tgl_q ^ rsp_sync);

  // Access state
  // An access in flight at a reset of either side is dropped without an
  // answer. A reg_req still held after the reset is launched again, so the
  // host's retry is simply to keep holding it.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      if (reg_state_q != REG_DONE || !reg_req_q) begin
        reg_state_q <= REG_IDLE;
      end
    end else begin
      case (reg_state_q)
        REG_IDLE: begin
          if (reg_launch) begin
            reg_state_q <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (core_reset_in_reg) begin
            reg_state_q <= REG_IDLE;
          end else if (reg_answer) begin
            reg_state_q <= REG_DONE;
          end
        end
        REG_DONE: begin
          if (!reg_req_q) begin
            reg_state_q <= REG_IDLE;
          end
        end
        default: begin
          reg_state_q <= REG_IDLE;
        end
      endcase
    end
  end

  // Request toggle and held request
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      req_tgl_q <= 1'b0;
    end else if (reg_launch) begin
      req_tgl_q <= ~req_tgl_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_launch) begin
      req_xhold_q <= {reg_we_q, reg_addr_q, reg_wdata_q};
    end
  end

  // Acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= reg_answer;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata_q <= 32'd0;
    end else if (reg_answer) begin
      reg_rdata_q <= rsp_xhold_q;
    end
  end

  // Interrupt
  lto_sync u_irq_sync (
    .clk (reg_clk),
    .d   (irq_level_q),
    .q   (irq_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_irq_q <= 1'b0;
    end else begin
      reg_irq_q <= irq_sync & ~core_reset_in_reg;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_irq   = reg_irq_q;

  // ==========================================================================
  // Register port, core side
  // ==========================================================================

  lto_sync u_req_sync (
    .clk (core_clk),
    .d   (req_tgl_q),
    .q   (req_sync)
  );

  // While either side is in reset the core echoes the request toggle without
  // acting on it, so no completed access is ever performed twice.
  assign core_follow  = core_reset | reg_reset_in_core;
  assign core_pending = req_sync ^ rsp_tgl_q;
  assign core_capture = (core_state_q == CORE_IDLE) & core_pending & ~core_follow;

  always_ff @(posedge core_clk) begin
    if (core_follow) begin
      core_state_q <= CORE_IDLE;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (core_capture) begin
            core_state_q <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (exec_answer) begin
            core_state_q <= CORE_IDLE;
          end else if (results_issue) begin
            core_state_q <= CORE_READ;
          end
        end
        default: begin
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  // Request capture
  // The gate opens only in the capture cycle and in resets, so the
  // 45 capture registers need no hold path.
  assign capture_enable = core_capture | core_reset | reg_reset_in_core;

  lto_clock_gate u_capture_clock_gate (
    .clk_in      (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_we_q    <= req_xhold_q[44];
    cmd_addr_q  <= req_xhold_q[43:32];
    cmd_wdata_q <= req_xhold_q[31:0];
  end

  // Decode
  assign exec             = (core_state_q == CORE_EXEC) & ~core_follow;
  assign exec_write       = exec & cmd_we_q;
  assign results_read     = ~cmd_we_q & (cmd_addr_q[11:8] == 4'h1);
  assign results_issue    = exec & results_read & ~res_we;
  assign exec_answer      = exec & ~results_read;
  assign write_ctrl       = exec_write & (cmd_addr_q == ADDR_CTRL);
  assign write_tol        = exec_write & (cmd_addr_q == ADDR_TOL);
  assign write_cmd        = exec_write & (cmd_addr_q == ADDR_CMD);
  assign write_irq_status = exec_write & (cmd_addr_q == ADDR_IRQ_STATUS);
  assign write_irq_enable = exec_write & (cmd_addr_q == ADDR_IRQ_ENABLE);
  assign start_accept     = write_cmd & cmd_wdata_q[0] & ~st_busy;
  assign start_reject     = write_cmd & cmd_wdata_q[0] & st_busy;

  // Response toggle and held read data
  always_ff @(posedge core_clk) begin
    if (core_follow) begin
      rsp_tgl_q <= req_sync;
    end else if (exec_answer | (core_state_q == CORE_READ)) begin
      rsp_tgl_q <= ~rsp_tgl_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (exec_answer) begin
      rsp_xhold_q <= cmd_we_q ? 32'd0 : register_rdata;
    end else if (core_state_q == CORE_READ) begin
      rsp_xhold_q <= results_rdata;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctrl_lane_q     <= 3'd0;
      ctrl_force_q    <= 1'b0;
      ctrl_iter_max_q <= 5'd16;
      ctrl_delay_q    <= 6'd20;
    end else if (write_ctrl) begin
      ctrl_lane_q     <= cmd_wdata_q[2:0];
      ctrl_force_q    <= cmd_wdata_q[8];
      ctrl_iter_max_q <= cmd_wdata_q[20:16];
      ctrl_delay_q    <= cmd_wdata_q[29:24];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tol_q <= 8'h80;
    end else if (write_tol) begin
      tol_q <= cmd_wdata_q[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_enable_q <= 3'd0;
    end else if (write_irq_enable) begin
      irq_enable_q <= cmd_wdata_q[2:0];
    end
  end

  // Commands
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cmd_start_q <= 1'b0;
      cmd_abort_q <= 1'b0;
    end else begin
      cmd_start_q <= start_accept;
      cmd_abort_q <= write_cmd & cmd_wdata_q[1] & ~start_accept;
    end
  end

  // Pass status
  // DONE marks a completed pass only; an aborted one ends with ABORTED.
  assign pass_completed = st_done_pulse & ~st_aborted;

  always_ff @(posedge core_clk) begin
    if (core_reset | start_accept) begin
      done_q <= 1'b0;
    end else if (pass_completed) begin
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset | start_accept) begin
      start_ignored_q <= 1'b0;
    end else if (start_reject) begin
      start_ignored_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_lane_q <= 3'd0;
    end else if (start_accept) begin
      last_lane_q <= ctrl_lane_q;
    end
  end

  // Interrupt status, set wins over clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      far_prev_q <= 32'd0;
    end else begin
      far_prev_q <= far_status_core;
    end
  end

  assign far_change = |(far_status_core ^ far_prev_q);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_pass_q <= 1'b0;
    end else if (st_done_pulse) begin
      irq_pass_q <= 1'b1;
    end else if (write_irq_status & cmd_wdata_q[0]) begin
      irq_pass_q <= 1'b0;
    end
  end

  // PASS_ERROR: a pass ended (completed, aborted or by a dsp reset) with
  // DIVZERO or TAPSAT set; the sequencer holds both until the next accepted
  // START, so they are valid in the done pulse's cycle.
  assign pass_error = st_done_pulse & (st_divzero | st_tapsat);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_error_q <= 1'b0;
    end else if (pass_error) begin
      irq_error_q <= 1'b1;
    end else if (write_irq_status & cmd_wdata_q[2]) begin
      irq_error_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_far_q <= 1'b0;
    end else if (far_change) begin
      irq_far_q <= 1'b1;
    end else if (write_irq_status & cmd_wdata_q[1]) begin
      irq_far_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_level_q <= 1'b0;
    end else begin
      irq_level_q <= |({irq_error_q, irq_far_q, irq_pass_q} & irq_enable_q);
    end
  end

  // Read multiplexer
  // The pass ends with BUSY low and the done pulse in the same cycle, so the
  // pulse is read through to keep BUSY and DONE consistent; PASS_ERROR is
  // read through the same way.
  assign status_word = {8'd0, st_state, 5'd0, last_lane_q, 2'd0, start_ignored_q,
                        st_aborted, st_tapsat, st_divzero, done_q | pass_completed, st_busy};

  always_comb begin
    case (cmd_addr_q)
      ADDR_ID:           register_rdata = ID_VALUE;
      ADDR_CTRL:         register_rdata = {2'd0, ctrl_delay_q, 3'd0, ctrl_iter_max_q, 7'd0, ctrl_force_q, 5'd0, ctrl_lane_q};
      ADDR_TOL:          register_rdata = {24'd0, tol_q};
      ADDR_STATUS:       register_rdata = status_word;
      ADDR_IRQ_STATUS:   register_rdata = {29'd0, irq_error_q | pass_error, irq_far_q, irq_pass_q | st_done_pulse};
      ADDR_IRQ_ENABLE:   register_rdata = {29'd0, irq_enable_q};
      ADDR_FAR_STATUS:   register_rdata = far_status_core;
      ADDR_PASS_CYCLES:  register_rdata = st_pass_cycles;
      ADDR_SOLVE_CYCLES: register_rdata = st_solve_cycles;
      ADDR_NOISE_LO:     register_rdata = st_noise_acc[31:0];
      ADDR_NOISE_HI:     register_rdata = {16'd0, st_noise_acc[47:32]};
      ADDR_ITERATIONS:   register_rdata = st_iterations;
      default:           register_rdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Results memory
  // ==========================================================================

  // The pass writes have priority; a register read waits in EXEC for a free
  // cycle.
  assign results_ce   = res_we | results_issue;
  assign results_we   = res_we;
  assign results_addr = res_we ? res_addr : cmd_addr_q[7:1];

  lto_sram_results u_results (
    .clk   (core_clk),
    .ce    (results_ce),
    .we    (results_we),
    .addr  (results_addr),
    .wdata (res_wdata),
    .rdata (results_word)
  );

  assign results_rdata = cmd_addr_q[0] ? results_word[63:32] : results_word[31:0];

  // ==========================================================================
  // Configuration outputs
  // ==========================================================================

  assign cfg_lane     = ctrl_lane_q;
  assign cfg_force    = ctrl_force_q;
  assign cfg_iter_max = ((ctrl_iter_max_q == 5'd0) || (ctrl_iter_max_q > 5'd16)) ? 5'd16 : ctrl_iter_max_q;
  assign cfg_delay    = ctrl_delay_q;
  assign cfg_tol      = tol_q;
  assign cmd_start    = cmd_start_q;
  assign cmd_abort    = cmd_abort_q;

endmodule
