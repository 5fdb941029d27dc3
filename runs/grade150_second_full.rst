Second full run of the speed grade
==================================

Commit ``214b8fb`` took ``palette_pkt_150`` from the tree stage to GDS in
``build/palette_pkt_150`` with 8 threads (``make grade150``). Synthesis,
floorplan, scan, grid and placement were those of the first full run
(``20db95f``, runs/grade150_first_full.rst), since none of their inputs
changed. The run took the two flow changes that the first run's misses
called for; the rest of the flow and the RTL are unchanged.

What changed, and why
---------------------

* ``cts.tcl``: a clock net whose driver has more than eight loads gets its
  loads split by location into groups of at most eight, each behind a
  ``sg13g2_buf_8``. In the first run the ring's 125 registers lay within
  240 x 160 um, the tree builder left out the H-tree levels shorter than
  its wire unit ("Path depth 2 - 2") and ``clkbuf_0_clk_ring`` drove 32
  buffers against the fanout limit of 8. This run added 4 buffers below
  that root, and none after the express branches.
* ``repair.tcl`` with ``clock_correct.tcl``: before any repair, the clock
  arrivals are read on the detailed route's extracted wires and the tree's
  control points are moved by whole trim delays (doc/plan.rst, Flow
  changes). The first run's three late port registers sat behind express
  branch 14, which the tree stage had given six trim buffers for a plan on
  the global route that ended early. Its sinks arrived at 3.40 ns on the
  extracted wires against a plan of 2.85 ns. Across its 35 branches the
  global-route plan missed the extracted arrivals at the sinks by -0.6 to
  +0.55 ns.

The correction was tried first on the first run's own route
(``8_route.odb`` of ``20db95f``), in a scratch session that ran the
script and estimated the changed nets from their pins. The register spread
came from 1.088 to 0.903 ns and the port registers from +0.712 to +0.277 ns
after the mean. Moves of up to three levels were tried as well. They left
the latest register where it was, since its groups had no room above them,
and overshot elsewhere: the earliest register came 0.56 ns before the mean
(spread 1.154 ns). The flow therefore moves a clock input by one level at
most.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (slow)
     - hold (slow / fast)
     - other
   * - tree, placement wires
     - -0.111 ns (one endpoint)
     - +0.079 / +0.044 ns
     - 4 clock fanout buffers under the ring's root; 35 express branches
       and the early trims as in the first run
   * - global route (``groute_fast``)
     - -0.179 ns
     - -0.751 / -0.720 ns, not repaired here
     - 318 s and 225 s
   * - detailed route, extracted
     - -0.293 ns
     - -0.544 / -0.365 ns
     - 1 violation after the last pass, then 0; 1,076 s
   * - clock correction, extracted wires
     - 
     - 
     - register spread 1.084 ns, port registers -0.252 to +0.708 ns from
       the mean; 37 trim buffers removed (5 of express branch 14's six),
       3 added, 41 clock inputs moved up one level, 11 late groups left
       with no room above them; estimated after it: spread 0.896 ns, port
       registers -0.222 to +0.301 ns
   * - repair (hold, electrical, antennas), estimate
     - -0.024 ns
     - +0.110 / +0.050 ns
     - 1,502 nets routed again, 1 antenna buffer, 0 antenna violations;
       932 s
   * - repair round on extracted wires (``eco.tcl``)
     - -0.042 ns at its start
     - +0.020 / -0.087 ns at its start (12 endpoints)
     - 57 cells added, 27 resized, 18 moved; 173 nets routed again; 801 s
   * - final, the flow's extraction
     - +0.25 ns
     - +0.01 ns
     - register spread 0.971 ns and port registers +0.394 ns on the repair
       stage's extraction

Sign-off
--------

``make signoff-grade150 SIGNOFF_RECORD=--record`` (8 cores) ran on that
database against ``palette_pkt_eco2``'s final database as the ``frozen``
start, and wrote the grade's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - PASS, 39 of 39: setup +0.213 ns at the slow corner (``vid1_tready``
       to ``u_egress.g_master[1].out_data_q[25]``), hold +0.067 ns slow
       and +0.036 ns fast (``u_reasm.pair_data_q[113]`` to
       ``pair_data_q[16]/SCD``), recovery +1.454 ns, removal +0.230 ns
       (runs/grade150_second_full_paths.txt)
   * - ``electrical``
     - PASS on every corner and mode: no pin over its slew, capacitance or
       fanout limit (the worst fanout 8 of 8); the item that failed was the
       pending row, which nothing failed under any more
   * - ``clocks``
     - PASS on every corner and mode: port registers 0.363 ns from the
       mean at the slow corner (0 of 613 over 0.5 ns), clock slew 85 ps
       against 150 ps; the item that failed was the pending row
   * - ``frozen``
     - PASS, 4 of 4: ports, pins, pin order and outline of the production
       layout
   * - ``drc``
     - PASS, 3 of 3, in 2,065 s; sign-off notes that the SRAMs are black
       boxes and that density was not checked
   * - ``equiv``, ``rtl``, ``crossings``, ``sdc``, ``constrained``,
       ``exceptions``, ``corners``, ``parasitics``, ``placement``,
       ``routing``, ``antenna``, ``grid``, ``macros``, ``power``, ``ir``,
       ``lvs``, ``structure``, ``size``, ``design``, ``lock``
     - PASS
   * - ``goals``, ``faults``
     - PASS, 5 of 5 (9.61 Gb/s, 8 cycles, the production outline) and 2 of
       2 (both planted ``ack_slot`` faults fail the bench)
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - open: the locked bench's ``reset_core`` run (runs/grade150_bench.rst);
       the other 15 runs pass on the RTL and 22 of 24 gate-level items pass
   * - ``record``
     - the figures were written; the item that failed was the pending row
       that said none had been

