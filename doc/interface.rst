===============================
ll_port Interface Specification
===============================

.. sectnum::

Interfaces
==========

ll_port has a PHY interface on its west edge, a fabric interface on its east
edge and an APB register interface on its north edge. Test and reset pins are
on the south edge. Each interface is synchronous to its own clock, and the
clocks are asynchronous to each other. Every PHY and fabric input is registered
at the pin in its domain, except fab_rx_rdy (section 3.2). fab_tx_vld and the
class bits fab_tx_hdr[2:0] pass a class decode ahead of their register, and the
APB inputs reach their first flops through the register decode. phy_link_up,
phy_rate_sel and the resets enter synchronizers. Every output comes from a
flop, except that some valid, ready and credit outputs are also gated by the
raw reset input (section 5).

The interfaces and their clocks are listed below.

=================  ===============================  ==========================  =====
Interface          Clock                            Direction of transfers      Edge
=================  ===============================  ==========================  =====
PHY receive        phy_hi (full), phy_lo (reduced)  PHY to block                west
PHY transmit       phy_hi (full), phy_lo (reduced)  block to PHY                west
fabric transmit    core_clk                         fabric to block             east
fabric receive     core_clk                         block to fabric             east
APB                apb_clk                          master to block registers   north
=================  ===============================  ==========================  =====

All pin timing below counts from the mean arrival of the interface clock at the
block's port registers. The integration notes say how the top level aligns its
clocks to make that edge the interface's reference edge.

PHY interface
=============

Signals
-------

The PHY interface carries one 256-bit flit per link cycle in each direction,
with no back-pressure. Its signals are listed below.

=============  ====  =====  ===============================================================
Signal         Dir   Width  Function
=============  ====  =====  ===============================================================
phy_hi         in    1      full-rate word clock, 1.0 GHz
phy_lo         in    1      reduced-rate word clock, 700 MHz
phy_rx_flit    in    256    received flit, valid when phy_rx_vld is high
phy_rx_vld     in    1      a flit is present in this cycle
phy_tx_flit    out   256    transmitted flit, valid when phy_tx_vld is high
phy_tx_vld     out   1      a flit is present in this cycle
phy_link_up    in    1      PHY trained, asynchronous
phy_rate_sel   in    1      rate select, asynchronous, 0 selects phy_hi
=============  ====  =====  ===============================================================

The flit format, the CRC and the link protocol are given in the specification,
sections 5 to 8.

Timing
------

The PHY ports are timed against the link clock behind the clock mux, which the
timing reports name link_hi at full rate (from phy_hi) and link_lo at reduced
rate (from phy_lo). Their external delays are given below.

==================================  =========  ============
Parameter                           Full rate  Reduced rate
==================================  =========  ============
clock period                        1000 ps    1429 ps
phy_rx_* valid after the clock      450 ps     630 ps
phy_rx_* minimum input delay        0 ps       0 ps
phy_tx_* output delay (setup)       400 ps     560 ps
phy_tx_* hold needed by the PHY     40 ps      40 ps
==================================  =========  ============

Receive
-------

A flit is received in every link cycle with phy_rx_vld high, and a cycle with
phy_rx_vld low carries nothing. The block never stalls the PHY. The PHY delivers
flits in order and may corrupt any of them, but it must never drop a flit of any
kind silently. phy_rx is ignored while the synchronized phy_link_up is low and
while the link is in reset or restart. What the block does with each flit is
given in the specification, sections 7 and 8.

Transmit
--------

phy_tx_vld is high in every link cycle in which the block sends a flit. Which
flits it sends depends on the link state, as given in the following table.

========================================  ==========  ============================================
Link state                                phy_tx_vld  phy_tx_flit
========================================  ==========  ============================================
rst_core_n or rst_phy_n asserted          0           not defined
link restart in progress                  0           not defined
synchronized phy_link_up low              0           not defined
initializing                              1           INIT in every cycle, seen flag 0 then 1
up                                        1           one flit per cycle, NULL when nothing else
========================================  ==========  ============================================

