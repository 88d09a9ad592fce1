Heliotrope-TNS interface
========================

Heliotrope-TNS keeps, for every group of a query, the N best rows seen since
the last flush, and sends those lists to the result DMA when a configuration
packet arrives. This document gives everything that can be seen at the ports
of ``tns_top`` and ``tns_part`` and at the TAP, with the cycle behaviour that
a testbench needs. The same rules are coded in the reference model
(``model/tns_model.py``).

Top-level ports
---------------

=================== ===== ====== ==========================================
Port                Dir   Width  Use
=================== ===== ====== ==========================================
``clk``             in    1      core clock, 1.0 GHz
``rst_n``           in    1      core reset, asserted low, asynchronous
``in_data``         in    512    four 128-bit lanes, lane *i* at bits 128i+127:128i
``in_valid``        in    1      beat valid
``in_ready``        out   1      beat accepted when ``in_valid`` and ``in_ready``
``out_data``        out   128    one result record a beat
``out_valid``       out   1      record valid
``out_ready``       in    1      record taken when ``out_valid`` and ``out_ready``
``tck``             in    1      TAP clock, 50 MHz, asynchronous to ``clk``
``tms``             in    1      TAP mode select
``tdi``             in    1      TAP data in
``tdo``             out   1      TAP data out, changes on the falling edge of ``tck``
``trst_n``          in    1      TAP reset, asserted low, asynchronous
``scan_en``         in    1      scan shift enable; 0 in functional use
``test_mode``       in    1      test mode; 0 in functional use
``scan_in``         in    36     scan chain inputs (bits 4k to 4k+3 for ``u_part``\ k, 32 to 35 for the top)
``scan_out``        out   36     scan chain outputs, tied low in the RTL
=================== ===== ====== ==========================================

``in_ready`` is a register output. It never depends on ``in_valid`` or on
``in_data`` in the same cycle. ``out_data`` and ``out_valid`` are register
outputs and hold while ``out_valid`` is high and ``out_ready`` is low.

Lane layout
-----------

A lane carries a row, a configuration packet, or nothing. Bits that the table
does not name are ignored.

========= ================ ===========================================
Bits      Row              Configuration packet
========= ================ ===========================================
127:126   ``2'b01``        ``2'b10``
31:0      sort key         bits 3:0 N, bit 4 descending
63:32     row ID           ignored
74:64     group (0-2047)   ignored
========= ================ ===========================================

A lane whose bits 127:126 are ``2'b00`` or ``2'b11`` is empty. A beat may hold
any mix of rows, configuration packets and empty lanes, and a beat with only
empty lanes is accepted and does nothing.

N is taken as 1 when the field is 0 and as 8 when it is above 8. Descending
set means that larger keys are better.

Ordering and results
--------------------

Lanes are taken in order: lane 0 of a beat comes before lane 1, and every lane
of a beat comes before the next beat. This order decides which query a row
belongs to.

Record *a* is better than record *b* when its key is smaller (ascending) or
larger (descending), or when the keys are equal and *a*'s row ID is smaller.
Two rows with equal key and equal row ID are both kept; they give equal
records, so their order does not matter.

A query is the set of rows between two configuration packets (or between reset
and the first packet). When a configuration packet is taken, every group that
received at least one row in the query that it ends is reported: its
``min(N, rows)`` best records, under the N and direction that were in force
during that query. The packet's own N and direction then apply to the next
query. After reset, N is 8 and the direction is ascending.

A group's records leave one after the other with no other record between them,
best first, with rank 0 to ``min(N, rows) - 1``. The order in which groups are
reported is free. After the last record of a query, one end-of-flush record is
sent. Every record of a query leaves before its end-of-flush record, and the
end-of-flush record leaves before any record of the next query.

Result record
-------------

========= ==================== =========================================
Bits      Result               End-of-flush record
========= ==================== =========================================
31:0      sort key             0
63:32     row ID               0
74:64     group                0
77:75     rank (0 is best)     0
78        last record of group 0
79        0                    1
127:80    0                    0
========= ==================== =========================================

Example: with N = 3 ascending, group 5 receives keys 9, 4, 4 and 7 with row IDs
10, 11, 12 and 13. The flush reports (4, 11, rank 0), (4, 12, rank 1) and
(7, 13, rank 2, last), then the end-of-flush record once every other group
has been reported.

Flow control
------------

The unit takes a beat in every cycle in which ``in_ready`` is high. With groups
spread evenly at random, it sustains four rows a cycle (at least 3,960 rows per
thousand cycles).

