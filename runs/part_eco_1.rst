part_eco_1: partition ECO on the routed database
================================================

The routed partition of ``part_route_2`` went through the ECO stage (``flow/tns_part/eco.tcl``,
``make eco-part``) and was finished again: fill, extraction, GDS, views. The RTL, placement and
clock tree are those of ``part_route_2``.

Steps
-----

``repair`` extracts the routed database (OpenRCX, the platform's rules), keeps those parasitics
on every net that the repair does not touch and global route estimates on the rest, then runs
electrical repair, hold repair (10 ps margin) and setup repair, all on the flow constraints
(``constraints/tns_part/flow.sdc``, ``scan_en`` free so that shift paths are repaired too).
Cells that the repair did not add or resize are locked while the new ones are legalized, and
the changed nets are routed globally again.

``clock`` loads the typical corner alone (the clock-slew limit is 60 ps there) with the
extracted parasitics and mends each clock net whose sinks are over 55 ps: a stronger driver
where most sinks of a net are slow and near their driver, else a BUFx8 at the slow sinks'
centroid that drives them alone.

``route`` runs the detailed router on the database, which keeps the wires left in it and
routes the nets without wires on their guides.

Flow figures
------------

In the repair session (extracted parasitics, changed nets estimated from global route):

=============================== =============== ========= ============ =========
Point                           Setup slow (ps) Endpoints Hold slow    Hold fast
=============================== =============== ========= ============ =========
before                          -313.6          3,807     -102.4       -72.7
after electrical repair         -313.6          3,807     -102.4       -72.7
after hold repair               -312.7          3,806     +18.3        +10.0
after setup repair              -405.5          3,742     +18.3        +10.0
all nets at global route        -217.7          3,862     +9.8         -6.3
=============================== =============== ========= ============ =========

The ``before`` row equals sign-off's figures for ``part_route_2`` at the slow corner, so the
session's extraction agrees with sign-off's. Electrical repair put 11 buffers on 12 nets.
Hold repair inserted 3,308 buffers over 3,354 endpoints (about 30 minutes at four threads).
Setup repair resized 904 cells (277 up, 627 to a faster Vt), inserted 187 buffers, removed 5
and swapped pins on 86 cells, and could not mend every endpoint. Its last figure (-405.5 ps)
mixes extracted parasitics on untouched nets with global route estimates on changed ones,
which read longer, so the setup figures of the session are not comparable with one another;
the extracted figures below are the ones that count.

The clock step found 56 clock pins over 55 ps at typical (extracted) on eight nets: it made
one leaf driver stronger (BUFx8 to BUFx16f, 21 of its 24 sinks slow), added seven BUFx8 for
the far sinks of the others (the lockup latches on the root's wire buffer among them), and in
a second round an eighth for the six sinks that the stronger driver left slow. Its own
estimate of the worst clock pin afterwards is 55.8 ps (``u_merge.stage2_flush``).

The database after the clock step holds 63,766 standard cells (58,321 before), SLVT 23.8% of
them (``scripts/vt_share.py``).

Detailed route: not converged
-----------------------------

The route step was first started beside the top's detailed route and stopped by hand at 10%
of its first iteration, when the two together left less than 6 GB of memory. Started again
alone on eight threads, it read 689,847 markers at 30% of its first iteration and was
stopped. Every net reached the router with a guide: the repair session's global route ran
over the whole design from a fresh session, so the router took every net as one to route,
not only the 9,976 nets that had lost their wires; and the 6,018 new, resized or moved cells
stood under wires that untouched nets kept. Which of the two the router could not mend was
not found out. The next attempt (``part_eco_2``) routes every signal net again, globally and
in detail, on the ECO's placement.

So this ECO has no routed database, no extracted figures and no sign-off run; the partition of
record stays ``part_route_2``, and its hold, slew and clock-slew misses stay open
(``signoff/pending``). The finish stage reads the ECO's database only with ``PART_ECO=1``.

Not run: the ECO's detailed route to the end, its fill, extraction, GDS, views and sign-off.
