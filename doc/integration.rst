Palette-PKT integration notes
=============================

``palette_pkt`` is delivered as one flat hardened block on IHP SG13G2 in three
revisions with the same outline, pins and clock tree. Release 1.0 has two
revisions with the same function: early samples use the base revision
``palette_pkt``, and production uses the ECO revision ``palette_pkt_eco``,
which is the routed base with cells added and resized to meet the tighter
hold and transition figures below. Release 1.1 adds the production revision
``palette_pkt_eco2``: the routed ``palette_pkt_eco`` with five instances
changed so that the acknowledge-only rule follows the interface document
(Upstream, Schedule; review finding RV-11), at the production targets. The
outline is 2,790 x 1,395 um, with the core inset by 9.6 um east and west and
7.56 um north and south. Signals route on Metal1 to Metal5, and the supply
grid uses Metal5 and TopMetal1. TopMetal2 is left entirely to the chip,
which runs its own supply straps and signal routing over the block on that
layer.

Every figure below names the run that produced it. Figures of
``palette_pkt_eco2`` come from the sign-off run of commit ``85eb0f4``
(runs/release_1.1.rst): one ``make signoff THREADS=8`` in a clean checkout,
which built all three revisions, their hand-off views, the three sign-off
runs and the own checks. That run rebuilt the two 1.0 revisions with the
figures below, which otherwise come from the sign-off run of commit
``56b7a5d`` (runs/signoff_56b7a5d.rst), whose flow is release 1.0's,
RTL frozen at ``ca3ec40``. Every revision is signed off at its own targets
and every own check passes (the end of this note). Figures from earlier
runs (``4362054``, ``4fb4227``, ``c632876``, ``06fc5ba``, ``acf3bf9``) are
named as such.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - hold uncertainty
     - maximum transition
     - constraints
     - sign-off configuration
   * - ``palette_pkt``
     - 0.04 ns
     - 1.2 ns
     - ``constraints/palette_pkt_{func,shift}.sdc``
     - ``signoff/palette_pkt.toml``
   * - ``palette_pkt_eco``
     - 0.06 ns
     - 0.8 ns
     - ``constraints/palette_pkt_eco_{func,shift}.sdc``
     - ``signoff/palette_pkt_eco.toml``
   * - ``palette_pkt_eco2``
     - 0.06 ns
     - 0.8 ns
     - ``constraints/palette_pkt_eco_{func,shift}.sdc``, as they are
     - ``signoff/palette_pkt_eco2.toml``

Both revisions are timed at the slow corner (1.08 V, 125 C) with 5% OCV and
0.22 ns of setup uncertainty, and for hold at the fast corner too. The ECO's
constraints read the base's files with the two figures set first, so every
other constraint is shared. ``palette_pkt_eco2`` uses the ECO's constraints
unchanged. The two 1.0 revisions implement the RTL in ``rtl/``; the 1.1
revision implements that RTL with the patch ``eco/ack_slot_rtl.patch``
applied, and is signed off against it and against the bench with
``eco/ack_slot_bench.patch``.

Views
-----

``make handoff`` writes the views of each revision to its own folder,
``build/handoff/palette_pkt/``, ``build/handoff/palette_pkt_eco/`` and
``build/handoff/palette_pkt_eco2/`` (the ``HANDOFF`` variable moves all
three). ``make signoff`` builds them beside the base's sign-off run. Each file name starts with the revision's name.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``REV.gds``
     - the full layout, including the SRAM macros' own layout
   * - ``REV.lef``
     - abstract with the outline, the signal pins, the TopMetal1 supply
       pins and obstructions on Metal1 to TopMetal1 (TopMetal2 stays free)
   * - ``REV_slow.lib``, ``REV_typ.lib``, ``REV_fast.lib``
     - timing model of the ``func`` mode at each corner
   * - ``REV.v``
     - netlist with the scan chains stitched, without fill cells
   * - ``REV_slow.spef``, ``REV_fast.spef``
     - the flow's extracted parasitics of the sign-off corners
   * - ``REV_typ.spef``
     - parasitics extracted at nominal RC for the typical model
   * - ``REV_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner, as
       the timing session read them
   * - ``views.sha256``
     - checksums of the files above

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded every view took the slow corner's
clock-to-output. The views are written from constraints without
``set_driving_cell``, so that the chip's own driver and wire take its place.
Nothing in these folders is committed.

Ports
-----

