=================================
ll_port Link-Layer Specification
=================================

.. sectnum::

Design overview
===============

ll_port is the link layer of one socket port of a multi-socket server node
controller. On one side it connects to the on-die fabric, which carries six
message classes with per-class credits. On the other side it connects to a x16
PHY running at 16 GT/s (full rate) or 11.2 GT/s (reduced rate), which moves one
256-bit flit per link cycle in each direction. The block packs messages into
flits, protects each flit with CRC-16, keeps every sent flit until the partner
acknowledges it, and replays from the first flit the partner did not receive
intact. Credits guard the partner's receive buffer, first from a shared
adaptive pool (VNA) and then from the dedicated pools of two virtual networks
per class (VN0, VN1). Home-class messages leave the block in per-address
arrival order.

The block is implemented flat as one level, ``ll_port``, in ASAP7 at 1.0 GHz,
with about 48,800 cells after synthesis and eight two-clock 128x64 register-file
macros (``fakeregfile_128x64``). Throughput is one flit per link cycle in each
direction, 256 Gb/s at full rate. The full, reduced and shift modes share one
layout. A second speed grade, ``ll_port_1p1g``, runs core_clk at 1.1 GHz
(909 ps) with the same function on the same outline and pins.
Every other clock and every port budget is the same in both grades.

The message classes are listed below with their codes.

=====  =====  ===========================================
Class  Code   Content
=====  =====  ===========================================
HOM    0      home, header only, ordered per address
SNP    1      snoop, header only
NDR    2      non-data response, header only
DRS    3      data response, header and one 256-bit word
NCS    4      non-coherent standard, header only
NCB    5      non-coherent bypass, header and one 256-bit word
=====  =====  ===========================================

The link uses four fields of the 112-bit fabric header and carries the rest
unchanged. They are given in the following table.

==========================  ======  =============================================
Header bits                 Field   Use in the link
==========================  ======  =============================================
[2:0]                       class   queue and credit selection
[3]                         vn      dedicated virtual network when VNA is short
[51:6]                      addr    46-bit line address, the HOM ordering key
[111:52], [5:4]             other   carried unchanged
==========================  ======  =============================================

The top level has one parameter, ``HOT_DEPTH`` (default 28), the depth of the
home-ordering table. Section 9.5 gives how it is set.

Clocks and modes
================

Clocks
------

The block has four functional clocks and a scan clock, all asynchronous to
each other. They are listed below.

=========  =================  ============  ===========================================
Port       Frequency          Source        Internal net and domain
=========  =================  ============  ===========================================
core_clk   1.0 GHz (a)        fabric PLL    ``clk_core``, fabric side and all core units
phy_hi     1.0 GHz            PHY           ``clk_link`` at full rate
phy_lo     700 MHz (1.43 ns)  PHY           ``clk_link`` at reduced rate
apb_clk    100 MHz            system        ``clk_apb``, registers
scan_clk   100 MHz            tester        every root in shift
=========  =================  ============  ===========================================

(a) 1.1 GHz (909 ps) in the 1.1 GHz grade. The bench then counts the
receive latency in cycles of the faster clock, and the ratio of core to link
clock is 1.1 at full rate and 1.57 at reduced rate.

Clock structure
---------------

The clock structure is built once, in ``ll_clkgen``. Each of the four
functional clock ports first passes a scan mux (``ll_clkmux2``) that selects
scan_clk while ``scan_mode`` is 1. This gives ``clk_core`` and ``clk_apb``
directly.

The two muxed PHY clocks then meet in a glitch-free mux whose output is
``clk_link``. The mux has two select inputs, ``phy_rate_sel`` and
``rst_core_n``. The phy_hi leg is requested while phy_rate_sel is 0 or
rst_core_n is low, and the phy_lo leg while phy_rate_sel is 1 and rst_core_n
is high. Each leg has a two-flop synchronizer clocked on the falling edge of
that leg's own clock, which takes both select inputs, and a clock gate
(``u_hi_gate`` and ``u_lo_gate``, both ``ll_icg``). An OR cell (``ll_clkor2``)
joins the two gated legs into ``clk_link``. A leg's enable rises only after
the other leg's synchronized enable has fallen, so the output is low for at
least one phase between the last pulse of the old clock and the first pulse of
the new one. Because each enable changes while its own clock is low, every
high phase of ``clk_link`` is a whole high phase of one input, and no phase of
``clk_link`` is shorter than the shorter phase of its inputs. The enable of
each gate is checked against that leg's clock by the gate cell's own setup and
hold arcs, which are the clock-gating checks on the mux select in both
functional modes. In scan_mode the phy_hi leg is forced on through its gate's
test enable and the phy_lo leg is held off.

At reduced rate, asserting rst_core_n stops the phy_lo leg and then starts the
phy_hi leg by the same break-before-make handshake as a rate change, and its
release returns the link clock to phy_lo in the same way. The rule on phases
above therefore holds whenever rst_core_n is asserted or released. After an
assertion the phy_lo enable falls at the second or third falling edge of
phy_lo, and the phy_hi enable rises at the second or third falling edge of
phy_hi after that. The switch takes at most 3 x 1.43 ns + 3 x 1.0 ns = 7.3 ns,
so a reset of the minimum length (section 3.5) runs the link domain on phy_hi
for at least its last 15 ns.

The synchronizers and the enables of the mux have no reset and hold any value
at power-up, so ``clk_link`` is not defined until the mux has reached the
phy_hi leg. Once phy_hi and phy_lo both run with rst_core_n low, the phy_lo
enable falls within two falling edges of phy_lo, and the phy_hi enable rises
within two falling edges of phy_hi after that, or three where a phy_hi edge
nearly meets the fall of the phy_lo enable.

The sign-off constraints define the clocks below, and the timing reports use
the same names. Every clock except link_hi and link_lo is defined on its port.
link_hi and link_lo are generated clocks with a division of 1, taken
combinationally from phy_hi and phy_lo, on the output pins of the two leg
gates ahead of the OR cell. No clock is defined on the OR cell or on a scan
mux.

========  ========================================  ===========  =================  =============  ==================================
Clock     Defined at                                Period       Setup uncertainty  Modes          Clocks
========  ========================================  ===========  =================  =============  ==================================
core_clk  port core_clk                             1000 ps      30 ps              full, reduced  core domain
phy_hi    port phy_hi                               1000 ps      30 ps              full, reduced  phy_hi leg synchronizer and gate,
                                                                                                   master of link_hi
phy_lo    port phy_lo                               1428.571 ps  43 ps              full, reduced  phy_lo leg synchronizer and gate,
                                                                                                   master of link_lo
link_hi   pin GCLK of ``u_clkgen.u_hi_gate.u_icg``  1000 ps      30 ps              full, reduced  link domain through the phy_hi leg
link_lo   pin GCLK of ``u_clkgen.u_lo_gate.u_icg``  1428.571 ps  43 ps              full, reduced  link domain through the phy_lo leg
apb_clk   port apb_clk                              10 ns        300 ps             full, reduced  apb domain
scan_clk  port scan_clk                             10 ns        300 ps             shift          every root through the scan muxes,
                                                                                                   the link domain through the phy_hi
                                                                                                   leg
========  ========================================  ===========  =================  =============  ==================================

The hold uncertainty is 10 ps on every clock. The case analysis on
phy_rate_sel stops at the leg synchronizers, so link_hi and link_lo both reach
every link register through the OR cell in both rate modes. They are declared
logically exclusive, and a link path is timed against each of them but never
from one to the other. The rate mode only chooses the clock of the PHY port
budgets. The link tree is built through the mux and measured as link_hi in
full and as link_lo in reduced.

In both functional modes the crossings between core_clk, apb_clk and the two
link clocks, and the crossing between phy_hi and phy_lo at the leg
synchronizers, each have a maximum delay of 1000 ps that ignores clock latency,
and no hold check. In the 1.1 GHz grade the crossings with core_clk take the
core period, 909 ps. In shift only scan_clk is defined, so no path crosses
between clocks.

The flow's own constraints define core_clk, phy_hi, phy_lo, apb_clk and
scan_clk on their ports and no generated clock. There the link registers are
timed against phy_hi and phy_lo through the mux, declared logically exclusive,
and scan_clk is declared logically exclusive with the four functional clocks.
The flow leaves out the generated clocks because, in a session that holds the
slow and the fast corner together, their latency mixes the two corners, which
would mislead hold repair. The
flow's constraints also disable the arcs from the select pins of the scan
muxes, because scan_mode stands still through a test and the timer would
otherwise check it as a clock gate against scan_clk.

Modes
-----

The three modes are set by case analysis in the sign-off constraints, as shown
below.

=========  ===========================================  =================  =============================================
Mode       Case analysis                                PHY ports timed    Clocks defined
=========  ===========================================  =================  =============================================
full       scan_mode 0, scan_en 0, phy_rate_sel 0       link_hi            core_clk, phy_hi, phy_lo, link_hi, link_lo,
                                                                           apb_clk
reduced    scan_mode 0, scan_en 0, phy_rate_sel 1       link_lo            core_clk, phy_hi, phy_lo, link_hi, link_lo,
                                                                           apb_clk
shift      scan_mode 1, scan_en 1                       scan_clk           scan_clk
=========  ===========================================  =================  =============================================

The flow's own constraints leave scan_mode, scan_en and phy_rate_sel free. The
flow's timer passes no clock edge through a clock gate whose test enable is
held at 1, so with scan_en held the flow would leave the gated registers
untimed in shift and repair no hold among them. Placement, clock tree and
repair therefore see the functional and shift paths in one pass, and only
sign-off applies the case analysis above.

Clock gates
-----------

Every queue, table, buffer and FIFO storage bank is clocked through ``ll_icg``
with its write enable. This covers the ingress queues, the ordering-table
entries, the receive list arrays, the gearbox and skid registers, the
asynchronous FIFO storage and the APB register file. The test enable of every
storage gate is scan_en. Storage written through a gate has no reset. Valid
bits and pointers stay on the free-running clock with a synchronous reset.

Exceptions
----------

The sign-off constraints of the three modes hold the exceptions listed in the
following table. A mode's column gives the number of timing endpoints that the
exception's paths reach in that mode of release 1.1, as the sign-off run
recorded it at the slow corner, and is blank where the mode does not read the
command. Case analysis and the generated clocks carry no such count. The 1.1
GHz grade's column gives the same counts from the grade's own sign-off run, for
full, reduced and shift in that order, with a dash for a mode that does not
read the command and n.c. where no count is kept. Every bound that follows the
core period differs in the grade, and the grade's bound is then given after its
counts (at 909 ps, for example). An exception that only one of the two reads is
marked in the same column. The reason is the comment that heads the command in
the constraints, followed by its file and line. For a false or multicycle path
inside one clock, the last column gives the proof or the testbench assertion
that covers it, or states that none does.

