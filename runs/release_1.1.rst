Release 1.1 trial: palette_pkt_eco2
===================================

Not yet signed off. This record gives the trial build and sign-off run of
``palette_pkt_eco2`` made while release 1.1 was prepared, and the clean run
of ``5d9891f`` that gave its start database.

Start database
--------------

A clean ``make signoff THREADS=8`` of ``5d9891f`` in a fresh clone with an
empty build folder ended with SIGNOFF PASS for ``palette_pkt`` (29 checks,
setup +0.087 ns, hold +0.050 ns) and ``palette_pkt_eco`` (30 checks, setup
+0.278 ns, hold +0.049 ns, 281 added, 204 resized, 78 moved), every own
check passing (register spread 0.956 ns, insertion 2.965 ns, SRAM lead
0.619 ns, hold buffers 2.65%, utilization 50.35%) and runs/signoff.csv
unchanged. It took 96 minutes on this machine. The release's figures
repeat exactly once more.

RV-11 on the 1.0 RTL
--------------------

The run ``+test=acknowledge +then=ack_slot`` of the 1.1 bench, on the
unpatched ``rtl/``::

   ERROR cycle 11283 (82370000): ACK of f8 owed since cycle 11251 is not in any header on pcs_tx 32 cycles later (bound 31, 0 of them stalled)
   ERROR cycle 11546 (84289000): NAK of fc owed since cycle 11514 is not in any header on pcs_tx 32 cycles later (bound 31, 0 of them stalled)
   BENCH FAIL

With the patch of eco/ every one of the twelve runs passes (``signoff run
signoff/palette_pkt_eco2.toml --only design,bench``: bench 16 of 16,
8.767 Gb/s, 8 cycles of video latency). The planted old rule fails the
same run, and the condition without its Ethernet term fails six runs.

Patch and layout
----------------

``scripts/eco_patch.py`` found 34 changed compare points, all in ``u_up``
(``state_q``, ``slot_q``, ``credits_used_q``, ``headers_pending_q``,
``payload_*``, ``token_valid_q[5]``), and one net whose three loads, moved to
a new root, fix them all. It adds an ``sg13g2_inv_1`` and an
``sg13g2_o21ai_1``, removes an ``sg13g2_nor2b_1``, an ``sg13g2_a21oi_2`` and
an ``sg13g2_buf_1``, and passed re-simulation on 262,144 patterns.
``flow/eco2.tcl`` placed the two cells with every start cell locked, needed
no sizing or timing repair, and routed 7 nets again with no antenna
violation. Sign-off's frozen figures: 2 added, 3 removed, 0 resized, 0
moved, 12 nets rerouted, so 5 touched instances against the 41 of 0.1%.

Trial sign-off
--------------

``signoff run signoff/palette_pkt_eco2.toml`` on that build: 30 checks
passed, among them equiv, rtl, gatesim, coverage, mutants, faults, slack
(setup +0.164 ns, hold +0.049 ns), electrical, drc, lvs and ir. Two failed:
frozen, on the three removed cells, which ``frozen.except`` now lists
(frozen then passed alone, 7 of 7), and record, since runs/signoff.csv has
no row for ``palette_pkt_eco2`` yet. The setup margin fell from +0.278 ns
because the worst path now runs through the new ``sg13g2_o21ai_1``, from
``u_up.u_eth_ingress.desc_head_q[0]`` to ``u_replay.send_q[4]``.

Not done
--------

One ``make signoff`` of commit ``b575297`` from a clean checkout was started
and did not finish within the session, so release 1.1 has no sign-off run
of all three revisions, no recorded row and no ``--release`` run.
``make handoff`` for ``palette_pkt_eco2`` was not run.
