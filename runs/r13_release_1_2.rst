..
   ==========================================================================
   r13_release_1_2.rst    Release 1.2 again, with the quiet link restart
   ==========================================================================

===========================
r13 Release 1.2 (final run)
===========================

``make signoff-eco ECO_SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 123a291 with an empty build folder, on 8 threads, in 48.5 minutes (a
CI run of ``make check`` shared the machine for its first 15 minutes). The
commit differs from r12's only in the ECO's bench patch (a quiet link
restart in the ``apb`` run), the bench targets and their notes. The ECO's
DEF is byte for byte r12's, so r12's layout figures, paths and picture stand
for this run. The last lines read::

  SIGNOFF OPEN ll_port_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
  10 passed, 1 failed
  signoff-eco failed: signoff-eco-full

The recorded figures equal r12's, so ``runs/signoff.csv`` did not change.
``make eco-views`` then wrote the views of the layout and read each of the 13
back in 39 s, all PASS.

What changed against r12
------------------------

===============================  ==========================  ==========================
Figure                           r12                         r13
===============================  ==========================  ==========================
Mutants, all / control           93.3% / 95% (19 of 20)      93.3% / 100% (20 of 20)
Bench, RTL / gate level          19 of 19 / 24 of 24         19 of 19 / 24 of 24
Bench simulation time (RTL)      15.3 s                      18.0 s
===============================  ==========================  ==========================

r12's control survivor, slot 2's clock-gate enable inverted in ``u_tx_pack``,
is caught now. Its one effect is on CNT_TX_DISCARD at a link restart, which
the bench held to bounds. The ``apb`` run now runs light and heavy loads in
turn (15, 90, 35 and 60% for 3,000 link cycles), drains the link, shows the
TX FIFO empty, restarts the link and requires both discard counters
unchanged: 31 -> 31 on the patched RTL. A hand-made copy of the mutant
(``tests/cases/eco_slot_gate_mutant.patch``) reads 31 -> 36 and fails, which
``make test-eco-bench`` shows on every run. The two survivors left are those
of release 1.0's list, each equivalent at every port that the specification
defines.

Every own check passed on the ECO's layout, the change's bench run among
them: it failed on release 1.1's RTL, passed on the patched RTL, and its
quiet restart failed on the mutant copy.

Open
----

``equiv`` stays open as a tool row, as in r12: 29 registers of ``u_rx_link``
behind the receive CRC-16 check are undecided by sign-off's prover, and the
flow's equivalence checker proves the ECO's netlist equal to the patched
synthesis. ``signoff run --release`` was not run, since its bars allow
nothing open.
