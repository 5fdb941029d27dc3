Closure trials on the first-pass RTL
====================================

These runs tried the closure changes to the flow on the RTL of the first
full pass (``4f76850``) before the last RTL change, each from a database of
the stage before it. They ran with 4 to 8 threads, so their figures are
not reproduced exactly by a run with another thread count. Their databases
are not kept.

Clock gates
-----------

Flat synthesis gives one ``sg13g2_slgcp_1`` to each enable. On the placed
database the largest gates drive 480 registers over 352 x 287 um, and the
four control egress entries 73 registers over up to 740 x 344 um. The tree
builder hung a branch several levels deep below each gate and inserted delay
buffers at the root of the free registers to match it, which spread the
register arrivals over 1.56 ns in the first full pass.

Each gate is now copied for every group of at most eight of its registers,
split by location, and each copy stands at the centre of its group. The tree
stage then moves each gate's clock pin up its branch as before.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement estimate
     - first full pass
     - gate copies
     - gate copies and port stages
   * - clock gates
     - 134
     - 616 (482 copies)
     - 616 (482 copies)
   * - gates moved up their branch
     - not recorded
     - 471
     - 419
   * - mean register arrival
     - not recorded
     - 3.348 ns
     - 3.446 ns
   * - register spread
     - 1.556 ns (extracted, sign-off run)
     - 0.818 ns
     - 0.867 ns
   * - SRAM lead
     - 0.713 ns (extracted)
     - 0.829 ns
     - 0.823 ns

On the database with gate copies, the registers on port paths lay 0.43 ns
before to 0.07 ns after the mean; the late control egress and replay store
registers of the first pass (0.588 ns) were no longer late. The earliest
ones are output registers of the Ethernet master.

Port stages
-----------

The pin placer put the four north interfaces over the same 450 um of edge,
and the port registers of the PCS receive path stood up to 1,700 um from
their pins. Each interface now takes a stretch of its edge of its own, and
its port registers are held beside their pins while the logic is placed.
Extent of each interface's pins and of the registers on its port paths
after placement, in um:

.. list-table::
   :header-rows: 1

   * - interface
     - pins before
     - registers before
     - pins after
     - registers after
   * - ``vid0``
     - y 831 to 1,115
     - x 10 to 210
     - y 894 to 1,163
     - x 11 to 177
   * - ``eth_dn``
     - x 1,043 to 1,449
     - x 1,050 to 1,500, y 1,108 to 1,380
     - x 234 to 412
     - x 222 to 456, y 1,251 to 1,383
   * - ``ctl_dn``
     - x 1,036 to 1,485
     - x 1,077 to 1,756, y 265 to 1,176
     - x 489 to 580
     - x 479 to 961, y 1,278 to 1,383
   * - ``pcs_rx``
     - y 184 to 1,062
     - x 1,076 to 2,740
     - y 575 to 835
     - x 2,746 to 2,763
   * - ``pcs_tx``
     - y 138 to 503
     - x 2,097 to 2,442
     - y 319 to 451
     - x 2,036 to 2,763

Registers reached from an input port through logic (the far end of a
``tready`` enable, for example) are counted too, which is why some extents
stay wide. Setup at placement read +0.34 ns against +0.26 ns before.

Slew after global routing
-------------------------

The trial with gate copies read 656 pins over their slew limit after global
routing. 562 of them were ``SCE`` pins of the gate copies, at 3.75 ns, and
most of the rest the scan enable tree's buffers. ``scan_en`` and
``test_mode`` are held at 0 by case analysis in ``func``, and the resizer
leaves a constant net alone, so the scan enable tree built at placement was
never repaired for the loads that later stages hung on it. The first pass's
537 pins over the limit can't be read again (its database is gone), but its
flow had the same gap. Electrical repair now lifts the case analysis on both
ports while it runs, and runs once more after hold repair, whose buffers
load the repaired nets again. After the change the second repair at global
route found 4 slew violations.

Antenna
-------

The net ``u_egress.g_read[0].read_capture_q[0]`` ran 290 um on Metal2 from
its register straight down to the scan input of a register in another
corridor. Its gate ratio stayed at 257 and 256.6 against 200 through the
last two of three rounds, though each round put a diode beside that gate. A buffer beside the
gate leaves it only the short wire from the buffer. The repair stage now
buffers every gate that the detailed-route rounds left; in the trial one
buffer cleared it.

