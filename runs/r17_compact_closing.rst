..
   ==========================================================================
   r17_compact_closing.rst    The compact derivative's trials; grade overflow
   ==========================================================================

===============================================
r17 The compact derivative, trials and overflow
===============================================

The compact derivative (ll_port_c) was laid out four times on 8 threads
from the patched copy, on the 129.222 x 180.911 um outline, each trial
judged at global route by the overflow map and after routing by the hold
ECO's timing and the clock-tree check. The fourth trial (commit f41e68f)
was then signed off. The same record finds the cause of the 1.1 GHz
grade's overflow in r16.

Floorplan
---------

The feed script printed 12 of 12 pads for each rail on the centred bump
grid. At release 1.1's phase only 6 whole pads lie on this die, and the
script stops (``make test-compact-feeds``). The drop estimate on the
floorplan, with 7.05 mW a macro and 17.0 mW of logic spread over the taps
(release 1.1's power in r11), gave 2.52% on VDD and 2.49% on VSS. The same
estimate on release 1.1's floorplan gives 2.42% and 2.25%, against
sign-off's 2.34% and 2.24% on its final layout, so the method reads within
0.1 point there. Fed at release 1.1's phase, the derivative's floorplan
would drop 4.47% and 4.41%, and the estimate fails it
(``make test-compact-drop``).

Placement
---------

Placement reached 59.7% of the core against the floorplan check's 60% plus
or minus 2 points, with 52 of 52 items of the check passed. The placer's
target density stayed at release 1.1's 0.62, which here lies at the
feasible minimum (0.629 of the free area), so the cells are spread evenly
over the free core. The paths at placement with ideal clocks, scan flops,
clock gates, 5% OCV and the specification's uncertainty were:

=========  ========  ============================================  ==========================================
Clock      Slack     Path                                          Largest stage
=========  ========  ============================================  ==========================================
core_clk   +114.5    ``u_tx_arb`` pool 0 delta into ``ge3[0]``     the launching flop, 97.0 ps
           ps        (18 cells)
core_clk   +129.5    RX buffer macro 0 read into                   the macro's read, 239.8 ps (typical view,
           ps        ``u_hot.waiting[15]`` (17 cells)              derated)
link_hi    +75.2 ps  ``u_rx_link.in_flit[35]`` to ``dup_left[5]``  the launching flop, 142.3 ps
                     (21 cells)
scan_clk   +525.1    rst_core_n into the clock-mux control flops   a repair buffer on the reset, 52.7 ps
core_clk   +20.0 ps  hold, fab_tx_dat into ``u_tx_ingress``        the input buffer
=========  ========  ============================================  ==========================================

Density by region came from ``make density`` on 3_place.odb and on the
final layout. Against release 1.1 the derivative holds the same cell area
in 13% less free area, and the rise lands in the core and in the north
and south pin strips.

=============================  ==============  ==============  ==============  ==============
Region                         Derivative,     Derivative,     1.1, placed     1.1, final
                               placed          final
=============================  ==============  ==============  ==============  ==============
macro pin-edge strips (8 um)   23.2%           27.7%           16.5%           21.0%
keep-out ring (4 um)           60.3%           59.8%           45.3%           46.7%
corridor                       56.8%           60.2%           41.2%           42.2%
channels                       43.7%           46.0%           48.4%           50.8%
north / south pin strips       60.7% / 61.6%   65.1% / 69.2%   28.1% / 32.5%   29.0% / 41.0%
rest of the core               63.5%           68.8%           56.0%           60.2%
whole core                     55.7%           60.7%           48.6%           52.7%
=============================  ==============  ==============  ==============  ==============

The densities are standard-cell area over the free area of each region
(macros and keep-out taken out, taps and fill not counted). The map of
the first trial put no overflow in front of a macro pin edge or along the
keep-out, so release 1.1's density plan was kept: soft blockages 3 um deep
and 2 um clear of each macro group's pin edge, which global placement
leaves empty for repair's hold buffers, and 2.5 um strips along the west
and east core edges. The macro pin-edge strips stay well under the
rest of the core at 23.2% against 63.5%, and no cap elsewhere was
needed.

Trials
------

Overflow is given for the first global route, which the flow's log
reports, and for 5_1_grt.odb, which repair and an incremental route leave
for detailed routing. The place is the log's tightest area and the region
of the overflow map.

=====  =====================================  =========================================  =========================================
Trial  Change                                 Global route                               Result
=====  =====================================  =========================================  =========================================
1      release 1.1's settings on the          first 9 tracks (M2 1, M3 1, M4 5, M6 2),   setup +61.3 ps at SS; hold -28.9 ps at FF
       derivative's floorplan                 tightest (83.2, 41.0) um at 98%, in the    at fab_tx_dat[2] and [226], whose
                                              transmit ingress; 4 tracks left            registers met the port with no buffer,
                                                                                         so the hold ECO stopped (RSZ-3017)
2      every data input gets its port         first 7 tracks (M2 3, M4 2, M6 2),         setup +51.4 ps, hold +13.7 ps; RX buffer
       buffer back before the port nets are   tightest (83.2, 45.6) um at 98%; 8 left    read clocks 363.1 ps in full, scan_clk
       held (LL_PORT_REBUFFER)                                                           372.1 ps in shift, 24 ps of it in the
                                                                                         scan leg's buffer
