================
ll_port Releases
================

.. sectnum::

The releases of ll_port are the block at 1.0 GHz, a metal ECO on it, a faster
speed grade and two derivatives, and the same four designs laid out anew from
a repaired RTL, twice. Each design has its own build and sign-off folders. The
repository holds no release tags, so each release is named by its commit and
the run that judged it. The releases are listed below.

=======  ====================================================  =======  ====  ==============================================
Release  Content                                               Commit   Run   Verdict
=======  ====================================================  =======  ====  ==============================================
1.0      the block at 1.0 GHz                                  ba82e8c  r09   SIGNOFF PASS, 29 passed
1.1      480 spare cells, the keep-out open in the abstract    db7b66a  r11   SIGNOFF PASS, 29 passed
         with a monitor corridor
1.2      rst_core_n's counter clear no longer sets             123a291  r13   SIGNOFF OPEN, 28 passed, equiv open (tool)
         IRQ_STATUS bits, as a metal-only ECO on 1.1;          433b5bc  r22   SIGNOFF PASS, 29 passed, on the ECO's
         the same layout signed off later                                     logical netlist, and with ``--release``
                                                                              SIGNOFF PASS, 30 passed
2.0      the 1.1 GHz grade (``ll_port_1p1g``) with release     11a5440  r16   SIGNOFF PASS, 28 passed, and with
         1.2's function on 1.1's outline and pins, 1.1 and                    ``--release`` SIGNOFF PASS, 30 passed
         1.2 rebuilt unchanged
3.0      the compact derivative (``ll_port_c``) with release   a79f4ba  r18   SIGNOFF PASS, 29 passed, and with
         1.2's function at 1.0 GHz on a 60% outline, 1.1,                     ``--release`` SIGNOFF PASS, 30 passed
         1.2 and 2.0 rebuilt to their DEFs
4.0      the low-power derivative (``ll_port_lp``) with        db0806a  r20   SIGNOFF PASS, 29 passed, and with
         gated macro clocks on 1.1's outline, 1.1 to 3.0                      ``--release`` SIGNOFF PASS, 30 passed
         rebuilt to their DEFs
1.3      the block with release 1.2's change in its RTL and    07157af  r25   SIGNOFF PASS, 28 passed, record recorded,
         four RTL defects mended, laid out anew on release              r28   and with ``--release`` SIGNOFF PASS, 29
         1.1's outline and pins                                               passed
2.1      the grade on the repaired RTL                         07157af  r25   SIGNOFF PASS, 29 passed, record recorded,
                                                                        r28   and with ``--release`` SIGNOFF PASS, 30
                                                                              passed
3.1      the compact derivative on the repaired RTL, its       fe2143b  r26   SIGNOFF PASS, 29 passed, record recorded,
         pins on the track grid                                         r28   and with ``--release`` SIGNOFF PASS, 30
                                                                              passed
4.1      the low-power derivative on the repaired RTL          07157af  r25   SIGNOFF PASS, 29 passed, record recorded,
                                                                        r28   and with ``--release`` SIGNOFF PASS, 30
                                                                              passed
1.4      the block with the retry timer's repeat mended, its   0c381fe  r31   SIGNOFF PASS, 28 passed, record recorded
         link clock tree started at its registers' centroid
2.2      the grade on the same RTL and flow                    0c381fe  r31   SIGNOFF PASS, 29 passed, record recorded
3.2      the compact derivative on the same RTL and flow       0c381fe  r31   SIGNOFF PASS, 29 passed, record recorded
4.2      the low-power derivative on the same RTL, its link    5cade7a  r30   SIGNOFF PASS, 29 passed, record recorded
         clock root left in place
=======  ====================================================  =======  ====  ==============================================

``make signoff`` lays out the current designs (releases 1.4 to 4.2) one after
another at 8 threads each, which their DEFs need. It then signs them off in
two lanes side by side (the block and the low-power derivative in one, the
compact derivative and the grade in the other) with half the machine's cores
each, and prints each design's verdict and own checks. It exits non-zero
unless every one passes. Four sign-offs at once ran the machine out of
memory, since the sign-off command itself holds 6 to 7 GB. Every stage keeps
its database under ``build/`` and runs again only when the content of its
inputs changes.

The sections on releases 1.0 to 4.1 describe them as released, with their
commands at their commits. At commit c1d5b38, ``make signoff`` rebuilt
releases 1.1 to 4.0 to their released DEFs and ended "5 of 5 designs passed"
(r23). Releases 1.3 to 4.1 build at fe2143b (r25, r26).

Releases 1.4, 2.2, 3.2 and 4.2, the retry timer
===============================================

Change
------

Releases 1.4, 2.2, 3.2 and 4.2 are the four designs laid out anew from an RTL
in which one defect of releases 1.3 to 4.1 is mended. It is described below.

=======================================  ====================================================  ===========================
Defect                                   Mend                                                  Test that failed before
=======================================  ====================================================  ===========================
A write of RETRY_TIMER in DISCARD that   The retry timer decides no repeat while a RETRY_REQ   ``replay``, its last
landed just after a timer expiry sent    waits to be sent, whatever decided the request        scenario
two RETRY_REQ flits one link cycle
apart
=======================================  ====================================================  ===========================

