Sign-off of the closure run
===========================

``make signoff`` ran with 8 flow threads and 12 sign-off cores on a clean
checkout of commit ``6a9a8c8`` (RTL frozen at ``ca3ec40``, outline 2,790 x
1,395 um). While detailed routing ran, the checkout was moved on to
``39360d2``, and after the repair stage stopped, to ``5ba04bb``. The commits
in between change only ``flow/repair.tcl``, the pending list and documents,
which no stage before the repair stage reads, so every stage's inputs are
those of a clean checkout of ``5ba04bb``; ``make`` then ran the repair
stage and all after it again. The figures below are those of ``5ba04bb``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, scan, grid
     - 53
   * - placement
     - 444
   * - clock tree (with one global route to set the SRAM lead)
     - 333
   * - global route and repair, fast-corner hold session
     - 582
   * - detailed route with two antenna rounds
     - 1,551
   * - extraction and repair after detailed routing, with its own route and
       three antenna rounds
     - 2,242
   * - final views, extraction, GDS
     - 69
   * - sign-off command
     - 2,536
   * - own checks
     - 368

The flow took 5,274 s from the sources to GDS, not counting the repair
stage's first attempt, which stopped after a few minutes (below).

Verdict
-------

SIGNOFF FAIL. 25 checks passed, and slack, electrical, clocks and antenna
failed. Frozen, rebuilt, levels, faults and record had nothing to judge.
DRC took 2,533 s of the 2,536 s and found no violation.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.913 ns in ``func`` at the slow corner, 14 of 15,793
       endpoints, -2.41 ns in all, all in the event counters of
       ``pkt_regs``; hold -0.008 ns in ``shift`` at the fast corner, one
       endpoint (``scan_en`` to a gate copy's ``SCE``); every other mode and
       corner met
   * - electrical
     - slew 0.641 ns against the SRAMs' own 0.595 ns on 8 pins, the shared
       read address and enables of ``u_eth_lo`` and ``u_eth_hi``; no
       capacitance or fanout miss (first pass: 537 pins over 1.2 ns and
       351 fF)
   * - clocks
     - port-register skew 0.519 ns against 0.5 ns, one of 600 registers
       (``u_replay.store_data_q[0][3]``, 3.833 ns against the mean of 3.314
       ns); first pass 0.588 ns on 20 registers
   * - antenna
     - one net, ratio 407 against 200 on Metal3, at the input of the buffer
       that the repair stage put beside the gate that the rounds had left
   * - drc
     - pass, no violation

Lock, design, size, structure, placement, equivalence, bench, parasitics,
corners, crossings, coverage, routing, grid, RTL, macros, gate-level
simulation, power, mutants, exceptions, constrained, SDC, LVS and IR drop
passed.

Causes
------

The setup misses are the carry chains of two event counters. The worst
path, from bit 1 to bit 11 of counter 13, has launch and capture behind the
same gate copy, and holds two hold delay cells (0.65 and 0.69 ns) from the
earlier hold repair, whose cause was not traced in this run. The repair
after detailed routing then strung 18 buffers in series on it, estimated
from their pins, and once routed the worst path went from -0.37 ns to
-0.91 ns. The repair stage now sizes, swaps, clones and removes buffers
only; whether that is enough is not known until the next run, and the hold
cells in the chain are still there.

The SRAM slew misses are nets that feed both macros of the Ethernet pair
from one driver. The shift hold miss is on the scan enable tree, whose hold
no stage repaired with the shift constraints; the repair stage now does.
The port-register skew is one register behind a gate copy that stayed late.
The antenna net had a buffer put beside its gate, and the long wire then
broke the rule on the buffer's input; the rounds now alternate diodes and
buffers.

The repair stage's first attempt stopped in ``repair_timing`` with
GRT-0703, because an incremental global route was open while the resizer
changed nets whose routes, taken from their guides, missed a pin. The stage
now routes the changed nets with one global route after the repair.

Figures from the run
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - closure run
     - source
   * - worst setup slack, ``func``, slow
     - -0.207 ns (58 endpoints)
     - -0.913 ns (14 endpoints)
     - sign-off ``slack``
   * - worst hold slack, slow and fast
     - -0.074 ns, -0.051 ns
     - +0.119 ns, +0.035 ns (``func``); -0.008 ns in ``shift`` at fast
     - sign-off ``slack``
   * - pins over their slew limit
     - 537 (2.28 ns worst)
     - 8 (SRAM pins, 0.641 ns against 0.595 ns)
     - sign-off ``electrical``
   * - port-register skew
     - 0.588 ns (20 registers)
     - 0.519 ns (1 register)
     - sign-off ``clocks``
   * - mean register insertion, slow
     - not recorded (2.625 to 4.181 ns)
     - 3.348 ns (2.666 to 4.187 ns)
     - ``check-clock``
   * - register spread, slow
     - 1.556 ns
     - 1.520 ns, limit 1.0 ns (fails)
     - ``check-clock``
   * - SRAM clock lead, slow
     - 0.713 ns
     - 0.735 ns
     - ``check-clock``
   * - antenna nets
     - 1 (ratio 254)
     - 1 (ratio 407)
     - sign-off ``antenna``
   * - routed utilization
     - 51.43%
     - 53.30% (920,817 um2 of cells), limit 52% (fails)
     - ``check-routed``
   * - hold buffers
     - 2,423, 4.66%
     - 2,861, 5.06%
     - ``check-routed``
   * - ECO estimate (hold endpoints within 20 ps, nets over 0.8 ns)
     - 61 hold endpoints
     - 0 hold endpoints, 72 nets (232 pins), 72 cells of the budget of 1,303
     - ``check-hold-endpoints``
   * - static IR drop at the workload
     - 0.20% ``VDD``
     - 0.21% (2.54 mV)
     - sign-off ``ir``
   * - power at the workload, typical
     - 63.0 mW
     - 66.9 mW
     - sign-off ``power``
   * - placed cells
     - 40,413
     - 43,418
     - sign-off figures

The register spread still fails the plan's 1.0 ns. The tree-stage estimate
read 1.13 ns, and the extracted arrivals reach from 2.67 to 4.19 ns. The
early end was not traced in this run; the late end is the video egress
entries behind gate copies at the west edge, which found no tree net within
200 um that the clock reaches early enough.

Routed utilization rose from 51.43% to 53.30%, over the specification's 52%.
The cells grew by 71,540 um2: 482 gate copies (about 15,000 um2), 438 more
hold buffers (about 7,000 um2), and buffers from the electrical repairs
with their margins and from the port stages. The outline is fixed, so the
area has to come back from the repairs.
