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
bus on its north edge. Test and reset pins are on its south edge, except
scan_clk, which enters beside core_clk on the east edge. What is seen
at each port is specified in the interface specification. These notes give what
the top level must provide.

Figures measured on the layout come from the release run r31 at commit
0c381fe, which laid out and signed off the block (release 1.4), the 1.1 GHz
grade (release 2.2) and the compact derivative (release 3.2), and from r30
at 7b55628 for the low-power derivative (release 4.2), whose layout is the
same at 5cade7a. Each topic keeps them in one table. The clock trees and the
hand-off views were measured by the make targets named with them on copies
of the same layouts, whose DEFs equal those of r30 and r31 by sha256.

Clocks
======

Clock sources
-------------

The block takes five clocks, all asynchronous to each other. They are listed
below with the figures the block is built to.

========  =========  ==========  =================  =============
Clock     Frequency  Source      Setup uncertainty  Used in modes
========  =========  ==========  =================  =============
core_clk  1.0 GHz    fabric PLL  30 ps              full, reduced
phy_hi    1.0 GHz    PHY         30 ps              full, reduced
phy_lo    700 MHz    PHY         43 ps              full, reduced
apb_clk   100 MHz    system      300 ps             full, reduced
scan_clk  100 MHz    tester      300 ps             shift
========  =========  ==========  =================  =============

The hold uncertainty is 10 ps on every clock. phy_hi clocks the link domain at
full rate and phy_lo at reduced rate, through the clock mux described below.
Behind the mux the timing reports name the link clock link_hi or link_lo, a
clock generated on the output of each leg's clock gate (specification, section
2.2). Inside the block, each domain's tree must have at
most 80 ps of skew and at most 350 ps of insertion delay, with the link tree
measured through the clock mux in both rate modes. The insertion delays as
built are given in section 4.2.

Clock mux and rate change
-------------------------

The link clock is phy_hi or phy_lo, chosen by a glitch-free mux inside the
block. The mux selects phy_hi while phy_rate_sel is 0 or rst_core_n is low,
and phy_lo while phy_rate_sel is 1 and rst_core_n is high. Both selects pass a
two-flop synchronizer on the falling edge of each leg's own clock. The mux
first stops the old leg and then starts the new one, so the link clock pauses
for a few cycles of each clock during a switch. It never produces a phase
shorter than the shorter phase of its two inputs, whether phy_rate_sel or
rst_core_n starts the switch, and the mode-switch simulation checks that no
phase is shorter than 500 ps. The PHY must keep these rules:

* phy_rate_sel changes only while phy_link_up is low, and stays stable while
  phy_link_up is high.
* phy_hi and phy_lo both run while phy_rate_sel changes and until the switch has
  completed, because each leg's enable moves only on edges of its own clock.
* phy_link_up stays low until the switch has completed, so the link clock runs
  at the new rate before the link resumes. phy_link_up rises no earlier than
  10 ns after phy_rate_sel changes.
* phy_hi and phy_lo both run during rst_core_n whatever phy_rate_sel is. At
  reduced rate the reset moves the link clock to phy_hi and its release moves
  it back to phy_lo, both while the link domain is held in reset.

At other times the PHY clock of the rate that is not selected may stop.

The mux has no reset of its own. At power-up it reaches the phy_hi leg a few
edges after both clocks run with rst_core_n low (specification, section 2.2),
and the link clock is not defined before that.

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
  its receive pins, is shorter than the shortest link hold of a reset or
  restart. A stale flit from before the restart is dropped only if it arrives
  within the hold.

The holds follow from the restart sequence of the specification, section 3.2,
and are given below. A link cycle is a cycle of phy_hi at full rate and of
phy_lo at reduced rate.