The test and its results on both sides of the mend are in run r29.

The flow now places the link clock's OR, the root of the link tree, at the
centroid of the registers that it drives, as it places the core clock's mux.
On the first layout of the mended RTL (r30) the link tree started beside the
PHY pins, ran north to the centre of its registers and came back, and the
block's scan_clk reached 363.8 ps at the registers in shift, over the 350 ps
limit. The low-power derivative keeps its OR where placement puts it, since
its tree was shallow there and the move put it over the same limit (r31).
Outlines, pins, macro places, grids and spare cells are those of releases
1.3 to 4.1.

.. figure:: figures/layout.png
   :width: 428
   :alt: Final layout of release 1.4, standard cells coloured by unit, macros and keep-out outlined

   Final layout of release 1.4 (run r31, ``make picture``). Standard cells are
   coloured by unit and the 480 spare cells are black. The eight macros and
   the keep-out are outlined.

Figures
-------

The figures below are sign-off's, from r31 (releases 1.4, 2.2 and 3.2) and
r30 (release 4.2), beside those of each design's earlier release (r25 and
r26).

===================  ================  ================  ================  ================
Figure               1.4 (1.3)         2.2 (2.1)         3.2 (3.1)         4.2 (4.1)
===================  ================  ================  ================  ================
Setup at SS          +48.2 (+59.7) ps  +20.6 (+38.0) ps  +60.5 (+70.8) ps  +31.2 (+66.3) ps
Hold at FF           +10.7 (+9.3) ps   +10.4 (+11.5) ps  +11.2 (+9.6) ps   +12.2 (+10.1) ps
Synthesized cells    48,739 (48,820)   48,865 (48,873)   48,739 (48,820)   48,582 (48,966)
Power                73.3 (73.6) mW    75.0 (75.7) mW    72.8 (73.2) mW    71.4 (70.7) mW
Drop, VDD            2.34% (2.34%)     2.43% (2.44%)     2.53% (2.53%)     2.34% (2.34%)
Utilization, final   56.8% (56.8%)     56.1% (56.2%)     63.4% (63.8%)     56.9% (56.4%)
scan_clk in shift,   328.0 (333.3) ps  347.9 (327.0) ps  339.1 (325.3) ps  349.5 (335.2) ps
latest register
===================  ================  ================  ================  ================

The low-power derivative draws 93.8%, 84.9% and 32.0% of the block's power
over the bench's full-rate, reduced-rate and idle windows (limits 100%, 93%
and 50%), with the block of r30 measured by the same script. The figures of
every target are in the README's table.

Sign-off
--------

``make signoff`` with ``--record`` for every design, on a clean clone of
0c381fe, ended "3 of 4 designs passed" (r31). The block, the grade and the
compact derivative passed with 28, 29 and 29 checks and 10, 14 and 12 own
checks. The low-power derivative passed the closing run with 29 checks but
failed its clock-tree check in shift, and 5cade7a leaves its link clock root
in place. Its layout at 5cade7a then equals that of r30 (sha256
e7a09b39b2e0), where ``make signoff`` on a clean clone of 7b55628 had given
``SIGNOFF PASS ll_port_lp: 29 passed`` and 20 of 20 own checks, and release
4.2 is that layout. The release bars (``--release``) were not run on these
layouts.

Commands
--------

The make targets are those of releases 1.3 to 4.1.


Releases 1.3, 2.1, 3.1 and 4.1, the repaired RTL
================================================

Change
------

Releases 1.3, 2.1, 3.1 and 4.1 are the block, the 1.1 GHz grade and the two
derivatives laid out anew from one repaired RTL. The RTL carries release
1.2's change (the clear of the counters by rst_core_n sets no interrupt bit)
in its tracked files, and four defects of every earlier release are mended.
They are listed below.

=======================================  ====================================================  ===========================
Defect                                   Mend                                                  Test that failed before
=======================================  ====================================================  ===========================
RETRY_TIMER 1 and 2 repeated RETRY_REQ   The retry timer does not count while a RETRY_REQ      ``replay``, its last
after 2 or 3 link cycles, not            waits to be sent, and restarts when it is sent        scenario
CYCLES + 4
Two RETRY_REQ flits and CNT_RETRY + 2    The receiver asks for one RETRY_REQ, in the first     ``rate_change``, its last
after every retraining                   cycle that the link is inactive                       scenario
rst_core_n at reduced rate gave          rst_core_n enters both legs of the clock mux as a     the mode switch's reset
clk_link phases down to 36 ps            select through their synchronizers, whose flops have  sweep, RTL and netlist
                                         no reset
ERR_INJ KIND reached two link flops      KIND is taken into one link register with the         sign-off's crossings with
without a register of its own            request                                               the entry for KIND
=======================================  ====================================================  ===========================

The tests and their results on both sides of the mend are in run r24.

The block keeps release 1.1's outline, pins, macro places, keep-out,
corridor, grid and 480 spare cells, and its layout places every signal pin
where release 1.1 has it (``flow/pins_release_1_1.tcl``), so it drops into
the same floorplan. The grade and the low-power derivative compare their
pins and outline with the block's DEF, as before. The compact derivative's
pins follow the block's in order on its shorter edges. Its pin script used
to hold the last pin of each edge off the track grid, and 297 of its 1,272
M4 pins were 10 nm off it in release 3.0 too. In r25 the router joined one
of them (fab_rx_dat[142]) with a stepped M4 shape that sign-off's routing
check failed, so the script now keeps every pin on the grid (r26).

