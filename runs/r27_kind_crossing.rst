..
   ==========================================================================
   r27_kind_crossing.rst    The crossing of ERR_INJ KIND, judged by sign-off
   ==========================================================================

====================================================
r27 The crossing of ERR_INJ KIND, judged by sign-off
====================================================

Sign-off's crossings check alone (``signoff run signoff/ll_port.toml --only
crossings -j 1``, each with its own ``--out``) ran on 2026-12-26 from 02:56
to 03:00 UTC, on two layouts of the block and with three crossing lists:

- the unmended layout: the block laid out from c590917 (DEF sha256
  4bdf31c32de8), whose link flops ``u_tx_link.inj_pend`` and
  ``u_tx_link.asm_inj`` take a decode of ERR_INJ KIND in every link cycle;
- the repaired layout: the block of r25 (DEF sha256 f7bb74acd41a), where
  ``u_tx_link.inj_kind`` takes KIND when the link takes the synchronized
  request, and the link reads KIND from that register alone;
- the list of c590917, which named ``u_apb.cfg_inj_kind`` in one qualified
  entry with the credit crossing's held words and the counter copies, with the
  reason "taken only after their synchronized request or acknowledge";
- the list of 77a6688 (the same as 22eebb1), in which that entry names the
  held words and the counter copies alone, and a qualified entry of its own
  names ``u_apb.cfg_inj_kind`` with ``to = ["u_tx_link.inj_kind"]``;
- the list of 77a6688 with that entry taken out, so that no entry names KIND.

====================  ==============================  ======================================
Layout                Crossing list                   Crossings check
====================  ==============================  ======================================
unmended (c590917)    c590917, KIND in the shared     PASS, 11 of 11 items
                      entry
unmended (c590917)    22eebb1, KIND's own entry       FAIL, 10 of 13 items (r24)
repaired (r25)        77a6688 without KIND's entry    FAIL, 10 of 12 items
repaired (r25)        77a6688, KIND's own entry       PASS, 13 of 13 items
====================  ==============================  ======================================

On the unmended layout the old list passed, and its crossing table
(``crossings/crossings.tsv``) gave the four crossings from KIND to the two
flops that decode it to the shared entry::

  full	u_apb.cfg_inj_kind[0]	apb_clk	u_tx_link.asm_inj	phy_hi+phy_lo	qualified/u_crd_xfer.hold
  full	u_apb.cfg_inj_kind[0]	apb_clk	u_tx_link.inj_pend	phy_hi+phy_lo	qualified/u_crd_xfer.hold
  full	u_apb.cfg_inj_kind[1]	apb_clk	u_tx_link.asm_inj	phy_hi+phy_lo	qualified/u_crd_xfer.hold
  full	u_apb.cfg_inj_kind[1]	apb_clk	u_tx_link.inj_pend	phy_hi+phy_lo	qualified/u_crd_xfer.hold

No synchronized request or acknowledge lies between the APB register and
those flops, so the check passed that layout on a reason that its RTL did not
meet, and releases 1.1 to 4.0 were signed off with it. With KIND out of the
shared entry, the same layout fails (r24): four unlisted crossings to
``inj_pend`` and ``asm_inj``, and KIND's own entry matches nothing.

With no entry for KIND, the repaired layout fails as well::

  FAIL  crossings    10 of 12 items passed, 195 s
          fail unlisted/full: 2 crossings with no [[crossing]] entry: u_apb.cfg_inj_kind[1] (apb_clk) to u_tx_link.inj_kind[1] (phy_hi+phy_lo). [...]
              scheme = "?"; from = ["u_apb.cfg_inj_kind"]; to = ["u_tx_link.inj_kind"]

so the check judges the crossing once no entry takes it. The entry of its
own waives the two crossings into ``u_tx_link.inj_kind`` and no others, and
the repaired layout passes::

  PASS  crossings    13 of 13 items passed, 190 s

The check judges structure only: that KIND reaches one link register, whose
enable follows from the synchronized request. That KIND is stable when the
link takes it rests on the interface specification (Configuration changes:
a write of KIND that meets the taking of a request gives exactly one
injection, of the kind that the link took). No bench test covers it, since a
zero-delay simulation cannot show two flops resolving one changing value
differently.

The list of 77a6688 is the one that signed off releases 1.3 to 4.1 in r25
and r26.