Behind the ingress, which holds two beats, the lanes of the oldest beat are
passed on in lane order. One cycle passes every lane up to and including the
next configuration packet, and only when the queue of each partition that
those rows target has room for all of them. A packet needs room in all eight
queues. A beat therefore takes one cycle, plus one for each configuration
packet in lanes 0 to 2. When one queue lacks room, the whole group of lanes
waits, rows for other partitions included. Each partition has eight entries in
its node's queue and six in its own request buffer. A flush keeps its
request-buffer entry until the partition has sent its flush-done entry.

A configuration packet is passed on only after the end-of-flush record of the
previous packet has been taken at ``out_data``, at the earliest three cycles
after that transfer. While it waits, the rows ahead of it in its group and
every lane behind it wait in the ingress, so ``in_ready`` falls within two
beats even when the queues have room. Two flushes therefore never overlap. A
beat with two configuration packets gives two complete flushes, one after the
other, with the rows between them in the second query.

Rows behind a packet that has been passed on go into the queues. A partition
takes them only once it has sent its own flush-done entry, so during a long
flush ``in_ready`` falls when a queue that a beat needs is full.

Results leave at most one record every second cycle, because ``out_valid`` is
low for at least one cycle after every transfer. While ``out_valid`` is high
and ``out_ready`` low, ``out_data`` and ``out_valid`` hold.

Group mapping
-------------

Each group is mapped to a partition and a slot by an invertible hash of its
11-bit number *g*:

.. code-block:: text

   x = (g * 1265) mod 2048
   h = x xor (x >> 6)
   partition = h[10:8]      slot = h[7:0]

The inverse, used by the egress, is ``x = h xor (h >> 6)`` and
``g = (x * 1041) mod 2048``. Groups 0 to 7 go to partitions 0, 4, 1, 6, 3, 0,
5 and 2.

Resets
------

``rst_n`` and ``trst_n`` belong to two domains and can be asserted alone or
together.

=========== ============================ =========================================
Reset       Minimum low time             Effect
=========== ============================ =========================================
``rst_n``   8 ``clk`` cycles, ``clk``    Every ``clk`` register is cleared: all
            running                      groups and queued rows are discarded, N
                                         returns to 8 ascending and a running
                                         BIST stops. BIST_STATUS reads zero from
                                         three ``tck`` periods after ``rst_n``
                                         falls. The TAP is not affected.
``trst_n``  20 ns                        The TAP goes to Test-Logic-Reset with
                                         IDCODE selected. The ``clk`` domain is
                                         not affected, and a running BIST goes on.
=========== ============================ =========================================

``in_ready`` and ``out_valid`` are low from the first rising edge of ``clk``
after ``rst_n`` falls until the unit is ready again, which is at most 8 cycles
after ``rst_n`` rises. A beat offered in the first cycle after ``rst_n`` rises
waits until ``in_ready`` is high and is then taken normally.

Neither reset alone can start BIST. The start request crosses from ``tck`` to
``clk`` as a pulse one ``tck`` period wide, and only its rising edge starts
BIST. The ``clk`` side of that crossing keeps sampling during ``rst_n``, so a
start pulse that is still high when ``rst_n`` ends is not taken as new. A start
whose edge leaves the synchronizer while ``rst_n`` is low, or before the fifth
rising edge of ``clk`` after ``rst_n`` rises, is lost. A ``trst_n`` that falls
within one ``clk`` cycle after the rising ``tck`` edge that ends Update-DR of a
start can cancel that start. BIST_STATUS then shows no done bits, and the test
program starts BIST again.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block has
no pads, so there is no boundary register. The instruction register captures
``4'b0001``. TDO is driven on the falling edge of ``tck`` and is 0 outside
Shift-DR and Shift-IR. Every register shifts least significant bit first.

=========== ======= ======== ==============================================
Instruction Code    Length   Data register
=========== ======= ======== ==============================================
IDCODE      0001    32       captures ``32'h17E5_1001``; selected after reset
BIST_CTRL   0100    1        bit 0 = 1 at Update-DR starts BIST; captures 0
BIST_STATUS 0101    104      read only, captured at Capture-DR
BYPASS      1111    1        captures 0; every other code selects BYPASS
=========== ======= ======== ==============================================

BIST_STATUS holds ``done`` for partition *k* at bit *k* (0 to 7), and the fail
bit of macro *m* of partition *k* at bit ``8 + 12k + m``. Macros 0 to 7 are the
banks and 8 to 11 the retained-list macros. A fail bit reads 0 while its
partition's done bit is 0.

