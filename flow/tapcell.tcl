# =============================================================================
# tapcell.tcl    Rows cut at the keep-out, then taps and endcaps
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# Each row that crosses or touches the keep-out (the hard placement
# blockage) is split into its pieces west and east of it, so that its rails
# stop at the edge. A row that only touches it counts too, since its rail on
# the shared edge would reach 9 nm into it.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < [$box yMin] || [$row_box yMin] > [$box yMax]} {
      continue
    }
    set site    [$row getSite]
    set site_w  [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set x0      [$row_box xMin]
    set y0      [$row_box yMin]
    set x1      [$row_box xMax]
    odb::dbRow_destroy $row

    # The keep-out is 20 um, no whole number of sites, so the east piece
    # starts at the next site
    set west    [expr {([$box xMin] - $x0) / $site_w}]
    set east_x0 [expr {$x0 + (([$box xMax] - $x0 + $site_w - 1) / $site_w) * $site_w}]
    set east    [expr {($x1 - $east_x0) / $site_w}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west $site_w
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x0 $y0 $orient HORIZONTAL $east $site_w
    }
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