Repair after detailed routing
-----------------------------

The repair stage ran on the detailed route of the trial with gate copies
(its global route came before the electrical repair of the scan trees), with
the flow's extraction at +11% RC for the slow corner and -11% for the fast
one.

In its first form the stage read only the extracted parasitics. The resizer
then took every net it changed as bare: ``repair_timing`` reported the worst
setup slack going from -0.489 to +0.055 ns after resizing nine cells, and the
routed and extracted result read -0.65 ns. In the second form the global
route was estimated first and the extracted parasitics read over it, so that
a changed net is estimated from the global route.

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - after detailed routing
     - after the repair stage
   * - setup worst slack, slow
     - -0.489 ns (-28.66 ns in all)
     - +0.05 ns
   * - hold worst slack, slow and fast
     - -0.161 ns, -0.146 ns
     - +0.02 ns
   * - pins over their slew limit, slow
     - 1,011
     - 50
   * - pins over their capacitance limit
     - 10
     - 5
   * - nets with an antenna violation
     - 1
     - 0
   * - nets routed again
     -
     - 920

The stage inserted 199 buffers for slew and 12 for hold, and one buffer
beside the gate that the antenna rounds had left. Its own reroute left 17
antenna nets, of which one diode round left one and one buffer round none.
Of the 50 pins still over their slew limit, 39 were already over it in the
resizer's own view after its repair, among them the replay store's shared
write-data nets, which run 576 um along the macro row; the rest went over
once routed.

A third session on the repaired database showed two more faults of the
global-route estimate. ``repair_design`` stopped with RSZ-0074 (a route to 7
of 8 pins) on a net that had gained diodes after its route, also after a
full new global route. With the placement estimate in its place and 30%
margin on slew and capacitance, the resizer cleared every violation in its
own view with 96 buffers, the replay store's write data included. The stage
now uses that estimate and margin.

Repair stage without buffering
------------------------------

After the closure run (runs/signoff_closure.rst), the repair stage ran again on that
run's detailed route, with its setup repair held to sizing, pin swaps,
cloning and buffer removal, and with the flow's extraction scaling only the
capacitance (1.12 and 0.88), as sign-off does. Its antenna rounds were still
diode, buffer, buffer. The shift-mode hold repair was not in this trial.
Figures of the flow's final stage, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - closure run
     - trial
   * - worst setup slack
     - -0.90 ns (counter 13, bit 11)
     - -0.11 ns (counter 14, bit 7, the endpoint that read -0.37 ns before
       the stage); every other endpoint +0.01 ns or more
   * - worst hold slack in ``func``
     - +0.04 ns
     - +0.04 ns
   * - antenna nets after the rounds
     - 1
     - 0 (4 buffers)
   * - SRAM pins over their slew limit
     - 8
     - 8, the same nets

The Ethernet pair's read address and enables are driven by a buffer in the
north strip over about 450 um to pins on the corridor side of the macros,
which the repairs did not buffer; they are not registered at the macro pins
as the corridor registers are. The sign-off command was not run on the
trial.

Clock tree without subtrees below the gate copies
-------------------------------------------------

The closure run's area had grown by 71,540 um2 over the first pass, to a
routed utilization of 53.30%. Of its 920,817 um2 of cells, 126,000 um2 were
2,782 clock buffers, all ``sg13g2_buf_16`` (``CTS-0051 Sink buffer is
sg13g2_buf_16``). The tree builder had treated each of the 616 gate copies'
nets as a clock of its own (``CTS-0010 Clock net
"u_rx.bank1_clock_copy31" has 8 sinks``) and hung a parent and two leaf
buffers below nearly every copy, about 1,850 buffers. That depth also made the
gated registers late: 535 of the 616 gates then had to move up the tree. The
closure run's worst setup path (counter 13) runs through two hold cells,
``hold17656`` and ``hold17657``, on the counter's own carry logic. In that
run's final database the hold paths through them (``count[0]`` to
``count[2]`` and on) have 0.62 ns of slack at the fast corner, so they were
inserted at an earlier stage against a skew between the counter's gate copies
that the routed tree no longer has.

