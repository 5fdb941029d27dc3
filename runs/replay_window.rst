Replay window sweep
===================

``REPLAY_WINDOW`` sets the number of entries in ``pkt_replay``, and the plan
chooses it, between 16 and 64, as the value that brings the placed cell count
nearest 32,000. The three windows below were synthesized and placed on
2026-12-20 from one snapshot of the RTL, with the window passed to synthesis as
an override of the top-level parameter (``make REPLAY_WINDOW=16``). The RTL
default, 32 at the time, was not changed by the sweep.

The snapshot is a copy of the working tree's ``rtl/`` taken at 01:15 UTC, with
uncommitted changes in ``pkt_up``, ``pkt_up_ingress``, ``pkt_replay`` and
``pkt_egress`` on top of commit ``e2c0e2d``. The MD5 of its ``md5sum rtl/*.sv``
listing is ``19253a46d07a2fe492eb750e678446f4``. Its changed files read:

.. code-block:: text

   efb6ef4f94a6d99902ebed2d59facecf  rtl/pkt_up.sv
   10422ecd19bdabe607cdaa12de2d2495  rtl/pkt_up_ingress.sv
   0eff4ea422c79749767ebb464182de0e  rtl/pkt_replay.sv
   f5473a905af71b05c5b0385bb0a3bdc2  rtl/pkt_egress.sv

Every run used the 2,750 x 1,375 um trial outline, the grid with Metal5 straps
over the whole core, and the tie cells shared after the first global placement.
Each ran on 4 threads, the three at once.

Results
-------

Synthesized cells are counted without the SRAMs. Placed cells exclude the
macros, and logic is what remains after buffers, inverters, ties, flops and
clock gates. Utilization counts cells and macros over the core. The slack is
the worst setup slack at the slow corner in ``func``, with placement
parasitics and ideal clocks. Hold is not repaired at this stage.

.. list-table::
   :header-rows: 1

   * - REPLAY_WINDOW
     - 16
     - 32
     - 64
   * - synthesized cells
     - 35,101
     - 41,216
     - 43,528
   * - synthesized cells without buffers
     - 31,999
     - 33,254
     - 35,042
   * - placed cells
     - 33,816
     - 35,210
     - 37,502
   * - buffers
     - 6,072
     - 6,217
     - 6,719
   * - inverters
     - 1,858
     - 1,979
     - 2,093
   * - ties
     - 796
     - 790
     - 792
   * - logic
     - 18,082
     - 18,927
     - 20,024
   * - flops
     - 6,875
     - 7,148
     - 7,693
   * - clock gates
     - 133
     - 149
     - 181
   * - cell area (um²)
     - 678,829
     - 705,330
     - 757,276
   * - utilization
     - 0.484
     - 0.492
     - 0.506
   * - setup slack, func slow (ns)
     - +0.291
     - +0.151
     - +0.254
   * - hold slack, func slow (ns)
     - -0.554
     - -0.488
     - -0.499
   * - run time, synthesis to report (s)
     - 562
     - 597
     - 663

No window reaches 32,000 placed cells. The nearest is 16, with 33,816 (1,816
over), and each doubling of the window adds about 1,400 to 2,300 cells, most of
them flops and compare logic of the window entries. Since 16 is the lower end
of the range, the count cannot come closer by the window alone. The planned
size is the one to correct, as the plan provides for a count still off at
either end.

Synthesis placed its own buffers differently in each run (3,102 at 16 against
7,962 at 32), so the count without buffers is the one to compare before
placement. After placement the buffers are the resizer's and compare directly.

What was not run
----------------

Clock tree, hold repair, routing and sign-off were not run for any window, so
the utilization above is the placed one and the routed design will be 15 to
20% larger. The testbench ran on none of the overridden windows.
