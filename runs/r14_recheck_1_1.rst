..
   ==========================================================================
   r14_recheck_1_1.rst    Release 1.1's sign-off on the commit of release 1.2
   ==========================================================================

=============================
r14 Release 1.1 checked again
=============================

``make signoff`` ran at commit ea0c907 in a working build whose flow stages
had been built on this machine from the same flow files as release 1.1
(their DEF equal to that of the clean rebuilds of r12 and r13). It checks
that release 1.2's changes to shared files (the Makefile, the tools'
recipes, the own checks and ``signoff/pending``) leave release 1.1's
sign-off as it was. It took 42 minutes. The last lines read::

  SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  10 passed, 0 failed

The record check compared the figures with ``runs/signoff.csv`` and passed:
setup +71.7 ps, hold +12.0 ps, power 73.4 mW and wire 551,294 um, as in r11.
