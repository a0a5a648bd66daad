..
   ==========================================================================
   r09_release.rst    Release run: SIGNOFF PASS and every own check
   ==========================================================================

=====================
r09 Release run
=====================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
ba82e8c with an empty build folder: synthesis, layout to GDS, the hold ECO
(no cell added, so the final layout is the routed block), the whole sign-off
with its figures recorded in runs/signoff.csv, and every own check on the
final layout. It took 42.7 minutes on 8 threads. The layout came out the
same as in r08 (same setup, hold, drop, clock trees and area). The last lines
read::

  SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  10 passed, 0 failed

The table gives the figures that changed from r08; all others are as listed
in the record of r08, worst paths included.

===============================  ==============  ==============
Figure                           r08             r09
===============================  ==============  ==============
Mutants caught, all / control    93.3% / 95%     93.3% / 100%
Coverage, lines / branches       99.8% / 99.4%   99.8% / 99.6%
Bench, reset runs                without sweeps  sweeps, random start, minimum lengths
Floorplan check                  46 of 47        47 of 47
===============================  ==============  ==============

Every own check passed on the final layout: the scan flush of all 16 chains,
the four-state run on the RTL and the final netlist, the mode-switch run on
both (shortest link clock phase 500 ps, 2 rate changes), the clock trees
(core_clk 296.5 ps, link 262.7 ps, apb_clk 204.3 ps, scan_clk 320.0 ps in
shift over its 1,984 registers outside clock gates, skew at most 29.1 ps,
macro clock pins within the same limits), the SLVT share (2.84%, 1,702 of
60,022 cells), clock-gate coverage (21 of 21 banks) and the floorplan check.

The hand-off views were then written from the same final layout with
``make views`` (56 s) and read back, each in a session of its own: the LEF
abstract with the netlist (1,392 ports matching), the six Liberty models
(full and reduced at SS, TT and FF), the three mode SDCs on the netlist with
no warning, and the SPEF of each corner, all PASS. The GDS is copied and not
read back. The clock-tree item of this run ran in the open timer; from commit
a85f28f it runs in the layout tool, which reads within 1 ps of it (not
shown by a log of this run, see the correction below).

After the run, ``signoff run --release`` on the same checkout and layout
compared the recorded figures as well (record: 18 of 18) and ended with::

  SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Correction
----------

This record first gave the run time as about 48 minutes, the figure of r08
(47.6 minutes). The timing of ``make signoff`` in this run reads
``real 42m39.730s``.

It first gave the SLVT share as 1.3%, carried over from the layout of r06
(``PASS: SLVT 1.31 % of 60363 cells``). The check of this run
(build/signoff/own/vt-share.log) reads::

  PASS: SLVT 2.84 % of 60022 cells, limit 32.0 %

The scan_clk figure of 320.0 ps covers only the registers that the open
timer gave an arrival in shift. The clock-tree log of this run
(build/signoff/own/clock-tree.log) reads::

  PASS scan_clk  mode shift    sinks   1984  insertion  320.0 ps (mean  310.3)  skew   26.2 ps
  note: scan_clk reaches 16999 register clock pins with no arrival in shift

The agreement within 1 ps between the open timer and the layout tool is
taken from the message of commit a85f28f, which states it for the layout
of r08. No log of this run, and no log of the layout tool on the layout of
r08, remains to show it.
