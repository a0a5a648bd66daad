# ll_port

ll_port is one port's link layer of a multi-socket server node controller. It
moves six message classes between the on-die fabric and a x16 PHY at 16 GT/s
or 11.2 GT/s, packs them into 256-bit flits with CRC-16, keeps every flit until
the partner acknowledges it and replays on error. A shared adaptive credit pool
is spent before each class's two dedicated virtual networks, and home-class
messages leave in per-address arrival order. The block is implemented flat in
ASAP7 at 1.0 GHz, with 48,478 synthesized cells and eight two-clock 128x64
register-file macros, and three modes (full rate, reduced rate, scan shift) on
one layout. A second speed grade runs the core at 1.1 GHz on the same outline
and pins, and a compact derivative runs release 1.2's function at 1.0 GHz on
an outline 11% smaller, at 60% starting utilization. A low-power derivative
gates each macro clock pin and the ordering table's age matrix in release
1.1's slot, and draws 31.5% of release 1.1's power on an idle link.

<img src="doc/figures/layout.png" alt="Final layout of release 1.1, standard cells coloured by unit, macros and keep-out outlined" width="320">

The picture shows the final layout of release 1.1 (run r11, `make picture`),
with standard cells coloured by unit, the 480 spare cells in black and the
eight macros and the keep-out outlined.

## 1. Designs

The repository builds five designs, each with its own build and sign-off
folders, and each is signed off. Release 1.2, open on one item since its
release, passed in r22 on 433b5bc: its layout is unchanged, and its sign-off
now reads the ECO's logical netlist (release 1.1's synthesis with the
change) as the synthesized netlist.

| Release | Design | Layout | Sign-off | Verdict |
|---|---|---|---|---|
| 1.1 | `ll_port`, the block at 1.0 GHz with spare cells | `make eco` | `make signoff-ll_port` | SIGNOFF PASS, 29 passed (r11, r20, r23) |
| 1.2 | `ll_port_eco`, a metal-only ECO on 1.1 | `make eco-layout` | `make signoff-eco` | SIGNOFF PASS, 29 passed, and 12 of 12 own checks (r22), 30 passed (r23); with `--release` SIGNOFF PASS, 30 passed (r22). SIGNOFF OPEN on equiv in r13 and r20 |
| 2.0 | `ll_port_1p1g`, the 1.1 GHz grade on 1.1's outline and pins | `make grade` | `make signoff-1p1g` | SIGNOFF PASS, 28 passed (r16), 30 passed (r20, r23) |
| 3.0 | `ll_port_c`, the compact derivative at 60% utilization | `make compact` | `make signoff-c` | SIGNOFF PASS, 29 passed (r18), 30 passed (r20, r23) |
| 4.0 | `ll_port_lp`, the low-power derivative with gated macro clocks on 1.1's outline | `make lp` | `make signoff-lp` | SIGNOFF PASS, 29 passed, and 20 of 20 own checks (r20), 30 passed and 20 of 20 (r23) |

`make signoff` rebuilds releases 1.1 to 4.0 from a clean checkout, signs them
off with their own checks and exits non-zero unless every one passes. Its
last run (r23, on a clean clone of 9a557a6, 144 minutes) rebuilt all five
DEFs as released and ended "5 of 5 designs passed", each record check
agreeing with `runs/signoff.csv`. The run before it (r20) had ended "4 of 5",
with release 1.2's equiv open.

## 2. Tests

CI runs `.ci/run`, which checks that its tools are present and then calls the
test command:

    make check

It runs three lanes side by side, at 5 threads each, and prints each step's
log when all have ended. On a clean clone of 8c6105d with an empty HOME,
`.ci/run` passed all seven steps in about 20 minutes (05:01:15 to 05:20:46
UTC on 2026-12-25), with the low-power derivative placed and its early
sign-off run on the placed DEF. The lanes run the sign-off command's lock,
design, bench and mutant checks on the RTL, the flow through placement with its
constraint, macro and supply checks, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, the floorplan and scan check with
its bad case, the SLVT script, and the document renders of the project and
of each release's copy with their bad cases. For the 1.1 GHz grade and the
compact and low-power derivatives they run each copy's flow through placement
and the early sign-off on its placed DEF, and the low-power derivative's idle
run with its eight bad cases. The grade's bench and the low-power
derivative's other bench and power runs run only in `make signoff-1p1g` and
`make signoff-lp`.

