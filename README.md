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

The picture shows the final layout of the release run r09 (`make picture`):
standard cells coloured by unit, the eight macros and the 20 x 20 um keep-out
outlined, routing left out. The RX buffer macros sit north and the TX FIFO
macros south of the keep-out, with the PHY on the west edge, the fabric on the
east edge and APB on the north edge.

**Status: release 1.1 signed off; release 1.2 (metal ECO) open.** Release
1.1 (commit db7b66a, tag v1.1, run r11) adds 480 spare cells and opens the
keep-out in the abstract with a signal corridor for the monitor. Its
`make signoff-full SIGNOFF_ARGS=--record` and `signoff run --release` on a
clean checkout ended with

    SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed on its layout (runs/r11_release_1_1.rst). The
figures below are still those of r09 unless r11 is named; r11's table holds
the 1.1 figures.

Release 1.2 stops rst_core_n's counter clear from setting IRQ_STATUS bits,
as patches in `eco/` applied to a copy of the project and a metal-only ECO on
1.1's database (`make signoff-eco`). Its run from a clean checkout of 9dcc98c
used 23 spares, added, moved and resized no cell, and passed 25 sign-off
checks (frozen, goals, slack, bench, gatesim and DRC among them), but is not
signed off: four nets of the ECO's route carry no or partial parasitics
(`parasitics`, and from it `equiv`, `power` and `ir` fail), and the own
clock-tree item failed on a missing log folder. There is no v1.2 tag.

## Targets and results

Figures come from the release run r09, `make signoff` from a clean checkout
of commit ba82e8c with an empty build folder (record in
`runs/r09_release.rst`, run table in `runs/index.rst`, recorded figures in
`runs/signoff.csv`), unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function, bench runs | all pass | 12 of 12 pass | r09 |
| Link utilization, full rate | at least 99% | 100% | r09 bench workload |
| Link utilization, reduced rate | at least 99% | 100% | r09 bench workload_lo |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) | r09 bench workload |
| Coverage, lines / branches | at least 90% | 99.8% / 99.6% | r09 |
| Mutants, all / control | 85% / 70% | 93.3% / 100% | r09 |
| Cells (synthesis) | about 48,000 planned | 48,478 at HOT_DEPTH 28 | r09 |
| Die area (outline frozen at RTL freeze) | 26,150 to 26,400 um2 | 26,275.8 um2, 136.998 x 191.797 um | r09 |
| Setup at SS, every mode | 0 ps or better | +69.8 ps (full and reduced), +116.0 ps (shift) | r09 |
| Hold, every mode and corner | 0 ps or better | +10.3 ps worst (FF, shift) | r09 |
| Static IR drop per rail, 1.5 mW a macro | at most 3% | 2.34% (VDD), 2.24% (VSS) | r09 |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | r09 |
| Utilization, after scan swap | 52% | 52.7% (55.9% final) | r09, floorplan check |
| Skew per domain | at most 80 ps | 29.1 ps worst (link) | r09, make clock-tree |
| Insertion delay per domain | at most 350 ps | core_clk 296.5 ps, link 262.7 ps in both rate modes, apb_clk 204.3 ps, scan_clk 320.0 ps in shift | r09, make clock-tree |
| Macro clock pins | same limits | at most 331.0 ps, skew within each domain's | r09, make clock-tree |
| SLVT share | at most 32% | 1.3% of the final netlist | r09 |
| Clock gates on queue and buffer banks | all | 21 of 21 banks, 14,937 of 18,987 flops gated | r09, make clock-gates |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps, 2 rate changes, no flit lost | r09, mode-switch check |
| Control outputs known after reset, RTL and final netlist | no X | none | r09, four-state check |
| Scan chains flushed, final netlist | 16 | 16 | r09, scan flush |

Timing shows the clock-gating checks on both legs of the link clock mux and
the minimum pulse width in both functional modes. The lines below are from
the sign-off timing tables (full and reduced give the same figures at SS).

    slack max setup  0.134490  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack max setup  0.286015  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    slack min hold   0.747853  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack min hold   1.004938  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    pulse_width/full/SS     0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK
    pulse_width/reduced/SS  0.40649 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK

The worst paths, each with the stage that dominates it, are listed in the
record of r08, whose layout r09 rebuilt to the same figures. The worst setup
path at SS (+69.8 ps, full and reduced) runs from a pool-pending bit of the
transmit link through the pool choice and a full-adder chain; the worst hold
paths at FF (+10.3 to +12.3 ps) are fabric inputs and header moves in the
transmit ingress, each dominated by the launching flop.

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
  non-zero value in release 1.1; release 1.2 mends it and is open.
- scan_clk's insertion in shift is 341.0 ps and its latest macro pin 346.2 ps
  in 1.1, within 350 ps but over the 335 ps aim (r11).
- scan_out shows each chain's last flop, which has no reset, so it is unknown
  in a netlist until the first shift or capture. The four-state check counts
  it as test data and prints its unknown bits.
- The full and reduced timing models differ only in the pulse width on
  phy_hi and phy_lo: both mode constraints define link_hi and link_lo, since
  the case on phy_rate_sel does not reach the leg gates, so both models carry
  both link clocks.
- Two mutants survive: bit 5 of a dedicated pool's credit total in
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
| `make clock-tree` | skew and insertion per domain and mode, macro clock pins, the path to each latest register, mean arrival at the port registers |
| `make picture` | the layout picture above, from the final layout |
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
| `tools/` | everything that names a tool |
| `scripts/`, `tests/` | own checks and their cases |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |
