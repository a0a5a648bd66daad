..
   ==========================================================================
   r29_retry_writes.rst    RETRY_TIMER writes in DISCARD, before and after
   ==========================================================================

=====================================================
r29 RETRY_TIMER writes in DISCARD, before and after
=====================================================

The retry timer of releases 1.3 to 4.1 could send two RETRY_REQ flits one
link cycle apart when RETRY_TIMER was written in DISCARD. The mend and the
bench scenario that shows it are in 7b55628. The scenario ran on both sides
of the mend on 2026-12-26 between 04:50 and 05:05 UTC. The unmended side is a
worktree of 246140e, whose RTL is that of releases 1.3 to 4.1, with the
bench of 7b55628 copied in. The repaired side is the working checkout at
7b55628.

Cause
-----

The timer was held at 0 from the cycle after a decision until its RETRY_REQ
had been sent, but its own expiry was left out of the hold, so that
RETRY_TIMER reached the request register alone. In the expiry cycle the
count stepped to CYCLES + 1, and in the next cycle, while the request waited
in ``u_rx_link.rx_req_retry``, it was still compared with RETRY_TIMER. A
write of 5 that landed between the two cycles, with 4 before it, decided a
second repeat. The transmitter sets its pending request over the clear of
the one it sends, so a second RETRY_REQ left in the next link cycle. The
timer now decides nothing while a request waits in ``rx_req_retry``, in the
transmitter's pending request or in its sent flag, the three link registers
that already held the count at 0.

Test
----

The ``replay`` run's last scenario holds the receiver in DISCARD with
RETRY_TIMER 4 and every RETRY_REQ of the block corrupted on its way to the
partner, then writes 5 and 4 in turn, 480 times, at random waits of 0 to
12 ns. Section 8.3 of the interface specification lets each write be taken
as the old value, the new value or a mix of their bits, so every value taken
is 4 or 5 and no two RETRY_REQ flits may leave less than 8 link cycles
apart. The scenario also requires at least 200 RETRY_REQ and writes of 5 at
each of the 8 link cycles after a RETRY_REQ. With 240 writes, one of eight
seeds caught a single close pair, so the scenario uses 480.

=====================================  ===================================  ===================================
Run                                    Unmended (246140e)                   Repaired (7b55628)
=====================================  ===================================  ===================================
sign-off's bench check                 FAIL, 18 of 19 items, ``replay``:    PASS, 19 of 19 items, 682
(``--only bench``)                     37 pairs 1 link cycle apart          RETRY_REQ 8 or 9 link cycles apart
                                                                            or a count wrap
``bench-run BENCH_TEST=replay``,       FAIL at every seed, 8 to 37 pairs    PASS at every seed, 419 to 777
seeds 1 to 8                           1 link cycle apart                   RETRY_REQ
sign-off's coverage and mutants        not run                              PASS, 3 of 3 and 2 of 2 items, the
                                                                            same two survivors as r25
=====================================  ===================================  ===================================

On the unmended RTL sign-off's bench check printed::

  30469.82 ns ERROR retry_timer_writes: RETRY_REQ flits 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 link cycles apart (37 pairs, second flit at link cycles 15403 15463 15523 ...

That error was the run's only one: its end checks of credits, counters and
scoreboards passed. On the repaired RTL::

  SCENARIO retry_timer_writes: 480 writes of RETRY_TIMER, 5 and 4 in turn, in DISCARD over 15252 link cycles, writes of 5 at 8 of the 8 link cycles of a repeat and of 4 at 9 of 9; 682 RETRY_REQ from the block, at least 8 link cycles apart (328 gaps of 8, 344 of 9, others 1032 1032 1032 1032 1033 1032 ...

The gaps of 1032 and 1033 link cycles are a 4 written over a count of 5,
which delays the next repeat until the 10-bit count wraps, as section 7.9 of
the interface specification gives.

Weaknesses of the test
----------------------

- Each write lands on an apb_clk edge at the same offset from a link clock
  edge (70 ps before it at full rate), so the random wait chooses only the
  link cycle. Every phase of the count is reached because the repeats
  alternate between 8 and 9 link cycles, which the scenario checks for the
  writes of 5 and prints for the writes of 4.
- The phase check is statistical. It passed at every seed tried, but a
  correct design could fail it at an unlucky seed.
- A mix of bits is not simulated, since 4 and 5 differ in bit 0 alone and a
  zero-delay simulation takes the whole value.
- The scenario runs at full rate only, and with 4 and 5 only.
- Gaps other than 8, 9 and a wrap are printed, not failed, unless they are
  below 8.

Not run
-------

The unmended side was not laid out. The layouts of the repaired RTL and
their sign-off are in r30.
