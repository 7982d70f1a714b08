# ----------------------------------------------------------------------------
# lto_eco.toml  Sign-off configuration of release 1.4: the functional ECO
# ----------------------------------------------------------------------------

# The PASS_ERROR interrupt cause and the ID revision, made as an ECO on the
# closed database of release 1.3 (flow/patch.mk, flow/eco_patch.tcl). The
# design is the patched copy that eco/design.json names, files.synth its
# resynthesized netlist, and the database the ECO stage's closing step.
# Everything below the files is as in signoff/lto.toml.

include = "signoff/lto.limits.toml"
design  = "eco/design.json"

# A development run may read an earlier database of the stage:
# -D stage=patch_fix, or -D odb=build/flow/results/asap7/lto/patch/6_eco_placed.odb
[vars]
stage = "patch_close"
odb   = "build/flow/results/asap7/lto/$stage/6_final.odb"

[files]
synth = "build/flow/results/asap7/lto/patch_synth/1_2_yosys.v"
odb   = "$odb"
gds   = "build/flow/results/asap7/lto/$stage/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen: the release 1.3 closed database is the start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/lto/close/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_110516_", "u_reg_bridge.irq_error_q*", "u_reg_bridge.irq_enable_q[2]*"]
reason = "_110516_ (OAI21 of read data bit 0, whose ID term the revision drops) is removed and a NOR2 takes its output net; the two new flip-flops (PASS_ERROR and its enable) are new sinks on the clock leaf of irq_pass_q"

# Goals set from the patch as written, before the route: 14 cells added by
# the edit (two scan flip-flops and twelve gates) and one removed; at most 40
# hold or slew buffers and sized copies more; no start cell moved. Nets
# rerouted is recorded without a bound.
[[goal]]
figure = "cells_added"
max    = 54

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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