Release 1.2's metal ECO is no longer needed, since the change is in the
RTL. Its stage (``eco/eco.mk``), patches, scripts and sign-off configuration
(``signoff/ll_port_eco.toml``) stay in the tree outside the build and CI,
and run at commit c1d5b38, where ``make signoff`` rebuilt and signed off
releases 1.1 to 4.0 (r23).

.. figure:: figures/layout_1_3.png
   :width: 428
   :alt: Final layout of release 1.3, standard cells coloured by unit, macros and keep-out outlined

   Final layout of release 1.3 (run r25, ``make picture``). Standard cells are
   coloured by unit and the 480 spare cells are black. The eight macros and
   the keep-out are outlined.

Figures
-------

The figures below are sign-off's, from r25 (releases 1.3, 2.1 and 4.1) and
r26 (release 3.1), beside those of each design's earlier release (r11, r16,
r18 and r20).

===================  ================  ================  ================  ================
Figure               1.3 (1.1)         2.1 (2.0)         3.1 (3.0)         4.1 (4.0)
===================  ================  ================  ================  ================
Setup at SS          +59.7 (+71.7) ps  +38.0 (+29.7) ps  +70.8 (+80.4) ps  +66.3 (+76.1) ps
Hold at FF           +9.3 (+12.0) ps   +11.5 (+7.9) ps   +9.6 (+13.1) ps   +10.1 (+11.3) ps
Synthesized cells    48,820 (48,478)   48,873 (49,400)   48,820 (49,244)   48,966 (49,279)
Power                73.6 (73.4) mW    75.7 (75.6) mW    73.2 (73.7) mW    70.7 (71.1) mW
Drop, VDD            2.34% (2.34%)     2.44% (2.42%)     2.53% (2.54%)     2.34% (2.34%)
Utilization, final   56.8% (56.6%)     56.2% (56.8%)     63.8% (64.3%)     56.4% (57.0%)
===================  ================  ================  ================  ================

The worst hold endpoints are in shift at FF in every design. The low-power
derivative draws 92.6%, 83.6% and 30.9% of the block's power over the bench's
full-rate, reduced-rate and idle windows (limits 100%, 93% and 50%), with
the block of the same run measured by the same script. The figures of every
target are in the README's table.

Sign-off
--------

``make signoff`` with ``--record`` for every design, on a clean clone of
07157af, ended "3 of 4 designs passed" (r25). The block, the grade and the
low-power derivative passed with 28, 29 and 29 checks and 10, 14 and 20 own
checks. The compact derivative failed the routing check on one pin, and
``make signoff-c`` with ``--record`` on a clean clone of fe2143b, which sets
its pins on the grid, gave ``SIGNOFF PASS ll_port_c: 29 passed`` with 12 of
12 own checks, the closing run included (r26). fe2143b changes nothing in the other three designs.
The release bars (``--release``) on the same clones then gave ``SIGNOFF
PASS, 30 passed`` for releases 2.1, 3.1 and 4.1, and ``SIGNOFF PASS
ll_port: 29 passed`` for release 1.3, whose configuration freezes nothing
(r28).

Commands
--------

The make targets are those of releases 1.1, 2.0, 3.0 and 4.0 below, less
those of the metal ECO. ``make signoff`` lays out the four designs one after
another at 8 threads each and signs them off in two lanes (the block and the
low-power derivative in one, the compact derivative and the grade in the
other).


Releases 1.0 and 1.1
====================

Layout
------

Release 1.0 is the block at 1.0 GHz. Release 1.1 adds 480 spare cells and
opens the keep-out in the abstract with a monitor corridor.
Its final layout is shown below.

.. figure:: figures/layout_1_1.png
   :width: 428
   :alt: Final layout of release 1.1, standard cells coloured by unit, macros and keep-out outlined

   Final layout of release 1.1 (run r11, ``make picture``). Standard cells are
   coloured by unit and the 480 spare cells are black. The eight macros and the
   20 x 20 um keep-out are outlined, and routing is left out.

The RX buffer macros are placed north and the TX FIFO macros south of the
keep-out. The PHY is on the west edge, the fabric on the east edge and APB on
the north edge.

Trial netlist and RTL freeze
----------------------------

The first synthesis gave 49,891 cells at the planned HOT_DEPTH of 32, and
HOT_DEPTH was set to 28 (48,084 cells, 18,981 registers, run r01). The first
placement met every clock at SS with ideal clocks, scan flops, clock gates,
5% OCV and the specification's uncertainty (run r02). Its slacks are given
below.

=========  =========
Clock      Setup
=========  =========
core_clk   +76.8 ps
link_hi    +109.8 ps
link_lo    +525.3 ps
apb_clk    +582.5 ps
scan_clk   +568.5 ps
=========  =========

The worst paths are the RX macro read into the ordering table's address
compare and the receive sequence check into the duplicate counter.

The RTL is frozen at commit f30bef8. From there on it changes only for a
reason from a report, a review or a failing test, named in the commit, and
coverage is part of CI.

Sign-off
--------

