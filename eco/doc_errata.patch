Erratum to the specification of release 1.2, applied after eco/bench.patch in
every copy that carries it. That patch adds the reset-cases row on discards at
a quiet link restart with its second and third columns one character left of
their borders, which docutils reports as a malformed table. The row moves one
character right; no word changes.

--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1710,7 +1710,7 @@
                                                taken after the reset, and the counters read 0. The
                                                link-up and a CRC error that follow set their own bits
                                                and no other
-discards at a quiet link       apb            Light and heavy loads in turn, so that flits carry one
+discards at a quiet link        apb            Light and heavy loads in turn, so that flits carry one
 restart                                        message or two, then the link drained and the TX FIFO
                                                shown empty. A link restart then leaves CNT_TX_DISCARD
                                                and CNT_RX_DISCARD as they were, which holds the
