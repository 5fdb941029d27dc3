Sign-off run of both revisions
==============================

``make signoff`` ran with 8 flow threads and 8 sign-off cores on a clean
checkout of commit ``9e9fb34`` (RTL frozen at ``ca3ec40``, outline 2,790 x
1,395 um). Its detailed route stopped with DRT-0222 on five clock buffers
left without a load (runs/closure_trials.rst). The checkout moved to
``4362054``, which changes only the tree stage and a run record, and
``make signoff`` went on in the same build folder: synthesis to placement
kept their results, since their inputs had not changed, and every stage from
the tree on ran again. The base revision's figures below are those of
``4362054``.

That commit's ``make signoff`` builds and signs off the base revision only.
The ECO revision was built in the same build folder by ``make eco handoff``
after the checkout had moved to ``4fb4227``, whose changes after
``4362054`` touch only ``flow/eco.tcl``, the Makefile's sign-off recipe,
``scripts/eco.mk`` and documents, none of them an input of a base stage. Two
ECO attempts stopped in their first round with EST-0104 (below) before that
commit. The ECO's sign-off and own checks ran with ``make signoff-eco`` and
``make check-eco``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, scan, grid
     - 54
   * - placement
     - 411
   * - clock tree (with one global route to set the SRAM lead)
     - 313
   * - global route and repair, second hold pass
     - 401
   * - detailed route with two antenna rounds
     - 1,315
   * - extraction and repair after detailed routing, with its own route and
       three antenna rounds
     - 1,272
   * - final views, extraction, GDS
     - 56
   * - sign-off command (8 cores; DRC 2,653 s of it)
     - about 2,660
   * - ECO revision, two rounds, extraction and GDS
     - about 1,800
   * - hand-off views of both revisions
     - about 300

The base flow took 3,820 s from the sources to GDS, against 5,274 s in the
closure run.

Base revision
-------------

SIGNOFF FAIL, with 25 checks passing, among them DRC (no violation), LVS,
equivalence, gate-level simulation, routing, IR drop (0.20%), crossings and
the outline goals. Three checks failed and one was open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - every item met: setup +0.036 ns in ``func`` at the slow corner
       (``u_reasm.cont_slot_q[4]`` to ``u_reasm.g_video[0].desc_head_q[145]``),
       hold +0.165 ns slow and +0.019 ns fast (``u_up.ctl_data_q[10]`` to the
       replay store's ``A_DIN[10]``), shift setup +2.018 ns and hold
       +0.019 ns; failed only on the two pending rows of the closure run,
       under which nothing failed any more
   * - antenna
     - no violation; failed only on the closure run's pending row
   * - clocks
     - port-register skew 1.119 ns against 0.5 ns at the slow corner, 7 of
       600 port registers, all entries of ``u_egress.g_master[1]`` at the
       west edge (4.042 ns against a mean of 2.923 ns); 0.730 ns at typical,
       0.501 ns at fast; in ``shift`` 1.230 ns against 1.2 ns on 24 of 7,104
       registers. Clock-pin slew at typical 99 ps against 150 ps
   * - electrical
     - open: 26 pins over 1.2 ns at the slow corner on 10 nets, worst
       ``u_rx.in_data_q[39]_reg/RESET_B`` at 1.532 ns; one pin at typical
       (1.373 ns) and at fast (1.215 ns). No SRAM pin over its own limit
       any more

With the pending list brought up to date (the three stale rows removed, a
row each for slew and port skew), ``signoff run --only
antenna,slack,clocks,electrical`` on the same build (its own output folder)
read antenna and slack PASS, and clocks and electrical OPEN. A full run with
that list would end in SIGNOFF OPEN: the base revision is not signed off.

The late west-edge registers hang on a branch of the gates' tree that runs
from ``clkbuf_5_4_0_clk_core``, which the tree builder placed in the west
macro column and the legalizer moved to the row north of it, through four
repeaters, a leaf buffer, the gate and its buffer down to the south-west
corner: 1.56 ns from that buffer's output to the registers' clock pins. The 26 slew pins are on nets that the repair stage
routed again. Their new routes detour, and the resizer had estimated them
from their pins, so it saw no violation. The ECO revision's repair on
extracted values mends exactly this kind of net (below).

Clock tree, before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, extracted)
     - closure run (``5ba04bb``)
     - this run (``4362054``)
     - plan
   * - mean register insertion
     - 3.348 ns
     - 2.923 ns
     - at most 3.6 ns
   * - register spread
     - 1.520 ns (2.666 to 4.187)
     - 1.684 ns (2.468 to 4.153)
     - at most 1.0 ns
   * - SRAM lead
     - 0.735 ns
     - 0.615 ns
     - 0.6 to 0.9 ns
   * - clock buffers
     - 2,782, all ``buf_16``
     - 974 after the tree stage's own edits
     -
   * - port registers over 0.5 ns from the mean
     - 1 of 600
     - 7 of 600
     - none

