..
   ==========================================================================
   r21_docs_idle.rst    Document renders and the idle run's bad cases
   ==========================================================================

=====================================================
r21 Document renders and the idle run's bad cases
=====================================================

The targets below ran one after another on a clean clone of 433b5bc beside
the lock, with an empty build folder, on 2026-12-25 from 03:38:28 to
03:41:43 UTC. No layout ran. Two earlier passes, on a72fd2a and 5166752,
gave the same bench results (with seven cases on a72fd2a), but their copies
carried the reset-cases fix inside release 1.2's bench patch, which is a
locked file; sign-off's lock check failed on it (see Documents).

===========================================  ====  =====  ==============================================
Target                                       Exit  Time   Result
===========================================  ====  =====  ==============================================
``make docs``                                0     6 s    52 of 52 documents without a warning
``make test-docs``                           0     3 s    the short column and the copy of 1.2
                                                          without its erratum refused
``make docs`` on the copy of 1.2 with its    2     3 s    the copy of 1.2 fails, as below
released patches alone
``make lp-bench-idle``                       0     2 s    window 476.820 to 4,476.820 ns, 4,000.000 ns
``make test-lp-bench-idle``                  0     12 s   8 of 8 bad cases failed with their messages
``make test-lp-bench-idle``, the apb case    2     12 s   refused: the case failed without its message
given the tx plusarg
``make lp-bench-same``                       0     48 s   every run, same lines with and without the
                                                          bench patch, window lines aside
``make test-lp-bench-same``                  0     51 s   the reworded payload line refused
``signoff run signoff/ll_port_lp.toml``      0     58 s   bench 19 of 19 items passed
``--only bench --out``
``build/signoff/lp_bench_only``
===========================================  ====  =====  ==============================================

Documents
---------

``make docs`` renders, with docutils 0.19 to HTML with the output
discarded, the 28 documents of ``doc/``, ``runs/`` and ``tools/README.rst``,
then the six documents of ``doc/`` in each copy of releases 1.2, 2.0, 3.0
and 4.0 (the tracked documents, RTL and bench with the release's patches
applied in order). Any message at warning level or above fails it.

With release 1.2's patches as released, the copy's specification fails::

  build/docs/1.2/doc/spec.rst:1713: (ERROR/3) Malformed table.
  Text in column margin in table line 58.

Line 58 of the reset-cases table is the first line of the row on discards at
a quiet link restart, which release 1.2's bench patch adds. Its second and
third columns started one character left of their borders. The document
patch's own rows render cleanly, so a copy with the document patches alone
shows nothing.

The bench patch is locked, so it stays as released. ``eco/doc_errata.patch``,
applied after it in the copies of releases 1.2, 2.0, 3.0 and 4.0, moves the
row one character right and touches nothing else; with it the four copies
render without a warning, and ``make test-docs`` shows the copy without it
failing. The commits of releases 1.2 to 4.0 keep the row as it was.

Idle run
--------

The bench patch's idle run takes the plusarg ``idle_inject`` with a kind and
breaks its window halfway through. ``make test-lp-bench-idle`` printed::

  lp: rx          +idle_inject               failed with: idle window: 1 core cycles with fab_rx_vld high, expected none
  lp: tx          +idle_inject=tx            failed with: idle window: 1 core cycles with fab_tx_vld high, expected none
  lp: apb         +idle_inject=apb           failed with: idle window: 20 core cycles with apb_psel high, expected none
  lp: crc         +idle_inject=crc           failed with: idle window: 1 CRC errors at the block, expected none
  lp: crc_partner +idle_inject=crc_partner   failed with: idle window: 1 CRC errors at the partner, expected none
  lp: restart     +idle_inject=restart       failed with: idle window: 1 link-ups of the partner, expected none
  lp: short       +idle_inject=short         failed with: idle window: lasted 3999.000 ns, expected at least 4000.000 ns
  lp: unknown     +idle_inject=unknown       failed with: idle_inject=unknown is not a bad case of the idle run
  lp: the idle run failed on each of its 8 bad cases, each with its own message, as it must

Each case's run also fails the checks that follow from it: the incoming and
outgoing messages add numbered flits (3 each); the CRC error into the block a
RETRY_REQ from the block; the one into the partner a RETRY_REQ from the
partner and 15 link cycles with the link down; the restart 83 link cycles
with the link down and a link-up of the block. So every check of the idle
run was seen to fail, the numbered-flit, RETRY_REQ, link-down and block
link-up checks only beside another check.

The run without the plusarg printed the same window as r19 (476.820 to
4,476.820 ns). The comparison of every workload run with and without the
bench patch passed, and the bench check of sign-off passed on the patched
copy, so the change reaches only the idle run, which sign-off's bench leaves
out.

Commands
--------

::

  make docs test-docs
  make docs DOCS_RELEASES=1.2 ECO_PATCHES="$PWD/eco/rtl.patch $PWD/eco/doc.patch $PWD/eco/bench.patch"
  make lp-bench-idle test-lp-bench-idle lp-bench-same test-lp-bench-same
  make test-lp-bench-idle LP_BENCH_BUILD=build/lp/bench_bad LP_BENCH_IDLE_ARG_apb=+idle_inject=tx
  make lp-design
  signoff run signoff/ll_port_lp.toml --only bench -j 8 --out build/signoff/lp_bench_only
