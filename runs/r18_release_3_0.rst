..
   ==========================================================================
   r18_release_3_0.rst    Release 3.0: the compact derivative signed off
   ==========================================================================

=======================================
r18 Release 3.0, the compact derivative
=======================================

``make signoff COMPACT_SIGNOFF_ARGS=--record`` ran from a clean clone of
commit a79f4ba that sits beside the lock, with an empty build folder, in
100.9 minutes. It laid out the four designs one after another at 8
threads (21 minutes) and then signed them off in two lanes of 7 jobs, one
lane with releases 1.1 and 1.2 and the other with the derivative and the
grade. Each sign-off's lock item passed. It printed:

.. code-block:: text

   == ll_port
   SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   10 passed, 0 failed
   == eco
   SIGNOFF OPEN ll_port_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   10 passed, 1 failed
   == 1p1g
   SIGNOFF FAIL ll_port_1p1g (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   13 passed, 1 failed
   == c
   SIGNOFF PASS ll_port_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   11 passed, 0 failed
   2 of 4 designs passed

The derivative passed every check and every own check: scan flush, the
four-state and mode-switch runs on the RTL and the final netlist, the
clock trees, the SLVT share, the clock gates, the floorplan at 60% and the
feed script's bad case. Release 1.1 passed as in r11. Release 1.2 is open
on its tool row (equiv), as in r13. The grade failed one item of one
check:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail bench_rx_latency_cycles: 10, recorded as 11 (within 0.22)

The grade's bench now runs core_clk at exactly 909 ps, where r16's ran at
910 ps, and at 909 ps the uncontended receive latency reads 10 core cycles
instead of 11, still under the limit of 14. Every other recorded figure of
the grade held, power among them (75.7 mW against 75.6 mW). Its own checks
passed, the four-state and mode-switch runs now at 909.0 ps on the RTL and
the final netlist. An earlier attempt of the same command on commit
6f9f947 ran the four sign-offs at once and ran out of memory: the kernel
ended the grade's sign-off after its design check, and make signoff then
ran them in two lanes (a79f4ba).

``signoff run signoff/ll_port_c.toml --release`` then ran on the same
checkout and layout, with nothing of the derivative open, in 34.6 minutes,
and ended:

.. code-block:: text

   SIGNOFF PASS ll_port_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layouts
-------

Each design's final DEF, by sha256, against the run that released it:

==================  ==================  ===========================================
Design              Final DEF           Against
==================  ==================  ===========================================
release 1.1         f189f0314518...     r11, the same
release 1.2 (ECO)   5b36a8b2e507...     r13, the same
release 2.0 grade   7c23cf449346...     r16, the same
compact derivative  d6b7a22b7def...     trial 4 of r17, the same
==================  ==================  ===========================================

The derivative against release 1.1
----------------------------------

The figures of release 1.1 are those of r11, whose layout r16 and this run
rebuilt to the same DEF; those of the derivative are from this run, whose
layout equals r17's trial 4.

=========================================  ==========================  ==========================
Figure                                     Release 1.1                 Compact derivative
=========================================  ==========================  ==========================
die                                        136.998 x 191.797 um,       129.222 x 180.911 um,
                                           26,275.8 um2                23,377.7 um2
core                                       24,861.2 um2                22,055.2 um2
utilization at placement / final           53.0% / 56.6%               59.7% / 64.3%
standard-cell density of the free core,    48.6% / 52.7%               55.7% / 60.7%
placement / final
global-route overflow, first route         3 (M4 2, M6 1)              0 on every layer
global-route overflow left for detailed    1 (M4)                      0
routing
wire length                                551,294 um                  551,292 um
cells: synthesis / placed                  48,478 / 61,752             49,244 / 62,574
cell area                                  11,709.9 um2                11,772.6 um2
Vt mix R / L / SL                          93.7% / 5.7% / 0.65%        93.2% / 6.1% / 0.69%
feed pads, VDD and VSS                     12 and 12                   12 and 12
static drop VDD / VSS                      2.34% / 2.24%               2.54% / 2.50%
power, full-rate workload at SS            73.4 mW                     73.7 mW
=========================================  ==========================  ==========================

The derivative's density by region (``make density``) is in r17. Its macro
pin-edge strips hold 23.2% at placement against 16.5% in 1.1, the ring
around the keep-out 60.3% against 45.3%, and the rest of the core 63.5%
against 56.0%.

Timing per clock
----------------

Setup at SS and hold at FF, every mode, with 5% OCV and the
specification's uncertainty, from ``scripts/worst_paths.py --by-clock`` on
each sign-off's timing reports. Full and reduced rate give the same core
and link_hi paths.

=====  ========  =========  ========================================  ==========  ========================================
Check  Clock     1.1        1.1's worst path, largest stage           Derivative  The derivative's worst path, largest
                                                                                  stage
=====  ========  =========  ========================================  ==========  ========================================
setup  core_clk  +71.7 ps   ``u_apb.core_rx_discard_count`` bit 0 to  +80.4 ps    fab_rx_rdy into
                            bit 14, the launching flop, 106.1 ps                  ``u_rx_egress.queue_count[1]``, a full
                                                                                  adder, 73.0 ps
setup  link_hi   +107.3 ps  ``u_crd_xfer.sum[3][2]`` to               +104.4 ps   ``u_tx_link.ack_cnt[4]`` to
                            ``sum[1][7]``, the launching flop, 113.4              ``ack_cnt[7]``, the launching flop,
                            ps                                                    120.5 ps
setup  apb_clk   +473.8 ps  rst_apb_n to apb_pready, the output,      +457.5 ps   rst_apb_n to apb_pready, the output
                            54.6 ps                                               buffer, 47.6 ps
setup  scan_clk  +337.2 ps  rst_core_n to fab_tx_crd[5], a repair     +329.0 ps   rst_core_n to fab_rx_vld, a repair
                            buffer, 84.2 ps                                       inverter, 86.5 ps
hold   core_clk  +12.0 ps   a transmit ingress data entry into        +13.1 ps    a transmit ingress header bit of class 3
                            ``in_dat[208]``, the launching flop                   into class 2, the launching flop, 41.7
                                                                                  ps
hold   link_hi   +14.5 ps   ``u_tx_link`` pool 11's pend into pool    +14.0 ps    a held lane of ``u_rx_link.u_unpack``,
                            9's, the launching flop, 33.1 ps                      the launching flop, 38.0 ps
hold   apb_clk   +15.9 ps   ``apb_link_copy[32]`` into                +18.8 ps    ``apb_pready`` into ``apb_pslverr``, the
                            ``apb_prdata[10]``, the launching flop,               launching flop, 34.4 ps
                            42.3 ps
hold   scan_clk  +12.0 ps   as core_clk's, in shift                   +13.1 ps    as core_clk's, in shift
=====  ========  =========  ========================================  ==========  ========================================

Clock trees
-----------

From ``make clock-tree`` on each final layout at SS; the latest sink
includes the macro clock pins.

=======  ========  ======================  ======================
Mode     Clock     Release 1.1             Compact derivative
=======  ========  ======================  ======================
full     core_clk  304.7 ps, skew 20.0     314.6 ps, skew 24.5
full     link_hi   276.3 ps                261.1 ps, skew 14.3
full     apb_clk   213.8 ps                179.1 ps, skew 3.5
reduced  core_clk  304.7 ps                314.6 ps, skew 24.5
reduced  link_lo   276.3 ps                261.1 ps, skew 14.3
shift    scan_clk  341.0 ps                333.5 ps, skew 30.7
macros   latest    346.2 ps (shift)        338.1 ps (shift)
=======  ========  ======================  ======================

The grade's record
------------------

The grade's recorded figures came from r16, whose bench ran core_clk at
910 ps. ``signoff run signoff/ll_port_1p1g.toml --record`` therefore ran on
the grade's layout of this run, from a second clean clone of a79f4ba
beside the lock that shares the build folder, in 37.9 minutes. It
recorded two figures anew and ended:

.. code-block:: text

   SIGNOFF PASS ll_port_1p1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ===============  ================
Figure                     r16 (910 ps)     r18 (909.0 ps)
=========================  ===============  ================
bench_rx_latency_cycles    11               10
power_mw                   75.6362          75.745
=========================  ===============  ================

Every other figure of the grade is unchanged. Its setup and hold slack,
+29.7 ps and +7.9 ps, are those of r16's layout, which this run repeated.

Not checked
-----------

- The derivative's hand-off views were written and read back on the layout
  of r17 (13 of 13), whose DEF this run repeated; they were not written
  again here.
- ``make test-compact-drop``, the drop estimate's bad case, came after
  this run's commit (aed63a9). It failed the derivative's floorplan fed at
  release 1.1's phase with 4.47% on VDD, as it must, on the floorplan of
  r17.
- ``make check`` in two lanes came after this run's commit as well, and
  was not part of it.
