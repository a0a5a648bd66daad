# ll_port

ll_port is one port's link layer of a multi-socket server node controller. It
moves six message classes between the on-die fabric and a x16 PHY at 16 GT/s
or 11.2 GT/s, packs them into 256-bit flits with CRC-16, keeps every flit until
the partner acknowledges it and replays on error. A shared adaptive credit pool
is spent before each class's two dedicated virtual networks, and home-class
messages leave in per-address arrival order. The block is implemented flat in
ASAP7 at 1.0 GHz, with 48,739 synthesized cells and eight two-clock 128x64
register-file macros, and three modes (full rate, reduced rate, scan shift) on
one layout. A second speed grade runs the core at 1.1 GHz on the same outline
and pins, and a compact derivative runs the same function at 1.0 GHz on an
outline 11% smaller, at 60% starting utilization. A low-power derivative
gates each macro clock pin and the ordering table's age matrix in the block's
slot, and draws 32.0% of the block's power on an idle link.

<img src="doc/figures/layout.png" alt="Final layout of release 1.4, standard cells coloured by unit, macros and keep-out outlined" width="320">

The picture shows the final layout of release 1.4 (run r31, `make picture`),
with standard cells coloured by unit, the 480 spare cells in black and the
eight macros and the keep-out outlined.

## 1. Designs

The repository builds four designs from one RTL, each with its own build and
sign-off folders, and each is signed off. They are laid out anew from the
RTL with the retry timer mended, described below (runs r30 and r31).

| Release | Design | Layout | Sign-off | Verdict |
|---|---|---|---|---|
| 1.4 | `ll_port`, the block at 1.0 GHz with spare cells, on release 1.1's outline and pins | `make eco` | `make signoff-ll_port` | SIGNOFF PASS, 28 passed and record recorded, 10 of 10 own checks (r31) |
| 2.2 | `ll_port_1p1g`, the 1.1 GHz grade on the block's outline and pins | `make grade` | `make signoff-1p1g` | SIGNOFF PASS, 29 passed and record recorded, 14 of 14 own checks (r31) |
| 3.2 | `ll_port_c`, the compact derivative at 60% utilization | `make compact` | `make signoff-c` | SIGNOFF PASS, 29 passed and record recorded, 12 of 12 own checks (r31) |
| 4.2 | `ll_port_lp`, the low-power derivative with gated macro clocks in the block's slot | `make lp` | `make signoff-lp` | SIGNOFF PASS, 29 passed and record recorded, 20 of 20 own checks (r30, the same layout) |

Release 1.4 is release 1.3's RTL with one more defect mended. In releases
1.3 to 4.1, a write of RETRY_TIMER in DISCARD that landed just after a timer
expiry sent two RETRY_REQ flits one link cycle apart. The retry timer now
decides no repeat while a RETRY_REQ waits to be sent. Run r29 shows the
bench's test failing before the mend and passing after it. The flow now also
places the link clock tree's root at the centroid of its registers, which
brought the block's scan_clk in shift back under 350 ps (r30). Releases 2.2,
3.2 and 4.2 are the grade and the derivatives on the same RTL and flow.
Release 1.3 carried release 1.2's change (the clear of the counters by
rst_core_n sets no interrupt bit) in its RTL and mended four defects of every
earlier release (r24). [doc/releases.rst](doc/releases.rst) gives each
release's design, figures and commands.

`make signoff` lays out the four designs and signs them off with their own
checks, and exits non-zero unless every one passes. Its run r31, on a clean
clone of 0c381fe, ended "3 of 4 designs passed": the low-power derivative
passed its closing run but failed its clock-tree check in shift (362.2 ps at
the registers, limit 350 ps), because the link clock root's move made its
tree later. 5cade7a leaves that derivative's root in place, which gives the
layout of r30 (the same DEF by sha256), where `make signoff` on a clean
clone of 7b55628 had passed it with 29 checks and 20 of 20 own checks. The
block, the grade and the compact derivative are those of r31, and laid out
again at 5cade7a they give the same DEFs. `make signoff` was not run again
at 5cade7a.

Releases 1.3 to 4.1 as released build and sign off at commit fe2143b (r25,
r26, r28) and have the retry timer's defect.
Releases 1.1 to 4.0 as released build and sign off at commit c1d5b38, where
`make signoff` ended "5 of 5 designs passed" (r23). Their crossing list
waives ERR_INJ KIND on a reason that their RTL does not meet (r27). Release 1.2's metal ECO
is no longer needed, since its change is in the RTL. Its stage, patches,
scripts and sign-off configuration (`eco/`, `flow/metal_eco.tcl`,
`scripts/eco_map.py`, `scripts/eco_netlist.py`, `tools/eco_tools.mk`,
`signoff/ll_port_eco.toml`, `tests/cases/eco_*`) stay in the tree, outside
the build and CI, and run at c1d5b38 (`make eco-layout`, `make signoff-eco`).

