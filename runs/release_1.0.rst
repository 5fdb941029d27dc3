Release 1.0
===========

Release 1.0 is commit ``5d9891f``. Its RTL, constraints, flow and sign-off
configuration are those of ``56b7a5d``, and the commits after ``56b7a5d``
change only the README, the documents and the records under runs/. The base
revision ``palette_pkt`` ships as early samples and the ECO revision
``palette_pkt_eco`` as production.

Release run
-----------

The release run is the clean ``make signoff THREADS=8`` of ``56b7a5d``
(runs/signoff_56b7a5d.rst), followed by ``signoff run --release`` on the same
build for each revision in an output folder of its own.

A second clean ``make signoff THREADS=8`` of ``5d9891f`` was made in a fresh
clone with an empty build folder, as a new user would run it, and reported
with the issue that named this release. Its figures below are those reported
there. The project's own records hold no log of that run.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (``56b7a5d``)
     - second clean run (``5d9891f``)
   * - exit status, run time
     - 0, stage times in its record
     - 0, 204 minutes
   * - ``palette_pkt``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``palette_pkt_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, base and ECO (``func``, slow)
     - +0.087 ns, +0.278 ns
     - +0.087 ns, +0.278 ns
   * - hold at the fast corner, base and ECO
     - +0.050 ns, +0.049 ns
     - +0.050 ns, +0.049 ns
   * - register spread, mean insertion, SRAM lead
     - 0.956 ns, 2.965 ns, 0.619 ns
     - 0.956 ns, 2.965 ns, 0.619 ns
   * - hold buffers, utilization (base)
     - 2.65%, 50.35%
     - 2.65%, 50.35%
   * - ECO cells added, resized, moved
     - 281, 204, 78
     - 281, 204, 78
   * - own checks
     - every one passed
     - every one passed
   * - runs/signoff.csv
     - recorded
     - rewritten byte-equal to the committed file

The base's figures therefore repeat exactly at 8 threads from a clean
checkout.

Open in release 1.0
-------------------

* Review findings RV-04 to RV-11 stand as stated behaviour
  (doc/design_review.rst). RV-11 is an erratum: an acknowledge-only
  container goes out only while no control offer and no Ethernet container
  is ready at all, whereas the interface document (Upstream, Schedule) sends
  one when nothing is ready for the current slot. Release 1.1 corrects it.
* The base's setup margin (+0.087 ns) is set by a path captured behind
  express branch 17, which carries a 0.656 ns hold delay cell. After
  ``u_rx.check_valid_q`` and a ``sg13g2_nor3_2``, a ``sg13g2_buf_2`` drives
  236 fF at 0.75 ns of slew into a chain of three ``sg13g2_buf_1`` fanout
  buffers of about 1.2 ns together, so the placement repair's fanout
  buffering sets this margin as much as the express branch does. These path
  figures are those reported with the issue, from the release run's timing
  report.
* The register spread meets its 1.0 ns by 44 ps.
