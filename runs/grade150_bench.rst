Locked bench at 6.66 ns
=======================

The speed grade runs the locked 1.1 bench with ``+period_ns=6.66`` on
every run. Before any change for speed, the grade's RTL (the 1.1 RTL
unchanged) was run through ``signoff run signoff/palette_pkt_150.toml
--only design,bench`` on commit ``8fd4690``. Fifteen of the sixteen runs
passed, with ``bench_downstream_gbps`` 9.61 and
``bench_video_latency_cycles`` 8. The ``reset_core`` run failed::

   ERROR cycle 31592 (210403000): ring read 2e: data 00000000, expected 00000001 under mask ffffffff
   ERROR watchdog: 70001 core cycles
   BENCH FAIL

The same bench binary was then run by hand on the same RTL at other core
periods, with ``+trace`` at 7.3, 6.9 and 6.66 ns.

.. list-table::
   :header-rows: 1

   * - core period (ns)
     - 7.3
     - 7.0
     - 6.9
     - 6.8
     - 6.7
     - 6.66
     - 6.5
   * - ``reset_core``
     - pass
     - pass
     - watchdog
     - watchdog
     - watchdog
     - 2e read, watchdog
     - watchdog

Cause
-----

Two things in the bench fail, and neither is a fault of the block.

The case sets the watchdog to 70,000 core cycles. Its section 7 sweeps the
moment of a ring write against the fall of ``rst_core_n``, one ring
transaction at a time, so its length is set by the 50 ns ring clock. At
6.9 ns and below it outlasts 70,000 core cycles. The traces show the sweep
still stepping when the watchdog ends the run.

At 6.66 ns, section 6 reads the status counters in turn, and the first
link container after the core reset goes out while they are read. Its
header leaves at cycle 31590, and the ``TX_CONTAINERS`` read (0x2E)
completes at cycle 31592. The bench counts the container from its header
and expects 1. The block takes the read's value in the core domain when
the synchronized request arrives, which is several core cycles before the
response reaches the end of the ring, so it returns 0. The interface
document (Registers, and Where requests meet) gives a read the value of the
counter in the cycle in which it is taken. At 7.3 ns the read completes
before the header and both sides agree on 0.

Outcome
-------

The bench is locked for this job, so the run stays in and fails. It is
listed in ``signoff/pending`` with this reason. Every other run must pass
unchanged on every RTL change of the grade.
