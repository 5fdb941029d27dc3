The register spread of clk_core: four attempts and what limits it
==================================================================

The plan (doc/plan.rst, Clock tree) aims at a register spread of at most
1.0 ns at the slow corner, on extracted wires, so that every register on a
port path stands within sign-off's 0.5 ns of the mean wherever it falls. The
project's own ``check-clock`` measures it on the final database with the
slow corner's SPEF. Sign-off itself judges only the port registers, and they
have been within 0.5 ns of the mean since ``c632876``, except on the
placement of ``4ad7f93`` before attempt 4. Four different changes to the
tree have each narrowed the spread, and none has met 1.0 ns; the item stays
in ``signoff/pending`` with the best figure below.

Figures
-------

Every figure is ``check-clock`` on extracted wires at the slow corner, from
the run named (runs/runs.csv).

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - grid
     - register arrivals (min, mean, max)
     - spread
   * - first full pass, ``5cf2747``
     - stock tree below 134 clock gates
     - 5 um straps at 75.6 um
     - not recorded
     - 1.556 ns
   * - ``4362054``
     - attempt 1: gate copies at their groups, tree on the root nets
     - 5 um straps at 75.6 um
     - mean 2.923 ns
     - 1.684 ns
   * - ``143a1ba``
     - attempt 1 with branch buffers moved to their loads
     - 5 um straps at 75.6 um
     - 2.510, 2.960, 3.862 ns
     - 1.352 ns
   * - ``06fc5ba``
     - attempt 2: express branches to the late port registers
     - 5 um straps at 75.6 um
     - 2.510, 2.932, 3.845 ns
     - 1.335 ns
   * - ``trial_late_registers_routed`` (``58b5441`` with the change of
       ``6246215``)
     - attempt 3: express branches to every register over 0.5 ns after
       the mean
     - 5 um straps at 75.6 um
     - 2.517, 2.961, 3.644 ns
     - 1.127 ns (best)
   * - ``run_6246215`` and ``run_4ad7f93`` (equal bases)
     - attempt 3
     - 2.5 um straps at 37.8 um
     - 2.425, 2.908, 3.774 ns
     - 1.349 ns
   * - ``run_ed923da``, detailed route before repair
     - attempt 2 alone
     - 2.5 um straps at 37.8 um
     - 2.450, 2.909, 3.923 ns
     - 1.473 ns
   * - ``run_acf3bf9`` (landed flow)
     - attempt 4: express branches in clear columns
     - 2.5 um straps at 37.8 um
     - 2.437, 2.882, 3.728 ns
     - 1.291 ns

The first three attempts
------------------------

1. **Gate copies at their registers** (closure pass, runs/closure_trials.rst,
   Clock gates). Flat synthesis gives one clock gate to each enable, with up
   to 480 registers over 730 um, and the tree builder hung a deep branch
   below each gate and a 2 ns chain of delay buffers at the free registers'
   root to match. Each gate is now copied for every group of at most eight
   registers and placed at its centre, the tree is built on the root nets
   only, each gate's clock pin moves up its branch to meet the mean, and
   tree buffers far from their loads move to them. The spread went from
   1.556 ns in the first full pass to 1.352 ns on ``143a1ba``.
2. **Express branches to the port registers** (doc/plan.rst, Clock tree).
   The port registers stand at the die's edges on the far ends of the tree.
   Each cell that clocks a port register more than 0.15 ns after the mean
   on the tree stage's global route is fed by a chain of ``sg13g2_buf_16``
   repeaters from an ancestor whose arrival is nearest the mean. Sign-off's
   port-register skew went from 0.673 ns to none over 0.5 ns; the spread
   stayed at 1.335 ns, its late end now the Ethernet pair's corridor
   registers, which are no port registers.
3. **Express branches to every late register** (``6246215``). Every
   ``clk_core`` register over 0.5 ns after the mean on that global route gets
   the same kind of branch. On the old grid this took the spread to
   1.127 ns, the best figure; on the grid of ``6246215``, whose finer
   TopMetal1 pitch changes the placement, it read 1.349 ns.

What limits it
--------------

Read on the extracted databases of ``trial_late_registers_routed`` and
``run_4ad7f93`` (arrivals, drivers and places read by hand in OpenROAD; the
commands are not part of the flow):

