# ll_port

ll_port is one port's link layer of a multi-socket server node controller. It
moves six message classes between the on-die fabric and a x16 PHY at 16 GT/s
or 11.2 GT/s, packs them into 256-bit flits with CRC-16, keeps every flit until
the partner acknowledges it and replays on error, and spends a shared adaptive
credit pool before each class's two dedicated virtual networks. Home-class
messages leave in per-address arrival order. The block is implemented flat in
ASAP7 at 1.0 GHz, with 48,478 synthesized cells and eight two-clock 128x64
register-file macros, and three modes (full rate, reduced rate, scan shift) on
one layout. A second speed grade runs the core at 1.1 GHz on the same
outline and pins, and a compact derivative runs release 1.2's function at
1.0 GHz on an outline 11% smaller, at 60% starting utilization.

<img src="doc/figures/layout.png" alt="Final layout, standard cells coloured by unit, macros and keep-out outlined" width="428">

The picture shows the final layout of release 1.1 (run r11, `make picture`):
standard cells coloured by unit, the 480 spare cells in black, the eight
macros and the 20 x 20 um keep-out outlined, routing left out. The RX buffer
macros sit north and the TX FIFO macros south of the keep-out, with the PHY
on the west edge, the fabric on the east edge and APB on the north edge.

**Status: release 1.1 signed off; release 1.2 (metal ECO) built, with one
sign-off item open as a tool limitation; release 2.0, the 1.1 GHz grade,
signed off at 909 ps; release 3.0, the compact derivative at 60% on a
23,378 um2 outline, signed off (r18).**

The repository holds no release tags, so each release is named by its
commit and the run that judged it. Its records are in `runs/`.

| Release | What it is | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | the block at 1.0 GHz | ba82e8c | r09 | SIGNOFF PASS, 29 passed |
| 1.1 | 480 spare cells, the keep-out open in the abstract with a monitor corridor | db7b66a | r11 | SIGNOFF PASS, 29 passed |
| 1.2 | rst_core_n's counter clear no longer sets IRQ_STATUS bits, as a metal-only ECO on 1.1 | 123a291 | r13 | SIGNOFF OPEN, 28 passed, equiv open (tool) |
| 2.0 | the 1.1 GHz grade (`ll_port_1p1g`) with release 1.2's function on 1.1's outline and pins; 1.1 and 1.2 rebuilt unchanged | 11a5440 | r16 | SIGNOFF PASS, 28 passed; `--release`: SIGNOFF PASS, 30 passed |
| 3.0 | the compact derivative (`ll_port_c`) with release 1.2's function at 1.0 GHz on a 60% outline; 1.1, 1.2 and 2.0 rebuilt to their DEFs | a79f4ba | r18 | SIGNOFF PASS, 29 passed; `--release`: SIGNOFF PASS, 30 passed |

The repository builds four designs, each with its own build and sign-off
folders. `make signoff` lays them out one after another at 8 threads each,
which their released DEFs need, then signs them off in two lanes side by
side (releases 1.1 and 1.2 in one, the derivative and the grade in the
other) with half the machine's cores each, prints each design's verdict and
own checks, and exits non-zero unless every one passes, so release 1.2's
open item makes it fail. Four sign-offs at once ran the machine out of
memory, since the sign-off command itself holds 6 to 7 GB.

| Design | Sign-off configuration | Layout | Sign-off and own checks |
|---|---|---|---|
| release 1.1, `ll_port` at 1.0 GHz | `signoff/ll_port.toml` | `make eco` (the final layout, hold ECO included) | `make signoff-ll_port` |
| release 1.2, `ll_port_eco` | `signoff/ll_port_eco.toml` | `make eco-layout` | `make signoff-eco` |
| release 2.0, `ll_port_1p1g` at 1.1 GHz | `signoff/ll_port_1p1g.toml` | `make grade` | `make signoff-1p1g` |
| release 3.0, `ll_port_c`, the compact derivative | `signoff/ll_port_c.toml` | `make compact` | `make signoff-c` |

