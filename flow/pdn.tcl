# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the rails to M9
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# The straps of r08 (M7 at 10.8 um, M8 and M9 at 21.6 um pitch) dropped 6.7%
# on VSS with the bump rule of the sign-off configuration. All three layers
# take a pitch of 5.4 um; signals used only 1,472 um of M7 in r08.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0

# Default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supplies are horizontal M4 bars: M5 straps over each macro
# pick them up and reach the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -cells {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