BIST
----

Writing 1 to BIST_CTRL starts BIST in all eight partitions in the same cycle. A
partition waits until it has sent the flush-done entry of any flush it has
started and until its merge pipeline is empty, then tests its twelve macros in
parallel with March C- over a solid and then a checkerboard background. It sets
``done`` when it finishes, with a fail bit for each macro that gave a wrong
read. All 96 macros finish within 20,000 ``clk`` cycles of the start. A
partition takes a start only while its BIST engine is idle, so a second write of
BIST_CTRL during a run does not restart a partition that is still waiting or
testing.

From the start to the end of BIST a partition appends no rows and starts no
flush. It returns no request credit then, except for a flush that was already
under way when BIST started, so its queues fill and ``in_ready`` falls. When
BIST ends, every group is discarded, as by a flush without results, because
the macros have been overwritten. N and the direction are kept. Rows that were
still queued are then taken normally, and a waiting flush reports only the rows
appended after BIST. The query in progress when BIST starts, and a query whose
flush some partition has not started by then, give unspecified records in the
result format, each ending with exactly one end-of-flush record. Every later
query is exact. BIST is normally run with no traffic.

Done and fail bits stay until the next BIST start or ``rst_n``. The done bits
reach BIST_STATUS through a two-stage synchronizer in ``tck``, so a capture
shows a change of them two to three ``tck`` periods after it.

Partition ports (``tns_part``)
------------------------------

Every input is registered just inside the partition and every output comes from
a register. Ports are timed with 0.60 ns of the 1.0 ns period outside the
partition on each side.

==================== ===== ===== ==========================================
Port                 Dir   Width Use
==================== ===== ===== ==========================================
``clk``              in    1     core clock
``rst_n``            in    1     synchronous reset, asserted low, from the top
``req_valid``        in    1     request entry valid
``req_kind``         in    1     0 row, 1 flush
``req_slot``         in    8     slot of a row
``req_key``          in    32    sort key of a row
``req_id``           in    32    row ID of a row
``req_n``            in    4     N for the query after a flush (1 to 8)
``req_descending``   in    1     direction for the query after a flush
``req_credit``       out   1     one pulse for each request entry freed
``res_valid``        out   1     result entry valid
``res_slot``         out   8     slot of a record
``res_rank``         out   3     rank of a record
``res_key``          out   32    sort key of a record
``res_id``           out   32    row ID of a record
``res_last``         out   1     last record of the group
``res_flush_done``   out   1     this entry ends the partition's flush
``res_credit``       in    1     one pulse for each result entry freed
``bist_start``       in    1     one-cycle pulse starts BIST
``bist_done``        out   1     BIST finished
``bist_fail``        out   12    fail bit for each macro
``scan_en``          in    1     scan shift enable
``test_mode``        in    1     test mode
``scan_in``          in    4     scan chain inputs
``scan_out``         out   4     scan chain outputs, tied low in the RTL
==================== ===== ===== ==========================================

Both directions run on credits. The node holds 6 request credits for its
partition after reset, uses one for each request it sends, and gets one back
for each ``req_credit`` pulse. The partition holds 2 result credits after
reset, uses one for each ``res_valid`` entry, records and flush-done entries
alike, and gets one back for each ``res_credit`` pulse. A sender never sends
without a credit, and a receiver never drops an entry.

A ``req_credit`` pulse leaves in the cycle after its entry is freed. A
``res_credit`` pulse in cycle *c* lets a partition that had no result credit
left send its next entry in cycle *c* + 2.

``req_n`` must be 1 to 8 on a flush request, because the partition does not
clamp it. Values 9 to 15 act as 8, but with 0 a flush list never ends: its
ranks run from 0 to 7 over and over without ``res_last``, as the partition
bench's optional ``+wide_n`` run shows. The top clamps the field before it
reaches a partition.

A flush-done entry has ``res_valid`` and ``res_flush_done`` set and every other
result field 0. It follows the partition's last record of that flush. A flush
request whose partition holds no groups gives the flush-done entry alone.

Partition timing
~~~~~~~~~~~~~~~~

With ``res_credit`` returned at once, the partition behaves as follows.

* A hot group: rows of one slot, sent whenever a credit is held, are taken at
  eight rows in nine cycles (at least 888 per thousand cycles). The same rate
  holds for rows spread over many slots.
