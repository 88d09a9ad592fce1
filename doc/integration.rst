Integration notes
=================

Heliotrope-TNS is delivered as one hardened block, ``tns_top``, which contains eight copies of
the hardened partition ``tns_part``. The chip carries four of these blocks, one per query
pipeline. This page gives what chip integration needs to place, connect, power, time and test
the block. Port behaviour is in :doc:`interface`.

The top of record is run ``top_eco_3`` (the top's ECO on ``top_route_4``'s routed database),
finished with ``part_eco_7``'s views and GDS and not signed off (``runs/top_eco_3.rst``). The
partition is now built with its own M6 tracks four of every seven and an abstract that shows its
M6 shapes as drawn; its layout of record so, ``part_fold_3``, gives SIGNOFF PASS at
``tns_part`` (``runs/part_fold_3.rst``). Its pins are placed by the same script as
``part_route_4``'s and ``part_eco_7``'s. ``part_eco_7`` passed sign-off with an abstract that
obstructed all of M6. The generated tables on this page were made before ``part_eco_3`` and
``top_place_6`` and are rebuilt with ``make docs-tables`` once the new top is routed. See
`Open items`_.

Placement and pins
------------------

Rows enter at the block's south edge and results leave at its north edge, so the filter unit
belongs south of the block and the result DMA is reached from the north. ``clk`` enters at the
south edge on the centre line of the spine (x = 186.636 um on a die 373.248 um wide), and the
TAP, scan and reset pins are on the south edge too. The block's signal pins are on M5 and M7.
The top routes signals up to M7 and brings its supply on M8 and M9, so chip routes over the
block have only the room that the M8 and M9 mesh leaves, 3.4 um between 1.6 um straps.

The pin placement is not final. The pins now spread from x = 0.7 to 210.9 um along the south
edge and from x = 183.2 to 204.3 um along the north edge, and they are to be grouped by lane, in
bit order, at the foot and the head of the spine. The tables below are therefore generated from the final database by ``scripts/pin_table.py``
(``make docs-tables``) and must be made again with every new top. The top's table comes from
``top_route_3``. The same script on ``top_route_2``'s database gives the same pins and the same
M8 and M9 straps, line for line.

.. include:: generated/tns_top_pins.rst

The partition's own table is in its R0 view, with every pin on the west edge on M4 and M6. In
the top the east column uses that view and the west column its mirror (MY), so every
partition's pins face the spine.

.. include:: generated/tns_part_pins.rst

Both scripts refuse a file that is not a database or a timing view, and the pin table also a
die without pins (``make check-docs-cases``, inputs in ``tests/cases/``).

Port budgets
------------

The table gives the largest outside delay of each port of the top. The smallest is 0 ps for
every port, so hold is checked against data that changes right at the clock edge. The budgets
are set in
``constraints/tns_top/common.tcl`` and stated for sign-off in the specification's limits and in
``signoff/tns_top.toml``. Every port is timed with a BUFx4 driver and a 4 fF load.

============================= ============================ ============== ============== ==========
Ports                         Modes                        Input (ps)     Output (ps)    Clock
============================= ============================ ============== ============== ==========
``in_data``, ``in_valid``     all five                     450                           ``clk``
``in_ready``                  all five                                    450            ``clk``
``out_ready``                 all five                     550                           ``clk``
``out_data``, ``out_valid``   all five                                    550            ``clk``
``scan_in``                   all five, setup in shift     2,000                         ``clk``
``scan_out``                  all five, setup in shift                    2,000          ``clk``
``tms``, ``tdi``              ``bist``, ``tap``            4,000                         ``tck``
``tdo``                       ``bist``, ``tap``                           4,000          ``tck``
``tdo``                       ``func``, ``shift``,                        4,000          ``clk``
                              ``capture``
``rst_n``                     all five                     1,000 at most                 none
``trst_n``                    ``bist``, ``tap``            5,000 at most                 none
============================= ============================ ============== ============== ==========