Release 1.1 signed off with ``SIGNOFF PASS ll_port: 29 passed`` (r11), and
every own check passed on its layout. On the commit of release 2.0 it is
rebuilt to the same DEF (sha256 f189f0314518, r16), and on the commit of
release 3.0 to the DEF of r11 again (r18).

Timing shows the clock-gating checks on both legs of the link clock mux and
the minimum pulse width in both functional modes. The lines below are from the
sign-off timing tables of r09 (release 1.0). Full and reduced rate give the
same figures at SS.

::

    slack max setup  0.134490  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack max setup  0.286015  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    slack min hold   0.747853  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack min hold   1.004938  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    pulse_width/full/SS     0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK
    pulse_width/reduced/SS  0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK

The worst paths of release 1.0, each with the stage that dominates it, are
listed in the record of r08. In releases 1.1 and 1.2 the worst hold paths at FF
are the same, +12.0 to +13.4 ps in r12's list. They are moves in the transmit
ingress and into the packer, each dominated by the launching flop.

The block is flat, so flat timing across a hierarchy does not apply. Timing
that touches the macros rests on their typical-only Liberty view with a 10%
derate and is an estimate. The IR drop counts the macros' Liberty power of
about 5.6 mW each on top of the specification's 1.5 mW.

Commands
--------

Release 1.1 is signed off with the configuration ``signoff/ll_port.toml``.
Its make targets are listed below.

==========================================  ================================================================
Target                                      Function
==========================================  ================================================================
``make gds``                                synthesis, floorplan, placement, clock tree, routing and GDS
``make eco``                                the final layout, hold ECO included
``make views``                              the hand-off views from the final layout (GDS, LEF, netlist,
                                            SPEF at SS, TT and FF, SDC per mode, Liberty for full and
                                            reduced at SS, TT and FF, timing reports per mode and corner),
                                            each read back
``make signoff-ll_port``                    the committed files to the final layout (hold ECO included),
                                            then the whole sign-off and every own check on that layout
                                            (scan flush, four-state and mode-switch runs on the RTL and the
                                            final netlist, clock trees, SLVT share, clock gates, floorplan),
                                            exiting non-zero and naming what failed
``make signoff``                            every released design, as described above
``make clock-tree``                         skew and insertion per domain and mode, macro clock pins, the
                                            path to each latest register, mean arrival at the port
                                            registers