.. Generated by scripts/exceptions_table.py from sign-off run r16 (release 1.1) at commit 11a5440
   (signoff 1.6d, ll_port, DEF sha256 f189f0314518) and, for the 1.1 GHz grade, from sign-off run
   r16 at commit 11a5440 (signoff 1.6d, ll_port_1p1g, DEF sha256 7c23cf449346).
   Regenerate it with make exceptions-table, never by hand.

=================  ===============================  =======  =======  =======  =================  ================================  ======================
Kind               Object                           full     reduced  shift    1.1 GHz grade      Reason                            Proof or assertion
=================  ===============================  =======  =======  =======  =================  ================================  ======================
generated clock    ``link_hi from phy_hi at         not      not               n.c. / n.c. / –    link_hi is phy_hi as it leaves
                   u_clkgen.u_hi_gate.u_icg/GCLK``  counted  counted                              its leg's gate, so that it can
                                                                                                  be told apart behind the mux
                                                                                                  from the same clock at the leg's
                                                                                                  own synchronizer
                                                                                                  (ll_port_link_clocks.sdc:13)
generated clock    ``link_lo from phy_lo at         not      not               n.c. / n.c. / –    link_lo is phy_lo as it leaves
                   u_clkgen.u_lo_gate.u_icg/GCLK``  counted  counted                              its leg's gate, likewise
                                                                                                  (ll_port_link_clocks.sdc:15)
clock groups       ``-logically_exclusive -group    5,706    5,706             5,710 / 5,710 / –  Only one leg passes its clock at  the modeswitch bench
                   link_hi -group link_lo``                                                       a time, so the two never meet at  asserts no clk_link
                                                                                                  a link register. The legs'        phase under 500 ps
                                                                                                  synchronizers ahead of the mux    across rate switches,
                                                                                                  stay a bounded crossing.          on RTL and netlist
                                                                                                  (ll_port_link_clocks.sdc:19)
case analysis 0    ``[get_ports scan_mode]``        not                        n.c. / – / –       Full rate: functional clocks on
                                                    counted                                       every root, phy_hi leg selected
                                                                                                  (ll_port_full.sdc:10)
case analysis 0    ``[get_ports scan_en]``          not                        n.c. / – / –       Full rate: functional clocks on
                                                    counted                                       every root, phy_hi leg selected
                                                                                                  (ll_port_full.sdc:11)
case analysis 0    ``[get_ports phy_rate_sel]``     not                        n.c. / – / –       Full rate: functional clocks on
                                                    counted                                       every root, phy_hi leg selected
                                                                                                  (ll_port_full.sdc:12)
max delay 1000 ps  ``-from [get_ports               24       24                24 / 24 / –        Link-up and the resets are
                   {phy_link_up rst_core_n                                     at 909 ps          synchronized inside: bounded to
                   rst_phy_n rst_apb_n}]``                                                        one core period from the pin,
                                                                                                  with no hold relation to any
                                                                                                  clock
                                                                                                  (ll_port_interfaces.sdc:56)
hold false path    ``-from [get_ports               24       24                24 / 24 / –        Link-up and the resets are        not needed, from
                   {phy_link_up rst_core_n                                                        synchronized inside: bounded to   unclocked inputs
                   rst_phy_n rst_apb_n}]``                                                        one core period from the pin,
                                                                                                  with no hold relation to any
                                                                                                  clock
                                                                                                  (ll_port_interfaces.sdc:57)
max delay 1400 ps  ``-from [get_ports {rst_core_n   1                          1 / – / –          Raw reset to the PHY outputs,
                   rst_phy_n rst_apb_n}] -to                                   at 1309 ps         one core period on chip
                   [get_ports {phy_tx_flit[*]                                                     (ll_port_interfaces.sdc:64)
                   phy_tx_vld}]``
max delay 1550 ps  ``-from [get_ports {rst_core_n   8        8                 8 / 8 / –          Raw reset to the fabric outputs,
                   rst_phy_n rst_apb_n}] -to                                   at 1459 ps         one core period on chip
                   [get_ports {fab_tx_rdy                                                         (ll_port_interfaces.sdc:66)
                   fab_tx_crd[*] fab_rx_vld
                   fab_rx_hdr[*]
                   fab_rx_dat[*]}]``
max delay 5000 ps  ``-from [get_ports {rst_core_n   1        1                 1 / 1 / –          Raw reset to the APB outputs,
                   rst_phy_n rst_apb_n}] -to                                   at 4909 ps         one core period on chip
                   [get_ports {apb_prdata[*]                                                      (ll_port_interfaces.sdc:68)
                   apb_pready apb_pslverr
                   apb_irq}]``
case analysis 0    ``[get_ports {scan_in[*]}]``     not      not               n.c. / n.c. / –    With scan_en low the chains
                                                    counted  counted                              carry no function: scan_in is
                                                                                                  held low, and scan_out, which
                                                                                                  shows the last flop of its
                                                                                                  chain, is only bounded; shift
                                                                                                  times both
                                                                                                  (ll_port_interfaces.sdc:77)
max delay 1000 ps  ``-to [get_ports                 16       16                16 / 16 / –        scan_out is bounded to one core
                   {scan_out[*]}]``                                            at 909 ps          period from its flop
                                                                                                  (ll_port_interfaces.sdc:79)
max delay 1000 ps  ``-ignore_clock_latency -from    149      149               149 / 149 / –      Asynchronous crossing (Gray
                   [get_clocks core_clk] -to                                   at 909 ps          pointer, handshake, synchronized
                   [get_clocks link_hi]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks core_clk]    149      149               149 / 149 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks link_hi]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    498      498               498 / 498 / –      Asynchronous crossing (Gray
                   [get_clocks link_hi] -to                                    at 909 ps          pointer, handshake, synchronized
                   [get_clocks core_clk]``                                                        pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks link_hi]     498      498               498 / 498 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks core_clk]``                                                    relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    149      149               149 / 149 / –      Asynchronous crossing (Gray
                   [get_clocks core_clk] -to                                   at 909 ps          pointer, handshake, synchronized
                   [get_clocks link_lo]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks core_clk]    149      149               149 / 149 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks link_lo]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    498      498               498 / 498 / –      Asynchronous crossing (Gray
                   [get_clocks link_lo] -to                                    at 909 ps          pointer, handshake, synchronized
                   [get_clocks core_clk]``                                                        pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks link_lo]     498      498               498 / 498 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks core_clk]``                                                    relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    34       34                34 / 34 / –        Asynchronous crossing (Gray
                   [get_clocks core_clk] -to                                   at 909 ps          pointer, handshake, synchronized
                   [get_clocks apb_clk]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks core_clk]    34       34                34 / 34 / –        Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks apb_clk]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    43       43                43 / 43 / –        Asynchronous crossing (Gray
                   [get_clocks apb_clk] -to                                    at 909 ps          pointer, handshake, synchronized
                   [get_clocks core_clk]``                                                        pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks apb_clk]     43       43                43 / 43 / –        Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks core_clk]``                                                    relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    56       56                108 / 108 / –      Asynchronous crossing (Gray
                   [get_clocks link_hi] -to                                                       pointer, handshake, synchronized
                   [get_clocks apb_clk]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks link_hi]     56       56                108 / 108 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks apb_clk]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    119      119               119 / 119 / –      Asynchronous crossing (Gray
                   [get_clocks apb_clk] -to                                                       pointer, handshake, synchronized
                   [get_clocks link_hi]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks apb_clk]     119      119               119 / 119 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks link_hi]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    56       56                108 / 108 / –      Asynchronous crossing (Gray
                   [get_clocks link_lo] -to                                                       pointer, handshake, synchronized
                   [get_clocks apb_clk]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks link_lo]     56       56                108 / 108 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks apb_clk]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    119      119               119 / 119 / –      Asynchronous crossing (Gray
                   [get_clocks apb_clk] -to                                                       pointer, handshake, synchronized
                   [get_clocks link_lo]``                                                         pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks apb_clk]     119      119               119 / 119 / –      Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks link_lo]``                                                     relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    0        1                 0 / 1 / –          Asynchronous crossing (Gray
                   [get_clocks phy_hi] -to                                                        pointer, handshake, synchronized
                   [get_clocks phy_lo]``                                                          pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks phy_hi]      0                          0 / – / –          Asynchronous crossing: no hold    not needed, no
                   -to [get_clocks phy_lo]``                                                      relation between the two clocks   register pair
                                                                                                  (ll_port_crossings.sdc:23)
max delay 1000 ps  ``-ignore_clock_latency -from    1        0                 1 / 0 / –          Asynchronous crossing (Gray
                   [get_clocks phy_lo] -to                                                        pointer, handshake, synchronized
                   [get_clocks phy_hi]``                                                          pulse, quasi-static setting or
                                                                                                  mux select): bounded to one fast
                                                                                                  period, so that the bits of a
                                                                                                  word land within one capture
                                                                                                  cycle of each other
                                                                                                  (ll_port_crossings.sdc:21)
hold false path    ``-from [get_clocks phy_lo]      1                          1 / – / –          Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks phy_hi]``                                                      relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
case analysis 0    ``[get_ports scan_mode]``                 not               – / n.c. / –       Reduced rate: functional clocks
                                                             counted                              on every root, phy_lo leg
                                                                                                  selected
                                                                                                  (ll_port_reduced.sdc:10)
case analysis 0    ``[get_ports scan_en]``                   not               – / n.c. / –       Reduced rate: functional clocks
                                                             counted                              on every root, phy_lo leg
                                                                                                  selected
                                                                                                  (ll_port_reduced.sdc:11)
case analysis 1    ``[get_ports phy_rate_sel]``              not               – / n.c. / –       Reduced rate: functional clocks
                                                             counted                              on every root, phy_lo leg
                                                                                                  selected
                                                                                                  (ll_port_reduced.sdc:12)
max delay 1560 ps  ``-from [get_ports {rst_core_n            1                 – / 1 / –          Raw reset to the PHY outputs,
                   rst_phy_n rst_apb_n}] -to                                   at 1469 ps         one core period on chip
                   [get_ports {phy_tx_flit[*]                                                     (ll_port_interfaces.sdc:64)
                   phy_tx_vld}]``
hold false path    ``-from [get_clocks phy_hi]               1                 – / 1 / –          Asynchronous crossing: no hold    not needed, between
                   -to [get_clocks phy_lo]``                                                      relation between the two clocks   clocks
                                                                                                  (ll_port_crossings.sdc:23)
hold false path    ``-from [get_clocks phy_lo]               0                 – / 0 / –          Asynchronous crossing: no hold    not needed, no
                   -to [get_clocks phy_hi]``                                                      relation between the two clocks   register pair
                                                                                                  (ll_port_crossings.sdc:23)
case analysis 1    ``[get_ports scan_mode]``                          not      – / – / n.c.       Shift: the scan muxes put
                                                                      counted                     scan_clk on all four roots and
                                                                                                  the chains shift
                                                                                                  (ll_port_shift.sdc:17)
