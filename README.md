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

The picture shows the routed layout of run r04 (signal metals only). The RX
macros sit north and the TX macros south of the 20 x 20 um keep-out, with the
PHY on the west edge and the fabric on the east edge.

**Status: not signed off.** The layout reaches GDS with setup met in every
mode; hold at FF, mutants and the items in `signoff/pending` are open.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on
the commit given there.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Function, bench runs | all pass | 12 of 12 pass | bench, e423b71 and later |
| Link utilization, full rate | at least 99% | 100% | bench workload |
| Link utilization, reduced rate | at least 99% | 100% | bench workload_lo |
| Receive latency, uncontended | at most 14 core cycles | 10 (HOM), 8 (others) | bench workload |
| Coverage, lines and branches | at least 90% | passed | sign-off coverage |
| Mutants, all / control | 85% / 70% | 83.3% (25 of 30) / passed | sign-off mutants |
| Cells (synthesis) | about 48,000 planned | 48,084 at HOT_DEPTH 28 | r01 |
| Setup at SS, every mode | 0 ps or better | +144.2 ps worst (phy_hi) | r04, 71d0ebf |
| Hold at FF, every mode | 0 ps or better | -28.1 ps (full), -57.0 ps (shift) | r04, 71d0ebf |
| Utilization after scan swap | 52% | 52.7% | r04 placement check |
| Router DRC, antenna | 0 | 0, 0 | r04 |
| SLVT share | at most 32% | 2.2% of the final netlist | r04 |
| Muxed link clock phase | at least 500 ps | 500 ps | own mode-switch check |
| Scan chains flushed | 16 | 16 | own scan flush, placed netlist |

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