# Generated by scripts/bump_sources.py: bumps at 43.2 um pitch for each rail,
# VDD from (7.2, 32.4), VSS shifted by half a pitch in x and y, 16 um pads, points
# every 3 um on the M9 straps of the rail under each pad (M9 1.6 at 5.4, spacing 1.1,
# offset 2).
[power]
workload = "test=workload"
# VDD: 16 bumps, 219 points
sources.VDD = [["M9",   5.780,  26.400], ["M9",   5.780,  29.400], ["M9",   5.780,  32.400], ["M9",   5.780,  35.400],
               ["M9",   5.780,  38.400], ["M9",   5.780,  69.600], ["M9",   5.780,  72.600], ["M9",   5.780,  75.600],
               ["M9",   5.780,  78.600], ["M9",   5.780,  81.600], ["M9",   5.780, 112.800], ["M9",   5.780, 115.800],
               ["M9",   5.780, 118.800], ["M9",   5.780, 121.800], ["M9",   5.780, 124.800], ["M9",  11.180,  26.400],
               ["M9",  11.180,  29.400], ["M9",  11.180,  32.400], ["M9",  11.180,  35.400], ["M9",  11.180,  38.400],
               ["M9",  11.180,  69.600], ["M9",  11.180,  72.600], ["M9",  11.180,  75.600], ["M9",  11.180,  78.600],
               ["M9",  11.180,  81.600], ["M9",  11.180, 112.800], ["M9",  11.180, 115.800], ["M9",  11.180, 118.800],
               ["M9",  11.180, 121.800], ["M9",  11.180, 124.800], ["M9",  43.580,  26.400], ["M9",  43.580,  29.400],
               ["M9",  43.580,  32.400], ["M9",  43.580,  35.400], ["M9",  43.580,  38.400], ["M9",  43.580,  69.600],
               ["M9",  43.580,  72.600], ["M9",  43.580,  75.600], ["M9",  43.580,  78.600], ["M9",  43.580,  81.600],
               ["M9",  43.580, 112.800], ["M9",  43.580, 115.800], ["M9",  43.580, 118.800], ["M9",  43.580, 121.800],
               ["M9",  43.580, 124.800], ["M9",  48.980,  26.400], ["M9",  48.980,  29.400], ["M9",  48.980,  32.400],
               ["M9",  48.980,  35.400], ["M9",  48.980,  38.400], ["M9",  48.980,  69.600], ["M9",  48.980,  72.600],
               ["M9",  48.980,  75.600], ["M9",  48.980,  78.600], ["M9",  48.980,  81.600], ["M9",  48.980, 112.800],
               ["M9",  48.980, 115.800], ["M9",  48.980, 118.800], ["M9",  48.980, 121.800], ["M9",  48.980, 124.800],
               ["M9",  54.380,  26.400], ["M9",  54.380,  29.400], ["M9",  54.380,  32.400], ["M9",  54.380,  35.400],
               ["M9",  54.380,  38.400], ["M9",  54.380,  69.600], ["M9",  54.380,  72.600], ["M9",  54.380,  75.600],
               ["M9",  54.380,  78.600], ["M9",  54.380,  81.600], ["M9",  54.380, 112.800], ["M9",  54.380, 115.800],
               ["M9",  54.380, 118.800], ["M9",  54.380, 121.800], ["M9",  54.380, 124.800], ["M9",  86.780,  26.400],
               ["M9",  86.780,  29.400], ["M9",  86.780,  32.400], ["M9",  86.780,  35.400], ["M9",  86.780,  38.400],
               ["M9",  86.780,  69.600], ["M9",  86.780,  72.600], ["M9",  86.780,  75.600], ["M9",  86.780,  78.600],
               ["M9",  86.780,  81.600], ["M9",  86.780, 112.800], ["M9",  86.780, 115.800], ["M9",  86.780, 118.800],
               ["M9",  86.780, 121.800], ["M9",  86.780, 124.800], ["M9",  92.180,  26.400], ["M9",  92.180,  29.400],
               ["M9",  92.180,  32.400], ["M9",  92.180,  35.400], ["M9",  92.180,  38.400], ["M9",  92.180,  69.600],
               ["M9",  92.180,  72.600], ["M9",  92.180,  75.600], ["M9",  92.180,  78.600], ["M9",  92.180,  81.600],
               ["M9",  92.180, 112.800], ["M9",  92.180, 115.800], ["M9",  92.180, 118.800], ["M9",  92.180, 121.800],
               ["M9",  92.180, 124.800], ["M9",  97.580,  26.400], ["M9",  97.580,  29.400], ["M9",  97.580,  32.400],
               ["M9",  97.580,  35.400], ["M9",  97.580,  38.400], ["M9",  97.580,  69.600], ["M9",  97.580,  72.600],
               ["M9",  97.580,  75.600], ["M9",  97.580,  78.600], ["M9",  97.580,  81.600], ["M9",  97.580, 112.800],
               ["M9",  97.580, 115.800], ["M9",  97.580, 118.800], ["M9",  97.580, 121.800], ["M9",  97.580, 124.800],
               ["M9", 129.980,  26.400], ["M9", 129.980,  29.400], ["M9", 129.980,  32.400], ["M9", 129.980,  35.400],
               ["M9", 129.980,  38.400], ["M9", 129.980,  69.600], ["M9", 129.980,  72.600], ["M9", 129.980,  75.600],
               ["M9", 129.980,  78.600], ["M9", 129.980,  81.600], ["M9", 129.980, 112.800], ["M9", 129.980, 115.800],
               ["M9", 129.980, 118.800], ["M9", 129.980, 121.800], ["M9", 129.980, 124.800], ["M9", 135.380,  26.400],
               ["M9", 135.380,  29.400], ["M9", 135.380,  32.400], ["M9", 135.380,  35.400], ["M9", 135.380,  38.400],
               ["M9", 135.380,  69.600], ["M9", 135.380,  72.600], ["M9", 135.380,  75.600], ["M9", 135.380,  78.600],
               ["M9", 135.380,  81.600], ["M9", 135.380, 112.800], ["M9", 135.380, 115.800], ["M9", 135.380, 118.800],
               ["M9", 135.380, 121.800], ["M9", 135.380, 124.800], ["M9", 140.780,  26.400], ["M9", 140.780,  29.400],
               ["M9", 140.780,  32.400], ["M9", 140.780,  35.400], ["M9", 140.780,  38.400], ["M9", 140.780,  69.600],
               ["M9", 140.780,  72.600], ["M9", 140.780,  75.600], ["M9", 140.780,  78.600], ["M9", 140.780,  81.600],
               ["M9", 140.780, 112.800], ["M9", 140.780, 115.800], ["M9", 140.780, 118.800], ["M9", 140.780, 121.800],
               ["M9", 140.780, 124.800], ["M9", 173.180,  26.400], ["M9", 173.180,  29.400], ["M9", 173.180,  32.400],
               ["M9", 173.180,  35.400], ["M9", 173.180,  38.400], ["M9", 173.180,  69.600], ["M9", 173.180,  72.600],
               ["M9", 173.180,  75.600], ["M9", 173.180,  78.600], ["M9", 178.580,  26.400], ["M9", 178.580,  29.400],
               ["M9", 178.580,  32.400], ["M9", 178.580,  35.400], ["M9", 178.580,  38.400], ["M9", 178.580,  69.600],
               ["M9", 178.580,  72.600], ["M9", 178.580,  75.600], ["M9", 178.580,  78.600], ["M9", 183.980,  26.400],
               ["M9", 183.980,  29.400], ["M9", 183.980,  32.400], ["M9", 183.980,  35.400], ["M9", 183.980,  38.400],
               ["M9", 183.980,  69.600], ["M9", 183.980,  72.600], ["M9", 183.980,  75.600], ["M9", 183.980,  78.600],
               ["M9", 216.380,  26.400], ["M9", 216.380,  29.400], ["M9", 216.380,  32.400], ["M9", 216.380,  35.400],
               ["M9", 216.380,  38.400], ["M9", 216.380,  69.600], ["M9", 216.380,  72.600], ["M9", 216.380,  75.600],
               ["M9", 216.380,  78.600], ["M9", 221.780,  26.400], ["M9", 221.780,  29.400], ["M9", 221.780,  32.400],
               ["M9", 221.780,  35.400], ["M9", 221.780,  38.400], ["M9", 221.780,  69.600], ["M9", 221.780,  72.600],
               ["M9", 221.780,  75.600], ["M9", 221.780,  78.600], ["M9", 227.180,  26.400], ["M9", 227.180,  29.400],
               ["M9", 227.180,  32.400], ["M9", 227.180,  35.400], ["M9", 227.180,  38.400], ["M9", 227.180,  69.600],
               ["M9", 227.180,  72.600], ["M9", 227.180,  75.600], ["M9", 227.180,  78.600]]
