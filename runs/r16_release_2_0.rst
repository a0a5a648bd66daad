..
   ==========================================================================
   r16_release_2_0.rst    Release 2.0: the 1.1 GHz grade, every design
   ==========================================================================

===============================
r16 Release 2.0 (1.1 GHz grade)
===============================

``make signoff GRADE_SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 11a5440 with an empty build folder, in 73.1 minutes. It laid out
release 1.1 and the grade side by side (8 threads each), then ran the three
sign-offs side by side (5 jobs each). Its summary read::

  == ll_port
  SIGNOFF PASS ll_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  10 passed, 0 failed
  == eco
  SIGNOFF OPEN ll_port_eco (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
  10 passed, 1 failed
  == 1p1g
  SIGNOFF PASS ll_port_1p1g: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  14 passed, 0 failed
  2 of 3 designs passed

The target exits non-zero because release 1.2's equiv is open, as in r13
(a 'tool:' row in ``signoff/pending``). The checkout lay outside the project
folder, so the lock had nothing to compare in that run. ``signoff run
signoff/ll_port_1p1g.toml --release`` then ran on the same checkout and
layout, moved beside the project, where the lock was compared, in 36.2 minutes. Its last line
read::

  SIGNOFF PASS ll_port_1p1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make grade-views`` wrote the grade's hand-off views and read all 13 back
in 42 s, the abstract with the keep-out and the corridor open as in 1.1.

Releases 1.1 and 1.2 unchanged
------------------------------

=============  =======================  =================================
Design         Final DEF, sha256        Against
=============  =======================  =================================
release 1.1    f189f03145185057...      the same as r11 (this machine's
                                        rebuild of db7b66a, r14)
release 1.2    5b36a8b2e50778914...     the same as r13 (MD5 bd4d9a04)
1.1 GHz grade  7c23cf4493462d9c...      the same as trial d of r15
=============  =======================  =================================

The grade against release 1.1
-----------------------------

The grade's figures come from this run, and those of 1.1 from r11, whose
layout this run rebuilt.

=====================================  ==========================  ==========================
Figure                                 1.1 (r11)                   1.1 GHz grade (r16)
=====================================  ==========================  ==========================
core_clk period                        1000 ps                     909 ps
Setup at SS, full and reduced          +71.7 ps                    +29.7 ps
Setup at SS, shift                     +337.2 ps                   +180.0 ps
Hold at FF, full and reduced / shift   +12.0 / +12.0 ps            +12.6 / +7.9 ps
Cells after synthesis                  48,478                      49,400
Cells placed, with spares and taps     61,752                      63,203
Cell area (sign-off)                   11,709.9 um2                11,768.5 um2
Vt mix of the final netlist, R/L/SL    93.69% / 5.66% / 0.65%      91.48% / 7.59% / 0.93%
Utilization, placement / final         53.0% / 56.6%               53.1% / 56.8%
Wire length                            551,294 um                  587,046 um
Global route overflow                  3 tracks                    201 tracks (router DRC 0)
core_clk insertion (skew), full        304.7 ps (20.0 ps)          325.3 ps (22.1 ps)
link insertion (skew), full            276.3 ps (11.7 ps)          258.4 ps (20.1 ps)
apb_clk insertion, full                213.8 ps                    198.9 ps
scan_clk in shift, every sink          341.0 ps                    335.0 ps (15.0 ps margin)
Latest macro clock pin                 346.2 ps (shift)            322.1 ps (full), 331.9 (shift)
Static drop, VDD                       2.34%                       2.42% (VSS 2.32%)
Power, full-rate workload              73.4 mW                     75.6 mW
Bench: latency, utilization            10 cycles, 100% / 100%      11 cycles of 909 ps, 100% / 100%
Mutants, all / control                 93.3% / 100% (r09)          93.3% / 100%
=====================================  ==========================  ==========================

The grade's cell area is 58.6 um2 above 1.1's, of which 48.2 um2 is already
in the synthesis of the patched RTL at 909 ps, so sizing and Vt changes took
about 10 um2 by that count, well inside the 250 um2 that the floorplan
leaves. LVT cells rose from 3,497 to 4,796 and SLVT cells from 399 to 589 in
the final netlists. Trees in full and reduced rate keep at least 15 ps under 350 ps at
every sink, macro clock pins included (make signoff-1p1g's clock-tree item at
335 ps).

Worst paths
-----------

The worst paths of the final layout at SS (setup) and FF (hold), each with
the stage that dominates it, from the sign-off timing reports
(``build/signoff/grade_own/worst_paths.txt``).

========  ============  ================================================  ===========================================
Check     Slack         Path                                              Largest stage
========  ============  ================================================  ===========================================
setup     +29.7 ps      ``u_rxb.u_desc_fifo.rptr_gray[3]`` to             the launching flop, 109.6 ps
                        ``u_rx_egress.hot_space[4]``
setup     +34.0 ps      fab_rx_rdy into the egress queue 0 clock gate     a core tree buffer at the gate, 49.4 ps
setup     +36.2 ps      RX buffer macro 0 read into an ordering-table     the macro's read, 239.8 ps (typical view)
                        successor clock gate
setup     +180.0 ps     rst_core_n to fab_rx_vld, shift                   a buffer on the reset, 84.8 ps
hold      +7.9 ps       scan_in[8] into ``u_tx_ingress``, shift           the capturing leaf buffer, 27.5 ps
hold      +12.6 ps      a move inside ``u_tx_ingress``, full and reduced  the launching flop, 42.7 ps
========  ============  ================================================  ===========================================

The fabric-input path that the plan expected to be the worst (+78.9 ps at
1.0 GHz) is second here, and the macro read into the ordering table gains
from the read clocks hung one level higher (r15).

Open and unchecked
------------------

The grade's four-state and mode-switch checks run the core at the bench's
default 1.0 ns, since their runs take no period; sign-off's bench and gate
runs are at 909 ps. Global routing left 201 tracks of overflow on 191 edges
(release 1.1: 3), mostly on M4 and M2, which detailed routing cleared. The
hold slack in shift (+7.9 ps) is below 1.1's (+12.0 ps). A top level that
times the block flat may read hold inside it a few ps worse, which this
margin covers with less to spare than 1.1's; flat timing with a top level
was not run.
