Sign-off run of both revisions on 06fc5ba
=========================================

``make signoff THREADS=8`` ran once on a clean checkout of commit
``06fc5ba`` in a run folder of its own, with an empty build folder (RTL
frozen at ``ca3ec40``, outline 2,790 x 1,395 um). It built the base
revision from the sources to GDS, ran the base's sign-off on 7 cores beside
the ECO build and the hand-off views of both revisions, then the ECO's
sign-off, the own checks and ``make check-eco``. Nothing was run by hand in
between, and no stage was reused from an earlier run. The layout picture
(runs/final_layout.png, equal to the one before) was drawn afterwards by
``make routed-picture`` in the same checkout.

``06fc5ba`` differs from ``c632876``, whose run is recorded in
runs/signoff_c632876.rst, in the ECO's scripts, the pending list and the
records only. The ECO's electrical repair adds and sizes no buffer weaker
than ``sg13g2_buf_4`` and holds the base's delay cells (runs/eco.rst), and
``repair_extracted`` no longer reads the start's SPEF over nets that the
session had split. The base's second repair round runs the same script
without those settings. Its base revision came out equal to that of
``c632876``: the final netlist and DEF have the same checksums (MD5
``aad4e228...`` and ``4cd98e02...``).

Two earlier clean runs of this session were stopped before their ECO, once
the ECO trial of the same commit on the ``c632876`` base had shown a miss:
``58b5441`` in detailed routing and ``b6a884b`` in the repair stage
(runs/runs.csv, runs/eco.rst).

Run time
--------

Stage times from the stage records of this run (8 flow threads). The
placement through the first repair round shared the machine with the ECO
trials of this session (runs/eco.rst), run at a lower priority.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, scan, grid
     - 63
   * - placement
     - 465
   * - clock tree (with one global route for the SRAM lead and the express
       branches)
     - 296
   * - global route and repair, second hold pass
     - 428
   * - detailed route with antenna rounds
     - 1,452
   * - extraction and repair after detailed routing, with its own route and
       antenna rounds
     - 1,688
   * - extraction and second repair round, with its own route and antenna
       rounds
     - 1,030
   * - final views, GDS
     - 70
   * - base sign-off (7 cores, beside the ECO build and the hand-off views)
     - 2,511 (DRC the last check to end)
   * - ECO: two rounds with their extractions, GDS
     - 2,575 (1,481 and 1,041 for the rounds)
   * - ECO sign-off (8 cores)
     - 2,561 (DRC the last check to end)

Base revision
-------------

SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels and faults are not
applicable, and record wrote its 18 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39: setup +0.090 ns in ``func`` at the slow corner
       (``eth_dn_tready`` to ``u_egress.g_master[2].out_data_q[29]``), hold
       +0.203 ns slow and +0.039 ns fast (``u_up.ctl_din_q[2]`` to the
       SRAM ``u_up.u_ctl_macro``), shift setup +1.976 ns
   * - clocks
     - 16 of 16: every port register within 0.5 ns of the mean at every
       corner in ``func``; clock-pin slew 96 ps at typical
   * - electrical
     - 19 of 19: no pin over any limit at any corner
   * - DRC (0), LVS, IR drop (0.15%, 1.81 mV), antenna, equivalence,
       routing, gate-level simulation, bench, coverage, mutants and the rest
     - pass; utilization 50.12% (799,387 um2 in 40,391 cells), power
       56.1 mW at the workload

