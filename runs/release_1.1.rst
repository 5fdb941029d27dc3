Release 1.1: sign-off of 85eb0f4
================================

Release 1.1 is commit ``85eb0f4``. One ``make signoff THREADS=8`` in a
fresh clone of it, with ``build/`` an empty folder, built the three
revisions and signed off each: ``palette_pkt`` and ``palette_pkt_eco`` from
the 1.0 RTL, bench and flow, and ``palette_pkt_eco2`` from the routed
database of ``palette_pkt_eco`` with the 1.1 patch. It exited 0 after 165
minutes on 15 cores. The layout picture of the patch is
runs/release_1.1_patch.png, written by ``make picture-eco2``
(scripts/patch_picture.py) from that run's GDS and DEF.

.. image:: release_1.1_patch.png
   :width: 400
   :alt: Metal1 to Metal5 around the release 1.1 patch, new and moved cells outlined

The run
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base flow, synthesis to GDS (8 threads)
     - 53 minutes; detailed route 851 s, the two repair stages 689 s and
       770 s
   * - ``palette_pkt`` sign-off (7 cores, beside the ECO builds)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - ``make eco``
     - eco_2 stage 805 s; 281 added, 204 resized, 78 moved (sign-off's
       figures)
   * - ``make eco2``
     - 1.1 synthesis 26 s, patch derived in 28 s, ``flow/eco2.tcl`` 264 s,
       GDS, extraction and timing at both corners in both modes
   * - ``make handoff``
     - the views of all three revisions, with ``views.sha256``
   * - ``palette_pkt_eco`` sign-off
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record
   * - ``palette_pkt_eco2`` sign-off
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, record
   * - ``make own-checks``, ``check-eco``, ``check-eco2``
     - every check PASS
   * - runs/signoff.csv
     - 18 rows of ``palette_pkt_eco2`` added; the 37 rows of the two 1.0
       revisions rewritten byte-equal

Figures of each revision
------------------------