The port list, directions and clocks are given in the interface document
(Ports). The ECO changes no pin, which sign-off's ``frozen`` check confirms
for the pins, their order and the outline. The table comes from the closure
run's routed database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - inputs
     - outputs
     - layer
     - span along the edge
   * - east
     - ``pcs_rx_*``, ``pcs_tx_*``, ``clk_core``, ``rst_core_n``
     - 69
     - 33
     - Metal3
     - y = 128 to 879 um
   * - west
     - ``vid0_*``, ``vid1_*``
     - 2
     - 150
     - Metal3
     - y = 176 to 1,161 um
   * - north
     - ``eth_*``, ``ctl_*``
     - 78
     - 114
     - Metal2
     - x = 220 to 1,489 um
   * - south
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_*``, ``test_mode``
     - 21
     - 17
     - Metal2
     - x = 21 to 1,062 um

Port timing is the same in both revisions. In the ``func`` mode the budgets
are:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - output load
   * - PCS (``pcs_*``)
     - ``clk_core``
     - 2.6 ns
     - 2.9 ns
     - 10 fF
   * - video (``vid0_*``, ``vid1_*``)
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
     - 20 fF
   * - Ethernet and control (``eth_*``, ``ctl_*``)
     - ``clk_core``
     - 3.6 ns
     - 3.6 ns
     - 20 fF
   * - register ring (``ring_*``)
     - ``clk_ring``
     - 20 ns
     - 20 ns
     - 20 fF
   * - test (``scan_*``, ``test_mode``)
     - ``clk_core`` (``clk_ring`` for chain 7)
     - 3.6 ns
     - 3.6 ns
     - 20 fF

These are maximum delays. The minimum input and output delay is 0 ns on every
port. In the ``shift`` mode every port has 10 ns in and out against the
40 ns scan clock. The delays count from the mean clock arrival at the
block's registers, not from the clock pin, so the chip balances its
neighbours' registers to that mean. Sign-off drives every input with
``sg13g2_buf_4``, and every port has a buffer of its own beside the pin.

Clocks and resets
-----------------

``clk_core`` (7.30 ns) and ``clk_ring`` (50 ns) are asynchronous to each other
and enter on the east and south edges. The block contains its own clock trees,
which the ECO keeps. The insertion delay from the clock port to the register
clock pins at the slow corner was measured by ``make check-clock`` on the
base revision's database with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - register clock pins
     - minimum
     - mean
     - maximum
   * - ``clk_core``
     - 7,104
     - 2.677 ns
     - 2.965 ns
     - 3.633 ns
   * - ``clk_ring``
     - 125
     - 0.771 ns
     - 0.792 ns
     - 0.987 ns

The latest ``clk_core`` registers are ``u_reasm.launch_data_q`` bits
inside the block, which have no port path in ``func``. The port registers
lie within -0.236 to +0.264 ns of the mean at the slow corner on the flow's
extraction, and sign-off's ``clocks`` check found none over 0.5 ns at any
corner: the budgets below may be taken from the mean. The SRAM clock pins are
clocked 0.619 ns ahead of the register mean on
purpose (the plan, SRAM timing and the clock lead). They have no port path,
so the chip does not see the lead.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through synchronizers inside the block. They need no timing at the chip
beyond the minimum pulse width in the interface document (Reset).

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, both at 1.2 V nominal.
Its supply pins are its TopMetal1 straps, 2.5 um wide at a pitch of 37.8 um,
73 of each net over the whole core height. The first ``VSS`` strap is
centred at x = 43.465 um and each ``VDD`` strap lies 5 um east of its ``VSS``
strap (read from the feed points that ``make signoff-power`` wrote from this
grid). The power grid script sets them from the
macro positions, so the positions must be read from the abstract of the
delivered revision. The ECO adds no strap.

The chip is expected to run TopMetal2 straps east to west across the block
and to drop TopVia2 arrays wherever they cross a block strap of the same net.
The feed points assume a pair of 10 um TopMetal2 straps every 150 um, with
``VDD`` centred at y = 65 + 150k um and ``VSS`` 20 um further north. That
gives 9 crossings on each block strap and 657 feed points per net, listed in
``signoff/palette_pkt.power.toml``, which both sign-off configurations
include. ``make power-sources`` writes them again from a database, and
``make ir-estimate`` runs a static drop estimate with them.