case analysis 1    ``[get_ports scan_en]``                            not      – / – / n.c.       Shift: the scan muxes put
                                                                      counted                     scan_clk on all four roots and
                                                                                                  the chains shift
                                                                                                  (ll_port_shift.sdc:18)
max delay 1000 ps  ``-from [get_ports {rst_core_n                     27       – / – / 27         The raw resets, link-up and the
                   rst_phy_n rst_apb_n                                         at 909 ps          rate select stay asynchronous in
                   phy_link_up phy_rate_sel}]``                                                   shift: the resets still reach
                                                                                                  the synchronizers and the
                                                                                                  clock-mux control flops, which
                                                                                                  the falling edge clocks. They
                                                                                                  are bounded to one core period
                                                                                                  from the pin, with no hold
                                                                                                  relation to scan_clk.
                                                                                                  (ll_port_shift.sdc:49)
hold false path    ``-from [get_ports {rst_core_n                     27       – / – / 27         The raw resets, link-up and the   not needed, from
                   rst_phy_n rst_apb_n                                                            rate select stay asynchronous in  unclocked inputs
                   phy_link_up phy_rate_sel}]``                                                   shift: the resets still reach
                                                                                                  the synchronizers and the
                                                                                                  clock-mux control flops, which
                                                                                                  the falling edge clocks. They
                                                                                                  are bounded to one core period
                                                                                                  from the pin, with no hold
                                                                                                  relation to scan_clk.
                                                                                                  (ll_port_shift.sdc:50)
max delay 5000 ps  ``-from [get_ports {rst_core_n                     10       – / – / 10         The raw resets also gate the
                   rst_phy_n rst_apb_n}] -to                                   at 4909 ps         valid, ready and credit outputs.
                   [all_outputs]``                                                                The timer counts an output's own
                                                                                                  delay into such a bound, so the
                                                                                                  bound is one core period on chip
                                                                                                  plus the 4 ns output budget.
                                                                                                  (ll_port_shift.sdc:55)
=================  ===============================  =======  =======  =======  =================  ================================  ======================

The endpoints under exceptions add up by mode as follows, for release 1.1 and the 1.1 GHz grade.

================  ==========  ==========================  ===============
Mode              Exceptions  Endpoints under exceptions  Timed endpoints
================  ==========  ==========================  ===============
full              13          9,224                       39,664
reduced           13          9,224                       39,665
shift             5           64                          39,680
all               21          18,512                      119,009
full, 1.1 GHz     13          9,436                       39,668
reduced, 1.1 GHz  13          9,436                       39,669
shift, 1.1 GHz    5           64                          39,684
all, 1.1 GHz      21          18,936                      119,021
================  ==========  ==========================  ===============

.. End of the generated exceptions table

The total of endpoints under exceptions is a sum, not a count of distinct
endpoints. Sign-off adds up, over the modes and over every pass of every path
exception (maximum delay, false path and clock group), the endpoints that the
exception's paths reach in that mode. An endpoint is therefore counted once for
each exception that covers it. A crossing endpoint under both its maximum delay
and its hold false path counts twice, and an endpoint that full and reduced
both time counts in each. The number of exceptions counts each command at its
source line once, however many modes read it and however many passes its loop
makes. It includes case analysis but not the generated clocks. The timed
endpoints are summed over the modes in the same way, each mode counting an
endpoint once, so the two totals compare only as sums.

Resets
======

Reset inputs and internal resets
--------------------------------

The block has three asynchronous active-low reset inputs. Each is synchronized
into the domains it resets by a two-flop synchronizer that asserts at once and
releases on the second clock edge. Every functional flop uses a synchronous
active-high reset, so that every functional flop has a scan equivalent. The
reset synchronizers and the clock-mux control flops are the only flops without
scan. The clock-mux control flops have no reset, and rst_core_n reaches them
as a select (section 2.2). All internal resets are deasserted while scan_mode
is 1.

The internal resets are listed in the following table.

===========  ========  ===============================================  ==========================================
Reset        Domain    Clears                                           Asserted by
===========  ========  ===============================================  ==========================================
core_rst     core      the whole core                                   rst_core_n
core_lrst    core      the link-facing core state (below)               core_rst, and step 4 of a link restart
link_crst    link      the link-domain counters and the restart         rst_core_n
                       control
link_rst     link      all other link-domain state                      link_crst, and step 5 of a link restart
link_hold    link      nothing, freezes the link (below)                link_rst, and steps 1 to 5 of a restart
apb_rst      apb       the APB registers                                rst_apb_n
===========  ========  ===============================================  ==========================================

The link-facing core state is the arbiter, the packer and its gearbox, the
credit pools, the core side of the TX FIFO, the core side of the RX buffer with
its lists, the ordering table and the egress queues. While link_hold is
asserted the link sends nothing (phy_tx_vld low) and ignores phy_rx, and every
unit treats it as link-down.

Link restart
------------

A link restart clears the link layer on both clocks while the fabric side keeps
running. It starts on rst_phy_n, or when an INIT with the seen flag at 0
arrives while the link is up (section 8.3), which ``ll_rx_link`` reports as the
pulse ``link_partner_init``. The steps are as follows:

1. link_hold is asserted, and the link stops sending and receiving.
2. A request crosses to the core domain.
3. The core waits 32 core cycles, so that every crossing from the link domain
   has drained.
4. The core units count the messages they discard, and core_lrst is asserted.
5. core_lrst crosses back to the link domain, and link_rst is asserted. The
   request then falls, and core_lrst ends once the core sees it fall.
6. link_rst is released after at least 16 link cycles, once core_lrst has ended
   and rst_phy_n is high. The link then starts initialization (section 8).

A restart runs to its end once started, even when rst_phy_n is released
earlier, and a trigger that arrives during a restart has no further effect.
rst_core_n enters the same sequence at step 5 through link_crst, and link_rst
then also waits for core_rst to end.

A restart holds the link for 22 link cycles and 36 core cycles (58 link
cycles at full rate, about 47 at reduced rate), and rst_phy_n holds it for at
least the length of the reset. rst_core_n alone holds it for the length of the
reset and 19 link cycles more, which at its minimum length is the shortest
hold: 42 ns at full rate and about 49 ns at reduced rate (integration notes,
section 2.3). With phy_link_up high, the first INIT leaves at the fifth link
clock edge after the hold ends. Flits that the partner sent before the restart
are dropped only if they arrive while the link is held, so the PHY round trip,
from the block's transmit pins through the partner back to its receive pins,
must be shorter than the hold. A stale INIT with the seen flag at 1 could
otherwise bring the restarted side up while the partner keeps its old credits.

A restart keeps the fabric ingress queues and both fabric credit counters. The
words owed to headers that were already packed are popped from the ingress data
queues, and every discarded message is counted (CNT_TX_DISCARD on the transmit
side, CNT_RX_DISCARD on the receive side).

Effect of each reset
--------------------

Each reset can be asserted alone or together with the others. Its effect is
given below.

============  ================================================================================
Input         Effect when asserted alone
============  ================================================================================
rst_core_n    The whole core is cleared, with both fabric credit counters and the counters of
              the register map. The clear of the register-map counters sets no interrupt bit
              (interface specification, section 7.4). The link domain is held in link_rst
              too, so the link goes down and initializes again once the reset ends, and the
              partner restarts on the INIT it receives. The clock mux moves the link clock to
              phy_hi early in the reset (section 2.2). The fabric's port logic shares this
              reset, so both sides' credit counters restart together.
rst_phy_n     A link restart (section 3.2). The fabric ingress queues and both fabric credit
              counters are kept. Register-map counters are kept.
rst_apb_n     The registers return to their reset values, which are the operating defaults,
              so traffic continues. An APB access in progress is dropped. Counters are kept.
all three     The union of the above. The link initializes again once rst_core_n and
              rst_phy_n have both ended.
============  ================================================================================

After core_rst ends, the fabric holds no fab_tx credits. ``ll_tx_ingress`` then
returns FAB_TX_CRD credits per class (6 by default) as fab_tx_crd pulses. The
block's own fab_rx credit count per class starts at FAB_RX_CRD (6 by default),
the depth of the fabric's receive queue.

Port gating
-----------

No port accepts a transfer while the logic behind it is in reset. The outputs
below are gated in ``ll_port`` by an AND with the raw reset input, so they fall
on the asynchronous assertion and no transfer completes at the first edge of a
reset.

==================================  =========================
Output                              Gated by
==================================  =========================
fab_tx_rdy, fab_tx_crd, fab_rx_vld  rst_core_n
phy_tx_vld                          rst_phy_n and rst_core_n
apb_pready                          rst_apb_n
==================================  =========================

On the input side, phy_rx_vld is ignored while link_hold or link_rst is
asserted, and fab_tx_vld is ignored while core_rst is asserted.

Minimum lengths
---------------

rst_core_n and rst_phy_n must each be held for at least 16 cycles of the
slowest running clock among core_clk and phy_lo, which is 16 x 1.43 ns = 23 ns.
rst_apb_n must be held for at least 4 apb_clk cycles (40 ns). All PHY and core
clocks must run during a reset. phy_hi and phy_lo are both needed during
rst_core_n at either rate, because the clock mux moves to the phy_hi leg by a
handshake on the edges of both (section 2.2). At power-up the minimum length
of rst_core_n counts from the time both of them run.

Ports
=====

Every input is registered in its domain at the pin, and every output comes from
a flop, except for the reset gating of section 3.4 and for fab_rx_rdy. A ready
seen a cycle late cannot give a correct handshake per class at one message per
cycle, so fab_rx_rdy drives the load enable of the fabric output register
(through its clock gate) and a few control flops through one or two gates. A
two-entry queue behind the output register takes what the egress sent before a
stall, which keeps the rate. The path met the 470 ps fabric input budget with
over 140 ps of slack in the unit's trial synthesis. Port names start with the
prefix of their interface. The ports are listed below. Their pin timing,
handshakes and reset behaviour are given in the interface specification.