Each trial ran the tree stage on the closure run's placement (4 threads):
``-clk_nets`` limited to the two root nets, so no copy gets a subtree;
``-sink_clustering_buffer sg13g2_buf_4``; the trunk buffered every 100, 200 or
300 um. Without a subtree a copy of ``sg13g2_slgcp_1`` drives its eight
registers itself, at 0.53 ns of slew at the slow corner, which would break
sign-off's 150 ps at typical, so the last trial puts one ``sg13g2_buf_4``
below each copy. It also buffers the 222 SRAM input nets whose driver stands
more than 150 um from the pins (below). Figures at the end of the tree stage
(placement estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - trial
     - cell area
     - mean arrival
     - spread
     - setup / hold
     - hold buffers
   * - closure run
     - 887,211 um2
     - 3.511 ns
     - 1.129 ns
     - +0.023 / -0.038 ns
     - 1,382
   * - sink buffer buf_4 only
     - 867,445 um2
     - 3.438 ns
     - 0.945 ns
     - 0.000 / -0.034 ns
     - 1,142
   * - root nets only, 100 um
     - 792,354 um2
     - 3.143 ns
     - 0.815 ns
     - +0.066 / -0.029 ns
     - 583
   * - root nets, buf_4 leaves, 100 um
     - 771,766 um2
     - 3.158 ns
     - 0.824 ns
     - +0.155 / +0.049 ns
     - 533
   * - same, 200 um
     - 766,256 um2
     - 2.961 ns
     - 0.830 ns
     - -0.011 / +0.050 ns
     - 446
   * - same, 300 um
     - 769,629 um2
     - 2.774 ns
     - 1.001 ns
     - +0.169 / +0.050 ns
     - 750
   * - 200 um, buffer below each copy, SRAM input buffers
     - 777,432 um2
     - 2.974 ns
     - 0.754 ns
     - +0.038 / +0.048 ns
     - 458

The flow takes the last: 110,000 um2 less area than the closure run at this
stage, and a third of its hold buffers. Global routing of the 200 um trial
read setup -0.264 ns (clock-gate enables of ``u_reasm.g_video[1]``, whose
copies' CLK pins are early) and fast hold -0.028 ns after the fast-only
session; the scan data pins of neighbouring registers on different branches
bind hold.

Of the 3,519 SRAM input pins of the closure run's placement, 281 had their
driver more than 150 um away. The Ethernet pair's read address and enables,
which broke the SRAMs' own 0.595 ns, are among them: their driver stands in
the north strip, and the route to the corridor side of the macros ran to
about 240 fF. The placement and global-route estimates follow the pins, not
that detour, so no repair saw the miss until extraction, and the resizer
estimates a net again from its pins before it repairs it. A buffer at the
pins' centre now drives each such group on a short net.

Global routing of the last trial read fast hold -0.53 ns at ``u_reasm.pair_data_q[207]_reg/D``
and its neighbours: a ``buf_4`` leaf took 0.72 ns at the fast corner to
drive the long wire to a buffer that ``buffer_far_sinks`` had put beside
corridor registers 170 um away, and the hold repair stopped at -0.07 ns
(RSZ-0064). The tree builder had placed such leaves outside the corridors.
A leaf whose registers all stand far away now moves back to their centre
(38 leaves), and a leaf that still drives a far group becomes ``buf_16``
(62 groups remain). With that, global routing read setup -0.238 ns (the
``u_reasm.u_vid1`` pair's ``B_MEN``) and hold +0.141 ns at slow, but
-0.25 ns at fast after the fast-only session. Legalization after each repair
had moved cells by up to 173 um, clock buffers among them, so the tree's cells
(2,503) are now held in place (FIRM) from the end of the tree stage. That last
change went into the full run without a trial of its own.

Run on e6b80da, stopped in detailed routing
--------------------------------------------

``make signoff`` on a clean checkout of ``e6b80da`` (8 threads) reached
detailed routing and was stopped there, since its global route showed two
faults that the next run had to carry fixed. Figures of its stages:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow / fast
     - notes
   * - tree (placement estimate)
     - +0.011 ns
     - +0.050 / +0.049 ns
     - spread 0.754 ns, mean 2.971 ns, 486 hold buffers, 2,503 tree cells held
   * - global route, both corners
     - -0.342 ns
     - +0.075 / -0.208 ns
     - worst setup at the ``u_vid1`` pair's ``B_MEN``; no overflow
   * - global route, fast corner alone
     - not timed
     - fast +0.043 ns
     - a fresh route read fast hold -0.66 ns, repaired with 220 cells

A session that routed the saved database again at the slow corner read setup
-4.431 ns at ``u_reasm.u_vid1_lo.u_macro/B_MEN``: the fast-only pass had put
seven delay cells (``hold17931`` to ``hold17937``) in series on that
read-enable path, which the SRAM's input hold also binds, since at the fast
corner alone nothing protects setup. The second hold pass now loads both
corners.

The same session read the register arrivals on global-route wires from
2.124 to 3.549 ns (mean 2.463 ns), against 0.754 ns of spread on placement
wires. The late registers hang on leaves whose parent, ``clkbuf_7_13__f``,
stands at y = 1,047 um, north of the west macro column, while its four
leaves stand 500 to 730 um further south: the builder's branch points fell
in the macro column and were legalized beyond it. The leaf
``clkbuf_leaf_476`` took 0.864 ns there. The builder also clustered the
gates' clock pins four at a time over up to 1,406 um (``CTS-0029``), which
left a gate's clock pin at 0.68 ns of slew. The tree stage now clusters the
gates by the registers' rule (8 pins, 100 um), cuts every clock wire over
500 um (``repair_clock_nets -max_wire_length 500``, before the branches are
balanced and again after the SRAM joins), and moves a gate up its branch
only to a net driven from within 300 um. On placement wires those changes
read a spread of 1.017 ns and a mean of 2.850 ns in a trial, 0.26 ns more
spread than without them, but no wire that the global route can stretch to
0.86 ns. The resizer's own limit for clock wires had been 1,471 um
(``RSZ-0058``), which left those wires alone.

Run on 9e9fb34, stopped in detailed routing
--------------------------------------------

``make signoff`` on a clean checkout of ``9e9fb34`` read, on global-route
wires, setup +0.005 ns and hold +0.084 ns at the slow corner after the first
session, and after the second hold pass (both corners, fresh route) setup
-0.340 ns and fast hold -0.142 ns, at ``u_reasm.pair_data_q[138]_reg/D``,
which the resizer could not mend (RSZ-0064). The global route had no
overflow. The detailed router then stopped:

.. code-block:: text

   [ERROR DRT-0222] Pin max_length17059/X is not visited by any guide
   [ERROR DRT-0222] Pin wire17062/X is not visited by any guide

Five buffers that ``repair_clock_nets`` had put on long clock wires were left
without a load once gates moved up and SRAM buffers joined other nets. The
tree stage now removes clock buffers without a load, and the buffers above
them in turn (six on that run's tree database). The run went on in the same
build folder from the tree stage, after the checkout had moved to
``4362054``, which changes only the tree stage and this record.

Branch buffers moved to their fanout (trial after the sign-off run)
-------------------------------------------------------------------

After the sign-off run of ``4362054`` (runs/signoff.rst as of ``c162897``), one trial moved every tree buffer
whose fanout's centre lay more than 300 um away to that centre, right after
the tree was built and before the clock wires were cut (49 buffers), on the
run's placement with 4 threads. Register arrivals on a fresh global route at
the slow corner, against the run's own tree stage read the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - run's tree
     - trial
   * - register arrivals (min, mean, max)
     - 2.372, 2.847, 4.320 ns
     - 2.368, 2.924, 4.251 ns
   * - ``u_egress.g_master[1].g_entry[1].keep_q[2]`` (worst port register at
       sign-off)
     - 3.778 ns (+0.93 ns from the mean)
     - 3.311 ns (+0.39 ns)
   * - spread on placement wires
     - 1.017 ns
     - 0.849 ns

The west-edge port registers come within the 0.5 ns window on these wires.
The latest registers on the global route are the corridor registers of the
Ethernet pair (``u_reasm.pair_data_q[235]`` to ``[239]``), which the
extracted sign-off run did not show as late, so the global-route figures are
not a sign-off estimate. The change was not taken into the flow in this
session, and no later stage ran on the trial.

Second repair round on the base (trial after the sign-off run)
---------------------------------------------------------------

The ECO script (``flow/eco.tcl`` of ``4fb4227``) ran once more on the base
revision's final database with the base's own constraints
(``constraints/palette_pkt_func.sdc``: 1.2 ns, 0.04 ns), 6 threads, into a
scratch folder, and its result was extracted by ``flow/extract.tcl``. The
round started from the 26 pins over 1.2 ns that sign-off had found, mended
14 nets on their extracted values (drivers resized or buffered), touched 35
cells (24 added, 3 resized, 8 diodes) and routed the changed nets again
with no antenna violation left, in 821 s. On its own extraction at the slow
corner:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - after the trial round
   * - pins over 1.2 ns
     - 26 (sign-off)
     - 0
   * - worst setup slack
     - +0.036 ns (sign-off)
     - +0.05 ns
   * - worst hold slack
     - +0.165 ns (sign-off)
     - +0.18 ns

This is the fix for the base's open transition item: a repair round on
extracted values after the repair stage. It is not yet a stage of the base
flow, and sign-off did not run on the trial's result.

Both fixes as flow stages (commit ``143a1ba``)
-----------------------------------------------

The two trials above became flow steps: ``flow/cts.tcl`` moves every tree
buffer whose loads' centre lies over 300 um away to that centre right after
the tree is built, and the base flow runs ``flow/eco.tcl`` with its own
constraints as the stage ``repair2`` after ``repair`` (cells counted
against ``8_repair.odb``). Before the full run reached them, each was run
from the databases of the run on ``4362054`` with 3 threads into a scratch
folder:

* The tree stage of ``143a1ba`` on that run's placement (the full run's
  placement was byte-identical) moved 49 buffers and gave the same figures
  as the trial above at every line of its log that reports the tree
  (free-register mean 2.922 ns, 616 gates).
* ``repair2`` on that run's ``8_repair.odb`` and its extraction started from
  the same 26 pins over 1.2 ns, repaired 12 nets in the first and 2 in the
  second pass on extracted values, touched 35 cells (24 buffers, 3 resized,
  8 diodes), routed 51 nets again with one antenna round and no violation
  left, in 1,322 s. Its own figures at the start: setup +0.036 ns, hold
  +0.165 ns slow and +0.019 ns fast, the same as that run's sign-off.

The figures of the full run are in the next section.

Run on 143a1ba: branch buffers moved, second repair round
---------------------------------------------------------

``make signoff THREADS=8`` on a clean checkout of ``143a1ba`` (run
directory of its own, 8 flow threads, base sign-off on 7 cores beside the
ECO build). Base flow 4,679 s by its stage records (placement 410, tree 260, global
route 390, detailed route 1,437, repair 1,366, second repair round 672,
final and GDS 57).

Base revision: SIGNOFF FAIL (26 checks passing, DRC, LVS, IR, antenna and
equivalence among them):

* electrical: no pin over any limit; the check failed only on the pending
  row of the last run's 26 slew pins, under which nothing failed any more.
  The second repair round started from 27 pins over 1.2 ns on its own
  extraction and touched 30 cells.
* slack: setup -0.023 ns at the slow corner on 2 of 15,793 endpoints,
  ``vid0_tready`` to ``u_egress.g_master[0].out_data_q[11]``. The path
  holds two delay cells of the hold repair (0.64 and 0.67 ns), one right
  behind the input port, which every path from that port shares.
* clocks: port-register skew 0.673 ns against 0.5 ns on 5 of 600 port
  registers, worst ``u_egress.g_master[1].count_q[1]`` at 3.633 ns against
  a mean of 2.960 ns (1.119 ns on 7 registers in the run before).

The flow's own figures agreed: setup -0.027 ns at the start of the second
round on its extraction, which repairs transition and hold but not setup.
The ECO revision on this base failed the same setup path (-0.019 ns) and
port-register skew (0.647 ns on 4 registers); everything else passed,
frozen 6 of 6 among it, and ``check-eco`` counted 587 touched instances
(1.45%). Own checks: register spread 1.352 ns (2.510 to 3.862 ns) against
the plan's 1.0 ns, IR estimate with default activity 3.04% on VDD (the same
36.5 mV as before), everything else passing; utilization 50.09%, hold
buffers 2.38%.

The clock trace of ``count_q[0]`` on the routed wires shows the cause of the
remaining skew: from the root buffer at the die's centre its branch runs
through the builder's levels 1 to 6, which step back and forth along the
centre row between x = 566 and 1,032 um (1.3 ns for no net distance), before
it turns south-west (2.587 ns at level 6, 3.640 ns at the registers). A
straight buffered route from the centre to those registers would take about
0.45 ps a micron. That led to the express branches of ``149ab49``.