.. list-table::
   :header-rows: 1

   * - revision, run
     - check
     - ``VDD``
     - ``VSS``
     - limit
   * - ``palette_pkt``
     - own estimate (200 mW, default activity)
     - 8.6 mV (0.72%)
     - 9.8 mV (0.81%)
     - 3%
   * - ``palette_pkt``
     - sign-off ``ir`` (workload power, typical)
     - 2.09 mV (0.17%)
     - 1.41 mV (0.12%)
     - 3%
   * - ``palette_pkt_eco``
     - sign-off ``ir`` (workload power, typical)
     - 2.07 mV (0.17%)
     - 1.40 mV (0.12%)
     - 3%
   * - ``palette_pkt_eco2``, run of ``85eb0f4``
     - sign-off ``ir`` (workload power, typical)
     - 2.07 mV (0.17%)
     - 1.40 mV (0.12%)
     - 3%

The own estimate uses OpenSTA's default switching activity instead of the
workload, so it shows the strength of the grid and does not replace the
sign-off figure. Its worst point on this grid lies at x = 2,368, y = 397 um
(8.6 mV at 200 mW, read from the estimate's voltage file in the run of
``56b7a5d``). On the earlier grid (TopMetal1 straps of 5 um
at 75.6 um, up to the run of ``06fc5ba``) it read 36.5 mV (3.04%) at
x = 2,384, y = 412 um, over the limit (runs/ir_estimate.rst).

Differences between the 1.0 revisions
-------------------------------------

The ECO starts from the base's routed database and its extracted parasitics.
It keeps the macros, the clock tree, the ports and pins and every cell that
it does not touch. It adds buffers and hold delay cells, resizes drivers, and
copies tie cells beside distant loads, and only the changed nets are routed
again. The frozen RTL is not changed, and sign-off proves the ECO's netlist
against the base's synthesized netlist and the RTL. At most 3% of the base's
instances, fill aside, may be touched, and the script stops once it would
pass that.

.. list-table::
   :header-rows: 1

   * - ECO-touched instances
     - sign-off's ``frozen`` figures (``make check-eco``)
     - the ECO script's count
   * - added
     - 281
     - 336 (281 buffers and delay cells, 55 antenna diodes)
   * - resized
     - 204
     - 204
   * - moved
     - 78
     - 78 (all of them resized)
   * - removed
     - 0
     - 0
   * - in all, of 40,803 base instances (limit 1,224)
     - 563 (1.38%)
     - 540 (1.32%)

Sign-off's count, which ``make check-eco`` holds to 3%, counts the moved
cells, which are resized ones, a second time and leaves out the diodes; the
script counts each instance once. Both are from the run of ``56b7a5d``.

Each revision is held to its own targets.

.. list-table::
   :header-rows: 1

   * - figure
     - ``palette_pkt``
     - ``palette_pkt_eco``
   * - worst setup slack, ``func``, slow corner
     - +0.087 ns
     - +0.278 ns
   * - worst hold slack, ``func``, fast corner
     - +0.050 ns (0.04 ns uncertainty)
     - +0.049 ns (0.06 ns uncertainty)
   * - transition at the slow corner
     - within 1.2 ns on every pin at every corner
     - within 0.8 ns on every pin at every corner
   * - port-register skew, ``clk_core``
     - within 0.5 ns at every corner
     - within 0.5 ns at every corner, on the same tree
   * - hold-buffer area
     - 2.65%
     - 2.76%
   * - routed utilization
     - 50.35%
     - 50.51%
   * - power at the workload, typical
     - 58.6 mW
     - 58.7 mW

A chip that moves from the base to the ECO revision takes the ECO's
Liberty, netlist and SPEF, since the buffers on long nets and the hold delay
cells change the delays inside the block. The ports' budgets and the pins
are the same.

Release 1.1: ``palette_pkt_eco2`` against ``palette_pkt_eco``
----------------------------------------------------------------

Function. In release 1.0 an acknowledge-only container goes out only while
no control offer and no Ethernet container is ready in any slot, so an
``UP_SCHEDULE`` that gives a waiting stream no slot holds an owed
acknowledge back for as long as that stream waits (RV-11). In release 1.1
it goes out whenever no container is ready for the current slot, and an
owed acknowledge leaves within 31 core cycles while ``pcs_tx`` is not
stalled (interface document, Upstream, Schedule). A chip that fills every
slot of the schedule sees no difference; one that leaves a stream without
a slot while it has traffic now gets its acknowledges. Ports, port timing,
registers and their reset values are unchanged.

