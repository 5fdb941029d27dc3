Sign-off run of both revisions on acf3bf9
=========================================

Commit ``acf3bf9`` is ``4ad7f93`` (the finer TopMetal1 grid, express
branches to every register 0.5 ns late, the ECO's ``RSZ-3006`` retry) with
express branches routed north to south only in columns clear of the SRAMs
(runs/clock_spread.rst, attempt 4). It was a trial commit; the landed commit
``d77c56a`` holds the same flow files: ``git diff acf3bf9 d77c56a`` lists
only the README, doc/plan.rst, records under runs/ and the pending list.

How it ran
----------

In a checkout of ``acf3bf9`` with 8 flow threads:

* Synthesis, floorplan, scan, grid and placement were copied from the build
  of the clean run of ``4ad7f93`` (runs/grid_change.rst), since their
  inputs are the same files; each stage's key (a hash of its inputs and
  settings) was copied with it and matched, so ``make`` did not run them
  again. Their logs came along, their reports did not (see Own checks).
* ``make build/palette_pkt/7_groute.odb THREADS=8`` ran the tree stage and
  global route, ``make build/palette_pkt/8_repair.odb THREADS=8`` detailed
  routing and the repair stage, and ``make signoff THREADS=8`` the rest: the
  second repair round, the final views and GDS, the base's sign-off on 7
  cores beside the ECO build and the hand-off views, the ECO's sign-off, the
  own checks and ``make check-eco``. Nothing was run by hand in between,
  except what Own checks names.
* The detailed route's extraction was read by hand once (register and port
  register arrivals, runs/clock_spread.rst) before the repair stage ended.

This is not one ``make signoff`` from a clean checkout of one commit, which
the run of ``06fc5ba`` (runs/signoff.rst) was. The layout picture
(runs/final_layout.png) was drawn by ``make routed-picture`` in the same
checkout.

Run time
--------

Stage times from the stage records (8 flow threads; the first stages
shared the machine with the end of the run of ``4ad7f93``, the run of
``ed923da`` and a CI run):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - clock tree
     - 328
   * - global route and repair, second hold pass
     - 453
   * - detailed route with antenna rounds
     - 1,291
   * - extraction and repair after detailed routing
     - 1,335
   * - extraction and second repair round
     - 644
   * - final views, GDS
     - 58
   * - base sign-off (7 cores, beside the ECO build and the hand-off views)
     - 2,204 (DRC the last check to end)
   * - ECO: two rounds with their extractions, GDS
     - 1,652 (972 and 639 for the rounds)
   * - ECO sign-off (8 cores)
     - 2,501 (DRC the last check to end)

Base revision
-------------

SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels and faults are not
applicable, and record wrote its 18 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39: setup +0.255 ns in ``func`` at the slow corner
       (``u_egress.g_read[1].rd_slot_q[0]`` to ``u_reasm.u_vid1_lo``
       ``B_MEN``), hold +0.217 ns slow and +0.050 ns fast
       (``u_up.eth_din_q[7]`` to the SRAM ``u_up.g_eth[0]``), shift setup
       +2.090 ns
   * - clocks
     - 16 of 16: every port register within 0.5 ns of the mean at every
       corner in ``func``, the latest 0.497 ns after it at slow
       (``u_egress.g_read[1].read_capture_q[9]`` at 3.379 ns, mean
       2.882 ns); 0.306 ns at typical and 0.216 ns at fast; clock-pin slew
       99 ps at typical
   * - electrical
     - 19 of 19: no pin over any limit at any corner; worst slew an SRAM
       input (``u_up.g_eth[1]`` ``A_DIN[16]``, 0.569 ns against its own
       0.595 ns)
   * - DRC (0), LVS, IR drop (0.17%, 2.07 mV), antenna, equivalence,
       routing, gate-level simulation, bench, coverage, mutants and the rest
     - pass; utilization 50.19% (801,976 um2 in 40,443 cells), power
       56.3 mW at the workload

