Palette-PKT integration notes
=============================

``palette_pkt`` is delivered as one flat hardened block on IHP SG13G2. Its
outline is 2,790 x 1,395 um, with the core inset by 9.6 um east and west and
7.56 um north and south.
Signals route on Metal1 to Metal5, and the supply grid uses Metal5 and
TopMetal1. TopMetal2 is left entirely to the chip, which runs its own supply
straps and signal routing over the block on that layer.

Ports
-----

Every signal pin lies on the block's edge. The port list, directions and
clocks are given in the interface document, and the input and output delay
budgets in the plan's table of interfaces. The figures below come from the
routed database of the first full pass on the final outline (runs/signoff_first_pass.rst).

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
     - y = 128 to 1,062 um
   * - west
     - ``vid0_*``, ``vid1_*``
     - 2
     - 150
     - Metal3
     - y = 268 to 1,115 um
   * - north
     - ``eth_*``, ``ctl_*``
     - 78
     - 114
     - Metal2
     - x = 1,031 to 1,489 um
   * - south
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_*``, ``test_mode``
     - 21
     - 17
     - Metal2
     - x = 21 to 1,062 um

Every port has a buffer of its own beside the pin, so an input presents one
buffer's load to the chip. The budgets assume a driver no
weaker than ``sg13g2_buf_4`` and a load of 10 fF on the PCS outputs and 20 fF
on every other output.

Clocks and resets
-----------------

``clk_core`` (7.30 ns) and ``clk_ring`` (50 ns) are asynchronous to each other
and enter on the east and south edges. The block contains its own clock trees.
Port budgets count from the mean clock arrival at the block's registers, so
the chip must balance its neighbours' registers to that mean and not to the
clock pin. The table gives the insertion delay from the clock port to the
register clock pins at the slow corner, measured by ``scripts/check_clock.tcl``
on the routed database of the first full pass with its extracted parasitics
(runs/signoff_first_pass.rst). The fast corner was not measured on that database.

.. list-table::
   :header-rows: 1

   * - clock
     - minimum
     - mean
     - maximum
   * - ``clk_core``
     - 2.625 ns
     - 3.256 ns
     - 4.181 ns
   * - ``clk_ring``
     - 0.764 ns
     - 0.777 ns
     - 0.879 ns

The SRAM clock pins are clocked ahead of the register mean on purpose (the
plan, SRAM timing and the clock lead). They have no port path, so the chip
does not see the lead.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through synchronizers inside the block. They need no timing at the chip
beyond the minimum pulse width in the interface document.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, both at 1.2 V nominal.
Its supply pins are its TopMetal1 straps, which run north to south over the
whole core height (y = 7.56 to 1,387.4 um).

.. list-table::
   :header-rows: 1

   * - net
     - width
     - pitch
     - first centre
     - count
   * - ``VSS``
     - 5 um
     - 75.6 um
     - x = 62.635 um
     - 36
   * - ``VDD``
     - 5 um
     - 75.6 um
     - x = 72.635 um
     - 36

Each ``VDD`` strap lies 10 um east of its ``VSS`` strap. The pitch is 20 cell
rows, and the offset places one pair in the gap between the two
columns of buffer macros, where no other strap reaches the short rows. Both
are set in the power grid script from the macro positions, so a change to the
floorplan can move every strap. The strap positions must therefore be read
from the abstract of the delivered revision.

The chip is expected to run TopMetal2 straps east to west across the block
and to drop TopVia2 arrays wherever they cross a block strap of the same net.
The feed points assume a pair of 10 um TopMetal2 straps every 150 um, with
``VDD`` centred at y = 65 + 150k um and ``VSS`` 20 um further north, which
gives 9 crossings on each block strap and 324 feed points per net. A pitch of
150 um keeps every point of a TopMetal1 strap within 75 um of a feed, and the
drop along TopMetal1 is then small beside the drop in the lower layers. A
different chip pitch or offset is entered as arguments of the generator.

``scripts/power_sources.py`` writes the feed points from the database, as the
``[power]`` sources of the sign-off configuration (layer, x and y in um, on
the block's TopMetal1 straps) and as one voltage source file per net for
OpenROAD's ``analyze_power_grid``. ``make power-sources`` runs it on the final
database, and ``make ir-estimate`` runs a static drop estimate with those
sources.

The estimate uses the typical Liberty views and OpenSTA's default switching
activity, not the workload, so it shows the strength of the grid and does not
replace the sign-off figure. Both are given below for the routed database of
the first full pass (runs/signoff_first_pass.rst).

.. list-table::
   :header-rows: 1

   * - net
     - own estimate (220 mW, default activity)
     - sign-off (workload power, typical corner)
     - limit
   * - ``VDD``
     - 20.4 mV (1.70%)
     - 2.35 mV (0.20%)
     - 3%
   * - ``VSS``
     - 22.8 mV (1.90%)
     - 1.66 mV (0.14%)
     - 3%

An earlier estimate on the trial outline read 654 mV on ``VSS``, from one
Metal1 rail above the replay macros that had no via stack to TopMetal1,
because the SRAM grid's halo of 2 um reached into it. The halo is now 1 um.

Views
-----

The following views will be delivered with each revision. None of them has
been generated yet.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - LEF abstract
     - outline, signal pins, the TopMetal1 supply pins and obstructions on
       Metal1 to TopMetal1; TopMetal2 stays free
   * - Liberty
     - one view each for the slow and fast corners, each written in a
       session of its own, so that no view takes another corner's
       clock-to-output
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - one file each for the slow and fast corners
   * - SDC
     - the ``func`` and ``shift`` constraints that the block was signed off
       with
   * - GDS
     - the full layout, including the SRAM macros' own layout
