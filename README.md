# ll_port

ll_port is one port's link layer of a multi-socket server node controller. It
moves six message classes between the on-die fabric and a x16 PHY at 16 GT/s
or 11.2 GT/s, packs them into 256-bit flits with CRC-16, keeps every flit until
the partner acknowledges it and replays on error, and spends a shared adaptive
credit pool before each class's two dedicated virtual networks. Home-class
messages leave in per-address arrival order. The block is implemented flat in
ASAP7 at 1.0 GHz, with 48,084 synthesized cells and eight two-clock 128x64
register-file macros, and three modes (full rate, reduced rate, scan shift) on
one layout.

<img src="doc/figures/layout.png" alt="Routed layout, signal metals M2 to M7" width="320">

The picture shows the routed layout of run r06 (signal metals only). The RX
macros sit north and the TX macros south of the 20 x 20 um keep-out, with the
PHY on the west edge and the fabric on the east edge.

**Status: not signed off.** The whole sign-off gives SIGNOFF PASS on the
layout of run r06 (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable). The project's own clock-tree check finds the core_clk insertion delay 6.3 ps over its limit, which stands in
`signoff/pending`; every other own check passes.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, the
run table in `runs/index.rst`). Run r06 is the whole sign-off on the tree of
commit 1d67e8d; `runs/signoff.csv` holds its recorded figures.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Function, bench runs | all pass | 12 of 12 pass | r06 |
| Link utilization, full rate | at least 99% | 100% | r06 bench workload |
| Link utilization, reduced rate | at least 99% | 100% | r06 bench workload_lo |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) | r06 bench workload |
| Coverage, lines / branches | at least 90% | 99.8% / 99.4% | r06 |
| Mutants, all / control | 85% / 70% | 90% / 95% | r06 |
| Cells (synthesis) | about 48,000 planned | 48,478 at HOT_DEPTH 28 | r06 |
| Setup at SS, every mode | 0 ps or better | +87.8 ps (full and reduced), +261.1 ps (shift) | r06 |
| Hold, every mode and corner | 0 ps or better | +10.1 ps worst (FF) | r06 |
| Static IR drop per rail, 1.5 mW a macro | at most 3% | 2.34% (VDD), 2.24% (VSS) | r06 |
| Router DRC, kit DRC, LVS | clean | 0, clean, clean | r06 |
| Utilization, after scan swap | 52% | 52.7% (55.8% final) | placement check, r06 |
| Skew per domain | at most 80 ps | 29.1 ps worst (core_clk) | r06, make clock-tree |
| Insertion delay per domain | at most 350 ps | core_clk 356.3 ps (open), link 246.3 ps in both rate modes, apb 184.2 ps | r06, make clock-tree |
| SLVT share | at most 32% | 1.3% of the final netlist | r06 |
| Clock gates on queue and buffer banks | all | 21 of 21 banks, 14,937 of 18,987 flops gated | r06, make clock-gates |
| Muxed link clock phase, RTL and final netlist | at least 500 ps | 500 ps, 2 rate changes, no flit lost | own mode-switch check |
| Control outputs known after reset | no X | none | own four-state check |
| Scan chains flushed, final netlist | 16 | 16 | own scan flush |

Timing shows the clock-gating checks on both legs of the link clock mux and
the minimum pulse width in both functional modes. The lines below are from
r06's sign-off timing tables (full and reduced give the same figures at SS).

    slack max setup  0.151137  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack max setup  0.300794  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    slack min hold   0.735315  u_clkgen.u_hi_gate.u_icg/ENA  u_clkgen.hi_enable$_DFF_NN1_/QN
    slack min hold   0.992322  u_clkgen.u_lo_gate.u_icg/ENA  u_clkgen.lo_enable$_DFF_NN0_/QN
    pulse_width/full/SS     0.41051 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK
    pulse_width/reduced/SS  0.41051 ns (at least 0), u_clkgen.hi_sync1$_DFF_NN1_/CLK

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
- The design assumes a PHY round trip shorter than the restart's hold of
  about 54 link cycles (integration notes).
- The IR drop and the timing of paths at the macros rest on the macros'
  typical-only Liberty view and are estimates.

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
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | the whole sign-off on the final layout |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `make -f tests/checks.mk checks` | the mode-switch, four-state and scan flush checks |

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