In ``shift`` the stream ports keep these budgets on the 10 ns clock. Outside ``shift`` the
scan ports keep a hold check alone, since the chains move only at the shift clock. ``tdo``
leaves on the falling edge of ``tck``. With the TAP held in reset it is static, and it is
timed on ``clk`` only so that every output has a delay. ``rst_n`` and ``trst_n`` are
asynchronous: a ``set_max_delay`` with ``-ignore_clock_latency`` bounds the path to their
synchronizer or to the TAP registers, and they have no hold check. ``scan_en`` and
``test_mode`` are held by case analysis in every mode.

A budget counts from the clock's mean arrival at the level's own registers, not from its pin.
The SDC takes as ``-reference_pin`` the register whose arrival is nearest that mean at every
corner (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). An input with 450 ps of input delay
must therefore settle 450 ps after the edge as the block's registers see it. Chip timing
should clock the block's ``clk`` pin ahead of the outside registers by the block's insertion
delay (see `Clocks`_), as the top does for its partitions.

The partition gives the top 600 ps of the cycle on each side of every request, result and BIST
port, of ``rst_n`` and of its scan ports (``constraints/tns_part/common.tcl``), counted from the
partition's own mean register arrival.

Clocks
------

========= ======== ==================================== =======================================
Clock     Period   Modes                                Source
========= ======== ==================================== =======================================
``clk``   1.0 ns   ``func``, ``capture``, ``bist``,     south edge, on the spine's centre line
                   ``tap``
``clk``   10 ns    ``shift``                            same pin
``tck``   20 ns    ``bist``, ``tap``                    south edge, asynchronous to ``clk``
========= ======== ==================================== =======================================

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, with 5% derates on cells and
nets. The only paths between the two clocks are the BIST start and status crossings (see
:doc:`specification`), bounded by ``set_max_delay`` with no hold check. The top's tree runs a
trunk up the spine with a tap at each node, and clocks each partition ahead of the node
registers that talk to it by the partition's insertion.

The insertion below is the earliest and the latest clock arrival at a register in each timing
view, from the ``clk`` pin. The top's views are those of ``top_route_2``, since ``top_route_3``
has none yet. The partition's are those of ``part_route_2``.

.. include:: generated/clock_insertion.rst

The top's spread at SS and TT is far wider than at FF (462.6 to 951.1 ps against 331.7 to
387.5 ps). Its cause has not been traced.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. It is fed on M9 from one
bump array at a 50 um pitch that both rails share. Sign-off places the bumps at
(25 + 50i, 25 + 50j) um, VDD where i + j is even and VSS where it is odd, so that every bump
is 50 um from its nearest neighbours and those are of the other rail: 67 VDD and 66 VSS bumps
on the 374.976 x 982.800 um die (i from 0 to 6, j from 0 to 18). A bump's 16 um pad covers two
M9 straps of its rail, one 2.5 um and one 7.5 um from the bump's centre, and each of those
straps takes three feed points under the pad (``flow/tns_top/bumps.tcl``, sources in
``signoff/tns_top.toml``). The chip's bump map must match this one.

The grid (``flow/tns_top/pdn.tcl``, sizes in ``flow/tns_top/settings.tcl``) runs down from the
bumps as follows. The M8 and M9 straps are laid at 1.6 um and widened to 3.2 um in the finish
(``flow/tns_top/final.tcl``, ``TOP_M89_STRAP_WIDEN_UM``), 1.8 um apart.

========= ============ ========== ========== ==============================================
Layer     Direction    Width (um) Pitch (um) Use
========= ============ ========== ========== ==============================================
M9        north-south  3.2        10         bump landing, VDD and VSS alternating every 5 um
M8        east-west    3.2        10         mesh under M9
M7        north-south  0.544      2.7        over the whole die, onto the partitions' M6 pins
M6        east-west    0.288      5.4        outside the partitions, and their supply pins
M5        north-south  0.12       5.4        outside the partitions
M1, M2    east-west    0.018      0.54       cell rails
========= ============ ========== ========== ==============================================

``top_route_2`` has M7 straps of 0.288 um every 10.8 um. Each partition's supply pins are its
M6 straps, 44 for each rail, 0.288 um wide at a 5.4 um pitch across its core (pin table
above). The top ties them to its M7 straps by V6 arrays at a 0.078 um cut pitch, inside a
1.08 um halo around each partition. The top's database has no supply pins of its own. Its
straps on M8 and M9 are listed under the pin table, and the LEF abstract carries VDD and VSS
with the grid's shapes.

