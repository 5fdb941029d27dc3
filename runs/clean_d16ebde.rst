Clean make signoff of d16ebde: all four revisions
=================================================

One ``make signoff THREADS=8`` was run on 2026-12-23 in a fresh clone of
commit ``d16ebde`` with an empty build folder (a link to a new folder under
``/var/cache``), from 08:54 to 11:59. Its build inputs are those of the
second full run of the grade (``214b8fb``); ``d16ebde`` changes only the
order of the sign-off runs inside ``make signoff``: the two ECO revisions'
sign-off runs go one after the other beside the grade's build, on 7 cores,
once the base's has ended, so that no two runs record at once.

What it gave
------------

Sign-off, in the order the runs ended (the run's log):

.. list-table::
   :header-rows: 1

   * - revision
     - ended
     - verdict
   * - ``palette_pkt``
     - 10:11
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``palette_pkt_eco``
     - 10:37
     - SIGNOFF PASS, 29 passed; not applicable: lock, rebuilt, levels,
       faults, record
   * - ``palette_pkt_eco2``
     - 11:05
     - SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt, levels,
       record
   * - ``palette_pkt_150``
     - 11:46
     - SIGNOFF OPEN (not signed off), 26 passed; open: bench, coverage,
       mutants, gatesim; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone without the shared lock beside it, as
in CI. ``record`` is not applicable since ``make signoff`` runs with
``--record``: each run wrote its figures into ``runs/signoff.csv``, and the
file that the four runs left is byte-equal to the committed one, so every
recorded figure came out the same.

The grade's open checks are the four that need the locked bench, each with
the same line as before: the ``reset_core`` run at 6.66 ns fails with
``ERROR cycle 31592 (210403000): ring read 2e: data 00000000, expected
00000001 under mask fff`` on the RTL and on both netlists
(runs/grade150_bench.rst). Every other check of the grade passed: ``slack``
39 of 39, ``electrical`` 19 of 19, ``clocks`` 16 of 16, ``frozen`` 4 of 4,
``equiv``, ``lvs``, ``drc`` (1,524 s), ``ir``, ``goals`` 5 of 5 and
``faults`` 2 of 2.

Own checks, from the same run:

* ``palette_pkt``: all pass (register spread 0.956 ns, SRAM lead 0.619 ns,
  utilization 50.35%, scan shift and X checks, the floorplan script's 10).
* ``palette_pkt_eco`` and ``palette_pkt_eco2``: touched instances 1.38% and
  0.01% against 3% and 0.1%, no untouched cell moved, hold cells 2.76%,
  utilization 50.51%.
* ``palette_pkt_150``: register spread 0.978 ns, mean insertion 3.104 ns,
  SRAM lead 0.602 ns, hold cells 1.87%, IR estimate 0.84% and 0.65%, scan
  shift, X check, spares 6 of 6 and 9 of the floorplan script's 10 pass.
  The utilization fails in both scripts that count it: 52.66% (routed
  check) and 0.527 (floorplan script), against 52%. It stays in
  ``signoff/pending`` with its figure (runs/grade150_area_trial.rst).

So ``make signoff`` did not pass as a whole, as expected: the grade is
OPEN and its utilization misses. The shell that started the run and timed
it ended before the run did, so the run's own exit status and total time
were not captured; the times above are the log's and the sign-off
folders', and every step's output is in the log.

Byte comparison with the builds that were signed off
----------------------------------------------------

By sha256, against the main build folder that holds the released
revisions and the grade's second full run:

* ``1_synth.v``, ``9_final.def`` and ``9_final.v`` of ``palette_pkt``,
  and ``9_final.def`` and ``9_final.v`` of ``palette_pkt_eco``,
  ``palette_pkt_eco2`` and ``palette_pkt_150``: equal.
* The hand-off views (``make handoff``): the Liberty views of every corner,
  the abstracts, netlists and constraints of all four revisions are equal;
  the SPEF views differ (they carry their date) and so do the GDS files,
  which were not compared further.

Times
-----

The base built in 50 minutes (to 09:44) and the two ECOs in 27 (to
10:11), beside the base's sign-off on 7 cores. The ECO sign-off runs took
26 and 28 minutes beside the grade's build, which ran from its synthesis
at 10:12 to its GDS at 11:11; the hand-off views followed, the grade's sign-off took 29 minutes
(11:17 to 11:46) and the own checks 13. The whole run took about 3 h 05 min,
against about 4 h 10 min estimated with the sign-off runs of the ECOs after
the grade's build, as in the partial run of ``b803f5f``.
