..
   ==========================================================================
   r02_place.rst    First placement of the full design
   ==========================================================================

==========================
r02 First placement
==========================

The first placement ran the whole flow of this repository through detailed
placement, with scan flops swapped in after the floorplan and 16 chains
stitched after global placement. The die came out at 138.6 by 194.1 um, larger
than the plan's estimate of 121 by 169 um, because the design has about
19,600 flops against the plan's 14,000 and the core is sized with every flop
at its scan cell's area.

Placed timing at SS with ideal clocks was positive in every mode, so no RTL
change was needed for timing. The table gives the worst slack per clock.

==========  ==========  =====================================================
Clock       WNS (ps)    Worst path
==========  ==========  =====================================================
core_clk    +76.8       RX macro read data into the ordering table's compare
link_hi     +109.8      receive sequence check into the duplicate counter
link_lo     +525.3      the same path at 1.43 ns
apb_clk     +582.5      phy_link_up into its synchronizer
scan_clk    +568.5      rst_core_n into the clock mux control flops
==========  ==========  =====================================================

The worst core path runs from the RX macros' clock through the 218 ps read,
the address compare of the ordering table and its wait flags (19 cells). It is
the path that the plan's pipelining of the table insertion budgets for, and it
is the first to watch once the macros' clock arrives late.
