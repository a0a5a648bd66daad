..
   ==========================================================================
   r19_lp_closing.rst    Low-power derivative: trials, sign-off and power
   ==========================================================================

==========================================
r19 Low-power derivative: layout and power
==========================================

The low-power derivative (``ll_port_lp``) is release 1.2's function with a
clock gate on each of the 16 macro clock pins and one over the ordering
table's 378 age bits, laid out anew on release 1.1's outline, pins, macro
places, keep-out, corridor and grid. Two layouts were made from the files
of commit 54ca517, then sign-off, the own checks, the views and the power
script ran on the second.

Release 1.1 first
=================

Release 1.1's leaf drivers of the 16 macro clock pins are BUFx12f in LVT,
placed beside each pin. At SS into the pin's 25 fF a BUFx12f_L takes
30.4 ps. The kit's clock gates that keep the 60 ps clock slew are ICGx5
and up. The table below gives their delay into 25 fF and their enable
setup, read from the SS Liberty at a 20 ps input slew.

================  ============  ==========  =============
Cell              Delay, 25 fF  Transition  Enable setup
================  ============  ==========  =============
BUFx12f_L (leaf)  30.4 ps       n/a         n/a
ICGx5_R           65.1 ps       79.4 ps     62 ps
ICGx8DC_R         42.8 ps       49.2 ps     113 ps
ICGx8DC_L         33.2 ps       40.3 ps     80 ps
ICGx8DC_SL        27.3 ps       35.1 ps     61 ps
================  ============  ==========  =============

Release 1.1's setup slack into the macro enables at SS (r18's layout, the
flow's timer with sign-off's SS parasitics) was at least 135 ps on the
receive read enables (core_clk), 590 ps on the TX write enables, 355 ps on
the TX read enables and 610 ps on the receive write enables. Each gate
therefore opens in the cycle of its access, and no access moves. The RTL
holds ICGx8DC in RVT, and the clock-tree step swaps it to SLVT as it
places it where the leaf buffer stood (``LL_MACRO_GATE_CELL``).

Release 1.1's power by term, from its sign-off of r18 (the whole workload
run, 7,157.4 ns), and the project's power script on its final netlist over
the three windows:

==================  ========  ==========  ===========  ========
mW                  r18 run   Full-rate   Reduced      Idle
                              window      window       window
==================  ========  ==========  ===========  ========
total               73.44     76.23       65.25        63.92
internal            53.80     55.33       46.21        48.62
switching           6.33      7.60        5.74         1.97
leakage             1.31      1.31        1.31         1.34
clock               4.28      4.43        3.89         3.78
sequential          7.29      8.29        6.40         3.93
combinational       5.44      6.98        4.99         0.14
macro, with 12 mW   56.43     56.53       49.97        56.07
==================  ========  ==========  ===========  ========

The windows are 1,606.8 to 5,606.8 ns of the workload run, 2,265.6 to
7,977.6 ns of workload_lo and 476.8 to 4,476.8 ns of the idle run, each
4,000 link cycles. Over the whole run the script gave 73.439 mW against
sign-off's 73.438 mW, every term within 0.3%. The macros take 56 mW of the
idle window's 64 mW, so the macro term is the one to cut.

Trials
======

Both trials ran the full flow and the hold ECO. The table below gives the
figures that decided them.

========================  ====================  =======================
Figure                    Trial 1, 6 threads    Trial 2, 8 threads
========================  ====================  =======================
macro gate's clock        the nearest leaf's    receive read gates one
                          driver net            level higher
global-route overflow     3,440 first, 1 last   3,465 first, 1 last
setup at SS (flow)        +57.5 ps              +65.2 ps
hold at FF (flow)         +12.2 ps              +13.0 ps
hold ECO buffers          0                     0
scan_clk in shift         343.7 ps registers,   341.6 ps registers,
                          351.2 ps at a macro   338.5 ps at a macro
