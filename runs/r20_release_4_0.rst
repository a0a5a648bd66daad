..
   ==========================================================================
   r20_release_4_0.rst    Release 4.0: the low-power derivative signed off
   ==========================================================================

==========================================
r20 Release 4.0, the low-power derivative
==========================================

``make signoff LP_SIGNOFF_ARGS=--record`` ran from a clean clone of commit
db0806a that sits beside the lock, with an empty build folder, in 170
minutes. It laid out the five designs one after another at 8 threads (22
minutes) and then signed them off in two lanes of 7 jobs, one lane with
releases 1.1, 1.2 and the low-power derivative, the other with the compact
derivative and the grade. Each sign-off's lock item passed. It printed:

.. code-block:: text

   == ll_port
   SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   10 passed, 0 failed
   == eco
   SIGNOFF OPEN ll_port_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   10 passed, 1 failed
   == 1p1g
   SIGNOFF PASS ll_port_1p1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   14 passed, 0 failed
   == c
   SIGNOFF PASS ll_port_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   12 passed, 0 failed
   == lp
   SIGNOFF PASS ll_port_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   20 passed, 0 failed
   4 of 5 designs passed

Release 1.2 is open on its tool row alone, tried again here: sign-off's
prover left the same 29 registers of ``u_rx_link`` undecided. Its one
failing own check is its sign-off run. Every other design passed every
check and every own check. The derivative's record was written in this run
(18 figures in runs/signoff.csv), so its record check did not apply.

``signoff run signoff/ll_port_lp.toml --release`` then ran on the same
checkout and layout, with nothing of the derivative open, in 46.4 minutes,
and ended:

.. code-block:: text

   SIGNOFF PASS ll_port_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layouts
=======

Each design's final DEF, by sha256, against the run that released it:

=============================  ==================  =======================
Design                         sha256, first 16    Same as
=============================  ==================  =======================
release 1.1, ``ll_port``       f189f03145185057    r11
release 1.2, ``ll_port_eco``   5b36a8b2e5077891    r13
release 2.0, ``ll_port_1p1g``  7c23cf4493462d9c    r16
release 3.0, ``ll_port_c``     d6b7a22b7def7a6d    r18
release 4.0, ``ll_port_lp``    293a00aca9a22512    r19, second trial
=============================  ==================  =======================

The derivative against release 1.1
==================================

Power
-----

The power script ran inside ``make signoff-lp`` (``make power-compare``) on
both final netlists with sign-off's SS parasitics. Over the full-rate
window it gave 71.148 mW against sign-off's 71.139 mW (+0.013%).

=======================  =====================  =====================  =====================
mW, 1.1 / derivative     Full-rate window       Reduced-rate window    Idle window
=======================  =====================  =====================  =====================
total                    76.23 / 71.15 (93.3%)  65.25 / 55.04 (84.3%)  63.92 / 20.14 (31.5%)
internal                 55.33 / 50.29          46.21 / 36.06          48.62 / 5.03
switching                7.60 / 7.51            5.74 / 5.62            1.97 / 1.72
leakage                  1.31 / 1.35            1.31 / 1.36            1.34 / 1.39
clock                    4.43 / 4.34            3.89 / 3.73            3.78 / 3.40
sequential               8.29 / 7.96            6.40 / 6.06            3.93 / 3.54
combinational            6.98 / 6.85            4.99 / 4.91            0.14 / 0.16
macro, with 12 mW        56.53 / 52.00          49.97 / 40.34          56.07 / 13.03
=======================  =====================  =====================  =====================

The targets are at most 100%, 93% and 50% of release 1.1. The macro term
carries nearly all of the saving. The clock term, the free-running tree
above the gates, fell 2 to 10%, and leakage rose 3.5% with the added LVT
and SLVT cells.

Timing
------

Worst setup at SS and hold at FF in full rate, by capturing clock, from
``scripts/worst_paths.py --by-clock`` on each sign-off's timing folder.

========  =================================  =================================
Clock     Release 1.1                        Derivative
========  =================================  =================================
core_clk  setup +71.7 ps, APB discard        setup +84.6 ps, fab_rx_rdy into
          counter carry (launching flop      a queue gate's enable (a clock
          106.1 ps); hold +12.0 ps           buffer, 46.1 ps); hold +11.3 ps
link_hi   setup +107.3 ps, credit sums       setup +76.1 ps, rx_retry_req into
          (launching flop 113.4 ps);         the credit sums (launching flop
          hold +14.5 ps                      102.0 ps); hold +12.9 ps into an
                                             RX macro's data
apb_clk   setup +473.8 ps; hold +15.9 ps     setup +428.6 ps; hold +16.9 ps
phy_hi    setup +107.8 ps; hold +23.4 ps     setup +102.3 ps; hold +24.0 ps
scan_clk  setup +337.2 ps (shift); hold      setup +279.7 ps (shift); hold
          +12.0 ps                           +11.3 ps
========  =================================  =================================

The clock-gating checks, worst over every gate but the link mux's, are
+92.2 ps setup at SS and +79.6 ps hold at FF in release 1.1, and +84.7 ps
and +70.9 ps in the derivative. The 16 macro gates' worst enable setup is
+133.7 ps (the fourth RX read gate), their worst hold +70.9 ps (a TX write
gate), and the age matrix gate's setup +187.5 ps.

Clock trees
-----------

Insertion delay at SS by mode, registers and macro pins apart
(``make clock-tree`` on each layout, every tree passing):

========  ========  =====================  =====================
Mode      Clock     Release 1.1            Derivative
========  ========  =====================  =====================
full      core_clk  304.7 ps, macros       314.7 ps, macros
                    312.3 ps, skew 20.0    301.2 ps, skew 34.3
full      link_hi   276.3 ps, macros       279.7 ps, macros
                    281.5 ps, skew 11.7    280.5 ps, skew 18.2
full      apb_clk   213.8 ps, skew 6.4     193.4 ps, skew 4.8
reduced   link_lo   as link_hi             as link_hi
shift     scan_clk  341.0 ps, macros       341.6 ps, macros
                    346.2 ps, skew 30.4    338.5 ps, skew 36.0
========  ========  =====================  =====================

Every macro pin now arrives through its own gate, and the latest in shift
moved from 346.2 to 338.5 ps.

Cells, area and drop
--------------------

==========================  ===============  ===============
Figure                      Release 1.1      Derivative
==========================  ===============  ===============
synthesized cells           48,478           49,279
placed cells                61,752           62,925
cell area                   11,709.9 um2     11,816.5 um2
RVT / LVT / SLVT            93.69 / 5.66 /   92.44 / 6.53 /
                            0.65%            1.03%
wire length                 551,294 um       548,992 um
static drop, VDD            2.34%            2.34%
==========================  ===============  ===============

The derivative holds 612 LVT and 247 SLVT cells more than release 1.1,
the 16 macro gates among the SLVT ones. ``runs/r20_lp_vt_cells.txt``
lists every kind whose count changed; ``make lp-vt-cells`` writes it.

Unchecked
=========

``make check`` in three lanes was not part of this run. On a clean clone of
1861963 with an empty HOME, ``.ci/run`` passed its six steps in about 21
minutes, the derivative placed and its early sign-off on the placed DEF.
That commit moved the own scripts after release 1.1's synthesis in one lane:
on db0806a they ran in a lane of their own and failed, since the netlist
that they read was not yet written. The make target ``lp-vt-cells`` also
came after db0806a.