- Release 1.1 signed off with `SIGNOFF PASS ll_port: 29 passed` (r11) and
  every own check passed on its layout. On the commit of release 2.0 it is
  rebuilt to the same DEF (sha256 f189f0314518, r16).
- Release 1.2 ended `SIGNOFF OPEN ll_port_eco (not signed off): 28 passed;
  open: equiv` (r13). `equiv` is open as a tool row in `signoff/pending`:
  sign-off's prover leaves 29 registers behind the receive CRC-16 check
  undecided, because the ECO's netlist keeps 1.1's XOR trees and the
  resynthesis of the patched RTL builds them differently (2,252 XOR and XNOR
  cells in all of 1.1's synthesis, 1,918 in the patched copy's). The flow's
  own equivalence check proves the two netlists equivalent and stands in.
  Release 1.2 is therefore not signed off. On the commit of release 2.0 its
  ECO gives the same DEF as r13 (sha256 5b36a8b2e507, r16), and so it does
  on the commit of release 3.0 (r18), where the prover, tried again, left
  the same 29 registers undecided.
- Release 2.0 is the 1.1 GHz grade. `make signoff` from a clean checkout
  of 11a5440 gave `SIGNOFF PASS ll_port_1p1g: 28 passed` with 14 of 14 own
  checks, beside 1.1's PASS and 1.2's OPEN, in 73 minutes (r16). The
  release bars on the same checkout and layout ended
  `SIGNOFF PASS ll_port_1p1g: 30 passed; not applicable: antenna, rebuilt, levels, faults`.
  On the commit of release 3.0 it rebuilt to the same DEF (sha256
  7c23cf449346, r18), and its sign-off passed 29 checks but failed record
  on one figure: with the bench's core clock now exactly 909 ps instead of
  910 ps, the receive latency reads 10 cycles where r16 recorded 11. A sign-off of
  the grade with `--record` on r18's layout, from a second clean clone
  beside the lock, then recorded 10 cycles and 75.7 mW and ended `SIGNOFF
  PASS ll_port_1p1g: 29 passed` (r18).
- Release 3.0 is the compact derivative. `make signoff
  COMPACT_SIGNOFF_ARGS=--record` from a clean checkout of a79f4ba beside the
  lock gave `SIGNOFF PASS ll_port_c: 29 passed` with 11 of 11 own checks in
  101 minutes (r18), and the release bars on the same checkout and layout
  ended `SIGNOFF PASS ll_port_c: 30 passed; not applicable: antenna, rebuilt, levels, faults`. Releases 1.1, 1.2 and 2.0 rebuilt to the DEFs of
  r11, r13 and r16 in the same run.

## Release 3.0: the compact derivative

<img src="doc/figures/layout_c.png" alt="Final layout of the compact derivative, standard cells coloured by unit, macros and keep-out outlined" width="428">

The compact derivative (`ll_port_c`) is release 1.2's function with the
clocks, modes, corners and port budgets of release 1.1 at 1.0 GHz, on a
129.222 x 180.911 um outline (23,377.7 um2) sized for 60% starting
utilization, for a node controller with a smaller slot per port. The 52%
of the requirements stays the rule of `ll_port` and its grade; 60% is the
derivative's own outline (specification, floorplan). It does not drop into
release 1.1's floorplan: the top level takes its own abstract, pins and
models. Make applies `eco/rtl.patch`, `eco/doc.patch` and `eco/bench.patch`
to a copy under `build/compact/project` and lays it out with
`flow/config_c.mk` and the 1.0 GHz constraints.

- Floorplan. Release 1.1's rules on the smaller core: two lanes, the 20 x
  20 um keep-out at (0.25 W, H/2 - 10 um) with the monitor corridor, each
  macro group flush with its core edge. Every signal pin keeps its edge,
  layer and order from release 1.1, spread over the shorter edges
  (`flow/pins_c.tcl`, from `make compact-pins`); sign-off's frozen table
  holds ports and pin order against 1.1's final DEF.
