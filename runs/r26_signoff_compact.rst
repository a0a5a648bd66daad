..
   ==========================================================================
   r26_signoff_compact.rst    The compact derivative with its pins on track
   ==========================================================================

=================================================
r26 The compact derivative with its pins on track
=================================================

``make signoff-c COMPACT_SIGNOFF_ARGS=--record SIGNOFF_JOBS=7
CHECK_THREADS=7`` ran on a clean clone of fe2143b beside the lock, with an
empty build folder, on 2026-12-25 from 22:50:50 to 23:43:39 UTC (53 minutes),
beside the last lane of r25. It laid out the block (as its frozen check's
start) and the compact derivative at 8 threads, then signed the derivative
off with its own checks. fe2143b changes only the derivative's pins: 297 M4
pins move by 10 nm onto the track grid, and every edge keeps its order.

=================================  ============================  ============================
Figure                             r25 (07157af)                 r26 (fe2143b)
=================================  ============================  ============================
M4 pins off the track grid         297 of 1,272                  0 of 1,272
Closing run                        SIGNOFF FAIL, 28 passed,      SIGNOFF PASS, 29 passed
                                   routing failed
Routing check markers              7 (fab_rx_dat[142], M4)       0
Own checks, closing run included    11 of 12                      12 of 12
Setup at SS, full / shift          n.r.                          +70.8 / +253.0 ps
Hold at FF, shift / full           n.r.                          +9.6 / +10.3 ps
Power                              n.r.                          73.2 mW
Drop, VDD                          n.r.                          2.53%
Utilization, scan swap / final     59.7% / n.r.                  59.7% / 63.8%
=================================  ============================  ============================

The closing run ended::

  SIGNOFF PASS ll_port_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The block's DEF equals r25's (sha256 f7bb74acd41a), and the derivative's
(e36b61bb5f2a) equals the one laid out from fe2143b in the working checkout,
from which the picture and the integration notes' pin table come. The
``ll_port_c`` rows of ``runs/signoff.csv`` are this run's. The release bars
were not run.
