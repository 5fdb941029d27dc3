Palette-PKT design review
=========================

The plan was reviewed against the specification before design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it. A cover marked *open* has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-01
     - A frame ending 1 to 8 bytes past a multiple of 64 ends in a
       container with one payload word. Held for the CRC, that word reached
       the video port in cycle 11 or 12, against the limit of 8.
     - serious
     - Containers carry 1 to 8 payload words with the trailer right after
       the last. The CRC result reaches the egress on its own register path
       at least one cycle ahead of the data, so no video word waits.
     - *open*
   * - DR-02
     - The far end has delivered up to 149 and ``rst_core_n`` pulses alone.
       The expected number returns to 0, 150 is taken as a duplicate, 255 is
       acknowledged, and the far end releases containers never delivered.
     - serious
     - After a core reset no control is sent or delivered until the
       next-send number is learned from the first good acknowledge field and
       the expected number from the first good control container.
       Acknowledges outside the outstanding range are ignored and counted.
     - *open*
   * - DR-03
     - After an odd number of accesses both toggles are 1. A ring reset alone
       clears the request and the core performs an access nobody asked for.
       A core reset alone makes the core repeat the last access.
     - serious
     - Both ends of the handshake are reset by either reset, each through a
       synchronizer of its own domain that asserts asynchronously, and a
       pending request ends with the error status.
     - *open*
   * - DR-04
     - ``scan_en`` was held at 0 in ``func`` and 1 in ``shift``, so an
       inserted enable kept one value in every mode.
     - serious
     - ``shift`` sets only ``test_mode``. ``scan_en`` is timed as an input
       at 10 ns.
     - *open*
   * - DR-05
     - ``scan_in[7]`` and ``scan_out[7]`` reach ``clk_ring`` flip-flops. On
       ``clk_core`` with 3.6 ns, the 0.1 ns edge spacing of 7.3 and 50 ns
       gives about -3.5 ns of slack.
     - serious
     - Chain 7's ports are referenced to ``clk_ring`` in ``func``.
     - *open*
   * - DR-06
     - ``ctl_dn`` is held back and the control buffer fills. Container 42
       arrives good and in order, is dropped for the full buffer, and is
       still acknowledged, so it is lost.
     - serious
     - A full-buffer drop counts as not received. The expected number stays
       and a NAK is sent for it.
     - *open*
   * - DR-07
     - ``vid0_tready`` low for 640 cycles fills the video 0 buffer. A dropped
       middle fragment shortens a frame with tuser clear, and a dropped last
       fragment merges two frames.
     - serious
     - A drop marks the frame, whose tlast carries tuser. A dropped frame end
       is closed by a null beat from a descriptor entry kept in reserve.
     - *open*
   * - DR-08
     - Containers 40 to 47 are outstanding and a NAK of 40 arrives while 47
       goes out. The read of 40 must start while 47 is still being copied
       into the same macro.
     - serious
     - Every transmission reads the replay store, each container is copied
       before its first transmission, container ``n`` lives in macro
       ``n mod 4``, and a transmission read wins over a copy.
     - *open*
   * - DR-09
     - Four replay macros need 1,666.56 um, against the 1,320 um of half the
       south edge.
     - serious
     - One row from the east corner, from about x = 940 um, with the south
       ports to its west.
     - *open*
   * - DR-10
     - Two back-to-back 2,048-byte Ethernet frames with the sink ready. The
       first fills all 32 containers and the second's first fragment finds
       the buffer full.
     - serious
     - Frames are limited to 1,920 bytes (30 containers).
     - *open*
   * - DR-11
     - The Liberty gives SRAM input hold of 0.76 to 1.09 ns at the slow
       corner, so a 0.45 to 0.75 ns clock lead leaves about 664 inputs short.
     - minor
     - A lead of 0.6 to 0.9 ns at the slow corner, about 700 delay cells
       budgeted, and the ECO's size estimated from the hold endpoints within
       20 ps of zero at the first full pass.
     - *open*
   * - DR-12
     - The clock tree and repair add 15 to 20% to the placed cell area, so an
       outline sized at placement reads about 55% when routed.
     - minor
     - 52% is counted on the routed base design and the outline is sized
       from the first full pass at RTL freeze.
     - *open*
   * - DR-13
     - Dividing 64N bits by the N - 1 periods between the first and last
       word gives 8.86 Gb/s for N = 100.
     - minor
     - Divide by N cycles. The goal is at least 8.76 Gb/s.
     - *open*
   * - DR-14
     - About one PCS cycle in eleven is idle. An idle between a header and
       its first payload word delays the word by a cycle.
     - minor
     - The PCS presents a container's words on consecutive cycles, with
       idles between containers. Idles inside a container only add latency.
     - *open*
   * - DR-15
     - Choosing ``REPLAY_WINDOW`` by cell count was held to add logic to
       reach a size.
     - rejected
     - Not adopted. The specification accepts any window from 16 to 64, and
       every entry serves control at full rate for longer round trips, so
       the window is chosen in that range by the first synthesis's count.
     - *open*