Sign-off counts each partition at 83.5 mW, every macro at its BIST power. Static drop is held
to 1.8% at the top and 0.6% in the partition, which add up to the specification's 2.4% at the
sign-off power. ``top_route_3`` reads 1.74% on VDD and 1.64% on VSS. The partition reads 0.83%
and 0.78% (``part_route_2``), which is open.

Modes, resets and test pins
---------------------------

=========== ======== =========== ========================== ====================== =========== =============
Mode        ``clk``  ``tck``     ``rst_n``                  TAP pins               ``scan_en`` ``test_mode``
=========== ======== =========== ========================== ====================== =========== =============
``func``    1.0 ns   stopped low functional                 ``trst_n`` 0, ``tms``  0           0
                                                            1, ``tdi`` 0
``shift``   10 ns    stopped low drives the reset directly  as in ``func``         1           1
``capture`` 1.0 ns   stopped low drives the reset directly  as in ``func``         0           1
``bist``    1.0 ns   20 ns       functional                 driven by the tester   0           0
``tap``     1.0 ns   20 ns       functional                 driven by the tester   0           0
=========== ======== =========== ========================== ====================== =========== =============

In functional use ``rst_n`` is asserted asynchronously and released through the two-stage
synchronizer at the south edge. It must stay low for eight ``clk`` cycles with ``clk``
running. With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives the core
reset directly, so the tester controls it in capture. The scan shift simulation holds it low
while shifting, which the scan flip-flops ignore with ``scan_en`` high. Apart from the reset
path, and the macro enables while ``scan_en`` is also high, ``test_mode`` changes nothing.
``trst_n`` must be low for 20 ns at power-up, since the TAP has no power-on reset. After that,
five cycles of TMS high also reset the TAP. Outside ``bist`` and ``tap`` the TAP is held in
reset with ``tck`` stopped low.

The IDCODE is ``32'h17E5_1001``. Its manufacturer field (bits 11 to 1) is left at zero and
must be set to the chip's JEDEC code before tape-out. It is ``IDCODE_VALUE`` in ``tns_tap``.

Test program
------------

Scan has 36 chains. Bits 4k to 4k+3 of ``scan_in`` and ``scan_out`` belong to ``u_part``\ k,
and bits 32 to 35 to the top. Each partition chain holds 1,782 flip-flops, and the top's four
hold 1,965, 1,965, 1,965 and 1,966. Every chain ends in a lockup latch. Chains use ASAP7's
``SDFHx1``, whose only output is QN, so a chain inverts at each flip-flop. The chain
description for the test program (chain, order, length, inversions and lockup latches) is
generated from the final databases by ``scripts/chain_description.py`` (``make
check-chains``), the partition's first and then the top's, which follows each chain through
the partition's description.

BIST is started through the TAP: load BIST_CTRL (``0100``) with 1, wait, then read
BIST_STATUS (``0101``) and check that all eight done bits are set and the 96 fail bits are 0.
The sequence, the status bit map, the expected 5,128 ``clk`` cycles and the time-out are given
in the test program document, generated by ``scripts/bist_program.py``. BIST should be run
with no traffic, since it discards every group.

Hand-off views
--------------

Each level's views are built from its final database. The timing models are written each in
an OpenROAD session with its own corner alone, from the level's ``views.sdc`` (functional
use, ``scan_en`` and ``test_mode`` at 0, ``tck`` stopped, no driving cell, so that the
integrator does not count the clock port's driver twice). The top's models are written with
the partition's model of the same corner.

=============== ================================= ====================================== =====================
View            Partition (``build/tns_part/``)   Top (``build/tns_top/``)               Target
=============== ================================= ====================================== =====================
GDS             ``6_final.gds``                   ``6_final.gds``, partitions merged     ``final-part``, ``gds``
LEF abstract    ``tns_part.lef``                  ``tns_top.lef``                        ``views-part``,
                                                                                         ``views-top``
