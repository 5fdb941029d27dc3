ECO trial on the closure run's base
===================================

The ECO scripts were run on a copy of the closure run's routed database (flow
at ``5ba04bb``, RTL frozen at ``ca3ec40``, runs/signoff_closure.rst) through the make
targets that ``make signoff`` calls: ``make eco handoff``, then
``make signoff-eco`` and ``make check-eco``, with 4 flow threads and 4
sign-off cores. ``BASE`` pointed at the copy, so no base stage ran, and the
base's sign-off was not repeated. The ECO's extraction used the current
``flow/extract.tcl``, which scales capacitance only (by 1.12 and 0.88),
while the base's SPEF files come from the closure run's extraction, which
also scaled resistance by 1.11 and 0.89.

Transition on detoured nets
---------------------------

The development-base trial (runs/eco_trial.rst) left 44 pins over 0.8 ns
after two rounds. On this base the flow's extraction shows 232 pins on 72
nets over 0.8 ns at the slow corner, on nets of 250 to 560 fF of wire
between pins 400 to 1,500 um apart (read capture registers of the egress,
port buffers and one tie cell that served loads 3,100 um apart). The
resizer sizes its buffering from an estimate made from a net's pins, which
does not follow the routed wire, so the nets that detour around the macros
kept their weak drivers in that trial.

Each round of ``flow/eco.tcl`` now starts with a repair on the parasitics it
has read. Every pin within 10% of the transition limit, or over a
capacitance limit, names its net. A buffer or inverter driving the net is
resized, any other driver gets a buffer beside its output pin, and a shared
tie cell gets a copy beside each distant group of loads. The size follows the
net's extracted capacitance: ``sg13g2_buf_4`` up to 0.25 pF, ``_8`` up to
0.5 pF and ``_16`` above. Clock nets are only listed. The resizer and the
hold repair follow, and the same repair runs once more after the resizer.

.. code-block:: text

   start_slew_violations 232
   first_extracted_nets_fixed 175
   first_clock_pins_over 0
   [INFO RSZ-0034] Found 240 slew violations.
   [INFO RSZ-0038] Inserted 113 buffers in 127 nets.
   ...
   start_slew_violations 7          (second round, on the first round's wires)
   first_extracted_nets_fixed 10

The 240 slew violations that the resizer found after the first repair are
on the changed nets, which it estimates from their pins. That estimate can
also be far worse than the routed wire. In a trial session on the base, the
tie net of 3,100 um read 0.94 ns extracted, and 2.87 ns estimated once an
``sg13g2_buf_16`` drove it, which is why tie cells are copied and not
buffered. No clock pin of the base's tree came within
10% of the limit at the slow corner in either round, and sign-off found none
over 0.8 ns at any corner.

Two failures
------------

The first attempt stopped in the first round's detailed route:

.. code-block:: text

   [ERROR DRT-0222] Pin _53641_/L_HI is not visited by any guide

A shared tie cell had given every load to its copies, and its own net was
left with the one output pin. The original tie now keeps the group of loads
nearest to it.

Sign-off then failed ``placement`` on the second attempt:

.. code-block:: text

   fail legal: check_placement: placed in rows (2): place14423, u_reasm.launch_data_q[71]_reg

Both cells were resized in the first round and stayed locked where they
stood, because their new width still fitted between their row neighbours.
The rows run through the gap between the macro columns, and the wider cells
reached into the hard placement blockage that closes it. A resized cell is
now locked only when it also clears every hard blockage and every macro with
its halo, and each legalization ends with ``check_placement``. The script
with this fix ran both rounds again (below), and only sign-off's placement
and frozen checks were run on that result.

Result
------

``make eco`` took 2,193 s for the first round (989 nets routed again, two
antenna rounds) and 1,881 s for the second (171 nets), and ``make handoff``
wrote every view of both revisions.

.. list-table::
   :header-rows: 1

   * - figure, ECO constraints
     - base (closure run)
     - ECO trial
   * - pins over 0.8 ns, slow corner
     - 232 on 72 nets (1.23 ns worst)
     - 0 (0.759 ns worst)
   * - hold slack, ``func``, slow and fast
     - +0.096 ns, +0.023 ns
     - +0.166 ns, +0.049 ns
   * - hold slack, ``shift``, slow and fast
     - +0.096 ns, +0.004 ns
     - +0.165 ns, +0.045 ns
   * - hold endpoints within 20 ps, both modes and corners
     - 1
     - 0
   * - setup slack, ``func``, slow
     - -0.901 ns
     - -0.918 ns (12 endpoints)
   * - hold-buffer area (``check-routed``)
     - 5.06%
     - 5.10%
   * - routed utilization (``check-routed``)
     - 53.30%
     - 53.46%

The base column comes from ``flow/eco_timing.tcl`` on the closure run's SPEF.
The ECO column gives sign-off's setup and transition figures and the flow's
own hold figures on the ECO's SPEF, which agreed with sign-off's where both
were printed (setup -0.918 ns, ``shift`` hold +0.045 ns at the fast corner).

The base's estimate (``check-hold-endpoints`` in the closure run) was 0 hold
endpoints within 20 ps and 72 nets with a pin over 0.8 ns, 72 cells against
the budget of 1,303. The ECO needed far more:

.. list-table::
   :header-rows: 1

   * - ECO-touched instances
     - count
   * - added: buffers on extracted values
     - 119
   * - added: tie copies
     - 10
   * - added: resizer buffers
     - 137
   * - added: hold delay cells
     - 48
   * - added: antenna diodes
     - 106
   * - resized
     - 211
   * - moved (resized cells that no longer fitted)
     - 81
   * - touched in all, each instance once
     - 631 of 43,433 (1.45%), limit 1,302

Sign-off
--------

``make signoff-eco`` (without ``--record``) took 3,321 s on 4 cores, of
which DRC was most. Its verdict was SIGNOFF FAIL, with 27 checks passed,
among them frozen (logic, ports, pins, pin order, outline and clock tree
kept), equiv, rtl, electrical, DRC, LVS, antenna, IR drop and gatesim.

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 154 s
           fail legal: check_placement: placed in rows (2): place14423, u_reasm.launch_data_q[71]_reg
   FAIL  slack        38 of 39 items passed, 884 s
           fail setup/func/slow_1p08V_125C: -0.91766 ns (at least 0), u_regs.g_counter[13].count[1]_reg/Q to u_regs.g_counter[13].count[11]_reg/D; 12 of 15793 endpoints miss, by 2.303 ns in all
   FAIL  clocks       15 of 16 items passed, 2069 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.52697 ns (at most 0.5), u_replay.store_data_q[0][3]_reg/CLK at 3.824, mean 3.297; 1 of 600 port registers over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for palette_pkt_eco: run once with --record, and commit it

The placement failure is the one above. The setup miss is the base's carry
chain in the event counters (-0.913 ns at the closure run's sign-off), which
the ECO does not repair. The port-register skew is the base's register
behind a late gate copy (0.519 ns at the closure run) on the frozen tree.
Its arrival moved from 3.833 to 3.824 ns and the register mean from 3.314 to
3.297 ns, which was not traced further. The
record check fails because the trial ran without ``--record``, which
``make signoff`` passes. Hold passed in both modes at every corner with
0.06 ns of uncertainty (worst +0.045 ns, ``shift`` at the fast corner), and
electrical passed at every corner, the typical one included.

``make check-eco`` passed ``eco_touched`` (606 instances, 1.40%, from
sign-off's frozen figures: 314 added, 211 resized, 81 moved, 0 removed),
``untouched_in_place`` and ``hold_buffer_area`` (5.10%), and failed
``utilization`` (53.46% against 52%), as the base does. Sign-off's figures
leave the 106 antenna diodes out of the added cells, which the script's own
count of 631 includes. ``make test-check-eco`` rejected every bad input,
and ``flow/eco.tcl`` stopped at a share of 0.1% with 457 instances touched.

Second run with the placement fix
---------------------------------

The script with the placement fix ran both rounds again in a folder of its
own (1,614 s and 1,917 s). Sign-off's ``placement`` (3 of 3) and ``frozen``
(6 of 6) then passed on it, with 314 cells added, 212 resized, 85 moved and
0 removed (the script's own count: 592 touched, 66 diodes among them). No
other sign-off check was run on it. The flow's own timing of this result
shows two misses that the first result did not have:

.. code-block:: text

   fanout15897/A                           0.80    0.90   -0.10 (VIOLATED)
   hold20477/X                             0.80    0.90   -0.10 (VIOLATED)
   u_reasm.pair_data_q[201]_reg/SCE (sg13g2_sdfrbpq_1)    2.01    2.01    0.00 (VIOLATED)
   u_reasm.pair_data_q[202]_reg/SCE (sg13g2_sdfrbpq_1)    2.01    2.01    0.00 (VIOLATED)

The first two are at the slow corner, on nets that the second round changed
(``hold20477`` is one of its hold delay cells), so no later round saw their
extracted wires. The last two are ``shift`` hold at the fast corner on the
scan enable tree, at 0 ps against 0.06 ns of uncertainty. Both runs started
from the same base and differ only in where legalization put the resized
cells, so the last round's changes decide what is left. A third round, or a
last repair limited to the nets of the last round, was not tried.

What failed or was not checked
------------------------------

* Setup in ``func`` at the slow corner (-0.918 ns) and the port-register
  skew (0.527 ns) fail in the ECO as in the base. The ECO does not touch the
  counters' paths or the tree.
* Routed utilization fails (53.46% against 52%).
* The sign-off run was made on the first result, whose placement fails. The
  second run, with the fix, was checked by sign-off's placement and frozen
  checks only, and the flow's own timing shows two pins at 0.90 ns and two
  ``shift`` hold endpoints at 0 ps on it.
* The base's sign-off was not repeated, and no base stage ran. The ECO is not
  yet built by ``make signoff`` from a clean checkout.
* ``--record`` was left out, so ``runs/signoff.csv`` has no row for the ECO.
* The hand-off views were written but not read back by another tool.