- Power. Release 1.1's grid, with the 50 um bump grid centred on the die so
  that 12 whole pads lie on it. The feed script counts the pads and stops
  below 12 (`test-compact-feeds`: 6 at release 1.1's phase). The drop is
  estimated on the floorplan before placement (`make drop-estimate`).
- Closure. Global-route overflow is mapped by layer and region at every
  trial (`make congestion`), and detailed routing starts only when the map
  passes: at most 201 tracks, none in front of a macro pin edge or along the
  keep-out. Three fixes, each from a failing check, closed the layout (run
  r17): every data input gets its port buffer back before the port nets
  are held, the grade's two clock-tree settings, and clock trunks routed
  from M5 up.

The derivative's figures from its release run r18 (commit a79f4ba, the
layout of r17's fourth trial), against release 1.1 (r11):

| Figure | 1.1 | Compact derivative |
|---|---|---|
| Die, core utilization at placement / final | 26,275.8 um2, 53.0% / 56.6% | 23,377.7 um2, 59.7% / 64.3% |
| Global-route overflow, first route | 3 tracks | 0 |
| Setup at SS / hold at FF | +71.7 / +12.0 ps | +80.4 / +13.1 ps |
| Insertion, core_clk in full / scan_clk in shift | 304.7 / 341.0 ps | 314.6 / 333.5 ps |
| Static drop VDD / VSS (floorplan estimate) | 2.34% / 2.24% | 2.54% / 2.50% (2.52% / 2.49%) |

## Release 2.0: the 1.1 GHz grade

<img src="doc/figures/layout_1p1g.png" alt="Final layout of the 1.1 GHz grade, standard cells coloured by unit, macros and keep-out outlined" width="428">

The grade (`ll_port_1p1g`) runs core_clk at 909 ps and keeps every other
clock and every port budget of release 1.1. The fabric's 500 ps in and
550 ps out stay, since they are wire across the die. Its function is
release 1.2's. Make applies `eco/rtl.patch`, `eco/doc.patch`,
`eco/bench.patch` and `grade/bench.patch` to a copy of the project under
`build/grade/project` and runs the copy's flow there with the grade's
settings (`flow/config_1p1g.mk`) and constraints
(`constraints/ll_port_1p1g_*.sdc`), so the released files stay as they are.

- Constraints. The core period comes from `constraints/ll_port_period.sdc`,
  1000 ps unless a grade's files set it. Release 1.1's mode and flow
  constraints read exactly the values that they read before (written out by
  the timer and compared). In the grade the crossings with core_clk, the
  asynchronous inputs and the raw-reset bounds follow the 909 ps period.
- Floorplan. Release 1.1's outline, macros, keep-out, monitor corridor,
  grid and the 480 spares in the same groups and mix. Every signal pin is
  placed from `flow/pins_release_1_1.tcl`, which `make released-pins`
  writes from 1.1's final DEF. Sign-off's frozen table holds ports, pins,
  pin order and outline against 1.1, and the floorplan check holds each
  macro to its place there (`test-grade-macros` is its bad case).
- Bench. Sign-off appends the core period as `+period_ns`, which the locked
  bench ignores. The grade's bench patch sets the core period from it and
  changes nothing else: `make grade-bench-same` shows that at 1.0 ns every
  run prints the same lines with and without it, and fails on a patch 1%
  off (`test-grade-bench-same`). The bench then runs the grade's own clock
  ratios. The core clock is timed at 1 fs, so 909 ps runs as two 454.5 ps
  halves (in r16 the bench still rounded it to 910 ps), and `make
  grade-bench` checks the period that each run printed.
- Closure. The settings of release 1.1 met 909 ps at the first layout. Two
  changes, each from a failing check, keep the clock trees inside the
  grade's margins: the RX buffer macros' read clocks hang one level above
  their nearest leaf, and scan_clk's port drives the core mux's scan leg
  without a buffer, as core_clk drives its own (run r15).

The grade's figures from r16, against release 1.1 (r11):

| Figure | 1.1 | 1.1 GHz grade |
|---|---|---|
| Setup at SS / hold at FF | +71.7 / +12.0 ps | +29.7 / +7.9 ps |
| Cell area, Vt mix (R/L/SL) | 11,709.9 um2, 93.7/5.7/0.7% | 11,768.5 um2, 91.5/7.6/0.9% |
| Utilization, placement / final | 53.0% / 56.6% | 53.1% / 56.8% |
| Insertion, core_clk in full / scan_clk in shift | 304.7 / 341.0 ps | 325.3 / 335.0 ps |
| Mean clock arrival at the port registers, SS / FF: core, link, apb | 261.6/153.7, 224.7/130.9, 187.6/113.3 ps | 287.8/166.7, 227.2/132.9, 181.8/108.4 ps |
| Static drop, power | 2.34%, 73.4 mW | 2.42%, 75.6 mW |
| Wire length | 551,294 um | 587,046 um |

The worst setup paths of the grade are a receive-buffer descriptor pointer
into the egress space count (+29.7 ps, dominated by the launching flop) and
fab_rx_rdy into the egress clock-gate enables (+34.0 ps); the worst hold is
+7.9 ps on a scan input in shift. The integration notes (section 8) give
the grade's clock means, views, power and drop; the top level aligns each
interface to the grade's own means. The grade's views come from
`make grade-views` (13 of 13 read back in r16).

## Release 1.2: the ECO

<img src="doc/figures/eco.png" alt="The ECO against release 1.1: used spares, gates with moved pins and the rerouted wires by layer" width="430">

The change lives in `eco/`: `rtl.patch` (a link-domain mark travels in a new
snapshot bit and zeroes the reference of the first counter copy after
rst_core_n; two registers), `doc.patch` (interface specification section
7.4, integration notes, specification) and `bench.patch` (rst_core_n alone
in mid-traffic, and a link restart with nothing in flight that must leave
the discard counters unchanged, both appended to the `apb` bench run). Make
applies them to a copy of the project under `build/eco/project`, so the
released files are never edited. The ECO stage then

1. synthesizes the copy from its own root and stops on any unread constraint,
2. compares the result with 1.1's final netlist by register signatures and
   maps the changed logic onto the spare kinds (`scripts/eco_map.py`),
3. binds each new gate and register to the nearest free spare within 40 um,
   moves the pins of the released gates that read the new logic, buffers new
   nets with more than 17 loads with spare buffers, and routes only the
   touched nets (`flow/metal_eco.tcl`),
4. times every mode at SS and FF before and after, and proves the ECO's
   netlist equal to the patched synthesis.

The picture above (`make eco-picture`) shows the change: the spares used,
the 52 `u_apb.seen_*` gates whose pins moved, and the wires of the 44 nets
whose routing differs from 1.1, by layer.

| Figure of the change (r12, same layout in r13) | Goal | Result |
|---|---|---|
| Spares used | | 20 of 480: buf 8, nand2 5, inv 4, nor2 1, sdfh 2 |
| Cells added / removed (sign-off) | at most 2 / 2 | 2 / 2, the two spare flops renamed to the new registers |
| Cells moved / resized | 0 / 0 | 0 / 0, fill included (frozen base layers) |
| Nets rerouted (sign-off) | at most 50 | 44: 20 new, 19 that lose or gain pins, 5 neighbours moved by the router |
| Wire added | | +764.6 um on the touched nets, M2 to M7 |
| Setup at SS, against 1.1's +71.7 ps | at least +20 ps | +45.2 ps, the new link-to-APB crossing under its 1 ns maximum delay |
| Hold at FF, against 1.1's +12.0 ps | at least +10 ps | +12.0 ps |
| Frozen against 1.1 (netlist, clock tree, placement, base layers, ports, pins, outline) | unchanged but the listed cells | 9 of 9 |
| Bench, patched RTL / gate level, ECO netlist | all pass | 19 of 19 / 24 of 24 |
| The change's bench run on 1.1's RTL | fails | fails: IRQ_STATUS reads 0000000f after rst_core_n |
| Equivalence with the patched synthesis | proved | flow's checker EQUIVALENT; sign-off's equiv open (tool) |
| Router DRC, kit DRC, LVS, drop | clean, 3% | 0, clean, clean, 2.34% |

Commands: `make signoff-eco` (everything, from the committed files through
sign-off and own checks; exits non-zero unless every item passes),
`make eco-layout`, `make eco-views` (the hand-off views of the ECO's layout,
each read back), `make eco-picture`, `make test-eco` (the stage must fail on
a register kind that no spare has, on spares out of reach and on unread
constraints) and `make test-eco-bench`.

## Targets and results

Figures come from the release runs: r11 for release 1.1 (`make signoff` from
a clean checkout of db7b66a), r13 for release 1.2 (`make signoff-eco` from
a clean checkout of 123a291, whose layout figures equal those of r12 on
00a3e59), r16 for release 2.0, the 1.1 GHz grade (`make signoff` from a
clean checkout of 11a5440), and r18 for release 3.0, the compact
derivative (`make signoff` from a clean checkout of a79f4ba, whose
derivative repeats the layout of r17's last trial), each with an empty
build folder. Records are in
`runs/`, the run table in `runs/index.rst` and the recorded figures in
`runs/signoff.csv`. A figure that no run recorded for 1.1 is from r09
(release 1.0), whose RTL and bench 1.1 keeps, and says so. The grade's
targets are those of 1.1 with core_clk at 909 ps, and its trees keep 15 ps
under the insertion limit in full and reduced rate. The derivative's are
those of 1.1 at 1.0 GHz, with its own outline goal and 60% utilization.

| Target | Limit | 1.1 | 1.2 | 2.0, 1.1 GHz grade | 3.0, compact derivative |
|---|---|---|---|---|---|
| Core clock | | 1000 ps | 1000 ps | 909 ps | 1000 ps |
| Function, bench runs | all pass | 12 of 12 (r11) | 12 of 12, the `apb` run with the two new tests | 12 of 12 at 0.909 ns, the `apb` run as in 1.2 | 12 of 12, the `apb` run as in 1.2 |
| Link utilization, full / reduced rate | at least 99% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) (r09) | 10 | 10 cycles of 909 ps (r18; 11 at 910 ps in r16) | 10 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.6% (r09) | 99.8% / 99.6% | 99.8% / 99.6% | 99.8% / 99.6% |
| Mutants, all / control | 85% / 70% | 93.3% / 100% (r09) | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% |
| Cells (synthesis) | about 48,000 planned | 48,478 at HOT_DEPTH 28 | 49,244 (the patched copy's own synthesis; the layout keeps 1.1's cells) | 49,400 at 909 ps | 49,244 |
| Die area (outline frozen at RTL freeze) | 26,150 to 26,400 um2 | 26,275.8 um2, 136.998 x 191.797 um | same | same, with 1.1's pins (frozen 4 of 4) | 23,377.7 um2, 129.222 x 180.911 um (its own goal, 23,250 to 23,500 um2) |
| Setup at SS, every mode | 0 ps or better | +71.7 ps | +45.2 ps (full and reduced), +337.3 ps (shift) | +29.7 ps (full and reduced), +180.0 ps (shift) | +80.4 ps (full and reduced), +329.0 ps (shift) |
| Hold, every mode and corner | 0 ps or better | +12.0 ps (FF) | +12.0 ps (FF) | +7.9 ps (shift, FF), +12.6 ps (full and reduced, FF) | +13.1 ps (FF) |
| Static IR drop, VDD, 1.5 mW a macro | at most 3% | 2.34% | 2.34% | 2.42% | 2.54% |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean |
| Utilization, after scan swap / final | 52% (floorplan check: within 2 points) | 53.0% / 56.6% | 56.6% final | 53.1% / 56.8% | 59.7% / 64.3% (its own rule: 60% within 2 points) |
| Skew per domain | at most 80 ps | 30.4 ps worst (scan_clk, shift) | 30.4 ps | 26.7 ps worst (scan_clk, shift) | 30.7 ps worst (scan_clk, shift) |
| Insertion delay per domain | at most 350 ps (grade: 335 ps in full and reduced) | core_clk 304.7 ps, link 276.3 ps, apb_clk 213.8 ps, scan_clk 341.0 ps in shift | core_clk 304.7 ps, link 276.2 ps, apb_clk 213.8 ps, scan_clk 341.0 ps | core_clk 325.3 ps, link 258.4 ps, apb_clk 198.9 ps, scan_clk 335.0 ps in shift | core_clk 314.6 ps, link 261.1 ps, apb_clk 179.1 ps, scan_clk 333.5 ps in shift |
| Macro clock pins | same limits | at most 346.2 ps (shift) | same layout, clock tree frozen | at most 322.1 ps (full), 331.9 ps (shift) | at most 316.8 ps (full), 338.1 ps (shift) |
| SLVT share | at most 32% | 0.65% of 61,752 cells | 0.65% | 0.93% of 63,203 cells (LVT 7.59%) | 0.69% of 62,574 cells (LVT 6.08%) |
| Clock gates on queue and buffer banks | all | 21 of 21 banks | 21 of 21 | 21 of 21 | 21 of 21 |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps, no flit lost (r09) | 500 ps, 2 rate changes | 500 ps, 2 rate changes (core at 1.0 ns) | 500 ps, 2 rate changes |
| Control outputs known after reset, RTL and final netlist | no X | none | none | none | none |
| Scan chains flushed, final netlist | 16 | 16 | 16, the 48 spare flops off the chains | 16 | 16 |
| Power, full-rate workload | recorded | 73.4 mW | 73.4 mW | 75.6 mW | 73.7 mW |

Timing shows the clock-gating checks on both legs of the link clock mux and
the minimum pulse width in both functional modes. The lines below are from
the sign-off timing tables of r09 (release 1.0; full and reduced give the
same figures at SS).

    slack max setup  0.134490  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack max setup  0.286015  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    slack min hold   0.747853  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack min hold   1.004938  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    pulse_width/full/SS     0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK
    pulse_width/reduced/SS  0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK

The worst paths of release 1.0, each with the stage that dominates it, are
listed in the record of r08. In releases 1.1 and 1.2 the worst hold paths
at FF are the same, +12.0 to +13.4 ps in r12's list: moves in the transmit
ingress and into the packer, each dominated by the launching flop. In
release 1.2 the worst setup paths at SS (+45.2 to +47.1 ps) are the new
crossing from `u_apb.link_snap[54]` to the `u_apb.seen_*` counters through
the spares (`build/signoff/eco_own/worst_paths.txt` of `make signoff-eco`).

The block is flat, so flat timing across a hierarchy does not apply. Timing
that touches the macros rests on their typical-only Liberty view with a 10%
derate and is an estimate, and the IR drop counts the macros' Liberty power
of about 5.6 mW each on top of the specification's 1.5 mW.

## Trial netlist and RTL freeze

The first synthesis gave 49,891 cells at the planned HOT_DEPTH of 32, and
HOT_DEPTH was set to 28 (48,084 cells, 18,981 registers; run r01). The first
placement met every clock at SS with ideal clocks, scan flops, clock gates,
5% OCV and the specification's uncertainty (run r02): core_clk +76.8 ps,
link_hi +109.8 ps, link_lo +525.3 ps, apb_clk +582.5 ps, scan_clk +568.5 ps.
The worst paths are the RX macro read into the ordering table's address
compare and the receive sequence check into the duplicate counter.

The RTL is frozen at commit f30bef8. From there on it changes only for a
reason from a report, a review or a failing test, named in the commit, and
coverage is part of CI.

## Known weaknesses

- The ordering table's age bits (378 flops) sit on the free clock with
  per-bit enables, because each bit changes when either of its two entries is
  written; every other queue and buffer bank is behind a clock gate.
- A stale RETRY message is not screened in the RTL: the ack pointer takes its
  expected number and the credit totals their difference as they come. The
  protocol model shows that an in-order PHY never delivers such a message, and
  an assertion checks the ack pointer.
- The PHY round trip must be shorter than the shortest hold of a link restart,
  42 ns at full rate and about 49 ns at reduced rate (rst_core_n at its
  minimum length; integration notes, section 2.3).
- rst_core_n alone raises interrupt bits for counters that it clears from a
  non-zero value in release 1.1; release 1.2 mends it.
- Release 1.2's sign-off item equiv is open as a tool row (see the status
  above); the flow's own equivalence proof stands in for it.
