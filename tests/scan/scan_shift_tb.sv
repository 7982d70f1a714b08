// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain and its gate
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  WINDOW    = 256;
  localparam real SCAN_HALF = 5.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic       scan_clk  = 1'b0;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  // Shift mode, functional clocks idle
  lto dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .dsp_clk    (1'b0),
    .dsp_rst_n  (1'b1),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .cap_valid  (1'b0),
    .cap_data   ('0),
    .cap_ready  (),
    .tap_valid  (),
    .tap_data   (),
    .tap_ready  (1'b0),
    .far_status ('0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .reg_irq    (),
    .test_mode  (test_mode),
    .scan_en    (1'b1),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  int         length [CHAINS];
  int         longest;
  int         cycles;
  logic [7:0] sent [];
  logic [7:0] seen [];

  // A pattern bit applied before clock n leaves chain k after clock
  // n + length - 1. Each QN to SI link inverts, so an odd chain inverts.
  function automatic bit delayed_copy(int chain, int delay, bit invert);
    for (int n = delay; n <= cycles; n++) begin
      if (seen[n][chain] !== (sent[n - delay + 1][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int         failures;
    int         flops;
    logic [7:0] ends;
    longest = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("scan_shift: FAIL (no length for chain %0d)", k);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
      flops += length[k];
    end
    cycles = longest + WINDOW;
    sent = new[cycles + 1];
    seen = new[cycles + 1];

    // The bit that each chain holds at its end after the last clock is
    // chosen so that scan_out reads all ones there.
    for (int n = 1; n <= cycles; n++) begin
      sent[n] = 8'($urandom);
      for (int k = 0; k < CHAINS; k++) begin
        if (n == cycles - length[k] + 1) sent[n][k] = ~length[k][0];
      end
      scan_in = sent[n];
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      seen[n] = scan_out;
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int    found;
      string polarity;
      if (delayed_copy(k, length[k], length[k][0])) begin
        $display("scan_shift: chain %0d passes, %0d flops", k, length[k]);
        continue;
      end
      failures++;
      found = 0;
      for (int delay = 1; delay <= cycles - WINDOW / 2 && found == 0; delay++) begin
        for (int invert = 0; invert < 2 && found == 0; invert++) begin
          if (delayed_copy(k, delay, invert[0])) begin
            found = delay;
            polarity = invert ? "inverting" : "not inverting";
          end
        end
      end
      if (found == 0) begin
        $display("scan_shift: chain %0d fails, %0d flops expected, pattern never seen at scan_out[%0d]",
                 k, length[k], k);
      end else begin
        $display("scan_shift: chain %0d fails, %0d flops expected, %0d found (%s)", k, length[k],
                 found, polarity);
      end
    end

    // Func: test_mode low holds scan_out at 0
    ends = scan_out;
    test_mode = 1'b0;
    #(SCAN_HALF);
    if (scan_out !== 8'h00) begin
      $display("scan_shift: scan_out is %b with test_mode low, chain ends %b", scan_out, ends);
    end else begin
      $display("scan_shift: scan_out held at 0 with test_mode low, chain ends %b", ends);
    end

    if (failures == 0 && scan_out === 8'h00) begin
      $display("scan_shift: PASS (%0d chains, %0d flops, %0d clocks, scan_out gated)", CHAINS, flops, cycles);
    end else if (scan_out === 8'h00) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
    end else begin
      $display("scan_shift: FAIL (%0d of %0d chains, scan_out not held at 0)", failures, CHAINS);
    end
    $finish;
  end

endmodule
