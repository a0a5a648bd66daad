..
   ==========================================================================
   r31_signoff_1_4.rst    Releases 1.4, 2.2, 3.2 and 4.2 signed off
   ==========================================================================

===============================================
r31 Releases 1.4, 2.2, 3.2 and 4.2 signed off
===============================================

``make signoff SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record
COMPACT_SIGNOFF_ARGS=--record LP_SIGNOFF_ARGS=--record`` ran on a clean
clone of 0c381fe beside the lock, with an empty build folder, on 2026-12-26
from 07:01 to 09:13 UTC. It laid out the block, the grade and the two
derivatives one after another at 8 threads, with the mended RTL of r29 and
the link clock root of r30, then signed them off in two lanes of 7 threads
(the block and the low-power derivative in one, the compact derivative and
the grade in the other). The run ended::

  3 of 4 designs passed

=======  ================  ====================================================================  ==========
Release  Design            Closing run                                                           Own checks
=======  ================  ====================================================================  ==========
1.4      ``ll_port``       SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna,     10 of 10
                           rebuilt, levels, faults, record
2.2      ``ll_port_1p1g``  SIGNOFF PASS ll_port_1p1g: 29 passed; not applicable: antenna,        14 of 14
                           rebuilt, levels, faults, record
3.2      ``ll_port_c``     SIGNOFF PASS ll_port_c: 29 passed; not applicable: antenna,           12 of 12
                           rebuilt, levels, faults, record
(none)   ``ll_port_lp``    SIGNOFF PASS ll_port_lp: 29 passed; not applicable: antenna,          19 of 20
                           rebuilt, levels, faults, record
=======  ================  ====================================================================  ==========

With ``--record`` the record check renews ``runs/signoff.csv`` instead of
comparing with it, and the rows of the four designs come from this run. The
sha256 of each final DEF is: block 0d3d22deb10a, grade e2f8934145a6, compact
e20cb2e4796a, low-power b856db560f79. Each equals the one laid out from the
same commit in the working checkout.

Figures
-------

The figures below are sign-off's, beside those of each design's earlier
release (r25 for 1.3, 2.1 and 4.1, r26 for 3.1).

=======================================  ================  ================  ================
Figure                                   1.4 (1.3)         2.2 (2.1)         3.2 (3.1)
=======================================  ================  ================  ================
Setup at SS                              +48.2 (+59.7) ps  +20.6 (+38.0) ps  +60.5 (+70.8) ps
Hold at FF                               +10.7 (+9.3) ps   +10.4 (+11.5) ps  +11.2 (+9.6) ps
Synthesized cells                        48,739 (48,820)   48,865 (48,873)   48,739 (48,820)
Power                                    73.3 (73.6) mW    75.0 (75.7) mW    72.8 (73.2) mW
Drop, VDD                                2.34% (2.34%)     2.43% (2.44%)     2.53% (2.53%)
Utilization, final                       56.8% (56.8%)     56.1% (56.2%)     63.4% (63.8%)
scan_clk in shift, latest register       328.0 (333.3) ps  347.9 (327.0) ps  339.1 (325.3) ps
scan_clk in shift, latest macro pin      336.9 (342.6) ps  329.2 (312.9) ps  333.5 (320.0) ps
=======================================  ================  ================  ================

The block's link tree now starts at the centroid of its registers
(link_hi 267.9 ps at the latest register, against 271.0 ps in r25 and
305.2 ps in r30), and the block is no longer the latest design in shift.
The grade's latest register in shift, a core_clk register of the ordering
table, is 2.1 ps under the limit.

Low-power derivative
--------------------

The derivative's closing run passed, but its clock-tree check failed in
shift::

  FAIL scan_clk  mode shift    sinks  19036  insertion  362.2 ps (mean  341.1)  skew   49.3 ps
  FAIL scan_clk  mode shift    macro u_txq.g_ram[0].u_ram.u_macro/wclk        insertion  365.5 ps  skew with registers   52.5 ps

With its OR at the centroid its link tree came 4 ps later than in r30
(262.6 to 271.3 ps against 258.3 to 266.3 ps from tree synthesis), since its
placement had not sent the tree north and back. The link registers then came
326 ps after scan_clk on average in shift, against 322 ps, the shift balance
added 7 buffers to the core's scan leg where r30 added none to it, and the
core's TX FIFO write clocks followed. 5cade7a leaves the derivative's OR in
place. Its layout at 5cade7a, laid out in the working checkout at 8 threads,
equals r30's (sha256 e7a09b39b2e0), so release 4.2 is r30's layout and
sign-off: ``SIGNOFF PASS ll_port_lp: 29 passed`` and 20 of 20 own checks,
with scan_clk at 349.5 ps in shift. ``runs/signoff.csv`` holds r30's rows
for the derivative.

Not run
-------

The release bars (``--release``) were not run on these layouts. The full ``make signoff`` was not repeated at 5cade7a, whose
clock root procedure leaves the other designs' steps as they were: the
block, the grade and the compact derivative laid out again at 5cade7a in the
working checkout, at 8 threads, gave the same DEFs (0d3d22deb10a,
e2f8934145a6 and e20cb2e4796a).
