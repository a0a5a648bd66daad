..
   ==========================================================================
   r24_rtl_repair.rst    RTL repair, its tests before and after the mend
   ==========================================================================

===================================================
r24 RTL repair, its tests before and after the mend
===================================================

Four defects of the RTL were mended in 86f4fcd, on top of c590917, which
folded release 1.2's change into the tracked RTL, bench and documents. Each
defect's test ran on both sides of the mend on 2026-12-25 between 21:05 and
21:30 UTC. The unmended side is a worktree of c590917 with the bench and the
mode-switch files of 950d344 copied in. The repaired side is the working
checkout at 950d344, whose RTL is that of 86f4fcd, and its layout of the
block (``make eco`` at 8 threads, started 20:57 UTC, 6 minutes).

=========================================  ==================================  ==================================
Test                                       Unmended (c590917)                  Repaired (950d344)
=========================================  ==================================  ==================================
``bench-run BENCH_TEST=replay``, the       FAIL, RETRY_REQ 2 and 3 link        PASS, 5, 6, 7, 8 and 44 link
RETRY_TIMER repeats (1, 2, 3, 4, 40)       cycles apart in turn for 1, 3 for   cycles apart, 8 repeats each
                                           2; 7, 8 and 44 for the others       (3 for 40)
``bench-run BENCH_TEST=rate_change``,      FAIL, 2 RETRY_REQ per rise (link    PASS, 1 RETRY_REQ 6 link cycles
four retrainings of the drained link       cycles 6 and 7), CNT_RETRY + 2      after each rise, CNT_RETRY + 1
Reset sweep on the RTL                     FAIL, 243 of 756 cases, shortest    PASS, 0 of 756, shortest 500 ps
                                           phase 36 ps
Reset sweep on a netlist                   FAIL on the synthesized netlist     PASS on the block's final netlist
                                           (sha256 4d0185ac), as on the RTL    (``modeswitch-netlist``, 26 s)
``test-modeswitch``                        not run                             PASS, the plain mux and the old
                                                                               clock mux both failed as required
sign-off's crossings alone, with the       FAIL, 10 of 13 items                PASS, 13 of 13 items
entry for KIND of 22eebb1
=========================================  ==================================  ==================================

Retry timer and retraining
--------------------------

Both scenarios run at the end of existing bench runs, since the sign-off
command takes at most twelve runs. A first version as two runs of their own
(``retry_timer``, ``retrain``) failed the design check with "bench/runs: 14
runs (at most 12)" and was folded in before any release run. On the
unmended RTL the runs printed::

  13464.82 ns ERROR retry_timer: RETRY_TIMER 1: RETRY_REQ flits left 2 3 2 3 2 3 2 3 link cycles apart, expected 5 (CYCLES + 4) each
  13758.82 ns ERROR retry_timer: RETRY_TIMER 2: RETRY_REQ flits left 3 3 3 3 3 3 3 3 link cycles apart, expected 6 (CYCLES + 4) each
   5477.40 ns ERROR retrain 0: the block sent 2 RETRY_REQ after phy_link_up rose (link cycles 6 7 after the rise), expected 1
   5477.40 ns ERROR retrain 0: CNT_RETRY went from 4 to 6, expected one more

The timer was cleared by its own expiry and again by the RETRY_REQ sent three
cycles later, so RETRY_TIMER 1 and 2 fired again in between. It now stands
still while a RETRY_REQ waits and restarts when it is sent. A retraining
asked for a RETRY_REQ in every inactive cycle, and the request of the last
one reached the transmitter in the cycle in which it sent the pending one. It
now asks once, in the first inactive cycle. The mode-switch check runs the
bench's rate_change run, so it now also fails on the unmended RTL, at the
retrainings.

Reset sweep
-----------

The sweep holds phy_rate_sel at 1 and asserts rst_core_n alone for 23 ns at
27 points of one phy_lo period against 28 phases of phy_hi. On the unmended
RTL and netlist it printed::

  ERROR: tests/modeswitch/reset_sweep_tb.sv:369: 243 of 756 cases with link clock phases shorter than 500 ps (243 phases in all, 0 unknown edges), shortest 36 ps in case 567: phy_hi offset 750 ps, rst_core_n falling 1 ps after a phy_lo rising edge, at 22392541 ps

On the repaired block's final netlist::

  reset sweep: 756 of 756 cases run, rst_core_n at 27 points of one phy_lo period against 28 phy_hi offsets, held 23000 ps each
  link clock: 19 to 21 periods of phy_hi in each rst_core_n, the first 2991 to 5330 ps after the fall
  FIGURE reset_sweep_min_link_phase_ps 500
  FIGURE reset_sweep_short_cases 0

The asynchronous set and clear of the leg flops started the phy_hi leg while
the phy_lo leg finished its high phase. rst_core_n now enters both legs as a
select through their synchronizers, and the flops have no reset.

ERR_INJ KIND
------------

The crossing list of 22eebb1 names ``u_apb.cfg_inj_kind`` with
``to = ["u_tx_link.inj_kind"]``, the one link register that now takes KIND
with the request. With that list, the unmended block's final layout (a
layout of c590917 at 6 threads) failed::

  fail unlisted/full: 4 crossings with no [[crossing]] entry: u_apb.cfg_inj_kind[1] (apb_clk) to u_tx_link.inj_pend (phy_hi+phy_lo)
      scheme = "?"; from = ["u_apb.cfg_inj_kind"]; to = ["u_tx_link.asm_inj", "u_tx_link.inj_pend"]
  fail qualified/u_apb.cfg_inj_kind: u_apb.cfg_inj_kind, u_tx_link.inj_kind: matches no crossing that an earlier entry has not taken

The repaired block passed all 13 items. The check judges structure only: the
register's enable follows from the synchronized request, and no other link
register reads KIND. A zero-delay simulation cannot show two flops
resolving one changing value differently, so no bench test covers defect 4.

Not run
-------

The unmended side was not laid out for the bench runs, which ran on the RTL
only. The sweep's bad case in ``test-modeswitch`` keeps a copy of the old
clock mux (``tests/modeswitch/clkgen_async_reset.sv``), so the failure stays
reproducible at every commit.
