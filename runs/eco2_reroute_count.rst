Rerouted nets of the release 1.1 ECO
====================================

In the release 1.1 run (runs/release_1.1.rst) sign-off's ``frozen`` check
gave 12 nets rerouted for ``palette_pkt_eco2``, where ``flow/eco2.tcl``
reported 7 and the other 5 were left untraced. This record traces them on
the build of that clean run. The two databases compared are
``build/palette_pkt_eco/9_final.odb`` (start) and
``build/palette_pkt_eco2/9_final.odb`` (result), whose SHA-256 sums equal
the inputs named in ``build/signoff/palette_pkt_eco2/report.json``.

What sign-off counts
--------------------

The ``frozen`` check writes both databases as DEF through OpenROAD and
reads the wire shapes of every net on every routing and cut layer, special
nets and the FILLS section included. A net counts as rerouted when its
shapes differ on any layer, and a net that exists on one side only counts
as well. The figure is therefore a count of nets whose wires differ, not of
nets sent to the router. The check's items cover only what ``[frozen]``
keeps (all at 0 changes), so the nets behind the figure are not listed::

   "nets_rerouted": {"value": 12, "recorded": false, "scale": null}

How the nets were found
-----------------------

Two comparisons were run, both on 2 threads. An ``openroad -python``
script read the two databases and compared, net by net, the wire encoding
(opcode and data of every entry), the connected pins, the special wiring
and the fill shapes. A second script applied the ``frozen`` check's own DEF
reader to the two DEFs that the check had left in
``build/signoff/palette_pkt_eco2/frozen/``. Both found the same 12 nets.
``VDD`` and ``VSS`` have equal wiring on both sides and differ only in the
number of cell pins on them, since fill was placed again. Neither database
holds fill shapes.

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - pins
     - wire before, after (um)
   * - ``_03951_``
     - routed again by the script
     - ``_29239_/B1`` replaced by ``eco2_g2/A1``
     - 13.9, 23.2
   * - ``_04157_``
     - routed again by the script
     - ``_29238_/A`` replaced by ``eco2_g1/A``
     - 43.1, 5.6
   * - ``net11592``
     - routed again by the script
     - ``_29238_/B_N`` gone
     - 339.3, 336.6
   * - ``net17444``
     - routed again by the script
     - ``rebuffer17451/A`` gone
     - 174.2, 177.3
   * - ``u_up.header_kind[1]``
     - routed again by the script
     - ``eco2_g2/B1`` added
     - 16.5, 24.8
   * - ``eco2_n1``
     - created by the patch, routed by the script
     - ``eco2_g1/Y`` to ``eco2_g2/A2``
     - none, 44.8
   * - ``eco2_n2``
     - created by the patch, routed by the script
     - ``eco2_g2/Y`` to the three moved loads
     - none, 44.0
   * - ``_04158_``
     - destroyed with a removed cell
     - ``_29238_/Y`` to ``_29239_/A2``
     - 4.3, none
   * - ``_04159_``
     - destroyed with a removed cell
     - ``_29239_/Y`` to ``_29240_/B``, ``_49416_/A_N``, ``_50855_/B``
     - 41.6, none
   * - ``net17443``
     - destroyed with a removed cell
     - ``rebuffer17451/X`` to ``_29239_/A1``
     - 5.3, none
   * - ``_19348_``
     - neighbour rerouted by the detailed router
     - unchanged, ``_47157_/Y`` to 4 loads
     - 74.9, 76.8
   * - ``net11729``
     - neighbour rerouted by the detailed router
     - unchanged, ``place11729/X`` to ``RESET_B`` of 6
       ``u_up.token_header_q`` flip-flops
     - 57.3, 58.0

Why the script said 7
---------------------

``nets_rerouted`` in ``flow/eco2.tcl`` is the number of nets whose wires
the script removes before the global route. It lists the nets of the result
whose pins changed or that reach a new or moved cell::

   nets_rerouted 7
   routed again: _03951_, _04157_, net11592, u_up.header_kind\[1\], net17444, eco2_n1, eco2_n2

The 5 other nets have two causes.

* The three nets that the removed cells drove (``_04158_``, ``_04159_``,
  ``net17443``) lose their wires and are destroyed in the patch
  step, as the patch lists them under ``nets_removed``. The list is made
  later from the nets of the result, which no longer hold them. Sign-off
  sees their wires gone.
* The detailed router moved the wires of two nets whose pins did not
  change. The legalizer placed ``eco2_g2`` (``sg13g2_o21ai_1``) at 2058.24,
  532.98 um, in a gap between locked cells that the start's Metal2 wires
  cross. The
  Via1 of the new gate's pins landed on two of those tracks, that of
  ``eco2_n2`` at 2060.16, 535.50 on the track of ``_19348_`` (x = 2060.16,
  y from 527.52 to 556.50) and that of ``u_up.header_kind[1]`` at 2059.68,
  534.87 on the track of ``net11729`` (x = 2059.68, y from 528.36 to
  537.60). In the result ``_19348_`` steps over to x = 2061.12 between
  y = 532.80 and 540.00, and ``net11729`` leaves Metal2 for Metal3 and
  Metal4 between y = 532.98 and 537.60. Every other shape of the two nets
  is unchanged.

The router's log (``build/palette_pkt_eco2/logs/eco2.log``) shows the
conflict and its repair::

   [INFO DRT-0199]   Number of violations = 14.
   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing        1      0      0
   Recheck              0      2      1
   Short                4      5      1
   ...
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

So the two figures measure different things and both are right. The
script counts the nets it hands to the router (5 old, 2 new), and sign-off
counts every net whose wires differ, which adds the 3 destroyed nets and the
2 neighbours that the router moved.

Not checked
-----------

The router does not write the violations of its passes, so the link
between those violations and the two neighbours rests on the geometry
above. ``flow/eco2.tcl`` was not run again, and neither it nor its figure
was changed. The timing of the two neighbours' new wires was not read net
by net. Sign-off extracted the result itself and passed ``slack`` with
setup +0.164 ns and recovery +1.010 ns at the slow corner in ``func``.
The comparison scripts stayed in the build folder and are not committed,
since the figure is sign-off's own.
