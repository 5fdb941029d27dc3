Third utilization attempt: area recovery at placement
=====================================================

The own routed check of ``palette_pkt_150`` reads 52.66% against the plan's
52% in the second full run (runs/grade150_second_full.rst), and 52.71% in
the first. This trial is the third attempt at it, aimed at area alone. It
takes the largest lever that the second run's record had measured: the
probe of ``repair_timing -recover_power 100`` on the placed database with
``sg13g2_buf_1`` allowed had saved 10,555 um2, 0.28 points of the
0.66 that the check misses by. The question for the trial was how much of
that survives the tree and the global route, and at what cost in timing.

What was run
------------

On 2026-12-23, in a scratch worktree of ``d16ebde`` (whose grade flow is
that of ``214b8fb``, the second full run's) with its own build folder, and
4 threads, since the clean run of ``make signoff`` had the other cores.
One change, made in the worktree only and not committed: in
``grade150/flow/place.tcl``, after the placement's setup repair and
detailed placement::

   unset_dont_use sg13g2_buf_1
   estimate_parasitics -placement
   repair_timing -recover_power 100
   set_dont_use $dont_use
   detailed_placement

The weakest buffer was barred again for every later stage, so setup and
hold repair after the tree used the same cells as in the full runs. The
stages placement, tree and global route were run from the second run's
synthesis and power grid (``make grade150-place grade150-cts
grade150-groute GRADE_THREADS=4``). Before the recovery the placement's
area equalled the second run's to the square micron (1,895,923 um2 of
cells and macros), so the thread count did not change the placement.

Placement
---------

The recovery resized 3,802 instances::

   Iteration |   Area    |  Resized |   WNS    | Endpt
           0 |     +0.0% |        0 |    0.252 | u_egress.ctl_out_data_q[9]_reg/D
       final |     -0.6% |     3802 |    0.128 | u_up.u_eth_ingress.g_desc[56].count_q[2]_reg/D
   [INFO RSZ-0141] Resized 3802 instances.
   Design area 1885357 um^2 49% utilization.

10,566 um2 saved, as in the probe: the own count went from 49.60% to
49.32% of the core. The placed setup slack fell from +0.26 to +0.11 ns.
Most of the saving came from the placement's long-wire repeaters: of the
726 ``sg13g2_buf_8`` that the timing-driven placement had put on long data
wires, 164 were left, and 2,248 of its buffers became ``sg13g2_buf_1``
(16,315 um2).

Tree
----

The tree stage and its repair added 99,560 um2, against 92,531 um2 in the
second run. The difference is the repair's long-wire repeaters: 318
``sg13g2_buf_16`` named ``wire*`` (14,424 um2), against 41 (1,860 um2) in
the second run, on the wires whose drivers the recovery had made weak.
Fewer clock trims were planned (463 against 853), since the tree's
arrivals came out closer together. After the tree, on placement wires:

.. list-table::
   :header-rows: 1

   * - figure
     - second full run
     - this trial
   * - own utilization
     - 52.03%
     - 51.89%
   * - setup, slow
     - -0.111 ns
     - -0.113 ns
   * - hold, slow
     - +0.079 ns
     - +0.060 ns
   * - register spread
     - 1.054 ns
     - 1.063 ns
   * - SRAM lead
     - 0.727 ns
     - 0.722 ns

So half of the 0.28 points gained at placement was given back by the tree's
repair.

Global route
------------

The global route overflowed, where the second run's had none::

   Total          1891227        505934           26.75%            10 /  6 / 1009
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   worst slack max -2.41

The second run read ``Total ... 0 / 0 / 0`` and a worst setup slack of
-1.62 ns at the same point, before the stage's repair. The trial's
wirelength was 4,744,173 um against 4,669,653 um. The stage's
``repair_design`` on the global-route wires then worked on its first
iteration for over 20 minutes (the second run's whole stage took 318 s at
8 threads), and the run was stopped there, at 09:58, as not converging.

Result
------

The third attempt misses the target. The placement-level recovery keeps
only 0.14 points after the tree, against the 0.66 that the check misses
by, and it costs an overflowing global route and 0.8 ns more setup miss on
global-route wires, which the second run's route, repair and sign-off slack
(+0.213 ns) have no room for. The second full run's utilization grew
0.63 points from the tree to the final database; from this trial's 51.89%
after the tree that would give about 52.5%, still over the plan's 52%.
This projection is an estimate, not a routed figure.

What limits the utilization, from this trial and the second run's count
(runs/grade150_second_full.rst, Where the area goes): the grade's cells in
the frozen outline carry the clock structure that the 6.66 ns clock plan
needs (trims, clock-gate copies with their buffers, express branches:
75,310 um2 against 55,062 um2 in ``palette_pkt_eco2``), the RTL changes for
speed (about 30,000 um2 of logic and flip-flops), and long-wire repeaters
that the 0.8 ns transition limit calls for on the core's long wires. Area taken
from the repeaters at placement comes back after the tree. The best figure
stays the second full run's 52.66%, listed in ``signoff/pending``.