* **The express branches' delay model.** The planner estimates a branch's
  end as its tap's arrival on the tree stage's global route plus 0.45 ps a
  micron and 0.05 ns. In ``run_4ad7f93``, 10 of the 21 branches ended 0.36
  to 0.63 ns after their plan, with 0.17 to 0.29 ns a repeater against 0.12
  to 0.17 ns on the others; all ten run north to south across the SRAM
  columns (as do two of the others), where Metal1 to Metal4 are blocked and Metal5 runs east to
  west (runs/grid_change.rst). Their registers stay late.
* **A lone register far from its leaf.** The late end in both runs is
  ``u_egress.g_read[2].read_capture_q[60]`` (3.644 and 3.774 ns). In
  ``run_4ad7f93`` it stands at x = 1,671, y = 885 um, in the 60 um channel
  between the east column's Ethernet SRAMs, alone on its clock net, and its
  clock comes from ``clknet_7_26__leaf_clk_core_regs`` at x = 1,168,
  y = 1,043 um through three ``sg13g2_buf_8`` (``max_length17053``,
  ``wire17075``, ``wire17052``) with which ``repair_clock_nets`` cut that
  500 um wire. The tree stage's global route did not read it 0.5 ns after
  the mean, since it got no express branch in ``run_4ad7f93``; extraction
  reads it 0.87 ns after.
* **An early gated group.** The registers of ``u_replay.g_entry[1]``
  behind ``clock_gate_buffer_455`` arrive 0.45 to 0.5 ns before the mean
  (2.425 ns in ``run_4ad7f93``). The tree moves a gate up its branch to meet
  the mean, but adds no delay to a gate that is early.

In ``run_4ad7f93``, 77 of the 7,104 registers lie outside the best 1.0 ns
window (2.575 to 3.575 ns): 16 early and 61 late.

Attempt 4: express branches in clear columns
--------------------------------------------

Commit ``acf3bf9`` (on ``4ad7f93``; its flow is the landed one) routes each
express branch east to west, then north to south in a column that crosses
no macro area between its two ends' heights, then east to west, and counts
that route's length in the plan; a repeater place that falls in a macro area
moves back along the route until it is clear. It ran with 8 threads from
the tree stage on the placement of ``run_4ad7f93`` (``run_acf3bf9``
in runs/runs.csv). All 21 branches were planned with no repeater in a macro
area. On the detailed route's extraction, before the repair stages:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - ``run_4ad7f93`` (sign-off)
     - trial, detailed route
   * - register arrivals (min, mean, max)
     - 2.425, 2.908, 3.774 ns
     - 2.454, 2.896, 3.755 ns
   * - register spread
     - 1.349 ns
     - 1.301 ns
   * - registers outside the best 1.0 ns window
     - 77 (16 early, 61 late)
     - 30 (28 early, 2 late)
   * - latest port register (604 found as sign-off finds them)
     - +0.655 ns (``u_replay.store_data_q[0][3]``)
     - +0.496 ns (``u_egress.g_read[1].read_capture_q[9]``)
   * - earliest port register
     - -0.237 ns
     - -0.443 ns (``u_egress.g_master[1].out_keep_q[2]``)

The port registers come inside 0.5 ns, by 4 ps. The spread's late end is
still the lone register behind ``wire17052`` (3.755 ns), and its early end
is now the west egress master's leaf ``clkbuf_leaf_482`` on express branch
15 (from ``clknet_1_0_1_clk_core_regs``, 1,780 um along the west edge, six
repeaters), which the planner estimated at 2.464 ns at its sinks, 0.43 ns
before the mean; why it took that tap was not read.

The same run then went on through sign-off (runs/signoff_acf3bf9.rst). On
the final database, sign-off's latest port register is
``u_egress.g_read[1].read_capture_q[9]`` at 0.497 ns after the mean, and
the own ``check-clock`` reads a register spread of 1.291 ns (mean
2.882 ns, SRAM lead 0.625 ns). The four attempts together took
the spread from 1.556 ns to about 1.3 ns; the plan's 1.0 ns needs the lone
register by the Ethernet SRAMs and the early ends of the long branches
mended as well.

