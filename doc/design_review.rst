=====================
ll_port Design Review
=====================

.. sectnum::

Findings
========

The plan of ll_port was reviewed against the requirements before design work,
by reviewers who had no part in it and who worked concrete cases through it.
Findings R1 to R12 come from that review. A second review of the plan as made
exact gave S1 to S4. The protocol models then found six faults in the protocol
as first written and one assumption that it needs, M1 to M7. Every fix is part
of the specification. Every finding is covered by a testbench run
(+test=NAME), a model run (make model, with the name of the run), a directed
case in tests/cases, or a flow or sign-off check.

The findings are listed below.

====  ==============================================  =============  ==============================================  ============================
No.   Failing case                                    Severity       Fix                                             Covered by
====  ==============================================  =============  ==============================================  ============================
R1    A NULL flit returning 2 credits of HOM VN0 and  deadlock       RETRY_REQ and RETRY_ACK carry the expected      +test=replay, end-of-run
      3 acknowledges fails CRC. Replay resends only                  number and 13 running credit totals. The        pool and TX FIFO check, make
      numbered flits with fresh control fields, so                   receiver sets its ack pointer and adds each     model (link, link_both)
      the pool stays short and the ack pointer lags                  pool's difference (spec 7.4).
      for good. About 40 such errors fill the TX
      FIFO.
R2    With errors in both directions, each side's     deadlock,      LLCTRL with a good CRC is always acted on.      make model (link,
      RETRY_REQ fails CRC at the other, which is      duplication    RETRY_ACK carries its start number, and the     link_both), +test=replay
      discarding, and the link stays dead. A                         receiver drops the duplicates it counts from
      RETRY_REQ repeated by the timer also makes the                 it (spec 7.3).
      partner replay flits already accepted, which
      arrive twice.
R3    HOM A1 is released in the cycle in which A2,    deadlock       An entry released in the comparison cycle is    +test=hot_saturation, make
      to the same line, is compared. A2 waits on A1                  left out of the match, and the cycle model      model (cycle and
      for ever, later A messages chain behind it,                    includes this bypass (spec 9.5).                cycle_depth2 pass,
      the table fills and HOM stops.                                                                                 cycle_nobypass and
                                                                                                                     cycle_nobypass_live fail),
                                                                                                                     case ll_model_hot_bypass
R4    With VNA at 0, two DRS headers of vn 0 are      deadlock       The pool is chosen first, and a second header   +test=vn_fallback, make
      paired. The pair costs 3 and the pool holds 2,                 is paired only when that pool covers the pair   model (cycle), case
      so the flit waits for ever and blocks all DRS.                 (spec 6.2).                                     ll_model_vna_same_cycle
R5    The partner sends HF(H1,H2), two data flits,    deadlock       Data entries go on their own list per data      +test=workload,
      HF(H3,H4) and the rest of D2. On one list the                  class in link order, each header takes the      +test=vn_fallback
      egress sends H1, then finds HE34 ahead of D2                   head of its data list, and a register per
      and stops.                                                     class holds a pair's second header (spec 9.4,
                                                                     9.6).
R6    A DRS message frees two ingress entries, so     overflow,      One pulse per message when its last entry       fabric model credit
      one pulse per entry returns 8 credits for 4     throughput     leaves, and 6 entries and 6 credits per class   assertion, +test=workload,
      messages and the next burst overflows. With 4                  (interface 3.3).                                +test=backpressure
      entries the credit loop of 6 to 7 cycles also
      carries too few DRS messages.
R7    rst_phy_n while a DRS pair is in the TX FIFO    data           The arbiter, packer and gearbox are cleared     +test=reset_phy
      and its words are still in the data queue and   corruption     with the link-facing state, and the words owed
      gearbox. After INIT the next DRS pair goes out                 to packed headers are popped and counted (spec
      with the old words.                                            3.2).
R8    The partner's link layer resets alone and       overflow       An INIT received while the link is up clears    +test=init
      advertises 104 VNA credits while the block                     the same state as rst_phy_n (spec 8.3).
      still counts 40 of its own. The block overruns
      the partner and replays stale entries under
      the new numbering.
R9    rst_core_n alone discards HOM headers whose     overflow       The fabric's port logic shares rst_core_n, and  +test=reset_core,
      credits never return, and restarts the block's                 valid, ready and credit outputs are gated by    no-transfer-in-reset
      fab_rx count while the fabric keeps its own.                   the raw reset (spec 3.3, 3.4).                  assertion
      fab_tx_rdy is still high at the first edge of
      the reset, so one transfer goes into logic in
      reset.