## 2. Tests

CI runs `.ci/run`, which checks that its tools are present and then calls the
test command:

    make check

It runs three lanes side by side, at 5 threads each, and prints each step's
log when all have ended. On a clean clone of 3a921f9 with an empty HOME,
`.ci/run` passed all seven steps in about 22 minutes (10:30:24 to 10:52:17
UTC on 2026-12-26); the commits after it change the README only. The layouts
and sign-off figures below come from 5cade7a and earlier; the commits after
5cade7a change run records, documents and the README only. The lanes run the sign-off command's lock,
design, bench and mutant checks on the RTL, the flow through placement with
its constraint, macro and supply checks, equivalence of the placed netlist
with the RTL, the early sign-off on the placed DEF, the floorplan and scan
check with its bad case, the SLVT script, the synthesis-log check's bad case,
and the document renders of the project and of the low-power derivative's
copy with their bad case. For the 1.1 GHz grade and the compact and
low-power derivatives they run each copy's flow through placement and the
early sign-off on its placed DEF, and the low-power derivative's idle run
with its eight bad cases. The grade's bench, the mode-switch and four-state
checks and the low-power derivative's other bench and power runs run only in
`make signoff` and the designs' own sign-off targets.

## 3. Targets and results

Figures come from the release run r31 (`make signoff` on a clean clone of
0c381fe) for releases 1.4, 2.2 and 3.2, and from r30 (`make signoff` on a
clean clone of 7b55628, the same layout as 5cade7a) for release 4.2. The
grade's targets are those of the block with core_clk at 909 ps, and its
trees keep 15 ps under the insertion limit in full and reduced rate. The
compact derivative's are those of the block at 1.0 GHz, with its own outline
goal and 60% utilization. Release 4.2 is held to the block's targets in the
block's slot, and its power to shares of the block's over the bench's
windows. Timing at the macros and the IR drop rest on the macros'
typical-only Liberty view and are estimates. The table gives each target
against the measured results.

| Target | Limit | 1.4, the block | 2.2, 1.1 GHz grade | 3.2, compact derivative | 4.2, low-power derivative |
|---|---|---|---|---|---|
| Core clock | | 1000 ps | 909 ps | 1000 ps | 1000 ps |
| Function, bench runs | all pass | 12 of 12 | 12 of 12 at 0.909 ns | 12 of 12 | 12 of 12 and the idle run |
| Link utilization, full / reduced rate: the share of link cycles that carry a numbered flit, in each direction, under a load that keeps both directions busy | at least 99% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| Receive latency, uncontended | at most 14 core cycles | 10 | 10 cycles of 909 ps (11 in the grade's own bench run) | 10 | 10 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.6% | 99.8% / 99.6% | 99.8% / 99.6% | 99.8% / 99.6% |
| Mutants, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% | 96.7% / 100% |
| Cells (synthesis) | about 48,000 planned | 48,739 at HOT_DEPTH 28 | 48,865 at 909 ps | 48,739 | 48,582 |
| Die area (outline frozen at RTL freeze) | 26,150 to 26,400 um2 | 26,275.8 um2, 136.998 x 191.797 um, release 1.1's pins | same, with the block's pins (frozen 4 of 4) | 23,377.7 um2, 129.222 x 180.911 um (its own goal, 23,250 to 23,500 um2) | 26,275.8 um2, the block's outline and pins (frozen 4 of 4) |
| Setup at SS, every mode | 0 ps or better | +48.2 ps (full and reduced), +135.9 ps (shift) | +20.6 ps (full and reduced), +279.1 ps (shift) | +60.5 ps (full and reduced), +303.3 ps (shift) | +31.2 ps (full and reduced), +353.4 ps (shift) |
| Hold, every mode and corner | 0 ps or better | +10.7 ps (shift, FF), +11.5 ps (full and reduced, FF) | +10.4 ps (shift, FF), +10.5 ps (full and reduced, FF) | +11.2 ps (shift, FF), +11.9 ps (full and reduced, FF) | +12.2 ps (shift, FF), +12.3 ps (full and reduced, FF) |
| Static IR drop, VDD, 1.5 mW a macro | at most 3% | 2.34% | 2.43% | 2.53% | 2.34% |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean |
| Utilization, after scan swap / final | 52% (floorplan check: within 2 points) | 52.9% / 56.8% | 53.1% / 56.1% | 59.8% / 63.4% (its own rule: 60% within 2 points) | 53.1% / 56.9% |
| Skew per domain | at most 80 ps | 26.1 ps worst (scan_clk, shift) | 47.8 ps worst (scan_clk, shift) | 45.0 ps worst (scan_clk, shift) | 38.0 ps worst (scan_clk, shift) |
| Insertion delay per domain | at most 350 ps (grade: 335 ps in full and reduced) | core_clk 298.4 ps, link 267.9 ps, apb_clk 194.2 ps, scan_clk 328.0 ps in shift | core_clk 312.9 ps, link 251.9 ps, apb_clk 175.7 ps, scan_clk 347.9 ps in shift | core_clk 304.3 ps, link 248.0 ps, apb_clk 185.7 ps, scan_clk 339.1 ps in shift | core_clk 316.9 ps, link 289.9 ps, apb_clk 188.6 ps, scan_clk 349.5 ps in shift |
| Macro clock pins | same limits | at most 310.8 ps (full), 336.9 ps (shift) | at most 294.2 ps (full), 329.2 ps (shift) | at most 298.7 ps (full), 333.5 ps (shift) | at most 320.3 ps (full), 346.0 ps (shift), each through its own gate |
| SLVT share | at most 32% | 1.51% of 62,098 cells (LVT 7.31%) | 1.54% of 61,121 cells (LVT 7.74%) | 0.82% of 60,904 cells (LVT 5.74%) | 0.92% of 62,031 cells (LVT 6.63%) |
| Clock gates on queue and buffer banks | all | 21 of 21 banks | 21 of 21 | 21 of 21 | 21 of 21 banks, the age matrix and 16 of 16 macro pins |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps in 2 rate changes and in 756 resets at reduced rate | the same, core at 909 ps | the same | the same |
| Control outputs known after reset, RTL and final netlist | no X | none | none | none | none |
| Scan chains flushed, final netlist | 16 | 16, the 48 spare flops off the chains | 16 | 16 | 16 |
| Power at SS, sign-off's power_mw, and the span of the `workload` run it covers | recorded | 73.3 mW, the whole run | 75.0 mW, the whole run | 72.8 mW, the whole run | 71.4 mW, the full-rate window alone (4,000 link cycles, 1,606.8 to 5,606.8 ns) |
| Power over the bench's windows, full rate / reduced rate / idle (script, SS) | 4.2: at most 100% / 93% / 50% of the block | 76.1 / 65.2 / 64.0 mW (r31; r30's block: 76.2 / 65.2 / 64.0 mW) | | | 71.4 / 55.4 / 20.5 mW, 93.8% / 84.9% / 32.0% of r30's block |