From the three sign-off reports of the run (``build/signoff/REV/``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``palette_pkt``
     - ``palette_pkt_eco``
     - ``palette_pkt_eco2``
   * - setup, ``func``, slow
     - +0.087 ns
     - +0.278 ns
     - +0.164 ns
   * - hold, ``func``, slow and fast
     - +0.116, +0.050 ns
     - +0.098, +0.049 ns
     - +0.098, +0.049 ns
   * - shift setup, slow
     - +2.126 ns
     - +2.112 ns
     - +2.112 ns
   * - worst transition, slow (limit)
     - 0.545 ns, an SRAM input (its own 0.595 ns)
     - 0.751 ns (0.8 ns)
     - 0.751 ns (0.8 ns)
   * - latest port register after the mean, slow
     - 0.264 ns
     - 0.279 ns
     - 0.279 ns
   * - IR drop, ``VDD``
     - 0.17% (2.09 mV)
     - 0.17% (2.07 mV)
     - 0.17% (2.07 mV)
   * - power at the workload, typical
     - 58.6 mW
     - 58.72 mW
     - 58.72 mW
   * - bench
     - 16 of 16, 8.767 Gb/s, 8 cycles
     - the same
     - 16 of 16 (1.1 bench, ``ack_slot`` among them), 8.767 Gb/s, 8 cycles
   * - routed cells, utilization, hold buffers
     - 40,788, 50.35%, 2.65%
     - 41,129, 50.51%, 2.76%
     - 41,128, 50.51%, 2.76%
   * - touched instances (``frozen``)
     - none
     - 563 (281 added, 204 resized, 78 moved), limit 3%
     - 5 (2 added, 3 removed), limit 0.1% (41)

The own checks of the same run: register spread 0.956 ns (2.677 to
3.633 ns), mean insertion 2.965 ns, SRAM lead 0.619 ns, clk_ring spread
0.217 ns, own IR estimate 0.72% and 0.81%, no hold endpoint within 20 ps
of zero, no flip-flop reset by the other domain, ``xcheck`` PASS, floorplan
10 of 10, ``check-eco`` 563 touched (1.38%), ``check-eco2`` 5 touched
(0.01%), every other base cell in its place, hold buffers 2.76% and
utilization 50.51% on the 1.1 database.

The 1.1 revision
----------------

The patch, as the run derived it (``build/palette_pkt_eco2/logs/eco2_patch.log``)::

   changed compare points (34):
   point 1: n = _04159_ takes NEW net _25225_, cost 2, 3 of 3 loads moved, 3 OLD instances swept, fixes 34 points
   verification: all 19492 compare points equal NEW on 262144 patterns (seed 2)

``eco2_g1`` (``sg13g2_inv_1``) and ``eco2_g2`` (``sg13g2_o21ai_1``) drive
the new net ``eco2_n2``, which takes the loads ``_29240_/B``,
``_49416_/A_N`` and ``_50855_/B`` from ``_04159_``; ``_29239_``
(``sg13g2_a21oi_2``), ``rebuffer17451`` (``sg13g2_buf_1``) and
``_29238_`` (``sg13g2_nor2b_1``) go. ``flow/eco2.tcl`` (from its summary)::

   patched_setup_wns_slow_ns 0.278     patched_hold_wns_fast_ns 0.049
   repaired_cells_added 2   repaired_cells_resized 0   repaired_cells_moved 0
   repaired_cells_removed 3 repaired_cells_touched 5
   nets_rerouted 7          antenna_violations 0       elapsed_s 260

The timing after the patch is read on placement estimates for the new
nets, so it showed the production figure; on the extracted layout the
worst setup path runs through the new gate (sign-off, ``func``, slow)::

   u_up.u_eth_ingress.desc_head_q[0]_reg/CLK (sg13g2_sdfrbpq_1)       3.2973
   ... xor2_1, nor4_1, and2_1, buf_2, a21oi_1, a21oi_1               5.8849
   eco2_g2/Y (sg13g2_o21ai_1)          14.2 fF  0.1779  0.2213        6.1062
   _29240_/Y (sg13g2_nand2_1)                                         6.2417
   ... 19 more cells ...
   u_replay.send_q[4]_reg/D (sg13g2_sdfrbpq_1)                        9.4449
   data required time                                                 9.6088
   slack (MET)                                                        0.1639

The path has 29 cells after the launching register. It had at least
+0.278 ns in ``palette_pkt_eco``, so the change cost it 0.114 ns or more;
no repair was needed at the production targets.

Sign-off's ``frozen`` counts 12 nets rerouted where the script destroyed
and routed 7 again; the other 5 were not traced. ``synth_cells`` of the
1.1 revision reads 41,307 against 36,779 for the 1.0 revisions: ABC put
7,778 buffers into the 1.1 netlist and 3,150 into the 1.0 one, for 33,529
and 33,629 cells without buffers (``synth_cells.txt`` of each). The 1.1
netlist is only the reference of ``equiv`` and of the patch; the layout
keeps the production cells. Why ABC buffered the 1.1 netlist so
differently was not traced.

Faults of the new condition, caught by the 1.1 bench in this run's
``faults`` check::

   ack_slot_no_eth_term | caught by bench:run/test=workload: BENCH FAIL, after: ERROR cycle 1897 (13852000): upstream container 202004fc: CRC word 51d62af7, expected d544e03d
   ack_slot_old_rule    | caught by bench:run/test=acknowledge,then=ack_slot: BENCH FAIL, after: ERROR cycle 11283 (82370000): ACK of f8 owed since cycle 11251 is not in any header on pcs_tx 32 cycles later (bound 31, 0 of them stalled)

Release bars
------------

After the run, on its build, each revision with an output folder of its
own under /var/cache (not committed), 5 cores each, side by side::

   signoff run signoff/palette_pkt.toml --release -j 5 --out OUT/palette_pkt
   signoff run signoff/palette_pkt_eco.toml --release -j 5 --out OUT/palette_pkt_eco
   signoff run signoff/palette_pkt_eco2.toml --release -j 5 --out OUT/palette_pkt_eco2

.. list-table::
   :header-rows: 1

   * - revision
     - result
   * - ``palette_pkt``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults; ``record`` 20 of 20
   * - ``palette_pkt_eco``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults;
       ``record`` 20 of 20
   * - ``palette_pkt_eco2``
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, levels;
       ``record`` 20 of 20

Each noted that the kit's extra DRC rules were not run, since a release of
over 10,000 cells leaves them out. ``record`` compared against the
runs/signoff.csv that the run had just written, which is the committed
file.

Own checks of the 1.1 ECO on bad inputs
---------------------------------------

Run on the same build after the sign-off run. Each rejected its bad
input::

   make test-check-eco2
   FAIL eco_touched: 45 instances (40 added, 3 resized, 0 moved, 2 removed) of 41144 base instances without fill (0.11%), limit 0.1% (41), from the frozen figures of palette_pkt_eco2
   bad_eco2: the check rejected the bad input, as it must

   make test-eco-patch
   ECO PATCH FAIL: no single point fixes every changed compare point; the 3 points above do, and --max-points 3 writes their patch
   eco2_g1 changed from sg13g2_nand2_1 to sg13g2_nor2_1
   ECO PATCH FAIL: verification: 43 compare points differ from NEW on 262144 patterns
   eco_patch.py rejected both bad inputs, as it must

   make test-eco2-limit
   Error: eco2.tcl, 348 the ECO touches 5 instances (added 2 diodes_added 0 resized 0 moved 0 removed 3 touched 5), over its limit of 4
   eco2.tcl stopped at its limit, as it must

A first attempt ran these targets with ``THREADS=4``. Since the thread
count is part of every stage key, make began to rebuild the ECO stages of
the clean build for ``test-eco-patch``, beside the release runs; it was
stopped in ``eco_2``. It had rewritten only the intermediate ``eco_1``
files and the unchanged-net parasitics, which no sign-off configuration
reads; the ``9_final`` files that the release runs read kept their time
from the ``make signoff`` run. ``test-eco-patch`` and ``test-eco2-limit`` were then run from
another checkout with the signed-off databases named and marked as old
(``make -o``). These targets must be given the build's own ``THREADS``.

RV-11 on the 1.0 RTL
--------------------

The run ``+test=acknowledge +then=ack_slot`` of the 1.1 bench, on the
unpatched ``rtl/``, in the trial below::

   ERROR cycle 11283 (82370000): ACK of f8 owed since cycle 11251 is not in any header on pcs_tx 32 cycles later (bound 31, 0 of them stalled)
   ERROR cycle 11546 (84289000): NAK of fc owed since cycle 11514 is not in any header on pcs_tx 32 cycles later (bound 31, 0 of them stalled)
   BENCH FAIL

The trial
---------

Before the clean run, ``palette_pkt_eco2`` was built and signed off once on
the build of a clean run of ``5d9891f``.

Start database
~~~~~~~~~~~~~~

A clean ``make signoff THREADS=8`` of ``5d9891f`` in a fresh clone with an
empty build folder ended with SIGNOFF PASS for ``palette_pkt`` (29 checks,
setup +0.087 ns, hold +0.050 ns) and ``palette_pkt_eco`` (30 checks, setup
+0.278 ns, hold +0.049 ns, 281 added, 204 resized, 78 moved), every own
check passing (register spread 0.956 ns, insertion 2.965 ns, SRAM lead
0.619 ns, hold buffers 2.65%, utilization 50.35%) and runs/signoff.csv
unchanged. It took 96 minutes on the machine of that run. The release's figures
repeat exactly once more.

Patch and layout
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

``signoff run signoff/palette_pkt_eco2.toml`` on that build: 30 checks
passed, among them equiv, rtl, gatesim, coverage, mutants, faults, slack
(setup +0.164 ns, hold +0.049 ns), electrical, drc, lvs and ir. Two failed:
frozen, on the three removed cells, which ``frozen.except`` now lists
(frozen then passed alone, 7 of 7), and record, since runs/signoff.csv has
no row for ``palette_pkt_eco2`` yet. The setup margin fell from +0.278 ns
because the worst path now runs through the new ``sg13g2_o21ai_1``, from
``u_up.u_eth_ingress.desc_head_q[0]`` to ``u_replay.send_q[4]``.

Open
----

RV-16 and RV-17 (the bench rejects two behaviours that the interface
document allows, in scratch cases not committed) and the part of RV-13 that
the bench does not time stay open (doc/design_review.rst).
