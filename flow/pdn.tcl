# =============================================================================
# pdn.tcl    Power grid from M1 rails to M9 straps
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Rails along the rows. The rows are cut at the keep-out, so no rail enters it.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps, also over the macros, whose M4 supply pins the M5 straps cross.
# M5 runs at half the M6 pitch, so each 8.4 um macro meets three straps of
# each rail: with one, the first sign-off read 11 mV between a macro's pins
# and the cells beside it.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.800 -offset 1.000

# Top straps, power only
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.000 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.000 -offset 1.000

# Vias. The default arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so those get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
