Sign-off run of both revisions on 149ab49 and c632876
======================================================

``make signoff THREADS=8`` ran on a clean checkout of commit ``149ab49`` in
a run folder of its own (RTL frozen at ``ca3ec40``, outline 2,790 x
1,395 um), with the base's sign-off on 7 cores beside the ECO build. It
built the base revision from the sources through the second repair round,
the final views and the GDS. That round's own extraction read setup
-0.020 ns on one path (``u_egress.g_read[1].frame_bad_q``), and the round
repaired transition and hold but not setup, so the run was stopped as its
sign-off started.

Commit ``c632876`` adds setup repair to the round (``flow/eco.tcl``,
margin 0.08 ns, sizing, pin swaps and cloning). The checkout moved to it
and ``make signoff`` went on in the same build folder: every stage through
``repair`` kept its result, since the content keys of its inputs had not
changed, and the second repair round, the final views, the GDS, the base's
sign-off, the ECO revision, the hand-off views and the ECO's sign-off ran
on ``c632876``. The own checks of the base ran by hand afterwards (below).

The base's sign-off read the pending list of ``c632876`` and failed only on
two of its rows, under which nothing failed any more (the base's slew and
port-skew rows). Commit ``9a62e79`` removes them and the ECO's port-skew
row; the checkout moved to it before the ECO's sign-off started, and the
base's sign-off was run again in full on the same databases with that list.
``9a62e79`` changes only the pending list and run records after
``c632876``, so every figure below is that of the design built by
``c632876``.

This is not one ``make signoff`` of one commit from a clean checkout: the
stages through ``repair`` ran on ``149ab49``, the rest on ``c632876``, and
the base's sign-off was repeated after the pending list changed.

Run time
--------

Stage times from the stage records. The base flow ran beside the last part
of the run on ``143a1ba`` (runs/closure_trials.rst), which shared the
machine, so they are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, scan, grid
     - 56
   * - placement
     - 412
   * - clock tree (with one global route for the SRAM lead and the express
       branches)
     - 308
   * - global route and repair, second hold pass
     - 456
   * - detailed route with antenna rounds
     - 1,498
   * - extraction and repair after detailed routing, with its own route and
       antenna rounds
     - 1,835
   * - extraction and second repair round on ``c632876``, with its own route
       and two antenna rounds
     - 978
   * - final views, extraction, GDS
     - 70
   * - base sign-off (7 cores), first run and repeated run
     - about 2,610 and 2,450, DRC most of each

Base revision
-------------

SIGNOFF PASS on the repeated run with the pending list of ``9a62e79``: 29
checks passed (frozen, rebuilt, levels, faults and record not applicable),
DRC in 2,446 s of the run. The first run, with the list of ``c632876``,
failed only the pending rows of the base's slew and port skew, under which
nothing failed any more; every check and figure was otherwise the same.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39: setup +0.090 ns in ``func`` at the slow corner
       (``eth_dn_tready`` to ``u_egress.g_master[2].out_data_q[29]``), hold
       +0.203 ns slow and +0.039 ns fast (``u_up.ctl_din_q[2]`` to the
       SRAM ``u_up.u_ctl_macro``), shift setup +1.976 ns, recovery
       +1.126 ns
   * - clocks
     - every port register within 0.5 ns of the mean at every corner in
       ``func`` and within 1.2 ns in ``shift``; clock-pin slew at typical
       96 ps against 150 ps
   * - electrical
     - no pin over any limit at any corner; the second repair round started
       from 42 pins over 1.2 ns on its own extraction and touched 49 cells
       (31 buffers, 6 resized, 12 diodes)
   * - DRC, LVS, IR drop (0.15%, 1.8 mV), antenna, equivalence, routing,
       gate-level simulation, bench and the rest
     - pass; utilization 50.12% (799,387 um2 in 40,391 cells)

Clock tree, before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, extracted)
     - ``4362054``
     - ``143a1ba``
     - this run
     - plan
   * - mean register insertion
     - 2.923 ns
     - 2.960 ns
     - 2.932 ns
     - at most 3.6 ns
   * - register spread
     - 1.684 ns
     - 1.352 ns
     - 1.335 ns (2.510 to 3.845)
     - at most 1.0 ns
   * - SRAM lead
     - 0.615 ns
     - 0.631 ns
     - 0.607 ns
     - 0.6 to 0.9 ns
   * - port-register skew (sign-off, ``func``, slow)
     - 1.119 ns, 7 of 600 over 0.5 ns
     - 0.673 ns, 5 of 600
     - none over 0.5 ns
     - within 0.5 ns

