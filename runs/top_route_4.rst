top_route_4: the top on HEAD's flow, routed, on the new partition's views
=========================================================================

``top_place_6``'s floorplan and placement (kept, not run again), with ``part_eco_5``'s timing
views, then the tree and every later stage with the flow of commit ``cafc4e3`` (the stages of
``top_place_7``), detailed route, finish and GDS. The tree and global-route stages ran on 6
threads beside the partition's fourth ECO route; the detailed route ran on 13 threads with
only light jobs beside it. Before the finish, ``part_eco_6``'s views and GDS took the place of
``part_eco_5``'s in the build (the abstract is the same file, so the layout is unchanged), so
the finish, its timing report and the merged GDS are on the partition of record.

Stage times: tree 78 s, two-corner repair 578 s, clock slew 82 s, slow-corner setup 232 s,
port hold 146 s and 125 s, global route with repair 2,292 s, its slow-corner setup 314 s, port
hold 183 s and 205 s, detailed route 8,182 s (13 threads, 31.5 GB peak; violations after each
pass 18,418, 2,613, 2,205, 47, 4, 4, 2, 2, 2, 2, 0; 714,135 um of wire, 579,086 vias), finish
212 s, GDS 40 s.

================================= ================= =================
Figure (flow estimates)           top_place_7       top_route_4
================================= ================= =================
Partition views                   ``part_eco_3``    ``part_eco_5``
Setup after the slow-corner       -0.1 ps           -0.1 ps
stage after the tree
Setup at global route, SS         -146.4 ps         -139.5 ps
(two-corner session)
Setup after its slow-corner       -11.5 ps          -11.5 ps
repair
Setup after input hold, SS        not run           -12.4 ps
Input hold at FF after port hold  +11.3 ps          +11.7 ps
Overflow at global route          0                 0 (after 4 extra
                                                    iterations)
Cells after global route          50,185            50,084
================================= ================= =================

Finish
------

The finish stage's report (flow constraints, ``scan_en`` free, both corners in one session,
``part_eco_6``'s views): setup -347.8 ps at SS on 2,596 endpoints, which are the ``scan_en``
fan-out that sign-off holds by case analysis in every mode, and hold -49.3 ps at FF on 842
endpoints (-38.7 ps at SS). The worst hold path runs from ``u_part1/bist_fail[6]`` (clock to
output 286.2 ps in the partition's fast view) into ``u_node1.bist_fail[6]``, whose clock comes
through the node's tap delay chain: the route left the register-to-register hold of the top
unrepaired, since after global route the flow mends hold only at the input ports
(``HOLD_SCOPE=ports``) and the top has no ECO stage after its route. 50,084 cells, 8,010
flip-flops, 16,536 buffers, SLVT 3.4%, cell area 7,272.4 um2.

Sign-off
--------

Not run in full. ``signoff run signoff/tns_top.toml --only slack,clocks,electrical -j 4``
(build/signoff/tns_top_r4_sta, 3,987 s beside the partition's runs, figures not recorded), with ``part_eco_6``'s views as the
partition's:

- slack open, 66 of 90 items pass. Setup at SS -84.8 ps on 38 of 16,481 endpoints (-1.715 ns
  in all; ``in_data[68]`` to ``u_ingress.beat[68]``; ``top_route_2``: -120.2 ps). Hold -38.7 ps
  at SS (165 endpoints, ``in_data[279]`` to ``u_ingress.skid[177]``), -41.4 ps at TT (491) and
  -49.3 ps at FF (716, 15.1 ns in all; worst ``u_part1/bist_fail[6]`` to
  ``u_node1.bist_fail[6]``), the same in every mode; output hold -5.3 ps at FF on 65 of the 118
  ``out_data`` endpoints.
- electrical open, 16 of 31 items pass: slew over 0.32 ns on 201 pins at SS (worst 0.433 ns,
  ``_36576_/Y``), 113 at TT and 129 at FF (``top_route_2``: 94, 48 and 64, worst 1.107 ns on the
  TIELO of the constant outputs, which is gone). No repair of slew follows the top's route.
- clocks open, 19 of 31 items pass, 3,987 s: every clock-pin slew item passes (``top_route_2``:
  153.4 ps at typical); the 12 misses are port registers from the mean, in every mode: 60.2 ps
  at SS (2 of 701, ``u_egress.flush_finished``), 55.6 ps at TT (11) and 54.3 ps at FF (44,
  ``u_ingress.in_ready``), against 50 ps.

The input hold misses at SS and the register hold misses at FF both come from the flow: after
global route it repairs hold only at the input ports and at FF with the fast corner's mean
arrival, and nothing repairs hold after the route. The setup misses are the ingress's input
paths, which global route's slow-corner session read at -11.5 ps.

Own checks
----------

Run by hand on the finished database (``build/tns_top/6_final.odb``) with ``part_eco_7``'s
final database as the partition (the commands of ``flow/checks.mk``'s ``check-layout-top``,
``check-vt-top``, ``check-chains`` and ``check-scan-top``; build/checks_r4):

- layout figures fail: register insertion 878.1 to 1,042.6 ps at SS (limit 1,000), skew
  164.5 ps at SS and 147.2 ps at typical (limit 115), ``u_part7``'s registers 68.0 ps ahead of
  the top's mean at SS (limit 50); utilization 0.143 passes.
- SLVT share 3.4% (limit 35%) passes.
- chain description: 36 chains, 65,301 scan flip-flops, lengths 1,795 to 1,966, every chain's
  lockup latch DLLx1 (the top's four and the partitions' 32); scan shift simulation from that
  description passes (36 chains, 7,882 shift cycles, 7,861 flip-flops in the snapshot, 0
  wrong).

Sign-off with the signed-off partition
--------------------------------------

With ``part_eco_7``'s GDS in the top's build (its abstract and timing views are the same files
as ``part_eco_6``'s) and ``part_eco_7``'s passing sign-off run copied to
``build/signoff/tns_part``, ``signoff run signoff/tns_top.toml --only slack,electrical,levels
-j 8`` (build/signoff/tns_top_eco1, 11 minutes, no verdict, nothing recorded): slack and
electrical read the same figures as above; ``levels`` passes its item on the partition (the
partition's own run says PASS on the same GDS and RTL) and fails only on the pending row
``tns_top:levels``, which nothing fails under any more; the row was removed. The top's GDS in
that build still merges ``part_eco_6``'s layout, since the finish was not run again.

Flat timing with the signed-off partition
-----------------------------------------

``scripts/flat_timing.sh`` (the recipe of ``make flat-timing``, run by hand) on the top's final
netlist and parasitics, extracted from its finished database for this run, and
``part_eco_7``'s, eight partition copies, every driver annotated. Sessions that ran: func,
shift, capture, bist and tap at SS; func and shift at FF. The other FF sessions (capture,
bist, tap) were not run: they were stopped to end the session in time.

=========== ================= ===================== ==============================================
Session     Setup WNS (ps)    Hold WNS (ps)         Worst paths
=========== ================= ===================== ==============================================
func SS     -321.6 (63)       -68.0 (288)           setup top to partition, hold partition to top
capture SS  -321.6 (63)       -68.0 (288)           the same
bist SS     -321.6 (63)       -68.0 (291)           the same
tap SS      -321.6 (63)       -68.0 (291)           the same
shift SS    +207.3            +19.7                 met
func FF     +63.8             -69.0 (869)           hold partition to top; top to top -48.9
shift FF    +443.9            -0.2 (1)              hold top to top
=========== ================= ===================== ==============================================

The worst setup path runs from ``u_node3.g_side[0].u_queue.head[42]`` through ``_36604_``
(INVx3, 68.1 fF, 206.6 ps slew at its output) into ``u_part3``'s ``req_id`` pin, where the
partition's chain of eight input hold buffers starts: the first takes 739.3 ps with that slew.
Sign-off at the top, timing the partition by its Liberty view, reads that pin at -71.1 ps; the
top's slew misses (201 pins) are the cause, and the view does not carry the slew's effect
inside the partition. The worst hold path is ``u_part1``'s ``u_bist.fail_bits[6]`` into
``u_node1.bist_fail[6]``: -68.0 ps flat at SS against -28.3 ps at SS in sign-off with the
views, so for this path the partition's views read hold about 40 ps better than flat timing
does; why was not traced.
