..
   ==========================================================================
   r25_signoff_repaired.rst    The repaired RTL laid out and signed off
   ==========================================================================

=============================================
r25 The repaired RTL laid out and signed off
=============================================

``make signoff SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record
COMPACT_SIGNOFF_ARGS=--record LP_SIGNOFF_ARGS=--record`` ran on a clean clone
of 07157af beside the lock, with an empty build folder, on 2026-12-25 from
21:29:08 to 23:46:53 UTC (138 minutes). It laid out the block, the grade and
the two derivatives one after another at 8 threads, from the repaired RTL of
r24, then signed them off in two lanes of 7 threads (the block and the
low-power derivative in one, the compact derivative and the grade in the
other). A first start on 950d344 was stopped during the block's
placement, because the derived syntheses' log check had gone undefined with
the metal ECO's make include (07157af mends it). The run ended::

  3 of 4 designs passed

=======  ================  ====================================================================  ==========
Release  Design            Closing run                                                           Own checks
=======  ================  ====================================================================  ==========
1.3      ``ll_port``       SIGNOFF PASS ll_port: 28 passed; not applicable: frozen, antenna,     10 of 10
                           rebuilt, levels, faults, record
2.1      ``ll_port_1p1g``  SIGNOFF PASS ll_port_1p1g: 29 passed; not applicable: antenna,        14 of 14
                           rebuilt, levels, faults, record
3.1      ``ll_port_c``     SIGNOFF FAIL ll_port_c: 28 passed; failed: routing                    11 of 12
4.1      ``ll_port_lp``    SIGNOFF PASS ll_port_lp: 29 passed; not applicable: antenna,          20 of 20
                           rebuilt, levels, faults, record
=======  ================  ====================================================================  ==========

With ``--record`` the record check renews ``runs/signoff.csv`` instead of
comparing with it. The rows of the block, the grade and the low-power
derivative come from this run, and those of the compact derivative from r26.
Each layout equals the one laid out earlier in the working checkout from the
same inputs (sha256 of the final DEF: block f7bb74acd41a, grade af847bab4033,
compact d59e239e1fce, low-power 5b5291ee031e).

Compact derivative
------------------

The routing check failed on one net at the east edge::

  fail rules/Min_Width/M4: 1 in .../routing/violations.txt: fab_rx_dat[142] at 129.132 176.225 um
  fail rules/Rect_Only/M4: 6 in .../routing/violations.txt: fab_rx_dat[142] at 129.113 176.220 um, ...

The pin stood at y = 176.230 um, 10 nm off the M4 track grid, and the router
reached it from an on-grid wire at 176.220 um, which left a stepped M4
shape. 297 of the derivative's 1,272 M4 pins were off the grid, in release
3.0 too, where the router happened to reach them cleanly. The pin script
kept each edge's last pin at release 1.1's distance from the far corner,
which is not a whole number of tracks on the shorter edge. fe2143b keeps it
on the grid and stops on any pin set off it. r26 signs off the new layout.

Figures
-------

The figures below are sign-off's, beside those of the same design's earlier
release (r11, r16, r18, r20).

===================  ====================  ====================  ====================
Figure               1.3 (1.1)             2.1 (2.0)             4.1 (4.0)
===================  ====================  ====================  ====================
Setup at SS          +59.7 (+71.7) ps      +38.0 (+29.7) ps      +66.3 (+76.1) ps
Hold at FF           +9.3 (+12.0) ps       +11.5 (+7.9) ps       +10.1 (+11.3) ps
Synthesized cells    48,820 (48,478)       48,873 (49,400)       48,966 (49,279)
Power                73.6 (73.4) mW        75.7 (75.6) mW        70.7 (71.1) mW
Drop, VDD            2.34% (2.34%)         2.44% (2.42%)         2.34% (2.34%)
Utilization, final   56.8% (56.6%)         56.2% (56.8%)         56.4% (57.0%)
===================  ====================  ====================  ====================

The worst hold endpoint of the block is in shift at FF (+9.3 ps, against
+10.2 ps in full and reduced rate). The low-power derivative's power windows
against the block of the same run are 92.6%, 83.6% and 30.9% (limits 100%,
93% and 50%).

Not run
-------

The release bars (``--release``) were not run. The hand-off views were read
back from the working checkout's copies of the same layouts, not from this
run's folder.
