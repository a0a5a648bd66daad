..
   ==========================================================================
   r07_clock_tree.rst    Core clock insertion delay brought under its limit
   ==========================================================================

=====================================
r07 Core clock tree and scan clock
=====================================

Run r06 passed the whole sign-off, but the project's clock-tree check found
core_clk's latest register at 356.3 ps against the specification's 350 ps.
The check now lists the path to each domain's latest register stage by stage
(``make clock-tree``). On the layout of r06 it read as follows, at SS with
the 5% late derate (arrival at each stage's output, cell delay, wire delay
to the next stage, fanout and routed wire by layer):

.. code-block:: text

   core_clk                           port                  0.0          2.4    1  M4 3.2
   clkbuf_0_core_clk                  BUFx8_ASAP7_75t_L    34.9   32.4  12.4    1  M5 4.4, M6 124.5
   u_clkgen.u_core_mux.u_ao22         AO22x2_ASAP7_75t_SL  71.8   24.5   0.1    1
   clkbuf_0__019506_                  BUFx8_ASAP7_75t_L   103.8   31.9   5.3    1  M6 63.6
   clkbuf_2_0_0__019506_              BUFx12f_ASAP7_75t_L 140.0   30.8  11.9    5  M5 2.1, M6 29.4, M7 109.1
   clkbuf_3_3__f__019506_             BUFx12f_ASAP7_75t_L 188.2   36.3   5.2    7  M6 35.8, M7 ...
   clkbuf_leaf_12__019506_            BUFx12f_ASAP7_75t_L 227.4   34.0   1.5   10  M2 2.7, M3 6.7, M4 2.2
   u_rx_egress.g_hold[0].g_reg.u_icg  ICGx1_ASAP7_75t_R   257.8   28.9   0.1    1
   clkbuf_0__019840_                  BUFx8_ASAP7_75t_L   300.2   42.3   6.4    7  M6 27.9, M7 50.4
   clkbuf_leaf_1__019840_             BUFx8_ASAP7_75t_L   352.4   45.7   4.0   16  M2 6.7, M3 17.3, M4 28.3
   u_rx_egress.g_hold[0].g_reg.header[80]$_DFF_P_/CLK      356.3

Global placement had left the core scan mux beside the other clock muxes at
the PHY edge. The root buffer at the core_clk pin drove 125 um of M6 west to
the mux, and the tree's first buffer drove 64 um back east: 72 ps to the mux
output and about 190 um of trunk before the first branch. The rest is ten
levels, the clock gate and its two-level branch (100 ps) included. The same
reading put scan_clk at 360.8 ps in shift, since its four legs were fed from
one branch point and balanced to the latest.

Fixes, each from that reading, judged after the tree and then routed:

- The core scan mux is placed at the centroid of the registers that it
  drives, each clock gate weighed by its own registers (r07a: 297.3 ps).
- Macro clock pins hang on leaves that drive registers. In r07a two RX
  macros sat on leaves that drive only clock gates, 124 ps ahead of the
  registers.
- scan_clk enters beside core_clk on the east edge, each scan leg gets its
  own buffer at the port, and the shift balance delays the shallower trees.
  With scan_clk on the south edge the legs came from one branch point west
  of the core mux (r07c, 376.7 ps in shift, r07e 350.2 ps).
- The tree builder's skew bound went from 50 to 30 ps and BUFx4f left its
  list. Its 50 ps let the ungated registers' delay chains end 25 ps behind
  the mean, through a BUFx4f driving 64 um of M7 (r07e, core 314.0 ps).
- Port nets are kept out of repair after the tree. In r07f repair rebuffered
  rst_core_n and dropped its input buffer, which sign-off's electrical check
  failed (port_buffers).

The path to the latest core_clk register on r07h:

.. code-block:: text

   core_clk                           port                  0.0         19.8    1  M5 6.0, M6 60.9
   u_clkgen.u_core_mux.u_ao22         AO22x2_ASAP7_75t_SL  49.5   29.8   0.7    1  M4 1.2, M5 5.0
   clkbuf_0__019506_                  BUFx12f_ASAP7_75t_L  81.6   31.3  12.3    5  M6 43.0, M7 112.9
   clkbuf_leaf_1__019506_             BUFx12f_ASAP7_75t_L 135.5   41.6   3.2   14  M4 12.3, M6 19.8
   u_tx_ingress...u_dat_icg.u_icg     ICGx1_ASAP7_75t_R   171.3   32.7   0.2    1
   clkbuf_0__019699_                  BUFx8_ASAP7_75t_L   208.8   37.3   2.2    2  M6 38.1, M7 13.5
   clkbuf_2_0__f__019699_             BUFx12f_ASAP7_75t_L 243.3   32.3   6.6    5  M6 66.0, M7 47.5
   clkbuf_leaf_4__019699_             BUFx8_ASAP7_75t_L   293.3   43.4   3.3    5  M6 31.6, M7 17.9
   u_tx_ingress.g_class[5]...dat_q[124]$_DFF_P_/CLK       296.5

The table gives the figures of each trial on its routed layout (clock-tree
check at SS; sign-off timing from ``signoff run --only slack,electrical``
where it ran).

=======  ==========================================  ========  =====  =====  =====  =====  =======  =====
Trial    Change                                      core_clk  link   apb    scan   macro  Setup    Hold
=======  ==========================================  ========  =====  =====  =====  =====  =======  =====
r06      as signed off                               356.3     246.3  184.2  360.8  361.7  +87.8    +10.1
r07a     core mux at the centroid                    297.3     246.2  188.9  n/a    fail   n/a      n/a
r07b     macros on register leaves                   294.7     245.9  188.9  365.4  362.6  +100.6   +8.2
r07c/e   scan_clk south, a buffer a leg              314.0     259.0  193.7  350.2  364.7  +97.9    +11.8
r07f     skew bound 30 ps, no BUFx4f                 307.1     261.5  237.2  343.2  358.1  +88.3    +9.3
r07h     scan_clk east, port nets kept               296.5     262.7  204.3  320.0  331.0  +69.8    +10.3
=======  ==========================================  ========  =====  =====  =====  =====  =======  =====

Insertion is in ps, the latest register (or, under macro, the latest macro
clock pin in any mode) at SS with 5% OCV, setup at SS and hold at FF in ps.
r07f failed the electrical check (rst_core_n). Skew stays at 30 ps or less in
every domain. Figures of the whole sign-off on the committed flow are in the
record of the closing run.

Not judged here: the scan_clk figure counts only the 1,984 registers outside
clock gates, because the timer passes no edge through a gate whose test
enable is held at 1; sign-off times the gated ones.

Correction
----------

This record first gave 357.0 ps as the latest macro clock pin of r06, which
is the latest in full and reduced mode. The shift reading of the check on
the layout of r06 is later::

  FAIL scan_clk  mode shift    macro u_txq.g_ram[0].u_ram.u_macro/wclk        insertion  361.7 ps  skew with registers   29.7 ps