========================  ====  =====  ===========  =====  =========================================
Port                      Dir   Width  Domain       Edge   Function
========================  ====  =====  ===========  =====  =========================================
core_clk                  in    1      clock        east   fabric clock, 1.0 GHz
phy_hi                    in    1      clock        west   PHY word clock, full rate
phy_lo                    in    1      clock        west   PHY word clock, reduced rate
apb_clk                   in    1      clock        north  register clock, 100 MHz
scan_clk                  in    1      clock        east   shift clock, 100 MHz
rst_core_n                in    1      async        south  core reset, active low
rst_phy_n                 in    1      async        south  link reset, active low
rst_apb_n                 in    1      async        south  register reset, active low
scan_mode                 in    1      static       south  test mode
scan_en                   in    1      test         south  shift enable
scan_in                   in    16     scan_clk     south  chain inputs
scan_out                  out   16     scan_clk     south  chain outputs
phy_rx_flit               in    256    link         west   received flit
phy_rx_vld                in    1      link         west   received flit valid
phy_tx_flit               out   256    link         west   transmitted flit
phy_tx_vld                out   1      link         west   transmitted flit valid
phy_link_up               in    1      async        west   PHY trained, synchronized in the link
phy_rate_sel              in    1      async        west   clock-mux select, 0 selects phy_hi
fab_tx_vld                in    1      core         east   fabric to block, valid
fab_tx_hdr                in    112    core         east   header
fab_tx_dat                in    256    core         east   data word, sampled for DRS and NCB
fab_tx_rdy                out   1      core         east   ready
fab_tx_crd                out   6      core         east   one pulse returns one credit of class c
fab_rx_vld                out   1      core         east   block to fabric, valid
fab_rx_hdr                out   112    core         east   header
fab_rx_dat                out   256    core         east   data word, zero unless DRS or NCB
fab_rx_rdy                in    1      core         east   ready
fab_rx_crd                in    6      core         east   one pulse returns one credit of class c
apb_psel                  in    1      apb          north  select
apb_penable               in    1      apb          north  access phase
apb_pwrite                in    1      apb          north  write
apb_paddr                 in    12     apb          north  register address
apb_pwdata                in    32     apb          north  write data
apb_prdata                out   32     apb          north  read data
apb_pready                out   1      apb          north  access complete
apb_pslverr               out   1      apb          north  unmapped address
apb_irq                   out   1      apb          north  interrupt, level
========================  ====  =====  ===========  =====  =========================================

Flit format
===========

Flit fields
-----------

A flit is 256 bits, made of a 224-bit payload, a 16-bit control field and a
CRC-16. The fields are given below.

===========  ===========  =====================================================================
Bits         Field        Value
===========  ===========  =====================================================================
[223:0]      payload      header slots, data lanes or an LLCTRL message
[226:224]    kind         0 NULL, 1 HDR1, 2 HDR2, 3 DATA, 4 LLCTRL, 5 to 7 reserved
[230:227]    info         pool code 0 to 12 in HDR1 and HDR2, valid lanes 1 to 7 in DATA, else 0
[232:231]    ack          acknowledge count 0 to 3, 0 in LLCTRL
[236:233]    crd_pool     credit return pool code 0 to 12, 0 in LLCTRL
[239:237]    crd_cnt      credit return count 0 to 7, 0 in LLCTRL
[255:240]    crc          CRC-16 over bits [239:0]
===========  ===========  =====================================================================

Header and data payloads
------------------------

A header flit carries its headers in two 112-bit slots, slot 0 at [111:0] and
slot 1 at [223:112]. HDR1 holds one header in slot 0 with slot 1 at zero. HDR2
holds two headers of the same class in slots 0 and 1. Both headers of a flit
are charged to the pool in its info field.

A data flit holds seven 32-bit lanes, lane i at [32i+31:32i]. Lanes 0 to
count-1 are valid, and the others are zero. A 256-bit data word is eight lanes,
lane j of a word being word[32j+31:32j]. A NULL flit has an all-zero payload.

CRC
---

The CRC uses the polynomial 0x1021 (x^16 + x^12 + x^5 + 1) with initial value
0xFFFF, no reflection and no final XOR. It runs over bits [239:0], most
significant bit first, so bit 239 enters first and bit 0 last, and the register
after the last bit is placed in [255:240]. This equals CRC-16/CCITT-FALSE over
the 30 bytes [239:232], [231:224] and so on down to [7:0]. Three flits serve as
known answers, as listed below.

========================================  ===============
Flit, bits [239:0]                        CRC [255:240]
========================================  ===============
NULL, ack 0, no credit return (all zero)  0x2A45
LLCTRL INIT, seen 0                       0xC99F
LLCTRL INIT, seen 1                       0xDBAE
========================================  ===============

A received flit with a good CRC and a reserved kind (5 to 7), or an LLCTRL flit
with an unknown type, is handled exactly as a CRC error. The other fields of a
flit with a good CRC are taken as they are. A pool code of 13 to 15, a lane
count of 0, a data flit while no word is owed and more than 8 owed words are
errors of the partner, and the block's behaviour after them is not defined.

LLCTRL formats
--------------

An LLCTRL flit carries link control in its payload and is neither numbered nor
acknowledged. Its info, ack and credit return fields are zero, and a field that
its type does not use is zero. The payload fields are given below.

==========================  ======================  =========================================
Payload bits                Field                   Content
==========================  ======================  =========================================
[3:0]                       type                    1 INIT, 2 RETRY_REQ, 3 RETRY_ACK, others
                                                    reserved
[4]                         seen                    INIT only, an INIT has been received
[15:8]                      start                   RETRY_ACK only, the first sequence
                                                    number replayed
[23:16]                     expected                RETRY_REQ and RETRY_ACK, the sender's
                                                    expected receive sequence number
[24+8p+7:24+8p], p 0 to 12  total[p]                RETRY_REQ and RETRY_ACK, running total
                                                    modulo 256 of the pool-p credits that the
                                                    sender has returned since INIT
all other bits              none                    0
==========================  ======================  =========================================

Packing and credits
===================

Credit pools
------------

One credit is one receive-buffer entry of 256 bits. The partner's receive buffer
is divided into 13 pools. Code 0 is VNA, and the dedicated pool of class c and
vn v has code 1 + 2c + v (1 to 12). A dedicated pool takes only headers of its
own class and vn. VNA takes any class and vn.

A header flit costs one credit plus one for each data word of its headers. The
costs are as follows:

* HDR1 or HDR2 of a class without data: 1.
* HDR1 of DRS or NCB: 2.
* HDR2 of DRS or NCB: 3.

The transmitter charges the whole cost to the pool in the info field when it
sends the header flit. Data flits and unnumbered flits cost nothing.

Pool choice and pairing
-----------------------

The arbiter picks a class whose queue head can be sent, round-robin over the
classes, and then chooses the pool before it pairs. VNA is chosen if it covers the cost of the head header. Otherwise
the dedicated pool of the head's class and vn is chosen if it covers that cost.
A second header of the same class is paired into an HDR2 only if the chosen pool
also covers the cost of the pair, and in a dedicated pool only if the second
header has the same vn. A pair of data-class headers costs 3, so it never fits a
dedicated pool of 2, and the head header then goes alone.

The shared-pool counter must check, grant and decrement in one core cycle while
returned credits are added. Credits from the partner's return fields and from
the RETRY totals are summed in the link domain and moved to the core by a
handshake. In the core they are summed into a registered delta, and flags for
counts of at least 1, 2 and 3 are registered. The arbiter selects from the flags,
and each counter adds one small signed number per cycle.

Lane stream and the transmit rule
---------------------------------

Data words form one continuous stream of 32-bit lanes in link order. The words
belong to the headers in header-flit order, slot 0 before slot 1. A data flit
may end one word and start the next. The packer converts 256-bit words into
224-bit flit payloads, and the receiver converts them back.

The transmitter sends all the words of a header flit that carries data-class
headers before its next header flit, and the last data flit of that group is
partial if needed. At most 2 words are therefore owed at any time. A single
DRS message thus takes a header flit and two data flits (7 and 1 lanes), and a
DRS pair takes a header flit and three data flits (7, 7 and 2 lanes). NULL and
LLCTRL flits may come between them.

The receiver accepts any interleaving of header and data flits in which at most
8 data words are owed, counting the headers received whose words are not yet
complete.

Credit returns and the receive buffer split
-------------------------------------------

Every flit except LLCTRL carries one credit return, a pool code and a count of
0 to 7. The receiver returns one credit for each RX buffer entry that becomes
free, in the pool of that entry.

At link-up the receive buffer is split into CRD_VNA entries for VNA (104 by
default) and CRD_DED entries for each of the 12 dedicated pools (2 by default).
CRD_VNA + 12 x CRD_DED must not exceed 128. The split is advertised by loading
it as pending credit returns, which go out 7 per flit.

Sequence, acknowledge and replay
================================

Numbering
---------

HDR1, HDR2 and DATA flits are numbered implicitly, modulo 256, in TX FIFO
order, so the sequence number of a flit is its TX FIFO pointer. NULL and LLCTRL
flits are not numbered. At most 128 flits are unacknowledged, because the TX
FIFO has 128 slots, so a difference of sequence numbers below 128 is
unambiguous.

Acknowledge
-----------

The receiver acknowledges every numbered flit it accepts by adding one to a
pending count. The next flits carry the pending count, up to 3 per flit. Sending
an expected number, in a RETRY_REQ or a RETRY_ACK, clears the pending count,
because the expected number already acknowledges every flit before it. Without
this, flits that a RETRY message had acknowledged would be acknowledged again by
the pending count and released before the partner received them.

The transmitter keeps four pointers into the TX FIFO, all modulo 256. They are
listed below.

=========  =======  ===============================================================
Pointer    Domain   Moves
=========  =======  ===============================================================
write      core     by one for each flit written by the packer
read       link     by one for each numbered flit sent, rewound on RETRY_REQ
ack        link     forward by each ack field received, set to the expected number
                    of each RETRY_REQ and RETRY_ACK received
release    link     by one per link cycle towards the ack pointer, while it is behind
                    the read pointer too
=========  =======  ===============================================================

A flit leaves the TX FIFO, and its slot returns to the core, only when it is
acknowledged and has been read since the last rewind. A second RETRY_REQ can
rewind the read pointer below flits that the partner acknowledges later, and a
slot released then could be written again before its replay reads it. The ack pointer can move by up to 3 in one cycle, and by many on a
RETRY message, so it does not cross to the core. The release pointer crosses
instead, in Gray code, and because it steps by one at a time its Gray code
changes exactly one bit per link cycle. An assertion checks this. The core keeps
its own copy of the release pointer, which steps by one per core cycle behind
the synchronized pointer. It sees the release as one pulse per slot, at most one
per core cycle and in slot order, and counts its free slots as 128 minus the
difference between its write pointer and its copy.

The PHY keeps the order of flits, so a RETRY message is never older than the
control fields that arrive ahead of it. A timer-repeated RETRY_REQ, too, carries
the expected number and totals of the moment it is sent. Its expected number
therefore lies between the ack pointer and the write pointer, and setting the
ack pointer to it moves the pointer only forward. Each of its totals differs
from the received total by less than 128. The protocol model checks both, and
an assertion in the RTL checks the window of the expected number.

Receiver states
---------------

The receiver is in one of two states, NORMAL or DISCARD. Its behaviour is given
in the following table.

========  ===================================  =====================================================
State     Received                             Action
========  ===================================  =====================================================
NORMAL    numbered flit, good CRC              accept, expected + 1, pending ack + 1, act on its
                                               control field
NORMAL    NULL, good CRC                       act on its control field
NORMAL    duplicate numbered flit, good CRC    drop its payload, act on its control field
any       CRC error, reserved kind or          discard the flit, enter or stay in DISCARD, send
          unknown LLCTRL type                  RETRY_REQ(expected, totals) as the next flit,
                                               restart the retry timer
DISCARD   numbered or NULL flit, good CRC      drop it with its control field ignored
any       RETRY_REQ, good CRC                  transmitter action (section 7.4)
any       RETRY_ACK(S), good CRC               transmitter action (section 7.4). With
                                               d = (expected - S) mod 256 at most 128, drop the
                                               next d numbered flits as duplicates, accept from
                                               expected on and enter NORMAL. With d above 128
                                               the receiver ignores it
========  ===================================  =====================================================

In NORMAL state the count of incoming numbered flits equals expected. After an
accepted RETRY_ACK the receiver counts incoming numbered flits from S, so the
first d of them are the duplicates. A RETRY_ACK received in NORMAL state is
handled in the same way, which removes the duplicates of a replay caused by a
repeated RETRY_REQ. Such a reply can come after a whole TX FIFO of 128 flits
has been accepted behind the first RETRY_ACK, so d = 128 is a replay too. A
start ahead of the expected number does not occur.

A duplicate carries control fields that the partner filled in afresh when it
replayed the flit and counted in its totals then, so no later RETRY exchange
restores them, and they are acted on. The control fields of flits dropped in
DISCARD are ignored, because the RETRY_ACK that ends DISCARD carries totals and
an expected number that include them.

Transmitter
-----------

On a RETRY_REQ(E, totals) with a good CRC the transmitter does the following:

1. It sets the ack pointer to E.
2. For each pool p it adds (totals[p] - received_total[p]) mod 256 to the
   credits of pool p, and sets received_total[p] to totals[p].
3. It rewinds the read pointer to E.
4. It sends RETRY_ACK (start E, its own expected number, its own returned
   totals) as its next flit, and then replays from E.

On a RETRY_ACK it sets the ack pointer to the expected number and applies the
totals in the same way, whether or not the receiver accepts its start. The returned totals count each credit return field when
the flit carrying it is sent, the initial advertisement included. Totals modulo
256 are unambiguous because at most 128 credits are outstanding per direction.

Each link cycle the transmitter sends one flit, chosen in the order of
priority below.

========  ==============================================
Priority  Flit
========  ==============================================
1         INIT, while the link is not up
2         RETRY_REQ, when pending
3         RETRY_ACK, when pending
4         numbered flit from the TX FIFO, replay or new
5         NULL
========  ==============================================

A flit counts as sent once the transmitter chooses it in an active link cycle,
even when phy_link_up falls or a reset comes before it reaches the pins. The
read pointer, the returned totals and CNT_RETRY count it.

Retry timer
-----------

The retry timer counts link cycles while the receiver is in DISCARD with the
link active and no RETRY_REQ waits to be sent. It restarts from 0 when each
RETRY_REQ is sent, after an error, a timer expiry or a retraining, and it is
held at 0 while the link is inactive. When the count reaches
RETRY_TIMER (256 by default) without an accepted RETRY_ACK, the RETRY_REQ is
repeated. RETRY_TIMER is compared with the count for this decision alone.
Repeated RETRY_REQ flits leave RETRY_TIMER + 4 link cycles apart (interface
specification, section 7.9). A pending RETRY_REQ is not cancelled by an
accepted RETRY_ACK. The replay it causes is removed as duplicates.

Initialization and retraining
=============================

INIT and the seen flag
----------------------

After link_rst ends and while phy_link_up is high, each side sends INIT with the
seen flag at 0 in every cycle until it receives any INIT with a good CRC, and
from then on INIT with the seen flag at 1 in every cycle. A side comes up when
it receives an INIT with the seen flag at 1, or any good non-INIT flit after
having received an INIT.

The flag makes the handshake complete under any single corrupted INIT. A side
stops sending INIT only after it knows that the partner has received one, and
the partner then comes up on the first good flit of any kind.

Before any INIT has been received, other flits are ignored, and CRC errors are
only counted. The
good non-INIT flit that brings a side up is handled as the first flit of the up
state, so its control field, or the RETRY message it holds, is acted on. A flit
with a CRC error after an INIT was received may have carried part of the
partner's advertisement. The side then comes up on its next good non-INIT flit
or INIT with the seen flag at 1, in DISCARD, and sends RETRY_REQ with expected
number 0 and its totals, so that the partner's RETRY_ACK restores the lost
credits. phy_link_up falling before the side is up clears the received INIT and
the error.

Coming up
---------

On coming up, the write, read, ack and release pointers and the receiver's
expected number are 0, the credit totals and all pools are 0, and the local
split of section 6.4 is loaded as pending credit returns. Since the pools start
at 0, no numbered flit is sent before the partner's first credit returns arrive.
The event ev_link_up is raised and CNT_LINK_UP counts it.

Partner reset
-------------

While the link is up, an INIT with the seen flag at 1 is ignored, because INITs
of this kind are still in flight when a side comes up. An INIT with the seen flag at 0 means
that the partner has reset its link layer, and it starts the link restart of
section 3.2. A side sends INIT with the seen flag at 0 only before it has
received an INIT, so no stale INIT of that kind can arrive after the link is up.

Retraining
----------

While the synchronized phy_link_up is low, the link sends nothing (phy_tx_vld
low) and ignores phy_rx. phy_rate_sel may change only while phy_link_up is
low, which the PHY guarantees, so a rate change of the clock mux falls in a
retraining. When the link was up, the receiver enters DISCARD and requests one
RETRY_REQ in the first link cycle in which the synchronized phy_link_up is
low. The request waits until the link is active again, and RETRY_REQ(expected,
totals) is then the first flit sent. A retraining therefore gives one
RETRY_REQ from each side. The exchange of sections 7.3 and 7.4 restores the
ack pointers and credits, and replay resumes, so no flit is lost or duplicated
across a rate change. If phy_link_up falls before initialization completes,
initialization starts over when it rises. STATUS.LINK reads 0 while
phy_link_up is low.

Fault model
-----------

The PHY delivers every flit slot (phy_rx_vld high) in order and may corrupt any
flit. The protocol relies on the PHY never dropping a flit silently, of any
kind. An implicit sequence number cannot detect a dropped numbered flit, and a
dropped NULL, RETRY_REQ or RETRY_ACK loses credits or acknowledges that nothing
asks for again. Flits are lost only in retraining, which forces a RETRY
exchange, and in a reset or restart, which starts both sides over. The second
case also needs the round trip of section 3.2.

Units and memories
==================

Units
-----

The RTL is one module per file. The units are given below.

==============  ============  ==================================================================
Unit            Domain        Function
==============  ============  ==================================================================
ll_tx_ingress   core          fabric input register, per-class header queues (6 each), data
                              queues for DRS and NCB (6 each), fab_tx credit returns
ll_tx_arb       core          13 credit pools, class arbiter, pairing, shared-pool counter
ll_tx_pack      core          header and data flits, 256-to-224 gearbox, TX FIFO write
ll_txq          core, link    TX FIFO on 4 macros, write and release pointers and their
                              crossings
ll_tx_link      link          flit choice, read, ack and replay pointers, control fields,
                              LLCTRL, error injection, CRC, PHY output register
ll_rx_link      link          PHY input register, CRC and kind check, link state machine
                              (INIT, up, retraining, DISCARD), sequence check, retry timer
ll_rx_unpack    link          owed-word queue, 224-to-256 unpacker, RX buffer write register
ll_crd_xfer     link, core    received credit totals, per-pool sums, handshake to the core
                              pools
ll_crc16        link          CRC-16 over 240 bits, used by both link units
ll_rxb          core, link    RX buffer on 4 macros, free entries, descriptor and free-entry
                              crossings, header and data lists
ll_hot          core          home-ordering table of HOT_DEPTH entries
ll_rx_egress    core          fab_rx credits, class arbiter, RX buffer reads, second-header
                              registers, fabric output register and queue, entry returns
ll_apb          apb           registers, counters and their copies, error injection request,
                              interrupt
ll_clkgen       all           scan muxes and the glitch-free mux
ll_rstgen       all           reset synchronizers and the link restart handshake
==============  ============  ==================================================================

The link state machine sits in ``ll_rx_link``, and ``ll_tx_link`` takes its
state from there. Wrappers hold every kit cell. ``ll_ram_128x64`` wraps the
macro, ``ll_icg`` the clock gate, ``ll_sync`` the two-flop synchronizer,
``ll_rst_sync`` the reset synchronizer, and ``ll_clkmux2`` and ``ll_clkor2``
the clock mux cells. ``ll_afifo`` is the asynchronous FIFO with Gray pointers
and gated storage. The project has its own model of fakeregfile_128x64, because
the kit's model has other ports.

Synthesis at SS with the flow's constraints gives 48,084 cells at
HOT_DEPTH = 28, of which 18,981 are registers, and 48,066 without buffers and
ties.

TX FIFO
-------

The TX FIFO holds 128 flits and doubles as the replay buffer. It uses four
macros at one address, so an entry is 256 bits and macro i holds bits
[64i+63:64i]. The slot of a flit is its sequence number modulo 128. An entry
holds the payload [223:0], the kind [226:224], the info field [230:227] and the
number of headers that start in the flit [232:231]. Its other bits are zero.

The packer writes on core_clk, and ``ll_tx_link`` reads on the link clock. The
write pointer crosses to the link domain in Gray code, so a slot is read only
after its write has completed. The release pointer crosses back (section 7.2).
A replay starts at the ack pointer or later, and the core writes only released
slots, so a slot is never read and written in overlapping cycles.

RX buffer
---------

The RX buffer holds 128 entries of 256 bits on four macros at one address,
written on the link clock and read on core_clk. A header entry holds the one or
two headers of a header flit (slot 0 at [111:0], slot 1 at [223:112]) and, in
bits [227:224], the pool of the flit. A data entry holds one data word and
belongs to the pool of its header flit. The credit of an entry returns to its
pool.

The link side keeps the free entries. The core returns each freed entry with its
pool through a small asynchronous FIFO, and the link side returns the pool to
the partner as a credit. For each written entry the link side sends a
descriptor (entry, class, kind and pair flag) to the core through another
asynchronous FIFO. The descriptor is written on the same edge as the
macro write, so the core never reads an entry before it is written.

Receive lists
-------------

The core keeps header entries and data entries on separate lists, because the
data words of a header pair can arrive after later header flits. There are 8
lists, one header-entry list per class and one data-entry list each for DRS and
NCB. Each list is in link order, whatever the pool of its entries, and each DRS
or NCB header takes its word from the head of its class's data list. The links
are kept in an array indexed by entry, clocked through a gate.

Separate lists per pool would give no progress, because the fabric credits are
per class and block a class whatever its pool. One list per class lets every
class leave in link order, which is stronger than order per pool. It also pairs
each header with its data word in the order in which both arrived, which is the
case of finding R5 of the design review.

Home-ordering table
-------------------

The home-ordering table takes every HOM message in arrival order while it has a
free entry. HOM messages wait in the RX buffer only while HOT_DEPTH messages are
in the table. Each entry holds the header.

