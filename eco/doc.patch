--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -462,11 +462,48 @@
 =======  ==============  ======  =====  =============================================
 
 A bit is set at the apb_clk edge after a copy of its event counter arrives
-that differs from the one before (a 4-bit internal count for PARTNER_RESET).
+that differs from its reference (a 4-bit internal count for PARTNER_RESET), so
+the bit is set one apb_clk cycle after the counter shows the event (section
+8.1). The reference is the copy before it. For the first copy taken after
+rst_core_n the reference is 0, the value that the reset leaves in the counters.
 The first copy after an APB reset only sets the reference, so no bit is set for
 events before it. Several events between two copies set a bit once, and the
-counters give the number of events. rst_core_n clears the counters, so the
-first copy after it also sets the bit of each counter that was not 0.
+counters give the number of events. A counter that wraps to 0 through events
+sets its bit as any other change does, but one that returns to its reference
+between two copies sets no bit (16 partner resets, or 65,536 events of a 16-bit
+counter).
+
+From release 1.2, rst_core_n alone therefore sets no bit. Every event counted
+after the reset sets its bit, including events before the first copy after the
+reset and the LINK_UP of the initialization that follows it. The resets and a
+link restart act on the bits as given below.
+
+==========================================  ==============================================================
+Case                                        IRQ_STATUS from release 1.2
+==========================================  ==============================================================
+rst_core_n alone                            The clear sets no bit. The first copy after the reset sets the
+                                            bit of each counter that has counted since the reset ended.
+rst_core_n asserted again soon after an     The first copy after the last reset is compared with 0. Events
+earlier one                                 between the two resets are reported if the link took its
+                                            snapshot for a copy before the later reset cleared them, and
+                                            are otherwise neither counted nor reported. A later reset within
+                                            about one apb_clk cycle of the first copy after the earlier one
+                                            can make that copy arrive twice, and it then sets once more the
+                                            bits of its counters that were not 0. No bit is set for an event
+                                            that did not happen.
+rst_core_n while rst_apb_n is asserted, or  The first copy after rst_apb_n only sets the reference, as for
+between rst_apb_n and the first copy after  rst_apb_n alone, so no bit is set for the events before it.
+it
+rst_apb_n alone                             The first copy after the reset only sets the reference. The
+                                            counters keep their values.
+a link restart (rst_phy_n or a partner      The counters are kept and count on. Each event sets its bit as
+reset)                                      in normal operation, LINK_UP when the link comes up again.
+==========================================  ==============================================================
+
+Release 1.1 and earlier take the copy before as the reference of the first
+copy after rst_core_n as well. There the clear sets the bit of each counter
+that was not 0 before the reset, and a counter that has counted back to its
+value before the reset by the first copy sets no bit.
 
 IRQ_ENABLE (0x00C)
 ------------------
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -155,6 +155,22 @@
   state, and every other access completes without wait states (interface
   specification, section 5).
 
+Interrupts after a core reset in release 1.2
+--------------------------------------------
+
+In release 1.1 the clear of the counters by rst_core_n set CRC_ERR, RETRY_REQ,
+LINK_UP and PARTNER_RESET in IRQ_STATUS for each counter that was not 0, so a
+core reset looked to software like link errors that never happened. From
+release 1.2 the clear sets no bit. Each event after the reset still sets its
+bit, including the LINK_UP of the initialization that follows the reset, as
+the interface specification gives in section 7.4.
+
+A driver that cleared IRQ_STATUS or ignored its bits after a core reset, to
+hide the false events of release 1.1, must stop doing so on release 1.2,
+because it would then drop real events, the LINK_UP of the new initialization
+among them. The counters, the register map, rst_apb_n and link restarts are
+unchanged, and ID reads the same value in both releases.
+
 Port timing
 ===========
 
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -527,10 +527,11 @@
 Input         Effect when asserted alone
 ============  ================================================================================
 rst_core_n    The whole core is cleared, with both fabric credit counters and the counters of
-              the register map. The link domain is held in link_rst too, so the link goes down
-              and initializes again once the reset ends, and the partner restarts on the INIT
-              it receives. The fabric's port logic shares this reset, so both sides' credit
-              counters restart together.
+              the register map. From release 1.2 the clear of the register-map counters sets
+              no interrupt bit (interface specification, section 7.4). The link domain is held
+              in link_rst too, so the link goes down and initializes again once the reset
+              ends, and the partner restarts on the INIT it receives. The fabric's port logic
+              shares this reset, so both sides' credit counters restart together.
 rst_phy_n     A link restart (section 3.2). The fabric ingress queues and both fabric credit
               counters are kept. Register-map counters are kept.
 rst_apb_n     The registers return to their reset values, which are the operating defaults,
