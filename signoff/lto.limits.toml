# Wellspring-LTO sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 49,000 placed cells; this ceiling is twice that
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the IR-drop analysis
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_128x64    = 2.0
fakeram_256x128    = 4.0

# ---------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of the period, hold uncertainty 8 ps.
# In shift and in scan capture every domain runs on scan_clk
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.1765
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name           = ["dsp_clk"]
modes          = ["func"]
period_ns      = 1.2047
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------------------
# Ports in func, by interface
# ---------------------------------------------------------------------------

# Capture bus on dsp_clk
[[timing.port]]
name      = ["cap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Tap bus on dsp_clk
[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Far-end status on dsp_clk
[[timing.port]]
name      = ["far_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Register port on reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and test pins in func
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Ports in shift and in scan capture (test_mode 1, scan_en 0), against scan_clk
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# One lane's pass of eight windows and 48 iterations, from the workload run
[[goal]]
figure = "bench_pass_cycles"
max    = 36000

# Outline at RTL freeze: the 1.6:1 bounding box of the L-shaped die,
# 238.086 x 148.770 um, which the 54% starting utilization fixed
[[goal]]
figure = "die_area_um2"
max    = 35420.1
