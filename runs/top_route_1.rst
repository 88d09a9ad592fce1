top_route_1: top scan chains, clock trunk and global route
===========================================================

The top was placed again around the eight routed partitions (abstract and timing views of
``part_route_2``), its chains were stitched, its trunk built and its hold repaired, and it was
routed globally. Detailed routing did not finish, so the top has no final database, GDS or
sign-off run beyond its function checks and the early constraint check.

Chains and trunk
----------------

The four top chains are stitched by location after global placement: 1,965, 1,965, 1,965 and
1,966 flip-flops, each ending in a DLLx1 lockup latch on ``scan_out[35:32]``. The 120 ``tck``
flip-flops and the first stage of the BIST start synchronizer stay off the chains. The 32
partition chains go from ``scan_in[31:0]`` through the partitions to ``scan_out[31:0]``, 1,782
flip-flops each. The chain description (``scripts/chain_description.py`` with the partition's
description) lists 64,885 of 64,885 scan flip-flops. A scan shift run through all 36 chains of
the globally routed top's netlist and the routed partition's netlist passed (7,882 shift
cycles, every top flip-flop checked against the description).

The ``clk`` trunk is a BUFx12f tree up the spine's centre with a tap at each node. Each tap
feeds the clock pins of its two partitions directly and the node's register tree through a
delay chain, so that the partitions' registers, 387.9 ps behind their pins in the slow view,
line up with the node's registers::

  node registers register_mean_ps partition_pin_ps error_ps
  0    3133      936.9            554.0            -5.0
  1    3832      944.5            545.9            10.7
  2    458       937.2            546.9            2.4
  3    498       931.7            543.9            -0.1

The trunk is long (the partition pins are reached at about 550 ps) because ``clk`` enters at
the south edge and the top's registers sit near 935 ps. With the 5% derates that costs about
90 ps of hold on the ingress inputs, which 1,344 hold buffers made up.

Results
-------

=================== ========= ============== ============== ======== =========== ==========
Stage               Time (s)  Setup WNS slow Hold slow/fast Overflow Cells       Cell area
=================== ========= ============== ============== ======== =========== ==========
Placement           1,077     -343.4 (1)     n/a            n/a      38,386      n/a
Clock tree, repair  670       -137.2 (2)     0 / 0          n/a      44,287      n/a
Global route        512       -721.2 (1)     -8.4 / -4.6    0        46,190      7,044 um2
Detailed route      stopped   n/a            n/a            n/a      n/a         n/a
=================== ========= ============== ============== ======== =========== ==========

(1) In the flow's constraints, which leave ``scan_en`` free, so the worst paths are the
``scan_en`` fan-out to the clock gates, a path that every sign-off mode holds by case
analysis. (2) The same stage with ``scan_en`` held, on placement parasitics, 21 endpoints
missing. The worst functional path is the enable of ``u_ingress.u_beat_gate``, whose clock
arrives about 300 ps before the launching register's, because the tree put ten delay
buffers into the register branch behind it. That needs a change to the tree script.

Global route used 806,379 um of wire with no overflow. An earlier detailed route on a
floorplan with the partitions on a 2.16 um grid stopped with DRT-0255 on 14 nets. Their pins
were on the partitions' M6 grid (0.064 um), which lay 0.016 to 0.048 um off the top's M6
tracks in three of the four rows, so the router found no planar exit. The partitions now
stand on a 0.192 um grid in y, and all 1,480 partition signal pins are on the top's tracks.
The detailed route on that floorplan was stopped at 80% of its first iteration, after
2,828 s, with 11,081 violations and 26.4 GB resident, progressing in bursts of 7 to 14
minutes. The cause of the memory growth is not known yet.

Checks on this database
-----------------------

The top's function checks pass (``signoff run --only lock,design,bench,coverage,mutants``):
3,993 rows/kcycle in the workload, 3,999 in order, BIST in 5,220 cycles, lines 100% and
branches 99.2%. BIST launched from the TAP in a gate-level run of this top netlist with the
routed partition's netlist set every done bit by cycle 5,200 with all 96 macros passing.

The early sign-off check on the globally routed database (``signoff run --early``) passes
its constraint, exception and tap checks (sdc 48 of 48, constrained 40 of 40, exceptions 3 of
3, placement 2 of 2).

Flat timing (``scripts/flat_timing.sh``) ran on this top's netlist with placement-estimated
parasitics and the routed partition's netlist and extracted parasitics, eight copies, in
``func`` mode::

  mode     corner  setup_wns    setup_tns failing   hold_wns     hold_tns failing   nets  status
  func     slow       -313.6   -3932446.4   30491      -73.1     -68233.4    5861      0  MISS
  func     fast         98.3          0.0       0      -61.7    -160237.0   13002      0  MISS
  shift    slow         58.8          0.0       0      -18.3       -843.7      80      0  MISS
  shift    fast        326.4          0.0       0      -29.8      -1931.8      88      0  MISS

The worst setup is the partition's count-gate path in every copy. The worst hold at the
fast corner is inside every partition too (``u_flush_walk.flush_active`` to
``u_result.res_rank[2]``, -61.7 ps); the request-port misses of the partition's own run
(-69.9 ps against its port budget) are not the worst here. In shift mode the worst hold is a shift path inside every partition
(``u_pending.g_entry[3]`` to ``g_entry[2]``, -29.8 ps fast), and the tightest setup is ``rst_n``
into the egress (+58.8 ps slow). Capture, bist and tap modes were not run flat. Because the
top's parasitics are estimates, these figures are estimates too.

Not run: detailed route, fill, GDS, the full sign-off run of the top, its IR drop with the
bumps as sources, DRC, LVS, and flat timing on extracted parasitics in every mode.
