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
lockup latch. Chains use ASAP7's ``SDFHx1``, whose only output is QN, so a chain inverts at
each flip-flop. The chain description for the test program (order, length, inversions and
lockup latches) is not generated yet; the partition's chains are stitched at placement and the
top's are not stitched yet.

BIST is started through the TAP: load BIST_CTRL (``0100``) with 1, then read BIST_STATUS
(``0101``) until all eight done bits are set, and check that the 96 fail bits are 0. The
testbench's ``bist`` run takes 5,220 ``clk`` cycles from the update to a status with every
done bit set.

Hand-off views
--------------

The hand-off is both levels' GDS, LEF, Liberty for each corner, final netlist, SPEF and
the SDC of each mode. The flow reaches placement today, so only the constraints and the
placed partition's abstract LEF exist; the other views follow the clock tree and routing.
The partition's timing views will be written one corner per session from
``constraints/tns_part/views.sdc``, which has no driving cell, so the top does not count the
clock port's driver twice.
