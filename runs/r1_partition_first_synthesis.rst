R1: first synthesis of the partition
====================================

We synthesized ``wfe_chan`` at the slow corner with LVT first and SLVT
allowed, registers kept as written and DFFHQx4 barred (it has no scan
twin), once at each end of the accepted ``LANES`` range.

============  ======  =========  ================  ===============
LANES         Cells   Registers  Std. cells (um2)  Total (um2)
============  ======  =========  ================  ===============
32            13,119  3,186      1,813             4,431
16            11,288  2,906      1,532             4,150
============  ======  =========  ================  ===============

The plan's estimate was 24,000 cells a partition. Even 32 lanes give little
more than half of it, so we keep ``LANES`` at 32, the value nearest the plan.
It is also the only value that meets the throughput goal, because at 16
lanes a beat takes two core cycles and a channel is capped at 16 GB/s.

The shortfall is not made up: the partition holds only what its function
needs. The block comes to about 8 x 13,100 + 12,600 = 117,400 synthesized
cells against the plan's 206,000. The partition outline was sized from
this run rather than from the estimate.

Not run here: scan insertion and the growth through repair and the clock
tree, which R2 measures.