## 3. Targets and results

Figures come from the release runs, each from a clean checkout with an empty
build folder: r11 for release 1.1 (`make signoff` on db7b66a), r13 for
release 1.2 (`make signoff-eco` on 123a291, whose layout figures equal those
of r12 on 00a3e59, and r22 on 433b5bc for its synthesized cells and
verdict), r16 for release 2.0 (`make signoff` on 11a5440) and r18
for release 3.0 (`make signoff` on a79f4ba, whose derivative repeats the
layout of r17's last trial), and r20 for release 4.0 (`make signoff` on db0806a, whose derivative repeats
the layout of r19's second trial, with the power script's windows of r19). A figure that no run recorded for 1.1 is from r09
(release 1.0), whose RTL and bench 1.1 keeps, and says so. The grade's targets
are those of 1.1 with core_clk at 909 ps, and its trees keep 15 ps under the
insertion limit in full and reduced rate. The derivative's are those of 1.1 at
1.0 GHz, with its own outline goal and 60% utilization. Release 4.0 is held to
1.1's targets on 1.1's outline, and its power to shares of 1.1's over the
bench's windows. Timing at the macros and the IR drop rest on the macros' typical-only
Liberty view and are estimates. The table gives each target against the
measured results.

| Target | Limit | 1.1 | 1.2 | 2.0, 1.1 GHz grade | 3.0, compact derivative | 4.0, low-power derivative |
|---|---|---|---|---|---|---|
| Core clock | | 1000 ps | 1000 ps | 909 ps | 1000 ps | 1000 ps |
| Function, bench runs | all pass | 12 of 12 (r11) | 12 of 12, the `apb` run with the two new tests | 12 of 12 at 0.909 ns, the `apb` run as in 1.2 | 12 of 12, the `apb` run as in 1.2 | 12 of 12 and the idle run (r19) |
| Link utilization, full / reduced rate | at least 99% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) (r09) | 10 | 10 cycles of 909 ps (r18; 11 at 910 ps in r16) | 10 | 10 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.6% (r09) | 99.8% / 99.6% | 99.8% / 99.6% | 99.8% / 99.6% | 99.8% / 99.6% |
| Mutants, all / control | 85% / 70% | 93.3% / 100% (r09) | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% | 96.7% / 100% |
| Cells (synthesis) | about 48,000 planned | 48,478 at HOT_DEPTH 28 | 48,490, 1.1's and the ECO's 12 (r22; the resynthesis that finds the change has 49,244) | 49,400 at 909 ps | 49,244 | 49,279 |
| Die area (outline frozen at RTL freeze) | 26,150 to 26,400 um2 | 26,275.8 um2, 136.998 x 191.797 um | same | same, with 1.1's pins (frozen 4 of 4) | 23,377.7 um2, 129.222 x 180.911 um (its own goal, 23,250 to 23,500 um2) | 26,275.8 um2, 1.1's outline and pins (frozen 4 of 4) |
| Setup at SS, every mode | 0 ps or better | +71.7 ps | +45.2 ps (full and reduced), +337.3 ps (shift) | +29.7 ps (full and reduced), +180.0 ps (shift) | +80.4 ps (full and reduced), +329.0 ps (shift) | +76.1 ps (full and reduced), +279.7 ps (shift) |
| Hold, every mode and corner | 0 ps or better | +12.0 ps (FF) | +12.0 ps (FF) | +7.9 ps (shift, FF), +12.6 ps (full and reduced, FF) | +13.1 ps (FF) | +11.3 ps (FF) |
| Static IR drop, VDD, 1.5 mW a macro | at most 3% | 2.34% | 2.34% | 2.42% | 2.54% | 2.34% |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean |
| Utilization, after scan swap / final | 52% (floorplan check: within 2 points) | 53.0% / 56.6% | 56.6% final | 53.1% / 56.8% | 59.7% / 64.3% (its own rule: 60% within 2 points) | 53.2% / 57.0% |
| Skew per domain | at most 80 ps | 30.4 ps worst (scan_clk, shift) | 30.4 ps | 26.7 ps worst (scan_clk, shift) | 30.7 ps worst (scan_clk, shift) | 36.0 ps worst (scan_clk, shift) |
| Insertion delay per domain | at most 350 ps (grade: 335 ps in full and reduced) | core_clk 304.7 ps, link 276.3 ps, apb_clk 213.8 ps, scan_clk 341.0 ps in shift | core_clk 304.7 ps, link 276.2 ps, apb_clk 213.8 ps, scan_clk 341.0 ps | core_clk 325.3 ps, link 258.4 ps, apb_clk 198.9 ps, scan_clk 335.0 ps in shift | core_clk 314.6 ps, link 261.1 ps, apb_clk 179.1 ps, scan_clk 333.5 ps in shift | core_clk 314.7 ps, link 280.5 ps, apb_clk 193.4 ps, scan_clk 341.6 ps in shift |
| Macro clock pins | same limits | at most 346.2 ps (shift) | same layout, clock tree frozen | at most 322.1 ps (full), 331.9 ps (shift) | at most 316.8 ps (full), 338.1 ps (shift) | at most 301.2 ps (full), 338.5 ps (shift), each through its own gate |
| SLVT share | at most 32% | 0.65% of 61,752 cells | 0.65% | 0.93% of 63,203 cells (LVT 7.59%) | 0.69% of 62,574 cells (LVT 6.08%) | 1.03% of 62,925 cells (LVT 6.53%) |
| Clock gates on queue and buffer banks | all | 21 of 21 banks | 21 of 21 | 21 of 21 | 21 of 21 | 21 of 21 banks, the age matrix and 16 of 16 macro pins |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps, no flit lost (r09) | 500 ps, 2 rate changes | 500 ps, 2 rate changes (core at 1.0 ns) | 500 ps, 2 rate changes | 500 ps, 2 rate changes |
| Control outputs known after reset, RTL and final netlist | no X | none | none | none | none | none |
| Scan chains flushed, final netlist | 16 | 16 | 16, the 48 spare flops off the chains | 16 | 16 | 16 |
| Power at SS, sign-off's power_mw, and the span of the `workload` run it covers | recorded | 73.4 mW, the whole run | 73.4 mW, the whole run | 75.6 mW, the whole run | 73.7 mW, the whole run | 71.1 mW, the full-rate window alone (4,000 link cycles, 1,606.8 to 5,606.8 ns) |
| Power over the bench's windows, full rate / reduced rate / idle (script, SS) | 4.0: at most 100% / 93% / 50% of 1.1 | 76.2 / 65.3 / 63.9 mW (r19) | | | | 71.1 / 55.0 / 20.1 mW, 93.3% / 84.3% / 31.5% of 1.1 |

