own_checks: the project's own scripts on the placed partition
=============================================================

These scripts cover what ``signoff`` does not measure. Each ran on the placed partition of
``part_place_3`` and once on a bad input, where it had to fail.

=============================== ================================== =====================================
Script                          Placed partition                   Bad input, result
=============================== ================================== =====================================
``chain_description.py``        4 chains of 1,782, each ending in  netlist with one open SI pin: exit 1,
                                a ``DLLx1`` lockup, parity even    "chain 2 ... 0 next elements"
``scan_shift_sim.sh``           marker, 0011 and random patterns   description with one flop removed:
                                through all four chains, 0         exit 1, chain 2 measured 1,782 flops
                                mismatches in 7,146 shift cycles,  against 1,781 described, 3,589
                                every flop's state checked         mismatches
``xprop_sim.sh`` (RTL)          no control output unknown over     RTL copy without the ``out_valid``
                                1,229 cycles after reset           reset: exit 1, "out_valid is x"
``vt_share.py``                 SLVT 25.3% of 57,299 cells         limit set to 10%: exit 1
=============================== ================================== =====================================

The scan simulation has no delays, so it shows connectivity, order and inversion, not shift
timing, and takes about 10 minutes in Icarus. The top's own chains are not stitched yet, so no
top-level chain has been described or simulated. The four-state check has not run on a netlist.

The placement check (``flow/common/place_check.tcl``, ``make check-place``) first ran on the
database of ``part_place_3`` and failed with 22,062 findings: the supply pins of every buffer
that placement repair had added were on no net, because the placement stage ended without
``global_connect``. The stage now ends with it, and the same database with the pins joined
passed (both grids connected, ``check_setup`` clean, every macro fixed inside the core). With a
constraint file that names a missing port and leaves most endpoints unconstrained it failed::

  [WARNING STA-0366] port 'nosuchport' not found.
  place_check: check_setup reported findings
  place_check: FAIL, 1 findings