``make picture``                            the layout picture of this section
``make model``                              the protocol models (needs Debian's rumur, outside CI)
``make -f tests/checks.mk checks``          the mode-switch, four-state and scan flush checks on the
                                            synthesized netlist
==========================================  ================================================================

Release 1.2, the metal ECO
==========================

Change
------

Release 1.2 stops rst_core_n's counter clear from setting IRQ_STATUS bits, as
a metal-only ECO on release 1.1. The change lives in ``eco/`` as three
patches:

* ``rtl.patch`` lets a link-domain mark travel in a new snapshot bit and zero
  the reference of the first counter copy after rst_core_n (two registers).
* ``doc.patch`` changes the Interface specification, section 7.4, the
  integration notes and the specification.
* ``bench.patch`` adds rst_core_n alone in mid-traffic, and a link restart
  with nothing in flight that must leave the discard counters unchanged. Both
  are appended to the ``apb`` bench run.

Make applies them to a copy of the project under ``build/eco/project``, so
the released files are never edited. The ECO stage then takes these steps:

1. It synthesizes the copy from its own root and stops on any unread
   constraint.
2. It compares the result with 1.1's final netlist by register signatures and
   maps the changed logic onto the spare kinds (``scripts/eco_map.py``).
3. It binds each new gate and register to the nearest free spare within
   40 um, moves the pins of the released gates that read the new logic,
   buffers new nets with more than 17 loads with spare buffers, and routes
   only the touched nets (``flow/metal_eco.tcl``).
4. It times every mode at SS and FF before and after, and proves the ECO's
   netlist equal to the patched synthesis.
5. It applies the same plan to 1.1's synthesized netlist, which gives the
   ECO's logical netlist (``make eco-logical``, ``scripts/eco_netlist.py``):
   the plan's gates and registers are added and its sinks moved, and the nets
   that 1.1's layout added behind buffers are traced back to synthesis's own.
   Sign-off reads it as the synthesized netlist (added after the release,
   433b5bc).

The change is drawn below.

.. figure:: figures/eco.png
   :width: 430
   :alt: The ECO against release 1.1, used spares, gates with moved pins and the rerouted wires by layer

   The ECO against release 1.1 (run r12, ``make eco-picture``). It shows the
   spares used, the 52 ``u_apb.seen_*`` gates whose pins moved, and the wires
   of the 44 nets whose routing differs from 1.1, by layer.

Figures
-------

The figures of the change come from r12, and r13 gives the same layout. They
are listed below with their goals.

======================================================================================  ==============================  ========================================================================
Figure                                                                                  Goal                            Result
======================================================================================  ==============================  ========================================================================
Spares used                                                                                                             20 of 480 (buf 8, nand2 5, inv 4, nor2 1, sdfh 2)
Cells added / removed (sign-off)                                                        at most 2 / 2                   2 / 2, the two spare flops renamed to the new registers
Cells moved / resized                                                                   0 / 0                           0 / 0, fill included (frozen base layers)
Nets rerouted (sign-off)                                                                at most 50                      44 (20 new, 19 that lose or gain pins, 5 neighbours moved by the router)
Wire added                                                                                                              +764.6 um on the touched nets, M2 to M7
Setup at SS, against 1.1's +71.7 ps                                                     at least +20 ps                 +45.2 ps, the new link-to-APB crossing under its 1 ns maximum delay
Hold at FF, against 1.1's +12.0 ps                                                      at least +10 ps                 +12.0 ps
Frozen against 1.1 (netlist, clock tree, placement, base layers, ports, pins, outline)  unchanged but the listed cells  9 of 9
Bench, patched RTL / gate level, ECO netlist                                            all pass                        19 of 19 / 24 of 24
The change's bench run on 1.1's RTL                                                     fails                           fails, IRQ_STATUS reads 0000000f after rst_core_n
Equivalence with the patched synthesis                                                  proved                          flow's checker EQUIVALENT; sign-off's equiv open (tool) in r13
Sign-off's equiv and rtl on the logical netlist (r22)                                   pass                            6 of 6 and 7 of 7 items
Router DRC, kit DRC, LVS, drop                                                          clean, 3%                       0, clean, clean, 2.34%
======================================================================================  ==============================  ========================================================================

In release 1.2 the worst setup paths at SS (+45.2 to +47.1 ps) are the new
crossing from ``u_apb.link_snap[54]`` to the ``u_apb.seen_*`` counters through
the spares (``build/signoff/eco_own/worst_paths.txt`` of
``make signoff-eco``).

Sign-off
--------

Release 1.2 ended ``SIGNOFF OPEN ll_port_eco (not signed off): 28 passed;
open: equiv`` (r13). ``equiv`` is open as a tool row in ``signoff/pending``.
Sign-off's prover leaves 29 registers behind the receive CRC-16 check
undecided, because the ECO's netlist keeps 1.1's XOR trees and the resynthesis
of the patched RTL builds them differently (2,252 XOR and XNOR cells in all of
1.1's synthesis, 1,918 in the patched copy's). The flow's own equivalence
check proves the two netlists equivalent and stood in. Release 1.2 was
therefore not signed off at its release.

On the commit of release 2.0 its ECO gives the same DEF as r13 (sha256
5b36a8b2e507, r16), and so it does on the commit of release 3.0 (r18). There
the prover was tried again with sign-off 1.6d and left the same 29 registers
undecided, and so it did in r20.

The layout implements 1.1's logic with the change, not the resynthesis,
which only finds the change. So 433b5bc gives sign-off the ECO's logical
netlist (step 5 above) as the synthesized netlist, and ``signoff/pending``
loses its row. On a clean clone of 433b5bc, r22 laid release 1.2 out again
to the DEF of r13 and ended ``SIGNOFF PASS ll_port_eco: 29 passed``, with
equiv 6 of 6 against the layout, rtl 7 of 7 against the patched RTL, gatesim
24 of 24 on the logical and final netlists, and 12 of 12 own checks. The
recorded synthesized cells moved from 49,244 to 48,490; every other figure
is that of r13. With ``--release`` on the same checkout and layout it ended
``SIGNOFF PASS ll_port_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``.

Commands
--------

Release 1.2 is signed off with the configuration ``signoff/ll_port_eco.toml``.
Its make targets are listed below.

==========================================  ================================================================
Target                                      Function
==========================================  ================================================================
``make signoff-eco``                        the patched copy, its synthesis, the ECO on 1.1's final
                                            database, its sign-off and every own check on its layout, and
                                            the change's bench run on both RTLs, exiting non-zero unless
                                            every item passes and naming what failed
``make eco-layout``                         the ECO's layout
``make eco-views``                          the hand-off views of the ECO's layout, each read back
``make eco-picture``                        the picture of the change
``make test-eco``                           the stage's bad cases, which must fail on a register kind that
                                            no spare has, on spares out of reach and on unread constraints
``make test-eco-bench``                     the change's bench run
==========================================  ================================================================

Release 2.0, the 1.1 GHz grade
==============================

Design
------

The grade (``ll_port_1p1g``) runs core_clk at 909 ps and keeps every other
clock and every port budget of release 1.1. The fabric's 500 ps in and 550 ps
out stay, since they are wire across the die. Its function is release 1.2's.
Make applies ``eco/rtl.patch``, ``eco/doc.patch``, ``eco/bench.patch`` and
``grade/bench.patch`` to a copy of the project under ``build/grade/project``.
It runs the copy's flow there with the grade's settings
(``flow/config_1p1g.mk``) and constraints (``constraints/ll_port_1p1g_*.sdc``),
so the released files stay as they are. The final layout is shown below.

.. figure:: figures/layout_2_0.png
   :width: 428
   :alt: Final layout of the 1.1 GHz grade, standard cells coloured by unit, macros and keep-out outlined

   Final layout of the 1.1 GHz grade (run r16, ``make grade-picture``).
   Standard cells are coloured by unit, and the macros and the keep-out are
   outlined.

Constraints
   The core period comes from ``constraints/ll_port_period.sdc``, 1000 ps
   unless a grade's files set it. Release 1.1's mode and flow constraints read
   exactly the values that they read before (written out by the timer and
   compared). In the grade the crossings with core_clk, the asynchronous inputs
   and the raw-reset bounds follow the 909 ps period.

Floorplan
   Release 1.1's outline, macros, keep-out, monitor corridor, grid and the 480
   spares are kept in the same groups and mix. Every signal pin is placed from
   ``flow/pins_release_1_1.tcl``, which ``make released-pins`` writes from
   1.1's final DEF. Sign-off's frozen table holds ports, pins, pin order and
   outline against 1.1, and the floorplan check holds each macro to its place
   there (``test-grade-macros`` is its bad case).

Bench
   Sign-off appends the core period as ``+period_ns``, which the locked bench
   ignores. The grade's bench patch sets the core period from it and changes
   nothing else. ``make grade-bench-same`` shows that at 1.0 ns every run
   prints the same lines with and without it, and fails on a patch 1% off
   (``test-grade-bench-same``). The bench then runs the grade's own clock
   ratios. The core clock is timed at 1 fs, so 909 ps runs as two 454.5 ps
   halves (in r16 the bench still rounded it to 910 ps), and
   ``make grade-bench`` checks the period that each run printed.

Closure
   The settings of release 1.1 met 909 ps at the first layout. Two changes,
   each from a failing check, keep the clock trees inside the grade's margins
   (run r15). The RX buffer macros' read clocks hang one level above their
   nearest leaf, and scan_clk's port drives the core mux's scan leg without a
   buffer, as core_clk drives its own.

Figures
-------

The grade's figures from r16 are given below against release 1.1 (r11).

==================================================================  ========================================  ========================================
Figure                                                              1.1                                       1.1 GHz grade
==================================================================  ========================================  ========================================
Setup at SS / hold at FF                                            +71.7 / +12.0 ps                          +29.7 / +7.9 ps
Cell area, Vt mix (R/L/SL)                                          11,709.9 um2, 93.7/5.7/0.7%               11,768.5 um2, 91.5/7.6/0.9%
Utilization, placement / final                                      53.0% / 56.6%                             53.1% / 56.8%
Insertion, core_clk in full / scan_clk in shift                     304.7 / 341.0 ps                          325.3 / 335.0 ps
Mean clock arrival at the port registers, SS / FF, core, link, apb  261.6/153.7, 224.7/130.9, 187.6/113.3 ps  287.8/166.7, 227.2/132.9, 181.8/108.4 ps
Static drop, power                                                  2.34%, 73.4 mW                            2.42%, 75.6 mW
Wire length                                                         551,294 um                                587,046 um
==================================================================  ========================================  ========================================

The worst setup paths of the grade are a receive-buffer descriptor pointer into
the egress space count (+29.7 ps, dominated by the launching flop) and
fab_rx_rdy into the egress clock-gate enables (+34.0 ps). The worst hold is
+7.9 ps on a scan input in shift. The Integration notes, section 8, give the
grade's clock means, views, power and drop, and the top level aligns each
interface to the grade's own means. The grade's views come from
``make grade-views`` (13 of 13 read back in r16).

The grade's global route handed 115 tracks of overflow to detailed routing
(201 in the first route, against 1 and 3 in 1.1), all in one column of the
transmit ingress, where placement set the header and data entries further
apart than in 1.1 (r17). Detailed routing cleared it with no violation, and
the layout stays as released.

Sign-off
--------

``make signoff`` from a clean checkout of 11a5440 gave
``SIGNOFF PASS ll_port_1p1g: 28 passed`` with 14 of 14 own checks, beside
1.1's PASS and 1.2's OPEN, in 73 minutes (r16). The release bars on the same
checkout and layout ended
``SIGNOFF PASS ll_port_1p1g: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
In r16 the four-state and mode-switch checks ran at 1.0 ns and the bench at
910 ps.

On the commit of release 3.0 the grade rebuilt to the same DEF (sha256
7c23cf449346, r18). The four-state and mode-switch checks then ran the
grade's core at exactly 909 ps and passed. Its sign-off passed 29 checks but
failed record on one figure. With the bench's core clock now exactly
909 ps instead of 910 ps, the receive latency reads 10 cycles where r16
recorded 11. A sign-off of the grade with ``--record`` on r18's layout, from a
second clean clone beside the lock, then recorded 10 cycles and 75.7 mW and
ended ``SIGNOFF PASS ll_port_1p1g: 29 passed`` (r18).

Commands
--------

The grade is signed off with the configuration ``signoff/ll_port_1p1g.toml``.
Its make targets are listed below.

==========================================  ================================================================
Target                                      Function
==========================================  ================================================================
``make signoff-1p1g``                       the patched copy's layout, its sign-off, every own check of
                                            ``make signoff-ll_port`` on its layout (trees within 335 ps in
                                            full and reduced rate), the bench patch against the locked
                                            bench, the bench at 909 ps and the bad cases of the grade's
                                            checks
``make grade``                              the grade's layout
``make grade-place``                        the grade's placement
``make grade-timing``                       the grade's timing by mode at a stage
``make grade-views``                        the hand-off views of the grade's layout, each read back
``make grade-picture``                      the grade's layout picture
==========================================  ================================================================

Release 3.0, the compact derivative
===================================

Design
------

The compact derivative (``ll_port_c``) is release 1.2's function with the
clocks, modes, corners and port budgets of release 1.1 at 1.0 GHz. Its
outline of 129.222 x 180.911 um (23,377.7 um2) is 11% smaller than release
1.1's and is sized for 60% starting utilization, for a node controller with a smaller slot per port. The 52% of
the requirements stays the rule of ``ll_port`` and its grade, and 60% is the
derivative's own outline (Specification, section 11.2). It does not drop into
release 1.1's floorplan, because the top level takes its own abstract, pins
and models (Integration notes, section 9). Make applies ``eco/rtl.patch``,
``eco/doc.patch`` and ``eco/bench.patch`` to a copy under
``build/compact/project`` and lays it out with ``flow/config_c.mk`` and the
1.0 GHz constraints. The final layout is shown below.

.. figure:: figures/layout_3_0.png
   :width: 436
   :alt: Final layout of the compact derivative, standard cells coloured by unit, macros and keep-out outlined

   Final layout of the compact derivative (run r17, fourth trial, whose layout
   r18 repeats, ``make compact-picture``). Standard cells are coloured by unit,
   and the macros and the keep-out are outlined.

Floorplan
   Release 1.1's rules are kept on the smaller core. The derivative has two
   lanes and the 20 x 20 um keep-out at (0.25 W, H/2 - 10 um) with the monitor
   corridor, and each macro group is flush with its core edge. Every signal
   pin keeps its edge, layer and order from release 1.1, spread over the
   shorter edges (``flow/pins_c.tcl``, from ``make compact-pins``). Sign-off's
   frozen table holds ports and pin order against 1.1's final DEF.

Power
   Release 1.1's grid is kept, with the 50 um bump grid centred on the die so
   that 12 whole pads lie on it. The feed script counts the pads and stops
   below 12 (``test-compact-feeds``, 6 at release 1.1's phase). The drop is
   estimated on the floorplan before placement (``make drop-estimate``).

Closure
   Global-route overflow is mapped by layer and region at every trial
   (``make congestion``), and detailed routing starts only when the map
   passes. It allows at most 201 tracks, none in front of a macro pin edge or
   along the keep-out. Three fixes, each from a failing check, closed the
   layout (run r17). Every data input gets its port buffer back before the
   port nets are held, the grade's two clock-tree settings are used, and clock
   trunks are routed from M5 up.

Figures
-------

The derivative's figures come from its release run r18 (commit a79f4ba, the
layout of r17's fourth trial). They are given below against release 1.1
(r11).

====================================================  ==============================  ==============================================
Figure                                                1.1                             Compact derivative
====================================================  ==============================  ==============================================
Die, core utilization at placement / final            26,275.8 um2, 53.0% / 56.6%     23,377.7 um2, 59.7% / 64.3%
Global-route overflow, first route                    3 tracks                        0
Setup at SS / hold at FF                              +71.7 / +12.0 ps                +80.4 / +13.1 ps
Insertion, core_clk in full / scan_clk in shift       304.7 / 341.0 ps                314.6 / 333.5 ps
Static drop VDD / VSS (floorplan estimate)            2.34% / 2.24%                   2.54% / 2.50% (2.52% / 2.49%)
====================================================  ==============================  ==============================================

The drop estimate on the floorplan spreads the logic's power evenly over the
taps, which gives 2.52% against sign-off's 2.54% on the final layout (r17).
The derivative puts a buffer back at every data input whose buffer placement
took away (four fabric inputs in r17). Releases 1.1 and 2.0 run without that
step so that they keep their DEFs. The grade has one such input
(fab_tx_dat[50]), which meets hold.

Sign-off
--------

``make signoff COMPACT_SIGNOFF_ARGS=--record`` from a clean checkout of
a79f4ba beside the lock gave ``SIGNOFF PASS ll_port_c: 29 passed`` with 11 of
11 own checks in 101 minutes (r18). The release bars on the same checkout and
layout ended
``SIGNOFF PASS ll_port_c: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
Releases 1.1, 1.2 and 2.0 rebuilt to the DEFs of r11, r13 and r16 in the same
run.

Commands
--------

The derivative is signed off with the configuration ``signoff/ll_port_c.toml``.
Its make targets are listed below.

==========================================  ================================================================
Target                                      Function
==========================================  ================================================================
``make signoff-c``                          the patched copy's layout, its sign-off, every own check of
                                            ``make signoff-ll_port`` on its layout and the feed script's
                                            bad case
``make compact``                            the derivative's layout
``make compact-place``                      the derivative's placement
``make compact-route-global``               the derivative's global route
``make compact-timing``                     the derivative's timing by mode at a stage
``make compact-congestion``                 the derivative's overflow map
``make compact-views``                      the hand-off views of the derivative's layout, each read back
``make compact-picture``                    the derivative's layout picture
``make drop-estimate``                      in a flow build, the drop on the floorplan
``make congestion``                         in a flow build, the global-route overflow by layer and region
                                            with the gate
``make density``                            in a flow build, the placement density by region
==========================================  ================================================================

Release 4.0, the low-power derivative
=====================================

Design
------

The low-power derivative (``ll_port_lp``) is release 1.2's function at
1.0 GHz with release 1.1's clocks, modes, corners and port budgets. Each of
the 16 macro clock pins has a clock gate of its own in the RAM wrapper,
enabled by exactly that port's access in the same cycle, and the ordering
table's 378 age bits sit behind one gate that opens when an entry is
allocated or released. No access moves, so the receive latency stays at 10
core cycles. The derivative is laid out anew in release 1.1's slot, with
its outline, pins and pin order, macro places, keep-out, monitor corridor,
grid and spares (Integration notes, section 10). Make applies
``eco/rtl.patch``, ``eco/doc.patch`` and ``eco/bench.patch``, then
``lp/rtl.patch``, ``lp/doc.patch`` and ``lp/bench.patch`` to a copy under
``build/lp/project`` and lays it out with ``flow/config_lp.mk`` and release
1.1's constraints. The final layout is shown below.

.. figure:: figures/layout_4_0.png
   :width: 436
   :alt: Final layout of the low-power derivative, standard cells coloured by unit, macros and keep-out outlined

   Final layout of the low-power derivative (run r19, second trial,
   ``make lp-picture``). Standard cells are coloured by unit, and the macros
   and the keep-out are outlined. The 16 macro gates stand beside the macros'
   clock pins on their west edges.

Clock gates
   The gate is ICGx8DC in SLVT, which drives the 25 fF pin in 27.3 ps at SS
   where release 1.1's BUFx12f leaf took 30.4 ps, within the 60 ps clock
   slew. The clock-tree step takes each gate's clock pin aside before the
   tree is built and hangs it where release 1.1 hung the pin's leaf buffer,
   beside the pin. The receive buffers' read gates hang one level above
   their leaf, which kept every macro pin at or under 338.5 ps in shift.

Bench
   The bench patch prints the edges of the workload runs' measured window
   (``power_window_start_ns``, ``power_window_end_ns``) and adds an idle run
   that the power script uses and sign-off's bench leaves out.
   ``make lp-bench-same`` shows every run printing the same lines with and
   without the patch apart from those figures. After the release, the
   plusarg ``idle_inject`` gained a bad case for each of the idle run's
   checks (an incoming message, a fabric transmit offer, an APB read, a NULL
   flit with a broken CRC into the block and one into the partner, a link
   restart by the partner and a window one link cycle short), and ``make test-lp-bench-idle`` shows the run failing
   on each with that check's message (run r21).

Power
   Every figure is at SS over a window of 4,000 link cycles, the macros
   counted with 1.5 mW each. ``make power-compare`` simulates both final
   netlists on the three windows and reports every term beside release
   1.1's. Over the full-rate window its total is within 1% of sign-off's
   power_mw (``make lp-power-method``).

Figures
-------

The derivative's figures come from run r19 (commit 54ca517, second trial),
whose layout the release run r20 repeated.
They are given below against release 1.1.

====================================================  ==============================  ==============================================
Figure                                                1.1                             Low-power derivative
====================================================  ==============================  ==============================================
Power, full-rate window                               76.23 mW                        71.15 mW (93.3%, at most 100%)
Power, reduced-rate window                            65.25 mW                        55.04 mW (84.3%, at most 93%)
Power, idle link at full rate                         63.92 mW                        20.14 mW (31.5%, at most 50%)
Macro power, idle window                              56.07 mW                        13.03 mW
Setup at SS / hold at FF                              +71.7 / +12.0 ps                +76.1 / +11.3 ps
Gate enables, setup at SS / hold at FF                n/a                             +133.7 / +70.9 ps
Insertion, core_clk in full / scan_clk in shift       304.7 / 341.0 ps                314.7 / 341.6 ps
Latest macro pin in shift                             346.2 ps                        338.5 ps
LVT / SLVT                                            5.66% / 0.65%                   6.53% / 1.03%
Static drop, VDD                                      2.34%                           2.34%
====================================================  ==============================  ==============================================

Sign-off
--------

``make signoff LP_SIGNOFF_ARGS=--record`` from a clean checkout of db0806a
beside the lock gave ``SIGNOFF PASS ll_port_lp: 29 passed`` with 20 of 20
own checks, the power checks among them, in a run of 170 minutes over all
five designs (r20). It rebuilt releases 1.1, 1.2, 2.0 and 3.0 to the DEFs of
r11, r13, r16 and r18 and the derivative to that of r19's second trial, and
ended "4 of 5 designs passed", release 1.2's tool row the only open item.
The release bars on the same checkout and layout ended
``SIGNOFF PASS ll_port_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

Commands
--------

The derivative's make targets are listed below.

==========================================  ================================================
Target                                      Function
==========================================  ================================================
``make lp``                                 the derivative's final layout
``make lp-place``, ``make lp-timing``       its placement, and timing by mode at a stage
``make signoff-lp``                         sign-off, every own check and the power checks
``make lp-views``                           hand-off views, each read back
``make lp-abstract-same``                   its LEF abstract against release 1.1's
``make power-compare``                      power by window against release 1.1
``make lp-bench-same``, ``lp-bench-idle``   the bench patch's proof and the idle run
``make test-lp-bench-idle``                 the idle run on each of its bad cases
``make lp-picture``                         the layout picture above
``make check-lp``                           placement and the early sign-off, as in CI
==========================================  ================================================
