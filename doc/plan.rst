Palette-PKT block plan
======================

Palette-PKT is the ASA Motion Link packet layer of an automotive display
deserializer. It is implemented as one flat block, ``palette_pkt``, on IHP
SG13G2 at 137 MHz with about 32,000 standard cells and 15 SRAM macros. The
PCS, the PHY and link security are neighbour blocks.

Downstream, the block takes superframes from the PCS at one 64-bit word per
cycle with no back-pressure, 8.77 Gb/s against a line rate of 8 Gb/s. It
checks each container and writes its payload into one of four stream buffers,
from which two video streams, one Ethernet stream and one control stream
leave on AXI4-Stream masters. Upstream, it takes Ethernet and control traffic
on two 32-bit AXI4-Stream slaves, buffers it, schedules it into containers
and hands them to the PCS at the PHY's pace. Upstream control containers are
kept in a replay store until the far end acknowledges them, and are sent
again on NAK or timeout. A register ring on its own 20 MHz clock configures
the block and reads its counters.

What is seen at the ports and registers is given in the interface document.
The units and the signals between them are given in the units document.

Targets
-------

The targets apply at the slow corner (1.08 V, 125 C) with on-chip variation,
and hold applies at the fast corner too.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - core clock ``clk_core``
     - 7.30 ns (137 MHz)
     - same
   * - ring clock ``clk_ring``
     - 50 ns (20 MHz), asynchronous
     - same
   * - scan shift
     - 40 ns (25 MHz)
     - same
   * - setup uncertainty
     - 0.22 ns
     - same
   * - hold uncertainty
     - 0.04 ns
     - 0.06 ns
   * - maximum transition
     - 1.2 ns
     - 0.8 ns
   * - on-chip variation
     - 5% early and late, cells and nets
     - same
   * - downstream rate
     - at least 8.76 Gb/s
     - same
   * - video latency
     - at most 8 core cycles
     - same
   * - static IR drop
     - 3% of each rail
     - same
   * - hold buffers
     - at most 10% of standard-cell area
     - same
   * - utilization
     - 52% on the routed base design
     - same outline
   * - ECO size
     -
     - at most 3% of instances added, resized or moved

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 7.30 ns
     - all packet logic, the 15 macros, the register file and counters
   * - ``clk_ring``
     - 50 ns
     - ring slave and its end of the register handshake

The two clocks are asynchronous. The only crossings are the register
handshake and the resets. The handshake uses a toggle request and a toggle
acknowledge, each through a two-stage synchronizer, with the request and
response data held stable while a toggle is in flight. Every crossing is
constrained by ``set_max_delay 7.3 -ignore_clock_latency`` with
``set_false_path -hold``, so the data never arrives later than one core
period after its launch.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk_core`` 7.30 ns, ``clk_ring`` 50 ns
     - ``test_mode`` = 0
   * - ``shift``
     - both clock ports at 40 ns
     - ``test_mode`` = 1, ``scan_en`` timed as an input

``scan_en`` is a timed input in ``shift`` and is not held by case analysis
in either mode, so the shift paths get hold repair. Sign-off holds it at 0
only for the functional comparison of the netlist with the RTL.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two flip-flops of their own clock. Either can be asserted alone. Each
end of the register handshake also takes the other domain's reset port
through a plain two-stage synchronizer of its own clock, reset by its own
reset, and is cleared synchronously on that level. No flip-flop is then
cleared asynchronously from the other domain, so the register file and its
clock gates never sample an enable that a foreign reset is changing. The
bound of 7.3 ns on paths from the reset ports limits how far the
synchronized level can trail a capture torn by the other reset. The core
therefore performs an access four cycles after capturing the request and
drops it if the ring reset shows up by then, and the ring slave holds a
captured response for two cycles before releasing it. Each reset must be
held low for at least 200 ns (interface document, Reset). In
``test_mode`` the raw reset ports drive the flip-flops directly, and either
port clears both ends of the handshake.

Full scan
~~~~~~~~~

Every flip-flop is a scan flip-flop. There are 8 chains: chains 0 to 6 hold
the ``clk_core`` flip-flops in balanced lengths, and chain 7 holds the
``clk_ring`` flip-flops, so no chain crosses a domain. No chain ends on the
first stage of a synchronizer. The scan ports are declared in the RTL with
``scan_out`` tied low and are connected when the chains are stitched after
placement. In ``func`` the ports of chain 7 are timed against ``clk_ring``
and the others against ``clk_core``.

Clock gates are ``sg13g2_slgcp_1`` behind the ``pkt_clock_gate`` wrapper,
with the test enable on ``scan_en``. They gate the shadow slot table, the
replay entries, the descriptor queues, the configuration registers and the
counters.

Downstream pipeline and latency
-------------------------------

The header of a container is on the PCS port in cycle 0 and its first payload
word in cycle 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - header
     - first payload word
     - place
   * - 0
     - on ``pcs_rx_data``
     -
     - east pins
   * - 1
     - input register, decode and slot lookup
     - on ``pcs_rx_data``
     - east strip
   * - 2
     - stream, drop decision and descriptor registered
     - input register, buffer select and write address
     - east strip
   * - 3
     -
     - corridor launch register, crossing the macro array
     - corridor
   * - 4
     -
     - pair write register at the macro pins, written at the end of the
       cycle
     - corridor
   * - 5
     -
     - write pointer visible to the egress, read address to the macro
     - corridor
   * - 6
     -
     - read access
     - macro
   * - 7
     -
     - read capture register at the macro pins
     - corridor
   * - 8
     -
     - output register, on the video port
     - west pins

The first payload word reaches the video port in cycle 8, which is the limit,
so no stage can be added to this path. A container with ``k`` payload words
has its trailer on the port in cycle ``k + 1``. Its CRC result is registered
in the east strip for cycle ``k + 3`` and its last word reaches the video
port in cycle ``k + 7``, so the result has three cycles to cross to the
egress and no video word waits for it. This holds for ``k = 1``, where the
first payload word is also the frame's last.

A read never addresses the word being written in the same cycle, because the
write pointer moves only after the write. The reader releases a container
slot only after its last read has been sampled, so a write never meets a read
of the same address either.

Sustained rate
~~~~~~~~~~~~~~