===============================  =================================  ==============  ==============
Cause                            Link held for                      Full rate       Reduced rate
===============================  =================================  ==============  ==============
link restart (rst_phy_n at its   22 link cycles and 36 core cycles  58 ns           67 ns
minimum length, or an INIT from
the partner's reset)
rst_phy_n held longer            its length and 3 link cycles,
                                 at least the restart above
rst_core_n alone                 its length and 19 link cycles      42 ns at the    about 49 ns at
                                                                    minimum length  the minimum
                                                                                    length
===============================  =================================  ==============  ==============

At reduced rate the link runs on phy_hi by the end of a reset of the minimum
length, since the mux reaches that leg early in the reset (section 2.2). The
first one or two link cycles after the reset are therefore cycles of phy_hi,
and the mux then pauses for up to three cycles of phy_lo before the rest. The
PHY round trip must be shorter than 42 ns at full rate and 49 ns at reduced
rate.

Scan clock
----------

In scan_mode every clock root is switched to scan_clk by a scan mux, and the
phy_hi leg of the clock mux is forced on. scan_mode must be held at 0 in
functional operation.

Reset sequencing
================

The three reset inputs are asynchronous and active low. Each enters a
synchronizer in every domain that it resets, which asserts at once and
releases at the second rising edge of that domain's clock after the input
rises. rst_phy_n then runs the link restart, whose holds are given in section
2.3. The inputs can be asserted and released in any order and at any time
relative to each other.
The lengths that the top level must provide are given below.

==========  =====================================================  ========================
Reset       Minimum length                                         Clocks that must run
==========  =====================================================  ========================
rst_core_n  16 cycles of the slower of core_clk and phy_lo, 23 ns  core_clk, phy_hi, phy_lo
rst_phy_n   16 cycles of the slower of core_clk and phy_lo, 23 ns  core_clk, phy_hi, phy_lo
rst_apb_n   4 apb_clk cycles, 40 ns                                apb_clk
==========  =====================================================  ========================

The following rules apply at the top level:

* The fabric's port logic for this block must be reset by the same rst_core_n,
  so that both sides' fabric credit counters restart together. After the reset
  the fabric holds no transmit credits until the block returns them.
* rst_phy_n resets the link layer alone and keeps the fabric queues and credits.
  The link partner sees an INIT with the seen flag at 0 and restarts by itself,
  so the partner needs no reset of its own.
* rst_apb_n returns the registers to their defaults, which are operating values,
  so it can be used alone at any time.
* Link configuration (CRD_VNA, CRD_DED, RETRY_TIMER) must be written while
  rst_phy_n is held, and FAB_CRD while rst_core_n is held, so rst_apb_n must
  end first when software sets them. A write then cannot meet the sampling
  events of the interface specification, section 8.3.
* At power-up rst_core_n is held for its minimum length after phy_hi and
  phy_lo both run, so that the link domain is cleared on a defined link clock
  (section 2.2).
* An APB access whose access phase meets the end of rst_apb_n has one wait
  state, and every other access completes without wait states (interface
  specification, section 5).

Interrupts after a core reset
-----------------------------

rst_core_n clears the counters of the register map and sets no bit in
IRQ_STATUS. Each event after the reset sets its bit, including the LINK_UP of
the initialization that follows the reset (interface specification, section
7.4). rst_apb_n is the only reset that clears IRQ_STATUS, so bits set before
the core reset stay set until software clears them.

A driver can take every bit that is set after a core reset as an event that
happened, and needs no step after the reset to clear or mask IRQ_STATUS.
Clearing it there would drop real events, the LINK_UP of the new
initialization among them.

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

=================  ===========================  ====================
Interface          Inputs valid after the edge  Output delay (setup)
=================  ===========================  ====================
PHY, full rate     450 ps                       400 ps, 40 ps hold
PHY, reduced rate  630 ps                       560 ps, 40 ps hold
fabric             500 ps                       550 ps
APB                4 ns                         4 ns
=================  ===========================  ====================

Clock insertion
---------------

The table below gives, for each mode and clock, the arrival at the block's
registers counted from the clock pin of the block, from ``make clock-tree``
on the final layout of run r31 (``CLOCK_TREE_CORNER=FF`` for the FF column).
The mean at the port registers is the edge that the port budgets count from,
so the top level aligns the interface's reference edge to it. It is taken
midway between the early and the late arrival of each register behind a
fabric, PHY or APB port, as the sign-off timing does. The mean, the latest
arrival and the skew over all the domain's registers are at SS, with late
arrivals under the 5% late derate. The link figures run from phy_hi
(link_hi) or phy_lo (link_lo) through the clock mux.

=======  ========  ==============  ==================  =============  ================  ===========
Mode     Clock     Port registers  Mean at port        Mean at all    Latest register,  Skew, SS
                                   registers, SS / FF  registers, SS  SS
=======  ========  ==============  ==================  =============  ================  ===========
full     core_clk  760             265.6 / 156.2 ps    287.2 ps       298.4 ps          22.6 ps
full     link_hi   515             236.0 / 136.1 ps    256.0 ps       267.9 ps          25.9 ps
full     apb_clk   74              172.7 / 102.8 ps    188.4 ps       194.2 ps          9.0 ps
reduced  core_clk  760             265.6 / 156.2 ps    287.2 ps       298.4 ps          22.6 ps
reduced  link_lo   515             236.0 / 136.1 ps    256.0 ps       267.9 ps          25.9 ps
reduced  apb_clk   74              172.7 / 102.8 ps    188.4 ps       194.2 ps          9.0 ps
shift    scan_clk  1,349           289.7 / 170.5 ps    313.7 ps       328.0 ps          26.1 ps
=======  ========  ==============  ==================  =============  ================  ===========

The macro clock pins hang on their domain's register tree. Their latest
arrival is 336.9 ps at SS (an RX buffer read clock in shift), and the skew
over a domain's registers and any one of its macro clock pins is at most
35.0 ps.

Input hold
----------

Inputs are timed with a minimum input delay of 0, which means that an input may
change at the reference edge. A port register whose clock arrives later than the
mean then needs hold buffers on its input path. Repair inserts them, and the
floorplan leaves room for them beside the pin edges. An input that can change
before the reference edge is outside the block's constraints.

Floorplan, macros and power
===========================

Outline and pins
----------------

The block is a rectangle 1.4 times as tall as it is wide. Its pins are placed
by interface on the edges given below. PHY and fabric pins are on M4 and APB,
test and reset pins on M5, each 0.024 um wide and 0.084 um deep, and signals
use M1 to M7. The outline and the pin positions are those of run r31, whose
signal pins stand where release 1.1 has them. Pin places are given at the
pin centres.

=======================  ========================================================
Item                     Value
=======================  ========================================================
outline, width x height  136.998 um x 191.797 um
core area                (2.160, 2.160) to (134.838, 189.540) um
west edge, M4, 518 pins  PHY receive at y = 97.5 to 186.8 um, PHY transmit at
                         y = 0.8 to 69.6 um, phy_hi, phy_link_up, phy_lo and
                         phy_rate_sel at y = 87.9 to 88.2 um
east edge, M4, 754 pins  fabric receive at y = 112.9 to 191.0 um, fabric transmit
                         at y = 0.8 to 88.0 um, core_clk at y = 92.0 um, scan_clk
                         at y = 99.9 um
north edge, M5, 83 pins  APB at x = 0.8 to 136.1 um
south edge, M5, 37 pins  scan data and control, resets at x = 5.0 to 126.5 um
supply pins              VDD and VSS on M9 (section 5.4)
keep-out                 (34.236, 85.860) to (54.236, 105.860) um
monitor corridor         (0, 95.065) to (36.236, 97.065) um on M5 and M6
=======================  ========================================================

The abstract (LEF view) obstructs the outline on every layer from M1 to M9
and on the threshold-voltage implant layers, so the top level routes nothing
over the block, except in two openings. Over the keep-out it has no
obstruction on M1 to M4 or on the implant layers, and the block's M5 straps
there are VDD and VSS pin shapes. Over the monitor corridor it has no
obstruction on M5 and M6 but the block's own M5 straps that cross it, which
are shown at their drawn size. The openings are cut from the final layout's
placement blockage and routing blockages when the abstract is written, and
the read-back of the views checks them against the same layout.

The obstructions are rectangles on the routing and implant layers, because
the kit's technology LEF has no OVERLAP layer. An obstruction on OVERLAP is
refused with that LEF, and one of the layout tools tried then drops every
obstruction of the block. A placer therefore sees the whole outline as the
block, so the monitor must be placed as a fixed instance. Detailed placement
leaves it where it is put, and the placement check reports its overlap with
the block, which is expected. A top level whose technology LEF defines
OVERLAP can add the outline less the keep-out on that layer, and placement
then takes the keep-out as free.

Keep-out
--------

The block leaves a 20 um by 20 um area west of its center free of cells and of
M1 to M4 for the die's process and thermal monitor, which the top level places
at the node controller's hottest spot. The area's south-west corner is at
(0.25 W, H/2 - 10 um) in block coordinates, snapped to the site grid, which
gives the coordinates of section 5.1. The M1 and M2 rails stop at its edges.
The block's straps on M5 to M9 run over it, and its signals may cross it on M5
to M7. The RX buffer macros stand north of the keep-out and the TX FIFO
macros south of it, each group about 16 um away.

The top level may place the monitor in the keep-out, with its cells and
wires on M1 to M4 inside the 20 um by 20 um area and nothing else there. Its
supply is taken by vias from its M4 pins up to the block's M5 straps over the
keep-out, which the abstract gives as VDD and VSS pins. Its signals leave
through the monitor corridor, a band 2.0 um high between two M6 strap pairs,
which runs on M5 and M6 from the die's west edge to 2 um inside the keep-out
and carries none of the block's signals. M6 is open over the whole corridor.
M5 is open only between the block's straps, which cross the corridor every
2.7 um, so the signals run west on M6 and use M5 only inside the keep-out, to
climb from M4 to M6. The straps over the keep-out and the corridor are given
below.

===========================  ================================================
Item                         Value
===========================  ================================================
VSS straps on M5             8, left edges at x = 34.800 + n x 2.700 um
                             (n = 0 to 7), 0.120 um wide
VDD straps on M5             8, left edges at x = 34.992 + n x 2.700 um
                             (n = 0 to 7), 0.120 um wide
strap length over keep-out   y = 85.860 to 105.860 um
corridor                     (0, 95.065) to (36.236, 97.065) um
free M5 inside the keep-out  x = 34.236 to 34.800 um and 35.112 to
                             36.236 um, over the corridor's height
signal tracks on M6          15 at 0.128 um, twice the minimum pitch
===========================  ================================================

The corridor is sized for a monitor with at most 15 signals, routed at twice
the minimum pitch to keep their coupling low, and the supply for one that
draws its current through the 16 straps above it. A monitor with more
signals, or one routed at the minimum pitch, needs the corridor laid out
again.

Macros
------

The block contains eight ``fakeregfile_128x64`` two-clock register files, 8.36 um
by 33.6 um each, with all signal pins on one long edge on M4. Four form the TX
FIFO south of the keep-out and four the RX buffer north of it. The macro's
Liberty view is characterized only at TT (0.7 V, 25 C), with a 218 ps
clock-to-output delay and 50 ps setup and hold. Sign-off times the paths at
the macro pins at SS and FF on that view with a 10% derate, and the macro
power comes from the same view and the specification's 1.5 mW. The figures
below rest on it and are estimates.

=====================================  ===============================================
Figure (run r31, estimates)            Value
=====================================  ===============================================
worst hold slack at FF, every mode     +10.7 ps worst of all paths, an APB write data
                                       input (apb_pwdata[9]) in shift
worst hold slack at FF into a macro    +11.6 ps, a TX FIFO write from the packer's
                                       payload in every mode, the worst such path
                                       that sign-off's reports list
total power, full rate workload at SS  73.3 mW
static drop                            section 5.4
=====================================  ===============================================

Power grid
----------

The block's grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9
straps, which carry only power. It assumes that VDD and VSS are fed on the M9
straps at the node controller's bumps, on a 50 um grid, as given below.

=====================  ================================================
Item                   Value
=====================  ================================================
feed sites             12, centered at x = 25, 75 and 125 um and
                       y = 25, 75, 125 and 175 um
area of a site         16 um by 16 um, the bump pad
supply pins at a site  2 VDD and 2 VSS on M9, each 1.6 um by 16 um over
                       one strap of its net
supply pins in all     24 VDD, 24 VSS
=====================  ================================================

Each site feeds both nets, and the analysis takes every pin as an ideal
supply. A bump map that puts VDD and VSS on different bumps, or feeds the block
more sparsely, needs the drop analyzed again, and so does a macro that draws
more than its Liberty power and 1.5 mW.

The static drop limit of the specification is 3% per rail (18.9 mV at 0.63 V,
SS), and it covers the whole drop from the supply to the cells. The drops of
the levels add, so the limit is shared between the block and the levels above
its feed pins (bumps, package and any top-level grid). The block's share, as
used in run r31, and what is left for the levels above are given below. The
figures rest on the macros' typical-only power and are estimates.

====  ===================  ===================================  =========================
Rail  Block drop, run r31  Worst point                          Left for the levels above
====  ===================  ===================================  =========================
VDD   2.34% (14.7 mV)      RX buffer macro 2, (46.8, 172.8) um  0.66% (4.2 mV)
VSS   2.24% (14.1 mV)      RX buffer macro 2, (46.8, 172.5) um  0.76% (4.8 mV)
====  ===================  ===================================  =========================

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
do not disturb the chains. The reset synchronizers and the clock-mux control
flops are not on the chains. The chains are stitched by location in the layout,
and scan_out is tied low in the RTL, so the chain order comes from the netlist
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
LEF                         the block abstract with pins, obstructions and supply pins
Liberty                     the block's timing model at the slow and the fast corner
netlist                     the final Verilog netlist with scan chains
SPEF                        the extracted parasitics at the slow and the fast corner
SDC                         the constraints of the modes full, reduced and shift
timing reports              setup and hold per mode and corner, and the port budgets
==========================  ==================================================================

The 1.1 GHz grade
=================

Drop-in
-------

The 1.1 GHz grade (``ll_port_1p1g``) is the same block with core_clk at
909 ps and release 1.4's function. It is laid out anew on release 1.1's
floorplan and drops into the same place at the top level. The items below
are those of the block of the same run, whose outline and signal pins are
release 1.1's, and each is held by the check named beside it.

=======================================  ===================================================
Item                                     Held by
=======================================  ===================================================
outline and core area                    sign-off's frozen table against the block
every signal pin: layer, place, size     sign-off's frozen table (pins, pin order)
and order on its edge
macros: place and orientation            the floorplan check, against the block's DEF
keep-out, monitor corridor, straps over  the same floorplan settings and grid, and the
them                                     abstract's read-back
supply pins and feed sites               the same grid settings (section 5.4)
=======================================  ===================================================

Every other clock, every port budget and the reset lengths are those of
release 1.1. The fabric's budgets stay at 500 ps in and 550 ps out, since
they are wire across the die. The crossings between core_clk and the other
clocks, the asynchronous inputs and the raw-reset bounds follow the core
period (909 ps, and 909 ps plus the output budget).

Clock insertion
---------------

New trees move the means to which the top level aligns each interface, so
the grade's own figures below replace those of section 4.2 where the grade
is used. They come from ``make clock-tree`` on the grade's final layout in
the copy of run r31, with the same conventions as section 4.2.

=======  ========  ==============  ==================  =============  ================  ===========
Mode     Clock     Port registers  Mean at port        Mean at all    Latest sink,      Skew, SS
                                   registers, SS / FF  registers, SS  SS
=======  ========  ==============  ==================  =============  ================  ===========
full     core_clk  760             262.1 / 152.7 ps    286.7 ps       312.9 ps          43.1 ps
full     link_hi   515             223.3 / 130.4 ps    243.9 ps       251.9 ps          14.3 ps
full     apb_clk   74              155.7 / 93.2 ps     171.2 ps       175.7 ps          7.7 ps
reduced  core_clk  760             262.1 / 152.7 ps    286.7 ps       312.9 ps          43.1 ps
reduced  link_lo   515             223.3 / 130.4 ps    243.9 ps       251.9 ps          14.3 ps
reduced  apb_clk   74              155.7 / 93.2 ps     171.2 ps       175.7 ps          7.7 ps
shift    scan_clk  1,349           293.9 / 169.9 ps    321.5 ps       347.9 ps          47.8 ps
=======  ========  ==============  ==================  =============  ================  ===========

Against the figures of section 4.2 the core interface moves 3.5 ps earlier
at SS and 3.5 ps earlier at FF, the link interface 12.7 ps and 5.7 ps
earlier, and the APB interface 17.0 ps and 9.6 ps earlier. A top level
that takes the grade aligns each interface's reference edge to these means.
In full and reduced rate every sink, macro clock pins included, must stay
at least 15 ps under the 350 ps limit, and the latest (a core_clk register
at 312.9 ps) is 37.1 ps under it. In shift the latest sink (a scan_clk
register at 347.9 ps) is 2.1 ps under it.

Timing models, power and drop
-----------------------------

``make grade-views`` writes the grade's hand-off views as in section 7, in
``build/grade/flow/views``: GDS, LEF with the same openings, netlist, SPEF,
SDC for full, reduced and shift, Liberty for full and reduced at SS, TT and
FF, each corner in a session of its own, and the timing reports, each read
back (13 of 13 on the layout of run r31). The timing models carry core_clk
at 909 ps.

====================================  =====================================
Figure (run r31, estimates)           Value
====================================  =====================================
total power, full-rate workload, SS   75.0 mW (release 1.4: 73.3 mW)
static drop, VDD / VSS                2.43% (15.3 mV) / 2.34% (14.7 mV)
left for the levels above, VDD / VSS  0.57% (3.6 mV) / 0.66% (4.2 mV)
====================================  =====================================

The drop rests on the macros' typical-only power, as in section 5.4, and the
feed sites are the same.

The compact derivative
======================

Outline and keep-out
--------------------

The compact derivative (``ll_port_c``) has release 1.4's function, clocks,
modes and port budgets on a smaller outline for a node controller with a
smaller slot per port. It does not drop into release 1.1's floorplan: the
top level takes its own abstract, pin places and timing models. The figures
in this section come from the derivative's layout of run r31 at commit
0c381fe, whose signal pins all stand on their layer's track grid.

============================  ======================================================
Item                          Value
============================  ======================================================
die                           129.222 um x 180.911 um (23,377.7 um2), 1.4:1
core                          (2.160, 2.160) to (127.062, 178.740) um
keep-out                      (32.292, 80.460) to (52.292, 100.460) um, open on M1 to
                              M4 in the abstract
monitor corridor              (0, 89.665) to (34.292, 91.665) um on M5 and M6, open
                              but for the supply straps
receive macros                north of the keep-out, flush with the north core edge,
                              west column at x 32.292 um, east column at 40.652 um
transmit macros               south of the keep-out, flush with the south core edge,
                              in the same columns
============================  ======================================================

Pins
----

Every signal pin keeps its edge, its layer and its order on the edge from
release 1.1, so the top level's interface wiring keeps its plan. The places
along the edges are release 1.1's scaled to the shorter edges and set on
the layer's track grid (``flow/pins_c.tcl``, made by ``make compact-pins``
from release 1.1's final DEF). The table below lists each bus and port
with its span along the edge.

.. Generated by scripts/pin_table.py from the final DEF of run r31 at commit 0c381fe
   (sha256 e20cb2e4796a, die 129.222 x 180.911 um). Places run from the
   south-west corner, northward on the west and east edges and eastward on the
   north and south edges.

==================  =====  =====  ====  =========================
Port                Edge   Layer  Pins  Place along the edge (um)
==================  =====  =====  ====  =========================
phy_tx_flit[255:0]  west   M4     256   0.780 to 25.260
phy_tx_vld          west   M4     1     65.676
phy_hi              west   M4     1     82.956
phy_link_up         west   M4     1     83.052
phy_lo              west   M4     1     83.148
phy_rate_sel        west   M4     1     83.244
phy_rx_vld          west   M4     1     91.932
phy_rx_flit[255:0]  west   M4     256   96.540 to 175.932
apb_pwdata[31:0]    north  M5     32    0.780 to 128.364
apb_paddr[11:0]     north  M5     12    2.220 to 6.540
apb_clk             north  M5     1     2.988
apb_prdata[31:0]    north  M5     32    3.084 to 7.212
apb_pready          north  M5     1     3.180
apb_penable         north  M5     1     3.468
apb_pslverr         north  M5     1     5.388
apb_pwrite          north  M5     1     5.868
apb_irq             north  M5     1     7.308
apb_psel            north  M5     1     7.500
fab_tx_dat[255:0]   east   M4     256   0.780 to 79.980
fab_tx_hdr[111:0]   east   M4     112   13.260 to 83.052
fab_tx_crd[5:0]     east   M4     6     68.940 to 70.380
fab_tx_rdy          east   M4     1     71.292
fab_tx_vld          east   M4     1     75.084
core_clk            east   M4     1     86.748
scan_clk            east   M4     1     94.284
fab_rx_vld          east   M4     1     106.476
fab_rx_crd[5:0]     east   M4     6     111.276 to 113.196
fab_rx_rdy          east   M4     1     111.468
fab_rx_dat[255:0]   east   M4     256   111.564 to 180.060
fab_rx_hdr[111:0]   east   M4     112   114.060 to 161.916
rst_apb_n           south  M5     1     5.004
scan_mode           south  M5     1     5.100
scan_in[15:0]       south  M5     16    5.196 to 118.764
rst_phy_n           south  M5     1     5.628
rst_core_n          south  M5     1     5.724
scan_out[15:0]      south  M5     16    10.236 to 115.212
scan_en             south  M5     1     72.012
==================  =====  =====  ====  =========================

.. End of the generated pin table

Supply feeds
------------

The node controller's 50 um bump grid is centred on the derivative's die,
so that 12 whole 16 um pads lie on it, as on release 1.1. The pads stand at
x = 14.611, 64.611 and 114.611 um and y = 15.455, 65.455, 115.455 and
165.455 um, and each pad gives both rails a pin on every M9 strap of their
own that runs under its whole length. The feed script takes only pads that
lie wholly on the die and stops when fewer than 12 are fed; at release
1.1's phase only 6 whole pads would lie on this die.

Clock insertion
---------------

The derivative's own trees give the means to which the top level aligns
each interface. They come from ``make clock-tree`` on the derivative's
final layout of run r31, with the same conventions as section 4.2.

=======  ========  ==============  ==================  =============  ================  ===========
Mode     Clock     Port registers  Mean at port        Mean at all    Latest sink,      Skew, SS
                                   registers, SS / FF  registers, SS  SS
=======  ========  ==============  ==================  =============  ================  ===========
full     core_clk  760             265.2 / 155.1 ps    288.9 ps       304.3 ps          30.8 ps
full     link_hi   515             219.8 / 127.5 ps    240.0 ps       248.0 ps          14.1 ps
full     apb_clk   74              168.6 / 94.8 ps     182.2 ps       185.7 ps          6.5 ps
reduced  core_clk  760             265.2 / 155.1 ps    288.9 ps       304.3 ps          30.8 ps
reduced  link_lo   515             219.8 / 127.5 ps    240.0 ps       248.0 ps          14.1 ps
reduced  apb_clk   74              168.6 / 94.8 ps     182.2 ps       185.7 ps          6.5 ps
shift    scan_clk  1,349           291.8 / 168.5 ps    321.7 ps       339.1 ps          45.0 ps
=======  ========  ==============  ==================  =============  ================  ===========

The latest sink of every domain is a register. The macro clock pins reach
at most 298.7 ps on core_clk, 243.6 ps on the link trees and 333.5 ps in
shift. Against the figures of section 4.2 the core interface moves 0.4 ps
earlier at SS and 1.1 ps earlier at FF, the link interface 16.2 ps and
8.6 ps earlier, and the APB interface 4.1 ps and 8.0 ps earlier.

Views, power and drop
---------------------

``make compact-views`` writes the derivative's hand-off views as in section
7, in ``build/compact/flow/views``, each corner's timing model in a session
of its own, and reads each back (13 of 13 on the layout of run r31). The
abstract is open over the keep-out on M1 to M4 and over the corridor on M5
and M6 but for the straps, as in release 1.1.

====================================  =====================================
Figure (run r31, estimates)           Value
====================================  =====================================
total power, full-rate workload, SS   72.8 mW (release 1.4: 73.3 mW)
static drop, VDD / VSS                2.53% (15.9 mV) / 2.48% (15.6 mV)
drop estimated on the floorplan       2.52% / 2.49%
left for the levels above, VDD / VSS  0.47% (3.0 mV) / 0.52% (3.3 mV)
====================================  =====================================

The drop rests on the macros' typical-only power, as in section 5.4.

The low-power derivative
========================

Drop-in
-------

The low-power derivative (``ll_port_lp``) has release 1.4's function at
1.0 GHz, with a clock gate on each macro clock pin and one over the ordering
table's age matrix. It is laid out anew in release 1.1's slot and changes
nothing at the ports. The items below are identical to those of the block
of the same run, whose outline and signal pins are release 1.1's, each held
by the check named beside it.

=======================================  ===================================================
Item                                     Held by
=======================================  ===================================================
outline and core area                    sign-off's frozen table against the block
every signal pin: layer, place, size     sign-off's frozen table (pins, pin order)
and order on its edge
macros: place and orientation            the floorplan check, against the block's DEF
keep-out, monitor corridor, straps over  the same floorplan settings and grid, and the
them, supply pins and feed sites         abstract compared with the block's
                                         (``make lp-abstract-same``)
=======================================  ===================================================

Every clock, port budget and reset length is release 1.1's, and so is the
receive latency (10 core cycles). The derivative's own are its timing
models, its clock means, its power and its drop, given below.

Clock insertion
---------------

The derivative's trees give the means to which the top level aligns each
interface. They come from ``make clock-tree`` on the derivative's final
layout of run r30, which release 4.2 keeps, with the same conventions as
section 4.2.

=======  ========  ==============  ==================  =============  ================  ===========
Mode     Clock     Port registers  Mean at port        Mean at all    Latest sink,      Skew, SS
                                   registers, SS / FF  registers, SS  SS
=======  ========  ==============  ==================  =============  ================  ===========
full     core_clk  760             273.1 / 159.5 ps    296.7 ps       320.3 ps          31.2 ps
full     link_hi   515             251.5 / 148.8 ps    275.4 ps       289.9 ps          23.8 ps
full     apb_clk   74              166.9 / 99.4 ps     182.6 ps       188.6 ps          10.3 ps
reduced  core_clk  760             273.1 / 159.5 ps    296.7 ps       320.3 ps          31.2 ps
reduced  link_lo   515             251.5 / 148.8 ps    275.4 ps       289.9 ps          23.8 ps
reduced  apb_clk   74              166.9 / 99.4 ps     182.6 ps       188.6 ps          10.3 ps
shift    scan_clk  1,349           299.7 / 177.0 ps    324.1 ps       349.5 ps          38.0 ps
=======  ========  ==============  ==================  =============  ================  ===========

Each macro clock pin is reached through its own gate. A TX FIFO write
clock is the latest sink of core_clk (320.3 ps against 316.9 ps at the
registers), and a register is that of the link trees and of scan_clk, whose
latest macro pin is at 346.0 ps. The latest register in shift is 0.5 ps
under the 350 ps limit of section 2.1. Against the figures of section 4.2
the core interface moves 7.5 ps later at SS and 3.3 ps later at FF, the
link interface 15.5 ps and 12.7 ps later, and the APB interface 5.8 ps and
3.4 ps earlier.

Views, power and drop
---------------------

``make lp-views`` writes the derivative's hand-off views as in section 7,
in ``build/lp/flow/views``, each corner's timing model in a session of its
own, and reads each back (13 of 13 on the layout of run r30). Its LEF
abstract equals the block's in size, pins and obstructions. Power is given
over the bench's windows of 4,000 link cycles at SS, the macros counted
with 1.5 mW each, beside the block's final netlist measured by the same
script.

====================================  ==================  ==================
Figure (run r30, estimates)           Derivative          Block, run r30
====================================  ==================  ==================
power, full-rate window               71.44 mW            76.17 mW
power, reduced-rate window            55.36 mW            65.24 mW
power, idle link at full rate         20.45 mW            63.99 mW
static drop, VDD                      2.34% (14.7 mV)     2.34% (14.7 mV)
====================================  ==================  ==================

The drop rests on the macros' typical-only power, as in section 5.4, and
the feed sites are the block's. A top level that budgets the port's supply
for the block can keep that budget.