Liberty         ``tns_part_slow.lib``,            ``tns_top_slow.lib``,                  ``views-part``,
                ``_typical.lib``, ``_fast.lib``   ``_typical.lib``, ``_fast.lib``        ``views-top``
Verilog         ``6_final.v``                     ``6_final.v``                          extraction
SPEF            ``6_final_rcx.spef``              ``6_final_rcx.spef``                   extraction
SDC             ``constraints/tns_part/``         ``constraints/tns_top/``               committed
                ``{func,shift,capture,bist}.sdc`` ``{func,shift,capture,bist,tap}.sdc``
Scan chains     ``tns_part_chains.txt``           ``tns_top_chains.txt``                 ``check-chains``
=============== ================================= ====================================== =====================

Note the following about this set.

* The partition's abstract obstructs M1 to M5 over the whole block and shows its M6 shapes
  (supply pins, straps and signal wires) as drawn. At least one M6 track in three over the
  partition is free of them, and the top may route east-west buses there
  (``check-abstract-part``).
* Liberty is at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The models carry
  the functional arcs only, so the top's ``shift`` mode times the partitions' functional arcs.
  ``rst_n`` has a setup arc and no hold arc, since the constraints treat it as asynchronous.
* The platform's ``fakeram_256x64`` and ``fakeram_256x128`` views are characterized at the
  typical corner only (``tt_1.0_25.0``) and are read at every corner. The constraints derate
  only the macros' cell delay (0.90 early, 1.10 late), and their setup and hold checks stay at
  typical values. The partition's limiting paths end at such checks (the banks' ``ce_in``) and
  its models carry those arcs, so setup and hold at SS and FF are estimates at both levels,
  in these models and in the figures on this page.
* ASAP7's extraction rules hold one process corner, so one SPEF file serves SS, TT and FF at
  each level.
* The SDC of every mode sources ``common.tcl``, which sources ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``. A chip timing run without that file must put the reference pin that
  it names in place of the call.
* The GDS holds the fakeram macros as empty cells, since the platform has no layout for them,
  and the top's GDS merges the partition's. The netlists leave out taps, fill and decap.
* Views exist for ``top_route_2`` only. Those of ``top_route_3`` are made with ``make
  views-top TOP=build/tns_top_r3``.
* No target gathers the set into one folder yet.

Open items
----------

The partition is signed off (``part_fold_3``); the top is not. The open items of
``signoff/pending`` and their latest figures are as follows; ``signoff/pending`` holds the full
text of each.

======================================== ============================================================ ======================
Item                                     Figure                                                       Run
======================================== ============================================================ ======================
Top setup and hold                       setup -78.2 ps at SS on 45 endpoints; hold -41.7 ps SS,      ``top_eco_3``
                                         -38.0 ps FF on 25 endpoints; all on the ingress hash
                                         between in_data and the ingress registers; output hold met
                                         (estimate)
Top slew                                 5 pins over 0.32 ns at SS, worst 0.421 ns                    ``top_eco_3``
Own layout check, top                    register skew 152.8 ps at SS against 115 ps, insertion up to ``top_eco_3`` with
                                         1,028.8 ps against 1,000 ps, ``u_part7`` 67.6 ps ahead of    ``part_eco_7``
                                         the mean against 50 ps
Own flat timing                          func: setup -280.7 ps at SS (top into ``u_part3`` over a     ``top_eco_3`` with
                                         9.7 kohm segment of ``req_id[106]``), hold -41.7 ps SS and   ``part_eco_7``
                                         -38.0 ps FF (the hash bits); 6 of 10 sessions run, bist
                                         and tap not (estimate)
Top IR drop                              not measured with the bump array that both rails share       none since the change
Own layout check, partition              register skew 155.2 ps at SS against 115 ps: one clock       ``part_fold_3``
                                         branch late behind a net that global route took round the
                                         macros, and useful skew
======================================== ============================================================ ======================

Besides these, the top of record still lacks a full sign-off run with drc, part of the flat
timing sessions, and its views; the generated tables on
this page come from older runs (see the top of this page); and the IDCODE's manufacturer field
is to be set.
