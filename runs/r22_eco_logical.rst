..
   ==========================================================================
   r22_eco_logical.rst    Release 1.2 signed off on its logical netlist
   ==========================================================================

=====================================================
r22 Release 1.2 signed off on its logical netlist
=====================================================

Release 1.2's layout is unchanged since r13. Its sign-off had stayed open on
``equiv``: with the resynthesis of the patched RTL as the synthesized
netlist, sign-off's prover left 29 registers of ``u_rx_link`` behind the
receive CRC-16 check undecided (r12, r13, and again in r18 and r20). The
layout keeps release 1.1's XOR trees, and the resynthesis builds them anew.

433b5bc gives the sign-off another synthesized netlist: release 1.1's, with
the ECO's plan applied (``make eco-logical``, ``scripts/eco_netlist.py``).
That is the netlist which the layout implements; the resynthesis only finds
the change. Sign-off then proves the layout against it (``equiv``) and it
against the patched RTL (``rtl``).

Run
---

On a clean clone of 433b5bc beside the lock, with an empty build folder, on
2026-12-25:

=========================================================  ==============  ========
Step                                                       UTC             Result
=========================================================  ==============  ========
``make eco-layout`` (release 1.1's flow, then the ECO)     03:38 to 03:47  exit 0
``make signoff-eco ECO_SIGNOFF_ARGS=--record``             03:47 to 04:20  exit 0
``signoff run signoff/ll_port_eco.toml --release -j 8``    04:20 to 04:53  exit 0
=========================================================  ==============  ========

Both DEFs equal those released: release 1.1 f189f0314518 (as r11) and
release 1.2 5b36a8b2e507 (as r13), by sha256.

The logical netlist
-------------------

``make eco-logical`` read the plan of r12 again (10 gates, 2 registers, 104
moved pins) and printed::

  eco_netlist: old net5243 is _023874_ (_053555_/Y, INVx2_ASAP7_75t_R; net5243 <- _023874_)
  eco_netlist: old net6331 is _027481_ (_057132_/Y, INVx2_ASAP7_75t_R; net6331 <- _027481_)
  eco_netlist: old net3318 is _018341_ (u_apb.apb_link_fresh$_DFF_P_/QN, DFFHQNx1_ASAP7_75t_R; net3318 <- _018341_)
  eco_netlist: 12 cells added (2 registers), 104 pins moved, 12 new nets, written to build/eco/logical/ll_port.v

Three of the plan's six released nets lie behind one buffer each that the
layout added; the other three are synthesis's own. The netlist has 48,490
cells, release 1.1's 48,478 and the 12 of the change.

Sign-off
--------

The closing run ended::

  SIGNOFF PASS ll_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` passed 6 of 6 items in 314 s and ``rtl`` 7 of 7 in 836 s. Both
compare with scan_en at 0 and leave out the 16 scan outputs, and ``rtl``
notes that 45 of its 58,805 compare points (``u_rx_link.discard``,
``u_rx_link.dup_left`` and 42 more) rest on 20,000 random cycles, as in the
sign-off of every other design in r20. ``gatesim`` ran the bench on the
logical and the final netlists, 24 of 24. ``record`` wrote the 16 figures to
``runs/signoff.csv``: only ``synth_cells`` changed, from 49,244 (the
resynthesis) to 48,490. Setup +45.2 ps at SS, hold +12.0 ps at FF, power
73.4 mW and wire 552,058 um are as in r13.

The own checks of ``make signoff-eco`` passed 12 of 12: the closing run,
scan flush, four-state on RTL and final netlist, mode switch on both, clock
tree, SLVT share, clock gates, the floorplan check, the change's bench run
(which fails on release 1.1's RTL), and ``test-eco-netlist``, which shows
the logical netlist refusing a plan that reads a spare group's tie net and
one that moves a pin of a spare.

Release bars
------------

``signoff run signoff/ll_port_eco.toml --release -j 8 --out
build/signoff/eco_release`` on the same checkout and layout took 32 minutes
and ended::

  PASS  equiv        6 of 6 items passed, 208 s
  PASS  rtl          7 of 7 items passed, 662 s
  PASS  gatesim      24 of 24 items passed, 1582 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ll_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the figures with the row that the closing run had
just written. The updated ``runs/signoff.csv`` of the run is committed.

Left as it was
--------------

- The flow's own proof (``make eco-check``) still compares the layout with
  the resynthesis, and passed in this run as in r12.
- ``make signoff`` of all five designs was not run again; r20 is its last
  run. Releases 2.0 to 4.0 were not signed off again here.