R10   In shift, scan_en held at 1 stops the timer at  sign-off       The flow's constraints leave scan_en and        shift hold at FF in make
      every clock gate, so the flow leaves most       failure        scan_mode free, and only the sign-off modes     signoff, scan flush (make -f
      flops untimed and repairs no hold among them.                  apply the case analysis (spec 2.3).             tests/checks.mk scanflush)
      A chain hop then misses hold by about 30 ps at
      FF.
R11   At 115 um by 161 um and 52%, 7,381 um2 is left  target miss    The core is sized with every flop at its scan   floorplan check (make -f
      for cells, but the swap of about 14,000 flops                  cell's area, and 52% is measured after the      flow/flow.mk
      to scan cells adds about 1,020 um2, 5.5                        swap. The flow sizes the die from each          check-floorplan),
      points, before the tree.                                       synthesis (spec 11.1).                          utilization in make signoff
R12   With both macro groups east of the keep-out,    congestion,    Each macro group sits directly north or south   floorplan check, make
      about 29,000 core instances share the east 43%  timing         of the keep-out with its west edge at 0.25 W,   place-global, cell area per
      of the die at about 73% local density, while                   which leaves about 60% of the width for the     region and route overflow in
      the link side is below 30%.                                    core (spec 11.3).                               the runs table
S1    The ack pointer moves by up to 3 per flit and   data           A release pointer steps by one per link cycle   Gray assertion,
      by many on a RETRY message, so several bits of  corruption     towards the ack pointer and crosses instead.    +test=replay,
      its Gray code change at once. The core can                     An assertion checks that one Gray bit changes   +test=rate_change
      sample a wrong pointer and overwrite                           per cycle (spec 7.2).
      unacknowledged slots.
S2    The receiver has accepted 40 to 42 with 3       flit loss      Sending an expected number clears the pending   make model (link,
      acknowledges pending when 43 fails.                            acknowledge count, and RETRY_REQ and RETRY_ACK  link_both), +test=replay
      RETRY_REQ(43) sets the partner's ack pointer                   carry zero ack and credit counts (spec 5.4,
      to 43, and the pending 3 then move it to 46,                   7.2).
      so 43 to 45 are released unreceived.
S3    INITs still in flight when a side comes up are  livelock,      The INIT seen flag. A side comes up on INIT     make model (link),
      taken as a partner reset, and the restart       hang           with the flag at 1 or a good non-INIT flit      +test=init, +test=reset_phy
      repeats. If each side sends INIT only until it                 after an INIT, and while up only an INIT with
      receives one, a single corrupted INIT leaves                   the flag at 0 restarts the link (spec 8.1,
      the partner waiting for ever.                                  8.3).
S4    The port budgets take the clock at the block's  timing         None in the block. Sign-off counts the port     port budgets in make signoff
      pin as reference and leave out up to 350 ps of                 delays from the mean clock arrival at the port
      insertion delay, which the 420 ps fabric                       registers, and the top level aligns its clocks
      output and 570 ps PHY output budgets cannot                    to the block's insertion delay (integration
      absorb.                                                        notes, section 4). Input hold at a minimum
                                                                     delay of 0 needs hold buffers, for which the
                                                                     floorplan leaves room.
M1    A control field on a replayed flit that is      deadlock       A duplicate's payload is dropped and its        make model (link passes,
      dropped as a duplicate is lost. The partner                    control field acted on. The fields of flits     link_dup_control fails),
      filled it in afresh and counted it in its                      dropped in DISCARD stay ignored (spec 7.3).     case ll_model_dup_control,
      totals, so no RETRY exchange restores it, a                                                                    +test=replay
      pool stays short and slots stay unreleased.
M2    A timer-repeated RETRY message could be older   data           The PHY keeps order, so the expected number of  make model (link,
      than what was already applied, move the ack     corruption     a RETRY message lies between the ack and write  link_both), ack window
      pointer back or add a stale credit total.                      pointers and each total differs by less than    assertion
                                                                     128. Setting the ack pointer moves it only
                                                                     forward (spec 7.2).
M3    A CRC error after an INIT was received and      deadlock       The side comes up in DISCARD and sends          make model (link passes,
      before the side is up is ignored. If the flit                  RETRY_REQ with expected number 0, so the        link_init_retry fails), case
      was the partner's first NULL, its credit                       RETRY_ACK restores the credits (spec 8.1).      ll_model_init_crc,
      returns are lost for good.                                                                                     +test=init
M4    A RETRY_ACK that answers a timer-repeated       duplication    A start up to 128 behind the expected number,   make model (link passes,
      request after a whole TX FIFO of 128 flits was                 128 included, is a replay (spec 7.3).           link_window fails), case
      accepted has d = 128. With a window of d < 128                                                                 ll_model_retry_window
      it is ignored, and the replay is accepted a
      second time.