3      the grade's two tree settings: RX      first 3 tracks (M2 1, M4 2), tightest      core_clk 339.0 ps; scan_clk 355.3 ps in
       buffer read clocks one level above     (83.2, 41.0) um; 1 left, on M4 in the      shift, the port's scan leg 72.8 um on M4
       their leaf, the port drives the core   rest of the core                           in 40.0 ps (core_clk's leg: 24.3 ps on
       mux's scan leg                                                                    M6)
4      clock trunks routed from M5 up         0 tracks on every layer, tightest          setup +77.7 ps, hold +10.4 ps (shift, FF);
       (MIN_CLK_ROUTING_LAYER)                (8.0, 158.5) um at 95%; gate passed        core_clk 314.6 ps, scan_clk 333.5 ps,
                                                                                         every tree within its limits
=====  =====================================  =========================================  =========================================

In trial 1 placement's own repair had taken the buffers of four fabric
inputs away again (fab_tx_dat[2], [98], [130] and [226]), so their
registers met the ports, whose nets the flow holds from the tree on.
Release 1.1's placement has no such input and the grade's one
(fab_tx_dat[50], which met hold). The fix puts a buffer back
at such a port before the nets are held; it is a setting of the derivative
alone, so that releases 1.1 and 2.0 keep their DEFs.

The clock-tree check's paths set the next two fixes. The latest register of
trial 2 sat behind ten buffer levels of the core tree, and the RX buffer
read clocks, hung on the latest leaf, ran 15 ps behind it; the grade had
met the same with the two settings of trial 3. In trial 3 the scan leg
still cost 16 ps more than core_clk's own leg, because it ran on M4. With
the trunks from M5 the leg runs on M6, and every trunk of every tree gets
the lower resistance, which took 24.4 ps off core_clk and moved setup from
+33.1 to +77.7 ps.

Sign-off of trial 4
-------------------

``make signoff-c`` on the layout of trial 4 (commit f41e68f, 7 jobs)
passed the timing groups: slack 63 of 63 items, worst setup +80.4 ps at SS
in full and reduced rate (fab_rx_rdy into ``u_rx_egress.queue_count[1]``,
dominated by a full adder, 73.0 ps) and +329.0 ps in shift, worst hold
+13.1 ps at FF (a move in the transmit ingress, dominated by the launching
flop). The rest of that run and the release figures are in r18.

The 1.1 GHz grade's overflow
----------------------------

Release 2.0's grade went into detailed routing with more global-route
overflow than release 1.1 on the same floorplan. ``make congestion`` read
both layouts of r16 (5_1_grt.odb holds the router's gcell grid), and a
session that routed 4_cts.odb again reproduced each log's first route to
the track.

=======  ==================  ==================  ==================  ==================
Layer    1.1, first route    grade, first route  1.1, 5_1_grt        grade, 5_1_grt
=======  ==================  ==================  ==================  ==================
M2       0                   53 on 52 edges      0                   22 on 22 edges
M4       2 on 2 edges        118 on 109 edges    1 on 1 edge         81 on 79 edges
M6       1 on 1 edge         30 on 30 edges      0                   12 on 12 edges
Total    3 on 3 edges        201 on 191 edges    1 on 1 edge         115 on 113 edges
=======  ==================  ==================  ==================  ==================

M3, M5 and M7 carry none. Detailed routing received 115 tracks, not 201:
the 201 of the log are the first route, and repair and the incremental
route that follow in the same step left 115. Every track of both layouts
lies in the rest of the core. The macro pin-edge strips, the keep-out and
its ring, the corridor, the channels and the die-edge pin strips carry
none.

The grade's overflow lies in one column east of the transmit FIFO and
south of the keep-out, on the horizontal layers alone: 170 of the first
route's 201 tracks between x 90 and 100 um and y 20 and 70 um. That place
holds the transmit ingress buffers (7,017 of its 7,281 registers), which
global placement arranged differently from release 1.1. The 36 header
entries' centre moved from (89.4, 55.5) to (81.7, 48.0) um and the data
entries of classes 3 and 5 from (102.0, 34.6) to (109.7, 42.7) um, so the
data now lie 28.0 um east of the headers (1.1: 12.6 um) and their common
nets run east and west across the column. Across x = 95 um between y 8 and
60 um the route guides hold 1,804 horizontal wires against 1,145 in 1.1,
and nets with pins on both kinds of entry rose from 12 to 148. That window
holds 93% of the die's rise in horizontal wire (+7.1%).

Density is not the cause: the cells cover 62.2% of that window at
placement against 60.2% in 1.1. The clock tree adds to it: 243 of the
grade's 339 additional core_clk buffers stand there. The two netlists
differ (49,400 cells synthesized at 909 ps against 48,478), while seed,
pins and floorplan are the same; which of netlist and constraints moved
the entries was not isolated. Detailed-route wire rose on every layer
(551,293 to 587,045 um, +6.5%; M6 +10.3%, M2 +7.4%).

The grade's layout stays as released. The derivative takes the fix in its
flow: the map by layer and region is read at every trial, and detailed
routing starts only when the gate passes (at most 201 tracks, none in
front of a macro pin edge or along the keep-out), where release 2.0 had
no such gate.

Not checked
-----------

- The maps of trials 1 and 2 were not kept; their layers and places come
  from the flow's logs.
- The drop estimate spreads the logic's power evenly over the taps; it
  does not see the real distribution of the cells.
