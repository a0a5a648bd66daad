=========================
ll_port Integration Notes
=========================

.. sectnum::

Block
=====

ll_port is one port of the node controller's socket links, a flat ASAP7 block
with eight register-file macros, implemented for 1.0 GHz. The node controller
instantiates it four times, once per x16 socket link. The block connects to the
PHY on its west edge, to the fabric crossbar on its east edge and to the APB
bus on its north edge. Test and reset pins are on its south edge. What is seen
at each port is specified in the interface specification. These notes give what
the top level must provide.

Clocks
======

Clock sources
-------------

The block takes five clocks, all asynchronous to each other. They are listed
below with the figures the block is built to.

=========  =========  ==========  ==================  ===============
Clock      Frequency  Source      Setup uncertainty   Used in modes
=========  =========  ==========  ==================  ===============
core_clk   1.0 GHz    fabric PLL  30 ps               full, reduced
phy_hi     1.0 GHz    PHY         30 ps               full
phy_lo     700 MHz    PHY         43 ps               reduced
apb_clk    100 MHz    system      300 ps              full, reduced
scan_clk   100 MHz    tester      300 ps              shift
=========  =========  ==========  ==================  ===============

The hold uncertainty is 10 ps on every clock. Inside the block, each domain's
tree has at most 80 ps of skew and at most 350 ps of insertion delay, with the
link tree measured through the clock mux in both rate modes. The insertion delay
of each clock, as built, is given in the timing reports handed over.

Clock mux and rate change
-------------------------

The link clock is phy_hi or phy_lo, chosen by a glitch-free mux inside the block
with phy_rate_sel as its select (0 selects phy_hi). Each leg's enable passes a
two-flop synchronizer on the falling edge of its own clock. The mux first stops
the old leg and then starts the new one, so the link clock pauses for a few
cycles of each clock during a switch. It never produces a phase shorter than the
shorter phase of its two inputs, and the mode-switch simulation checks that no
phase is shorter than 500 ps. The PHY must keep these rules:

* phy_rate_sel changes only while phy_link_up is low, and stays stable while
  phy_link_up is high.
* phy_hi and phy_lo both run while phy_rate_sel changes and until the switch has
  completed, because each leg's enable moves only on edges of its own clock.
* phy_link_up stays low until the switch has completed, so the link clock runs
  at the new rate before the link resumes.

The link keeps its state across a rate change. When phy_link_up rises again, the
two link partners exchange retry messages and replay, so no flit is lost or
duplicated.

PHY assumptions
---------------

The link protocol rests on two properties of the PHY and the partner, which the
top level must provide:

* The PHY delivers flits in order and may corrupt any flit, but it never drops
  a flit of any kind silently while phy_link_up is high.
* The PHY round trip, from the block's transmit pins through the partner back to
  its receive pins, is shorter than the link hold of a restart. A restart holds
  the link for about 54 link cycles or more, and rst_core_n alone holds it for
  the reset length and at least 17 link cycles more. A stale flit from before
  the restart is dropped only if it arrives within the hold.

Scan clock
----------

In scan_mode every clock root is switched to scan_clk by a scan mux, and the
phy_hi leg of the clock mux is forced on. scan_mode must be held at 0 in
functional operation.

Reset sequencing
================

The three reset inputs are asynchronous and active low, and each is synchronized
inside the block. They can be asserted and released in any order. The lengths
that the top level must provide are given below.

============  ========================================================  ==========================
Reset         Minimum length                                            Clocks that must run
============  ========================================================  ==========================
rst_core_n    16 cycles of the slower of core_clk and phy_lo, 23 ns     core_clk, phy_hi, phy_lo
rst_phy_n     16 cycles of the slower of core_clk and phy_lo, 23 ns     core_clk, phy_hi, phy_lo
rst_apb_n     4 apb_clk cycles, 40 ns                                   apb_clk
============  ========================================================  ==========================

The following rules apply at the top level:

* The fabric's port logic for this block must be reset by the same rst_core_n,
  so that both sides' fabric credit counters restart together. After the reset
  the fabric holds no transmit credits until the block returns them.
* rst_phy_n resets the link layer alone and keeps the fabric queues and credits.
  The link partner sees an INIT with the seen flag at 0 and restarts by itself,
  so the partner needs no reset of its own.
* rst_apb_n returns the registers to their defaults, which are operating values,
  so it can be used alone at any time.
* Link configuration (CRD_VNA, CRD_DED, RETRY_TIMER) is best written while
  rst_phy_n is held, and FAB_CRD while rst_core_n is held. CRD_VNA and CRD_DED
  are sampled when the link comes up, FAB_CRD when the core reset ends, and
  RETRY_TIMER is read while the receiver is in DISCARD.
