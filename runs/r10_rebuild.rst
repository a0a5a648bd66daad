..
   ==========================================================================
   r10_rebuild.rst    Release 1.0 rebuilt as the baseline of 1.1
   ==========================================================================

=====================
r10 Release 1.0 again
=====================

``make eco`` ran on a clean checkout of commit 65c1542 (release 1.0) with an
empty build folder at 6 threads, then ``make clock-tree``, whose check now
runs in the layout tool. The final DEF is byte for byte the one of r09 (8
threads), so r09's sign-off figures hold for it.

The clock-tree check in the layout tool reaches every sink in shift, which
the open timer of r09 did not:

==========================  ===========================  ===========================
Tree                        r09 (open timer)             r10 (layout tool)
==========================  ===========================  ===========================
core_clk, full              296.5 ps, 16,197 sinks       295.8 ps (mean 285.4), skew 21.7 ps
link_hi, full               262.7 ps                     262.3 ps, skew 29.2 ps
apb_clk, full               204.3 ps                     203.6 ps, skew 5.4 ps
scan_clk, shift             320.0 ps, 1,984 sinks        327.2 ps (mean 311.6), 18,983 sinks, skew 34.3 ps
==========================  ===========================  ===========================

The SLVT share of this netlist is 2.84% (1,702 of 60,022 cells), as r09's own
vt-share log gives.
