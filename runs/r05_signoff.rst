..
   ==========================================================================
   r05_signoff.rst    First whole sign-off, and the fixes it called for
   ==========================================================================

=============================================
r05 First whole sign-off and its fixes
=============================================

The whole sign-off ran on the routed layout of r04 (after the restart flags
of commit f30bef8 were registered, the flow was run again on the same
floorplan). It passed 25 checks, among them slack in every mode and corner,
clocks, electrical, DRC, LVS, equivalence, gate-level simulation, coverage and
mutants, and failed four. Its lines were::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 22 unread inputs not listed ... apb_pwdata[10] ...
  FAIL  crossings    2 of 4 items passed
        fail unlisted/full: 21423 crossings with no [[crossing]] entry
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.2506 % (at most 3), 26.8 mV at u_txq.g_ram[2]...
        fail drop/VSS: 7.599 % (at most 3), 47.9 mV at u_txq.g_ram[2]...
  ERROR record       0 of 1 items passed

Its hold figures also showed that the flow's own timing report had been
wrong. Sign-off read a worst hold slack of +12.5 ps at FF, where the report
had shown -28.1 ps: the report extracted the wires but never read them back,
so the timer saw no wire delay. The report now reads them as SPEF, and the
hold ECO stage, which times each mode at FF on the routed database, finds
nothing to repair on this layout and adds no buffer.

The crossings were listed in the sign-off configuration from the drafts of
the run, with a scheme and reason each. The restart request and the core's
busy flag had been decoded from state registers in front of their
synchronizers; they now come from flops of their own (commit f30bef8). The
upper 22 bits of apb_pwdata are listed as unread, since no register has a
field above bit 9.

The drop had two causes, seen in the voltage map. Each bump fed its rail at a
single 2 um point on one M9 strap, and the cells near the south and north
edges already read 33 mV on VSS. With each bump a 16 um pad over every strap
of its rail, the drop fell to 3.34% and 3.10%, worst at the macros, whose
supply pins read 11 mV below the cells beside them: an 8.4 um macro met one
M5 strap of each rail at the 5.4 um pitch. At a 2.7 um M5 pitch the drop is
2.34% (14.7 mV), and routing stays clean. Note that the macros draw their
Liberty power of about 5.6 mW each as well as the specification's 1.5 mW, so
the drop is an upper figure.

==============================  ==========  ==========
Run                             VDD drop    VSS drop
==============================  ==========  ==========
r04, 2 um feed points           4.25%       7.60%
16 um pads, M5 pitch 5.4 um     3.34%       3.10%
16 um pads, M5 pitch 2.7 um     2.34%       2.24%
==============================  ==========  ==========