* An APB access whose setup phase falls in rst_apb_n completes one cycle after
  the reset ends, and every other access completes without wait states.

Port timing
===========

How the budgets count
---------------------

The port budgets are counted from the mean clock arrival at the block's port
registers, one mean for each interface. The top level must align its clocks to
the block's insertion delay, so that the clock edge at the block's port
registers coincides with the reference edge of the interface at the PHY, at the
fabric's registers and at the APB master. Skew between the clock at the driver
and at the receiver of a common-clock interface enters both the setup and the
hold margin (Timing Analysis Principles for Digital PCBs, Part 2), so an
interface that is not aligned loses up to the full insertion delay of 350 ps
from one of them.

fab_rx_rdy is the one input that is not registered at the pin. It drives the
load enable of the fabric output register, so the fabric must meet the same
500 ps input delay on it as on its other signals.

The budgets inside the block are the period less the external delay and the
setup uncertainty, and are derived in the specification, section 10.2. The
external delays that the top level must meet are given below.

======================  ===========================  ==========================
Interface               Inputs valid after the edge  Output delay (setup)
======================  ===========================  ==========================
PHY, full rate          450 ps                       400 ps, 40 ps hold
PHY, reduced rate       630 ps                       560 ps, 40 ps hold
fabric                  500 ps                       550 ps
APB                     4 ns                         4 ns
======================  ===========================  ==========================

Input hold
----------

Inputs are timed with a minimum input delay of 0, which means that an input may
change at the reference edge. A port register whose clock arrives later than the
mean then needs hold buffers on its input path. Repair inserts them, and the
floorplan leaves room for them beside the pin edges. An input that can change
before the reference edge is outside the block's constraints.

Macros and power
================

Macros
------

The block contains eight ``fakeregfile_128x64`` two-clock register files, 8.36 um
by 33.6 um each, with all signal pins on one long edge on M4. Four form the TX
FIFO south of the keep-out and four the RX buffer north of it. The macro's
Liberty view is characterized only at TT (0.7 V, 25 C), with a 218 ps
clock-to-output delay and 50 ps setup and hold. Timing of paths at the macro
pins at SS and FF therefore rests on a typical-only model, and those figures are
estimates.

Keep-out
--------

The block leaves a 20 um by 20 um area west of its center free of cells and of
M1 to M4 for the die's process and thermal monitor, which the top level places
at the node controller's hottest spot. The area's south-west corner is at
(0.25 W, H/2 - 10 um) in block coordinates, snapped to the site grid.

Power grid
----------

The block's grid ends in M8 and M9 straps, which carry only power. It assumes
that VDD and VSS are fed on the M9 straps at points on a 50 um grid, standing
for the node controller's bumps. The static drop target of 3% per rail (18.9 mV
at 0.63 V, SS) covers the drop from those feed points to the cells. Any drop
above them, in the bumps, the package or a top-level grid, adds to it and must
fit the node controller's own share of the supply budget. The analysis takes
1.5 mW for each macro. If the top level feeds the block more sparsely, or the
macros draw more, the drop must be analyzed again.

Scan
====

The block has full scan, with 16 chains that each stay within one clock domain.
The scan ports are listed below.

=============  ====  =====  ==================================================
Port           Dir   Width  Use
=============  ====  =====  ==================================================
scan_clk       in    1      shift and capture clock, 100 MHz, on every root
scan_mode      in    1      held at 1 for the whole test, 0 in functional use
scan_en        in    1      1 in shift, 0 in capture
scan_in        in    16     chain i starts at scan_in[i]
scan_out       out   16     chain i ends at scan_out[i]
=============  ====  =====  ==================================================

In shift the scan ports are timed against scan_clk with 4 ns of external delay
each way. In scan_mode all internal resets are deasserted, so the reset inputs
do not disturb the chains. The reset synchronizers and the clock-mux control flops are
not on the chains. The chains are stitched by location in the layout, and
scan_out is tied low in the RTL, so the chain order comes from the netlist
handed over, not from the RTL.

Hand-off views
==============

``make views`` builds the hand-off views from a clean checkout, through the
whole flow, and ``make signoff`` adds the timing reports. The views are listed
below.

==========================  ==================================================================
View                        Content
==========================  ==================================================================
GDS                         the block's layout, merged with the cell and macro layouts
DEF                         the placed and routed design
LEF                         the block abstract with pins, obstructions and power straps
Liberty                     the block's timing model at the slow and the fast corner
netlist                     the final Verilog netlist with scan chains
SPEF                        the extracted parasitics at the slow and the fast corner
SDC                         the constraints of the modes full, reduced and shift
timing reports              setup and hold per mode and corner, and the port budgets
==========================  ==================================================================