When up, the block sends a flit in every link cycle. At most 2 data words are
owed at any time, and each flit acknowledges at most 3 flits and returns at most
7 credits of one pool.

Link credits
------------

The partner must follow the credit rules of the specification, section 6. In
particular, it charges each header flit's whole cost to the pool in its info
field when it sends it, and it may send header flits ahead of their data as long
as at most 8 data words are owed. The partner may charge any pool that covers
a header flit's cost. The order of specification section 6.2 is the block's
own. After link-up the block advertises CRD_VNA credits for VNA and CRD_DED
credits for each dedicated pool. The block's transmitter spends the partner's
credits in the same way.

Link status inputs
------------------

phy_link_up and phy_rate_sel are asynchronous and are synchronized in the block,
phy_link_up by a two-flop synchronizer on the link clock and phy_rate_sel by
the clock mux on the falling edges of phy_hi and phy_lo. The PHY changes
phy_rate_sel only while phy_link_up is low, by the rules of the integration
notes.

The synchronized phy_link_up follows phy_link_up at the second link clock edge
after the change, or at the third. After a fall, a flit registered at the PHY
receive port before that edge is still received, and phy_tx_vld is low from
the next edge. After a rise, phy_tx_vld is high from the third edge after the
synchronized phy_link_up rises, which is the fifth or sixth edge after the
rise. A rise of phy_link_up after the link was up starts the retry exchange,
and a rise before initialization completed starts initialization over. Each low
phase of phy_link_up lasts at least 3 link cycles. A high phase may be of any
length.

Fabric interface
================

Signals
-------

The fabric interface has one transfer path in each direction. A transfer moves
one message, a 112-bit header and, for DRS and NCB, one 256-bit data word, on a
core_clk cycle in which valid and ready are both high. The signals are listed
below.

=============  ====  =====  ===============================================================
Signal         Dir   Width  Function
=============  ====  =====  ===============================================================
core_clk       in    1      fabric clock, 1.0 GHz
fab_tx_vld     in    1      the fabric presents a message
fab_tx_hdr     in    112    header, class in [2:0]
fab_tx_dat     in    256    data word, sampled only for DRS and NCB
fab_tx_rdy     out   1      the block can take a message
fab_tx_crd     out   6      one pulse on bit c returns one class-c credit to the fabric
fab_rx_vld     out   1      the block presents a message
fab_rx_hdr     out   112    header, class in [2:0]
fab_rx_dat     out   256    data word for DRS and NCB, zero for the other classes
fab_rx_rdy     in    1      the fabric can take a message
fab_rx_crd     in    6      one pulse on bit c returns one class-c credit to the block
=============  ====  =====  ===============================================================

The class codes are HOM 0, SNP 1, NDR 2, DRS 3, NCS 4 and NCB 5. Codes 6 and 7
must not be sent. Once the block raises fab_rx_vld, it holds it with the same
header and data until the transfer or a core reset.

Timing
------

The fabric ports are timed against core_clk. Their external delays are given
below.

==================================  =========
Parameter                           Value
==================================  =========
clock period                        1000 ps
inputs valid after the clock        500 ps
minimum input delay                 0 ps
output delay (setup)                550 ps
output hold needed by the fabric    0 ps
==================================  =========

fab_rx_rdy is not registered at the pin. A transfer happens on the edge at
which fab_rx_vld and fab_rx_rdy are both high, and a ready seen a cycle late
cannot give a correct handshake per class at one message per cycle. fab_rx_rdy
therefore enables the fabric output register, through its clock gate, and a few
control flops through one or two gates. A two-entry queue behind the output
register keeps the rate of one message per cycle. The path meets the same
470 ps input budget as the other fabric inputs. In run r06 it is the block's
worst setup path, into the clock gate of the fabric output register, with
87.8 ps of slack at SS.

