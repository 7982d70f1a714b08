# ----------------------------------------------------------------------------
# lto.toml  Sign-off configuration of the lto block
# ----------------------------------------------------------------------------

include = "signoff/lto.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/lto/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/lto/base/6_final.odb"
gds   = "build/flow/results/asap7/lto/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Kit macros with own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dsp_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and is taken only by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*_tgl_q"]
reason = "window progress and release, tap words, far-end status and register requests cross as toggles into an lto_sync"

# Synthesis may name the second stage after the synchronizer's output (q).
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.*", "u_dsp_reset_sync.*", "u_reg_reset_sync.*"]
reason = "each domain's in-reset level is passed to its partners through an lto_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.irq_level_q"]
reason = "the interrupt level is formed in the core and reaches reg_irq through an lto_sync"

[[crossing]]
scheme = "qualified"
from   = ["*_xhold_q"]
reason = "held data is sampled only when the synchronized toggle beside it says that it is stable"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
          "reg_wdata[15]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field uses these write data bits, so synthesis removes their input registers"

[[allow]]
what   = "constant_output"
names  = ["tap_data[48]", "tap_data[49]", "tap_data[53]", "tap_data[54]", "tap_data[55]", "tap_data[56]",
          "tap_data[57]", "tap_data[60]"]
reason = "the tap word format holds these bits at 0 in every kind (tap index a multiple of 4, unused field, kind below 4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains on the placed database"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points stand for the chip's bumps, about 43 um apart along x and 50 um
# along y for each rail, each on the nearest M9 strap of its rail (straps of
# the final grid: VDD at x = 5.08 + 21.6 k, VSS at x = 3.08 + 21.6 k). Straps
# beside the notch stop at y = 80.8 um, so they take the row at y = 30 only.
[power]
workload = "test=workload"
sources.VDD = [["M9",   5.08, 30.0], ["M9",   5.08, 80.0], ["M9",   5.08, 130.0],
               ["M9",  48.28, 30.0], ["M9",  48.28, 80.0], ["M9",  48.28, 130.0],
               ["M9",  91.48, 30.0], ["M9",  91.48, 80.0], ["M9",  91.48, 130.0],
               ["M9", 134.68, 30.0], ["M9", 134.68, 80.0], ["M9", 134.68, 130.0],
               ["M9", 177.88, 30.0], ["M9", 221.08, 30.0]]
sources.VSS = [["M9",  24.68, 30.0], ["M9",  24.68, 80.0], ["M9",  24.68, 130.0],
               ["M9",  67.88, 30.0], ["M9",  67.88, 80.0], ["M9",  67.88, 130.0],
               ["M9", 111.08, 30.0], ["M9", 111.08, 80.0], ["M9", 111.08, 130.0],
               ["M9", 154.28, 30.0], ["M9", 197.48, 30.0]]
