// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state reset check of the control outputs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 1.1765 / 2.0;
  localparam real DSP_HALF  = 1.2047 / 2.0;
  localparam real REG_HALF  = 5.0 / 2.0;
  localparam real SCAN_HALF = 10.0 / 2.0;

  localparam real CORE_RESET = 30.0;
  localparam real DSP_RESET  = 10.0;
  localparam real REG_RESET  = 40.0;

  // Every output is checked from here on, once the longest reset has left
  // its synchronizer and crossed to the other domains.
  localparam real CHECK_FROM = 100.0;
  localparam real RUN_END    = 2000.0;

  localparam logic [31:0] ID_VALUE = 32'h4C54_4F02;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         dsp_clk    = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         dsp_rst_n  = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic         cap_valid  = 1'b0;
  logic [162:0] cap_data   = '0;
  logic         cap_ready;
  logic         tap_valid;
  logic [63:0]  tap_data;
  logic         tap_ready  = 1'b1;
  logic [31:0]  far_status = '0;

  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  lto dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(DSP_HALF)  dsp_clk  = ~dsp_clk;
  always #(REG_HALF)  reg_clk  = ~reg_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // +skip_reset=core|dsp|reg leaves that reset released from the start, so
  // its domain keeps the unknown state it powered up with.
  string skip = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));
    fork
      begin
        if (skip != "core") #(CORE_RESET);
        core_rst_n = 1'b1;
      end
      begin
        if (skip != "dsp") #(DSP_RESET);
        dsp_rst_n = 1'b1;
      end
      begin
        if (skip != "reg") #(REG_RESET);
        reg_rst_n = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int errors = 0;
  int reads  = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= 10) begin
      $display("reset_x: %0.3f ns %s", $realtime, what);
    end
  endtask

  // Sampled on both edges of every clock so that a short unknown pulse is
  // seen. scan_out is held at 0 while test_mode is low.
  always @(core_clk or dsp_clk or reg_clk) begin
    if ($realtime >= CHECK_FROM) begin
      if ($isunknown(cap_ready)) report($sformatf("cap_ready is %b", cap_ready));
      if ($isunknown(tap_valid)) report($sformatf("tap_valid is %b", tap_valid));
      if ($isunknown(reg_ack))   report($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_irq))   report($sformatf("reg_irq is %b", reg_irq));
      if (scan_out !== 8'h00)    report($sformatf("scan_out is %b, not 0", scan_out));
      if (tap_valid === 1'b1 && $isunknown(tap_data)) begin
        report($sformatf("tap_data is %h while tap_valid", tap_data));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        report($sformatf("reg_rdata is %h while reg_ack", reg_rdata));
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Only registers with a reset value are read: ID, CTRL, TOL, STATUS,
  // IRQ_STATUS, IRQ_ENABLE.
  task automatic read_register(input logic [11:0] address);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we   <= 1'b0;
    reg_req  <= 1'b1;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        reads++;
        $display("reset_x: read 0x%03h = %h", address, reg_rdata);
        if (address == 12'h000 && reg_rdata !== ID_VALUE) begin
          report($sformatf("ID reads %h", reg_rdata));
        end
        reg_req <= 1'b0;
        @(posedge reg_clk);
        return;
      end
    end
    reg_req <= 1'b0;
    report($sformatf("no reg_ack for a read of 0x%03h", address));
  endtask

  initial begin
    #(CHECK_FROM);
    read_register(12'h000);
    read_register(12'h001);
    read_register(12'h002);
    read_register(12'h004);
    read_register(12'h005);
    read_register(12'h006);
  end

  initial begin
    #(RUN_END);
    if (errors == 0 && reads == 6) begin
      $display("reset_x: PASS (outputs known from %0.0f to %0.0f ns, %0d reads)", CHECK_FROM,
               RUN_END, reads);
    end else begin
      $display("reset_x: FAIL (%0d findings)", errors);
    end
    $finish;
  end

endmodule