Fabric transmit credits
-----------------------

fab_tx_rdy rises at the first core_clk edge after the internal core reset ends
and stays high until the next core reset, and the flow of messages is controlled
by credits. The fabric sends a class-c message only while it holds a class-c
credit. After core reset the fabric holds no credits, and the block returns
FAB_TX_CRD credits per class (6 by default) as pulses on fab_tx_crd, one per
cycle on every bit, in the first FAB_TX_CRD cycles in which fab_tx_rdy is high.
From then on the block returns one pulse on bit c for each class-c message, once
its last ingress entry (the header, and the data word for DRS and NCB) has been
freed. The fabric holds at most FAB_TX_CRD credits of a class, and each ingress
class queue has 6 entries to cover them. Pulses on several bits can come in one
cycle, and a bit can pulse in consecutive cycles. The fabric may send on a
returned credit from the cycle after its pulse.

Fabric receive credits
----------------------

The block sends a class-c message only while it holds a class-c credit. After
core reset it holds FAB_RX_CRD credits per class (6 by default), the depth of
the fabric's receive queue of each class. The fabric returns one pulse on
fab_rx_crd bit c for each class-c message it frees. It must never return more
credits of a class than the block has used. Pulses on several bits can come in
one cycle.

Order
-----

The block keeps the following order on the fabric receive port:

* HOM messages to one address leave in the order in which they arrived on the
  link, across VN0, VN1 and VNA. Of two headers in one flit, slot 0 arrived
  first.
* Messages of every other class leave in link order, whatever their pool.

On the link, messages of one class leave in the order in which the fabric
transmit port took them. The fabric's own order of HOM messages to one address
is therefore kept end to end. Every other order is free, as listed in section 4.

Transfers that meet
===================

Where two requests can meet on one resource, the outcome is given below, or the
order is stated to be free. A verification model must accept every outcome that
the table allows.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
two classes have a message and a fab_rx     At most one message is granted per core cycle, round-robin
credit in the same cycle                    over the classes in code order. In the cycle after a HOM, DRS
                                            or NCB header fetch has waited for the RX buffer's read port,
                                            only a second header held from a pair or a HOM message from
                                            the ordering table can be granted, so fab_rx_vld can be low
                                            in that cycle while other classes have messages and credits.
                                            The order between classes is free.
a HOM and a non-HOM message to one address  No order is kept between them. Ordering by address applies to
                                            HOM only.
two HOM messages to different addresses     The order is free.
two HOM messages to one address             Link arrival order, also across virtual networks, and slot 0
                                            before slot 1 of one flit.
messages of two classes at the fabric       Each class keeps its own order on the link. The arbiter grants
transmit port                               one header flit per core cycle, round-robin over the classes
                                            that it can send, and the order between classes is free.
two classes that can both spend VNA         Only the granted class is charged in that cycle. The other
credits in one cycle                        class sees the pool after the charge from the next cycle, and
                                            takes the dedicated pool of its head header when VNA no longer
                                            covers its cost.
fab_rx_crd[c] pulse in the cycle the block  Both count, and no credit is lost. The returned credit can be
sends class c on its last credit            used at a later cycle, whose distance is free.
fab_tx_crd[c] pulse and a class-c transfer  Both count. The transfer uses a credit the fabric held before
in one cycle                                the pulse.
a link credit return for a pool in the      Both are applied in one update of the pool's count. No credit
cycle the arbiter spends from that pool     is lost.
an RX buffer entry freed in the cycle in    The freed credit joins the pool's pending returns and leaves
which a flit carries its pool's credit      in a later flit. No credit is lost.
return
rst_core_n asserts during a fabric cycle    fab_tx_rdy, fab_tx_crd and fab_rx_vld fall with the raw reset,
                                            so no transfer completes at an edge at which rst_core_n is
                                            low. The fabric's port logic shares rst_core_n, so a transfer
                                            caught by the assertion is dropped by both sides.
