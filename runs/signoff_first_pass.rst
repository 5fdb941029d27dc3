Sign-off of the first full pass
===============================

``make signoff`` ran on a clean checkout of commit ``5cf2747`` (RTL frozen at
``4f76850``, outline 2,790 x 1,395 um) with 8 flow threads and 14 sign-off
cores. The stages had been started from commit ``4fc8c39``; the later commits
up to ``5cf2747`` touched the flow only from the final stage on, which ran
with them. The whole sign-off command ran in both modes, followed by the
project's own checks.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, scan, grid
     - 65
   * - placement
     - 338
   * - clock tree (with one global route to set the SRAM lead)
     - 315
   * - global route and repair, fast-corner hold session
     - 582
   * - detailed route with three antenna rounds
     - 3,117
   * - final views, extraction, GDS
     - 71
   * - sign-off command
     - 3,294
   * - own checks
     - 351

The flow took 4,488 s (75 minutes) from the sources to GDS, and the whole
``make signoff`` 8,133 s (2 hours 16 minutes) with the sign-off command and
the own checks. The last step exits with an error, as it must while checks
fail.

Verdict
-------

SIGNOFF FAIL. 24 checks passed, and structure, antenna, slack, clocks and
electrical failed. Frozen, rebuilt, levels, faults and record had nothing to
judge. The figures are recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, equiv, placement, grid, crossings, parasitics,
       bench, corners, macros, coverage, gatesim, power, exceptions,
       constrained, sdc, rtl, routing, mutants, ir, lvs, drc
     - pass (coverage 99.8% of lines and 99.0% of branches, every drawn
       mutant caught, power 63.0 mW on the workload)
   * - structure
     - fail: ``eth_up_tkeep[0]`` and ``ctl_up_tkeep[0]`` are not read. Byte 0
       of a beat is always taken (interface document, Upstream ingress), so
       they are listed under ``[[allow]]`` with that reason; a run of the
       check alone on the same design then passed.
   * - slack
     - setup -0.207 ns in ``func`` at the slow corner (58 of 15,261
       endpoints, -3.98 ns in all); hold -0.074 ns slow (3 endpoints) and
       -0.051 ns fast (27 endpoints)
   * - electrical
     - slew 2.28 ns against 1.2 ns on 537 pins at the slow corner, SRAM
       address pins 0.76 ns against their own 0.48 ns at the typical corner;
       capacitance 351 fF against 300 fF
   * - clocks
     - port-register skew 0.588 ns against 0.5 ns (20 of 597 registers);
       clock slew and the built tree pass
   * - antenna
     - one net, ratio 254 against 200
   * - drc
     - pass, no violation (3,279 s)

The worst setup paths all start at an input port:

.. code-block:: text

   -0.2075  eth_dn_tready  -> u_egress.g_master[2].out_data_q[15]_reg
   -0.1913  eth_dn_tready  -> u_egress.g_master[2].out_data_q[8]_reg
   -0.1801  ctl_up_tvalid  -> u_up.u_ctl_ingress.skid_data_q[52]_reg
   -0.1655  ctl_up_tvalid  -> u_up.u_ctl_ingress.skid_data_q[45]_reg

tready acts on the whole output register of its master in the cycle it is
sampled, as the AXI4-Stream handshake requires, so one port drives the
enables of about 75 registers within the 3.7 ns left by its 3.6 ns budget;
``ctl_up_tvalid`` loads the skid buffer the same way. The hold misses are
SRAM write-data and address inputs whose hold repair ran on global-route
wires before detailed routing. The slew and capacitance misses are long data
nets that no repair saw after detailed routing. The flow has no repair stage
after detailed routing yet, which would take all three; it is the next work,
ahead of the ECO.

Figures from the run
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - static IR drop at the workload's power, typical corner
     - 0.20% ``VDD`` (2.35 mV), 0.14% ``VSS`` (1.66 mV)
     - sign-off ``ir``, fed at 324 points a net
   * - SRAM clock lead, slow corner, extracted
     - 0.713 ns (window 0.6 to 0.9)
     - ``check-clock``
   * - register arrival spread, ``clk_core``, slow
     - 1.556 ns (insertion 2.625 to 4.181 ns)
     - ``check-clock``
   * - port-register skew by interface
     - ``ctl`` 0.557 ns over 0.5; the others 0.15 to 0.43 ns
     - ``check-clock``
   * - hold buffers
     - 2,423 cells, 39,603 um2, 4.66% of standard-cell area
     - ``check-routed``
   * - routed utilization
     - 51.43% (849,277 um2 of cells and 1,116,552 um2 of macros on 3.823
       mm2 of core)
     - ``check-routed``
   * - hold endpoints within 20 ps of zero (ECO estimate)
     - 6 slow, 55 fast, against an ECO budget of 1,213 instances
     - ``check-hold-endpoints``
   * - scan shift through all 8 chains of the final netlist
     - pass, chains of 1,011 to 1,012 flip-flops on ``clk_core`` and 125 on
       ``clk_ring``
     - ``scan-shift``
   * - four-state run of the final netlist (Icarus)
     - pass, no control output unknown in 240 cycles
     - ``xcheck``
   * - reset domains of the synthesized netlist
     - pass
     - ``check-reset-domains``
   * - floorplan targets on the routed database
     - pass (after filler was left out of the corridor density)
     - ``check-floorplan``

The own IR estimate, with OpenSTA's default activity at 220 mW, read 1.70%
on ``VDD`` and 1.90% on ``VSS``; the sign-off figure uses the workload.
