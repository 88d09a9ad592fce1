Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases 11 to 16. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) in ``tb/tns_part_tb.sv`` (part) and
``tb/tns_top_tb.sv`` (top).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ready across four register stages lets up to four rows
       arrive at a two-entry buffer after the partition stops, and two are lost.
       On credits, two entries over a four-cycle loop cap the rate at 0.5 rows a
       cycle.
     - high
     - Both partition interfaces run on credits, with six request entries in the
       partition. Result entries in the node: see case 16.
     - top ``workload``, ``in_order`` and ``out_stall``, which count every row
       in and every record out; part ``workload``.
   * - 2
     - Groups sent in order make every row of the eighth pass complete a
       buffer. With two scoreboard entries held nine cycles each, the unit falls
       to about 3,460 rows per thousand cycles.
     - high
     - Five scoreboard entries, an eight-entry pending-merge list, and appends of
       other groups go on while merges wait.
     - top ``in_order`` (prints its rate, limit 3,960); ``model/queue_model.py``.
   * - 3
     - A ninth row arrives while the group's full buffer waits behind another
       merge's write-back. A fill count that wraps to 0 writes it over the first
       row.
     - high
     - The fill count runs 0 to 8 and drops to 0 only when the banks are read. A
       full slot takes no row until its merge has issued.
     - part ``delayed_merge``.
   * - 4
     - Two configuration packets close together: a partition with no groups
       finishes the first flush, takes the rows and the second packet, and
       reports the new query before the other partitions finish the first.
     - high
     - A configuration packet is passed on only after the previous end-of-flush
       record has been taken.
     - top ``flush_pairs``.
   * - 5
     - A configuration packet changes N and direction while the last flush merge
       is in flight, and that merge truncates under the new settings after the
       done flag has been sent.
     - high
     - N, direction and a flush flag travel with each merge. The done entry is
       sent only after the last flush list has left.
     - top ``settings``; part ``settings``.
   * - 6
     - After a BIST run, ``rst_n`` alone restarts the start synchronizer, which
       sees the resting start bit as a new edge and runs BIST over live traffic.
     - medium
     - The start crosses as a pulse one ``tck`` period wide, and only its rising
       edge counts (see case 12). A partition returns no request credit while
       BIST runs and clears its counts when BIST ends.
     - top ``bist`` (BIST, then ``rst_n`` alone, then traffic checked) and
       ``bist_traffic``; part ``bist``.
   * - 7
     - Sixteen 65-bit records through M1 to M4 plus the rest give the partition
       about 8,090 flip-flops, over four chains of 2,000.
     - high
     - The retained list is read at M3 and captured at M4, the non-empty map is
       derived from the counts, and a flush list is sent from the M7 register.
     - flip-flop count at the first synthesis and chain lengths after stitching
       (``runs/``).
   * - 8
     - Registering the lane bus and credits at every node puts node 3 four
       cycles away and needs eleven-entry queues, about 9,550 top flip-flops.
     - high
     - One register stage at mid-spine, and queue output registers that serve as
       the node's port registers.
     - top flip-flop count at the first synthesis; top ``workload``.
   * - 9
     - With the retained list read at M0 and written at M8, a hot group's next
       merge wants the previous write-back's cycle, so one added stage drops it
       to 800 rows per thousand cycles.
     - medium
     - The retained list is read at M3, so a later merge of the same slot needs
       six cycles of spacing against nine to refill. No forwarding path.
     - part ``hot_group`` (prints its rate, limit 888).
   * - 10
     - Not a fault: the merge network's layer count was read as three merge
       layers. The table now lists all ten. New records 1, 3, ..., 15 against
       retained 2, 4, ..., 16, ascending, N = 3 must give 1, 2, 3.
     - none
     - None needed.
     - part ``layer_case``; ``tests/test_model.py``.
   * - 11
     - A group gets exactly eight rows and a flush follows at once. Its merge is
       in flight, so both counts read zero, the walk skips it, and its rows turn
       up in the next query.
     - high
     - The flush walk starts only when the pending-merge list and the scoreboard
       are empty.
     - part ``flush_in_flight`` (flush 0 to 12 cycles after the eighth row).
   * - 12
     - A toggle that rests at 1 after one BIST run: ``rst_n`` alone clears the
       synchronizer, which then sees a new edge; ``trst_n`` alone returns the
       toggle to 0, which is also an edge.
     - high
     - Start is a one-``tck`` pulse, only its rising edge counts, and the ``clk``
       side of the crossing is never reset.
     - top ``bist`` (``rst_n`` alone and ``trst_n`` alone after BIST, in
       traffic) and ``reset_bist`` (``rst_n`` at each cycle of a start transfer).
   * - 13
     - A beat holds two configuration packets with rows between them. Both
       flushes enter the queues together, and an empty partition reports the
       row of the second query before the first flush has ended.
     - high
     - The dispatcher passes a beat on in lane order and stops after each
       configuration packet until the previous flush has ended.
     - top ``flush_pairs``; ``tests/test_model.py``.
   * - 14
     - ``res_flush_done`` as a separate signal can overtake records held in the
       node while ``out_ready`` is low, or overflow the node's buffer if it uses
       no credit.
     - high
     - The flush-done entry is a result entry with ``res_valid``. It uses a
       credit and travels in the same buffers and chain as the records.
     - top ``out_stall``; part ``many_groups_stall``.
   * - 15
     - With eight flush merges issued back to back, the M7 stall holds M1 and M4
       while SRAM read data is valid for only one cycle, so two groups report
       wrong records.
     - high
     - A flush merge issues only when the previous flush list has left M7, so
       the pipeline never stalls with a read outstanding.
     - part ``many_groups_stall``.
   * - 16
     - The planned top registers (queues, four result entries a partition, lane
       registers, ``out_data``) already exceed four chains of 2,000.
     - high
     - Two result entries a partition; the queue output register counts as a
       queue entry; registers re-counted in :doc:`specification`.
     - top flip-flop count at the first synthesis and chain lengths after
       stitching (``runs/``).

Review of the pipeline change
-----------------------------

The partition's RTL changed after ``part_route_2`` (run record ``part_synth_2``): the merge
stages compute their two exchange layers at one compare depth, the fill-count write is
registered and forwarded, and the input strobes leave reset with the pin. The changed plan and
RTL were read against the requirements by a reviewer who had no part in the change, with
concrete cases worked cycle by cycle, lockstep simulations of the old and new RTL (2 million
cycles, no mismatch), the two proofs and the four-state reset simulation. Rows 17 to 21 are its
findings, and rows 22 to 29 group the cases it worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 17
     - After reset with no row in the request buffer the head slot is unknown, and the
       registered fill write shifted a one by that slot, which gives an unknown group
       vector even with no write. The fill count and ``occupied`` of a slot then go
       unknown in four-state simulation, and ``in_ready`` and ``req_credit`` with them.
     - medium
     - The write register takes a one-hot group only when a write is made.
     - ``scripts/xprop_sim.sh`` (CI step ``xprop-rtl``).
   * - 18
     - The counts proof took the whole partition from its reference revision, so it
       failed once the input-strobe change was on the same branch (the strobes differ
       in the first cycle after reset).
     - medium
     - The proof compares today's partition with the reference's counts unit against
       today's partition with the new one.
     - ``scripts/counts_equiv.sh``.
   * - 19
     - The larger cell area puts the partition at its die ceiling (161.6 x 241.1 um),
       and the top's outline formula then gives 375.84 x 982.80 um, 369,376 um2 against
       the top's 369,000.
     - medium
     - The spine is 47.5 um, which gives 374.98 x 982.80 um (368,526 um2).
     - the top's floorplan run and sign-off's ``goals`` (not yet run on the new outline).
   * - 20
     - The stage budget was worked from M5 to M6, not from the worst stage (M3 to M4,
       32.7 ps less slack at synthesis), and the spread target still quoted the old
       230 ps for wire and skew.
     - low
     - Budget taken from the worst stage in :doc:`specification`.
     - ``scripts/merge_stage_timing.tcl`` on the synthesized netlist.
   * - 21
     - In the four M5 groups two outputs are unused, but the kept swap that drives
       them keeps about 20 cells with no load.
     - low
     - Open: the kept swap in M5 needs a variant without the attribute.
     - synthesized netlist; not yet changed.
   * - 22
     - Appends to one slot in consecutive cycles see the forwarded count.
     - none
     - n/a
     - lockstep simulation (about 186,000 times); part ``hot_group``.
   * - 23
     - A merge issued the cycle after a slot's eighth row, with its ninth row waiting in
       that cycle (reads 8, then 0, goes to bank 0).
     - none
     - n/a
     - lockstep simulation; part ``hot_group``.
   * - 24
     - A flush walk right after an append: ``occupied`` takes the write in flight, and
       the flush merge's fill read with a write in flight.
     - none
     - n/a
     - ``scripts/counts_equiv.sh`` (k-induction); part ``flush_in_flight``.
   * - 25
     - A reset or the BIST clear with a count write in flight drops the write, as the
       old design did; one-cycle and 1-to-10-cycle resets in traffic.
     - none
     - n/a
     - lockstep simulation; part ``resets``.
   * - 26
     - Equal keys, invalid records in every position of a group of four, unknown data in
       invalid records, the descending direction and ties broken by row ID.
     - none
     - n/a
     - ``scripts/merge_equiv.sh`` (7,585 equivalences); part ``layer_case``;
       ``tests/test_model.py``.
   * - 27
     - N from 1 to 8, a slot's retained list merged twice (read at M3 at least nine
       cycles after issue, after the write at M8), merge latency of 8 cycles and 889 rows
       per thousand cycles.
     - none
     - n/a
     - part ``settings``, ``latency``, ``workload``.
   * - 28
     - BIST over traffic, a row, credit or BIST start in the first cycle after reset, and
       inputs while ``rst_n`` is low.
     - none
     - n/a
     - part ``bist``, ``reset_first_cycle``, ``resets``.
   * - 29
     - The 52 new flip-flops: 7,180 in all, chains of 1,795 against 2,000.
     - none
     - n/a
     - chain description of the next routed partition (``check-chains``).

Review of the ingress hash
--------------------------

The top's ingress hash was rewritten after ``top_eco_3`` (``rtl/top/tns_group_hash.v``), with
the same function, because its multiply on the input path missed setup at the slow corner. The
change was read against the requirements and the plan by a reviewer who had no part in it. It
worked all 2,048 groups by simulation and by SAT proof, checked the egress inverse and the
model, re-created the top's synthesis to count logic levels and dead cells, and ran the
four-state reset simulation. Rows 30 to 34 are its findings, and row 35 groups the cases it
worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The first commit of the new module left it out of ``design.json``, so every check that
       builds from that list (sign-off's design, bench, coverage and mutants) could not
       elaborate the top at that commit.
     - medium
     - The file is in the list from the next commit on.
     - sign-off ``--only lock,design,bench,mutants,coverage`` on the top.
   * - 31
     - The kept nets reach the netlist whether or not the mapped logic reads them: 16 a lane,
       64 cells with no load, 20 of them XNORs, some on ``in_data`` nets of the worst path.
     - low
     - The top's floorplan runs ``eliminate_dead_logic`` (64 cells removed).
     - the top's floorplan log.
   * - 32
     - ``verilator -Wall`` reported bits of ``propagate`` and ``generate_bit`` that nothing
       reads.
     - low
     - Those bits are gone.
     - ``verilator --lint-only -Wall`` on the module.
   * - 33
     - The comment said that every level is kept through synthesis. The mapped logic does
       not pass through every kept net.
     - low
     - Comment corrected.
     - n/a
   * - 34
     - A change note gave the old worst path as 16 cells. The synthesized netlist has 12 on it,
       and the routed one 15, three of them buffers.
     - low
     - Records quote 12 after synthesis and 15 after routing.
     - ``runs/top_route_5.rst``.
   * - 35
     - All 2,048 groups through the old expression, the new module and the formula in
       :doc:`interface`, the egress inverse of each, the model's mapping, an unknown on each
       group bit (the new hash never gives a wrong known bit), the four-state reset simulation,
       and the register count (8,010 flip-flops, none added).
     - none
     - n/a
     - ``scripts/ingress_equiv.sh``; ``scripts/xprop_sim.sh``; ``tests/test_model.py``.