Against the run of ``06fc5ba``: setup +0.255 ns for +0.090 ns, fast hold
+0.050 ns for +0.039 ns, IR drop 0.17% for 0.15%, and 2,589 um2 more cell
area.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, extracted)
     - ``06fc5ba``
     - ``4ad7f93``
     - this run
     - plan
   * - mean register insertion
     - 2.932 ns
     - 2.908 ns
     - 2.882 ns
     - at most 3.6 ns
   * - register spread
     - 1.335 ns
     - 1.349 ns
     - 1.291 ns (sign-off's ``clock_skew_ns`` 1.291 ns)
     - at most 1.0 ns
   * - SRAM lead
     - 0.607 ns
     - 0.625 ns
     - 0.625 ns
     - 0.6 to 0.9 ns
   * - port-register skew (sign-off, ``func``)
     - none over 0.5 ns
     - 0.655 ns, 2 of 600
     - none over 0.5 ns (0.497 ns)
     - within 0.5 ns

The tree stage planned 21 express branches for 90 sinks with 83 repeaters,
none in a macro area (265 registers over 0.5 ns after the mean on its
global route). The latest port register lies 3 ps inside sign-off's window,
so this margin is not one that a change of placement can be trusted to
keep.

ECO revision
------------

The ECO ran its two rounds on this base (runs/eco.rst): the first round
touched 497 instances, the second ended at 568 by the script's count (311
added, 56 of them diodes, 201 resized, 94 moved), and neither stopped on
``RSZ-3006``. The flow's own timing of the ECO on its extraction
(``build/palette_pkt_eco/reports/eco_timing.txt``) read setup +0.290 ns,
hold +0.214 ns slow and +0.046 ns fast with 0.06 ns of uncertainty, and no
pin over 0.8 ns in either mode.

SIGNOFF PASS for ``palette_pkt_eco``: 30 checks passed; rebuilt, levels
and faults are not applicable, and record wrote its figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39 with 0.06 ns of hold uncertainty: setup +0.290 ns in
       ``func`` at the slow corner (``eth_dn_tready`` to
       ``u_egress.g_master[2].out_keep_q[0]``), hold +0.214 ns slow and
       +0.046 ns fast in both modes (``u_egress.g_read[0].read_capture_q[0]``
       to ``u_egress.g_master[0].g_entry[0].data_q[0]``), shift setup
       +2.063 ns
   * - electrical
     - 19 of 19 with 0.8 ns of maximum transition: no pin over any limit;
       worst slew an SRAM input (``u_up.g_eth[1]`` ``A_DIN[16]``, 0.571 ns
       against its own 0.595 ns)
   * - frozen
     - 6 of 6: logic, ports, pins, pin order, outline and clock tree against
       the base's routed database; 311 cells added, 201 resized, 94 moved,
       0 removed
   * - clocks
     - 16 of 16: every port register within 0.5 ns of the mean at every
       corner, on the base's tree (the latest 0.487 ns after it at slow)
   * - DRC (0), LVS, IR drop (0.17%, 2.04 mV), antenna, equivalence against
       the base's synthesized netlist and the RTL, routing, gate-level
       simulation and the rest
     - pass; utilization 50.36% (808,615 um2 in 40,810 cells), power
       56.5 mW at the workload

Own checks
----------

``make own-checks`` and ``make -k check-eco`` ran at the end of the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-routed`` (base)
     - PASS: utilization 50.19% (801,976 um2 in 40,443 cells and
       1,116,552 um2 of macros on 3.823 mm2), hold buffers 2.51% (1,234)
   * - ``check-clock`` (base)
     - FAIL on the register spread of ``clk_core`` (1.291 ns against
       1.0 ns; 2.437 to 3.728 ns); insertion 2.882 ns, SRAM lead 0.625 ns
       and ``clk_ring`` (0.215 ns) pass
   * - ``check-hold-endpoints`` (base)
     - PASS: ECO estimate of 57 cells against a budget of 1,214 (no hold
       endpoint within 20 ps at either corner; 185 pins over 0.8 ns on 57
       nets at slow)
   * - ``ir-estimate`` (base)
     - PASS: VDD 8.6 mV (0.72%) and VSS 9.8 mV (0.81%) with default
       activity (197 mW)
   * - ``check-reset-domains``, ``scan-shift``, ``xcheck``,
       ``check-floorplan`` on the base's final database
     - PASS (check-floorplan: all 10 checks); see below for ``scan-shift``
   * - ``check-eco``
     - PASS: 606 instances touched by the ``frozen`` figures (1.50%, limit
       1,213), no unchanged base cell moved; on the ECO database hold
       buffers 2.66% (1,318) and utilization 50.36%

``make signoff`` ended with an error. Within ``own-checks``,
``check-clock`` failed on the register spread, which stands in
``signoff/pending``, and ``scan-shift`` failed at first with "no chain
report at build/palette_pkt/reports/scan_chains.txt": the placement stage
writes that report, and the stages copied from the run of ``4ad7f93`` had
been copied without their reports. The report of that run's placement was
then copied in and ``make own-checks`` ran again on the same databases:
reset domains, ``check-clock`` (the same spread), ``check-hold-endpoints``,
``check-routed``, ``ir-estimate``, ``scan-shift`` (SCAN SHIFT PASS),
``xcheck`` (XCHECK PASS) and ``check-floorplan`` (all 10 checks), with only
the register spread failing.

What was not run
----------------

``signoff run --release`` was not run for either revision: a release run
allows nothing open, and the register spread is. ``check-clock`` and
``ir-estimate`` ran on the base only. No view was read back by a
chip-level tool.
