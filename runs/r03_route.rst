..
   ==========================================================================
   r03_route.rst    First routed layout, hold misses at FF
   ==========================================================================

===================================
r03 First routed layout
===================================

The flow went through the clock tree, routing, fill, the GDS merge and the
hand-off views for the first time. Routing finished with no router violation,
no antenna violation and 4 tracks of global-route overflow. Setup met at SS in
every mode. Hold missed at FF, as the table shows.

==============  ==========  ===========  =========  ===================================
Mode, clock     Hold WNS    Hold TNS     Failing    Where
==============  ==========  ===========  =========  ===================================
full, core_clk  -23.6       -833.1       113        TX macro write data
full, link      -8.9        -87.3        32         RX macro write data
shift           -38.5       -2593.4      297        APB and fabric inputs
==============  ==========  ===========  =========  ===================================

The flow's repair works on both corners in one session and read these
endpoints as met. The macros have only a typical timing view, to which
sign-off adds a 10% derate that the flow's repair did not apply, and the flow
SDC times the ports against the functional clocks only, so the shift-mode
port hold at a minimum input delay of 0 against scan_clk was not repaired.
Raising the hold margin from 15 to 40 ps took utilization from 56% to 63%
without a diagnosis, so it was taken back.

Note that the hold figures above came from the flow's timing report while
it extracted the wires without reading them back, so it timed the paths with
no wire delay. Sign-off read a worst hold slack of +12.5 ps at FF on the next
layout (r05), and the report was mended there.
