..
   ==========================================================================
   r30_layout_mended.rst    First layout of the mended retry timer
   ==========================================================================

==========================================
r30 First layout of the mended retry timer
==========================================

``make signoff SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record
COMPACT_SIGNOFF_ARGS=--record LP_SIGNOFF_ARGS=--record`` ran on a clean
clone of 7b55628, which holds the mend of r29, beside the lock and with an
empty build folder, on 2026-12-26 from 05:05 to 07:47 UTC. It laid out the
four designs one after another at 8 threads and signed them off in two
lanes of 7 threads. Release 4.2 is its layout of the low-power derivative
(r31 says why). The run ended::

  2 of 4 designs passed

=================  ==========================================  ==========  ====================================
Design             Closing run                                 Own checks  Failed
=================  ==========================================  ==========  ====================================
``ll_port``        SIGNOFF PASS ll_port: 28 passed             9 of 10     clock-tree, scan_clk in shift
``ll_port_1p1g``   SIGNOFF PASS ll_port_1p1g: 29 passed        13 of 14    scanflush-final, the chain tracer
``ll_port_c``      SIGNOFF PASS ll_port_c: 29 passed           12 of 12
``ll_port_lp``     SIGNOFF PASS ll_port_lp: 29 passed          20 of 20
=================  ==========================================  ==========  ====================================

Every closing run's record check was not applicable, since ``--record``
renews the figures. The block's DEF (sha256 8b80f287f21e) equals the one
laid out beforehand in the working checkout at 7b55628.

Block clock tree in shift
-------------------------

The block's own clock-tree check failed in shift::

  FAIL scan_clk  mode shift    sinks  19036  insertion  363.8 ps (mean  349.9)  skew   28.4 ps
  FAIL scan_clk  mode shift    macro u_rxb.g_macro[1].u_ram.u_macro/rclk      insertion  371.5 ps  skew with registers   36.1 ps

Nine of the sixteen macro clock pins were over 350 ps in shift. The link tree
was the cause. Tree synthesis gave phy_hi 270.1 to 288.3 ps, against 244.1 to
261.7 ps in release 1.3 (r25), with paths 8 to 10 cells deep against 7 to 9.
Its root, the OR of the two PHY clock legs, stood beside the PHY pins at
(8.3, 54.9) um, at the south end of the link registers. The first buffers
stood at y = 107 to 142 um, near the registers' centre, and the southern
branches came back down to y = 34 um. In shift the link registers came
338 ps after scan_clk on average, so the shift balance put 9 buffers on the
scan legs of the core and APB trees to bring them within 20 ps, and the
core's macro pins followed.

Tree synthesis alone, repeated at 8 threads on the run's placement, gave the
same trees. With the OR moved first to the centroid of its 2,561 registers,
each clock gate weighed by its own registers, it gave phy_hi 234.7 to
254.5 ps, 7 to 8 cells deep, and the core tree unchanged. 0c381fe moves the
OR there, with the procedure that already places the core clock's mux. The
block laid out at 0c381fe in the working checkout (DEF sha256 0d3d22deb10a)
passed ``make clock-tree``:

======================================  =================  =================
Figure, SS                              7b55628 (r30)      0c381fe
======================================  =================  =================
link_hi, latest register, full rate     305.2 ps           267.9 ps
scan_clk, latest register, shift        363.8 ps           328.0 ps
scan_clk, latest macro pin, shift       371.5 ps           336.9 ps
Shift buffers added, means after them   9; apb 330, core   5; apb 297, core
                                        330, link 338 ps   294, link 303 ps
======================================  =================  =================

Grade scan flush
----------------

The grade's scan flush check stopped while tracing its chains::

  chain 3: after u_rx_egress.s2_insert_vld$_DFF_P_ the path reaches nothing

Repair had put a CKINVDCx20 on the flop's functional load, and chain 3 runs
through it to the next flop's scan input. The tracer counted INV cells alone
as inverters. a4708b4 counts CKINV cells too, and with it the same netlist
flushed 16 of 16 chains. The block's netlist of 0c381fe still flushes 16 of
16 and its bad case still fails.

Not run
-------

The release bars were not run on these layouts. The block's, the grade's
and the compact derivative's were superseded by r31.