The verdict was SIGNOFF FAIL (25 passed; failed ``clocks``,
``electrical`` and ``record``, each on its stale pending row alone; open
``bench``, ``coverage``, ``mutants``, ``gatesim``). The three rows were then
taken out of ``signoff/pending`` and the run was repeated on the same
database without ``--record`` (``make signoff-grade150 SIGNOFF_RECORD=``,
its own ``--out``). Its verdict was SIGNOFF OPEN: 28 checks passed,
``record`` with 20 of 20 items within 2% of the figures just written, and
only ``bench``, ``coverage``, ``mutants`` and ``gatesim`` open on the locked
bench's ``reset_core`` run; DRC took 1,954 s there. Sign-off's figures: 38,061 synthesized cells,
896,450 um2 of cells, 3.59 m of wire, 72.97 mW.

Own checks
----------

``make grade150-own-checks`` on the same database: every check passes but
one. The register spread is 0.978 ns against the plan's 1.0 ns (2.764 to
3.742 ns), the mean insertion 3.104 ns against 3.6 ns and the SRAM lead
0.602 ns in its window of 0.6 to 0.9 ns. Reset domains, scan shift, the
four-state check, the hold estimate, hold-buffer area and the IR estimate
pass, and so do the 7 spare-cell checks. The one miss is the routed
utilization: 52.66% against 52% (896,451 um2 in 45,490 cells), against
52.71% in the first run. The spread and the SRAM lead are near their
limits; that margin is what the next change to the tree has to keep.

``make grade150-paths``: every macro enable at least +4.116 ns from its
register; the worst path from each tready input +0.216 ns (``vid1_tready``)
to +0.448 ns (``eth_dn_tready``). The core reset reaches 4,667 pins through
779 ``sg13g2_buf_2``, 6 buf_4, 6 buf_8 and 6 buf_16 up to 13 deep, as
repair left it. Recovery reads +1.454 ns at the slow corner and removal
+0.230 ns at the fast one.

Where the area goes
-------------------

The grade's cells take 82,000 um2 more than ``palette_pkt_eco2``'s in the
same outline: 2,013,004 against 1,930,815 um2 with the macros. Each kind
was counted on both final databases by a scratch script:

.. list-table::
   :header-rows: 1

   * - kind
     - ``palette_pkt_150``
     - ``palette_pkt_eco2``
   * - buffers and inverters of repair and placement
     - 100,625 um2
     - 70,707 um2
   * - clock tree, branches and trims
     - 75,310 um2
     - 55,062 um2
   * - logic (clock gate copies among it)
     - 219,131 um2
     - 196,634 um2
   * - flip-flops
     - 468,024 um2
     - 459,671 um2
   * - hold delay cells
     - 16,760 um2
     - 22,500 um2
   * - spare cells
     - 8,129 um2
     - none

Most of the buffer difference comes from barring ``sg13g2_buf_1``: about
6,560 repair buffers are buf_2 where the production flow used buf_1, about
11,900 um2. There are also 733 placement repeaters of buf_8 on long data
wires (17,300 um2), which the production layout does not have, and 179
buf_16 long-wire repeaters (8,100 um2) against 7. The clock difference is
mostly the 821 trim buffers (11,900 um2) and the express branches' buf_16
repeaters. The logic and flip-flop difference is the RTL changes for speed:
the register copies, the room and descriptor registers, and the registered
read enables.

Two probes looked for area without a new run. ``repair_timing
-recover_power 100`` on the placed database with ``sg13g2_buf_1`` allowed
saved 10,555 um2 (0.28 points) and took the placed slack from +0.26 to
+0.13 ns. With buf_1 barred, as the grade's flow has it, it saved
6,293 um2 (0.16 points) for the same loss of placed slack. On the routed database it crashed in the global router's
callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), since no global
route was loaded. Neither probe alone reaches the 0.66 points that the
check misses by, so the utilization stays open in ``signoff/pending``.

Clean rebuild, stopped before its sign-off runs
-----------------------------------------------

``make signoff THREADS=8`` was started on a fresh clone of ``b803f5f``
(whose build inputs are those of the head) with an empty build folder. It
was stopped at this session's landing, during the sign-off of
``palette_pkt_eco``, so it is not a complete clean run. Before that point:

* ``palette_pkt``'s sign-off gave SIGNOFF PASS (28 passed; ``lock`` not
  applicable, since the clone has no shared lock beside it, as in CI).
* The final DEF and netlist of ``palette_pkt``, ``palette_pkt_eco`` and
  ``palette_pkt_eco2`` are byte-equal to those of the main build
  (sha256).
* ``palette_pkt_150``'s synthesis netlist, tree, global and detailed
  routes, repair databases, final DEF and final netlist are byte-equal to
  this second full run's. Its routed SPEF differs only in its date line.
  The files compared byte for byte were ``6_cts.odb``, ``7_groute.odb``,
  ``8_route.odb``, ``8_repair.odb``, ``8_repair2.odb``, ``9_final.def``
  and ``9_final.v``. ``5_place.odb`` and ``9_final.gds`` differ as files;
  what was built from the placement is equal, and the GDS was not compared
  further.