M5    A second RETRY_REQ rewinds the read pointer,    data           The release pointer stops at the read pointer   make model (link passes,
      and a later acknowledge releases a slot that    corruption     as well as at the ack pointer (spec 7.2).       link_release fails), case
      still has to be replayed. The core can write                                                                   ll_model_release_hold,
      it before the replay reads it.                                                                                 +test=replay
M6    A NULL, RETRY_REQ or RETRY_ACK dropped          deadlock,      None in the block. The protocol relies on the   make model (link passes,
      silently loses credits or acknowledges, or      duplication    PHY never dropping a flit silently (spec 8.5,   link_lossy fails), cases
      lets a replay be accepted twice, since nothing                 integration notes, section 2.3).                ll_model_lost_null,
      starts a retry.                                                                                                ll_model_lost_retry_req and
                                                                                                                     ll_model_lost_retry_ack
M7    A link reset that ends with flits in flight     overflow       The shortest hold of the link is 42 ns at       make model (link passes,
      lets a stale INIT with the seen flag at 1                      full rate and about 49 ns at reduced rate       link_short_reset fails),
      bring the reset side up while the partner                      (rst_core_n at its minimum length), and the     case ll_model_short_reset,
      keeps its old credits.                                         PHY round trip must be shorter (spec 3.2,       +test=reset_phy, +test=init
                                                                     integration notes, section 2.3).
====  ==============================================  =============  ==============================================  ============================

The checks in the last column that name neither a run nor a make target are
made in every testbench run. The end-of-run check finds each credit pool back at
its advertised size and the TX FIFO empty. The fabric models assert that credits
never exceed entries and that no transfer completes in reset. The Gray assertion
checks that the release pointer's Gray code changes one bit per cycle, and the
ack window assertion checks that the expected number of each RETRY message lies
between the ack and write pointers. A case named ll_model_NAME restates the
counterexample of a model run at full size, as a directed test.

The 1.1 GHz grade
=================

The plan of the 1.1 GHz speed grade was reviewed in the same way before its
layout began. Its findings are labelled S1 to S5 within this section and are
listed below. Runs r15 and r16 are recorded in the run table, and the make
targets belong to ``make signoff-1p1g``, which ``make signoff`` runs.

====  ==============================================  =============  ==============================================  ============================
No.   Failing case                                    Severity       Fix                                             Covered by
====  ==============================================  =============  ==============================================  ============================
S1    The bench fixes the core period at 1.0 ns and   sign-off       The grade's copy takes one bench patch that     grade-bench-same (same
      ignores the +period_ns that sign-off appends,   failure        sets the core period from +period_ns and        lines at 1.0 ns with and
      so sign-off's bench and power checks, which                    changes nothing else. The bench then runs       without the patch, and its
      need core_clk at the grade's period, fail.                     the grade's own clock ratios.                   bad case), grade-bench,
                                                                                                                     sign-off bench and power in
                                                                                                                     r16
S2    Fabric budgets scaled with the period give the  constraints    The grade is 1.1 GHz (909 ps), and every port   sign-off sdc, constrained
      block time that the top level does not have,    too kind       budget stays in nanoseconds (500 ps in, 550 ps  and slack on the grade in
      since the crossbar is wire across the die.                     out for the fabric).                            r16
S3    1.1 placed at 53.0% against the floorplan       target miss    Vt changes, which keep the footprint, come      floorplan check on the
      check's 54%, and the patched RTL synthesizes                   before sizing, and sizing is held to about      grade's placement and final
      to more cells, so little area is left for                      250 um2 of added area.                          layout, area and Vt mix in
      sizing on the frozen outline.                                                                                  r16
S4    Every shift tree is balanced to the link        target miss    The 15 ps margin under 350 ps applies in full   clock-tree check on the
      tree's path through the scan mux, the leg                      and reduced rate; shift keeps 350 ps with its   grade (335 ps in full and
      gate and the OR, so a 15 ps margin in shift                    margin reported.                                reduced, 350 ps in shift),
      is out of reach (341.0 ps in 1.1).                                                                             r15, r16
S5    New trees move the interfaces' mean clock       integration    The grade's means, timing models, power and     integration notes, section
      arrivals, to which the top level aligns, and                   drop go to the integrator, and the macros       8; floorplan check against
      moved macros break the floorplan rule.                         keep release 1.1's places.                      1.1's macros and
                                                                                                                     test-grade-macros; frozen
                                                                                                                     pins in r16
====  ==============================================  =============  ==============================================  ============================

Compact derivative
------------------

The plan for the compact derivative (ll_port_c, 60% on a 23,370 um2
outline) was reviewed in the same way before its layout began. Its
findings are labelled C1 to C4. The derivative's trials are recorded in run
r17, and the make targets belong to ``make signoff-c``, which ``make
signoff`` runs.