# VSS: 16 bumps, 240 points
sources.VSS = [["M9",  24.680,   4.800], ["M9",  24.680,   7.800], ["M9",  24.680,  10.800], ["M9",  24.680,  13.800],
               ["M9",  24.680,  16.800], ["M9",  24.680,  48.000], ["M9",  24.680,  51.000], ["M9",  24.680,  54.000],
               ["M9",  24.680,  57.000], ["M9",  24.680,  60.000], ["M9",  24.680,  91.200], ["M9",  24.680,  94.200],
               ["M9",  24.680,  97.200], ["M9",  24.680, 100.200], ["M9",  24.680, 103.200], ["M9",  24.680, 134.400],
               ["M9",  24.680, 137.400], ["M9",  24.680, 140.400], ["M9",  24.680, 143.400], ["M9",  24.680, 146.400],
               ["M9",  30.080,   4.800], ["M9",  30.080,   7.800], ["M9",  30.080,  10.800], ["M9",  30.080,  13.800],
               ["M9",  30.080,  16.800], ["M9",  30.080,  48.000], ["M9",  30.080,  51.000], ["M9",  30.080,  54.000],
               ["M9",  30.080,  57.000], ["M9",  30.080,  60.000], ["M9",  30.080,  91.200], ["M9",  30.080,  94.200],
               ["M9",  30.080,  97.200], ["M9",  30.080, 100.200], ["M9",  30.080, 103.200], ["M9",  30.080, 134.400],
               ["M9",  30.080, 137.400], ["M9",  30.080, 140.400], ["M9",  30.080, 143.400], ["M9",  30.080, 146.400],
               ["M9",  35.480,   4.800], ["M9",  35.480,   7.800], ["M9",  35.480,  10.800], ["M9",  35.480,  13.800],
               ["M9",  35.480,  16.800], ["M9",  35.480,  48.000], ["M9",  35.480,  51.000], ["M9",  35.480,  54.000],
               ["M9",  35.480,  57.000], ["M9",  35.480,  60.000], ["M9",  35.480,  91.200], ["M9",  35.480,  94.200],
               ["M9",  35.480,  97.200], ["M9",  35.480, 100.200], ["M9",  35.480, 103.200], ["M9",  35.480, 134.400],
               ["M9",  35.480, 137.400], ["M9",  35.480, 140.400], ["M9",  35.480, 143.400], ["M9",  35.480, 146.400],
               ["M9",  67.880,   4.800], ["M9",  67.880,   7.800], ["M9",  67.880,  10.800], ["M9",  67.880,  13.800],
               ["M9",  67.880,  16.800], ["M9",  67.880,  48.000], ["M9",  67.880,  51.000], ["M9",  67.880,  54.000],
               ["M9",  67.880,  57.000], ["M9",  67.880,  60.000], ["M9",  67.880,  91.200], ["M9",  67.880,  94.200],
               ["M9",  67.880,  97.200], ["M9",  67.880, 100.200], ["M9",  67.880, 103.200], ["M9",  67.880, 134.400],
               ["M9",  67.880, 137.400], ["M9",  67.880, 140.400], ["M9",  67.880, 143.400], ["M9",  67.880, 146.400],
               ["M9",  73.280,   4.800], ["M9",  73.280,   7.800], ["M9",  73.280,  10.800], ["M9",  73.280,  13.800],
               ["M9",  73.280,  16.800], ["M9",  73.280,  48.000], ["M9",  73.280,  51.000], ["M9",  73.280,  54.000],
               ["M9",  73.280,  57.000], ["M9",  73.280,  60.000], ["M9",  73.280,  91.200], ["M9",  73.280,  94.200],
               ["M9",  73.280,  97.200], ["M9",  73.280, 100.200], ["M9",  73.280, 103.200], ["M9",  73.280, 134.400],
               ["M9",  73.280, 137.400], ["M9",  73.280, 140.400], ["M9",  73.280, 143.400], ["M9",  73.280, 146.400],
               ["M9",  78.680,   4.800], ["M9",  78.680,   7.800], ["M9",  78.680,  10.800], ["M9",  78.680,  13.800],
               ["M9",  78.680,  16.800], ["M9",  78.680,  48.000], ["M9",  78.680,  51.000], ["M9",  78.680,  54.000],
               ["M9",  78.680,  57.000], ["M9",  78.680,  60.000], ["M9",  78.680,  91.200], ["M9",  78.680,  94.200],
               ["M9",  78.680,  97.200], ["M9",  78.680, 100.200], ["M9",  78.680, 103.200], ["M9",  78.680, 134.400],
               ["M9",  78.680, 137.400], ["M9",  78.680, 140.400], ["M9",  78.680, 143.400], ["M9",  78.680, 146.400],
               ["M9", 111.080,   4.800], ["M9", 111.080,   7.800], ["M9", 111.080,  10.800], ["M9", 111.080,  13.800],
               ["M9", 111.080,  16.800], ["M9", 111.080,  48.000], ["M9", 111.080,  51.000], ["M9", 111.080,  54.000],
               ["M9", 111.080,  57.000], ["M9", 111.080,  60.000], ["M9", 111.080,  91.200], ["M9", 111.080,  94.200],
               ["M9", 111.080,  97.200], ["M9", 111.080, 100.200], ["M9", 111.080, 103.200], ["M9", 111.080, 134.400],
               ["M9", 111.080, 137.400], ["M9", 111.080, 140.400], ["M9", 111.080, 143.400], ["M9", 111.080, 146.400],
               ["M9", 116.480,   4.800], ["M9", 116.480,   7.800], ["M9", 116.480,  10.800], ["M9", 116.480,  13.800],
               ["M9", 116.480,  16.800], ["M9", 116.480,  48.000], ["M9", 116.480,  51.000], ["M9", 116.480,  54.000],
               ["M9", 116.480,  57.000], ["M9", 116.480,  60.000], ["M9", 116.480,  91.200], ["M9", 116.480,  94.200],
               ["M9", 116.480,  97.200], ["M9", 116.480, 100.200], ["M9", 116.480, 103.200], ["M9", 116.480, 134.400],
               ["M9", 116.480, 137.400], ["M9", 116.480, 140.400], ["M9", 116.480, 143.400], ["M9", 116.480, 146.400],
               ["M9", 121.880,   4.800], ["M9", 121.880,   7.800], ["M9", 121.880,  10.800], ["M9", 121.880,  13.800],
               ["M9", 121.880,  16.800], ["M9", 121.880,  48.000], ["M9", 121.880,  51.000], ["M9", 121.880,  54.000],
               ["M9", 121.880,  57.000], ["M9", 121.880,  60.000], ["M9", 121.880,  91.200], ["M9", 121.880,  94.200],
               ["M9", 121.880,  97.200], ["M9", 121.880, 100.200], ["M9", 121.880, 103.200], ["M9", 121.880, 134.400],
               ["M9", 121.880, 137.400], ["M9", 121.880, 140.400], ["M9", 121.880, 143.400], ["M9", 121.880, 146.400],
               ["M9", 154.280,   4.800], ["M9", 154.280,   7.800], ["M9", 154.280,  10.800], ["M9", 154.280,  13.800],
               ["M9", 154.280,  16.800], ["M9", 154.280,  48.000], ["M9", 154.280,  51.000], ["M9", 154.280,  54.000],
               ["M9", 154.280,  57.000], ["M9", 154.280,  60.000], ["M9", 159.680,   4.800], ["M9", 159.680,   7.800],
               ["M9", 159.680,  10.800], ["M9", 159.680,  13.800], ["M9", 159.680,  16.800], ["M9", 159.680,  48.000],
               ["M9", 159.680,  51.000], ["M9", 159.680,  54.000], ["M9", 159.680,  57.000], ["M9", 159.680,  60.000],
               ["M9", 165.080,   4.800], ["M9", 165.080,   7.800], ["M9", 165.080,  10.800], ["M9", 165.080,  13.800],
               ["M9", 165.080,  16.800], ["M9", 165.080,  48.000], ["M9", 165.080,  51.000], ["M9", 165.080,  54.000],
               ["M9", 165.080,  57.000], ["M9", 165.080,  60.000], ["M9", 197.480,   4.800], ["M9", 197.480,   7.800],
               ["M9", 197.480,  10.800], ["M9", 197.480,  13.800], ["M9", 197.480,  16.800], ["M9", 197.480,  48.000],
               ["M9", 197.480,  51.000], ["M9", 197.480,  54.000], ["M9", 197.480,  57.000], ["M9", 197.480,  60.000],
               ["M9", 202.880,   4.800], ["M9", 202.880,   7.800], ["M9", 202.880,  10.800], ["M9", 202.880,  13.800],
               ["M9", 202.880,  16.800], ["M9", 202.880,  48.000], ["M9", 202.880,  51.000], ["M9", 202.880,  54.000],
               ["M9", 202.880,  57.000], ["M9", 202.880,  60.000], ["M9", 208.280,   4.800], ["M9", 208.280,   7.800],
               ["M9", 208.280,  10.800], ["M9", 208.280,  13.800], ["M9", 208.280,  16.800], ["M9", 208.280,  48.000],
               ["M9", 208.280,  51.000], ["M9", 208.280,  54.000], ["M9", 208.280,  57.000], ["M9", 208.280,  60.000]]
