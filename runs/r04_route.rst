..
   ==========================================================================
   r04_route.rst    Routed layout of the RTL with HOT_DEPTH 28
   ==========================================================================

=======================================
r04 Routed layout at HOT_DEPTH 28
=======================================

The flow ran from the RTL of commit 71d0ebf, with HOT_DEPTH 28 and the link
fixes found by the protocol model, to GDS and the hand-off views. The run
took about five minutes from the netlist. It placed 64,364 standard cells
(filler and tap cells aside) at 56.0% utilization, routed with no router
violation and no antenna violation, and met setup at SS in every mode.

The table gives the worst slack per mode, corner and check.

=========  ======  ==========  ==========  =========
Mode       Corner  Setup WNS   Hold WNS    Failing
=========  ======  ==========  ==========  =========
full       SS      +144.2      +2.3        0
full       FF      +302.4      -28.1       158
reduced    SS      +144.2      +2.3        0
reduced    FF      +302.4      -28.1       158
shift      SS      +483.7      -57.0       67
shift      FF      n/a         -43.7       258
=========  ======  ==========  ==========  =========

The hold misses are those of r03, slightly larger: the TX macros' write data
(core_clk, 131 endpoints, -28.1 ps), the RX macros' write data (link,
27 endpoints, -7.7 ps) and the ports in shift. They are repaired by the ECO
stage of the flow on this routed database.

Note that the hold figures above came from the flow's timing report while
it extracted the wires without reading them back, so it timed the paths with
no wire delay. Sign-off read a worst hold slack of +12.5 ps at FF on the next
layout (r05), and the report was mended there.