a fabric transfer during a link restart     Fabric transmit transfers continue into the ingress queues,
(rst_phy_n or partner reset)                which the restart keeps with both fabric credit counts.
                                            Messages granted by the arbiter and not yet released from the
                                            TX FIFO are discarded and counted in CNT_TX_DISCARD. Received
                                            messages in the RX buffer, the ordering table and the egress's
                                            header registers are discarded and counted in CNT_RX_DISCARD.
                                            Messages to which the egress had already granted a fab_rx
                                            credit still leave on the fabric receive port. Each message is
                                            delivered at most once.
a trigger of a link restart while one is    The restart runs once, and the trigger has no further effect.
in progress                                 rst_phy_n still low when the restart would end holds the link
                                            until the third link clock edge after it rises.
an APB write to a configuration register    The register changes at the end of the access, and the running
while the link is up                        value at the next sampling event, with the outcome given in
                                            section 8.3.
an APB read of a register that the          The read returns the value held at the clock edge that ends
hardware updates in the same cycle          its setup cycle. An update at that edge or later shows in the
                                            next read.
reads of clear-on-read registers            The block has none. No read changes a register.
a counter event in the cycle of its read    The event is counted, and a later read shows it as section 8.1
                                            gives.
a W1C write and a new event for the same    The event wins, and the bit stays set.
IRQ_STATUS bit in one apb_clk cycle
rst_core_n and a counter event in one       The reset wins. The counters read their old copies until the
cycle                                       first copy after the reset, and then count from 0 (section
                                            8.1).
an ERR_INJ request while an earlier one is  The requests merge into one injection (section 7.10).
raised, acknowledged or waiting for its
flit
==========================================  ==============================================================

Every message sent over the link is delivered exactly once while neither side
restarts its link layer, across CRC errors, replays and retraining. At a link
restart on either side, a message is delivered at most once, and a message that
is not delivered is counted in CNT_TX_DISCARD of its sender or CNT_RX_DISCARD of
its receiver. A message in the sender's TX FIFO at a restart is counted there
even if the partner had already received it.

Resets at the ports
===================

Each port's behaviour in reset is given below. A reset input is asynchronous and
active low. It asserts its internal resets at once, and each ends at the
second edge of its domain's clock after the input rises, through a
synchronizer in each domain. rst_phy_n then runs the link restart of the
specification, section 3.2.

============  ============================================================================
Port          Behaviour
============  ============================================================================
phy_tx        phy_tx_vld falls with the raw rst_phy_n or rst_core_n, and stays low during
              a link restart and while the synchronized phy_link_up is low. After the
              reset, INIT is sent once phy_link_up is high.
phy_rx        Ignored during reset and link restart.
fab_tx        fab_tx_rdy and fab_tx_crd fall with the raw rst_core_n and stay low until
              the first core_clk edge after the internal core reset ends, and fab_tx_vld
              is ignored until then. The first transfer after a core reset needs a credit,
              which the block returns from that edge on (section 3.3). rst_phy_n alone
              keeps the ingress queues and the fabric credits.
fab_rx        fab_rx_vld falls with the raw rst_core_n, and the messages in the output
              register and its queue are dropped. The block then holds FAB_RX_CRD credits
              per class. rst_phy_n alone keeps the credit counts, lets the messages
              already granted a credit leave, and discards the others (section 4).
APB           apb_pready falls with the raw rst_apb_n, and an access in progress is
              dropped. The internal reset ends at the second apb_clk edge after rst_apb_n
              rises. An access whose access phase is then under way sees apb_pready high
              from the next edge, so it completes at the second edge after the internal
              reset ends, with one wait state.
apb_irq       Low from the first apb_clk edge in reset, since IRQ_STATUS and IRQ_ENABLE
              are cleared.
============  ============================================================================

The minimum lengths are 16 cycles of the slowest running clock among core_clk
and phy_lo (23 ns) for rst_core_n and rst_phy_n, and 4 apb_clk cycles (40 ns)
for rst_apb_n. The PHY and core clocks must run during a reset. The sequence of
a link restart and what each reset clears are given in the specification,
section 3.

APB interface
=============

Signals and timing
------------------

The register interface follows the APB protocol with error response and
inserts no wait states outside the end of a reset (section 5). Its signals are
listed below. All are timed against apb_clk (100 MHz) with 4 ns of external
delay in each direction and a minimum delay of 0.

=============  ====  =====  ===============================================================
Signal         Dir   Width  Function
=============  ====  =====  ===============================================================
apb_clk        in    1      register clock, 100 MHz
apb_psel       in    1      select
apb_penable    in    1      access phase
apb_pwrite     in    1      1 write, 0 read
apb_paddr      in    12     address of a 32-bit register
apb_pwdata     in    32     write data
apb_prdata     out   32     read data, valid when apb_pready is high
apb_pready     out   1      the access completes in this cycle
apb_pslverr    out   1      error, valid when apb_pready is high
apb_irq        out   1      interrupt, level, active high
=============  ====  =====  ===============================================================

Transfer
--------

An access takes a setup cycle with apb_psel high and apb_penable low, then an
access cycle with both high, in which apb_pready is high and the access
completes. A write takes effect at the end of its access cycle. A read returns
the register's value at the clock edge that ends its setup cycle, and no read
changes a register. An access to an address that is not in the register map,
including an address that is not a multiple of 4, completes with apb_pslverr
high and apb_prdata zero, and a write to it has no effect. A write to a
read-only register completes without error and has no effect. apb_prdata is
zero in a write.

Registers
=========

Register map
------------

The registers are 32 bits wide. They are listed below, and each is described in
the sections that follow.

=======  ==============  ======  ==============  ===========================================
Address  Name            Access  Reset           Content
=======  ==============  ======  ==============  ===========================================
0x000    ID              RO      0x4C4C_0000     block code and HOT_DEPTH
                                 + HOT_DEPTH
0x004    STATUS          RO      (live)          link state, PHY inputs, ordering table full
0x008    IRQ_STATUS      W1C     0x0000_0000     interrupt events
0x00C    IRQ_ENABLE      RW      0x0000_0000     interrupt enables
0x010    CRD_VNA         RW      0x0000_0068     receive buffer entries for VNA
0x014    CRD_DED         RW      0x0000_0002     receive buffer entries per dedicated pool
0x018    FAB_CRD         RW      0x0000_0066     fabric credits per class
0x01C    RETRY_TIMER     RW      0x0000_0100     retry timeout in link cycles
0x020    ERR_INJ         RW, W   0x0000_0000     CRC error injection
0x040    CNT_CRC_ERR     RO      0x0000_0000     received flits with CRC error
0x044    CNT_RETRY       RO      0x0000_0000     RETRY_REQ flits sent
0x048    CNT_LINK_UP     RO      0x0000_0000     link initializations completed
0x04C    CNT_TX_DISCARD  RO      0x0000_0000     transmit messages discarded at a restart
0x050    CNT_RX_DISCARD  RO      0x0000_0000     receive messages discarded at a restart
=======  ==============  ======  ==============  ===========================================

In the register tables below, bits that are not listed are reserved. They read
0, and writes to them are ignored.

ID (0x000)
----------

ID identifies the block and the depth it was built with, as given below.

=======  ==========  ======  ==========  ========================================
Bits     Field       Access  Reset       Description
=======  ==========  ======  ==========  ========================================
[31:16]  CODE        RO      0x4C4C      block code
[7:0]    HOT_DEPTH   RO      HOT_DEPTH   entries in the home-ordering table
=======  ==========  ======  ==========  ========================================

STATUS (0x004)
--------------

STATUS shows the latest copies of the link state and the table-full flag, which
lag the state by up to 8 apb_clk cycles (section 8.1), and the PHY inputs
through two-flop synchronizers on apb_clk. LINK reads 0 while phy_link_up is
low, in retraining too, during a link restart, and after rst_apb_n until the
first copy has arrived. No copy is taken during rst_core_n, so LINK and
HOT_FULL keep their last copies until the first copy after the reset.
PHY_LINK_UP and PHY_RATE_SEL read 0 during rst_apb_n and until the second
apb_clk edge after the internal reset ends. Its fields are given below.

=======  ============  ======  ==================================================================
Bits     Field         Access  Description
=======  ============  ======  ==================================================================
[1:0]    LINK          RO      0 down or restarting, 1 initializing, 2 up, 3 retry (receiver in
                               DISCARD)
[2]      PHY_LINK_UP   RO      the phy_link_up input
[3]      PHY_RATE_SEL  RO      the phy_rate_sel input
[4]      HOT_FULL      RO      the home-ordering table is full
=======  ============  ======  ==================================================================

IRQ_STATUS (0x008)
------------------

An event sets its bit, and writing 1 to the bit clears it. Writing 0 has no
effect. The bits are given below.

=======  ==============  ======  =====  =============================================
Bits     Field           Access  Reset  Set by
=======  ==============  ======  =====  =============================================
[0]      CRC_ERR         W1C     0      a received flit handled as a CRC error
[1]      RETRY_REQ       W1C     0      a RETRY_REQ sent
[2]      LINK_UP         W1C     0      initialization completed
[3]      PARTNER_RESET   W1C     0      an INIT with seen flag 0 received while up
=======  ==============  ======  =====  =============================================

A bit is set at the apb_clk edge after a copy of its event counter arrives
that differs from its reference (a 4-bit internal count for PARTNER_RESET), so
the bit is set one apb_clk cycle after the counter shows the event (section
8.1). The reference is the copy before it. For the first copy taken after
rst_core_n the reference is 0, the value that the reset leaves in the counters.
The first copy after an APB reset only sets the reference, so no bit is set for
events before it. Several events between two copies set a bit once, and the
counters give the number of events. A counter that wraps to 0 through events
sets its bit as any other change does, but one that returns to its reference
between two copies sets no bit (16 partner resets, or 65,536 events of a 16-bit
counter).

rst_core_n alone therefore sets no bit. Every event counted after the reset
sets its bit, including events before the first copy after the reset and the
LINK_UP of the initialization that follows it. The resets and a link restart
act on the bits as given below.

==========================================  ==============================================================
Case                                        Effect on IRQ_STATUS
==========================================  ==============================================================
rst_core_n alone                            The clear sets no bit. The first copy after the reset sets the
                                            bit of each counter that has counted since the reset ended.
rst_core_n asserted again soon after an     The first copy after the last reset is compared with 0. Events
earlier one                                 between the two resets are reported if the link took its
                                            snapshot for a copy before the later reset cleared them, and
                                            are otherwise neither counted nor reported. A later reset within
                                            about one apb_clk cycle of the first copy after the earlier one
                                            can make that copy arrive twice, and it then sets once more the
                                            bits of its counters that were not 0. No bit is set for an event
                                            that did not happen.
rst_core_n while rst_apb_n is asserted, or  The first copy after rst_apb_n only sets the reference, as for
between rst_apb_n and the first copy after  rst_apb_n alone, so no bit is set for the events before it.
it
rst_apb_n alone                             The first copy after the reset only sets the reference. The
                                            counters keep their values.
a link restart (rst_phy_n or a partner      The counters are kept and count on. Each event sets its bit as
reset)                                      in normal operation, LINK_UP when the link comes up again.
==========================================  ==============================================================

IRQ_ENABLE (0x00C)
------------------

IRQ_ENABLE holds one enable per IRQ_STATUS bit, as given below. apb_irq is the
OR of IRQ_STATUS AND IRQ_ENABLE over the four bits, taken from a flop, so it
follows both registers one apb_clk cycle later.

=======  ==============  ======  =====  =============================================
Bits     Field           Access  Reset  Description
=======  ==============  ======  =====  =============================================
[0]      CRC_ERR         RW      0      enable for IRQ_STATUS[0]
[1]      RETRY_REQ       RW      0      enable for IRQ_STATUS[1]
[2]      LINK_UP         RW      0      enable for IRQ_STATUS[2]
[3]      PARTNER_RESET   RW      0      enable for IRQ_STATUS[3]
=======  ==============  ======  =====  =============================================

CRD_VNA (0x010)
---------------

CRD_VNA and CRD_DED set the split of the block's 128-entry receive buffer, which
the block advertises to the partner at link-up. CRD_VNA + 12 x CRD_DED must not
exceed 128. The field of CRD_VNA is given below.

=======  ========  ======  =====  ==================================================================
Bits     Field     Access  Reset  Description
=======  ========  ======  =====  ==================================================================
[6:0]    COUNT     RW      104    entries advertised for VNA
=======  ========  ======  =====  ==================================================================

CRD_DED (0x014)
---------------

The field of CRD_DED is given below.

=======  ========  ======  =====  ==================================================================
Bits     Field     Access  Reset  Description
=======  ========  ======  =====  ==================================================================
[2:0]    COUNT     RW      2      entries advertised for each of the 12 dedicated pools
=======  ========  ======  =====  ==================================================================

FAB_CRD (0x018)
---------------

FAB_CRD sets the fabric credits per class, as given below. Both fields apply to
every class.

=======  ===========  ======  =====  ==============================================================
Bits     Field        Access  Reset  Description
=======  ===========  ======  =====  ==============================================================
[2:0]    FAB_TX_CRD   RW      6      credits returned to the fabric after core reset, 1 to 6
[7:4]    FAB_RX_CRD   RW      6      credits the block holds after core reset, 1 to 15, the depth
                                     of the fabric's receive queue
=======  ===========  ======  =====  ==============================================================

RETRY_TIMER (0x01C)
-------------------

RETRY_TIMER sets the retry timeout, as given below. The link is active while
the synchronized phy_link_up is high and no reset or restart holds it,
initialization included. The count runs while the
receiver is in DISCARD with the link active and no RETRY_REQ waits to be sent.
It restarts from 0 when each RETRY_REQ is sent (after an error, a timer expiry
or a retraining) and stands at 0 while the link is inactive. CYCLES is
compared with the count only to decide a repeat, and repeated RETRY_REQ flits
leave CYCLES + 4 link cycles apart for every value of CYCLES above 0. A value
below the running count, written in DISCARD, delays the next repeat until the
10-bit count wraps.

=======  ========  ======  =====  ==================================================================
Bits     Field     Access  Reset  Description
=======  ========  ======  =====  ==================================================================
[9:0]    CYCLES    RW      256    count in DISCARD, without an accepted RETRY_ACK, at which the
                                  RETRY_REQ is repeated
=======  ========  ======  =====  ==================================================================

ERR_INJ (0x020)
---------------

ERR_INJ corrupts the CRC of one transmitted flit, for tests of the partner and
of the link. The block inverts bit 240 of the first flit of the chosen kind
that it sends after the link has taken the request. The fields are given
below.

=======  ========  ======  =====  ==================================================================
Bits     Field     Access  Reset  Description
=======  ========  ======  =====  ==================================================================
[1:0]    KIND      RW      0      0 next flit, 1 next numbered flit, 2 next NULL, 3 next LLCTRL
[8]      REQUEST   W       0      writing 1 requests one injection
=======  ========  ======  =====  ==================================================================