On the flow's own extraction of this run the port registers lie between
-0.395 ns (``u_up.u_eth_ingress.tready_q``) and +0.330 ns
(``u_replay.store_data_q[0][3]``) of the mean. The tree stage moved 49
branch buffers to their loads and built 11 express branches for 32 late
sinks with 44 ``sg13g2_buf_16`` repeaters. The register spread is set by
the corridor registers of the Ethernet pair (``u_reasm.pair_addr_q``,
3.85 ns), which are not port registers and got no express branch.

ECO revision
------------

The ECO revision of ``c632876`` ran two rounds on this base (1,472 s and
748 s; 564 instances touched by the script's count). Its sign-off read
clocks PASS (every port register within the window on the base's tree) and
frozen, equivalence, LVS, IR and the rest PASS, but failed:

* electrical: 20 pins over 0.8 ns at the slow corner, worst
  ``sram_input_buffer_25/A`` and the diode beside it at 1.552 ns (0.930 ns
  at typical);
* slack: setup -0.229 ns at the slow corner on 2 endpoints,
  ``u_egress.g_read[0].rd_slot_q[3]`` to ``u_reasm.u_vid0_hi`` ``B_MEN``,
  through that net.

The net is the one that ``place14879`` (``sg13g2_buf_4``) drives in the
base, from (569, 1160) um to the SRAM input buffer at (594, 866) um and
five gates. In the second round the resizer's fanout repair split it and
drove it from a new ``fanout18657``, an ``sg13g2_buf_1``, sized on the
wire estimated from the pins; no extraction saw the round's own changes
before sign-off. Its DRC was not waited for: the run was stopped once
those two checks had failed.

Commit ``0eb0415`` gave the ECO a third round, which reads the second
round's extraction (``scripts/eco.mk``), and ``make eco handoff`` ran again
on it in the same build folder (the base was not rebuilt, since no input of
a base stage changed). The third round repaired 2 nets on their extracted
values (577 instances touched in all), and its own extraction then read
setup -0.468 ns and 19 pins over 0.8 ns: the resizer had split the nets to
the SRAM input buffers ``sram_input_buffer_25`` and ``_34`` again, with two
more ``sg13g2_buf_1`` (``fanout18670``, ``fanout18671``, 1.48 ns at their own
outputs). Its sign-off was stopped early, and commit ``f8f2c34`` takes the
ECO back to two rounds, whose result is the one above.

The ECO revision is not signed off. The fault lies in the resizer's fanout
repair inside the ECO round (undersized ``sg13g2_buf_1`` on nets of about
300 um, sized on a wire estimated from its pins), not in the number of
rounds; the next step is to size the buffers that a round adds on their
extracted load before the round ends, or to keep ``sg13g2_buf_1`` out of
the ECO's repair (signoff/pending).

Own checks
----------

``make own-checks`` on the base (run by hand in the same build once the
ECO was to be built again, since ``make signoff`` had been stopped with it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-routed``
     - PASS: utilization 50.12% (799,387 um2 in 40,391 cells and
       1,116,552 um2 of macros on 3.823 mm2), hold buffers 2.25% (1,106)
   * - ``check-clock``
     - FAIL on the register spread (1.335 ns against 1.0 ns); insertion
       2.932 ns and SRAM lead 0.607 ns pass
   * - ``check-hold-endpoints``
     - PASS: ECO estimate of 62 cells against a budget of 1,212 (no hold
       endpoint within 20 ps at either corner; 240 pins over 0.8 ns on 62
       nets at slow)
   * - ``ir-estimate``
     - FAIL on VDD: 3.04% (36.5 mV) with default activity (196 mW), worst
       at x = 2,384, y = 412 um; VSS 1.37%
   * - ``check-reset-domains``, ``scan-shift``, ``xcheck``,
       ``check-floorplan`` on the final database
     - PASS (check-floorplan: all 10 checks)

The ECO's own checks (``make check-eco``) did not run in this run: the
first ECO sign-off was stopped before its DRC once electrical and slack had
failed, and the second was stopped at its start.

Recorded figures
----------------

``runs/signoff.csv`` holds the base revision's figures as the repeated
sign-off run recorded them. The ECO revision's rows are still those of
``4fb4227``, since no ECO sign-off run of this run reached its record.

What was not run
----------------

``signoff run --release`` was not run, since the ECO revision is not signed
off and the run was not one ``make signoff`` of one commit from a clean
checkout. The ECO revision's DRC and ``make check-eco`` were not run on this
run's ECO. No view was read back by a chip-level tool.
