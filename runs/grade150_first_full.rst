First full run of the speed grade
=================================

Commit ``20db95f`` took ``palette_pkt_150`` from synthesis to GDS in
``build/palette_pkt_150`` with 8 threads (``make grade150-gds``), with every
RTL change of doc/plan.rst (Speed grade 150 MHz) and the grade's flow. The
repair round stopped once on the transition limit, which the grade's
constraints set with no variable, and was run again from its own stage.

A third trial before it (commit ``5e28f01``, every RTL change but the
ingress one, ``sg13g2_buf_2`` barred as well) placed at 50.5% utilization
against 49.6% with ``buf_1`` alone, and its first global route ended one
track over at the mouths of the Ethernet pair's corridor. The repairs
inside its incremental routes then crawled, and it was stopped at the
global route. That decided the repair without ``buf_1`` only, and no hold
repair on the global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (slow)
     - hold (slow / fast)
     - other
   * - placement, ideal clocks
     - +0.26 ns
     - not repaired
     - 39,558 cells, 49.6% utilization; macro enables +4.162 ns at worst
       with the 0.9 ns lead taken off; tready inputs +0.260 ns at worst
       (``ctl_dn_tready`` to ``u_egress.ctl_out_data_q``); core reset tree
       of 4,801 loads, 4 levels, 689 buffers; 416 spares
   * - tree, placement wires
     - -0.111 ns (one endpoint)
     - +0.079 ns
     - register spread 0.899 ns, mean insertion 3.159 ns, SRAM lead
       0.673 ns (own check on the database)
   * - global route after repair
     - -0.313 ns (one endpoint)
     - -1.119 / -1.085 ns, not repaired here
     - no overflow on the first route; 254 s and 223 s
   * - detailed route, extracted
     - +0.077 ns
     - -0.559 / -0.371 ns
     - 0 violations after 1,057 s; 143 slew and 1 capacitance violations
   * - repair (hold, electrical, antennas), estimate
     - -0.352 ns
     - +0.074 / +0.050 ns
     - 1,608 nets routed again, 3 antenna buffers, 0 antenna violations
   * - repair round on extracted wires (``eco.tcl``)
     - -0.313 ns at its start
     - +0.057 / -0.001 ns at its start
     - 27 cells added, 31 resized, 21 moved, 6 diodes; 119 nets routed
       again; 0 antenna violations; 916 s
   * - final, the flow's extraction
     - +0.06 ns (``u_egress.g_master[1].out_data_q[10]``, from
       ``vid1_tready``)
     - +0.05 ns
     - worst paths from each tready input +0.082 to +0.291 ns; macro
       enables +4.164 ns at worst

The design review's findings on the grade each have their figure here:
DR-16 (every macro enable at least +4.16 ns from its register at
placement and at the end), DR-17 (no path from
``u_up.u_eth_ingress.desc_head_q`` reaches ``u_replay.send_q``; the loop
is not among the worst paths), DR-19 (each tready input closes at
placement, +0.260 ns at worst, and at the end). DR-18 is in the
constraints, which bound the crossings and the reset ports at the period.

The core reset tree was built at placement as planned, 689 buffers in 4
levels. In the final database the traversal from the synchronizer finds
780 ``sg13g2_buf_2``, 9 buf_16, 8 buf_8 and 4 buf_4 up to 13 deep: later
repair sized the leaf buffers down and cut the long upper wires with
repeaters. Recovery reads +1.444 ns at the slow corner and removal
+0.230 ns at the fast one (``make grade150-paths``), so the reset is timed
and met, but the tree is no longer the one planned. Holding its cells
against resizing needs the repeaters planned with it, which is left open.

Sign-off
--------

``make signoff-grade150`` (8 cores, no ``--record``) ran on that database
against ``palette_pkt_eco2``'s final database as the ``frozen`` start.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - PASS, 39 of 39: setup +0.140 ns at the slow corner (worst
       ``u_reasm.g_video[1].container_written_q`` to
       ``u_egress.g_read[1].read_enable_q``), hold +0.072 ns slow and
       +0.050 ns fast, recovery +1.444 ns, removal +0.230 ns
       (runs/grade150_first_full_paths.txt)
   * - ``frozen``
     - PASS, 4 of 4: ports, pins, pin order and outline of the production
       layout
   * - ``equiv``, ``rtl``, ``crossings``, ``sdc``, ``constrained``,
       ``exceptions``, ``corners``, ``parasitics``
     - PASS
   * - ``placement``, ``routing``, ``antenna``, ``grid``, ``macros``,
       ``power``, ``ir``, ``lvs``, ``structure``, ``size``, ``design``,
       ``lock``
     - PASS
   * - ``electrical``
     - FAIL, 13 of 19: ``clkbuf_0_clk_ring`` drives 32 buffers against a
       fanout limit of 8 in both modes at every corner
   * - ``clocks``
     - FAIL, 15 of 16: port registers 0.608 ns after the mean at the slow
       corner against 0.5 ns (3 of 613, the latest
       ``u_reasm.g_video[1].desc_count_q[89]``)
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - open: the locked bench's ``reset_core`` run (runs/grade150_bench.rst);
       the other runs pass on the RTL and on both netlists
   * - ``drc``
     - PASS, 3 of 3, in 1,954 s; sign-off notes that the SRAMs are black
       boxes and that density was not checked
   * - ``goals``
     - PASS, 5 of 5: 9.61 Gb/s, 8 cycles, the production outline
   * - ``faults``
     - PASS, 2 of 2: both planted ``ack_slot`` faults fail the bench
   * - ``record``
     - ERROR: ``runs/signoff.csv`` holds no row of the grade, since this run
       was not recorded

The verdict was SIGNOFF FAIL (25 passed; failed ``gatesim``, ``clocks``,
``electrical``, ``record``; open ``bench``, ``coverage``, ``mutants``).
Sign-off's figures: 38,061 synthesized cells, 898,290 um2 of cells,
3.58 m of wire, 73.4 mW.

The ring clock's root fanout comes from the tree builder. The 125 ring
registers lie within 240 x 160 um in this placement, so the H-tree's
segments below the root are shorter than one wire unit (18 um) and the
builder leaves those levels out ("Path depth 2 - 2"), hanging all 32
buffers of the last level on the root. In the released layout the same
registers spread over 1,030 um and the root drives two buffers.

Own checks
----------

``make grade150-own-checks`` on the same database: reset domains, scan
shift through every chain, the four-state check, the hold estimate (0
endpoints within 20 ps), hold-buffer area (1,090 cells, 1.98%), the IR
estimate (0.84% on VDD) and the spare cells pass. Two miss: the register
spread is 1.031 ns against the plan's 1.0 ns (2.792 to 3.823 ns, mean
3.150 ns, SRAM lead 0.647 ns), and the routed utilization is 52.71%
against 52% (898,289 um2 in 45,584 cells).

What the next run takes
-----------------------

* A clock net whose driver has more than eight loads after the tree gets
  its loads split into groups of eight behind new buffers.
* The three late port registers of ``u_reasm.g_video[1]``'s head
  descriptor and the spread's late end need the express branches or trims
  that the released tree gives them.
* The reset tree's cells are held against resizing, with repeaters planned
  on its upper levels.
* Area for the 52%: the registered descriptor (about 1,571 cells) and the
  buf_4 floor of repair are the largest items.