The runs are listed in [runs/index.rst](runs/index.rst), with a record of each
in [runs/](runs/), and the recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

## 4. Open items

No sign-off item is open, and `signoff/pending` is empty. The known
weaknesses are listed below.

- Release 1.2 was released with equiv open (r13): with the resynthesis of the
  patched RTL as reference, sign-off's prover left 29 registers behind the
  receive CRC-16 check undecided (again in r18 and r20), since the layout
  keeps 1.1's XOR trees. Its sign-off now reads the ECO's logical netlist,
  which `scripts/eco_netlist.py` builds from 1.1's synthesis and the ECO's
  plan, and passed (r22). The release commit 123a291 itself still gives
  SIGNOFF OPEN.
- In every design's sign-off (r20, r22), the rtl check leaves 45 of about
  58,800 compare points (`u_rx_link.discard`, `u_rx_link.dup_left` and 42
  more) to 20,000 random cycles rather than a proof, as its note says.
- In releases 1.1 to 3.0 the ordering table's age bits (378 flops) sit on the
  free clock with per-bit enables, and the 16 macro clock pins run in every
  cycle. Release 4.0 puts both behind clock gates.
- A stale RETRY message is not screened in the RTL. The ack pointer takes its
  expected number and the credit totals their difference as they come. The
  protocol model shows that an in-order PHY never delivers one, and an
  assertion checks the ack pointer.
- The PHY round trip must be shorter than the shortest hold of a link restart,
  42 ns at full rate and about 49 ns at reduced rate (rst_core_n at its minimum
  length, Integration notes, section 2.3).
- In release 1.1, rst_core_n alone raises interrupt bits for counters that it
  clears from a non-zero value. Release 1.2 mends it.
