..
   ==========================================================================
   index.rst    Table of layout and sign-off runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record of its own, named in the first
column. Timing is in ps, setup at SS and hold at FF, with the specification's
uncertainty and 5% OCV; placement figures use ideal clocks, later ones
propagated clocks and extracted parasitics. Overflow is global-route overflow
in tracks before the router's last passes, DRC the router's violation count
after detailed routing, and area the standard-cell and macro area in um2.

==================================  =======  =========  ======  ===  =========  ========  ===  ======
Run                                 Commit   Stage      WNS     TNS  Hold WNS   Overflow  DRC  Area
==================================  =======  =========  ======  ===  =========  ========  ===  ======
`r01 <r01_synthesis.rst>`_          a480760  synthesis  0       0    n/a        n/a       n/a  11,410
`r02 <r02_place.rst>`_              a480760  placement  +76.8   0    n/a        n/a       n/a  n/a
`r03 <r03_route.rst>`_              e423b71  GDS        +20.4   0    -38.5 (a)  4         0    14,104
`r04 <r04_route.rst>`_              71d0ebf  GDS        +144.2  0    -57.0 (a)  4         0    13,906
`r05 <r05_signoff.rst>`_            00a781a  sign-off   +128.7  0    +12.5      4         0    13,789
`r06 <r06_signoff.rst>`_            1d67e8d  sign-off   +87.8   0    +10.1      16        0    13,758
`r07 <r07_clock_tree.rst>`_         c717adb  slack (b)  +69.8   0    +10.3      10        0    13,901
`r08 <r08_closing.rst>`_            f8c1d66  sign-off   +69.8   0    +10.3      10        0    13,901
`r09 <r09_release.rst>`_            ba82e8c  sign-off   +69.8   0    +10.3      10        0    13,901
`r10 <r10_rebuild.rst>`_            65c1542  GDS        +69.8   0    +10.3      10        0    13,901
`r11 <r11_release_1_1.rst>`_        db7b66a  sign-off   +71.7   0    +12.0      3         0    13,957
`r12 <r12_release_1_2.rst>`_        00a3e59  ECO (c)    +45.2   0    +12.0      n/a       0    13,957
`r13 <r13_release_1_2.rst>`_        123a291  ECO (c)    +45.2   0    +12.0      n/a       0    13,957
`r14 <r14_recheck_1_1.rst>`_        ea0c907  sign-off   +71.7   0    +12.0      3         0    13,957
`r15 <r15_grade_closing.rst>`_      dffbc93  slack (d)  +29.7   0    +7.9       201       0    14,016
`r16 <r16_release_2_0.rst>`_        11a5440  sign-off   +29.7   0    +7.9       201       0    14,016
`r17 <r17_compact_closing.rst>`_    f41e68f  sign-off   +80.4   0    +13.1      0 (e)     0    14,020
`r18 <r18_release_3_0.rst>`_        a79f4ba  sign-off   +80.4   0    +13.1      0 (e)     0    14,020
`r19 <r19_lp_closing.rst>`_         54ca517  sign-off   +76.1   0    +11.3      1 (f)     0    14,063
`r20 <r20_release_4_0.rst>`_        db0806a  sign-off   +76.1   0    +11.3      1 (f)     0    14,063
`r21 <r21_docs_idle.rst>`_          433b5bc  bench (g)  n/a     n/a  n/a        n/a       n/a  n/a
`r22 <r22_eco_logical.rst>`_        433b5bc  sign-off   +45.2   0    +12.0      n/a (c)   0    13,957
`r23 <r23_signoff_all.rst>`_        9a557a6  sign-off   +71.7   0    +12.0      3         0    13,957
`r24 <r24_rtl_repair.rst>`_         950d344  bench (h)  n/a     n/a  n/a        n/a       n/a  n/a
`r25 <r25_signoff_repaired.rst>`_   07157af  sign-off   +59.7   0    +9.3       8         0    14,013
`r26 <r26_signoff_compact.rst>`_    fe2143b  sign-off   +70.8   0    +9.6       0 (i)     0    13,956
`r27 <r27_kind_crossing.rst>`_      77a6688  CDC (j)    n/a     n/a  n/a        n/a       n/a  n/a
`r28 <r28_release_bars.rst>`_       07157af  release    +59.7   0    +9.3       8         0    14,013
`r29 <r29_retry_writes.rst>`_       7b55628  bench (k)  n/a     n/a  n/a        n/a       n/a  n/a
`r30 <r30_layout_mended.rst>`_      7b55628  sign-off   +58.1   0    +10.2      4 (l)     0    14,049
`r31 <r31_signoff_1_4.rst>`_        0c381fe  sign-off   +48.2   0    +10.7      7 (m)     0    13,994
==================================  =======  =========  ======  ===  =========  ========  ===  ======

(a) Read by the flow's timing report before it read the extracted wires
back; sign-off read +12.5 ps on the layout of r05.

(b) Sign-off's slack and electrical checks alone, on the last of the clock
tree trials (r07h).

(c) The metal-only ECO of release 1.2 on r11's layout, with its own
sign-off; overflow does not apply to its incremental route.

(d) The 1.1 GHz grade at 909 ps, sign-off's slack, electrical and frozen
checks on the layout that r16 rebuilt. The figures of r15 and r16 are the
grade's; r16 also rebuilt releases 1.1 and 1.2 to the DEFs of r11 and r13.

(e) The compact derivative on its 23,378 um2 outline: trial 4 of r17 and
its sign-off, which passed every check but record, and the release run
r18, which repeated that layout and also rebuilt releases 1.1, 1.2 and 2.0
to the DEFs of r11, r13 and r16.

(f) The low-power derivative on release 1.1's outline: trial 2 of r19 and
its sign-off, which passed every check but record, before the derivative
had a recorded row, and the release run r20, which repeated that layout,
recorded it and rebuilt releases 1.1, 1.2, 2.0 and 3.0 to their DEFs.

(g) No layout: the document renders of every release copy and the
low-power derivative's idle run with its bad cases, with sign-off's bench
check on the derivative's copy.

The row of r23 gives release 1.1's figures; that run rebuilt and signed off
all five designs, each to its released DEF and recorded figures.

(h) The repair's tests on the RTL before (c590917) and after the mend, and
sign-off's crossing check on a layout of each.

(i) The compact derivative with its pins on the track grid. The row of r25
gives the block's figures; that run laid out the repaired RTL as releases
1.3, 2.1, 3.1 and 4.1 and signed off all but the compact derivative.

(j) Sign-off's crossings check alone, on the unmended and the repaired
layouts of the block, with the crossing lists before and after ERR_INJ KIND
got an entry of its own, and with that entry taken out.

The row of r28 gives release 1.3's figures from r25's layout, which the
release bars of releases 1.3, 2.1 and 4.1 judged on the clone of 07157af,
and those of 3.1 on the clone of fe2143b.

(k) The retry timer's test with RETRY_TIMER written in DISCARD, on the RTL
before (246140e) and after the mend.

(l) The first layout of the mended RTL. Every closing run passed, but the
block's clock-tree check and the grade's scan flush check failed. Release
4.2 is its layout of the low-power derivative.

(m) Releases 1.4, 2.2 and 3.2, with the link clock root at the centroid of
its registers. The row gives the block's figures. The low-power derivative
failed its clock-tree check here, and 5cade7a gives it r30's layout again.
