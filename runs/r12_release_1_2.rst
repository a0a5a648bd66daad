..
   ==========================================================================
   r12_release_1_2.rst    Release 1.2: metal-only ECO on the spares
   ==========================================================================

======================
r12 Release 1.2 (ECO)
======================

``make signoff-eco ECO_SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 00a3e59 with an empty build folder, on 8 threads, in 37.4 minutes:
release 1.1's layout rebuilt to its final database (4.6 minutes, DEF equal
to that of this machine's rebuild of release 1.1), the patches applied to a
copy, the copy synthesized, the change mapped onto spares and routed, the
ECO's sign-off from ``signoff/ll_port_eco.toml`` and every own check on the
ECO's layout. The last lines read::

  SIGNOFF OPEN ll_port_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
  10 passed, 1 failed
  signoff-eco failed: signoff-eco-full

The one open item is ``equiv`` (below), listed in ``signoff/pending`` with a
reason that starts with 'tool:'. The make target fails because only SIGNOFF
PASS counts. ``make eco-views`` then wrote the hand-off views of the ECO's
layout and read each of the 13 back in 37 s, all PASS.

Earlier attempts
----------------

Two runs of the ECO before this one failed sign-off, and each failure was
traced and fixed:

- The plan was read as a Tcl list, which took the escapes out of
  ``u_apb.link_snap\[54\]``. The spare flop renamed so matched no name in the
  netlist and the parasitics, and ``parasitics`` failed on the four nets at
  its pins (fixed in 0f815fd).
- The patched copy was synthesized from the repository's root, so its
  constraints could not source their clock definitions and synthesis built it
  for apb_clk alone (47,861 cells). The stage now synthesizes from the copy's
  root and stops on any constraint line that synthesis could not run
  (2cd37ff); the copy now synthesizes to 49,244 cells against 1.1's 48,478.

The change
----------

The plan (``build/eco/map/plan.txt``, from ``scripts/eco_map.py``) holds 10
gates, 2 registers and 104 moved pins: the reset and load inputs of the 52
``u_apb.seen_*`` gates move to the new nets. The layout stage wired them as
follows (``build/eco/final/eco.rpt``):

===============================  =================================================
Figure                           Value
===============================  =================================================
Spares used                      20 of 480: buf 8, nand2 5, inv 4, nor2 1, sdfh 2
Spares used by group             g05 2, g09 6, g11 4, g13 8
Farthest spare from its loads    39.1 um (fan-out buffers), reach 40 um
Nets touched by the ECO          39: 20 new, 19 that lose or gain pins
Nets whose routing differs       44 (5 neighbours moved by the router)
Wire added on the touched nets   +764.6 um: M2 +43.3, M3 +109.5, M4 +114.9,
                                 M5 +203.6, M6 +98.4, M7 +194.9
Cells added, removed, moved,     0, 0, 0, 0 in the layout tool; sign-off counts
resized                          2 added and 2 removed (the renamed spare flops)
Router violations, antenna       0, 0
Equivalence, flow's checker      EQUIVALENT (ECO netlist against the patched
                                 synthesis)
Signature check                  agrees at 41,104 sinks, 8,192 patterns
===============================  =================================================

Sign-off figures against release 1.1
------------------------------------

===============================  ==========================  ==========================
Figure                           1.1 (r11)                   1.2 (r12)
===============================  ==========================  ==========================
Setup at SS, worst mode          +71.7 ps                    +45.2 ps (goal 20 ps)
Hold at FF, worst mode           +12.0 ps                    +12.0 ps (goal 10 ps)
Static drop, VDD                 2.34%                       2.34%
Power, full-rate workload        73.4 mW                     73.4 mW
Cell area (sign-off)             11,709.9 um2                11,709.9 um2
Wire length                      551,294 um                  552,058 um
Router DRC, kit DRC, LVS         0, clean, clean             0, clean, clean
Timed endpoints                  119,009                     119,015
Excepted endpoints               18,512                      18,932 (a)
Coverage, lines / branches       99.8% / 99.6% (r09)         99.8% / 99.6%
Mutants, all / control           93.3% / 100% (r09)          93.3% / 95% (b)
core_clk insertion (skew)        304.7 ps (20.0 ps)          304.7 ps (20.0 ps)
link insertion (skew)            276.3 ps (11.7 ps)          276.2 ps (11.7 ps)
apb_clk insertion                213.8 ps                    213.8 ps
scan_clk in shift                341.0 ps, 19,031 sinks      341.0 ps, 19,031 sinks
SLVT share                       0.65% of 61,752 cells       0.65% of 61,752 cells
===============================  ==========================  ==========================

(a) 420 more than 1.1; the difference was not broken down by exception.

(b) The sample of mutants is drawn from the patched RTL and differs from
1.1's. The control survivor is in unchanged RTL (see below).

The worst setup paths in full and reduced at SS are the new crossing from
``u_apb.link_snap[54]`` (link clock) to the ``u_apb.seen_*`` counters
(apb_clk) under their 1 ns maximum delay: +45.2 ps to
``seen_up_count[15]``, through the spares' chain of nand, inverter and
fan-out buffers (sign-off's worst paths, ``build/signoff/eco_own/
worst_paths.txt``). The flow's own timing of the same layout reads this path
at +21.3 ps, the pessimistic side. Hold is unchanged: its worst paths are
those of 1.1.

Own checks on the ECO's layout, all PASS: scan flush of 16 chains (18,975
flops on a chain, the 48 spare flops off them), four-state and mode-switch
runs on the patched RTL and the ECO's netlist, clock trees (figures above),
SLVT share, clock gates, the floorplan check with its spare section (480
spares, 20 used by the ECO, 0 faults), and the change's bench run, which
failed on release 1.1's RTL with the IRQ_STATUS miss and passed on the
patched RTL. The bench and gate-level runs of sign-off passed on the patched
RTL and the ECO's netlist (bench 19 of 19, gatesim 24 of 24).

Open and unchecked
------------------

- ``equiv`` is open: its prover leaves undecided the 29 registers of
  ``u_rx_link`` that follow the receive CRC-16 check. The ECO's netlist keeps
  1.1's XOR trees, and the resynthesis of the patched RTL builds them
  differently (2,252 XOR and XNOR cells in all of 1.1's synthesis, 1,918 in the
  patched copy's). Its remaining problem, 7,453 AND nodes, stayed unsolved by
  the same prover run by hand at 1,000,000 conflicts for two minutes. Its
  command line kept the same limits at a higher patience. The flow's
  equivalence checker proves the two netlists EQUIVALENT, and ``rtl``
  passes on the patched RTL, where 45 compare points of the same registers
  rest on its random runs.
- Control mutant 109 survives: ``load_ptr == i`` inverted in the enable of
  slot 2's clock gate in ``u_tx_pack``. The slot's message count then comes
  from the wrong flit, which only moves CNT_TX_DISCARD at a link restart;
  the bench checks that count against bounds, not exactly. No better test was
  written in this run; r13 adds one, which catches it.
- ``signoff run --release`` was not run: its bars allow nothing open.