clock-tree check          FAIL                  PASS
========================  ====================  =======================

In trial 1 the receive buffers' read gates hung on the driver net of the
register leaf nearest each pin, a 154 um net on M6 and M7 at the tree's
last level, and two read pins arrived at 351.2 and 349.5 ps in shift.
Trial 2 hangs them one level higher, as the grade and the compact
derivative do with their read buffers (``LL_MACRO_CLOCK_RAISE``). Every
macro pin then arrived at or under 338.5 ps in shift. The read gates'
enable slack at global route was at least 108 ps before the change.

Sign-off of trial 2
===================

``signoff run signoff/ll_port_lp.toml -j 7`` on trial 2 passed every check
but record, which has no row yet for the derivative:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ll_port_lp: run once with --record, and commit it
   SIGNOFF FAIL ll_port_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Frozen passed with outline, ports, pins and pin order against release
1.1's final DEF. The own checks of ``make signoff`` all passed on the same
layout: the clock gates (26 of 26 patterns, the age matrix's 378 bits and
the 16 macro pins among them), the SLVT share (1.03%), the clock trees,
the floorplan against release 1.1's macro places, the scan flush and the
four-state and mode-switch runs on the RTL and the final netlist. The
views were written and read back (13 of 13) in 68 s, and the LEF abstract
equals release 1.1's in size, 1,394 pins with 1,456 shapes, and 123
obstruction shapes on 15 layers.

=============================  ========================  ========================
Figure                         Release 1.1 (r11, r18)    Derivative (trial 2)
=============================  ========================  ========================
setup at SS, sign-off          +71.7 ps                  +76.1 ps (link_hi, a
                                                         credit sum)
hold at FF, sign-off           +12.0 ps                  +11.3 ps (TX ingress
                                                         header bits)
macro gate enables, SS setup   n/a                       +133.7 ps (receive read
                                                         gate 3)
age matrix gate, SS setup      n/a                       +187.5 ps
gate enables, FF hold          n/a                       +70.9 ps
core_clk, link, apb_clk        304.7, 276.3, 213.8 ps    314.7, 279.7, 193.4 ps
scan_clk in shift              341.0 ps                  341.6 ps
latest macro pin in shift      346.2 ps                  338.5 ps
skew, worst                    30.4 ps                   36.0 ps (scan_clk)
synthesized cells              48,478                    49,279
cells placed                   61,752                    62,925
cell area                      11,710 um2                11,816 um2
LVT / SLVT                     5.66% / 0.65%             6.53% / 1.03%
static drop                    2.34%                     2.34% (14.7 mV)
wire length                    551,294 um                548,992 um
=============================  ========================  ========================

Closure added 612 LVT and 247 SLVT cells against release 1.1, the 16
macro gates among the SLVT ones; ``scripts/vt_cells.py`` lists them by
kind.

Power
=====

``make power-compare`` ran the script on both final netlists with sign-off's
SS parasitics (184 s at 4 threads). Sign-off's own power_mw on the
derivative over the full-rate window is 71.139 mW, and the script's 71.148
mW (+0.013%, ``make lp-power-method``).

==================  ==============  ===============  ============
Window              Release 1.1     Derivative       Share
==================  ==============  ===============  ============
full rate           76.23 mW        71.15 mW         93.3%
reduced rate        65.25 mW        55.04 mW         84.3%
idle at full rate   63.92 mW        20.14 mW         31.5%
==================  ==============  ===============  ============

The targets are 100%, 93% and 50%. The macro term carries the saving: in
the idle window it falls from 56.07 to 13.03 mW, of which 12 mW is sign-off's
fixed 1.5 mW a macro. Leakage rose 3.5% with the added LVT and SLVT cells.

Left open
=========

The hold slack into the receive macros' data pins is +12.9 ps at FF,
about 1 ps better than release 1.1's. Trial 2's own figures become the
release's only if ``make signoff`` repeats its DEF.
