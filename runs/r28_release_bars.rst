..
   ==========================================================================
   r28_release_bars.rst    Release bars of releases 1.3, 2.1, 3.1 and 4.1
   ==========================================================================

==================================================
r28 Release bars of releases 1.3, 2.1, 3.1 and 4.1
==================================================

r25 and r26 signed the four designs off with ``--record``, so their record
check wrote ``runs/signoff.csv`` rather than comparing with it. The release
bars then ran with ``signoff run signoff/NAME.toml --release``, each with its
own ``--out``, on the clean clones and layouts of those runs: 07157af (r25)
for the block, the grade and the low-power derivative, and fe2143b (r26) for
the compact derivative. Each clone's ``runs/signoff.csv`` held the rows that
its own run had just recorded, and the record check compared every figure
with them.

=======  ================  ============================  ===========================================  ===========================
Release  Design            Clone, layout                 Verdict                                      When (UTC), cores
=======  ================  ============================  ===========================================  ===========================
1.3      ``ll_port``       07157af, r25                  SIGNOFF PASS, 29 passed; not applicable:     2026-12-26 02:50 to 03:23,
                                                         frozen, antenna, rebuilt, levels, faults     ``-j 12``, alone
2.1      ``ll_port_1p1g``  07157af, r25                  SIGNOFF PASS, 30 passed; not applicable:     2026-12-26 00:28 to 02:13,
                                                         antenna, rebuilt, levels, faults             four runs side by side (a)
3.1      ``ll_port_c``     fe2143b, r26                  SIGNOFF PASS, 30 passed; not applicable:     2026-12-26 00:28 to 02:14,
                                                         antenna, rebuilt, levels, faults             the same
4.1      ``ll_port_lp``    07157af, r25                  SIGNOFF PASS, 30 passed; not applicable:     2026-12-26 00:28 to 02:11,
                                                         antenna, rebuilt, levels, faults             the same
=======  ================  ============================  ===========================================  ===========================

The block's configuration freezes nothing, so its frozen check has nothing
to judge. The three others hold the block's ports and pin order, and the
grade and the low-power derivative also its pins and outline, so each counts
one check more.

(a) The fourth was a first run of release 1.3's bars, from 00:28 on the same
clone. It was stopped at the end of that session, after 23 checks had passed
and none had failed (exceptions, clocks, sdc, constrained, goals and record
had not ended). The run in the table repeated it alone. Its last lines
read::

  PASS  exceptions   3 of 3 items passed, 1961 s
  PASS  clocks       33 of 33 items passed, 1962 s
  PASS  constrained  26 of 26 items passed, 1962 s
  PASS  sdc          33 of 33 items passed, 1964 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rows of ``runs/signoff.csv`` for ``ll_port`` in the clone of 07157af
equal those committed. The lock check passed in every run, since each clone
lay beside the lock.
