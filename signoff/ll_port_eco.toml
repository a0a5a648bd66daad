# ==============================================================================
# ll_port_eco.toml    Sign-off configuration of the release 1.2 metal ECO
# ==============================================================================

# Not run at this commit: the metal ECO and its sign-off run at commit
# c1d5b38, since the block's RTL now carries release 1.2's change.

include = ["signoff/ll_port.limits.toml", "signoff/ll_port.common.toml", "signoff/ll_port.modes.toml"]
design  = "build/eco/design.json"
patience = 3

# The synthesized netlist of a metal-only ECO is release 1.1's with the change
# applied as the plan gives it (make eco-logical): the layout keeps 1.1's
# logic, so the proofs against the patched RTL and against the layout both
# start from 1.1's synthesis. The resynthesis of the patched RTL only finds
# the change.
[files]
synth = "build/eco/logical/ll_port.v"
def   = "build/eco/final/ll_port.def"
gds   = "build/eco/final/ll_port.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The change may differ from release 1.1 only at the spares that it uses, at
# the gates of the reference counts whose pins move to its new nets, and at
# the two spare flops that become its registers. Every cell keeps its master
# and place, fill included.
[frozen]
start  = "build/flow/final/ll_port.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "spares wired by the ECO (20: 18 gates and buffers, and the flops spare_g13_x017y109_sdfh_1 and _2 renamed to the new registers), the 52 gates of u_apb.seen_* whose reset and load pins move to the new nets, and the two new registers, which the clock tree gains and the spare flops leave"
except = [
  "spare_g05_x019y037_buf_1", "spare_g05_x019y037_buf_2", "spare_g09_x015y071_buf_1",
  "spare_g09_x015y071_buf_2", "spare_g09_x015y071_inv_2", "spare_g09_x015y071_inv_3",
  "spare_g09_x015y071_nand2_1", "spare_g09_x015y071_nand2_2", "spare_g11_x035y081_buf_1",
  "spare_g11_x035y081_buf_2", "spare_g11_x035y081_nand2_2", "spare_g11_x035y081_nor2_2",
  "spare_g13_x017y109_buf_1", "spare_g13_x017y109_buf_2", "spare_g13_x017y109_inv_1",
  "spare_g13_x017y109_inv_3", "spare_g13_x017y109_nand2_1", "spare_g13_x017y109_nand2_2",
  "spare_g13_x017y109_sdfh_1", "spare_g13_x017y109_sdfh_2",
  "_074207_", "_074208_", "_074210_", "_074212_", "_074214_", "_074216_",
  "_074217_", "_074219_", "_074220_", "_074221_", "_074223_", "_074225_",
  "_074227_", "_074228_", "_074230_", "_074232_", "_074233_", "_074235_",
  "_074236_", "_074238_", "_074240_", "_074241_", "_074243_", "_074245_",
  "_074246_", "_074247_", "_074249_", "_074251_", "_074253_", "_074254_",
  "_074256_", "_074258_", "_074259_", "_074260_", "_074262_", "_074264_",
  "_074266_", "_074268_", "_074269_", "_074271_", "_074272_", "_074273_",
  "_074275_", "_074277_", "_074279_", "_074280_", "_074282_", "_074284_",
  "_075970_", "_075971_", "_075973_", "_075975_",
  "u_apb.link_cleared$_DFFE_PP_", "u_apb.link_snap[54]$_DFF_P_"
]

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

# The two spare flops take the new registers' names, so each counts as one
# cell removed and one added; no cell moves or changes its size.
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 20 new nets (10 gates, 8 fan-out buffers, 2 registers) and 19 nets that lose
# or gain pins; the router also reroutes 5 untouched neighbours, so 44 nets
# differ from 1.1, and the goal leaves 6
[[goal]]
figure = "nets_rerouted"
max    = 50

# Release 1.1 signed off at +71.7 ps of setup and +12.0 ps of hold. The
# ECO's new crossing into the reference counts may spend setup down to 20 ps,
# the 2% of the period that the record allows as noise, and hold may lose
# 2 ps at most.
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.010