One 64-bit word per 7.30 ns cycle is 8.767 Gb/s. The rate is measured on the
workload run as 64 times the N words offered on ``pcs_rx_data``, whose
containers were delivered or dropped as specified, divided by N cycles of
7.30 ns. The goal is at least 8.76 Gb/s. Each master takes one word per
cycle, so a stream can absorb the whole input rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - video 0 pair, video 1 pair, Ethernet pair, control pair
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` x 8
     - one 64-bit buffer of 32 containers for each stream, port A writes,
       port B reads
   * - upstream Ethernet 0 and 1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` x 2
     - Ethernet ingress, 2 KB, banked by container
   * - upstream control
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - control ingress, 16 containers
   * - replay 0 to 3
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` x 4
     - replay store, container ``n`` in macro ``n mod 4``

Every macro sits behind a wrapper (``pkt_sram_2p``, ``pkt_sram_1p``) that
ties the BIST inputs inactive, ``*_DLY`` to 1 and the bit masks to all ones.
The pins of each macro are on one edge, on Metal2, and the macros block Metal1
to Metal4.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - two-port 256 x 32
     - 702.83 x 136.97
     - 96,267
     - 8
     - 770,133
   * - single-port 256 x 32
     - 416.64 x 118.78
     - 49,488
     - 7
     - 346,420
   * - all
     -
     -
     - 15
     - 1,116,553

SRAM timing and the clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views give a read access of 5.25 to 5.55 ns at the slow corner,
5.8 ns with the 5% late derate. With the 0.22 ns setup uncertainty and the
setup time of the capture flip-flop, a read leaves about 1.1 ns for the wire
to the capture register, so the capture register sits at the macro pins with
no logic in front of it.

The data and address inputs have a negative setup time (-0.4 to -1.1 ns, at
most 1.0 ns on the enables) but a hold time of 0.76 to 1.09 ns at the slow
corner and 0.34 to 0.42 ns at the fast one. The clock pins of the macros are
therefore reached 0.6 to 0.9 ns ahead of the register mean at the slow
corner. The lead adds to the read path and removes most of the hold repair
from the 664 driven data and address inputs, while the write path keeps over
4 ns of slack. The remaining hold repair is budgeted at about 700 delay
cells, 1.5% of the cell area, inside the 10% limit.

Clock tree
~~~~~~~~~~

The root is the ``clk_core`` pin on the east edge, and the farthest
registers stand at the west edge, 2.8 mm away. A trunk buffered every 100 um
took about 2.5 ns to cross the die at the slow corner in the first full pass,
and the leaf and gate levels below it about 0.8 ns, so the plan allows a mean
insertion delay of 3.6 ns at the slow corner. The trunk is now buffered every
200 um with ``sg13g2_buf_16``, and the tree trials on placement wires read a
mean of 2.97 ns (runs/closure_trials.rst). Launch and capture clocks share
the trunk, and only the part below their common branch costs on-chip
variation. With 5% early and late derates that cost is 0.1 ns for each
nanosecond, about 0.25 ns at this insertion.

Sign-off holds every register on a port path within 0.5 ns of the mean
register arrival (3% of the period, or 0.5 ns where the block has macros).
A spread of at most 1.0 ns around the mean keeps every register inside that
window wherever the port registers fall, so the plan aims at a register
spread of 1.0 ns at most at the slow corner. Both figures are checked on the
extracted design (``check-clock``).

Flat synthesis gives one clock gate to each enable, 134 gates with up to 480
registers each, spread over up to 730 um. The tree builder then hangs a deep
branch below each gate and delays the free registers to match, which spread
the arrivals over 1.56 ns in the first full pass. Each gate is therefore
copied for every group of at most eight of its registers, split by location,
and each copy stands at the centre of its group with one ``sg13g2_buf_4``
that drives the group, so that the gate and its buffer take the place of a
leaf buffer. The tree is built on the two root nets only. Left to itself the
builder also treats each copy's net as a clock of its own and hangs two more
levels of ``sg13g2_buf_16`` below it, which in the closure run made 1,850 of
its 2,782 clock buffers (84,000 um2, over 2% of the core) and left the gated
registers late. The gates' clock pins are clustered by the registers' rule
(8 pins, 100 um), not the builder's default for macro pins (4 pins, 1,400 um).

A gate still delays its registers by one cell, so each gate's clock pin is
then moved up its branch, never to a net driven from more than 300 um away,
until its registers meet the mean of the free registers. A leaf buffer that
the builder placed away from all of its registers, mostly outside a corridor,
moves back to their centre. Branch buffers whose place fell in a macro column
are legalized beyond it, up to 850 um from their leaves, so every clock wire
longer than 500 um is cut by a buffer before the branches are balanced. Where
only part of a leaf's registers stand more
than 150 um from it, they get a buffer beside them and the leaf becomes
``sg13g2_buf_16``. Every cell of the tree is then held in place, so that the
later legalizations (up to 170 um of movement in the trials) keep the skew
that hold repair has met.

The builder also leaves some branch buffers far from the loads that they
drive, and its levels run back and forth along the centre row. Right after
the tree is built, every tree buffer whose loads' centre lies over 300 um
away moves to that centre. The port registers stand by the pins, at the
die's edges, so they hang on the far ends of the tree: in the run on
``4362054`` the west egress registers arrived 1.1 ns after the mean, and on
``143a1ba`` (with the buffers moved) still 0.68 ns after it on the routed
wires. The tree stage therefore measures the port registers on its global
route, and the cell that clocks each one more than 0.15 ns after the mean
(its leaf buffer or clock gate) is fed by an express branch: ``sg13g2_buf_16``
repeaters every 300 um from the ancestor in its own branch whose arrival,
plus 0.45 ps a micron for the repeaters (the trunk's figure), comes nearest
the mean. Sinks within 200 um share a branch, and an ancestor takes at most
two, since six branches on one net made its buffer 0.2 ns later in a trial.

A branch runs east to west, then north to south in a column that crosses no
SRAM between its two ends' heights, then east to west, and the planner
counts that route's length; a repeater place that falls in a macro area
moves back along the route until it is clear. The SRAMs block Metal1 to
Metal4 and Metal5 runs east to west, so a wire north to south over an SRAM
column detours: in the run of ``4ad7f93``, whose finer grid changed the
placement, the ten branches with straight routes across the columns ended
0.36 to 0.63 ns after their plan and two port registers came 0.655 ns after
the mean at sign-off (runs/grid_change.rst). With the column routes, no
branch repeater stands in a macro area, and on the same placement the
latest port register came 0.496 ns after the mean on the detailed route
(runs/clock_spread.rst).

Every other ``clk_core`` register that arrives more than 0.4 ns after the
mean on that global route gets the same kind of branch. In the sign-off run
of ``06fc5ba`` the register spread was 1.335 ns on extracted wires (2.510 to
3.845 ns), and its late end was the Ethernet pair's corridor registers in
``u_reasm`` at the ends of the longest gated branches, which are no port
registers. A tree-stage trial with branches to the registers over 0.5 ns
(runs/runs.csv, ``trial_late_registers``) gave 274 registers 24 branches
with 83 repeaters and took the spread on the global route from 1.839 to
1.353 ns. The margin is 0.4 ns since ``56b7a5d``: registers left on the
tree at +0.4 to +0.5 ns read up to 0.2 ns later once extracted.

Each branch hangs on its tap through one ``sg13g2_buf_4`` (3.5 fF) beside
the tap's driver. With a ``sg13g2_buf_16`` (16 fF) as the first load, two
branches on each of seven trunk nets made the registers below them up to
0.4 ns later on the global route in the run of ``acf3bf9``, and those
registers set the spread's late end (runs/clock_spread.rst, attempt 5).

The tree moves a gate up its branch when its registers are late but adds no
delay where they are early, and a branch's plan can end early where no tap
on its path comes nearer its target. Both get trim buffers: a chain of
``sg13g2_buf_4``, about 0.10 ns each at the slow corner, ahead of the cell
that clocks a group whose mean lies more than 0.3 ns before the register
mean (to 0.1 ns before it), or ahead of a branch's last repeater for each
0.10 ns by which its plan falls short of its target.

The tree is built with the SRAM clock pins off the net, since the tree
builder would give them a tree of their own and hang the clock gates on it.
Each buffer pair and each single-port macro then gets a clock buffer of its
own at its clock pins, whose input joins the nearest tree net that the clock
reaches 1.0 to 1.15 ns before the register mean. Wires estimated from
placement misjudge that lead by up to 0.8 ns, so the tree stage routes the
design globally once, measures the lead behind each SRAM buffer and moves a
buffer whose lead lies outside 0.65 to 0.85 ns to another net, chosen by the
error.

Timing budgets
--------------

At the slow corner, a register-to-register path has 7.30 ns less 0.22 ns of
uncertainty, about 0.37 ns of late derate on a full-period path, the
flip-flop's clock-to-output and setup and about 0.18 ns for the scan
multiplexer, which leaves about 6.1 ns for logic and wire. The hardest
single-cycle paths are the slot lookup (input register, 6-bit decode, 64-to-1
multiplexer of the active bank, stream decode and the drop decision), the
64-bit CRC update and the acknowledge compare (``REPLAY_WINDOW`` 8-bit
serial-number compares, release and window update).

Timing closure
~~~~~~~~~~~~~~

Each stage repairs on the best wires it has, with a margin for what the next
stage adds:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - repair
   * - placement
     - placement estimate
     - electrical limits; setup with 0.25 ns of margin
   * - clock tree
     - placement estimate
     - electrical limits after the gate copies; setup 0.15 ns, hold 0.05 ns
   * - global route
     - global route
     - electrical limits with 20% margin on slew and capacitance, setup
       0.05 ns, hold 0.06 ns at both corners, electrical limits again after
       the hold buffers, diodes; then hold again at both corners on a fresh
       global route
   * - after detailed routing
     - extracted, slow +12% and fast -12% capacitance
     - electrical limits with 30% margin, setup 0.08 ns by sizing, pin swaps,
       cloning and buffer removal only, hold 0.05 ns at both corners and in
       the shift mode; only the changed nets are routed again
   * - second round after detailed routing (``repair2``)
     - extracted again, as above
     - drivers of nets within 10% of the transition limit on their extracted
       wires resized or buffered, electrical limits with 20% margin, the
       extracted check once more, hold 0.05 ns at both corners and in shift;
       unchanged cells locked, only the changed nets routed again

The resizer leaves a net under case analysis alone, and ``scan_en`` and
``test_mode`` are held at 0 in ``func``, so every electrical repair lifts that
case analysis while it runs. Otherwise the scan enable tree keeps the loads
that later stages hang on it.

After detailed routing the placement is estimated first and the extracted
parasitics are read over it. Unchanged nets then keep their extracted wires,
and a net that the resizer changes is estimated from its pins. With the
extracted parasitics alone, the resizer took a changed net as bare. An
estimate from the global route stopped the resizer on nets that had gained
diodes after their route.

The first round estimates a net that it changes from its pins, and the nets
that it routes again can detour around the macros: on ``4362054``, 26 pins
on 10 such nets came out over 1.2 ns at sign-off. The second round is the
ECO revision's own script (``flow/eco.tcl``) run with the base's
constraints, which reads those detours from the new extraction; it counts
its cells against the first round's database.

Antenna diodes go in at global route and in two rounds after detailed
routing. A gate that a long single-layer run still breaks after that gets a
buffer beside it in the repair stage, since the diodes beside it did not
change its ratio in the trials (runs/closure_trials.rst).

The ECO revision may touch at most 3% of the instances with 0.06 ns of hold
uncertainty and 0.8 ns of maximum transition. ``check-hold-endpoints``
counts, on the routed base, the hold endpoints that 0.06 ns would make
negative at each corner and the nets with a pin over 0.8 ns at the slow
corner, one cell for each, and fails when the sum exceeds the budget.

The ECO's electrical repair adds and sizes no buffer weaker than
``sg13g2_buf_4`` (``ECO_REPAIR_DONT_USE`` in the ECO's make fragment). The
antenna diodes of its first round take a few nets over Liberty's fanout
limit of 8, and in the second round the resizer's fanout repair drove the far
part of each with the weakest buffer it had, sized for a wire estimated from
its pins: ``sg13g2_buf_1`` on ``c632876`` and ``sg13g2_dlygate4sd3_1`` once
``buf_1`` and ``buf_2`` were barred (``58b5441``). Routed around the macros,
those nets reached 1.41 to 1.55 ns against 0.8 ns, and no extraction follows
the last round to see them (runs/eco.rst). With the delay cells barred, the
same pass swapped one of the base's hold delay cells for an ``sg13g2_buf_4``
to meet its slew margin, and that path missed hold at the fast corner by
13 ps once routed (``b6a884b``), so the delay cells present at the start of
each round are held (dont_touch) through the pass. Hold repair keeps every
cell, and the base's own second repair round is unchanged.

Replay window
-------------

``REPLAY_WINDOW`` may lie between 16 and 64 and was planned at 32. It is set
to the value whose placed cell count comes nearest 32,000. The placed counts
were 33,816 at 16, 35,210 at 32 and 37,502 at 64 (runs/replay_window.rst),
so the window is 16. With the window at the bottom of its range the
specification's 32,000 cells is an estimate that the design does not reach
down to, and the planned size is the measured one: 35,585 cells at placement
and 40,788 routed (fill aside) in the sign-off run of commit ``56b7a5d``
(runs/signoff_56b7a5d.rst), with 36,779 cells in its synthesized netlist. Control runs at full rate for acknowledge round
trips of up to 16 containers. The replay store keeps its 64 slots, since its
macros are the kit's smallest.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input
     - output
     - left inside the block
   * - PCS
     - east
     - ``clk_core``
     - 2.6 ns
     - 2.9 ns
     - 4.5 ns in, 4.2 ns out
   * - video
     - west
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
     - 3.8 ns
   * - Ethernet and control tunnel
     - north
     - ``clk_core``
     - 3.6 ns
     - 3.6 ns
     - 3.5 ns
   * - register ring
     - south
     - ``clk_ring``
     - 20 ns
     - 20 ns
     - 29.8 ns
   * - test ports in ``func``
     - south
     - ``clk_core``, chain 7 on ``clk_ring``
     - 3.6 ns
     - 3.6 ns
     - 3.5 ns
   * - every port in ``shift``
     -
     - scan clocks
     - 10 ns
     - 10 ns
     - 29.8 ns

Minimum input and output delays are 0 ns. Every input except the masters'
tready and ``pcs_tx_ready`` is registered at its edge and every output leaves
a register at its edge, so the figures in the last column are wire and one
register each. The budgets count from the mean clock arrival at the
registers. A master's tready acts on its output register in the same cycle,
as the AXI4-Stream handshake requires, and reads are issued against the
credit of its output queue, so tready never reaches a macro within a cycle.

Floorplan
---------

The outline is a rectangle twice as wide as tall. Its size comes from 52%
utilization, counted as standard cells (fill and decap aside) plus macros over
the core area, on the routed base design. The first placement on the plan's
2,640 x 1,320 um read 53.7% before the clock tree and repair
(runs/place_trial.rst), so the trial floorplan used 2,750 x 1,375 um.

The RTL was frozen at commit ``4f76850``, and the outline was sized from the
first full pass on the trial floorplan: after global routing and repair it
held 851,723 um2 of standard cells and 1,116,552 um2 of macros, 53.1% of
the trial core. At 52% that needs a core of 3.785 mm2, which with the core
margins of 9.6 and 7.56 um gives a die of 2,776 x 1,388 um. The outline is set
to 2,790 x 1,395 um (3.892 mm2), a little larger, because the final flow
repairs setup with larger margins than the pass that was measured.

The RTL was changed once more before closure and is frozen at commit
``ca3ec40``. The changes do not touch the floorplan or the outline:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - control containers are acknowledged once their last beat is taken
       on ``ctl_dn``; an owed NAK and the answer to a restart request wait
       while accepted containers are undelivered
     - review finding RV-01: containers acknowledged in the control buffer
       were lost at a core reset
   * - after a core reset, control containers without ``first`` are
       discarded until one with ``first`` arrives
     - review finding RV-02: a message cut by a core reset lost its first
       container
   * - the 64-bit masters select their next word from the queue state
       alone, and the ingress skid buffer takes ``tvalid`` only as an enable
     - setup at ``eth_dn_tready`` and ``ctl_up_tvalid``: each port drove two
       enable trees of about 75 loads in series within its input budget

.. code-block:: text

         north: eth_* ctl_* pins (west half)       | UP_ETH0 | UP_ETH1 | UP_CTL |
         upstream ingress, eth/ctl egress queues   |  upstream scheduler, CRC    |
     W  +--------+------------------+------------------+--------------------------+  E
    vid | video  | VID0 hi   (R0)   | ETH hi    (R0)   | receiver, slot tables,   | pcs_rx_*
    pins| egress | == corridor 1 ====================== | CRC, launch registers    | clk_core
        | queues | VID0 lo   (MX)   | ETH lo    (MX)   |                          | rst_core_n
        |        | VID1 hi   (R0)   | CTL hi    (R0)   | upstream tail            | pcs_tx_*
        |        | == corridor 2 ====================== |                          |
        |        | VID1 lo   (MX)   | CTL lo    (MX)   | replay window, ACK       |
        +--------+------------------+------------------+--------------------------+
         ring slave, registers, counters          | RPL0 | RPL1 | RPL2 | RPL3
     S   ring_* clk_ring rst_ring_n scan_* test_mode (west part)

Each stream pair faces a shared corridor about 60 um high. The corridors run
east to west through both columns, so the write bus needs no turn, and the
video buffers sit in the west column beside their egress, so only the one
write bus crosses the array. A corridor holds only the registers at its two
pairs' pins (write data and address, read capture and read address, about
290 flip-flops) and the buffers that repair puts beside them. The placement
script puts each of these registers beside the macro pins it drives or reads
and closes the corridors to every other cell during global placement. Logic
left free there would have to reach the other corridor or the north and
south edges straight across the macros, which block Metal1 to Metal4 and
leave no vertical track, since Metal5 runs east to west. The corridor launch
registers and the pair write registers are kept apart in synthesis, which
would otherwise merge them into one register driving all eight macros.

The columns stand 80 um apart. The gap holds no cells and carries the nets
that must cross the array north to south, among them the Ethernet and
control read data on their way to the north edge. The narrow gap between
back-to-back macros carries only supply straps. Halos and placement
blockages keep cells out of the gaps.

The four replay macros need 1,666.56 um of the south edge, more than half of
it, so they stand in one row that ends at the east corner, and the south
ports lie to their west. On the 2,790 um outline the row starts at
x = 1,085 um, which leaves about 1,065 um of edge for the south ports. The three upstream macros stand on the
north edge, east half, with their pins facing south, and the north ports lie
to their west on about 1,390 um of edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - east
     - ``pcs_rx_*``, ``pcs_tx_*``, ``clk_core``, ``rst_core_n``
     - Metal3
   * - west
     - ``vid0_*``, ``vid1_*``
     - Metal3
   * - north
     - ``eth_dn_*``, ``eth_up_*``, ``ctl_dn_*``, ``ctl_up_*``
     - Metal2
   * - south
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_*``, ``test_mode``
     - Metal2

Left to itself, the pin placer spread the four north interfaces over the
same 450 um, and each handshake input then reached registers along all of
it within its input budget. Each interface's pins therefore take a stretch
of their edge of their own, 4 um a pin, centred on its port registers as the
first placement put them. The registers on each interface's ports, found
through buffers and inverters from the ports, are then moved beside their
pins, 10 um in from the edge, and held there while the rest of the logic is
placed around them. The port paths and the enable trees of ``tready``,
``tvalid`` and ``pcs_tx_ready`` are then short.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
running east to west and TopMetal1 straps running north to south. Each
Metal5 strap (2 um wide, 60.48 um pitch) runs mid-row between two rails,
because the grid generator makes no via stack from a rail to TopMetal1 under
a Metal5 strap. The rails reach TopMetal1 through their own stacks, and the
Metal5 straps join TopMetal1 where they cross. The straps take 9.4% of
Metal5 over the core. The TopMetal1 straps are 2.5 um wide in pairs at a
pitch of 37.8 um, so each rail has a stack every 37.8 um. Up to 06fc5ba
they were 5 um wide at 75.6 um, and the own IR estimate of that sign-off run
read 36.5 mV (3.04%) on one 60 um length of rail under the upstream CRC's
XOR tree. The solver's netlist (``write_pg_spice``) joins that length to the
rest of its rail only through two 10 nm slivers where the supply pins of the
rows above and below meet, about 119 and 179 ohm in series, while the layout
has one continuous rail (runs/ir_estimate.rst). The figure is kept as the
solver gives it; the finer pitch puts a stack inside any such length over 37.8 um and quarters
the rail's own drop, and the narrower straps keep the stacks' share of the
Metal2 to Metal4 tracks as it was. Where a TopMetal1 strap meets the end of
a Metal5 strap at a macro column's edge by less than one via, the grid
generator leaves that crossing without a via (30 warnings PDN-0110); the
strap is fed by its other crossings. The
block's supply pins are its TopMetal1 straps. Over every SRAM, Metal5 straps
cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. TopMetal2
belongs to the chip. For the IR check the block is fed where the chip's
TopMetal2 straps cross its TopMetal1 straps, and the static drop must stay
within 3% of each rail.

Flat timing
-----------

The block is flat, with one sign-off level. Flat timing across a hierarchy of
hardened partitions therefore does not apply to it.

Sign-off and ECO
----------------

The base revision is signed off by ``signoff/palette_pkt.toml``. The ECO
revision is a script on the routed base database that adds delay cells and
resizes or buffers drivers to meet 60 ps of hold uncertainty and a 0.8 ns
maximum transition, keeps the macros, the clock tree and every untouched
cell, and touches at most 3% of the instances. It has its own configuration
with the same limits and a frozen table. Both revisions are proved equal to
the unchanged RTL.

Release 1.1
~~~~~~~~~~~

Release 1.1 corrects the acknowledge-only rule (review finding RV-11). In
release 1.0 the upstream scheduler sends an acknowledge-only container only
while no control offer and no Ethernet container is ready in any slot. With
``UP_SCHEDULE`` giving a ready stream no slot, an owed acknowledge is then
held back for as long as that stream waits, and the far end's replay times
out. The bench case ``ack_slot`` fails on the 1.0 RTL for that reason
(runs/release_1.1.rst). In release 1.1 the condition looks at the current
slot's streams, as the interface document states (Upstream, Schedule). This
is an RTL change after freeze, one condition in ``pkt_up``, and it is
carried to the production layout as a functional ECO, revision
``palette_pkt_eco2``.

The released RTL and bench stay in ``rtl/`` and ``tb/`` as release 1.0 left
them. The 1.1 change is kept as patches in ``eco/``, one for the RTL and one
for the bench, which make applies to a copy in
``build/palette_pkt_eco2/src/``; ``eco/design.json`` names that copy. This
way make rebuilds both 1.0 revisions from exactly the files that they were
released with, so their stage keys, databases and sign-off runs repeat, and
the change stays one diff against the release that can be read and reviewed
as such. A second committed copy of the whole RTL would have to be kept in
step by hand, with nothing to show which of its lines differ. A clean
checkout and CI need nothing else, since ``make eco2-sources`` writes the
copy from committed files.

The ECO starts from the routed database of ``palette_pkt_eco`` as make
rebuilds it. ``scripts/eco_patch.py`` derives the logic patch by simulating
that database and the 1.1 RTL's synthesized netlist, and ``flow/eco2.tcl``
places the new cells in free sites with every cell of the production layout
held, routes only the changed nets again and repairs locally at the
production targets. It stops above 0.1% of the production layout's
instances.

The RTL change after freeze is commit ``df29aa2`` (the patches of
``eco/``), its layout flow is commit ``b575297``, and the commit that
carries both as release 1.1 is ``85eb0f4``. One
``make signoff THREADS=8`` of it in a clean checkout signed off all three
revisions, and the logic patch needed 5 of the 41 instances that the limit
allows (runs/release_1.1.rst).

Speed grade 150 MHz
-------------------

``palette_pkt_150`` is the production block for a faster line, with the core
clock at 6.66 ns and nothing else that the chip sees changed. It keeps the
production revision's ports, pins, pin order and outline, the 1.1 function,
``REPLAY_WINDOW`` = 16, the 8-cycle video latency and the one-cycle
acknowledge compare and window update, and it is signed off directly at the
production targets (0.22 ns setup and 0.06 ns hold uncertainty, 0.8 ns
maximum transition). It is a new implementation from synthesis in its own
build folder, with its own configuration ``signoff/palette_pkt_150.toml``
and constraints ``constraints/palette_pkt_150_*.sdc``. The crossings and the
raw reset ports are bounded at one core period, 6.66 ns, in both modes, which
the constraints derive from the period.

The grade's RTL is kept as source in ``grade150/rtl/``: the 1.1 RTL as a
whole, with the changes for speed made in place. The changes touch six of
the fifteen files and would not read as a patch on top of the 1.1 patch, and
the grade is reviewed and built as RTL in its own right. The released
revisions keep rebuilding from exactly their files, since ``rtl/``, ``eco/``
and ``flow/`` are unchanged. The grade's flow lives in ``grade150/flow/``,
where a script that the grade does not change is a link to the released
one, so a change there can't reach a released revision. The bench is the
locked 1.1 bench at ``+period_ns=6.66``.

Flow changes
~~~~~~~~~~~~

The grade changes nine of the released flow scripts, each a copy in
``grade150/flow/``, and adds three stage scripts (``spares.tcl``,
``reset_tree.tcl``, ``clock_correct.tcl``) and three reports (``macro_enables.tcl``,
``tready_paths.tcl``, ``reset_report.tcl``).

.. list-table::
   :header-rows: 1

   * - script
     - change
     - reason
   * - ``synth.tcl``
     - ABC maps without wire loads; registers marked ``(* keep *)`` stay
       apart
     - the wire-load model changed with the logic's area (runs/synth_buffers.rst)
   * - ``floorplan.tcl``, ``place.tcl``
     - every signal pin from ``grade150/production_pins.txt``, written from
       the production layout by ``scripts/production_pins.py``; no pin is
       placed again
     - the grade is a drop-in for the production block
   * - ``place.tcl``, ``spares.tcl``
     - spare cells after the timing-driven placement
     - later changes in metal alone (Spare cells in the README)
   * - ``place.tcl``, ``reset_tree.tcl``
     - the synchronized core reset gets its own tree before the
       timing-driven placement: loads in groups of eight by recursive
       halving, a buf_4 at each group's centre, then buf_8 and buf_16
       levels of eight
     - repair had strung its buffers in chains up to 12 deep
   * - ``setup.tcl``
     - repair may not use ``sg13g2_buf_1``
     - buf_1 fanout chains took most of the 1.0 base's worst path; barring
       buf_2 as well cost a point of utilization at placement
   * - ``cts.tcl``
     - trim buffers settled from the root down, each count less the trims
       above it
     - a trimmed cell below another was delayed twice, 1.5 ns late in the
       first trial (runs/grade150_trials.rst)
   * - ``groute.tcl``, ``groute_fast.tcl``, ``repair.tcl``, ``eco.tcl``
     - a fresh global route may end over capacity; no hold repair on the
       global route
     - a few global cells at the corridor mouths of the Ethernet pair
       overflowed by one track, and hold repair inside the incremental
       routes legalized after every few delay cells and stalled at 2,194
       endpoints; hold is repaired after the tree and after routing
   * - ``eco.tcl``
     - the repair round takes the transition limit of 0.8 ns as a figure
     - the grade's constraints set it with no variable
   * - ``cts.tcl``
     - a clock net whose driver has more than eight loads gets them split
       by location into groups of at most eight, each behind a buf_8
     - the ring's registers lie within 240 x 160 um, the tree builder left
       out the short H-tree levels and its root drove 32 buffers against
       the fanout limit of 8 (runs/grade150_first_full.rst)
   * - ``repair.tcl``, ``clock_correct.tcl``
     - before any repair, the clock arrivals are read on the route's
       extracted wires: a group more than 0.30 ns after the register mean
       loses trim buffers from the chain above it, or with none its clock
       input moves up one level where that net has room; a group more than
       0.35 ns before the mean gets trim buffers; the changed clock nets
       are routed again with the stage's other changes
     - the tree stage plans its express branches and trims on a global
       route, whose arrivals missed the extracted ones by -0.6 to +0.55 ns
       at the branches' sinks; six trims planned on it left three port
       registers 0.608 ns after the mean at sign-off

The clock reaches the tree's root from the east pin, fixed near the
south-east corner by the drop-in, through five wire repeaters (about
1.05 ns on the first trial's tree). That stretch is common to every
register, so reconvergence pessimism removal takes its derate out of every
register-to-register check, and the port budgets refer to the register
mean. It costs only insertion delay (a mean of about 3.1 ns on the trial
trees, against 3.6 ns).
It is left as it is.

Upstream loop
~~~~~~~~~~~~~

In release 1.1 at 7.30 ns the worst setup path of the placed design ran from
``u_up.u_eth_ingress.desc_head_q[0]`` through the acknowledge-only term of
the upstream scheduler (``send_ack``, ``send_any``, ``header_issue``) and
``tx_start`` into ``u_replay.send_q[4]``. It had +0.164 ns of slack, about
-0.48 ns at the 6.66 ns of ``palette_pkt_150``. ``send_q`` is written in the
cycle of the acknowledge compare and closes a loop through ``offer_valid``,
``send_ctl`` and ``tx_start``, so a register stage in it would start a
container twice or delay the window update. The loop is therefore
restructured in ``grade150/rtl/`` and every register keeps its cycle.

``tx_start`` is formed in ``pkt_up`` from the idle state, the credit and
``send_ctl`` alone. The Ethernet head and the acknowledge-only choice still
decide ``header_issue`` but no longer reach ``pkt_replay``. In ``pkt_replay``
the next values of ``send_q``, ``next_q`` and ``outstanding_q`` are formed for
both values of ``tx_start``, each with its own compares, and ``tx_start``
selects one at the end. ``outstanding_q`` holds ``next_q - base_q`` and
``link_base_q`` holds ``base_q`` in link numbers. The acknowledge is compared
against these two registers, so neither the offset adder nor the window
subtraction lies ahead of the range, behind and move compares, and
``link_base`` is now a register output.

The figures below come from the two units synthesized together by the
flow's Yosys and ABC script on the slow Liberty and timed by OpenSTA with
ideal clocks, no wires and 5% derates, so they are estimates. Placed timing
of the loop has not been run yet.

.. list-table:: Paths into ``u_replay.send_q``
   :header-rows: 1

   * - from
     - release 1.1
     - restructured
   * - worst (the acknowledge field or ``number_offset_q``)
     - 4.07 ns, 36 cells
     - 3.44 ns, 33 cells
   * - ``u_up.u_eth_ingress.desc_head_q``
     - 3.72 ns, 34 cells
     - no path
   * - ``u_up.slot_q``
     - 3.96 ns, 35 cells
     - 2.95 ns, 23 cells
   * - ``u_replay.send_q`` through ``offer_valid``
     - 4.07 ns, 36 cells
     - 3.33 ns, 24 cells

The enables of the single-port macros in ``pkt_up`` and ``pkt_replay`` come
from registers. ``A_MEN`` is the register output itself, and ``A_WEN`` and
``A_REN`` are the wrapper's AND of the enable and write registers (one or
two cells), at most 0.40 ns after the clock against the budget of 5.2 ns.

The release 1.1 and restructured ``pkt_up`` and ``pkt_replay`` were
simulated side by side (Verilator) for four runs of one million cycles from
random inputs, with resets, loads, restart answers, ACK and NAK fields in and
out of range and timeouts. Every output and the window registers agreed in
every cycle.
The locked bench gives the same logs as before the change, and each fault
of ``tests/cases/faults/grade150_*`` is caught. The Murphi replay models hold
unchanged, since the pipeline keeps its cycles.

.. list-table:: Runs on the restructured RTL
   :header-rows: 1

   * - run
     - result
   * - locked bench, 12 runs at 6.66 ns
     - 11 pass, 9.61 Gb/s, latency 8 cycles. ``reset_core`` fails exactly
       as before the change (a ring read of register 0x2E), for a cause in
       the bench
   * - 1.0 acknowledge-only rule planted
     - ``acknowledge`` with ``ack_slot`` fails (an ACK not carried within 31
       cycles)
   * - acknowledge-only condition without its Ethernet term
     - 6 runs fail (upstream CRC words and a lost Ethernet container)
   * - ``make model``
     - no error in the four runs, with the state counts of the replay
       document

Upstream ingress tready
~~~~~~~~~~~~~~~~~~~~~~~

The worst path of the second trial's tree database ran from ``ctl_up_tvalid``
through the skid count into ``u_up.u_ctl_ingress.tready_q`` (-0.236 ns on
placement wires, -0.569 ns after repair on the global route), within the
north input budget of 3.6 ns. In ``pkt_up_ingress`` the next skid count and
``tready_q`` are now formed for both values of the push, from the count
less the pop, and ``s_tvalid`` selects one last. The register keeps its
function, which Yosys proved with ``equiv_simple`` and ``equiv_induct``
against the 1.1 module (1,671 compare cells proved; the same script fails
on a copy with one constant changed). The locked bench gives the same
results as before (15 of 16 runs, ``reset_core`` failing as listed).

Downstream changes
~~~~~~~~~~~~~~~~~~

The downstream units differ from the 1.1 RTL only where a path called for
it, and the ports see the same values in the same cycles. Each change below
was checked with the locked bench at 6.66 ns, whose 12 run logs were
compared with those of the unchanged grade RTL line by line (simulator
timing lines aside), and with two random co-simulations (Verilator) of the
old and new units side by side with the kit's macro model: ``pkt_reasm`` and
``pkt_egress`` driven at their inputs, and ``pkt_rx``, ``pkt_reasm`` and
``pkt_egress`` driven by PCS words with correct and failed CRCs, superframe
cuts and sinks that stall for up to 800 cycles. Each compares every output
of the units, the macro write pins and read addresses in every cycle, and
checks that every read of the old units is also made by the new ones. Both
ran 2 to 6 seeds of 300,000 to 400,000 cycles with no difference. Depths
are from the grade's own synthesis script and OpenSTA without wires at the
slow corner.

Registered read enables
~~~~~~~~~~~~~~~~~~~~~~~

A two-port macro's ``B_MEN`` has a setup of 0.4 to 0.65 ns, and the macro
clock leads the registers by 0.6 to 0.9 ns, so an enable has 5.2 ns from its
launching register at 6.66 ns. The read enable of each pair was
``step & data_beat`` of the egress read engine, through the descriptor read,
the write progress compare and the queue room. The path from
``u_egress.g_read[1].rd_slot_q[0]`` to ``B_MEN`` of ``u_vid1_lo`` had
+0.255 ns at 7.30 ns in a base run, about -0.39 ns at 6.66 ns. In the
placement of the unchanged grade RTL at 6.66 ns it read +0.85 ns with ideal
clocks, which the clock tree's SRAM lead of 0.80 ns brings to about
+0.05 ns.

Each read engine now has a register, ``read_enable_q``, that drives only the
``B_MEN`` and ``B_REN`` pins of its pair. Its input is the enable that the
engine would compute in the next cycle. It is worked out for each outcome
of the current cycle (no step, a beat inside the slot, the step to the next
slot) and picked late by ``step`` and ``slot_done``. The reassembly supplies
what the next cycle will see: the write progress (``vid_wr_slot_ended``,
``vid_wr_slot_extra``, ``vid_wr_word_next``), the commit pointers
(``eth_commit_next``, ``ctl_commit_next``) and the video descriptors at the
read slot and the one after it, with the current cycle's descriptor write
applied (``desc_next_same``, ``desc_next_ahead``).

The queue room of the next cycle depends on whether the sink takes the
output word in this cycle. Picking that outcome by tready would carry the
north tready inputs to registers in the east column's corridors within their
2.84 ns, so the room is taken as if the output register loads. The enable
is then the old enable or more: while a sink holds its word and the queue is
full, the macro also reads the next published word, which the engine does
not take and reads again later. Such a read never meets a write, since the
word is already published. The read capture register is clocked through its
own clock gate only in the cycle after a read that the engine took
(``read_taken_q``, which has no reset so that a read taken just before a
core reset is still captured), so it holds exactly the words it held before,
and tdata is unchanged in every cycle, tvalid low and null beats included.
The extra reads happen only while a sink stalls. With every sink ready, as in
the workload run that gives the activity for power, the enable is exactly
the old one.

The write enables were already registers at the pins: ``pair_en_q`` drives
``A_MEN`` and ``A_WEN`` of its pair with no logic in front.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - read engine to ``B_MEN``, video pairs
     - 12 gates and 12 buffers, +2.78 ns without the clock lead
     - the register alone, +5.60 ns
   * - read engine to ``B_MEN``, Ethernet and control pairs
     - 4 gates and 7 to 8 buffers, +3.81 ns
     - the register alone, +5.60 ns
   * - ``pair_en_q`` to ``A_MEN`` and ``A_WEN``
     - the register alone
     - unchanged
   * - into ``read_enable_q``, video
     -
     - 13 to 14 gates, +2.98 to +3.00 ns (with the room decision and the
       registered descriptor below)
   * - into ``read_enable_q``, Ethernet and control
     -
     - 12 and 19 gates, +3.35 and +2.68 ns
   * - from a tready input to ``read_enable_q``
     -
     - none

The input of ``read_enable_q`` is a full-period register path. In its first
form the video enable started at the allocation pointer, whose overflow
decision can publish a null entry and write a descriptor in the same cycle,
and had 26 gates and +1.79 ns without wires. The placement of the unchanged
grade RTL (estimated wires, after repair) showed that such paths lose about
2.2 ns to wires and buffers (``u_egress.g_read[0].rd_slot_q`` +0.39 ns from
about +2.5 ns without wires), so the path was shortened, see the room
decision below.

tready and the queue counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A master's tready arrives 3.3 ns (video) or 3.6 ns (Ethernet and control)
into the cycle, which leaves 3.14 or 2.84 ns at 6.66 ns. It loads the
output register, as the handshake requires, and it also reached the queue
count and tail pointer through an adder (``ctl_dn_tready`` through
``ctl_dequeue`` into ``ctl_count_q``). In the place trial at 7.30 ns these
paths read +0.37 to +0.39 ns, about -0.26 ns at 6.66 ns. The placement of
the unchanged grade RTL at 6.66 ns repaired ``ctl_dn_tready`` to
``ctl_count_q[2]`` to +0.33 ns through 8 cells, next to the output data
enable at +0.33 ns.

The count and tail pointer of each master are now computed for both outcomes
of the output register, and the register's load (``out_free``,
``ctl_out_free``) picks one in front of the flip-flop. The control master's
output valid takes the queue state alone under that load, as the data word
already did. The head pointer keeps its enable, two gates from tready.
The read enable registers of the previous change take no tready.

.. list-table::
   :header-rows: 1

   * - from tready to
     - before
     - after
   * - ``count_q`` of the 64-bit masters
     - 6 gates, +1.64 to +1.94 ns
     - 3 gates, +1.74 to +2.19 ns
   * - ``ctl_count_q``
     - 6 gates and 6 buffers, +1.15 ns
     - 3 gates and 3 buffers, +1.80 ns
   * - ``ctl_out_valid_q``
     - 2 gates and 9 buffers, +1.15 ns
     - 2 gates and 3 buffers, +2.13 ns
   * - ``head_q``, ``tail_q``, ``ctl_head_q``
     - 4 gates
     - 4 gates
   * - ``read_enable_q``
     -
     - not reached
   * - output registers (data, keep, last)
     - 2 to 4 gates and 3 to 9 buffers, from +1.04 ns
     - 2 to 3 gates and 4 to 7 buffers, from +1.25 ns

The slack figures include the input budget and no wires. What remains on
each tready is the enable tree of its output register, 32 or 64 data bits,
which the handshake needs and placement buffers.

Copies of high-fanout control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of the 1.0 base ran from ``u_rx.check_valid_q`` to the
reassembly descriptors and spent about 1.2 ns in fanout buffers. The
header and check registers of the receiver and the container registers of
the reassembly each reached about 1,000 to 1,500 flip-flops in one cycle,
mostly the descriptors of both video streams, so every one of them drove a
buffer tree across the block. They now have copies beside each load group,
one for each video stream's descriptors, and the read pointers have copies
for their multiplexers:

.. list-table::
   :header-rows: 1

   * - register
     - copies
     - flip-flops reached (leaf loads) before
     - after, each copy
   * - ``u_rx.hdr_valid_q``, ``hdr_mapped_q``, ``hdr_stream_q``
     - ``u_rx.hdr_for_q[3:0]``, the header decision for each stream
     - 1,478 to 1,509
     - 500, 500, 253, 226; the originals 7 to 52 (steering)
   * - ``u_rx.hdr_first_q``, ``hdr_last_q``
     - ``u_rx.g_video_copy[*].first_q``, ``last_q``
     - 1,257 (27), 1,057 (74)
     - 497 and 498 for each video stream, 269 and 67 for the rest
   * - ``u_rx.check_valid_q``, ``check_ok_q``, ``check_truncated_q``
     - ``u_rx.g_video_copy[*].valid_q``, ``ok_q``, ``truncated_q``
     - 1,046, 120, 994
     - 500, 34, 499 for each video stream; the originals 52 and 54
   * - ``u_reasm.cont_write_q``, ``cont_stream_q``, ``cont_mapped_q``,
       ``cont_slot_q``
     - ``u_reasm.g_video[*].container_written_q``, ``container_mapped_q``,
       ``container_slot_q``
     - 963 to 1,040
     - 482 to 499; the originals 3 to 50 (steering, Ethernet, control)
   * - ``u_rx.in_data_q[5:0]`` (slot field)
     - ``u_rx.g_lookup[*].index_q``, one for each slot-table bank
     - 496 leaf loads on bit 0
     - 256 and 192; the original 6
   * - ``u_egress.g_read[*].rd_slot_q[4:0]``
     - ``desc_slot_q``, for the descriptor reads
     - 118 to 229 leaf loads on bit 0
     - 6 to 114; the pointer 6 to 8
   * - ``u_egress.ctl_head_q``
     - ``ctl_word_head_q``, for the data word
     - 298 leaf loads on bit 0
     - 258; the original 42
   * - ``u_reasm.pair_en_q``, ``pair_addr_q`` of the video pairs
     - ``pair_written_q``, ``pair_word_q``, for the write progress
     - 8 leaf loads, logic among them
     - 4, the macro pins alone

The counts are from the grade's synthesis of the whole block. The copies of
the video pairs' write enable and word index let the placement script fix
``pair_en_q`` and ``pair_addr_q`` of all four pairs beside the macro pins,
since it fixes only registers that drive the pins alone. The receiver's
``check_truncated_q`` had loads in the video streams only and is replaced by
its two copies.

The header decision, container and pointer copies differ from their
originals in their inputs, so synthesis keeps them. The copies in
``g_video_copy`` and ``g_lookup`` load the same value as the original and
carry a ``keep`` attribute. The synthesis script keeps apart only the
registers named in its ``setattr`` (the launch and pair registers), and with
it alone Yosys merges these copies back into one register each. They stay
apart once the script also marks every register whose wire has the
attribute, as the second line below does, which gave the figures above:

.. code-block:: tcl

   setattr -set keep 1 w:u_reasm.launch_*_q w:u_reasm.pair_*_q %u %ci1 {t:$*dff} %i
   setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff} %i

The read enable of the video engines compares the read slot with the next
write slot, which is one more when a null entry, a truncation or a cut
publishes a slot. That decision comes from the overflow test, so both
compares are made and ``vid_wr_slot_extra`` picks one.

Room decision
~~~~~~~~~~~~~

A video buffer takes a container while fewer than 31 entries are in use,
the allocation pointer less the release pointer. That subtraction and
compare stood at the start of the header decision, the descriptor writes,
the write progress and the read enable. The room is now a register,
``room_q``, loaded with the same compare on the pointers' next values (the
allocation pointer plus this cycle's descriptor write, and the release
pointer that ``release_q`` takes next), so the decision is still made in
the header's own cycle.

.. list-table::
   :header-rows: 1

   * - path
     - 1.1 RTL
     - with the read enable register
     - with ``room_q``
   * - into the video descriptors (``desc_head_q``)
     - 16 gates, +2.56 ns
     - 16 gates, +2.17 ns
     - 6 gates, +3.54 ns
   * - into the allocation pointer
     - 17 gates, +2.61 ns
     - 19 gates, +2.31 ns
     - 9 gates, +3.96 ns
   * - into ``read_enable_q``, video
     -
     - 26 gates, +1.79 ns
     - 13 to 14 gates, +2.98 to +3.00 ns
   * - worst register input of the receiver, reassembly and egress, the
       read capture aside
     - ``rd_slot_q``, +2.43 ns
     - ``read_enable_q``, +1.79 ns
     - ``read_enable_q`` of the control engine, +2.68 ns

The figures are without wires, and the middle column is the state before
this change with the copies above in place. The last column and the other
tables' figures for the final RTL, the registered descriptor below
included, come from the grade's synthesis script as committed, in which the
copies of ``g_video_copy`` and ``g_lookup`` merge. ABC maps the same logic
0.2 to 0.3 ns apart from one synthesis to the next when unrelated parts of
the RTL change. The co-simulation cannot reach
every ordering of a descriptor write and a header in consecutive cycles,
since the receiver spaces headers by at least two cycles, so the register's
equality with the compare rests on its input being that compare on the
values that the two pointers load.

Registered descriptor
~~~~~~~~~~~~~~~~~~~~~

Every read engine decided each beat from the descriptor of its read slot, a
32-entry multiplexer in the reassembly indexed by the read pointer, and the
read pointer, the beat attributes and the read enable all started there. In
the placement of the unchanged grade RTL the worst setup path of the block,
+0.23 ns after repair, ran from ``u_egress.g_read[3].rd_slot_q[0]`` through
that multiplexer to ``stage_a_last_q``.

The entries at the read slot and the one after it, after the current
cycle's write, are already computed for the read enable, so each engine now
keeps its descriptor in a register, ``desc_q``, loaded with the entry at the
slot it reads next. The reassembly's multiplexer of the current slot is
gone, and the Ethernet and control queues gained the same pair of entries.

.. list-table::
   :header-rows: 1

   * - path, without wires
     - before this change
     - after
   * - into ``rd_slot_q``
     - 14 gates, +2.53 ns
     - 10 gates, +3.40 ns
   * - ``u_egress.g_read[3]`` into ``stage_a_last_q``
     - through the descriptor read
     - 8 gates, +4.32 ns
   * - into ``desc_q``
     -
     - 14 gates, +3.05 ns
   * - cells of the synthesized block
     - 42,460
     - 44,031

The block grew by 1,571 cells (41,307 in the 1.1 RTL), mostly the
descriptor multiplexers and their write bypass, which now carry every field
for both entries and serve all four engines.
