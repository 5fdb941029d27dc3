ECO trial on a development base
===============================

The ECO scripts (``flow/eco.tcl``, ``scripts/eco.mk``, ``flow/handoff.tcl``,
``signoff/palette_pkt_eco.toml``, ``scripts/check_eco.py``) were tried on a
development base: the first-pass RTL (``4f76850``) routed by the closure
flow's trial and repaired (runs/closure_trials.rst), not the closed base.
``scripts/eco.mk`` is not yet included by the Makefile, so ``make signoff``
builds no ECO revision.

The ECO ran two rounds of repair and incremental reroute with the ECO
constraints (hold uncertainty 0.06 ns, transition limit 0.8 ns), unchanged
cells locked. After both rounds it had touched 802 cells (247 added, 461
resized, 210 moved; 693 after the first round), under 3% of the base's
instances. The sign-off command, run with
``--only frozen,slack,electrical`` on the result, passed ``frozen`` (logic,
ports, pins, pin order, outline and clock tree kept) and failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.042 ns; hold -0.022 ns in ``shift`` at the fast corner, 3
       endpoints (``scan_en`` to gate copies' ``SCE``); ``func`` hold met
   * - electrical
     - 45 pins over 0.8 ns (1.074 ns worst); SRAM read outputs 74.2 fF
       against 64 fF on 3 pins

The shift-mode hold is the same gap as the base's, now repaired in the base's
repair stage. The hand-off target and the ECO's own checks were not run on
this base. None of these figures is for the closed base.
