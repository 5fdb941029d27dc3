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

After the closure run (runs/signoff.rst), the repair stage ran again on that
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