The runs are listed in [runs/index.rst](runs/index.rst), with a record of each
in [runs/](runs/), and the recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

## 4. Open items

No sign-off item is open, and `signoff/pending` is empty. The known
weaknesses are listed below.

- ERR_INJ KIND's repair has no bench test. A zero-delay simulation cannot
  show two flops resolving one changing value differently, so only sign-off's
  crossing check holds it, by structure. KIND's own entry names the one link
  register that takes it: without that entry the repaired block fails the
  check, and with it the block passes and the unmended one fails (r24, r27).
  That KIND is stable when the link takes it rests on the interface
  specification's rule for writes of KIND.
- The clock mux's synchronizers and enables have no reset, so the link clock
  is undefined at power-up until both PHY clocks run with rst_core_n low
  (Integration notes, section 2.2). The four-state check and the bench start
  them from unknown or random states and pass.
- The retry timer's scenarios cover RETRY_TIMER 1, 2, 3, 4 and 40, and
  writes of 5 and 4 in DISCARD. Those writes all land at one offset from a
  link clock edge (70 ps before it at full rate), and reach every phase of the
  count only because the repeats alternate between 8 and 9 link cycles. They
  run at full rate only, a mix of bits is not simulated, and the scenario's
  check that the writes of 5 met every phase is statistical (r29). The
  rate_change run's own end check compares CNT_RETRY with the RETRY_REQ flits
  that it saw, so it passed on doubled requests; the retrainings added at its
  end catch them.
- The crossing list waives RETRY_TIMER with the other link configuration, on
  the reason that it is written while the link is down, and names no
  register that takes it. The interface specification also defines a write
  in DISCARD, and the RTL compares RETRY_TIMER only for the request register,
  but the crossing check does not hold that by structure.
- In every design's sign-off (r30, r31), the rtl check leaves 55 of about 58,800
  compare points (`u_rx_link.discard`, `u_rx_link.dup_left` and 53 more) to
  20,000 random cycles rather than a proof, as its note says.
- In releases 1.4 to 3.2 the ordering table's age bits (378 flops) sit on the
  free clock with per-bit enables, and the 16 macro clock pins run in every
  cycle. Release 4.2 puts both behind clock gates.
- A stale RETRY message is not screened in the RTL. The ack pointer takes its
  expected number and the credit totals their difference as they come. The
  protocol model shows that an in-order PHY never delivers one, and an
  assertion checks the ack pointer.