* A flush request at the pins in cycle *c*, on a partition with an empty
  pipeline and exactly one non-empty group, gives that group's first record at
  the pins in cycle *c* + 11. The request spends three of those cycles reaching
  the merge pipeline's first stage (input register, request buffer, walk
  select), so the merge latency from buffer read to retained-list write is the
  first-record delay less 3, which is 8 cycles (the limit is 15).
* The records of one group leave in consecutive cycles while credits last.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one address or
resource, and the bench runs that reach each case. Every run named was seen to
reach its case in simulation of the RTL. The counts are in the tables at the
end of this section, except for the cases marked as not counted, which the
benches check on every flush without a count of their own.

.. list-table:: Top level
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Outcome
     - Bench runs
   * - Two rows of one group in one beat
     - Both rows go to the group's queue in the same cycle, in lane order, and
       take two of its credits. The partition appends them in that order, one
       a cycle, and both count in the query. If the first completes the
       buffer, the second waits as a ninth row. Equal key and row ID give two
       equal records.
     - top ``settings`` (hot groups), ``workload``, ``flush_pairs``,
       ``out_stall``
   * - Rows for a queue without room
     - The whole group of lanes waits, rows for other partitions included,
       until the queue has returned enough credits. ``in_ready`` falls once
       the ingress holds two beats.
     - top ``workload``, ``bist_traffic``, ``out_stall`` and every other run
       but ``in_order``
   * - Configuration packet beside rows in one beat
     - Rows ahead of the packet pass in the same cycle and enter their queues
       ahead of the flush entry, so that flush reports them. Rows behind it
       pass in a later cycle and belong to the next query.
     - top ``flush_pairs`` (a packet in each lane), ``settings``, ``resets``,
       ``tap``
   * - Two configuration packets in one beat
     - Two complete flushes in lane order. The second packet and the rows
       between the two wait until the first end-of-flush record has been
       taken. A query with no rows gives its end-of-flush record alone.
     - top ``flush_pairs`` (two and four packets in a beat), ``resets``,
       ``bist_traffic``, and the model's test on
       ``tests/cases/two_configs_one_beat.txt``
   * - Configuration packet while the previous flush is open
     - The packet waits, with the rows ahead of it in its group and every lane
       behind it, until the previous end-of-flush record has been taken. It
       passes at the earliest three cycles after that transfer.
     - top ``flush_pairs``, ``reset_bist``, ``resets``, ``out_stall``,
       ``bist_traffic``, ``settings``
   * - ``out_ready`` held low through a flush
     - ``out_data`` and ``out_valid`` hold. The result chain stops with one
       entry in each node's chain register and up to two in each partition's
       result buffer, and each partition holds its list with no result
       credit. No record is lost or reordered. The flush ends only when its
       end-of-flush record has been taken, and the next packet waits for
       that. Rows are still accepted until a queue that a beat needs is full.
     - top ``out_stall`` (``out_ready`` low for 150 to 450 cycles at a time),
       ``flush_pairs``, ``resets``, partition ``many_groups_stall``
   * - Results of two partitions at one node
     - Round-robin among the node's two partitions and the chain from the
       south, one group at a time. A grant is held until the group's last
       record, and a flush-done entry counts as a group of one. The order of
       groups is free.
     - every top run with a flush (not counted)
   * - BIST started over traffic
     - All eight partitions take the start in the same cycle and behave as the
       partition table below gives. Apart from the end of a flush already
       under way, no request credit returns until BIST ends, so ``in_ready``
       falls once the queues are full. The query in progress when BIST
       starts, and a query whose flush some partition has not started by
       then, give unspecified records in the result format, each ending with
       exactly one end-of-flush record. Every later query is exact.
     - top ``bist_traffic`` (in mid-traffic and during a flush),
       ``reset_bist``, partition ``bist``
   * - BIST_CTRL written again during BIST
     - A partition whose BIST is still waiting or testing ignores the start
       and finishes its run. A partition that has finished starts again.
     - none. Only the partition bench's random start reaches it
       (``resets``), where no output is checked.
   * - BIST start near ``rst_n``
     - A start whose edge leaves the synchronizer while ``rst_n`` is low, or
       before the fifth rising edge of ``clk`` after it rises, is lost.
     - top ``reset_bist`` (``rst_n`` at each cycle offset of a start, not
       counted)

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Outcome
     - Bench runs
   * - Ninth row of a group whose merge has not issued
     - The row waits at the head of the request buffer, and rows behind it
       wait too, until the merge issues. It is then the first row of the new
       buffer. No row is overwritten.
     - partition ``hot_group``, ``delayed_merge``, ``layer_case``,
       ``settings``, top ``settings``
   * - Row append and merge issue in one cycle
     - The issue takes the banks and the fill-count port. The row is appended
       in a later cycle.
     - partition ``workload``, ``delayed_merge``, ``slot_sweep``, top
       ``in_order``, ``workload``
   * - Row for a slot whose merge is in flight
     - The row is appended at once to bank 0 of the emptied buffer. The merge
       read the banks in its issue cycle, so the row goes to the slot's next
       merge.
     - partition ``hot_group``, ``delayed_merge``, top ``settings``
   * - The same slot twice in the merge pipeline
     - Does not occur at ``NETWORK_WIDTH`` = 8. A slot needs eight appends
       after its issue before it is full again, so its next merge issues at
       least nine cycles later, after the first has written the retained list
       at M8. The scoreboard also holds a second merge of a slot until six
       cycles after the first, which would bind only at a smaller width.
     - none can reach it at this width. Partition ``hot_group`` and the other
       runs with repeated merges show the nine-cycle spacing.
   * - Merge issue five cycles after another
     - The issue waits while any merge in flight is five cycles old, because
       that merge writes the single-port retained macros at M8 in the cycle in
       which the new one would read them at M3.
     - partition ``workload``, ``delayed_merge``, ``many_groups_stall``, top
       ``workload``, ``in_order``
   * - Full pending-merge list, or no free scoreboard entry
     - Does not occur. Take *q* as the list's fill plus the merges issued in
       the last five cycles. While the list holds a slot, a cycle either
       issues a merge, and then appends no row, or is held by a merge issued
       five cycles before, so *q* cannot grow. A cycle with the list empty
       issues nothing and adds at most one slot, which leaves *q* at five or
       less. The list (eight entries) therefore never holds more than five
       slots. No two merges in flight are five cycles apart and an issue needs
       none at age 5, so at most four are in flight when one may issue, and
       one of the five scoreboard entries is free.
     - none can reach them
   * - Flush behind rows
     - The flush entry waits at the head of the request buffer until the rows
       ahead of it are appended, the pending-merge list is empty and no
       ordinary merge is in flight. Every row ahead of it is then reported.
     - partition ``flush_in_flight`` (a flush 0 to 12 cycles after a buffer
       fills), ``delayed_merge``, ``layer_case``, ``slot_sweep``, top
       ``settings``
   * - Rows behind a flush
     - The rows wait in the request buffer and the node's queue until the
       partition has sent its flush-done entry and loaded the new N and
       direction. They belong to the next query.
     - partition ``many_groups_stall``, ``delayed_merge``,
       ``flush_in_flight``, ``slot_sweep``, top ``workload``, ``out_stall``
   * - Flush merges
     - One at a time. The next issues only when the previous list has left
       the result register, so a flush merge meets no other merge.
     - every partition run with a flush (not counted)
   * - Request credits at zero
     - The node holds its next request in the queue's output register until a
       ``req_credit`` pulse comes back. The six entries of the request buffer
       are then all in use, and none is overwritten.
     - partition ``many_groups_stall``, ``bist``, ``delayed_merge``,
       ``slot_sweep``, every top run
   * - Result credits at zero
     - The partition holds its list in the M7 register, or its flush-done
       entry, and the flush walk stops until a ``res_credit`` pulse comes
       back.
     - partition ``many_groups_stall``, ``bist``, ``resets``, top
       ``out_stall``, ``in_order``, ``workload``
   * - Flush-done entry and the records of its flush
     - One stream, so the end-of-flush record cannot pass a record.
     - every run with a flush (not counted)
   * - BIST start during rows or a flush
     - BIST waits until the partition has sent the flush-done entry of any
       flush it has started and until no merge is pending or in flight. Rows
       and a flush that has not started wait until BIST ends. BIST then clears
       both counts of every slot.
     - partition ``bist``, top ``bist_traffic``
   * - Flush request during BIST
     - The flush waits until BIST has ended. It then reports only rows
       appended after BIST, with its one flush-done entry.
     - partition ``bist``, ``resets``, top ``reset_bist``

The counts come from ``scripts/collision_counts.py`` (``make collision-counts``),
which runs every bench run on the RTL with ``scripts/collision_monitor.sv``
bound into the design.

.. include:: generated/collision_counts.rst