- Release 1.1's bench lets through a mutant that inverts the enable of slot
  2's clock gate in `u_tx_pack` (drawn in r12's sample, not in 1.1's): it only
  moves CNT_TX_DISCARD at a link restart, which that bench holds to bounds.
  Release 1.2's bench catches it with a link restart after a drain (r13);
  the bench of 1.1 is left as released.
- scan_clk's insertion in shift is 341.0 ps and its latest macro pin 346.2 ps
  in 1.1, within 350 ps but over the 335 ps aim (r11).
- scan_out shows each chain's last flop, which has no reset, so it is unknown
  in a netlist until the first shift or capture. The four-state check counts
  it as test data and prints its unknown bits.
- The full and reduced timing models differ only in the pulse width on
  phy_hi and phy_lo: both mode constraints define link_hi and link_lo, since
  the case on phy_rate_sel does not reach the leg gates, so both models carry
  both link clocks.
- Two mutants of release 1.0's sample survive: bit 5 of a dedicated pool's credit total in
  ll_crd_xfer, which the arbiter never reads, and the read enable of TX FIFO
  macro 2 stuck on, which changes phy_tx_flit only while phy_tx_vld is low.
  Both are equivalent at every port that the specification defines.
- The reset sweeps over each cycle of a crossing run at full rate only.
- Release 2.0 was signed off in r16 with its four-state and mode-switch
  checks at 1.0 ns and its bench at 910 ps. In r18 both ran the grade's core
  at exactly 909 ps and passed, and the bench's latency figure moved from
  11 to 10 cycles, which sign-off's record check failed until it was
  recorded again (see the status above).
