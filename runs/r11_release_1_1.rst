..
   ==========================================================================
   r11_release_1_1.rst    Release 1.1: spares, open keep-out, SIGNOFF PASS
   ==========================================================================

=======================
r11 Release 1.1
=======================

``make signoff`` ran from a clean checkout of commit db7b66a with an empty
build folder. Its sign-off item stopped at once, since the release bars and
``--record`` may not share a run, and every own check passed on the final
layout (9 of 9). ``make signoff-full SIGNOFF_ARGS=--record`` then ran on the
same checkout and layout, and ``signoff run signoff/ll_port.toml --release``
beside it (4 threads, its own folder). Their last lines read::

  SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is that of the 8-thread trial of the same flow files (same DEF).
``make views`` on it wrote every view and read each back in 94 s, the
abstract with the keep-out open on M1 to M4 and the corridor open on M5 and
M6.

Changes against 1.0
-------------------

The spares (480 in 24 groups) go in after global placement. As sinks of the
tree builder, the 48 spare flops gave the core tree a tenth level in the
first trials, which put every core register about 23 ps later and
scan_clk's macro pins at up to 364.4 ps in shift. They are now set aside
while the tree is built and hung on the nearest register leaf afterwards;
the core tree is back to nine levels. The monitor's corridor, routing
blockages on M5 and M6 from the west edge into the keep-out, cost nothing
measurable at global route (overflow 7 against 10 in a trial without
spares).

The table compares the release runs. r09's clock figures are replaced by
those of r10, its layout rebuilt and read in the layout tool.

===============================  ==========================  ==========================
Figure                           1.0 (r09, r10)              1.1 (r11)
===============================  ==========================  ==========================
Setup at SS, worst mode          +69.8 ps                    +71.7 ps
Hold at FF, worst mode           +10.3 ps                    +12.0 ps
Static drop, VDD                 2.34%                       2.34%
Cell area (sign-off)             11,536.7 um2                11,709.9 um2 (spares 61 um2)
Utilization, placement / final   52.7% / 55.9%               53.0% / 56.6%
Wire length                      558,081 um                  551,294 um
Power, full-rate workload        72.8 mW                     73.4 mW
core_clk insertion (skew)        295.8 ps (21.7 ps)          304.7 ps (20.0 ps)
link insertion (skew)            262.3 ps (29.2 ps)          276.3 ps (11.7 ps)
apb_clk insertion                203.6 ps                    213.8 ps
scan_clk in shift, every sink    327.2 ps, 18,983 sinks      341.0 ps, 19,031 sinks
Latest macro clock pin           331.0 ps                    346.2 ps (shift)
SLVT share, final netlist        2.84% of 60,022 cells       0.65% of 61,752 cells
Spares                           none                        480 (0.99%), 24 groups
Exceptions, endpoints under      21, 18,512 of 119,009       21, 18,512 of 119,009
===============================  ==========================  ==========================

Every own check passed on the final layout: scan flush of 16 chains,
four-state and mode-switch runs on the RTL and final netlist, clock trees,
SLVT share, clock gates and the floorplan check with its spare section
(480 spares, every input on its group's tie).

Open and unchecked
------------------

scan_clk's latest macro pin is 3.8 ps under the 350 ps limit, and the
insertion in shift (341.0 ps) is above the specification's aim of 335 ps,
though within the limit. The shift trees are balanced to the link tree,
whose mean arrival in shift is the latest (318 ps). The monitor's supply
vias onto the M5 straps over the opening were not routed in a top-level
trial; its signal route through the corridor was, with no violation.
