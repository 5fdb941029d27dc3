The own IR estimate of the 06fc5ba run and the grid change that followed
=========================================================================

What failed
-----------

The sign-off run of ``06fc5ba`` (runs/signoff.rst) ended with the project's
own IR estimate (``scripts/ir_estimate.tcl``, OpenSTA's default activity,
196.0 mW) over its limit on ``VDD``::

  FAIL ir_drop_VDD: 36.5 mV worst static drop (3.04% of 1.20 V, limit 3%) at 196.0 mW with default activity (estimate)
  PASS ir_drop_VSS: 16.4 mV worst static drop (1.37% of 1.20 V, limit 3%) at 196.0 mW with default activity (estimate)

Sign-off's own IR check, with the bench's activity, read 0.15% on the same
database.

What was read
-------------

All figures below come from that run's ``9_final.odb`` and its voltage file
``ir_VDD.csv``; the commands were run by hand in OpenROAD and are not part of
the flow.

* The drop over 100 um tiles is below 12 mV everywhere except one place:
  the ``VDD`` rail at y = 411.80 to 412.24 um between x = 2,361 and 2,421 um
  reads 31 to 36.5 mV, while the same rail reads 0.9 mV at x = 2,353 um and
  2.1 mV at x = 2,423 um. The rails above and below it over the same length
  read 10 to 16 mV.
* The cells there are the upstream CRC's XOR tree (``sg13g2_xnor2_1`` and
  ``sg13g2_xor2_1`` around the ``u_up.crc_q`` registers). With the default
  activity, which adds up through every XOR, a single ``xnor2`` draws up to
  0.15 mW. Summed by rail and by length between two TopMetal1 straps, the rail
  at y = 411.80 um carries 1.01 mW there, and the rail at y = 404.24 um 1.41 mW;
  the second reads 11 mV. The drop does not follow the current.
* The grid over that length is whole: the rail is one Metal1 shape from
  x = 1,737.12 to 2,780.16 um, and both TopMetal1 ``VDD`` straps
  (x = 2,353.01 and 2,428.61 um) reach it through full via stacks, as in every
  other row. Removing the Metal5 strap next to the rail (y = 412.91 um) from a
  copy of the database left the figure at 36.5 mV.
* The solver's netlist of ``VDD`` (``write_pg_spice``) shows the cause. Along
  the rail the solver cuts the Metal1 shape where cells' supply pins end, and
  where the pins of the row above and the row below end within 10 nm of each
  other it joins the pieces through slivers 10 nm wide::

    R506596 Node_Metal1_2360930_412020 Node_Metal1_2360940_411685 R=4.580527e+01
    R506600 Node_Metal1_2360940_411685 Node_Metal1_2361190_412520 R=4.566854e+00
    R506688 Node_Metal1_2361190_412520 Node_Metal1_2361200_412020 R=6.836608e+01
    ...
    R519985 Node_Metal1_2421920_412020 Node_Metal1_2421930_411422 R=8.176583e+01
    R519990 Node_Metal1_2421930_411422 Node_Metal1_2422180_412682 R=6.891301e+00
    R520049 Node_Metal1_2422180_412682 Node_Metal1_2422190_412020 R=9.051669e+01

  A whole piece of rail of the same length reads a few ohms (for example
  ``R503196``, 2.285 um, 7.1 ohm). The 60 um between the two slivers, with
  its 0.85 mA, is joined to its stacks through about 119 and 179 ohm.

So the estimate's worst point is a property of the solver's mesh at two pin
ends, not of the layout's rail. The check is left as it is: its figure is
what the solver gives, and the project writes no solver of its own.

What changed
------------

The TopMetal1 straps went from 5 um at a pitch of 75.6 um to 2.5 um at
37.8 um (``flow/pdn.tcl``, commit ``6246215``), and the feed points were
written again from the new grid (``make signoff-power``, 657 per net). Each
rail now reaches TopMetal1 every 37.8 um, so any length that the solver cuts
off between two slivers and that is longer than 37.8 um holds a stack of its
own, and the rail's own drop between stacks falls by about four. The straps'
via stacks take the same share of the Metal2 to Metal4 tracks as before,
since there are twice as many at half the width.

A rough check of the idea on the 06fc5ba database, with its signal wires
removed and the grid rebuilt in place, read 19.0 to 19.1 mV on ``VDD`` and
20.5 to 20.8 mV on ``VSS`` with 2.5 or 3 um straps at 37.8 um. The grid
rebuilt there with the old straps failed the solver's connectivity check,
since the generator left out stacks under the placed cells' shapes, so that
figure is not a like-for-like comparison; the figure that counts is the one
from the flow's run with the new grid (runs/signoff.rst).

At placement, the same estimate on ``5_place.odb`` (default activity,
436.0 mW before the clock tree) read 62.5 mV ``VDD`` and 50.9 mV ``VSS`` on
the 06fc5ba run's database with the old grid, and 23.3 mV ``VDD`` and
31.0 mV ``VSS`` on the first run of ``6246215`` with the new grid. The two
placements differ, so this too is an indication and not a comparison of the
grid alone.
