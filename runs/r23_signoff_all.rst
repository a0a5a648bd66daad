..
   ==========================================================================
   r23_signoff_all.rst    Every design signed off in one make signoff
   ==========================================================================

===============================================
r23 Every design signed off in one make signoff
===============================================

``make signoff`` ran on a clean clone of 9a557a6 beside the lock, with an
empty build folder, on 2026-12-25 from 05:23:07 to 07:47:03 UTC (144
minutes): the five layouts one after another at 8 threads, then the
sign-offs in two lanes of 7 threads (releases 1.1, 1.2 and 4.0 in one, 3.0
and 2.0 in the other). It is the first such run since release 1.2's sign-off
moved to its logical netlist (r22) and the copies of releases 1.2 to 4.0
took the specification's erratum patch. It ended::

  5 of 5 designs passed

=======  ================  ====================================================================================  ==========
Release  Design            Closing run                                                                           Own checks
=======  ================  ====================================================================================  ==========
1.1      ``ll_port``       SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels,    10 of 10
                           faults
1.2      ``ll_port_eco``   SIGNOFF PASS ll_port_eco: 30 passed; not applicable: antenna, rebuilt, levels,        12 of 12
                           faults
2.0      ``ll_port_1p1g``  SIGNOFF PASS ll_port_1p1g: 30 passed; not applicable: antenna, rebuilt, levels,       14 of 14
                           faults
3.0      ``ll_port_c``     SIGNOFF PASS ll_port_c: 30 passed; not applicable: antenna, rebuilt, levels, faults   12 of 12
4.0      ``ll_port_lp``    SIGNOFF PASS ll_port_lp: 30 passed; not applicable: antenna, rebuilt, levels,         20 of 20
                           faults
=======  ================  ====================================================================================  ==========

Each record check compared the run's figures with ``runs/signoff.csv`` and
passed; the file was left unchanged. The five final DEFs equal those
released, by sha256:

=======  ============
Release  DEF
=======  ============
1.1      f189f0314518
1.2      5b36a8b2e507
2.0      7c23cf449346
3.0      d6b7a22b7def
4.0      293a00aca9a2
=======  ============