Every figure equals that of the base of ``c632876``
(runs/signoff_c632876.rst), as the equal netlist and DEF say it must.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, extracted)
     - ``4362054``
     - ``143a1ba``
     - this run
     - plan
   * - mean register insertion
     - 2.923 ns
     - 2.960 ns
     - 2.932 ns
     - at most 3.6 ns
   * - register spread
     - 1.684 ns
     - 1.352 ns
     - 1.335 ns (sign-off's ``clock_skew_ns``)
     - at most 1.0 ns
   * - SRAM lead
     - 0.615 ns
     - 0.631 ns
     - 0.607 ns
     - 0.6 to 0.9 ns
   * - port-register skew (sign-off, ``func``)
     - 1.119 ns, 7 of 600 over 0.5 ns
     - 0.673 ns, 5 of 600
     - none over 0.5 ns
     - within 0.5 ns

The register spread is set by the corridor registers of the Ethernet pair
(``u_reasm.pair_addr_q``, ``pair_data_q``), which are no port registers and
got no express branch. A tree-stage trial of this session gave every
``clk_core`` register more than 0.5 ns after the mean on the global route an
express branch as well (274 registers, 24 branches, 83 repeaters) and read
the arrivals on its global route over 1.353 ns against 1.839 ns for the
tree of this run read the same way (runs/runs.csv,
``trial_late_registers``). The global route reads the far branches up to
0.4 ns late, so that trial says the late end moves in by about 0.4 ns; it
was not routed or extracted, and the flow does not carry it.

ECO revision
------------

The ECO ran its two rounds on this base. Its first round read 240 pins
within the ECO's 0.8 ns less 10% on the base's extraction, held the base's
1,093 delay cells through its electrical repair and touched 486 instances
(263 added, 40 of them diodes, 183 resized, 74 of them moved; 1,006 nets
routed again). The second round started from 18 pins on the first round's
extraction and ended at 543 (287 added, 49 diodes, 207 resized, 84 moved;
136 nets routed again). The flow's own timing of the ECO on its extraction
(``build/palette_pkt_eco/reports/eco_timing.txt``) read setup +0.114 ns,
hold +0.216 ns slow and +0.051 ns fast with 0.06 ns of uncertainty, and no
pin over 0.8 ns in either mode. Its routed database equals that of the ECO
trial of ``06fc5ba`` on the ``c632876`` base (equal DEF checksums).

SIGNOFF PASS for ``palette_pkt_eco``: 30 checks passed; rebuilt, levels
and faults are not applicable, and record wrote its figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39 with 0.06 ns of hold uncertainty: setup +0.114 ns in
       ``func`` at the slow corner (``ctl_dn_tready`` to
       ``u_egress.ctl_out_data_q[10]``), hold +0.216 ns slow and +0.051 ns
       fast in both modes (``u_reasm.launch_data_q[127]`` to
       ``u_reasm.pair_data_q[255]``), shift setup +1.972 ns
   * - electrical
     - 19 of 19 with 0.8 ns of maximum transition: no pin over any limit;
       worst slew an SRAM input (``u_up.g_eth[0]`` ``A_DIN[8]``, 0.542 ns
       against its own 0.595 ns), worst fanout 6 of 8 (``fanout18662``,
       now an ``sg13g2_buf_4``)
   * - frozen
     - 6 of 6: logic, ports, pins, pin order, outline and clock tree against
       the base's routed database; 287 cells added, 207 resized, 84 moved,
       0 removed
   * - clocks
     - 16 of 16: every port register within 0.5 ns of the mean at every
       corner, on the base's tree
   * - DRC (0), LVS, IR drop (0.15%, 1.80 mV), antenna, equivalence against
       the base's synthesized netlist and the RTL, routing, gate-level
       simulation and the rest
     - pass; utilization 50.29% (805,659 um2 in 40,727 cells), power
       56.3 mW at the workload

Own checks
----------

``make own-checks`` and ``make -k check-eco`` ran at the end of the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-routed`` (base)
     - PASS: utilization 50.12% (799,387 um2 in 40,391 cells and
       1,116,552 um2 of macros on 3.823 mm2), hold buffers 2.25% (1,106)
   * - ``check-clock`` (base)
     - FAIL on the register spread of ``clk_core`` (1.335 ns against
       1.0 ns); insertion 2.932 ns, SRAM lead 0.607 ns and ``clk_ring``
       (0.222 ns) pass
   * - ``check-hold-endpoints`` (base)
     - PASS: ECO estimate of 62 cells against a budget of 1,212 (no hold
       endpoint within 20 ps at either corner; 240 pins over 0.8 ns on 62
       nets at slow)
   * - ``ir-estimate`` (base)
     - FAIL on VDD: 3.04% (36.5 mV) with default activity (196 mW), worst
       at x = 2,384, y = 412 um; VSS 1.37%
   * - ``check-reset-domains``, ``scan-shift``, ``xcheck``,
       ``check-floorplan`` on the base's final database
     - PASS (check-floorplan: all 10 checks)
   * - ``check-eco``
     - PASS: 578 instances touched by the ``frozen`` figures (1.43%, limit
       1,212), no unchanged base cell moved; on the ECO database hold
       buffers 2.39% (1,183) and utilization 50.29%

``make signoff`` ended with an error, since ``own-checks`` failed on the
two rows above, which stand in ``signoff/pending``.

What was not run
----------------

``signoff run --release`` was not run for either revision: a release run
allows nothing open, and the two own checks are. ``check-clock`` and
``ir-estimate`` ran on the base only. No view was read back by a
chip-level tool. The tree-stage trial with express branches to every late
register was not routed.
