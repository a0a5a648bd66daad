..
   ==========================================================================
   r06_signoff.rst    Whole sign-off: SIGNOFF PASS
   ==========================================================================

==============================
r06 Whole sign-off
==============================

The layout was rebuilt from the RTL of commit f30bef8 with the 16 um bump
pads and the 2.7 um M5 pitch of r05, and the whole sign-off ran on the tree
of commit 1d67e8d with its figures recorded in runs/signoff.csv. Its last
line reads::

  SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with r05.

==============================  ============  ==========
Figure                          r05           r06
==============================  ============  ==========
Setup slack at SS (ps)          +128.7        +87.8
Hold slack at FF (ps)           +12.5         +10.1
Static drop, worst rail         7.60%         2.34%
Mutants caught, all / control   86.7% / 90%   90% / 95%
Synthesized cells               48,383        48,478
Utilization, final              56.0%         55.8%
==============================  ============  ==========

Setup lost 41 ps to the denser M5 straps, which take routing tracks; it stays
positive in every mode. Global routing ended with 16 tracks of overflow, which
detailed routing cleared with no violation.

The project's own checks ran on the same layout. The clock-tree check finds
core_clk's latest register at 356.3 ps against the 350 ps limit (mean
343.7 ps, skew 29.1 ps); the link tree reaches 246.3 ps from phy_hi in full
and from phy_lo in reduced, and apb_clk 184.2 ps. The miss is listed in
signoff/pending. The mode-switch simulation on the final netlist gives a
shortest muxed-clock phase of 500 ps over two rate changes with no flit lost,
the scan flush passes all 16 chains, every queue and buffer bank is behind a
clock gate, and SLVT is 1.3% of the cells. Not run on this layout: the
four-state simulation (it runs on the RTL only).
