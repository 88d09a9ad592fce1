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

M6 tracks in the abstract
-------------------------

The check also reads the partition's LEF abstract (``--abstract``; in CI the one that
placement writes, in the own checks the final one with ``--abstract-only``). A top track over
the partition counts as free when it is none of the partition's own M6 tracks and no M6 shape
of the abstract lies within the LEF's spacing of a wire on it (0.032 um, or 0.072 um beside a
shape wider than 0.033 um). It was run on the partition of commit ``6c96847`` (same synthesis,
its floorplan), with two abstracts of that floorplan:

========================================= ====================== ======
Abstract                                  Free tracks            Result
========================================= ====================== ======
``-bloat_occupied_layers`` (as delivered) 8 of 3,767 (0.2%)      FAIL
Shapes as drawn, two own tracks in three  1,052 of 3,767 (27.9%) FAIL
Shapes as drawn, four own tracks in seven 1,358 of 3,767 (36.0%) pass
========================================= ====================== ======

With the bloating option the abstract holds one M6 obstruction over the whole block. With
the shapes as drawn and two own tracks in three, the straps' spacing takes about four of every
28 kept tracks. The last row is the placed partition of the flow now (``make place-part
check-floorplan``). On the routed partition of ``part_fold_2`` the own check
(``check-abstract-part``) first failed with 250 of 3,767 tracks free (6.6%): the abstract
writer without options still merges neighbouring wires into solid blocks (one of 16 by
151 um over the retained macros' column), although the DEF of the same database holds no
M6 wire off the partition's own tracks. Written with ``-bloat_factor 0`` the abstract gives
1,358 of 3,767 (36.0%) and the check passes. A missing or unparsed abstract, or one without M6 shapes, makes the check
exit 2.
