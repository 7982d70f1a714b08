// ----------------------------------------------------------------------------
// lto_sequencer.sv  Pass control, CG loop and results
// ----------------------------------------------------------------------------
module lto_sequencer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         dsp_reset_in_core,

  input  logic [2:0]   cfg_lane,
  input  logic         cfg_force,
  input  logic [4:0]   cfg_iter_max,
  input  logic [5:0]   cfg_delay,
  input  logic [7:0]   cfg_tol,
  input  logic         cmd_start,
  input  logic         cmd_abort,
  output logic         st_busy,
  output logic         st_done_pulse,
  output logic         st_divzero,
  output logic         st_tapsat,
  output logic         st_aborted,
  output logic [7:0]   st_state,
  output logic [31:0]  st_pass_cycles,
  output logic [31:0]  st_solve_cycles,
  output logic [7:0]   st_iterations,
  output logic [23:0]  st_round_iterations,
  output logic [47:0]  st_noise_acc,
  output logic         res_we,
  output logic [6:0]   res_addr,
  output logic [63:0]  res_wdata,

  output logic         pass_start,
  output logic [2:0]   pass_lane,
  output logic         pass_abort,
  input  logic         front_done,
  input  logic [511:0] front_h_q,
  input  logic [47:0]  front_noise_acc,

  output logic         tx_valid,
  output logic [63:0]  tx_data,
  input  logic         tx_ready,
  input  logic         tx_empty,
  input  logic [31:0]  far_status_core,

  output logic         solve_enable,
  output logic         op_start,
  output logic [4:0]   op_code,
  output logic         op_system,
  output logic [2:0]   op_index,
  input  logic         op_done,
  output logic [5:0]   pass_delay,
  input  logic [23:0]  rr_mantissa,
  input  logic [9:0]   rr_exponent,
  input  logic         rr_zero,
  input  logic         divzero_event,
  input  logic         tapsat_event,
  input  logic [47:0]  tap_word,
  input  logic [31:0]  tx_word
);

  // --------------------------------------------------------------------------
  // Solver operations
  // --------------------------------------------------------------------------
  localparam logic [4:0] OP_LOAD_FRONT = 5'd1;
  localparam logic [4:0] OP_LOAD_LANES = 5'd2;
  localparam logic [4:0] OP_TOEPLITZ   = 5'd3;
  localparam logic [4:0] OP_LAGS       = 5'd4;
  localparam logic [4:0] OP_SPECIAL    = 5'd5;
  localparam logic [4:0] OP_A_WORDS    = 5'd6;
  localparam logic [4:0] OP_B_SCATTER  = 5'd7;
  localparam logic [4:0] OP_H0_SAVE    = 5'd8;
  localparam logic [4:0] OP_COPY_B     = 5'd9;
  localparam logic [4:0] OP_COPY_R     = 5'd10;
  localparam logic [4:0] OP_MATVEC_P   = 5'd11;
  localparam logic [4:0] OP_MATVEC_X   = 5'd12;
  localparam logic [4:0] OP_UPD_WARM   = 5'd13;
  localparam logic [4:0] OP_DOT_RR     = 5'd14;
  localparam logic [4:0] OP_DOT_ALPHA  = 5'd15;
  localparam logic [4:0] OP_UPD_XR     = 5'd16;
  localparam logic [4:0] OP_DOT_RRNEW  = 5'd17;
  localparam logic [4:0] OP_DIV_BETA   = 5'd18;
  localparam logic [4:0] OP_UPD_P      = 5'd19;
  localparam logic [4:0] OP_TX_H0      = 5'd20;
  localparam logic [4:0] OP_TX_X31     = 5'd21;
  localparam logic [4:0] OP_TX_CONV    = 5'd22;
  localparam logic [4:0] OP_TX_GWORDS  = 5'd23;
  localparam logic [4:0] OP_TX_GAMMA   = 5'd24;
  localparam logic [4:0] OP_TX_PICKS   = 5'd25;
  localparam logic [4:0] OP_TX_QUPD    = 5'd26;
  localparam logic [4:0] OP_TX_GMAT    = 5'd27;
  localparam logic [4:0] OP_TX_CDIV    = 5'd28;
  localparam logic [4:0] OP_TX_REBUILD = 5'd29;
  localparam logic [4:0] OP_QUANT_RX   = 5'd30;
  localparam logic [4:0] OP_QUANT_TX   = 5'd31;

  // --------------------------------------------------------------------------
  // Solve program steps
  // --------------------------------------------------------------------------
  localparam logic [5:0] P_ENTRY    = 6'd0;
  localparam logic [5:0] P_LOADF    = 6'd1;
  localparam logic [5:0] P_TOEP     = 6'd2;
  localparam logic [5:0] P_LAGS     = 6'd3;
  localparam logic [5:0] P_SPEC     = 6'd4;
  localparam logic [5:0] P_AWORDS   = 6'd5;
  localparam logic [5:0] P_BSCAT    = 6'd6;
  localparam logic [5:0] P_H0SAVE   = 6'd7;
  localparam logic [5:0] P_COPYB    = 6'd8;
  localparam logic [5:0] P_COPYR    = 6'd9;
  localparam logic [5:0] P_DOTRR    = 6'd10;
  localparam logic [5:0] P_MATP     = 6'd11;
  localparam logic [5:0] P_ALPHA    = 6'd12;
  localparam logic [5:0] P_UPDXR    = 6'd13;
  localparam logic [5:0] P_RRNEW    = 6'd14;
  localparam logic [5:0] P_CHECK    = 6'd15;
  localparam logic [5:0] P_BETA     = 6'd16;
  localparam logic [5:0] P_UPDP     = 6'd17;
  localparam logic [5:0] P_MATX     = 6'd18;
  localparam logic [5:0] P_WARM     = 6'd19;
  localparam logic [5:0] P_TXH0     = 6'd20;
  localparam logic [5:0] P_TXX31    = 6'd21;
  localparam logic [5:0] P_TXCONV   = 6'd22;
  localparam logic [5:0] P_TXGW     = 6'd23;
  localparam logic [5:0] P_TXGAMMA  = 6'd24;
  localparam logic [5:0] P_TXPICKS  = 6'd25;
  localparam logic [5:0] P_TXQUPD   = 6'd26;
  localparam logic [5:0] P_TXGMAT   = 6'd27;
  localparam logic [5:0] P_TCOPYB   = 6'd28;
  localparam logic [5:0] P_TCOPYR   = 6'd29;
  localparam logic [5:0] P_TDOTRR   = 6'd30;
  localparam logic [5:0] P_TMATP    = 6'd31;
  localparam logic [5:0] P_TALPHA   = 6'd32;
  localparam logic [5:0] P_TUPDXR   = 6'd33;
  localparam logic [5:0] P_TRRNEW   = 6'd34;
  localparam logic [5:0] P_TBETA    = 6'd35;
  localparam logic [5:0] P_TUPDP    = 6'd36;
  localparam logic [5:0] P_TXCDIV   = 6'd37;
  localparam logic [5:0] P_TXREB    = 6'd38;
  localparam logic [5:0] P_LOADL    = 6'd39;
  localparam logic [5:0] P_OUTPUT   = 6'd40;

  // --------------------------------------------------------------------------
  // Pass states
  // --------------------------------------------------------------------------
  localparam logic [3:0] S_IDLE     = 4'd0;
  localparam logic [3:0] S_CAPTURE  = 4'd1;
  localparam logic [3:0] S_WAKE     = 4'd2;
  localparam logic [3:0] S_SOLVE    = 4'd3;
  localparam logic [3:0] S_QUANT    = 4'd4;
  localparam logic [3:0] S_TAPWORD  = 4'd5;
  localparam logic [3:0] S_TXQUANT  = 4'd6;
  localparam logic [3:0] S_TXWORD   = 4'd7;
  localparam logic [3:0] S_ENDWORD  = 4'd8;
  localparam logic [3:0] S_ENDWAIT  = 4'd9;
  localparam logic [3:0] S_FINISH   = 4'd10;
  localparam logic [3:0] S_DRAIN    = 4'd11;

  logic [3:0] state_q;
  logic [5:0] pc_q;

  // Pass settings copied at START
  logic [2:0] lane_q;
  logic       force_q;
  logic [4:0] iter_max_q;
  logic [5:0] delay_q;
  logic [7:0] tol_q;

  // Loop state
  logic [1:0] round_q;
  logic [4:0] iter_q;
  logic [1:0] titer_q;
  logic [7:0] total_q;
  logic [7:0] round1_q;
  logic [7:0] round2_q;
  logic [7:0] round3_q;

  // Status and counters
  logic        divzero_q;
  logic        tapsat_q;
  logic        aborting_q;
  logic        abort_quiet_q;
  logic        solver_busy_q;
  logic [31:0] pass_count_q;
  logic [31:0] solve_count_q;
  logic        solve_counting_q;
  logic [2:0]  word_q;
  logic        launch_q;
  logic        guard_q;

  // --------------------------------------------------------------------------
  // Program rules
  // --------------------------------------------------------------------------
  function automatic logic [4:0] code_of(input logic [5:0] pc);
    case (pc)
      P_LOADF:   code_of = OP_LOAD_FRONT;
      P_TOEP:    code_of = OP_TOEPLITZ;
      P_LAGS:    code_of = OP_LAGS;
      P_SPEC:    code_of = OP_SPECIAL;
      P_AWORDS:  code_of = OP_A_WORDS;
      P_BSCAT:   code_of = OP_B_SCATTER;
      P_H0SAVE:  code_of = OP_H0_SAVE;
      P_COPYB, P_TCOPYB: code_of = OP_COPY_B;
      P_COPYR, P_TCOPYR: code_of = OP_COPY_R;
      P_DOTRR, P_TDOTRR: code_of = OP_DOT_RR;
      P_MATP, P_TMATP:   code_of = OP_MATVEC_P;
      P_ALPHA, P_TALPHA: code_of = OP_DOT_ALPHA;
      P_UPDXR, P_TUPDXR: code_of = OP_UPD_XR;
      P_RRNEW, P_TRRNEW: code_of = OP_DOT_RRNEW;
      P_BETA, P_TBETA:   code_of = OP_DIV_BETA;
      P_UPDP, P_TUPDP:   code_of = OP_UPD_P;
      P_MATX:    code_of = OP_MATVEC_X;
      P_WARM:    code_of = OP_UPD_WARM;
      P_TXH0:    code_of = OP_TX_H0;
      P_TXX31:   code_of = OP_TX_X31;
      P_TXCONV:  code_of = OP_TX_CONV;
      P_TXGW:    code_of = OP_TX_GWORDS;
      P_TXGAMMA: code_of = OP_TX_GAMMA;
      P_TXPICKS: code_of = OP_TX_PICKS;
      P_TXQUPD:  code_of = OP_TX_QUPD;
      P_TXGMAT:  code_of = OP_TX_GMAT;
      P_TXCDIV:  code_of = OP_TX_CDIV;
      P_TXREB:   code_of = OP_TX_REBUILD;
      P_LOADL:   code_of = OP_LOAD_LANES;
      default:   code_of = 5'd0;
    endcase
  endfunction

  logic [4:0] iter_limit;
  logic       stop_now;
  logic       round_last;
  logic [5:0] round_exit;
  logic [5:0] next_pc;

  // ITER_MAX of 0 or above 16 acts as 16.
  assign iter_limit = ((iter_max_q == 5'd0) || (iter_max_q > 5'd16)) ? 5'd16 : iter_max_q;
  assign stop_now   = !force_q && (rr_zero || (12'(signed'(rr_exponent)) + 12'sd23 <= 12'(signed'(tol_q))));
  assign round_last = (round_q == 2'd3);
  assign round_exit = round_last ? P_OUTPUT : P_TXH0;

  always_comb begin
    next_pc = pc_q + 6'd1;
    case (pc_q)
      P_ENTRY:  next_pc = P_LOADF;
      P_BSCAT:  next_pc = (round_q == 2'd1) ? P_H0SAVE : P_MATX;
      P_H0SAVE: next_pc = P_COPYB;
      P_CHECK:  next_pc = stop_now ? round_exit : P_BETA;
      P_UPDP:   next_pc = (iter_q == iter_limit) ? round_exit : P_MATP;
      P_WARM:   next_pc = P_COPYR;
      P_TUPDP:  next_pc = (titer_q == 2'd3) ? P_TXCDIV : P_TMATP;
      P_LOADL:  next_pc = P_TOEP;
      default:  next_pc = pc_q + 6'd1;
    endcase
  end

  // The next step is registered one cycle after pc_q settles, so the start of
  // the next operation in the cycle of op_done depends on flops only.
  logic [5:0] next_pc_q;
  logic [4:0] next_code_q;
  logic       next_system_q;
  logic       next_is_op_q;
  logic       decision_q;
  logic       settled_q;
  logic       advance;

  always_ff @(posedge clk) begin
    next_pc_q     <= next_pc;
    next_code_q   <= code_of(next_pc);
    next_system_q <= (next_pc >= P_TXQUPD) && (next_pc <= P_TUPDP);
    next_is_op_q  <= (next_pc != P_CHECK) && (next_pc != P_OUTPUT);
  end

  assign advance = (state_q == S_SOLVE) && !aborting_q && (decision_q ? settled_q : op_done);

  always_comb begin
    op_start  = 1'b0;
    op_code   = 5'd0;
    op_system = 1'b0;
    op_index  = word_q;
    if (advance && next_is_op_q) begin
      op_start  = 1'b1;
      op_code   = next_code_q;
      op_system = next_system_q;
    end else if (launch_q) begin
      op_start = 1'b1;
      op_code  = (state_q == S_TXQUANT) ? OP_QUANT_TX : OP_QUANT_RX;
    end
  end

  assign pass_delay = delay_q;

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  logic [15:0] status_bits;
  logic [63:0] end_word;
  logic [6:0]  lane_base;
  logic [31:0] log_entry;
  logic [31:0] log_hold_q;

  // The quantizer flags a saturated tap one cycle after its value, so the flag
  // of an operation's last tap arrives with op_done, when results word 12k+8
  // and an aborted end word are formed: it is taken here as well as from
  // tapsat_q.
  assign status_bits = {5'd0, lane_q, 2'd0, 1'b0, aborting_q, tapsat_q | tapsat_event, divzero_q, ~aborting_q, 1'b0};
  assign end_word    = {lane_q, 3'd2, 30'd0, far_status_core[4 * lane_q +: 4], total_q, status_bits};
  assign lane_base   = 7'(lane_q) * 7'd12;
  assign log_entry   = {rr_exponent[7:0], rr_mantissa};

  // --------------------------------------------------------------------------
  // Pass state machine
  // --------------------------------------------------------------------------
  logic abort_request;
  logic background_q;
  logic [3:0] background_index;

  // An ABORT has no effect once the end word is handed to the queue: in
  // S_ENDWAIT, and in S_ENDWORD in the cycle of the handover.
  logic end_handover;

  assign end_handover  = (state_q == S_ENDWORD) && tx_ready;
  assign abort_request = (state_q != S_IDLE) && (state_q != S_FINISH)
                       && (dsp_reset_in_core
                           || (cmd_abort && (state_q != S_ENDWAIT) && !end_handover));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q          <= S_IDLE;
      pc_q             <= P_ENTRY;
      lane_q           <= 3'd0;
      force_q          <= 1'b0;
      iter_max_q       <= 5'd16;
      delay_q          <= 6'd20;
      tol_q            <= 8'h80;
      round_q          <= 2'd1;
      iter_q           <= 5'd0;
      titer_q          <= 2'd0;
      total_q          <= 8'd0;
      round1_q         <= 8'd0;
      round2_q         <= 8'd0;
      round3_q         <= 8'd0;
      divzero_q        <= 1'b0;
      tapsat_q         <= 1'b0;
      aborting_q       <= 1'b0;
      abort_quiet_q    <= 1'b0;
      solver_busy_q    <= 1'b0;
      pass_count_q     <= 32'd0;
      solve_count_q    <= 32'd0;
      solve_counting_q <= 1'b0;
      word_q           <= 3'd0;
      launch_q         <= 1'b0;
      guard_q          <= 1'b0;
      decision_q       <= 1'b0;
      settled_q        <= 1'b0;
      pass_start       <= 1'b0;
      pass_abort       <= 1'b0;
      pass_lane        <= 3'd0;
      st_done_pulse    <= 1'b0;
      st_pass_cycles   <= 32'd0;
      st_solve_cycles  <= 32'd0;
      st_noise_acc     <= 48'd0;
      solve_enable     <= 1'b0;
      tx_valid         <= 1'b0;
      tx_data          <= 64'd0;
      res_we           <= 1'b0;
      res_addr         <= 7'd0;
      res_wdata        <= 64'd0;
      log_hold_q       <= 32'd0;
    end else begin
      pass_start    <= 1'b0;
      pass_abort    <= 1'b0;
      st_done_pulse <= 1'b0;
      res_we        <= 1'b0;
      launch_q      <= 1'b0;

      if (state_q != S_IDLE) begin
        pass_count_q <= pass_count_q + 32'd1;
      end
      if (solve_counting_q) begin
        solve_count_q <= solve_count_q + 32'd1;
      end

      if (op_start) begin
        solver_busy_q <= 1'b1;
      end else if (op_done) begin
        solver_busy_q <= 1'b0;
      end

      if (divzero_event) begin
        divzero_q <= 1'b1;
      end
      if (tapsat_event) begin
        tapsat_q <= 1'b1;
      end

      // Abort: the running operation completes, nothing further is started.
      if (abort_request && !aborting_q) begin
        aborting_q    <= 1'b1;
        abort_quiet_q <= dsp_reset_in_core;
        pass_abort    <= 1'b1;
        tx_valid      <= 1'b0;
        guard_q       <= 1'b0;
        state_q       <= S_DRAIN;
      end else if (aborting_q && dsp_reset_in_core && (state_q != S_FINISH) && (state_q != S_IDLE)) begin
        abort_quiet_q <= 1'b1;
        tx_valid      <= 1'b0;
        state_q       <= S_DRAIN;
      end else begin
        case (state_q)
          S_IDLE: begin
            if (cmd_start) begin
              lane_q        <= cfg_lane;
              force_q       <= cfg_force;
              iter_max_q    <= cfg_iter_max;
              delay_q       <= cfg_delay;
              tol_q         <= cfg_tol;
              pass_lane     <= cfg_lane;
              pass_start    <= 1'b1;
              divzero_q     <= 1'b0;
              tapsat_q      <= 1'b0;
              aborting_q    <= 1'b0;
              abort_quiet_q <= 1'b0;
              total_q       <= 8'd0;
              round1_q      <= 8'd0;
              round2_q      <= 8'd0;
              round3_q      <= 8'd0;
              round_q       <= 2'd1;
              iter_q        <= 5'd0;
              pass_count_q  <= 32'd0;
              solve_count_q <= 32'd0;
              state_q       <= S_CAPTURE;
            end
          end

          S_CAPTURE: begin
            if (front_done) begin
              st_noise_acc     <= front_noise_acc;
              solve_enable     <= 1'b1;
              solve_counting_q <= 1'b1;
              pc_q             <= P_ENTRY;
              decision_q       <= 1'b1;
              settled_q        <= 1'b0;
              state_q          <= S_WAKE;
            end
          end

          S_WAKE: begin
            state_q <= S_SOLVE;
          end

          S_SOLVE: begin
            settled_q <= decision_q;
            if ((pc_q == P_CHECK) && !settled_q) begin
              if (!total_q[0]) begin
                res_we    <= 1'b1;
                res_addr  <= 7'd95 + 7'(total_q[6:1]);
                res_wdata <= {log_entry, log_hold_q};
              end else begin
                log_hold_q <= log_entry;
              end
            end
            if (advance) begin
              pc_q       <= next_pc_q;
              decision_q <= (next_pc_q == P_CHECK);
              settled_q  <= 1'b0;
              if (pc_q == P_RRNEW) begin
                iter_q  <= iter_q + 5'd1;
                total_q <= total_q + 8'd1;
              end
              if (pc_q == P_TUPDP) begin
                titer_q <= titer_q + 2'd1;
              end
              if ((next_pc_q == round_exit) && ((pc_q == P_CHECK) || (pc_q == P_UPDP))) begin
                round_q <= round_q + 2'd1;
                iter_q  <= 5'd0;
                titer_q <= 2'd0;
                case (round_q)
                  2'd1:    round1_q <= 8'(iter_q);
                  2'd2:    round2_q <= 8'(iter_q);
                  default: round3_q <= 8'(iter_q);
                endcase
              end
              if (next_pc_q == P_OUTPUT) begin
                word_q   <= 3'd0;
                launch_q <= 1'b1;
                state_q  <= S_QUANT;
                // Unpaired last log entry goes out with a zero high half.
                if (total_q[0]) begin
                  res_we    <= 1'b1;
                  res_addr  <= 7'd96 + 7'(total_q[6:1]);
                  res_wdata <= {32'd0, log_hold_q};
                end
              end
            end
          end

          S_QUANT: begin
            if (op_done) begin
              res_we    <= 1'b1;
              res_addr  <= lane_base + 7'(word_q);
              res_wdata <= {16'd0, tap_word};
              tx_valid  <= 1'b1;
              tx_data   <= {lane_q, 3'd0, 5'd0, {word_q, 2'd0}, tap_word};
              state_q   <= S_TAPWORD;
            end
          end

          S_TAPWORD: begin
            if (tx_ready) begin
              tx_valid <= 1'b0;
              word_q   <= word_q + 3'd1;
              launch_q <= 1'b1;
              state_q  <= (word_q == 3'd7) ? S_TXQUANT : S_QUANT;
            end
          end

          S_TXQUANT: begin
            if (op_done) begin
              solve_enable     <= 1'b0;
              solve_counting_q <= 1'b0;
              st_solve_cycles  <= solve_count_q + 32'd1;
              res_we    <= 1'b1;
              res_addr  <= lane_base + 7'd8;
              res_wdata <= {16'd0, status_bits, tx_word};
              tx_valid  <= 1'b1;
              tx_data   <= {lane_q, 3'd1, 26'd0, tx_word};
              state_q   <= S_TXWORD;
            end
          end

          S_TXWORD: begin
            if (tx_ready) begin
              tx_valid <= 1'b1;
              tx_data  <= end_word;
              state_q  <= S_ENDWORD;
            end
          end

          S_ENDWORD: begin
            if (tx_ready) begin
              tx_valid <= 1'b0;
              guard_q  <= 1'b1;
              state_q  <= S_ENDWAIT;
            end
          end

          // tx_empty falls in the cycle after a word is taken, so one cycle
          // is skipped before it is trusted.
          S_ENDWAIT: begin
            guard_q <= 1'b0;
            if (!guard_q && tx_empty) begin
              state_q <= S_FINISH;
            end
          end

          S_DRAIN: begin
            if (!solver_busy_q || op_done) begin
              solve_enable     <= 1'b0;
              solve_counting_q <= 1'b0;
              if (abort_quiet_q) begin
                state_q <= S_FINISH;
              end else begin
                tx_valid <= 1'b1;
                tx_data  <= end_word;
                state_q  <= S_ENDWORD;
              end
            end
          end

          S_FINISH: begin
            st_pass_cycles <= pass_count_q;
            st_done_pulse  <= 1'b1;
            res_we         <= 1'b1;
            res_addr       <= lane_base + 7'd10;
            res_wdata      <= {24'd0, total_q, pass_count_q};
            solve_enable   <= 1'b0;
            state_q        <= S_IDLE;
          end

          default: begin
            state_q <= S_IDLE;
          end
        endcase
      end

      // Noise, zero word and h_q words while the solver builds
      if (background_q) begin
        res_we <= 1'b1;
        if (background_index == 4'd0) begin
          res_addr  <= lane_base + 7'd9;
          res_wdata <= {16'd0, front_noise_acc};
        end else if (background_index == 4'd1) begin
          res_addr  <= lane_base + 7'd11;
          res_wdata <= 64'd0;
        end else begin
          res_addr  <= 7'd120 + 7'(background_index - 4'd2);
          res_wdata <= front_h_q[64 * 32'(background_index - 4'd2) +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      background_index <= 4'd0;
    end else if (!background_q) begin
      background_index <= 4'd0;
    end else begin
      background_index <= background_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      background_q <= 1'b0;
    end else if ((state_q == S_CAPTURE) && front_done) begin
      background_q <= 1'b1;
    end else if (background_index == 4'd9) begin
      background_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign st_busy             = (state_q != S_IDLE);
  assign st_divzero          = divzero_q;
  assign st_tapsat           = tapsat_q;
  assign st_aborted          = aborting_q;
  assign st_state            = (state_q == S_SOLVE) ? {2'b01, pc_q} : {4'd0, state_q};
  assign st_iterations       = total_q;
  assign st_round_iterations = {round3_q, round2_q, round1_q};

endmodule
