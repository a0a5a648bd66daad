# ll_port

ll_port is one port's link layer of a multi-socket server node controller. It
moves six message classes between the on-die fabric and a x16 PHY at 16 GT/s
or 11.2 GT/s, packs them into 256-bit flits with CRC-16, keeps every flit until
the partner acknowledges it and replays on error, and spends a shared adaptive
credit pool before each class's two dedicated virtual networks. Home-class
messages leave in per-address arrival order. The block is implemented flat in
ASAP7 at 1.0 GHz, with 48,478 synthesized cells and eight two-clock 128x64
register-file macros, and three modes (full rate, reduced rate, scan shift) on
one layout.

<img src="doc/figures/layout.png" alt="Final layout, standard cells coloured by unit, macros and keep-out outlined" width="428">

The picture shows the final layout of release 1.1 (run r11, `make picture`):
standard cells coloured by unit, the 480 spare cells in black, the eight
macros and the 20 x 20 um keep-out outlined, routing left out. The RX buffer
macros sit north and the TX FIFO macros south of the keep-out, with the PHY
on the west edge, the fabric on the east edge and APB on the north edge.

**Status: release 1.1 signed off; release 1.2 (metal ECO) built, with one
sign-off item open as a tool limitation.**

- Release 1.1 (commit db7b66a, tag v1.1, run r11) adds 480 spare cells and
  opens the keep-out in the abstract with a signal corridor for the monitor.
  Its `make signoff-full SIGNOFF_ARGS=--record` and `signoff run --release`
  on a clean checkout ended with
  `SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
  and every own check passed on its layout (`runs/r11_release_1_1.rst`).
  `make signoff` still rebuilds it: its RTL, bench, constraints and flow are
  unchanged by release 1.2, and on ea0c907 it gave SIGNOFF PASS with 29
  checks and 10 of 10 own checks (run r14).
- Release 1.2 (commit 123a291, tag v1.2, run r13) stops rst_core_n's counter
  clear from setting IRQ_STATUS bits. It is made as a metal-only ECO on 1.1's
  final database with 20 spare cells (`make signoff-eco`, below). From a
  clean checkout its sign-off ended with
  `SIGNOFF OPEN ll_port_eco (not signed off): 28 passed; open: equiv`, and
  every own check passed on the ECO's layout (`runs/r13_release_1_2.rst`;
  the layout's figures are in `runs/r12_release_1_2.rst`, whose run of
  00a3e59 gave the same DEF).
  `equiv` is open as a tool row in `signoff/pending`: sign-off's prover
  leaves 29 registers behind the receive CRC-16 check undecided, because the
  ECO's netlist keeps 1.1's XOR trees and the resynthesis of the patched RTL
  builds them differently (2,252 XOR and XNOR cells in all of 1.1's synthesis, 1,918
  in the patched copy's). The flow's own equivalence check proves the
  two netlists equivalent and stands in. Release 1.2 is therefore not
  signed off, and `make signoff-eco` exits non-zero.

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
a clean checkout of db7b66a) and r13 for release 1.2 (`make signoff-eco` from
a clean checkout of 123a291, whose layout figures equal those of r12 on
00a3e59), each with an empty build folder. Records are in
`runs/`, the run table in `runs/index.rst` and the recorded figures in
`runs/signoff.csv`. A figure that neither run recorded is from r09 (release
1.0), whose RTL and bench 1.1 keeps, and says so.

| Target | Limit | 1.1 | 1.2 |
|---|---|---|---|
| Function, bench runs | all pass | 12 of 12 (r11) | 12 of 12, the `apb` run with the two new tests |
| Link utilization, full / reduced rate | at least 99% | 100% / 100% | 100% / 100% |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) (r09) | 10 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.6% (r09) | 99.8% / 99.6% |
| Mutants, all / control | 85% / 70% | 93.3% / 100% (r09) | 93.3% / 100% |
| Cells (synthesis) | about 48,000 planned | 48,478 at HOT_DEPTH 28 | 49,244 (the patched copy's own synthesis; the layout keeps 1.1's cells) |
| Die area (outline frozen at RTL freeze) | 26,150 to 26,400 um2 | 26,275.8 um2, 136.998 x 191.797 um | same |
| Setup at SS, every mode | 0 ps or better | +71.7 ps | +45.2 ps (full and reduced), +337.3 ps (shift) |
| Hold, every mode and corner | 0 ps or better | +12.0 ps (FF) | +12.0 ps (FF) |
| Static IR drop, VDD, 1.5 mW a macro | at most 3% | 2.34% | 2.34% |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | 0, clean, clean |
| Utilization, after scan swap / final | 52% | 53.0% / 56.6% | 56.6% final |
| Skew per domain | at most 80 ps | 30.4 ps worst (scan_clk, shift) | 30.4 ps |
| Insertion delay per domain | at most 350 ps | core_clk 304.7 ps, link 276.3 ps, apb_clk 213.8 ps, scan_clk 341.0 ps in shift | core_clk 304.7 ps, link 276.2 ps, apb_clk 213.8 ps, scan_clk 341.0 ps |
| Macro clock pins | same limits | at most 346.2 ps (shift) | same layout, clock tree frozen |
| SLVT share | at most 32% | 0.65% of 61,752 cells | 0.65% |
| Clock gates on queue and buffer banks | all | 21 of 21 banks | 21 of 21 |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps, no flit lost (r09) | 500 ps, 2 rate changes |
| Control outputs known after reset, RTL and final netlist | no X | none | none |
| Scan chains flushed, final netlist | 16 | 16 | 16, the 48 spare flops off the chains |
| Power, full-rate workload | recorded | 73.4 mW | 73.4 mW |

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
- The IR drop and the timing of paths at the macros rest on the macros'
  typical-only Liberty view and are estimates. The feed points stand for the
  node controller's bumps on a 50 um grid, which is an assumption about the
  top level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL, the flow through placement with its constraint, macro and supply checks,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and scan check with its bad case, and the SLVT
script. Other targets:

| Target | What it does |
|---|---|
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make views` | the hand-off views from the final layout: GDS, LEF, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty for full and reduced at SS, TT and FF, timing reports per mode and corner, each read back |
| `make signoff` | from the committed files to the final layout (hold ECO included), then the whole sign-off and every own check on that layout: scan flush, four-state and mode-switch runs on the RTL and the final netlist, clock trees, SLVT share, clock gates, floorplan; exits non-zero and names what failed |
| `make signoff-eco` | release 1.2: the patched copy, its synthesis, the ECO on 1.1's final database, its sign-off and every own check on its layout, and the change's bench run on both RTLs; exits non-zero and names what failed |
| `make eco-views` | the hand-off views of the ECO's layout, each read back |
| `make clock-tree` | skew and insertion per domain and mode, macro clock pins, the path to each latest register, mean arrival at the port registers |
| `make picture`, `make eco-picture` | the layout pictures above |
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
| `tools/` | everything that names a tool |
| `scripts/`, `tests/` | own checks and their cases |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |
