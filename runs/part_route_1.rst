part_route_1: first clock tree and global route of the partition
=================================================================

The placed partition of ``part_place_3`` went through the first clock tree and global route.
The macros' clock pins were taken off the clock net before the tree was built and each was
given a buffer of its own on the register tree afterwards, so that the macros are not clocked
ahead of the registers. Global route used M2 to M6 with M6 reduced by a third.

===================== ========= ========= ========== ========== ======== ==========
Stage                 WNS (ps)  TNS (ns)  Hold slow  Hold fast  Overflow Cells
===================== ========= ========= ========== ========== ======== ==========
Placement             -35.7     -40.4     n/a        -9.8       n/a      57,299
Clock tree            -182.4    -213.2    -112.7     -79.3      n/a      58,321
Global route          -360.4    -552.7    -113.6     -82.0      0        58,321
===================== ========= ========= ========== ========== ======== ==========

Global route had no overflow (M3 at 40%, M6 at 11%), so the misses are timing, not
congestion. The worst paths at global route::

  -360.4 u_request_buffer.read_pointer[1] -> u_counts.g_group[9].u_gate_fill.u_icg
  -320.1 u_request_buffer.read_pointer[1] -> u_counts.g_group[8].u_gate_fill.u_icg
  -315.4 u_merge.stage5_records[256]      -> u_merge.stage6_records[212]
   -82.0 req_slot[1]                      -> req_slot_q[1]   (hold, fast corner)

We read three causes from the reports.

* The append decision (request-buffer head, 256-way fill-count read, append enable) drives
  the enables of the count arrays' clock gates in the same cycle. A clock gate takes its
  enable at its own clock pin, which is earlier than the leaves, so this path lost most of a
  clock-tree insertion against its placement slack. The fix belongs in the RTL: register the
  append decision and write the counts a cycle later, with forwarding to the next request.
* Register clock latency spreads from 336 to 435 ps after the tree (383 ps mean), and the
  merge stages, which already had 26 logic levels at placement, lose the spread on top of
  their wire. The fix is a tree with a tighter spread and fewer levels (the platform's M5
  clock wire setting is in use), and, in the RTL, fewer levels between the compare and its
  65-bit select.
* Input hold at the fast corner fails by 82 ps on the request ports, because the flow's
  constraint file gives the ports 0 ps outside the partition while the tree adds about 380 ps
  inside. The sign-off constraints count from the mean clock arrival, so this is judged again
  at sign-off; hold buffers at the inputs are the fallback.

Detailed routing was started on this database while timing was still far from met, to see
the router's behaviour at this size. Its first iteration took about 20 minutes on 8 threads
and ended with 17,608 violations::

  [INFO DRT-0199]   Number of violations = 17608.

The second pass was at 60% with 9,462 violations when the run was stopped, so no routed
database, GDS or sign-off run exists yet. The RTL and tree fixes above come first.

Not run: timing repair after the tree. Setup and hold repair each ran over 15 minutes
without finishing a first round, and every hold move recomputed the whole design's required
times. The port delays that refer to a register pin are suspected and not yet proved. The
finish stage and the GDS rule have not run on a routed database, and the clock-pin slew at
the typical corner has not been measured.
