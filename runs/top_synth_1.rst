top_synth_1: first synthesis and placement of the top
=====================================================

The top was synthesized with ``tns_part`` as a black box: 40,364 cells at synthesis, 38,348 after
the synthesis buffers were removed, 5,651 um2, 8,010 flip-flops and 80 clock gates. The
flip-flops are 7,862 on the four top chains (1,966 a chain) once the TAP's 130 and the
synchronizers' are left out, under the 2,000 limit but above the plan's 6,800.

The plan left out about 100 flip-flops of queue pointers and credit counters and the nodes' 104
BIST status registers. Only a shallower request queue would save much (584 flip-flops a step),
and seven entries miss the throughput limit (:doc:`queue_depth`).

The cell count is over the plan's 17,000 and the 34,000 of the limits, inside the size bar of 1.5
times. Writing up to four lanes into any of the 56 queue entries takes about 4,100 cells and the
queue read multiplexers as many again.

The die came out at 373.2 x 976.3 um against the planned 340 x 900, because the partition is
160.4 x 239.5 um at 50% utilization. The eight partitions were placed by script, the west column
mirrored, with a 47.8 um spine and 4.6 um channels. The top is not timed yet because the
partition has no timing view.
