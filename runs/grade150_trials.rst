First trials at 6.66 ns
=======================

Before the RTL changes for speed landed, the grade was taken through the
flow twice to see where 6.66 ns is lost. Both trials used the build folder
``build/palette_pkt_150`` and 8 threads.

Trial 1: the 1.1 RTL in the released flow
-----------------------------------------

Commit ``eb8a629``: the 1.1 RTL as it was, the released scripts with the
production pins, and the grade's constraints. Placement met the period with
ideal clocks (``make grade150-report``)::

   setup_worst_slack_ns 0.229
   path    0.229  u_egress.g_read[3].rd_slot_q[0]_reg -> u_egress.g_read[3].stage_a_last_q_reg

The macro enables read +0.844 ns at worst (``u_vid1_hi`` ``B_MEN`` from
``u_egress.g_read[1].rd_slot_q[0]``) with ideal clocks, which is about
-0.06 ns once the largest planned SRAM lead of 0.9 ns is taken off
(``grade150/flow/macro_enables.tcl``). After the tree the stage read +0.143 ns
setup and +0.051 ns hold on placement wires, register spread 0.901 ns and
SRAM lead 0.796 ns. On the global route, repair ended at -0.300 ns with 51
endpoints short, the worst at ``u_up.u_ctl_ingress.tready_q_reg/D``::

   final |  5 |  500 |  238 |  0 |  124 |  +0.2% |  -0.300 |  -32.5 |  -4.3 |  51 | u_up.u_ctl_ingress.tready_q_reg/D

Hold repair then found 930 endpoints and inserted a few cells an iteration,
since each buffer on a path short of setup is refused, and the stage was
stopped after 27 minutes. The path into ``tready_q`` on the tree database
shows why: its launch register ``u_up.u_ctl_ingress.desc_head_q[0]``
arrives 4.85 ns after the clock edge, 1.7 ns after the register mean,
behind two chains of six trim buffers (``clock_trim_233_*`` on the leaf
``clkbuf_7_103__f`` and ``clock_trim_159_*`` below it). The own clock check
read 1.981 ns of spread on placement wires. The tree script sets each trim
from arrivals read before any trim, so a trimmed cell below another one is
delayed twice.

Trial 2: the upstream restructure, a new synthesis and spare cells
------------------------------------------------------------------

Commit ``7636dbe``: the restructured upstream loop, the synthesis
without wire loads (runs/synth_buffers.rst), the spare cells, and repair
kept off ``sg13g2_buf_1`` and ``buf_2``. Placement read +0.27 ns at 50%
utilization, 2 points above trial 1, of which the spares are 0.2 and the
larger buffers most of the rest. The tree stage read +0.137 ns and
+0.061 ns, spread 1.156 ns, lead 0.761 ns. The first global route then
stopped with three global cells over capacity (``GRT-0116``) at the corner
of ``u_reasm.u_eth_lo``, where a clock leaf north of ``u_eth_hi`` reaches a
leaf buffer in the Ethernet pair's corridor::

   comment: capacity:0 usage:1 overflow:1
   bbox = (1029.6000, 828.0000) - (1036.8000, 835.2000) on Layer -

Fixes taken into the next run
-----------------------------

* Trim buffers are settled from the root down, each count less the trims
  above it (``grade150/flow/cts.tcl``).
* The first global route may end over capacity, and the detailed route must
  end clean (``grade150/flow/groute.tcl``).
* The core reset gets its own tree of buf_4, buf_8 and buf_16 levels before
  the timing-driven placement (``grade150/flow/reset_tree.tcl``), in place
  of repair's buffer chains, which were 12 deep in trial 2.
* The downstream changes for the read enables, tready and the high-fanout
  registers (doc/plan.rst, Speed grade 150 MHz).

Not checked: neither trial was routed in detail, and neither was signed off.
