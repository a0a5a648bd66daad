..
   ==========================================================================
   r08_closing.rst    Closing run: SIGNOFF PASS, one own check stale
   ==========================================================================

=====================
r08 Closing run
=====================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
f8c1d66 with an empty build folder: synthesis, layout to GDS, the hold ECO
(no cell added, so the final layout is the routed block), the whole sign-off
and every own check on that layout, in 47.6 minutes on 8 threads. The
layout is the one of trial r07h, rebuilt to the same result. The sign-off's
last line reads::

  SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nine of the ten own checks passed. The floorplan check failed on one item::

  FAIL pin_sides: 1 ports off their side {scan_clk (136.956 99.948)}

The check still held scan_clk to the south edge, although r07 moved it
beside core_clk on purpose. The rule was brought in line (commit 05cec2a);
the release run r09 repeats the whole sequence with it.

The table compares the main figures with r06.

=======================================  ==============  ==============
Figure                                   r06             r08
=======================================  ==============  ==============
Setup slack at SS, full and reduced      +87.8 ps        +69.8 ps
Setup slack at SS, shift                 +261.1 ps       +116.0 ps
Hold slack at FF, worst mode             +10.1 ps        +10.3 ps
core_clk insertion, latest / mean        356.3 / 343.7   296.5 / 286.1
link insertion, both rate modes          246.3 ps        262.7 ps
apb_clk insertion                        184.2 ps        204.3 ps
scan_clk insertion in shift              360.8 ps        320.0 ps
Worst skew in a domain                   29.1 ps         29.1 ps
Static drop, VDD / VSS                   2.34% / 2.24%   2.34% / 2.24%
Mutants caught, all / control            90% / 95%       93.3% / 95%
Coverage, lines / branches               99.8% / 99.4%   99.8% / 99.4%
Synthesized cells                        48,478          48,478
Utilization after the scan swap / final  52.7% / 55.8%   52.7% / 55.9%
Power at SS, workload                    72.6 mW         72.8 mW
=======================================  ==============  ==============

The scan_clk insertion covers only the 1,984 registers outside clock gates,
which the open timer gives an arrival in shift.

The own checks on the final layout:

====================  ======  ==========================================================
Check                 Result  Figure
====================  ======  ==========================================================
scan flush            pass    16 of 16 chains, 18,975 scan flops
four-state, RTL       pass    no unknown control output
four-state, netlist   pass    no unknown control output; scan_out ends with 11 unknown
                              bits, the chain-end flops, which have no reset
mode switch, RTL      pass    shortest link clock phase 500 ps, 2 rate changes
mode switch, netlist  pass    the same on the final netlist
clock trees           pass    figures above, every macro clock pin within the limits
SLVT share            pass    2.84%, 1,702 of 60,022 cells
clock gates           pass    every listed bank, 14,937 of 18,987 flops gated
floorplan             fail    pin_sides (stale rule for scan_clk), 46 of 47 items pass
====================  ======  ==========================================================

Worst paths
-----------

The five worst setup paths are the same in full and reduced mode at SS:

==========  ===========================================  ===========================================  ================================
Slack (ps)  Start                                        End                                          Largest stage
==========  ===========================================  ===========================================  ================================
+69.8       u_tx_link.g_pool[8].pend[1]                  u_tx_link.g_pool[9].pend[7]                  clock to QN of the start, 121 ps
+72.6       u_tx_link.g_pool[9].pend[2]                  u_tx_link.g_pool[10].pend[7]                 clock to QN of the start, 125 ps
+78.9       fab_rx_rdy                                   u_rx_egress.g_queue[1].u_icg (ENA)           input buffer, 42 ps
+80.1       u_tx_link.g_pool[9].pend[2]                  u_tx_link.g_pool[6].pend[7]                  clock to QN of the start, 124 ps
+80.4       fab_rx_rdy                                   u_rx_egress.g_queue[0].u_icg (ENA)           input buffer, 42 ps
==========  ===========================================  ===========================================  ================================

The pool-pending bits of the transmit link close in one link cycle through
the pool choice and a three-stage full-adder chain of the pool count. The
launch flop is an RVT SDFHx1 driving 4.2 fF to seven loads, 121 ps from clock
to QN, and the full adders take 175 ps. If margin were needed, the first
steps would be an LVT or stronger scan flop at the start and the count's
adders mapped to faster cells. fab_rx_rdy reaches the egress clock-gate
enables within its 500 ps input budget, so that path is set by the budget
rather than by the logic.

The five worst setup paths in shift at SS run from rst_core_n to the fabric
outputs (+116.0 ps to fab_rx_vld, +184.4 to +192.3 ps to fab_tx_crd[0], [2],
[4] and [5]), through the raw-reset output gating, whose 10 ns scan period
leaves them far from critical.

The five worst hold paths at FF in full and reduced mode are header moves
inside the transmit ingress (+10.5, +11.8 ps), the egress wait register into
fab_rx_hdr (+11.8 ps), the packer into a TX FIFO macro (+11.9 ps) and the
fab_tx_dat[86] input (+12.3 ps). In shift the worst are the fabric data
inputs (+10.3 to +11.4 ps, fab_tx_dat[86], [3], [95], fab_tx_hdr[92]) and the
same ingress move (+10.5 ps). Each path from a register is dominated by the
launching flop's clock to QN, 40.7 to 64.0 ps, and each path from a fabric
input by a clock stage, a core_clk leaf buffer (27.6 ps) in full and reduced
and the clock mux u_clkgen.u_hi_mux (32.8 ps) in shift. The flow
keeps a 15 ps hold margin at FF and the ECO buffers any end under 8 ps, so
none was added. More margin would come from a larger HOLD_SLACK_MARGIN at
the cost of hold buffers.

Not judged here: the link tree's shift arrivals behind clock gates (the
timer passes no edge through a gate whose test enable is held at 1, see
r07), which sign-off times.

Correction
----------

This record first gave the SLVT share as 1.3%, carried over from the layout
of r06 (``PASS: SLVT 1.31 % of 60363 cells``). The check of this run
(build/signoff/own/vt-share.log) reads::

  PASS: SLVT 2.84 % of 60022 cells, limit 32.0 %

It first gave 9 unknown scan_out bits, the count of an earlier four-state
run on the layout of r06. The run on this layout
(build/signoff/own/xprop-final.log) reads::

  note: scan_out 111xxxxx0xxxxxx1 at the end, 11 unknown bits (test data)

It first said that every worst hold path is dominated by the launching
flop's clock to QN and named the egress hold register. The worst-path list
of this run (build/signoff/own/worst_paths.txt) starts that path at
u_rx_egress.g_wait[1].header0[14], and gives the fabric inputs' largest
stage as clkbuf_leaf_0__019506_ (27.6 ps) in full and reduced and
u_clkgen.u_hi_mux.u_ao22 (32.8 ps) in shift.

The scan_clk figure of 320.0 ps, and the 360.8 ps of r06, count only the
registers that have an arrival in shift. The clock-tree log of this run
(build/signoff/own/clock-tree.log) reads::

  PASS scan_clk  mode shift    sinks   1984  insertion  320.0 ps (mean  310.3)  skew   26.2 ps
  note: scan_clk reaches 16999 register clock pins with no arrival in shift
