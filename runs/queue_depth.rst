queue_depth: request queue depth
================================

The plan set eight entries per request queue and left the final depth to the throughput run.
The cycle model ``model/queue_model.py`` (four seeds, 131,072 rows after 16,384 of warm-up)
and the top testbench's workload run gave the following rates in rows per thousand cycles.

===== ============== ================= ================ =====================
Depth Model, random  Model, in order   Top bench, random Meets 3,960
===== ============== ================= ================ =====================
5     3,274          3,993             not run          no
6     3,702          3,999             3,856 to 3,874   no
7     3,903          4,000             3,956 to 3,963   no
8     3,972          4,000             3,987 to 3,993   yes
9     3,994          4,000             not run          yes
===== ============== ================= ================ =====================

Groups in order are not the binding case with this hash; a random spread is. Depth 8 meets the
limit with about 0.8% margin in the RTL, which writes the first entry of an empty queue straight
into its output register and so shortens the credit loop by a cycle. Over 40 short windows of
5,000 cycles the model at depth 8 dipped below 3,960 twice (worst 3,958), so a bench window that
is too short can miss the limit by chance.