====  ==============================================  =============  ==============================================  ============================
No.   Failing case                                    Severity       Fix                                             Covered by
====  ==============================================  =============  ==============================================  ============================
C1    At release 1.1's phase the 50 um bump grid      target miss    The bump grid is centred on the die, so that    test-compact-feeds (6 pads
      loses its top row of pads on the shorter die,   (static drop)  12 whole pads lie on it. The feed script takes  at 1.1's phase, fewer than
      and the receive macros lie far from the                        only whole pads on the die and on their strap,  the 12 planned), the feed
      remaining feeds, so the drop rises past 3%.                    prints the count and stops below the planned    count in the floorplan log,
                                                                     count. The drop is estimated on the floorplan   drop-estimate (2.52% /
                                                                     with release 1.1's power before placement.      2.49%; test-compact-drop:
                                                                                                                     4.47% at 1.1's phase),
                                                                                                                     sign-off ir in r17
C2    No global-route overflow at all is a gate that  schedule,      Overflow is read by layer and place at every    make congestion and
      neither release met, so every trial would stop  false miss     trial. Detailed routing starts with at most     test-congestion, the
      before routing.                                                the grade's 201 tracks and none in front of a   overflow table of each
                                                                     macro pin edge or along the keep-out, and the   trial in r17
                                                                     layout is judged by router violations, opens
                                                                     and shorts.
C3    A fallback outline about 5% larger places near  unlisted miss  If the fallback is taken, both the die area     not needed: r17 placed at
      57%, outside the floorplan check's 60% within                  goal and the utilization item stand in the      59.7% and closed on the
      two points.                                                    pending list with their figures and cause.      planned outline
C4    The requirements' 52% must stay the rule of     requirements   The specification states that 52% stays the     specification, floorplan,
      the released port and its grade.                               rule of ll_port and its grade, and that 60% is  outline of the compact
                                                                     the derivative's own outline.                   derivative
====  ==============================================  =============  ==============================================  ============================

Low-power derivative
--------------------

The plan for the low-power derivative (ll_port_lp, release 1.2's function
with gated macro clocks and age matrix in release 1.1's slot) was reviewed in
the same way before its RTL was written. Its findings are labelled L1 to L5.
The derivative's trials are recorded in run r19, and the make targets belong
to ``make signoff-lp``, which ``make signoff`` runs.

====  ==============================================  =============  ==============================================  ============================
No.   Failing case                                    Severity       Fix                                             Covered by
====  ==============================================  =============  ==============================================  ============================
L1    No kit clock gate meets both the shift          sign-off       Release 1.1's 16 leaf drivers (BUFx12f, LVT,    sign-off's gating checks in
      insertion and the enable budget as the plan                    30.4 ps into 25 fF at SS) were read first.      every mode and corner, the
      argued them: ICGx5 adds 11 to 28 ps to the                     The gate is ICGx8DC in SLVT (27.3 ps, enable    clock-tree check at the 16
      macro pins, and ICGx8DC has 108 to 115 ps of                   setup about 61 ps), placed as the pin's leaf.   macro pins (make clock-tree
      enable setup at SS one stage ahead of the                      Release 1.1's slack into the macro enables      on the derivative's layout),
      macro pin.                                                     (at least 135 ps) left room for every enable    r19
                                                                     in the same cycle.
L2    Opening a gate one cycle early, the plan's      target miss    Every gate opens exactly in the cycle of its    the power script's
      fallback, gates no idle cycle at reduced rate.                 access, and no access moves, so the receive     reduced-rate window
                                                                     latency stays at 10 core cycles.                (make power-compare), the
                                                                                                                     bench's latency figure
L3    The size limit allows 1.5 times ``cells``,      limits too     No change. The derivative's synthesized count   sign-off's record check
      144,000 cells.                                  kind           is recorded in runs/signoff.csv, which holds    against runs/signoff.csv
                                                                     it within 2%.
L4    Power averaged over whole runs credits the      targets too    Every power figure is taken over a window of    sign-off's power over the
      gated design with the idle phases.              kind           steady traffic that the bench prints. Release   workload window, make
                                                                     1.1 is measured by the same script over the     power-compare and its bad
                                                                     same windows.                                   cases
L5    The die area goal admits a die 0.5 um wider     limits too     Sign-off's frozen table holds outline, ports,   sign-off's frozen check,
      than release 1.1's slot.                        kind           pins and pin order against release 1.1's        test-lp-macros
                                                                     final DEF, and the floorplan check holds each
                                                                     macro to its place there.
====  ==============================================  =============  ==============================================  ============================