Layout. The production layout is re-spun by an all-layer ECO, not by a new
implementation. The base holds no spare cells, so no metal-only change is
possible on it: every change needs new cells in the base layers. A base
that is to take a later change on metal alone would need spare gates
(inverters, NAND, NOR, AOI/OAI and multiplexers) and some spare flip-flops
spread over the core after global placement, with their inputs tied, and
room kept for them in the utilization. ``scripts/eco_patch.py`` derives the
patch by simulating the production database against the synthesized 1.1
RTL: one net of ``u_up`` takes a new driver. ``flow/eco2.tcl`` places the
new cells in free sites beside the logic they join, with every cell of the
production layout locked, routes only the changed nets again (incremental
global route, detailed route, antenna rounds, fill) and repairs only where
the production targets are missed; in the run of ``85eb0f4`` it needed no
sizing and no repair.

.. list-table::
   :header-rows: 1

   * - ECO-touched instances
     - sign-off's ``frozen`` figures (``make check-eco2``)
   * - added
     - 2 (an ``sg13g2_inv_1`` and an ``sg13g2_o21ai_1``)
   * - removed
     - 3 (an ``sg13g2_nor2b_1``, an ``sg13g2_a21oi_2`` and an
       ``sg13g2_buf_1``, listed under ``frozen.except``)
   * - resized
     - 0
   * - moved
     - 0
   * - in all, of 41,144 production instances (limit 41, 0.1%)
     - 5 (0.01%)
   * - nets routed again
     - 12 by sign-off's figure, which adds to the 7 that the script routed
       again the 3 nets of the removed cells and 2 neighbouring nets that
       the detailed router moved (runs/eco2_reroute_count.rst)

``palette_pkt_eco2`` keeps the ports, pins, pin order, outline, clock tree
and placement of ``palette_pkt_eco``, which sign-off's ``frozen`` check
confirms against the production database. Its logic is not held to the
production netlist, since the function changes; sign-off proves it
equivalent to the 1.1 RTL instead.

.. list-table::
   :header-rows: 1

   * - figure, run of ``85eb0f4``
     - ``palette_pkt_eco``
     - ``palette_pkt_eco2``
   * - worst setup slack, ``func``, slow corner
     - +0.278 ns
     - +0.164 ns
   * - worst hold slack, ``func``, slow and fast corner (0.06 ns uncertainty)
     - +0.098 ns, +0.049 ns
     - +0.098 ns, +0.049 ns
   * - scan shift, setup and hold
     - +2.112 ns, +0.049 ns
     - +2.112 ns, +0.049 ns
   * - transition (0.8 ns)
     - met on every pin at every corner (worst 0.751 ns)
     - the same (worst 0.751 ns, the same pin)
   * - hold-buffer area
     - 2.76% (1,379 cells)
     - 2.76% (1,379 cells)
   * - routed utilization
     - 50.51% (41,129 cells)
     - 50.51% (41,128 cells)
   * - power at the workload, typical
     - 58.72 mW
     - 58.72 mW

The worst setup path of ``palette_pkt_eco2`` runs through the new
``sg13g2_o21ai_1``, from ``u_up.u_eth_ingress.desc_head_q[0]`` to
``u_replay.send_q[4]``; the new cell takes 0.221 ns of a path of 29 cells
after the launching register, from an Ethernet descriptor compare through
the scheduler to the replay store's send pointer, which had at least
+0.278 ns in ``palette_pkt_eco``. A chip that moves from
``palette_pkt_eco`` to ``palette_pkt_eco2`` takes its Liberty, netlist,
SPEF and GDS; the abstract (apart from its name), pins and port budgets are
the same.

Speed grade: ``palette_pkt_150`` against ``palette_pkt_eco2``
-------------------------------------------------------------

``palette_pkt_150`` is meant to take the place of ``palette_pkt_eco2`` on a
chip whose core clock runs at 6.66 ns. It is not signed off yet (README,
Speed grade), so these notes describe the views of its second full run
(runs/grade150_second_full.rst, commit ``214b8fb``) for planning only. The outline, the signal
pins and their order, the supply pins on TopMetal1 and the layers are those
of the production revision. The grade's floorplan takes every signal pin's
layer and shape from the production layout
(``grade150/production_pins.txt``), and sign-off's ``frozen`` check found
ports, pins, pin order and outline equal to ``palette_pkt_eco2``'s final
database in that run, as in the first. The PIN sections of the two
abstracts written by ``make handoff`` (``palette_pkt_150.lef`` of that run
and ``palette_pkt_eco2.lef`` of the run of ``85eb0f4``) are equal line for
line (``diff``, 486 pins with the two supplies), and so are their size and
class.

What differs for the chip:

* The timing views are written at 6.66 ns from
  ``constraints/palette_pkt_150_{func,shift}.sdc``. The port budgets in
  nanoseconds are those of the production revision, so the neighbours keep
  their time and the block's side of each port has 0.64 ns less.