At insertion the new address is compared with every valid entry. A match makes
the new entry wait on the youngest matching entry, and the release of that entry
clears the wait. An entry released in the cycle of the comparison is left out of
the match. Without this bypass, a message that arrives as its predecessor
leaves would record a wait that no release clears, and it would wait for ever.

Ready entries are released round-robin across VN0, VN1 and VNA, and oldest first
within each. The RX buffer entry of a HOM header pair is freed once both of its
headers are in the table.

HOT_DEPTH is the sizing parameter of the block, with 16 to 48 accepted. The
table's area grows with the square of HOT_DEPTH for the age matrix and linearly
for the headers and the address compares. The first synthesis gave 48,084 cells
at 28 entries (48,066 without buffers and ties) and about 49,900 at 32.
HOT_DEPTH is set to 28, the depth nearest the planned size of about 48,000
cells.

Egress
------

The egress chooses round-robin among the classes that have a message and a
fab_rx credit, reads the RX buffer, and drives the fabric output register. It
reads a header entry once and keeps the second header of a pair in a register
of its class, so a held header blocks no other class, and reads never exceed one
per received flit. A DRS or NCB header takes its word from the head of its data
list (section 9.4). A non-HOM header entry is freed when it is read, a HOM
pair's entry when both headers are in the ordering table, and a data entry when
its word is read. The credit of a freed entry returns to the partner.

The RX buffer has one read port. A HOM, DRS or NCB header fetch takes it only in
a cycle in which no message that needs the port is requested. After a fetch has
waited one cycle, the next cycle gives the port to the fetches: SNP, NDR and NCS
headers read from the buffer and DRS and NCB data words are not granted in it,
and only a second header held from a pair or a HOM message from the ordering
table can be. fab_rx_vld can therefore be low for that cycle while other classes
have messages and fab_rx credits.

The output register loads on fab_rx_rdy directly (section 4). The egress starts
a message only while the output register, its two-entry queue and the read
stage hold at most two, so the messages in flight when a stall is seen fit the
queue.

Pipelines and budgets
=====================

Receive latency
---------------

The receive latency from a flit at the PHY port to its header at the fabric port
must not exceed 14 core cycles at full rate without contention. The budget is
given below.

========================================================================  ======
Step                                                                      Cycles
========================================================================  ======
PHY input register, CRC and sequence check, unpack, macro write (link)    3
descriptor crossing, Gray pointer and two-flop synchronizer with phase    3
list bypass and RX buffer read address                                    1
macro read (218 ps, 10% derate) and fabric output register                1
ordering table insertion and release (HOM only)                           2
total, HOM                                                                10
total, other classes                                                      8
========================================================================  ======

Latency is counted in core cycles, rounded up, from the link clock edge after
which the flit is at the PHY receive port, one edge before the input register
takes it, to the core_clk edge after which fab_rx_vld shows the header. A DRS
or NCB header waits for its data, and its count starts at the last flit that
carries the data. By this count the testbench measures 10 cycles for HOM and
8 for each other class, DRS and NCB included (run r25).

Port budgets
------------

The port budgets count from the mean clock arrival at the port registers of each
interface. The top level aligns its clocks to the block's insertion delay, so
that edge is the interface's reference edge (see the integration notes). The
time left inside the block is the period less the external delay and the setup
uncertainty, as listed below.

=================  ========  ========  ==========  ===========  =================================
Path               Clock     Period    External    Uncertainty  Inside the block
=================  ========  ========  ==========  ===========  =================================
PHY input          link_hi   1000 ps   450 ps      30 ps        520 ps, pin to first flop
PHY input          link_lo   1429 ps   630 ps      43 ps        756 ps, pin to first flop
PHY output         link_hi   1000 ps   400 ps      30 ps        570 ps, clock to pin
PHY output         link_lo   1429 ps   560 ps      43 ps        826 ps, clock to pin
fabric input       core_clk  1000 ps   500 ps      30 ps        470 ps, pin to first flop
fabric output      core_clk  1000 ps   550 ps      30 ps        420 ps, clock to pin
APB input, output  apb_clk   10 ns     4 ns        300 ps       5.7 ns
=================  ========  ========  ==========  ===========  =================================

The PHY needs 40 ps of hold on its inputs, so the shortest path from a PHY
output flop to its pin must be at least 40 ps plus the 10 ps hold uncertainty.
Inputs are timed with a minimum input delay of 0. A port register whose clock
arrives later than the mean then needs hold buffers on its input path, and the
floorplan leaves room for them beside the pin edges. CRC generation is a stage
of its own ahead of the PHY output register. fab_rx_rdy is the one input that
reaches logic beyond its first gate inside the fabric input budget (section 4).

Known risks
-----------

The requirements name four risks, and the macro hold is added here. Their
handling is given below.

==========================================  =====================================================
Risk                                        Handling
==========================================  =====================================================
shared-pool counter in one core cycle       registered delta and count flags (section 6.2)
256-bit paths to 8 macros around the        RX macros directly north and TX macros directly
keep-out                                    south of it, a register stage between the PHY
                                            registers and the macro pins
receive latency of 14 cycles                budget of section 10.1, measured by the testbench
crossings become hold paths in shift        the four trees balanced to a common insertion
                                            delay, scan_en and scan_mode left free in the flow,
                                            remaining misses repaired as hold, no false path
macro pins need 50 ps of hold               macro clock pins on their domain's register tree,
                                            room for hold buffers beside the pin edges
==========================================  =====================================================

Floorplan
=========

Die size
--------

The outline is a rectangle 1.4 times as tall as it is wide, sized for 52%
starting utilization. Utilization counts cells, taps and macros over the core
area, as sign-off counts them, on the placed netlist after the scan swap and
before the clock tree. The swap to scan flops adds about 0.07 um2 per flop, so
the core is sized from the synthesized netlist with every flop counted at the
area of its scan cell.

The outline was frozen at RTL freeze (commit f30bef8) from the netlist of
that commit, and a later netlist is placed in the same die and core. The
figures below come from the release run r11 (release 1.1) on that outline.

=================================================  ================
Item                                               Value
=================================================  ================
8 macros, 8.36 um x 33.6 um each                   2,247 um2
die, width x height                                136.998 um x 191.797 um
die area (goal 26,150 to 26,400 um2)               26,275.8 um2
core                                               (2.160, 2.160) to (134.838, 189.540) um
utilization after the scan swap, at placement      53.0%
utilization of the final layout                    56.6%
=================================================  ================

Outline of the compact derivative
---------------------------------

The 52% starting utilization is the rule of ll_port and of its 1.1 GHz
grade, as the requirements give it. The compact derivative (ll_port_c) is
a separate design for a node controller with a smaller slot per port, and
60% is its own outline rule. Its die is sized like the release's, 1.4:1
around a core snapped to the site and row grid, from release 1.1's placed
count (53.0% of a 24,861.2 um2 core, run r11) and release 1.2's two added
flops. At 60% the core needs about 21,960 um2, which gives a core of 2,313
sites by 654 rows inside the same 2.16 um margin.

=================================================  ================
Item                                               Value
=================================================  ================
die, width x height                                129.222 um x 180.911 um
die area (goal 23,250 to 23,500 um2)               23,377.7 um2
core                                               (2.160, 2.160) to (127.062, 178.740) um
core area                                          22,055.2 um2
utilization after the scan swap, at placement      59.7% (run r17)
keep-out, south-west corner                        (32.292, 80.460) um
bump pads, centred on the die                      x 14.611, 64.611, 114.611 um and
                                                   y 15.455, 65.455, 115.455, 165.455 um
=================================================  ================

The floorplan check holds the derivative at 60% within two points. The
bump grid keeps its 50 um pitch and is centred on the die, so that 12
whole pads lie on it as in release 1.1. At release 1.1's phase (pads at
25 um plus 50 um steps) only 6 whole pads would remain on the smaller die.

Sizes and margins
-----------------

The table gives each size and margin of the floorplan and clock plan, the
reason for it, and the figure that the release run r11 (release 1.1) reached
against it.

=========================  ==========================  =====================================  ==========================
Size or margin             Value                       Reason                                 Release run r11
=========================  ==========================  =====================================  ==========================
outline                    1.4:1, 52% at placement     the requirements' shape and starting   53.0% after the
                                                       utilization                            scan swap
macro pin channels         at least 8 um               hold buffers at the macro pins, which  every pin edge open for
                                                       need about 50 ps of hold at FF         8 um
hold-buffer strips         2.5 um at the west and      input hold buffers for ports with a    hold +12.0 ps at FF
                           east core edges             minimum delay of 0
M5 / M6 / M7 strap pitch   2.7 / 5.4 / 10.8 um         three M5 straps over each 8.4 um       IR drop 2.34%
                                                       macro, and the drop under 3%
feed points                16 um pads on M9 at a       the node controller's bumps            see above
                           50 um grid
tree skew bound            30 ps in the tree builder   the latest register sets insertion,    skew at most 30.4 ps
                                                       so skew is kept well under 80 ps
insertion aim              335 ps or less              15 ps under the 350 ps limit, so that  core_clk 304.7 ps,
                                                       placement changes keep it met          scan_clk 341.0 ps (a)
=========================  ==========================  =====================================  ==========================

(a) In shift: over the aim and within the limit. The shift trees are
balanced to the link tree, whose mean arrival in shift is the latest
(run r11).

Data flow and placement
-----------------------

Data flows in two horizontal lanes. The receive lane is the north half. It runs
from the PHY receive pins on the west edge through the receive link logic, the
RX buffer macros, the ordering table and the egress to the fabric receive pins
on the east edge. The transmit lane is the south half and runs the other way,
from the fabric transmit pins on the east edge through the ingress, arbiter and
packer, the TX FIFO macros and the transmit link logic to the PHY transmit pins
on the west edge. The crossings and the clock-mux and reset logic lie in the
middle band between the lanes, east of the keep-out. The APB logic lies near the
north edge.

Macros
------

Each macro is 8.36 um by 33.6 um, with all its signal pins on one long edge on
M4 (the west edge in R0). Each group of four macros stands in two columns of
two, with its west edge at 0.25 W. The RX buffer group is flush with the north
core edge and the TX FIFO group with the south core edge, so each group lies
directly north or south of the keep-out. The groups are 16.72 um wide and
67.2 um tall, which leaves about 16 um between each group and the keep-out at
the built size.

Each macro's pin edge faces open placement area or a channel of at least 8 um,
never another macro. The two columns therefore stand back to back, the west
column in R0 with its pins facing the link logic and the east column in MY with
its pins facing the core logic. About 60% of the width then lies east of the
macros for the core logic, which holds most of the cells. Signals pass over the
macros on M5 to M7.

Keep-out
--------

A 20 um by 20 um keep-out is reserved west of center for the die's process and
thermal monitor, which the top level places at the node controller's hottest
spot. Its south-west corner is at (0.25 W, H/2 - 10 um) for a die of width W
and height H, snapped to the site grid. It is a placement
blockage and a routing obstruction on M1 to M4, and no shape on those layers
enters it, power rails included.

