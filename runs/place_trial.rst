First placement on the planned outline
======================================

The first run of the flow through placement used the plan's outline of
2,640 x 1,320 um, ``REPLAY_WINDOW`` = 32, and the RTL of 2026-12-20 00:52
(working tree between commits ``6b5ad6b`` and ``e2c0e2d``). It ran synthesis,
floorplan, scan replacement, the grid and placement on 8 threads, and timed
``func`` and ``shift`` at the slow and fast corners with placement
parasitics and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis (without ABC buffers)
     - 41,216 (33,254)
   * - flops
     - 7,148, all scan flops (124 on ``clk_ring``)
   * - placed cells
     - 37,059, of which 6,238 buffers, 1,979 inverters, 2,618 tie cells
   * - cell area, macro area
     - 718,388 um2, 1,116,552 um2
   * - utilization, cells and macros over the core
     - 53.7%
   * - worst setup slack, func, slow and fast
     - +0.113 ns, +2.036 ns
   * - worst setup slack, shift, slow and fast
     - +2.356 ns, +4.952 ns
   * - worst hold slack, slow and fast (not repaired yet)
     - -0.503 ns, -0.223 ns
   * - placement run time, peak memory
     - 462 s, 822 MB

The worst setup paths ran from the control ingress descriptor head to its
skid register, and from ``ctl_up_tvalid`` to the skid register, with 0.11 to
0.22 ns to spare. The worst hold misses were at the SRAM inputs, which the
clock lead and hold repair after the clock tree address.

Decision
--------

52% utilization is a target on the routed base design, and the clock tree
and repair add 15 to 20% to the placed cell area, so 53.7% at placement rules
the outline out. The trial outline became 2,750 x 1,375 um, still twice as
wide as tall, and the floorplan check holds placed utilization to at most 52%
as a necessary condition. Each flop without a reset had its own tie cell;
the tie cells are now shared between up to eight neighbouring pins, which
removed about 1,800 cells (runs/replay_window.rst).

Second placement
----------------

The same flow on the 2,750 x 1,375 um outline, with shared tie cells, Metal5
straps over the whole core and ``REPLAY_WINDOW`` = 16 (RTL of commit
``d3e3aaa``), placed 34,366 cells (6,038 buffers, 2,121 inverters, 797 tie
cells, 6,901 flops, 134 clock gates) at 48.5% utilization, with the worst
``func`` setup slack +0.272 ns at the slow corner and no negative setup slack
in either mode at either corner. The worst paths, traced back to the RTL by
their register names:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start, end
     - RTL
   * - +0.272
     - ``u_egress.g_read[0].rd_slot_q`` to ``rd_word_q``
     - pkt_egress.sv, read word counter (lines 132 to 141)
   * - +0.372
     - ``ctl_dn_tready`` to ``u_egress.ctl_out_data_q``
     - pkt_egress.sv line 392, output register enabled by the pin's tready
   * - +0.389
     - ``eth_dn_tready`` to ``u_egress.g_master[2].out_data_q``
     - pkt_egress.sv line 285
   * - +0.396
     - ``u_replay.base_q`` to ``u_up.u_ctl_ingress.free_addr_q``
     - pkt_up_ingress.sv line 162, release of control ingress words

The tready paths are the port budget (3.3 to 3.6 ns) plus the output
register's enable. No path needed an RTL change to stay within 5% of the period
(-0.37 ns) at placement.

The placer pulled the receiver logic about 250 um west of the east pins,
toward the corridor launch registers, and left the east strip nearly empty.
The PCS inputs have 4.5 ns inside the block, so this costs no slack now; it
is a point for the first full pass.

Not run: clock tree, hold repair, routing, sign-off.
