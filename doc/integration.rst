Integration notes
=================

Heliotrope-TNS is delivered as one hardened block, ``tns_top``, which contains eight
copies of the hardened partition ``tns_part``. The chip carries four of these blocks, one
per query pipeline. This page says what chip integration needs to place, connect, time and
test the block. Port behaviour is in :doc:`interface`.

Placement and pins
------------------

The block's rows enter at its south edge and its results leave at its north edge, so the
filter unit belongs south of it and the result DMA is reached from the north. ``clk``
enters at the south edge on the centre line of the spine, and the TAP, scan and reset pins
are on the south edge too. The top routes signals up to M7 and brings its supply on M8 and
M9, so chip routes can cross the block on M8 and above only where the supply mesh leaves
room.

The die is 373.2 x 976.3 um in the current floorplan (run ``top_synth_1``), larger than the
planned 340 x 900 um, because the partition came out at 160.4 x 239.5 um at 50% utilization.

Clocks, resets and modes
------------------------

========== ======================================================================
Mode       Use
========== ======================================================================
``func``   normal operation; ``scan_en`` and ``test_mode`` at 0, TAP idle
``shift``  scan shift at 10 ns; ``scan_en`` and ``test_mode`` at 1, TAP in reset
``capture`` scan capture at 1.0 ns; ``scan_en`` 0, ``test_mode`` 1, TAP in reset
``bist``   functional clock with ``tck`` running for BIST through the TAP
``tap``    TAP access with ``clk`` running
========== ======================================================================

Each mode has its own constraint file in ``constraints/tns_top/``. The partition's own
files in ``constraints/tns_part/`` give 0.60 ns of each cycle to the top on both sides of
every port. ``rst_n`` can be asserted asynchronously and must stay low for eight ``clk``
cycles with ``clk`` running. ``trst_n`` must be low for 20 ns, or the TAP can be reset by
five cycles of TMS high.

The IDCODE is ``32'h17E5_1001``. Its manufacturer field (bits 11 to 1) is left at zero and
must be set to the chip's JEDEC code before tape-out; it is ``IDCODE_VALUE`` in
``tns_tap``.

Test program
------------

Scan has 36 chains: bits 4k to 4k+3 of ``scan_in`` and ``scan_out`` belong to ``u_part``\ k,
and bits 32 to 35 to the top. Each partition chain holds 1,782 flip-flops and ends in a
lockup latch. The top's four chains hold 1,965, 1,965, 1,965 and 1,966 flip-flops and end in
lockup latches too. Chains use ASAP7's ``SDFHx1``, whose only output is QN, so a chain inverts
at each flip-flop. The chain description for the test program (chain, order, length,
inversions and lockup latches) is generated from the final databases by
``scripts/chain_description.py`` (``make check-chains``): the partition's first, then the top's,
which follows each chain through the partition's description.

BIST is started through the TAP: load BIST_CTRL (``0100``) with 1, then read BIST_STATUS
(``0101``) until all eight done bits are set, and check that the 96 fail bits are 0. The
testbench's ``bist`` run takes 5,220 ``clk`` cycles from the update to a status with every
done bit set.

Hand-off views
--------------

The partition's views are built by ``make views-part`` from its final database, each
timing model in an OpenROAD session that has only its own corner loaded, from
``constraints/tns_part/views.sdc`` (no driving cell, so the top does not count the clock
port's driver twice):

=================================== ==========================================================
File (under ``build/tns_part/``)    Contents
=================================== ==========================================================
``tns_part.lef``                    routed abstract, pins on M4 and M6 at the west edge
``tns_part_slow.lib``               timing model at SS, 0.63 V, 100 C
``tns_part_typical.lib``            timing model at TT, 0.70 V, 25 C
``tns_part_fast.lib``               timing model at FF, 0.77 V, 0 C
``6_final.gds``, ``6_final.def``    layout, macros as black boxes with their LEF pins
``6_final.v``, ``6_final_rcx.spef`` netlist without physical cells, extracted parasitics
=================================== ==========================================================

In the views of run ``part_route_2`` the clock reaches the partition's registers 278 to
401 ps after its ``clk`` pin at the slow corner (174 to 267 ps fast), and outputs change
455 to 538 ps after the clock edge at the pin (slow). The top's trunk therefore clocks each
partition that much ahead of the node registers that talk to it. The models carry the
functional arcs only (``scan_en`` at 0), so the top's shift mode times the partitions'
functional arcs.

The top block's own views for chip integration are built by ``make views-top`` from its
final database and extracted parasitics, each timing model in a session with its own corner
and the partition's model of that corner, from ``constraints/tns_top/views.sdc`` (functional
use, ``scan_en`` and ``test_mode`` at 0, ``tck`` stopped, no driving cell):

=================================== ==========================================================
File (under ``build/tns_top/``)     Contents
=================================== ==========================================================
``tns_top.lef``                     routed abstract: signal pins at the die's edge, supply
                                    pins with the M8 and M9 mesh
``tns_top_slow.lib``                timing model at SS
``tns_top_typical.lib``             timing model at TT
``tns_top_fast.lib``                timing model at FF
``6_final.gds``, ``6_final.def``    layout with the partitions' layout merged in
``6_final.v``, ``6_final_rcx.spef`` netlist without physical cells, extracted parasitics
=================================== ==========================================================

In the views of run ``top_route_2`` the clock tree path from ``clk`` is 491 to 1,010 ps at
the slow corner (358 to 425 ps fast), and outputs change 946 to 1,108 ps after the rising
clock edge at the pin (slow), 596 to 722 ps fast. The check of the three models against each
other (the partition's, ``VIEW=check``) passes but for ``rst_n``, which has a setup arc and no
hold arc: the top's constraints bound it with ``set_max_delay`` and ``set_false_path -hold``
as an asynchronous input.