KIND may be written in the same write as REQUEST. Writing REQUEST at 1 raises a
four-phase request to the link. The link takes the request within four link
cycles after it rises and acknowledges it at once, without waiting for the
flit. The request falls when the APB side sees the acknowledge, and a new one
can be raised once the acknowledge has fallen again, about 6 apb_clk cycles
after the write. A write of REQUEST at 1 while the request or its acknowledge
is still high raises no new request, and a request taken while an earlier
injection still waits for its flit merges with it. Several requests can
therefore give one injection, and a request is never served twice.

The link takes KIND into a register of its own when it takes a request, and a
request that merges with a waiting injection gives it its KIND. Writes of KIND
and rst_apb_n after that leave the waiting injection unchanged. The injection
waits while the link is inactive. A link restart drops a waiting injection,
and a request still raised when the restart ends is taken again. rst_apb_n
clears a request that the link has not yet taken and never causes an injection
by itself. The register gives no indication that an injection was made, and
CNT_CRC_ERR of the receiving side counts it.

Counters and interrupt
======================

Counters
--------

The five counters are 16 bits wide and are listed below with their events.

==============  ======  =================================================================
Counter         Domain  Counts
==============  ======  =================================================================
CNT_CRC_ERR     link    received flits handled as a CRC error (bad CRC, reserved kind or
                        unknown LLCTRL type)
CNT_RETRY       link    RETRY_REQ flits sent, after errors, timer expiry and retraining
                        (one per retraining)
CNT_LINK_UP     link    initializations completed
CNT_TX_DISCARD  core    messages discarded on the transmit side at a link restart
CNT_RX_DISCARD  core    messages discarded on the receive side at a link restart
==============  ======  =================================================================

Each counter counts in its source domain, so no event is lost to a crossing,
and wraps from 0xFFFF to 0. A handshake copies the counters of each domain into
the APB domain continuously, once every 3 or 4 apb_clk cycles, and a read
returns the latest copy with no wait states. A read whose setup cycle starts at
least 8 apb_clk cycles after an event includes it, while the source domain's
clock runs. The counters are cleared only by rst_core_n, and a link restart and
rst_apb_n leave them unchanged. After rst_apb_n the copies read 0 until the
first copy has arrived, and after rst_core_n they read the old counts until
the first copy taken after the reset. CNT_CRC_ERR also counts errors received
during initialization.

Interrupt
---------

apb_irq is a level output. It rises at the apb_clk edge after an IRQ_STATUS bit
and its enable are both set, and falls at the edge after no status bit is set
with its enable.

Configuration changes
---------------------

The configuration registers are read by the other domains without
synchronization, so each value is sampled only at an event at which it cannot
change. The sampling events are given below.

==============================  ===========================================================
Register                        Sampled at
==============================  ===========================================================
CRD_VNA, CRD_DED                link-up, when initialization completes
RETRY_TIMER                     every link cycle in DISCARD with the link active
FAB_CRD                         every core_clk edge in core reset, the last one counting
ERR_INJ KIND                    the link cycle in which the link takes a request
==============================  ===========================================================

A write takes effect at the next sampling event, and rst_apb_n returns every
register to its reset value, which is also the operating default. A write that
meets its sampling event can be taken as the old value, the new value or a mix
of their bits. A write of KIND that meets the taking of a request gives
exactly one injection, of the kind that the link took. To change a value,
software writes it while the domain that samples it is held in reset
(rst_phy_n for CRD_VNA, CRD_DED and RETRY_TIMER, rst_core_n for FAB_CRD), so
that the write cannot meet the sampling event. The registers take any value.
CRD_VNA + 12 x CRD_DED must not exceed 128, CRD_DED must be at least 2 for the
data-class fallback, FAB_TX_CRD must be 1 to 6, FAB_RX_CRD at least 1 and
RETRY_TIMER above 0. Other values are outside the design.
