..
   ==========================================================================
   r01_synthesis.rst    First synthesis and the ordering-table depth
   ==========================================================================

=======================================
r01 First synthesis and HOT_DEPTH
=======================================

The first synthesis of the whole RTL, at SS with LVT, RVT and SLVT and the
flow's SDC, gave 49,891 cells at the planned HOT_DEPTH of 32, 19,601 of them
registers, against a plan of about 48,000 instances. The synthesis estimate met
the 1.0 ns clock. The ordering table moves the size most, about 440 cells an
entry near this depth.

A second synthesis at HOT_DEPTH 28 gave the figures below, and HOT_DEPTH was set to 28 (commit e423b71).

=============  =======  =========  ======================
HOT_DEPTH      Cells    Registers  Cells without buffers
=============  =======  =========  ======================
32             49,891   19,601     about 49,870
28             48,084   18,981     48,066
=============  =======  =========  ======================

The synthesis log line for depth 28 reads::

  48084 cells, 18981 of them registers, area 11068.0

The last synthesis of the flow, on the RTL of commit 71d0ebf, counts 48,391
cells and 18,985 registers. SLVT was 0.0% of the cells after synthesis.
