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

The unit accepts one beat a cycle while its queues have room. With groups
spread evenly at random, it sustains four rows a cycle (at least 3,960 rows per
thousand cycles). Rows behind a configuration packet are accepted and held
while the flush runs, and ``in_ready`` falls only once the queues are full.

A configuration packet is passed on only after the end-of-flush record of the
previous packet has been taken at ``out_data``. The lanes behind it, in the
same beat and in later beats, wait with it, so two flushes never overlap. A
beat with two configuration packets therefore gives two complete flushes, one
after the other, with the rows between them in the second query.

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
                                         returns to 8 ascending, a running BIST
                                         stops and the BIST status reads zero.
                                         The TAP is not affected.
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
request that overlaps ``rst_n`` may be lost; BIST_STATUS then shows no done
bits and the test program starts it again.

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

Writing 1 to BIST_CTRL starts BIST in all eight partitions. A partition waits
until any flush it has started is finished and its merge pipeline is empty,
then tests its twelve macros in parallel with March C- over a solid and then a
checkerboard background. It sets ``done`` when it finishes, with a fail bit for
each macro that gave a wrong read. All 96 macros finish within 20,000 ``clk``
cycles of the start.

While BIST runs, a partition takes no rows, so its queues fill and
``in_ready`` falls. When BIST ends, every group is discarded, as by a flush
without results, because the macros have been overwritten. Rows that were
still queued are then taken normally. The query in progress when BIST starts
gives unspecified records for the groups it had before BIST, but it still ends
with exactly one end-of-flush record, and every later query is exact. BIST
is normally run with no traffic.

Done and fail bits stay until the next BIST start or ``rst_n``.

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

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
Ninth row of a group whose merge has not issued The row waits at the head of the request
                                                buffer, and rows behind it wait too, until the
                                                merge issues. No row is overwritten.
Append and merge issue in the same cycle        The merge issue takes the banks; no row is
                                                appended in that cycle.
Two merges of one slot                          The second issues at least six cycles after the
                                                first, so it reads the retained list that the
                                                first wrote.
Merge issue five cycles after another           Not allowed: the retained macros' single port
                                                would be read and written in one cycle.
Flush while ordinary merges are in flight       The flush walk starts only when the pending-merge
                                                list and the scoreboard are empty, so every
                                                merged row is reported.
Flush merges                                    One at a time: the next issues only when the
                                                previous list has left the result register, so
                                                the pipeline never stalls with a read outstanding.
Rows behind a flush                             Wait in the request buffer until the flush-done
                                                entry has been sent and the new N and direction
                                                are loaded.
Two configuration packets in one beat           Two complete flushes in lane order.
Results of two partitions at a node             Round-robin, one group at a time; a grant is held
                                                until the group's last record. The order of
                                                groups is free.
Flush-done entries and records                  Travel in one stream, so the end-of-flush record
                                                cannot pass a record.
BIST start during traffic or a flush            BIST waits for the flush and the pipeline, then
                                                runs; see BIST.
=============================================== ==============================================