Pins
----

The pins are placed by interface, as counted below. The core tree is the
deepest, so its scan mux is placed at the centroid of the registers that it
drives, and scan_clk enters beside core_clk in the middle of the east edge
rather than with the other test pins. Both legs of the core mux then have a
short way in, and the latest shift arrival is set by the core tree alone
(run r07).

=======  ===============================================================  =====
Edge     Interfaces                                                       Pins
=======  ===============================================================  =====
west     PHY receive (north half), PHY transmit (south half), phy_hi,      518
         phy_lo, phy_link_up and phy_rate_sel (middle)
east     fabric receive (north half), fabric transmit (south half),       754
         core_clk and scan_clk (middle)
north    APB                                                               83
south    scan data and control, resets                                     37
=======  ===============================================================  =====

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps that also run over the macros,
M7 straps, and M8 and M9 top straps. M8 and M9 carry power only, and signals use
M1 to M7. VDD and VSS are fed at points on the M9 straps on a 50 um grid. These
points stand for the node controller's bumps, which is an assumption about the
top level. The static drop must not exceed 3% per rail (18.9 mV at 0.63 V) at
SS, with 1.5 mW per macro.

Spare cells
-----------

Spare cells let a logic fix after tape-out be made in the metal layers alone.
They are placed in 24 groups of 20, 480 spares in all, which is 1% of the
48,478 synthesized cells. A fix of a few gates and a flop can then be built
from one group. Every cell lies within 45 um of a group, and 95% of them
within 23 um. The groups are inserted after global placement and legalized
with the other cells. They add 61 um2, 0.25% of the core, and the utilization
figures count them.

Each group holds the RVT cells listed below. The \*xp\* and \*x1p\* cells are
dont-use in the flow, so the mux is an AO22x1 with a spare inverter on its
select.

=========  =========  ======  ====================================================
Cell       Per group  In all  Use
=========  =========  ======  ====================================================
INVx2      3          72      polarity fixes, and the select inverter of a mux
BUFx2      2          48      drive or delay on a rerouted net
NAND2x1    2          48      a qualifier or enable added to a term
NOR2x1     2          48      the same in the other polarity
NAND3x1    1          24      a three-input qualifier in one stage
NOR3x1     1          24      the same in the other polarity
AOI22x1    1          24      two-level logic in one stage
OAI22x1    1          24      two-level logic in one stage
AO22x1     1          24      a 2:1 mux, with one of the inverters
XOR2x1     1          24      a parity, CRC or compare term
OR4x1      1          24      a wider condition, such as error flags
SDFHx1     2          48      a new register or pipeline stage (see below)
TIEHIx1    1          24      a new constant 1
TIELOx1    1          24      a new constant 0
=========  =========  ======  ====================================================

The third inverter leaves two free once a mux is built. The kit has no scan
flop with a reset, and the design's resets are synchronous, so a spare
AND-type gate in front of an SDFHx1 serves as its reset.

Spares are placed by a clustering of the placed cells in which the cells of
the arbiter and packer (u_tx_arb, u_tx_pack), the transmit and receive link
(u_tx_link, u_rx_link), the ordering table (u_hot) and APB (u_apb) weigh six
times as much as the others. Half the groups therefore lie among the control
logic. A group centre is kept 3 um from the macros, the keep-out and the core
edge and 12 um from other centres, and it lies within 4 um of a register or
clock gate on the root net of its domain. Each spare must lie within 4 um of
its centre on the final layout.

A spare is named spare_gNN_xXXXyYYY_KIND_I, with NN the group number from
south to north, XXX and YYY the group centre in whole um, KIND the cell name
in lower case without its size (nand2, sdfh) and I its number within the kind
from 1, for example spare_g07_x087y051_nand2_1. The group's tie cell is
spare_gNN_xXXXyYYY_tie, and its net has the suffix _tie_net.

Every group has a TIELOx1 of its own that ties every input of its spares
low, 43 pins with the flops' D, SI and SE. Neither the SDC nor the kit's
Liberty limits fanout, and a tie output has no timing arc, so the tie is not
split. The combinational spares, the ties and the tie nets are dont_touch, so
that repair and sizing leave them as they are.

The spare flops are left free of dont_touch, because the clock tree stage
must connect them and the tree builder skips a dont_touch flop. After global
placement the clock pin of each is on the root net of the domain whose scan
flops surround the group, never behind a clock gate. That is the output of
the core or apb scan mux, or the output of the OR cell of the link clock mux.
The tree builder then sets them aside like the macro clock pins, and each is
connected afterwards to the nearest leaf buffer of that domain that drives
registers, one sink more on that leaf. With the 48 spare flops among its
sinks the tree builder grew the core tree by a level, which put every core
register about 23 ps later and scan_clk's macro clock pins over 350 ps in
shift. D, SI and SE are tied low by the group's tie, and the flops stay off
the scan chains. On a chain a spare flop would drive the next flop's SI, and
the proof of the placed netlist against synthesis, which pairs registers by
name, finds no partner for it. The floorplan check counts the spare flops
apart from the chains, and no sign-off allowance is needed for them.

Scan
====

All flops except the reset synchronizers and the clock-mux control flops become
scan flops after the floorplan. Chains are stitched by location after the first
global placement. There are 16 chains, each within one domain, split by flop
count between the core, link and apb domains, and no chain ends on the first
stage of a synchronizer. With about 18,970 scan flops a chain holds about 1,190
flops.

Chain i runs from scan_in[i] to scan_out[i]. The scan ports are declared in the
RTL, with scan_out tied low there, and the chains are added in the layout. In
shift, scan_mode and scan_en are 1 and scan_clk drives every root.

Verification
============

Models
------

The replay, acknowledge, credit and home-ordering rules are model-checked in
Murphi. There are two models:

* A message model of two link partners with sequence numbers modulo 4, a TX FIFO
  of 2 slots, a VNA and a dedicated pool of one credit each, and 2 flits per
  channel direction. It covers INIT with the seen flag, RETRY_REQ, RETRY_ACK,
  retraining and link resets. Its channel keeps order and may corrupt any flit,
  and its retry timer may fire at any time. It checks order and exactly-once
  delivery, the pointer windows, credit conservation, and that every state can
  drain to idle.
* A cycle model of the ordering table's insert and release pipeline with the
  bypass of section 9.5, and of the shared-pool credit counter with its
  registered delta and flags.

``make model`` runs both. The runs that must pass are given below.

=============  ==========================================================  ============
Run            Settings                                                    States
=============  ==========================================================  ============
cycle          table depth 3, 2 addresses, VNA 4                           160,755
cycle_depth2   table depth 2, 2 addresses                                  8,925
link           messages one way, up to 2 faults of any kind                11.28 M
link_both      messages both ways, 1 CRC error or INIT loss, no resets      10.58 M
               or retraining
=============  ==========================================================  ============

Eight runs must fail, each with its counterexample. Each puts back one rule
that the design does not use: the table without the bypass (cycle_nobypass and
cycle_nobypass_live), a RETRY_ACK window below 128 (link_window), duplicates
with their control fields ignored (link_dup_control), CRC errors before coming
up ignored (link_init_retry), a release past the read pointer (link_release),
a channel that drops unnumbered flits (link_lossy) and a link reset shorter than
the round trip (link_short_reset). Each counterexample is written out at full
size as a directed case in ``tests/cases/ll_model_*.txt``.

The link model leaves out data flits and the 8-owed-words rule, header pairs,
11 of the 13 pools, the receive lists, the ordering table, the fabric side, the
clock-domain crossings and the real timer length. The cycle model leaves out
the header contents and the fabric credits. Sizes are reduced as stated above.

Testbench
---------

The self-checking testbench pairs the block with a behavioral link partner and
two fabric models. It checks that every message arrives exactly once, in queue
order, and that HOM arrives in per-address order. Every run ends idle and checks
that each credit pool is back at its advertised size and the TX FIFO is empty.
Fabric models assert that credits never exceed entries and that no transfer
completes in reset. The bench has 12 runs, each simulating 3 us to 33 us. They
are listed below.

==============  ==========================================================================
Run             Content
==============  ==========================================================================
workload        sustained traffic at full rate, prints ``FIGURE link_util_pct``, then single
                messages of each class for ``FIGURE rx_latency_cycles``
workload_lo     sustained traffic at reduced rate, prints ``FIGURE link_util_lo_pct``
replay          random CRC errors both ways at once, targeted errors on NULL, numbered,
                RETRY_REQ and RETRY_ACK flits, a reserved kind and an unknown LLCTRL type,
                a retry timer shorter than the round trip, RETRY_REQ with acknowledges
                pending, and ERR_INJ of each kind. Then, on the drained link, RETRY_TIMER
                1, 2, 3, 4 and 40, each written with the receiver in NORMAL, one flit into
                the block with a bad CRC and every RETRY_REQ of the block corrupted on its
                way to the partner, so that the receiver stays in DISCARD. RETRY_REQ
                leaves CYCLES + 4 link cycles after the one before over 8 repeats (3 for
                40), the first repeat after the error included. With RETRY_TIMER 4 held
                the same way, 480 writes of 5 and 4 in turn follow at random waits of 0 ns
                to 12 ns, over which at least 200 RETRY_REQ leave, none less than 8 link
                cycles after the one before
init            phy_link_up falling during initialization, one INIT corrupted each way over
                a 20-cycle line, and the partner's link layer reset alone twice in
                mid-traffic
rate_change     full to reduced and back under retraining, in mid-traffic, then four
                retrainings of the drained link with no error, phy_link_up low for 40 ns
                with both edges clear of the clock edges. Each gives exactly one RETRY_REQ
                from the block up to 300 link cycles after the link is up again, and
                CNT_RETRY counts one
reset_core      power-up at the minimum reset lengths from a random state, rst_core_n alone
                in each of the cycles after a data-class header flit and with the TX FIFO
                full, over 40 crossing offsets and twice at reduced rate, then a link
                restart with the fabric receive port held
reset_phy       the same for rst_phy_n over 45 crossing offsets, with fabric transfers in
                the first cycle after it
reset_apb_all   power-up as in reset_core, rst_apb_n in each phase of a counter read, of
                the counter copy handshakes and of an ERR_INJ request, then all three
                resets together over 40 crossing offsets and in mid-traffic at both rates
vn_fallback     VNA at 0 both ways, back-to-back same-vn DRS and NCB headers
hot_saturation  two same-line HOM headers in one flit into an empty table, then more HOM
                messages on one line than the table holds, with HOM held at the fabric
backpressure    each class held at the fabric in turn, and the partner's buffer held
apb             every register, unmapped addresses, W1C, apb_irq and the counters, a link
                restart with nothing in flight, then IRQ_STATUS across rst_core_n alone in
                mid-traffic with every counter nonzero
==============  ==========================================================================

``FIGURE link_util_pct`` is the lower of the two directions' payload flits per
link cycle, in percent. ``FIGURE rx_latency_cycles`` is the largest uncontended
receive latency in core cycles. Each reset run also makes an access in the first
cycle after the reset ends (section 13.3). Runs are selected with ``+test=NAME``.
The figures of the last runs are given below.

