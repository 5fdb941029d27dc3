ECO estimate against what the ECO needed
========================================

``make check-hold-endpoints`` estimates, on each routed base, what the ECO
revision will have to change: one cell for each hold endpoint within 20 ps
of zero at either corner (what 0.06 ns of uncertainty instead of 0.04 ns
would make negative) and one for each net with a pin over 0.8 ns at the
slow corner. The ECO then ran on the same base. Figures from the runs named
in the first column (runs/signoff.rst, runs/closure_trials.rst and the run
records of those commits).

.. list-table::
   :header-rows: 1

   * - base, ECO run
     - estimate on the base
     - touched by the ECO
     - budget (3%)
   * - ``4362054``, ``4fb4227``
     - 75 cells: no hold endpoint at slow, one at fast; 278 pins over
       0.8 ns on 74 nets
     - 602 by sign-off's count (293 added, 219 resized, 90 moved); 569 by
       the script's
     - 1,204
   * - ``143a1ba``, same commit
     - 64 cells: no hold endpoint; 227 pins on 64 nets
     - 587 by sign-off's count (314 added, 203 resized, 70 moved)
     - 1,211
   * - ``c632876``, same commit (two rounds)
     - 62 cells: no hold endpoint; 240 pins on 62 nets
     - 564 by the script's count (280 buffers and delay cells, 72 diodes,
       212 resized, 80 of them moved); sign-off's count not taken
     - 1,212

On ``c632876`` the ECO's first round started from the same 240 pins on its
own reading of the base's extraction. It repaired the drivers of 164 nets
that lay within 10% of the 0.8 ns limit on their extracted wires (not only
those over it), then the resizer inserted 89 buffers in 107 nets with 20%
of slew margin, and hold repair with 0.05 ns of margin (the estimate counts
20 ps) inserted 70 delay cells. The reroute added 65 diodes. The second
round repaired 9 more nets. So the ECO needs about nine times the estimate:
the margins that keep its result inside the limits once routed, the
antenna diodes of the rerouted nets, and resized cells that no longer fit
in place and are moved. Every run stayed within half of the budget, so the
base needed no change for the ECO's sake (doc/plan.rst).

The estimate's count of one cell a net is a lower bound; a better one would
count the nets within 10% of the limit and the hold endpoints within
0.05 ns, the margins that the ECO applies. That change was not made.
