M1: Murphi models of the reorder protocol and the merge
=======================================================

``make model`` runs both models with four threads (rumur 2025.02.02).

=========  =========================================  ===========  =========
Model      Size                                       States       Time
=========  =========================================  ===========  =========
reorder    4 slots, FIFO of 2, 2 commands of 1 to 3   38,796,416   98-105 s
merge      3 partitions, queues of 2, 2 x 2 entries   28,278       under 1 s
=========  =========================================  ===========  =========

The merge model found nothing against the plan. The reorder model failed
seven times before the flush and reset handshake held. Each failure, with
its fix, is now a rule in the interface specification and a scenario in the
testbench:

1. A channel reset just after the channel reported its flush done left the
   channel waiting for a flush that never came. The core side now finishes a
   flush only while ``stat_up`` is high.
2. The same deadlock with a short reset. The channel side now stays in reset
   for eight channel cycles after release.
3. A channel reset during the resume phase let the core run on a stale
   report. The core leaves its resume phase only while ``stat_up`` is high.
4. A short ``stat_up`` low went unseen. A fall of ``stat_up`` now forces the
   core side into flush in the cycle it is seen.
5. The read pointer was cleared under a running core. The handshake is now a
   strict four-phase one.
6. The top raised ``cmd_flush`` again while ``stat_idle`` was still high from
   the last flush. ``cmd_flush`` now rises only while ``stat_idle`` is low.
7. A command crossed into the next job after a channel reset. Commands are
   dropped while the core side is flushing.

Each check was also seen to fail on a planted fault (no pad requests, a
report that overtakes the pointer clears, no forwarding, no zero sweep,
release one arrival early). The reorder model leaves out beat data, the
request port's ready timing, latency and credits beyond one command; the
merge model uses 3 partitions, 2 entries a bank and small sums.