The tree is 0.43 ns shorter and uses a third of the buffers, but its
spread did not come down: the estimate on placement wires read 1.017 ns, and
the extracted tree 1.684 ns, because the branch above the west-edge
registers runs the long way round the macro column.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-routed``
     - PASS: utilization 49.99% (794,217 um2 in 40,143 cells and
       1,116,552 um2 of macros on 3.823 mm2), hold buffers 1.85% (899)
   * - ``check-clock``
     - FAIL on the register spread (1.684 ns); insertion and SRAM lead pass
   * - ``check-hold-endpoints``
     - PASS: ECO estimate of 75 cells against a budget of 1,205 (no hold
       endpoint within 20 ps at slow, one at fast; 278 pins over 0.8 ns on
       74 nets at slow)
   * - ``ir-estimate``
     - FAIL on VDD: 3.04% (36.5 mV) with default activity (195 mW), at the
       row north of the west macro column; VSS 1.37%
   * - ``check-reset-domains``, ``scan-shift``, ``xcheck``
     - PASS
   * - ``check-floorplan`` on the final database
     - PASS (10 checks). ``make own-checks`` stops before it once an earlier
       check has failed, so it was run by hand on the same database

ECO revision
------------

Two attempts of ``make eco handoff`` on this base stopped in the first round
with EST-0104 (inconsistent parasitics state). A scratch session on the base
showed the cause: a ``replace_cell`` ahead of the first ``insert_buffer``
leaves every later ``insert_buffer`` and ``repair_design`` of the session on
that error, while the same commands with the buffer first pass. The ECO
script now inserts its buffers before it swaps cells, and splits shared tie
cells after the round's resizer commands (``4fb4227``). The third attempt
ran through:

.. list-table::
   :header-rows: 1

   * - round
     - start
     - repaired on extracted values
     - touched so far
     - seconds
   * - 1
     - 278 pins over 0.8 ns at slow, fast hold -0.001 ns
     - 198 nets (resized or buffered), then 228 by the resizer's estimate
     - 509 (1.27%)
     - 1,133
   * - 2
     - 5 pins over 0.8 ns, fast hold +0.011 ns
     - 9 nets
     - 569 (1.42%)
     - 627

On its own extraction the ECO read setup +0.191 ns and hold +0.159 ns at
slow, and no pin over 0.8 ns.

Its sign-off run (``make signoff-eco``, 8 cores, 2,330 s of DRC) ended in
SIGNOFF FAIL with 29 checks passing and one failing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - 6 of 6: logic, ports, pins, pin order, outline and clock tree
       unchanged; 293 cells added, 219 resized, 90 moved, none removed
   * - slack (0.06 ns hold uncertainty)
     - setup +0.191 ns in ``func`` at slow; hold +0.159 ns slow and
       +0.039 ns fast in ``func`` (``u_egress.g_read[1].read_capture_q[48]``
       to ``u_egress.g_master[1].g_entry[1].data_q[48]``), +0.039 ns in
       ``shift``; shift setup +1.965 ns
   * - electrical (0.8 ns)
     - no pin over at any corner in either mode; worst slew an SRAM
       ``A_DIN[8]`` at 0.544 ns against its own 0.595 ns
   * - clocks
     - fails: port-register skew 1.182 ns at slow on the same 7 registers,
       0.771 ns at typical, 0.535 ns at fast, 1.291 ns in ``shift``; the
       ECO keeps the base's tree
   * - DRC, LVS, IR drop (0.20%), antenna, equivalence and the rest
     - pass

With the pending row for the skew added, ``signoff run --only clocks`` on
the same databases read clocks OPEN, so a full run with that list would end
in SIGNOFF OPEN: the ECO revision is not signed off. ``make check-eco`` passed: 602
touched instances (1.50% of 40,158, limit 1,204), no untouched base cell
moved, hold buffers 1.96% and utilization 50.14% on the ECO database.
``make test-check-eco`` rejected every bad input, and ``flow/eco.tcl``
stopped at a 0.1% share (458 instances). The hand-off views of both
revisions were written by ``make handoff``.

What was not run
----------------

``signoff run --release`` was not run, since neither revision is signed off.
No view was read back by a chip-level tool. The base's 26 slew pins and the
port-register skew were not repaired in this session; the next step for
each is named in ``signoff/pending``.
