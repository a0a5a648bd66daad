..
   ==========================================================================
   r15_grade_closing.rst    The 1.1 GHz grade: synthesis, placement, trials
   ==========================================================================

=============================
r15 The 1.1 GHz grade, trials
=============================

The grade was synthesized at 909 ps and placed before any fix was chosen,
then laid out three times on 8 threads, each layout judged by sign-off or
by the clock-tree check. The layout that the last trial (commit dffbc93)
gave is the one that the release run r16 rebuilt.

Synthesis and placement
-----------------------

Synthesis of the patched copy at 909 ps gave 49,408 cells (18,989
registers) and 11,182.6 um2, against 48,486 cells and 11,134.4 um2 for
release 1.1 at 1000 ps. Its own estimate missed core_clk by 16 ps. Cells by
threshold were RVT 47,252, LVT 2,133 and SLVT 15. Placement reached 53.2% of
the core against the floorplan check's 52% plus or minus 2 points (1.1:
53.0%).

The worst paths at placement are listed below, at SS, with scan flops, clock
gates, 5% OCV and the specification's uncertainty, and with ideal clocks
(``make grade-timing TIMING_STAGE=3_place``, on the pins of release 1.1).
Full and reduced rate give the same core paths.

=========  ========  ============================================  ==========================================
Clock      Slack     Path                                          Largest stage
=========  ========  ============================================  ==========================================
core_clk   +58.9 ps  RX buffer macro 0 read into                   the macro's read, 239.8 ps (typical view,
                     ``u_hot.waiting[17]`` (18 cells)              derated)
link_hi    +88.8 ps  ``u_tx_link.g_pool[0].pend[4]`` to            the launching flop, 101.4 ps
                     ``g_pool[3].pend[7]`` (20 cells)
apb_clk    +479.5    phy_link_up into its synchronizer             an AND2 at the input, 44.1 ps
scan_clk   +361.8    rst_core_n into the clock-mux control flop    a repair buffer on the reset, 79.5 ps
core_clk   +20.1 ps  hold, fab_tx_dat into ``u_tx_ingress``        the input buffer
=========  ========  ============================================  ==========================================

Every path has time, so the layout went ahead with the settings of release
1.1. Repair after the tree met the new period: the flow's repair began at
-48.9 ps (fab_rx_rdy into the egress clock-gate enables) and ended at +21.6
ps, in the flow's own timer.

Trials
------

=====  ===========  =====================================  ================================================
Trial  Commit       Change                                 Result
=====  ===========  =====================================  ================================================
a      b7b5979 (a)  the settings of release 1.1, with the  sign-off timing +38.8 ps setup, +12.3 ps hold; RX
                    grade's own pin placement              buffer read clocks at 351.0 ps in shift
b      b7b5979      RX buffer read clocks one level above  shift 343.1 ps; the whole sign-off passed all but
                    their leaf                             frozen (1,351 pins moved, 1,110 out of order) and
                                                           record
c      dffbc93 (b)  release 1.1's pins                     core tree 323.0 ps in full and 349.7 ps in shift,
                                                           26.7 ps of it in the scan leg's buffer
d      dffbc93      the port drives the core mux's scan    325.3 ps in full, 335.0 ps in shift; sign-off
                    leg                                    timing +29.7 ps setup, +7.9 ps hold; frozen 4 of 4
=====  ===========  =====================================  ================================================

(a) Without the raised read clocks. (b) Without the direct scan leg.

In trial b the pin placer had put the pins where the grade's own placement
wanted them, which the frozen table refuses. The grade now takes every
signal pin from ``flow/pins_release_1_1.tcl``, generated from release 1.1's
final DEF. In trial a the read clocks of the RX buffer macros hung on a leaf
of the deeper core tree and were the latest sinks in shift. Hung one level higher,
they come 24 ps earlier, which also gives the macro read into the ordering
table's compare more time.

With release 1.1's pins the core tree came out deeper (trial c), and in
shift scan_clk reached the latest register through the scan leg's buffer,
the core mux and nine more stages. The latest register's path::

  scan_clk                        port        0.0 ps
  clkbuf_scan_u_core_mux7246      BUFx12f    46.8 ps   M4 32.4 um, M6 25.2 um
  u_clkgen.u_core_mux.u_ao22      AO22x2     76.8 ps
  ...
  clkbuf_leaf_6__019659_          BUFx12f   346.5 ps
  u_tx_ingress...hdr_q[34]/CLK    sink      349.7 ps

core_clk drives its own leg of the same mux from the port without a buffer.
The grade now does the same for scan_clk's core leg, which took 14.7 ps off
shift and leaves the 15 ps margin in every mode.

The whole sign-off of trial b (``signoff run`` on the trial's layout) ended::

  SIGNOFF FAIL ll_port_1p1g (not signed off): 28 passed; failed: frozen, record

with power 76.4 mW, static drop 2.42%, mutants 93.3% and 100% (control),
the bench 19 of 19 at 0.909 ns, and every own check of the grade passing.
The record item fails until the grade's first run with ``--record``.

Not checked here
----------------

The trials' figures other than timing, trees and frozen come from trial b,
whose pins differ. Run r16 gives every figure of the released layout.