- The grade's hold slack in shift is +7.9 ps at FF (release 1.1: +12.0 ps).
  Its global route handed 115 tracks of overflow to detailed routing (201 in
  the first route; 1.1: 1 and 3), all in one column of the transmit ingress,
  where placement set the header and data entries further apart than in
  1.1 (r17). Detailed routing cleared it with no violation, and the layout
  stays as released.
- Release 1.2's equiv tool row was tried again with sign-off 1.6d in this
  release's work: the same 29 registers stay undecided.
- The derivative's drop estimate on the floorplan spreads the logic's power
  evenly over the taps (2.52% against sign-off's 2.54% on the final layout,
  r17).
- The derivative puts a buffer back at every data input whose buffer
  placement took away (four fabric inputs in r17). Releases 1.1 and 2.0 run
  without that step so that they keep their DEFs; the grade has one such
  input (fab_tx_dat[50]), which meets hold.
- CI places the grade and the derivative and runs their early sign-offs,
  but not the grade's bench, which runs in `make signoff-1p1g`.
- `make signoff` gives each of its two sign-off lanes half the cores for
  its jobs and own checks, and counts a sign-off job as one thread.
- The patched-copy recipes and the own-check loops of `eco/eco.mk`,
  `grade/grade.mk` and `compact/compact.mk` repeat each other, and the
  four-state and mode-switch benches each carry the same core-period
  monitor. They were left as they are, since the releases ran on them.