- Release 1.1's bench lets through a mutant that inverts the enable of slot 2's
  clock gate in `u_tx_pack` (drawn in r12's sample, not in 1.1's). It only
  moves CNT_TX_DISCARD at a link restart, which that bench holds to bounds.
  Release 1.2's bench catches it with a
  link restart after a drain (r13), and 1.1's bench is left as released.
- In 1.1, scan_clk's insertion in shift is 341.0 ps and its latest macro pin
  346.2 ps, within 350 ps but over the 335 ps aim (r11).
- scan_out shows each chain's last flop, which has no reset, so it is unknown
  in a netlist until the first shift or capture. The four-state check counts it
  as test data and prints its unknown bits.
- The full and reduced timing models differ only in the pulse width on phy_hi
  and phy_lo. Both mode constraints define link_hi and link_lo, because the
  case on phy_rate_sel does not reach the leg gates.
- Two mutants of release 1.0's sample survive, bit 5 of a dedicated pool's
  credit total in ll_crd_xfer, which the arbiter never reads, and the read
  enable of TX FIFO macro 2 stuck on, which changes phy_tx_flit only while
  phy_tx_vld is low. Both are equivalent at every port that the specification
  defines.
- The reset sweeps over each cycle of a crossing run at full rate only.
- Release 2.0 was signed off in r16 with its four-state and mode-switch checks
  at 1.0 ns and its bench at 910 ps. In r18 both ran at exactly 909 ps and
  passed, and the latency figure moved from 11 to 10 cycles, which sign-off's
  record check failed until it was recorded again.
- The grade's hold slack in shift is +7.9 ps at FF (+12.0 ps in 1.1). Its
  global route handed 115 tracks of overflow to detailed routing (201 in the
  first route, against 1 and 3 in 1.1), all in one column of the transmit
  ingress, where placement set the header and data entries further apart than
  in 1.1 (r17). Detailed routing cleared it with no violation, and the layout
  stays as released.
- The derivative's drop estimate on the floorplan spreads the logic's power
  evenly over the taps (2.52% against sign-off's 2.54% on the final layout,
  r17).
- The derivative puts a buffer back at every data input whose buffer placement
  took away (four fabric inputs in r17). Releases 1.1 and 2.0 run without that
  step to keep their DEFs, and the grade's one such input (fab_tx_dat[50])
  meets hold.
- CI places the grade and the derivative and runs their early sign-offs, but
  not the grade's bench.
- `make signoff` shares the cores out among its sign-off lanes, counts a
  sign-off job as one thread, and allows a lane 16 GB, a figure set from one
  run in which four sign-offs at once ran out of the machine's 47 GB.
- The four-state and mode-switch benches carry the same core-period monitor.
- The power script starts its netlist runs from random register states, so
  its traffic differs slightly from sign-off's (3,466 against 3,434 messages
  in the workload run). About 490 pins stay without activity: the clock
  ports and generated-clock sources, whose activity the timer works out
  itself, spare-cell outputs and tie cells.
- Each of the idle run's checks has been seen to fail on a bad input (eight
  cases of the plusarg `idle_inject`, r21 on 433b5bc), but the numbered-flit,
  RETRY_REQ, link-down and block link-up checks only beside the check of the
  case that caused them. `lp-bench-same` compares the lines at one seed.
- Release 4.0's idle power keeps sign-off's fixed 1.5 mW a macro, 12 of its
  20.1 mW.
- `make docs` (in `make check`) renders every document of the project and of
  the copies of releases 1.2 to 4.0 with docutils 0.19 and fails on any
  warning. In r21 it showed one malformed row in the specification's
  reset-cases table, in the copies as released: the row on discards at a
  quiet link restart, which release 1.2's bench patch adds, stood one
  character left of its columns ("Malformed table. Text in column margin in
  table line 58"). The bench patch is locked and stays as released:
  `eco/doc_errata.patch`, applied after it in every copy, moves the row into
  its columns, and every copy then renders without a warning (r21). The
  release commits keep the old row.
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
| `eco/` | release 1.2, its patches, the erratum to its specification and the ECO stage |
| `grade/` | the 1.1 GHz grade, its make include, its bench patch and bench runs |
| `compact/` | the compact derivative's make include |
| `lp/` | the low-power derivative's RTL, document and bench patches, its make include and bench runs |
| `tools/` | everything that names a tool |
| `scripts/`, `tests/` | own checks and their cases |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
