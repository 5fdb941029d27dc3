The finer TopMetal1 grid and the late-register branches: sign-off run of 4ad7f93
================================================================================

Commits ``6246215`` and ``4ad7f93`` changed three things after the sign-off
run of ``06fc5ba`` (runs/signoff.rst):

* the TopMetal1 straps, from 5 um at 75.6 um to 2.5 um at 37.8 um, against
  the own IR estimate's miss (runs/ir_estimate.rst);
* an express branch for every ``clk_core`` register over 0.5 ns after the
  mean on the tree stage's global route, against the register spread
  (runs/clock_spread.rst, attempt 3);
* in the ECO, a retry of the electrical pass that lets go the held delay
  cells that stop it with ``RSZ-3006``.

``make signoff THREADS=8`` ran once on a clean checkout of ``4ad7f93`` with
an empty build folder (``run_4ad7f93`` in runs/runs.csv). An earlier clean
run of ``6246215`` (``run_6246215``) built the same base, stopped in the
ECO's first round on ``RSZ-3006`` and lost its sign-off result with the
machine; its base figures below equal this run's.

Base revision: SIGNOFF FAIL on one port register pair
-----------------------------------------------------

Sign-off ended ``SIGNOFF FAIL palette_pkt (not signed off): 28 passed;
failed: clocks``. Every other check passed: setup +0.225 ns in ``func`` at
the slow corner, hold +0.168 ns slow and +0.046 ns fast, no pin over any
electrical limit, DRC 0, LVS, antenna, IR drop 0.17% (2.0 mV), equivalence,
utilization 50.13%. The one miss:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.65477 ns (at most 0.5),
        u_replay.store_data_q[0][3]_reg/CLK at 3.563, mean 2.908;
        2 of 600 port registers over

The same registers read 0.447 ns at the typical corner and 0.326 ns at the
fast one, both within 0.5 ns.

The own checks on the base: ``ir-estimate`` passes on the new grid (VDD
8.6 mV, 0.72%; VSS 9.8 mV, 0.81%, at 197 mW, equal in ``run_6246215`` and this run),
``check-clock`` still misses the register spread (1.349 ns, 2.425 to
3.774 ns, mean 2.908 ns) and meets the SRAM lead (0.625 ns).

Cause
-----

``u_replay.store_data_q[0]`` hangs on the leaf buffers
``clkbuf_leaf_465`` to ``467``, which the tree stage fed by express branch 9
from ``clknet_3_1_1_clk_core_regs``: four ``sg13g2_buf_16`` repeaters down
x = 1,275 um from y = 1,051 to 242 um, 977 um in all. The tree stage
estimated the branch's end at 2.808 ns (its tap's arrival on the global
route, plus 0.45 ps a micron and 0.05 ns). On the extracted wires of the
final database, the tap arrives at 2.474 ns, the branch takes 0.949 ns, and
the leaf buffers' inputs arrive at 3.423 ns, 0.615 ns later than planned.

Read the same way for all 21 express branches (by hand in OpenROAD on the
final database with its slow SPEF; the commands are not part of the flow):

.. list-table::
   :header-rows: 1

   * - branches
     - delay a repeater, extracted
     - end against the plan
   * - 10 branches (1, 2, 4, 5, 7, 8, 9, 10, 11, 13); all run north to
       south across an SRAM column, and nine had a repeater planned inside a
       macro area
     - 0.17 to 0.29 ns
     - 0.36 to 0.63 ns late
   * - 11 branches (3, 6, 12, 14 to 21); two of them (6, 12) run across
       an SRAM column and had a repeater planned inside a macro area
     - 0.12 to 0.17 ns
     - 0.12 ns early to 0.21 ns late

The taps themselves arrive 0.07 ns earlier to 0.17 ns later on the final
database than on the tree stage's global route. The planner's 0.45 ps a
micron holds for the second group and not for the first. Why the first
group's repeaters are slower was not traced to the routed wires, which were
not read. The SRAM columns (x = 250 to 952 um and 1,032 to 1,735 um, y = 359
to 1,033 um) block Metal1 to Metal4, and Metal5 runs east to west, so a
north-to-south wire over a column has to detour or run against Metal5's
direction. The run of ``ed923da`` below tests the
grid change without the late-register branches, on the same placement.

Decision
--------

To tell the two changes apart, ``make signoff THREADS=8`` ran on
``ed923da`` (``4ad7f93`` without the late-register branches) from the tree
stage, on the same placement: the stages through placement have the same
inputs and were taken from this run's build. On the detailed route's
extraction ``u_replay.store_data_q[0][9]`` arrived at 3.712 ns against a
register mean of 2.909 ns, 0.80 ns after it, and the run was stopped in the
repair stage, which does not change the tree. The register spread read
1.473 ns there. Its leaf, ``clkbuf_leaf_466``, got no express branch in
that run, so on the tree stage's global route its port registers read no
more than the planner's 0.15 ns after the mean (the tree stage's log names
no branch that it could not plan). The neighbouring leaf ``clkbuf_leaf_467`` got one
from the same tap down the same column as branch 9 above
(``clknet_3_1_1_clk_core_regs``, 1,046 um, four repeaters), and its
registers came 0.53 ns after the mean.

The miss does not come from the late-register branches. With this
placement the tree stage both misjudges which port registers are late (on
its global route) and plans the branches down the SRAM columns too early;
with the placement of ``06fc5ba`` neither showed at sign-off. The flow went
back to the grid and tree of ``06fc5ba`` (commit ``bac5608``), whose run
signed off both revisions, with the ECO's ``RSZ-3006`` retry kept, while a
fourth change to the tree ran on the same placement: express branches
routed north to south only in columns clear of the SRAMs (``acf3bf9``,
runs/clock_spread.rst). Its run signed off both revisions
(runs/signoff_acf3bf9.rst), so the finer grid and the late-register
branches came back with it (commit ``d77c56a``), and the own IR estimate
passes (0.72%, 8.6 mV).
