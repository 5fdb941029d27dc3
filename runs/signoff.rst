Sign-off run of both revisions
==============================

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
sign-off, the ECO revision, the hand-off views, the ECO's sign-off and the
own checks ran on ``c632876``.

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
   * - base sign-off (7 cores), each of the two runs
     - about 2,500

Base revision
-------------

SIGNOFF_BASE_RESULT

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
     - CLOCK_MEAN
     - at most 3.6 ns
   * - register spread
     - 1.684 ns
     - 1.352 ns
     - CLOCK_SPREAD
     - at most 1.0 ns
   * - SRAM lead
     - 0.615 ns
     - 0.631 ns
     - CLOCK_LEAD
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

SIGNOFF_ECO_RESULT

Own checks
----------

OWN_CHECKS_RESULT

What was not run
----------------

RELEASE_NOT_RUN