- The IR drop and the timing of paths at the macros rest on the macros'
  typical-only Liberty view and are estimates. The feed points stand for the
  node controller's bumps on a 50 um grid, which is an assumption about the
  top level.

## Building and testing

The test command, which CI runs, is

    make check

It runs two lanes side by side, at 8 and 7 threads, and prints each step's
log when both have ended; `.ci/run` with an empty HOME on a clean clone of
ef2a3c4 passed all five steps in 897 s. Together they run the sign-off command's lock,
design, bench and mutant checks on the RTL, the flow through placement with its constraint, macro and supply checks,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and scan check with its bad case, and the SLVT
script. For the 1.1 GHz grade and the compact derivative it runs each
copy's flow through placement and the early sign-off on its placed DEF.
The grade's bench runs only in `make signoff-1p1g`. Other targets:

| Target | What it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make views` | the hand-off views from the final layout: GDS, LEF, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty for full and reduced at SS, TT and FF, timing reports per mode and corner, each read back |
| `make signoff` | every design: the four layouts one after another, then the four sign-offs in two lanes side by side, each design's verdict and own checks; exits non-zero unless all pass |
| `make signoff-ll_port` | release 1.1: from the committed files to the final layout (hold ECO included), then the whole sign-off and every own check on that layout: scan flush, four-state and mode-switch runs on the RTL and the final netlist, clock trees, SLVT share, clock gates, floorplan; exits non-zero and names what failed |
| `make signoff-eco` | release 1.2: the patched copy, its synthesis, the ECO on 1.1's final database, its sign-off and every own check on its layout, and the change's bench run on both RTLs; exits non-zero and names what failed |
| `make signoff-1p1g` | the 1.1 GHz grade: the patched copy's layout, its sign-off, every own check of `make signoff-ll_port` on its layout (trees within 335 ps in full and reduced rate), the bench patch against the locked bench, the bench at 909 ps and the bad cases of the grade's checks |
| `make signoff-c` | the compact derivative: the patched copy's layout, its sign-off, every own check of `make signoff-ll_port` on its layout and the feed script's bad case |
| `make eco-views`, `make grade-views`, `make compact-views` | the hand-off views of the ECO's, the grade's and the derivative's layouts, each read back |
| `make grade`, `make grade-place`, `make grade-timing` | the grade's layout, its placement, and its timing by mode at a stage |
| `make compact`, `make compact-place`, `make compact-route-global`, `make compact-timing`, `make compact-congestion` | the derivative's layout, its placement, its global route, its timing by mode at a stage, and its overflow map |
| `make drop-estimate`, `make congestion`, `make density` | in a flow build: the drop on the floorplan, the global-route overflow by layer and region with the gate, and the placement density by region |
| `make clock-tree` | skew and insertion per domain and mode, macro clock pins, the path to each latest register, mean arrival at the port registers |
| `make picture`, `make eco-picture`, `make grade-picture`, `make compact-picture` | the layout pictures above |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `make -f tests/checks.mk checks` | the mode-switch, four-state and scan flush checks on the synthesized netlist |

Every stage keeps its database under `build/` and runs again only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`. Synthesis,
place and route, simulation and equivalence run through the tools that
`tools/README.rst` names, with their versions and the step each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the macro model |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode and of the flow |
| `flow/` | the flow settings and its floorplan, grid, scan, clock and repair hooks |
| `eco/` | release 1.2: its patches and the ECO stage |
| `grade/` | the 1.1 GHz grade: its make include, its bench patch and bench runs |
| `tools/` | everything that names a tool |
| `scripts/`, `tests/` | own checks and their cases |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |
