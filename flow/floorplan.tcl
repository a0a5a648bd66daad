# =============================================================================
# floorplan.tcl    Keep-out for the thermal monitor, then the scan swap
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# 20 x 20 um with its south-west corner at (0.25 W, H/2 - 10 um), snapped to
# the site grid of the core
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set size   [expr {round($::env(LL_KEEPOUT_SIZE) * $dbu)}]
set x_want [expr {0.25 * [$die dx]}]
set y_want [expr {0.5 * [$die dy] - $size / 2}]
set x0 [expr {[$core xMin] + round(($x_want - [$core xMin]) / $site_w) * $site_w}]
set y0 [expr {[$core yMin] + round(($y_want - [$core yMin]) / $row_h) * $row_h}]
set x1 [expr {$x0 + $size}]
set y1 [expr {$y0 + $size}]

# No cell in it, and no shape on M1 to M4, power rails included
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
puts [format "keep-out: (%.3f %.3f) to (%.3f %.3f) um" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# -----------------------------------------------------------------------------
# Room for input hold buffers
# -----------------------------------------------------------------------------

# The PHY and fabric inputs have a minimum delay of 0 from the mean clock
# arrival, so a port register that is clocked late needs hold buffers.
# Global placement leaves a strip along the west and east core edges empty,
# which repair fills with them.
set strip [expr {round(2.5 * $dbu)}]
[odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] setSoft
[odb::dbBlockage_create $block [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]] setSoft

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source $::env(LL_PORT_ROOT)/flow/scan_swap.tcl