=====================  ==========  =====
Figure                 Result      Limit
=====================  ==========  =====
link_util_pct          100         none
link_util_lo_pct       100         none
rx_latency_cycles      10          14
=====================  ==========  =====

The latency figure is 10 for HOM and 8 for the other classes. Sign-off's bench
check passed 19 of 19 items. Its coverage check reached 99.8% of the lines and
99.6% of the branches, where 90% is needed. Of the mutants, the bench caught 28
of the 30 drawn over all modules (85% needed) and 20 of the 20 drawn in control
logic (70% needed). The two survivors change no port value that the
specification defines, as listed below.

=========================================  ======================================================
Survivor                                   Why no run can catch it
=========================================  ======================================================
``ll_crd_xfer``, bit 5 of the RETRY total  The mutant is in pool 10 (NCS, VN1), a dedicated pool.
difference stuck at 1                      Bit 5 carries into higher bits only, so bits 3 to 0 of
                                           its sum stay correct, and ``ll_tx_arb`` reads only
                                           those 4 bits of a dedicated pool's sum. The mutant can
                                           start one extra credit handshake with a delta of 0,
                                           which delays a later credit return by one round trip.
                                           The specification sets no credit latency. The RTL
                                           assertion ``arb_pool_over`` would catch it, but
                                           sign-off removes assertions from the mutated design.
``u_txq`` macro 2 read enable stuck at 1   The link consumes the read data only in the cycle after
                                           a read that it enabled itself. Otherwise the stuck
                                           enable changes payload bits [191:128] and the CRC of
                                           phy_tx_flit only while phy_tx_vld is low. There the
                                           interface specification leaves phy_tx_flit undefined.
=========================================  ======================================================

Reset cases
-----------

Every reset pulse in the reset runs lasts the minimum length of section 3.5,
23 ns for rst_core_n and rst_phy_n and 40 ns for rst_apb_n. A pulse starts
where both of its edges lie more than 80 ps from every clock edge, so no clock
rounds its length. At reduced rate 23 ns is 16 cycles of phy_lo, which is the
case the minimum is derived from.

The three reset runs start from a random state. Their entries in the bench list
of the design file add ``+verilator+rand+reset+2`` with seeds 2, 3 and 4, which
fill every flop, latch and memory of the block with random values. The resets
fall 10 ps after time 0, because the simulator applies an asynchronous clear
only on an edge. A reset that is low from time 0 leaves the reset synchronizers
at their random values until the first clock edge, where ``a_rel_gray_one_bit``
in ``ll_txq`` then fails on random pointers (seed 3). In silicon the reset level
clears the synchronizers at once. Each run then releases rst_core_n and
rst_phy_n at the first point after 23 ns that is clear of clock edges
(23.075 ns), and rst_apb_n after 40 ns (40.180 ns). phy_link_up is high
throughout, and messages wait on both sides, so every port is used as early as
it may be.

The crossing sweeps send one DRS message in each direction onto an idle link.
At full rate their crossings take 37 link cycles. The TX FIFO write pointer and
the descriptor pointer cross first, then the entry return and the release
pointer, and the credit handshake last. rst_core_n clears both sides of every
crossing within two cycles of its assertion, so it is asserted 0 to 39 link
cycles after the messages start, shifted by 0 to 0.68 ns within the cycle. The
three resets together are swept in the same way. rst_phy_n clears the core
about 40 link cycles after its assertion, once the restart has drained the link.
Its sweep therefore also sends an outgoing message as many cycles after the
assertion as the pair went before it, over 45 offsets. A round trip of the
counter copy handshakes takes three apb_clk cycles, so 6 offsets meet each of
its cycles twice. An ERR_INJ request takes five apb_clk cycles from its setup
phase to the fall of the request, and 7 offsets cover them.

The reset cases of the requirements are mapped to the runs and checks below.

==============================  =============  ==========================================================
Case                            Run            Check
==============================  =============  ==========================================================
rst_core_n alone, mid-traffic   reset_core     5 pulses in the 4 link cycles after a data-class HDR2 flit
                                               and with the TX FIFO full, 2 more at reduced rate. Fabric
                                               outputs and phy_tx_vld are low in reset and for 2 cycles
                                               after. The link comes up again after the partner's
                                               restart, no message arrives twice, CNT_CRC_ERR reads 0,
                                               and STATUS shows the rate after each reduced-rate pulse
rst_phy_n alone, mid-traffic    reset_phy      the same 7 pulses. The fabric credits are kept and never
                                               exceed FAB_TX_CRD. Discards stay within the bounds of
                                               CNT_TX_DISCARD and CNT_RX_DISCARD, and CNT_LINK_UP counts
                                               every link-up of the run
rst_apb_n alone, mid-traffic    reset_apb_all  18 pulses, 4 in a counter read, 6 over the copy handshakes,
                                               7 over an ERR_INJ request and 1 with the line down.
                                               RETRY_TIMER reads 256 after the first 4. Across all 18 no
                                               message is lost and neither side restarts
all three, mid-traffic          reset_apb_all  one pulse at full rate and one at reduced rate, link up
                                               again
access in the first cycle       reset_core     a stray message offered at fab_tx in every cycle with
after rst_core_n                               fab_tx_rdy low is never taken, while the partner's flits
                                               arrive in every link cycle
access in the first cycle       reset_phy      a fabric transfer in the first core cycle after the
after rst_phy_n                                release. The run fails if no pulse had one
access in the first cycle       reset_apb_all  an access with its setup phase in the first apb_clk
after rst_apb_n                                cycle. RETRY_TIMER reads 256, CNT_RX_DISCARD reads 0 or
                                               its kept value, and STATUS shows the PHY pins
access in the first cycle       reset runs     ID read with its setup phase in the first apb_clk cycle
after all three                                after power-up and after both mid-traffic pulses of all
                                               three
minimum length, alone           reset runs     every pulse lasts 23 ns or 40 ns. rst_core_n and rst_phy_n
                                               are also pulsed at reduced rate
minimum length, together        reset runs     power-up in every reset run, then in reset_apb_all one
                                               pulse at each rate and 40 swept pulses
random start state              reset runs     seeds 2, 3 and 4, power-up at the minimum lengths, then
                                               the whole run. The other nine runs start from zero
rst_core_n in each cycle of a   reset_core     40 offsets. The link comes up each time. At the end every
crossing                                       credit is home, the TX FIFO is empty, and each lost
                                               message was undelivered at a core reset
rst_phy_n in each cycle of a    reset_phy      45 offsets. Lost messages are counted in CNT_TX_DISCARD
crossing                                       and CNT_RX_DISCARD
all three in each cycle of a    reset_apb_all  40 offsets, as for rst_core_n
crossing
rst_apb_n in each cycle of a    reset_apb_all  6 offsets over the counter copy handshakes.
crossing                                       CNT_RX_DISCARD and CNT_LINK_UP read their kept values
                                               within 8 apb_clk cycles. 7 offsets over an ERR_INJ
                                               request. A dropped write injects nothing, and no
                                               request is served twice
counters after rst_core_n       reset_core     a link restart with the fabric receive port held after
                                               the core resets must raise CNT_RX_DISCARD
IRQ_STATUS after rst_core_n     apb            IRQ_STATUS cleared after every link event, then one pulse
                                               in mid-traffic while the partner holds its INIT back. No
                                               bit is set and apb_irq stays low for 32 apb_clk cycles
                                               after the release, which hold at least 6 counter copies
                                               taken after the reset, and the counters read 0. The
                                               link-up and a CRC error that follow set their own bits
                                               and no other
discards at a quiet link        apb            Light and heavy loads in turn, so that flits carry one
restart                                        message or two, then the link drained and the TX FIFO
                                               shown empty. A link restart then leaves CNT_TX_DISCARD
                                               and CNT_RX_DISCARD as they were, which holds the
                                               packer's count of messages between grant and release
                                               to each slot's message count
crossing sweeps at reduced      miss           The sweeps run at full rate only, where core_clk and the
rate                                           link clock share one frequency at a fixed phase of
                                               0.37 ns. Each crossing is met in each of its cycles, but
                                               at one phase of the two clocks. At reduced rate the
                                               pulses of each reset are in mid-traffic only. A sweep
                                               there would add about 1 s to each run
random start in the netlists    not run        sign-off's gatesim check runs every run from three random
                                               starts on the synthesized and final netlists. It was not
                                               run with this bench
==============================  =============  ==========================================================

Each new check was seen to fail once. The expectation was broken, or a bad input
was applied, in a scratch copy of the testbench, and an ingress that takes a
message while fab_tx_rdy is low was placed in a scratch copy of the RTL. All 12
runs of the earlier bench pass on that RTL, and all three reset runs fail on it.

Own checks
----------

The project's own checks cover what the sign-off command does not measure. Each
has a bad case that must make it fail, as listed below.

===================  ==============================================================  ================================
Check                Content                                                         Bad case that must fail
===================  ==============================================================  ================================
mode switch          the rate_change run with the clock-mux output probed, on RTL    a plain select mux in place of
                     and on the netlist (``tests/checks.mk``, modeswitch and         the glitch-free one, and for the
                     modeswitch-netlist). It prints ``FIGURE min_link_phase_ps``     reset sweep the clock mux that
                     (500) after 2 rate switches, and no flit is lost. A second      took rst_core_n as an
                     simulation holds phy_rate_sel at 1 and asserts rst_core_n       asynchronous set and clear
                     alone for 23 ns at 27 points of one phy_lo period against 28
                     phase offsets of phy_hi, 756 cases. Every case must bring
                     the first phy_hi pulse to the link clock within 7.8 ns of the
                     assertion and return it to phy_lo, with no phase under
                     500 ps. It prints ``FIGURE reset_sweep_min_link_phase_ps``
                     (500) and ``FIGURE reset_sweep_short_cases`` (0)
four-state run       no unknown control output after reset (xprop)                   one unit left out of reset
scan flush           a pattern through all 16 chains of the placed netlist           one flop of chain 5 bypassed
                     (scanflush)
SLVT share           share of SLVT cells in the netlist at most 32%                  a netlist that is mostly SLVT
                     (``scripts/vt_share.py``)
floorplan            utilization, keep-out, pin sides, macros and their channels,    a bad DEF and bad constraints in
                     chains, supplies and constraints of the placed design           ``tests/cases``
                     (``scripts/check_floorplan.tcl`` and ``check_placed.tcl``)
===================  ==============================================================  ================================

Sign-off names
==============

The level is ``ll_port``, configured in ``signoff/ll_port.toml``, which includes
the locked ``signoff/ll_port.limits.toml``. The modes are ``full``, ``reduced``
and ``shift``. The corners are the kit's SS, TT and FF. The clock names of
sections 2.1 and 2.2 are used unchanged in the constraints, the sign-off
configuration and the timing reports.