- The PHY round trip must be shorter than the shortest hold of a link restart,
  42 ns at full rate and about 49 ns at reduced rate (rst_core_n at its minimum
  length, Integration notes, section 2.3).
- scan_clk in shift comes close to the 350 ps limit: 349.5 ps at a register
  of release 4.2 (r30), 347.9 ps in release 2.2, 339.1 ps in release 3.2 and
  336.9 ps at a macro pin of the block (r31). The shift balance delays the
  earlier trees to within 20 ps of the latest, so a later link tree moves
  every domain in shift. The link clock root is placed at the centroid of its
  registers in releases 1.4 to 3.2 and left in place in release 4.2, where
  the move made the tree later (r31).
- scan_out shows each chain's last flop, which has no reset, so it is unknown
  in a netlist until the first shift or capture. The four-state check counts it
  as test data and prints its unknown bits.
- The full and reduced timing models differ only in the pulse width on phy_hi
  and phy_lo. Both mode constraints define link_hi and link_lo, because the
  case on phy_rate_sel does not reach the leg gates.
- Two mutants of the sample survive, bit 5 of a dedicated pool's credit total
  in ll_crd_xfer, which the arbiter never reads, and the read enable of TX
  FIFO macro 2 stuck on, which changes phy_tx_flit only while phy_tx_vld is
  low. Both are equivalent at every port that the specification defines.
- The reset sweeps over each cycle of a crossing run at full rate only. The
  mode switch's reset sweep covers rst_core_n alone at reduced rate.
- The compact derivative's drop estimate on the floorplan spreads the logic's
  power evenly over the taps (2.52% against sign-off's 2.53% on the final
  layout, r31).
- The compact derivative puts a buffer back at every data input whose buffer
  placement took away. The block and the grade run without that step, as
  their earlier releases did.
- CI places the grade and the derivatives and runs their early sign-offs, but
  not the grade's bench.
- `make signoff` shares the cores out among its sign-off lanes, counts a
  sign-off job as one thread, and allows a lane 16 GB, a figure set from one
  run in which four sign-offs at once ran out of the machine's 47 GB.
- The four-state and mode-switch benches carry the same core-period monitor.
- The power script starts its netlist runs from random register states, so
  its traffic differs slightly from sign-off's. About 490 pins stay without
  activity: the clock ports and generated-clock sources, whose activity the
  timer works out itself, spare-cell outputs and tie cells.
- Each of the idle run's checks has been seen to fail on a bad input (eight
  cases of the plusarg `idle_inject`, r21 on 433b5bc), but the numbered-flit,
  RETRY_REQ, link-down and block link-up checks only beside the check of the
  case that caused them. `lp-bench-same` compares the lines at one seed.
- Release 4.2's idle power keeps sign-off's fixed 1.5 mW a macro, 12 of its
  20.5 mW.
- The release runs r30 and r31 used `--record`, so their record check
  renewed `runs/signoff.csv` rather than comparing with it, and the release
  bars (`signoff run --release`) were not run on their layouts. Releases 1.3
  to 4.1 passed theirs (r28).
- Release 4.2 is signed off by r30, on 7b55628, whose flow differs from
  5cade7a's only in the clock root procedure that leaves its OR in place.
  Its DEF at 5cade7a equals r30's by sha256, but no sign-off ran at 5cade7a.
  Its power shares are against r30's block, which no release keeps (76.2 mW
  full rate, against 76.1 mW for release 1.4).
- The IR drop and the timing of paths at the macros rest on the macros'
  typical-only Liberty view and are estimates. The feed points stand for the
  node controller's bumps on a 50 um grid, an assumption about the top level.

## 5. Tools

The project needs make, Python 3, Verilator, Yosys, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. Synthesis, place and
route, simulation and equivalence run through the tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step
each one runs. The pictures need the klayout module in `$PYTHON_EXE`, and
`make model` needs Debian's rumur.

## 6. Where the detail lives

Each release's design, figures, pictures and commands are in
[doc/releases.rst](doc/releases.rst). The folders hold the following.

| Folder | Content |
|---|---|
| [`doc/`](doc/index.rst) | specification, interface specification, integration notes, design review, releases |
| [`runs/`](runs/index.rst) | the table of runs and their records |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the macro model |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode and of the flow |
| `flow/` | the flow settings and its floorplan, grid, scan, clock and repair hooks, the shared make include of the derived designs, and the power script's targets |
| `eco/` | release 1.2's metal ECO stage, its patches and the erratum to its specification, outside the build (they run at c1d5b38) |
| `grade/` | the 1.1 GHz grade, its make include, its bench patch and bench runs |
| `compact/` | the compact derivative's make include |
| `lp/` | the low-power derivative's RTL, document and bench patches, its make include and bench runs |
| `tools/` | everything that names a tool |
| `scripts/`, `tests/` | own checks and their cases |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
