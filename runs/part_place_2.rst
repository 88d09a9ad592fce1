part_place_2: partition placement, repair after legalization
============================================================

The first placement (``part_place_1``) ran timing repair before detailed placement. Repair
reached -42.5 ps, but legalization then moved cells out of the macro halos by up to 21.9 um, and
the placed result was -143.7 ps with 3,047 failing endpoints. The worst path ran through two
compare-exchange layers of M4 and picked up long wires after legalization::

  -143.7 23 u_merge.stage3_records[227]$_DFF_P_/QN u_merge.stage4_records[32]$_DFF_P_/D

We moved the repair after legalization (repair_design, detailed placement, repair_timing,
detailed placement again).

================================ ======== ========== ==========
Step                             WNS (ps) TNS (ns)   Failing
================================ ======== ========== ==========
Global placement                 -223.3   -254.5     3,198
Repair, then legalize            -143.7   -95.5      3,047
Legalize, then repair            -32.4    -35.0      2,533
================================ ======== ========== ==========

This meets the placement target of -50 ps. The worst register groups after the change::

  -35.7  26 stages  stage5_records -> stage6_records   (M6, half-cleaners 2 and 1)
  -35.1  24         request_buffer.read_pointer -> counts fill (append path)
  -35.0  21         stage2_records -> stage3_records   (M3 sort)
  -32.4  24         stage1_bank -> stage2_records      (M2 sort)
  -32.3  24         stage3_records -> stage4_records   (M4 sort)

In the worst M6 path about 250 ps of the 916 ps of logic are repeaters on the compare result,
which selects 65 bits. That fanout, and the append path's 256-way fill-count read, are the
RTL's two timing risks for the clock tree and routing.

Re-weighting the streets to give street 1 more width (14, 38 and 23 parts against 20, 30 and
25) made WNS -123.6 ps, so the original widths stay.

Not run here: clock tree, hold repair and routing. Hold at the fast corner (-9.8 ps) is on the
input ports with ideal clocks and is left to the hold repair after the tree.
