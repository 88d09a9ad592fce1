check_floorplan: the floorplan check on a bad input
====================================================

``scripts/check_floorplan.py`` holds the placed partition and the flow's settings to the
floorplan and scan targets. It was run once on a copy of ``flow/tns_part/settings.tcl`` with
an aspect of 4.0 in place of 1.5, against the placed database of ``part_place_3``. It exited 1
with::

  FAIL settings aspect: 4.0 against 1.5 +-2%
  FAIL aspect: core 158.22 x 237.33 um, 1.5000

A missing database makes it exit 2. On the real database it first failed twice for real
faults: repair buffers on the chains hid the scan links from it (it now follows buffers and
inverters), and a shared tie net had joined all four ``scan_out`` ports to one latch (the
stitching script was fixed). It now passes on ``part_place_3``.
