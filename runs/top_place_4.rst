top_place_4: the top's new pin plan and repair stages, through global route
==========================================================================

The top was placed again from its floorplan with the flow changes of this round, to judge them
at global route before the partition of record changes: rows in at the spine's foot and results
out at its head, each lane an ordered pin group on M5 and M7; setup and hold repair at global
route against plain port delays (``flow/common/repair.tcl``); clock-pin slew mended at the
typical corner before routing. The partition abstract was the new partition's placed one
(``part_route_4``, 161.568 x 241.110 um), its timing views still those of ``part_route_2``. The
spine was 48 um, so the die came out at 375.84 x 982.80 um (369,376 um2, over the
specification's 369,000); the flow now sets 47.5 um.

================================= ================ ==========================
Figure                            top_route_3      top_place_4
================================= ================ ==========================
Setup after the tree, SS (ps)     -100.6           -125.4
Setup at global route, SS (ps)    -763.4           -138.1 (59 endpoints)
Hold at global route, FF (ps)     not repaired     0.0 (2,351 buffers)
Hold buffers after the tree       3,829            7,124
Clock-pin slew before routing     not mended       68.0 ps typical (28 cells)
Placement (s)                     1,052            1,037
Tree and repair (s)               946              1,455
Global route with repair (s)      669              3,110
================================= ================ ==========================

``top_route_3``'s global-route figure counts the ``scan_en`` fan-out, which the new repair
leaves out (sign-off holds ``scan_en`` by case analysis), so the two setup rows at global route
do not compare. The worst setup path at global route is the ingress input, as in ``top_route_3``::

   1442.2 1442.2 v input external delay
      1    1.5   16.8    3.1 1445.3 v in_data[65] (in)
   ...
                46.1    4.2 1976.4 ^ u_ingress.beat[68]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   ...
     2   12.8   27.4  114.8 1576.1 ^ clk_node_tap_2/Y (BUFx12f_ASAP7_75t_L)
   ...
                            -138.1   slack (VIOLATED)

The pins now stand at the spine's foot, so the input wire is short (3.1 ps to the port
buffer); the path is 534 ps of hash logic, and its capture register is clocked from node 2's
tap, 47 ps ahead of the registers' mean. The ingress registers should hang on the tap nearest
the spine's foot.

At the fast corner the stage report reads -221.1 ps on the same paths. That figure is the
plain port delays' doing: one number serves both corners, and the -max delays count from the
slow corner's mean arrival (945 ps), so at the fast corner (mean 624 ps) every input looks
320 ps late. The repair at global route spent its moves on these paths and moved the slow
corner's worst slack by 1.5 ps. Setup repair must run with one corner loaded at a time, as
port hold already does.

Not run: detailed route, sign-off, flat timing; the top of record stays ``top_route_2``.
