Palette-PKT integration notes
=============================

``palette_pkt`` is delivered as one flat hardened block on IHP SG13G2 in two
revisions with the same function, outline, pins and clock tree. Early samples
use the base revision ``palette_pkt``. Production uses the ECO revision
``palette_pkt_eco``, which is the routed base with cells added and resized to
meet the tighter hold and transition figures below. The outline is 2,790 x
1,395 um, with the core inset by 9.6 um east and west and 7.56 um north and
south. Signals route on Metal1 to Metal5, and the supply grid uses Metal5 and
TopMetal1. TopMetal2 is left entirely to the chip, which runs its own supply
straps and signal routing over the block on that layer.

Every figure below names the run that produced it. Unless it says otherwise,
it comes from the last sign-off run (runs/signoff.rst): the base revision
built by ``make signoff`` on commit ``4362054`` and the ECO revision built
on that base on commit ``4fb4227``, RTL frozen at ``ca3ec40``. Neither
revision is signed off; what is open is listed at the end.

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

Both revisions are timed at the slow corner (1.08 V, 125 C) with 5% OCV and
0.22 ns of setup uncertainty, and for hold at the fast corner too. The ECO's
constraints read the base's files with the two figures set first, so every
other constraint is shared.

Views
-----

``make handoff`` writes the views of each revision to its own folder,
``build/handoff/palette_pkt/`` and ``build/handoff/palette_pkt_eco/`` (the
``HANDOFF`` variable moves both). ``make signoff`` builds them after the
base's sign-off run. Each file name starts with the revision's name.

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
     - 2.468 ns
     - 2.923 ns
     - 4.153 ns
   * - ``clk_ring``
     - 125
     - 0.795 ns
     - 0.823 ns
     - 1.024 ns

The latest ``clk_core`` registers are the entries of the second video
egress at the west edge, and 7 of them are port registers more than 0.5 ns
from the mean, which sign-off fails (see Open items). The SRAM clock pins are
clocked 0.615 ns ahead of the register mean on
purpose (the plan, SRAM timing and the clock lead). They have no port path,
so the chip does not see the lead.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through synchronizers inside the block. They need no timing at the chip
beyond the minimum pulse width in the interface document (Reset).

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, both at 1.2 V nominal.
Its supply pins are its TopMetal1 straps, 5 um wide at a pitch of 75.6 um,
36 of each net over the whole core height. On the closure run's database the
first ``VSS`` strap is centred at x = 77.515 um and each ``VDD`` strap lies
10 um east of its ``VSS`` strap. The power grid script sets them from the
macro positions, so the positions must be read from the abstract of the
delivered revision. The ECO adds no strap.

The chip is expected to run TopMetal2 straps east to west across the block
and to drop TopVia2 arrays wherever they cross a block strap of the same net.
The feed points assume a pair of 10 um TopMetal2 straps every 150 um, with
``VDD`` centred at y = 65 + 150k um and ``VSS`` 20 um further north. That
gives 9 crossings on each block strap and 324 feed points per net, listed in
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
     - own estimate (195 mW, default activity)
     - 36.5 mV (3.04%, over the limit)
     - 16.4 mV (1.37%)
     - 3%
   * - ``palette_pkt``
     - sign-off ``ir`` (workload power, typical)
     - 2.40 mV (0.20%)
     - 1.54 mV (0.13%)
     - 3%
   * - ``palette_pkt_eco``
     - sign-off ``ir`` (workload power, typical)
     - 2.38 mV (0.20%)
     - 1.55 mV (0.13%)
     - 3%

The own estimate uses OpenSTA's default switching activity instead of the
workload, so it shows the strength of the grid and does not replace the
sign-off figure. Its worst point lies in the row north of the west macro
column, where the clock tree's branch buffers were legalized side by side.

Differences between the revisions
---------------------------------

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

   * - ECO-touched instances, by the ECO script's count
     - count
   * - added
     - 350 (293 buffers and delay cells, 57 antenna diodes)
   * - resized
     - 219
   * - moved
     - 90 (all of them resized)
   * - removed
     - 0
   * - in all, of 40,158 base instances (limit 1,204)
     - 569 (1.42%)

Sign-off's count from its ``frozen`` figures, which ``make check-eco`` holds
to 3%, is 602 (1.50%): 293 added, 219 resized and 90 moved. It counts the
moved cells, which are resized ones, a second time, and leaves out the 57
diodes.

Each revision is held to its own targets.

.. list-table::
   :header-rows: 1

   * - figure
     - ``palette_pkt``
     - ``palette_pkt_eco``
   * - worst setup slack, ``func``, slow corner
     - +0.036 ns
     - +0.191 ns
   * - worst hold slack, ``func``, fast corner
     - +0.019 ns (0.04 ns uncertainty)
     - +0.039 ns (0.06 ns uncertainty)
   * - worst hold slack, ``shift``, fast corner
     - +0.019 ns
     - +0.039 ns
   * - transition at the slow corner
     - 1.532 ns worst against 1.2 ns, 26 pins over (open)
     - within 0.8 ns on every pin at every corner
   * - port-register skew, ``clk_core``, slow corner
     - 1.119 ns against 0.5 ns, 7 of 600 registers (open)
     - 1.182 ns, the same 7 registers (open)
   * - hold-buffer area
     - 1.85%
     - 1.96%
   * - routed utilization
     - 49.99%
     - 50.14%
   * - power at the workload, typical
     - 55.0 mW
     - 55.1 mW

The skew miss is the same in both revisions, on the clock tree that the ECO
keeps. A chip that moves from the base to the ECO revision takes the ECO's
Liberty, netlist and SPEF, since the buffers on long nets and the hold delay
cells change the delays inside the block. The ports' budgets and the pins
are the same.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - result
   * - ``make signoff`` on ``4362054`` (runs/signoff.rst)
     - ``palette_pkt``
     - SIGNOFF FAIL on clocks (port-register skew) and on three pending
       rows of the closure run that no longer failed; electrical open;
       with the rows brought up to date, a run of the four affected checks
       read antenna and slack PASS, clocks and electrical OPEN
   * - ``make eco handoff``, ``make signoff-eco``, ``make check-eco`` on
       ``4fb4227``, on that base (runs/signoff.rst)
     - ``palette_pkt_eco``
     - SIGNOFF FAIL on clocks alone (port-register skew); 29 checks passed, among them frozen (6 of 6), electrical at 0.8 ns, slack with 0.06 ns hold uncertainty, DRC, LVS and IR drop; ``make check-eco`` passed
   * - ``make handoff`` in the same run
     - both
     - every view written, with checksums in ``views.sha256``
   * - ECO trial on the closure run's database (runs/eco_closure_base.rst)
     - ``palette_pkt_eco``
     - the trial that set the ECO script's repair on extracted values

The ECO revision was not built by one ``make signoff`` of one commit from a
clean checkout: the base was, and the ECO targets ran afterwards on its build
at a later commit that changes no base input. The typical Liberty views and
SPEF were written but not compared with any other timing. No view was read
back by a chip-level tool, and the abstract was not checked against the GDS.

Open items
----------

Both revisions miss the port-register skew: the entries of the second video
egress at the west edge hang on a branch that runs from a clock buffer
legalized north of the west macro column, 1.1 ns later than the mean at the
slow corner. The base revision also misses the 1.2 ns transition limit on 26
pins of 10 nets that its repair stage routed again. ``signoff/pending`` lists
both with their figures.
