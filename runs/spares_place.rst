Spare cells on the 150 MHz placement
====================================

``palette_pkt_150`` was placed three times with ``grade150/flow/spares.tcl``
(``make grade150-place``, 8 threads), each time from the same
``4_pdn.odb``, which an earlier build of the grade had made from the RTL
and flow of ``8fd4690``. The reference is the placement of that same
database without spare cells, made by the main checkout's build with the
place script of ``8fd4690`` (it started before that script was changed
there). Both were timed by ``flow/report.tcl`` with placement parasitics
and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - without spares
     - with spares
   * - placed cells
     - 36,259
     - 36,813 (416 spares, 128 of their ties)
   * - cell area
     - 723,494 um2
     - 731,619 um2
   * - utilization, cells and macros over the core
     - 48.1%
     - 48.3%
   * - worst setup slack, func, slow and fast
     - +0.032 ns, +1.675 ns
     - +0.032 ns, +1.675 ns
   * - worst setup slack, shift, slow
     - +1.314 ns
     - +1.317 ns
   * - worst hold slack, slow and fast (not repaired yet)
     - -0.689 ns, -0.285 ns
     - -0.689 ns, -0.285 ns
   * - unconstrained endpoints, func
     - 0
     - 0
   * - corridor densities
     - not measured
     - 0.27, 0.26, 0.24, 0.24
   * - clk_core chains
     - not measured
     - 7 of 1,024 flip-flops

The worst setup path is the same in both
(``u_egress.g_read[3].rd_slot_q[0]`` to ``rd_slot_q[4]``). The one
endpoint that ``shift`` leaves untimed, ``u_ring.core_ready_reg/D``, is
there without spares too and is timed in ``func``.

What failed
-----------

In the first run ``global_connect`` skipped every held spare::

    [WARNING ODB-0383] spare_0_1_inv_1_0 is marked do not touch and will be skipped in global connections.

and ``check_floorplan.py`` failed ``supplies`` on 960 pins of the 480
held gates and ties. The script now connects the supplies before it sets
dont_touch, and ``check_spares.py`` has a ``supplies`` check of its own. In
the same run repair resized one free spare flip-flop to
``sg13g2_sdfrbpq_2``, so the check counts the spare flip-flops at any drive
strength.

In the second run the netlist written from the database named each tie net
like its tie cell, and Icarus stopped the scan shift on it
(``'spare_7_3_tiehi_0' has already been declared in this scope``). The tie
nets are now named ``spare_COLUMN_ROW_low_N`` and ``_high_N``.

The third run passed every check below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make grade150-check-spares``
     - ``all 7 checks passed``
   * - ``make grade150-test-check-spares``
     - ``FAIL spread``, ``FAIL kinds``, ``FAIL tied``, then ``check_spares.py
       rejected the bad spare cells and the missing database, as it must``
   * - ``make grade150-check-floorplan``
     - ``all 10 checks passed``
   * - ``make grade150-scan-shift`` on the placed netlist
     - ``SCAN SHIFT PASS``, chains 0 to 6 of 1,024 and chain 7 of 125

Not run: the clock tree and later stages, so neither the tree builder's
handling of the free flip-flops nor the routed utilization was seen, and
no ``signoff run`` of any kind.