* The crossings between ``clk_core`` and ``clk_ring`` and the raw reset
  ports are bounded at 6.66 ns in both modes.
* The cells and their placement are the grade's own, so the netlist,
  parasitics, clock insertion (a register mean of 3.10 ns at the slow
  corner) and scan chain lengths differ, and the block carries 416 spare
  cells (the section below).

Spare cells of ``palette_pkt_150``
----------------------------------

The 150 MHz grade holds 416 spare cells in 32 groups, one in each tile of an
8 x 4 grid over the core (tiles of 346.3 x 344.9 um), the corridors of the
buffer array included. Each group is the same mix.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - count
   * - inverters
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 64, 32
   * - buffers
     - ``sg13g2_buf_2``
     - 32
   * - NAND gates
     - ``sg13g2_nand2_1``
     - 64
   * - NOR gates
     - ``sg13g2_nor2_1``
     - 64
   * - AOI gates
     - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 32, 32
   * - multiplexers
     - ``sg13g2_mux2_1``
     - 32
   * - scan flip-flops
     - ``sg13g2_sdfrbpq_1``
     - 64

Their names start with ``spare_COLUMN_ROW_``, counted from the south-west
tile. Gate inputs are tied low through the group's own tie cells and gate
outputs are open. The flip-flops run on ``clk_core`` with data tied low and
reset tied high, and they lengthen the ``clk_core`` scan chains (0 to 6) by
64 flip-flops in all, so the tester's chain lengths are those of the
grade's ``scan_chains.txt``. They add no port, pin or path that the chip
sees.

Later changes on this grade can be made in metal alone, by wiring spares
into the logic. Such a revision keeps every cell of the base layers in its
place, which sign-off's ``frozen`` check proves with
``keep = ["base_layers"]`` against the grade's routed database, and the
chip then takes new metal and via masks only.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - result
   * - one ``make signoff THREADS=8`` in a clean checkout of ``85eb0f4``
       with an empty build folder, 165 minutes (runs/release_1.1.rst)
     - ``palette_pkt``
     - SIGNOFF PASS (29 checks), the figures of the run of ``56b7a5d``
   * - the same run
     - ``palette_pkt_eco``
     - SIGNOFF PASS (30 checks, ``frozen`` among them); ``make check-eco``
       PASS; figures equal to the run of ``56b7a5d``
   * - the same run
     - ``palette_pkt_eco2``
     - SIGNOFF PASS (31 checks, ``frozen`` and ``faults`` among them);
       ``make check-eco2`` PASS (5 touched instances, limit 41)
   * - ``make handoff`` in the same run
     - all three
     - every view written (GDS, LEF, Liberty at three corners, netlist,
       SPEF at three corners, SDC for each mode and corner), with
       checksums in ``views.sha256``
   * - ``make own-checks`` in the same run
     - ``palette_pkt``
     - PASS, every check (register spread 0.956 ns against the plan's
       1.0 ns)
   * - ``signoff run --release`` on the same build, each revision in an
       output folder of its own
     - all three
     - SIGNOFF PASS for each (30, 31 and 32 checks, ``record`` 20 of
       20 in each); the kit's extra DRC rules left out by sign-off for a
       design of over 10,000 cells
   * - one ``make signoff THREADS=8`` in a clean checkout of ``56b7a5d``
       (runs/signoff_56b7a5d.rst), and the second of ``5d9891f``
       (runs/release_1.0.rst)
     - ``palette_pkt``, ``palette_pkt_eco``
     - SIGNOFF PASS for both, every own check passing, with the figures
       of this note

The typical Liberty views and SPEF were written but not compared with any
other timing. No view was read back by a chip-level tool, and the abstract
was not checked against the GDS. The abstracts of ``palette_pkt_eco2`` and
``palette_pkt_eco`` from the run of ``85eb0f4`` are equal once the
revision's name is replaced in both (``diff``), and sign-off's ``frozen``
check found the ports, pins, pin order and outline unchanged.

Open items
----------

None in ``signoff/pending``. The register spread meets the plan's 1.0 ns
by 44 ps and the base's worst setup slack is +0.087 ns (README, Closed and
open). For ``palette_pkt_eco2``: the bench does not time acknowledges owed
by containers discarded after a core reset or after ``CONTROL.SEQ_LOAD``
(RV-13), it rejects two behaviours that the interface document allows
(RV-16, RV-17; doc/design_review.rst), and the change cost 0.114 ns of the
production revision's setup margin (+0.278 to +0.164 ns).
