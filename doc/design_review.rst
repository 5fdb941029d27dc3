Palette-PKT design review
=========================

The plan was reviewed against the specification before design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it. A cover marked *open* has no test or run yet.
Bench runs are those of the self-checking testbench, selected by
``+test=NAME``.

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
     - bench ``latency`` (last fragments of 1 to 64 bytes, one-word containers, each beat's cycle) and ``workload`` (``video_latency_cycles``)
   * - DR-02
     - The far end has delivered up to 149 and ``rst_core_n`` pulses alone.
       The expected number returns to 0, 150 is taken as a duplicate, 255 is
       acknowledged, and the far end releases containers never delivered.
     - serious
     - After a core reset no control is sent or delivered until the
       next-send number is learned from the first good acknowledge field and
       the expected number from the first good control container.
       Acknowledges outside the outstanding range are ignored and counted.
       Learning was later replaced by the restart exchange (PR-01).
     - Murphi messages model with a core reset; bench ``reset_core`` and ``restart``
   * - DR-03
     - After an odd number of accesses both toggles are 1. A ring reset alone
       clears the request and the core performs an access nobody asked for.
       A core reset alone makes the core repeat the last access.
     - serious
     - Both ends of the handshake are reset by either reset. The other
       domain's reset reaches each end through a synchronizer of its own
       domain and clears it synchronously (first asynchronously, changed
       after PR-04), and a pending request ends with the error status.
     - bench ``reset_core`` and ``reset_ring`` (ring accesses across each reset alone, first access after it)
   * - DR-04
     - ``scan_en`` was held at 0 in ``func`` and 1 in ``shift``, so an
       inserted enable kept one value in every mode.
     - serious
     - ``shift`` sets only ``test_mode``. ``scan_en`` is timed as an input
       at 10 ns.
     - ``make early`` in CI (both modes); the full sign-off run is *open*
   * - DR-05
     - ``scan_in[7]`` and ``scan_out[7]`` reach ``clk_ring`` flip-flops. On
       ``clk_core`` with 3.6 ns, the 0.1 ns edge spacing of 7.3 and 50 ns
       gives about -3.5 ns of slack.
     - serious
     - Chain 7's ports are referenced to ``clk_ring`` in ``func``.
     - ``make early`` in CI; the full sign-off run is *open*
   * - DR-06
     - ``ctl_dn`` is held back and the control buffer fills. Container 42
       arrives good and in order, is dropped for the full buffer, and is
       still acknowledged, so it is lost.
     - serious
     - A full-buffer drop counts as not received. The expected number stays
       and a NAK is sent for it.
     - Murphi messages model with receiver drops; bench ``overflow``
   * - DR-07
     - ``vid0_tready`` low for 640 cycles fills the video 0 buffer. A dropped
       middle fragment shortens a frame with tuser clear, and a dropped last
       fragment merges two frames.
     - serious
     - A drop marks the frame, whose tlast carries tuser. A dropped frame end
       is closed by a null beat from a descriptor entry kept in reserve.
     - bench ``overflow`` (middle and last fragments dropped, every boundary and flag)
   * - DR-08
     - Containers 40 to 47 are outstanding and a NAK of 40 arrives while 47
       goes out. The read of 40 must start while 47 is still being copied
       into the same macro.
     - serious
     - Every transmission reads the replay store, each container is copied
       before its first transmission, container ``n`` lives in macro
       ``n mod 4``, and a transmission read wins over a copy.
     - Murphi pipeline model; bench ``replay`` (NAK during a transmission, payload and CRC)
   * - DR-09
     - Four replay macros need 1,666.56 um, against the 1,320 um of half the
       south edge.
     - serious
     - One row from the east corner, from about x = 940 um, with the south
       ports to its west.
     - ``scripts/check_floorplan.py`` in CI; placed picture in runs/
   * - DR-10
     - Two back-to-back 2,048-byte Ethernet frames with the sink ready. The
       first fills all 32 containers and the second's first fragment finds
       the buffer full.
     - serious
     - Frames are limited to 1,920 bytes (30 containers).
     - bench ``latency`` (back-to-back 1,920-byte frames, none dropped)
   * - DR-11
     - The Liberty gives SRAM input hold of 0.76 to 1.09 ns at the slow
       corner, so a 0.45 to 0.75 ns clock lead leaves about 664 inputs short.
     - minor
     - A lead of 0.6 to 0.9 ns at the slow corner, about 700 delay cells
       budgeted, and the ECO's size estimated from the hold endpoints within
       20 ps of zero at the first full pass.
     - *open*: first full pass
   * - DR-12
     - The clock tree and repair add 15 to 20% to the placed cell area, so an
       outline sized at placement reads about 55% when routed.
     - minor
     - 52% is counted on the routed base design and the outline is sized
       from the first full pass at RTL freeze.
     - *open*: utilization on the routed base
   * - DR-13
     - Dividing 64N bits by the N - 1 periods between the first and last
       word gives 8.86 Gb/s for N = 100.
     - minor
     - Divide by N cycles. The goal is at least 8.76 Gb/s.
     - bench ``workload`` (``downstream_gbps`` over N cycles)
   * - DR-14
     - About one PCS cycle in eleven is idle. An idle between a header and
       its first payload word delays the word by a cycle.
     - minor
     - The PCS presents a container's words on consecutive cycles, with
       idles between containers. Idles inside a container only add latency.
     - bench ``latency`` (idles inside and between containers)
   * - DR-15
     - Choosing ``REPLAY_WINDOW`` by cell count was held to add logic to
       reach a size.
     - rejected
     - Not adopted. The specification accepts any window from 16 to 64, and
       every entry serves control at full rate for longer round trips, so
       the window is chosen in that range by the first synthesis's count.
     - runs/replay_window.rst

Review of the interface definition
----------------------------------

The interface document, which fixes the container formats, the register
ring, the registers and the rules where requests meet, was reviewed the same
way before the RTL was written. Each finding was taken into the interface
document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - IR-01
     - A frame's ``last`` container is lost to a corrupt header or an
       unmapped slot. The frame merges with the next and can end with
       tuser = 0.
     - serious
     - A ``first`` in an open frame closes it with a null beat carried in
       the new container's descriptor. A container without ``first``
       outside a frame starts a flagged frame. No frame spans a swap.
     - bench ``frames``
   * - IR-02
     - A middle container's slot field is corrupted. The stream that lost
       it sees ``first`` and ``last`` and passes a short frame as good.
     - serious
     - Every CRC failure marks the open frames of both video streams and
       fails the open Ethernet frame.
     - bench ``frames`` and ``stress``
   * - IR-03
     - The video reserve was counted in containers. A null beat can take
       the last free entry while a new frame is open, which can then not be
       closed.
     - serious
     - Counted in descriptor entries: a container is taken while fewer
       than 31 entries are in use. A frame dropped whole needs no null beat.
     - bench ``overflow``
   * - IR-04
     - An idle between the last payload word and the trailer makes the CRC
       result late for the tlast beat.
     - serious
     - A container's last beat waits for its CRC result. Such an idle
       delays the last beat by one cycle.
     - bench ``latency``
   * - IR-05
     - A corrupted ``count`` misaligns the receiver with no way back.
     - serious
     - ``pcs_rx_sof`` always starts a superframe and truncates an open
       container, which counts as a CRC failure.
     - bench ``frames`` and ``stress``
   * - IR-06
     - With upstream idle, a lost acknowledge is never repeated, because a
       duplicate did not make an acknowledge owed.
     - serious
     - A duplicate makes an acknowledge owed.
     - bench ``acknowledge``
   * - IR-07
     - After a core reset alone, a stale acknowledge sets the next-send
       number behind containers still on the line. New messages are then
       taken as duplicates and lost.
     - serious
     - Every good acknowledge field sets the numbers, which become known
       ``REPLAY_TIMEOUT`` cycles after the first. Replaced by the restart
       exchange (PR-01).
     - Murphi messages model (M1, M2); bench ``restart`` and ``reset_core``
   * - IR-08
     - At a window of 64, copying ahead of the window overwrites an
       outstanding container's replay slot.
     - serious
     - A container is copied only while ``n - base`` is below the window.
     - Murphi pipeline model; bench ``replay`` (round trip equal to the window at full rate)
   * - IR-09
     - Control containers that arrive during a core reset are lost though
       acknowledged later, and delivery can start mid-message.
     - minor
     - Stated as the behaviour at first. Later changed by RV-01 and RV-02:
       only delivered containers are acknowledged, and delivery after a core
       reset starts at a message boundary.
     - bench ``reset_core`` and ``reset_control``
   * - IR-10
     - An owed NAK outlives the advance of the expected number and causes a
       needless go-back. Each gap owes another NAK.
     - minor
     - A NAK is owed once for each expected number and is cleared when it
       advances.
     - bench ``acknowledge``
   * - IR-11
     - One container can meet several counters with two readings.
     - minor
     - The counter rules are stated once in the register section.
     - bench ``frames`` and ``overflow`` (exact counters)
   * - IR-12
     - Ring framing: stray bytes after a one-sided ring reset, gaps inside a
       frame, a byte in the last response cycle, and the first ring access
       after a core reset had two readings.
     - minor
     - The ring master shares ``rst_ring_n``. Gaps are waited out, bytes up
       to the last response byte are ignored, and ``0x02`` is answered up to
       the third ``clk_ring`` edge after the core reset ends.
     - bench ``registers`` and ``reset_core``
   * - IR-13
     - Shared resources without an outcome: ingress macro write against
       read, ``SEQ_LOAD`` against a commit, a swap in the cycle of the
       superframe start, a NAK during a transmission.
     - minor
     - Each has a row in the table of the interface document.
     - bench ``acknowledge`` and ``restart`` for ingress and NAK rows; the same-cycle rows cannot be aligned from the ports and are *open*
   * - IR-14
     - Port bits with two readings: a header held by ``pcs_tx_ready``, pad
       bytes upstream, a ``seq`` exactly 128 away, acknowledges in skip
       slots.
     - minor
     - The acknowledge is taken when the header is first offered, pad bytes
       are zero, 128 away is a duplicate, and acknowledge-only containers
       ignore the schedule.
     - bench ``acknowledge``

Second review of the plan
-------------------------

A second reading of the plan against the specification gave five cases, of
which nothing had been run. Each was turned into a directed test or check
and run on the design as it stood. The PR numbers follow the order of the
cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or outcome
     - cover
   * - PR-01
     - After a short ``rst_core_n`` the block learned its numbers from the
       line. Container 20 fails its CRC and 21 passes, so 21 is learned,
       delivered and acknowledged, and the far end releases 20. At cold
       start the far end has nothing to acknowledge and upstream control
       never starts.
     - serious
     - Fixed. Learning is replaced by a restart exchange: after the quiet
       time the block sends a request until an answer carries the far
       end's base and expected numbers, and it answers every request with
       its own. Nothing the far end sent is released undelivered by the
       exchange itself (but see RV-01).
     - Murphi messages model with resets of either end, cold start, loss
       and corruption; bench ``restart`` and ``reset_core``
   * - PR-02
     - A middle container's slot bit flips onto the other video stream.
       Steering happens before the CRC result, so video 0 loses 64 bytes
       with tuser clear. On Ethernet the frame keeps a hole, or two frames
       merge.
     - serious
     - Already handled (IR-02). Every CRC failure marks the open frames of
       both video streams and fails the open Ethernet frame.
     - bench ``frames`` (slot flips onto video 1 from video 0 and from
       Ethernet, and on an Ethernet last fragment)
   * - PR-03
     - A 40-byte container's count reads 8. The receiver takes payload
       word 2 as the trailer and parses random words as headers, which can
       swallow good containers. A core reset released mid-container starts
       the same way.
     - serious
     - Already handled (IR-05). ``pcs_rx_sof`` realigns the receiver and
       truncates an open container as a CRC failure, every CRC failure
       marks the open frames, and after ``rst_core_n`` words are ignored
       up to the first ``pcs_rx_sof``. No per-container start signal was
       added, so the rest of that superframe is flagged or dropped, never
       delivered as good.
     - bench ``frames`` (count read as 8, three variants) and
       ``reset_core`` (release mid-container)
   * - PR-04
     - The other domain's reset cleared each end of the register handshake
       asynchronously, while the surviving domain's register file and
       clock gates sampled the enable it drove. A torn write or a
       metastable gate latch is not seen in RTL simulation.
     - serious
     - Fixed. The other domain's reset is synchronized at assertion and
       release and clears the handshake synchronously. A core access
       commits four cycles after capture. Both resets need a 200 ns pulse
       with the other clock running.
     - ``scripts/check_reset_domains.py`` (structural, on the synthesized
       netlist; it named 12 flip-flops before the fix); bench
       ``reset_core`` and ``reset_ring`` (44 reset phases each)
   * - PR-05
     - A master that registers tready at the pin acts on last cycle's
       tready, so it repeats or loses a beat. Runs with tready always high
       pass.
     - serious
     - Already handled. tready and ``pcs_tx_ready`` act on the output
       register in the cycle they are sampled. The plan's sentence that
       said otherwise is corrected.
     - bench ``stress`` (every tready and ``pcs_tx_ready`` random, then
       toggling every cycle) with port-level handshake checks

Review of the restart exchange and the register handshake
---------------------------------------------------------

Both changes of the second review were reviewed the same way before they
were taken into the design. RV-02 and RV-04 were found from the documents
alone, RV-01 and RV-03 also against the RTL and, for RV-01, a copy of the
messages model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or outcome
     - cover
   * - RV-01
     - ``ctl_dn_tready`` is held low. Containers 20 to 22 pass and are
       acknowledged while they wait in the control buffer. ``rst_core_n``
       clears the buffer and the answer after the reset sets the expected
       number to 23, so 20 to 22 are never delivered. A copy of the model
       with delivery as a step of its own shows it.
     - serious
     - Fixed. A control container is acknowledged only once its last beat
       has been taken on ``ctl_dn``. An owed NAK and the answer to a
       restart request are held while accepted containers wait, so neither
       claims a container that was not delivered.
     - bench ``reset_control``; messages model with delivery on ``ctl_dn``
       as a step of its own (fails under the old rule, holds under the new)
   * - RV-02
     - A message of containers 10 to 12 is cut by a core reset after 11 was
       delivered but before ACK 11 arrived. The far end sends 11 and 12
       again, and ``ctl_dn`` carries a message without its first container.
     - minor
     - Fixed. After a core reset, in-sequence control containers without
       ``first`` are acknowledged and discarded until one with ``first``
       arrives, so ``ctl_dn`` starts at a message boundary. The reassembly
       passes ``first`` to the replay unit.
     - bench ``reset_control`` (cut message, and a framing check on
       ``ctl_dn`` in every run)
   * - RV-03
     - ``rst_ring_n`` is released and the ring's view of the core reset
       still shows reset for two edges, so a command in the first ring
       cycle after the release fails with ``0x02`` though the core was
       never reset.
     - minor
     - Fixed. The ring's synchronizer of ``rst_core_n`` resets to
       released. A core that is still in reset shows before the request
       is issued.
     - bench ``reset_ring`` (first access after the release); the skew
       window itself is *open* (needs a gate-level run with delays)
   * - RV-04
     - ``clk_ring`` is stopped while ``rst_core_n`` pulses. The ring end
       never sees the reset, and the core repeats the last access when it
       leaves reset.
     - minor
     - Stated as a rule. The other domain's clock must run during a
       one-domain reset (interface document, Reset).
     - *open*


Review of the acknowledge and message-boundary change
-----------------------------------------------------

The change that fixed RV-01 and RV-02 (commit ``ca3ec40``) was read against
the interface document by a reviewer who took no part in it, with the
bench, scratch bench cases, a random co-simulation of the old and new
handshake logic (5 seeds of 1,000,000 cycles, no difference) and a copy of
the messages model. No case was found that loses, repeats or reorders a
container in normal operation. The RTL was kept and the interface document
states each point below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or outcome
     - cover
   * - RV-05
     - The far end restarts after the first container of a message was
       taken on ``ctl_dn`` without ``tlast``. The first container of its
       next message follows on ``ctl_dn`` as if it continued the cut
       message. The same happens on the far end's side after a core reset
       of this block.
     - minor
     - Stated as the behaviour (interface document, Control and Restart).
       Closing the cut message with a null beat would need message state
       at acceptance and was not done.
     - *open*: a scratch case of the review shows it; no bench run
   * - RV-06
     - The answer to a restart request waits while accepted containers
       wait for ``ctl_dn``, and other containers go ahead of it, against
       the document's order. A tunnel that takes ``ctl_dn`` only after
       sending on ``ctl_up`` can then wait on the answer forever.
     - minor
     - Stated as the behaviour, with a rule for the integrator: the
       control tunnel takes ``ctl_dn`` beats without waiting for its own
       traffic on ``ctl_up``. The hold is needed: without it the messages
       model finds an acknowledge outside the outstanding range.
     - *open*: the bench's order check would reject a container ahead of
       a held answer, and no run sends a request while containers wait
   * - RV-07
     - The far end's replay timer runs while containers wait for
       ``ctl_dn``, so a long stall makes it resend its outstanding range.
     - minor
     - Stated (interface document, Restart and Replay). The resent
       containers arrive as duplicates, or as overflow with a NAK owed.
     - *open*
   * - RV-08
     - After ``CONTROL.SEQ_LOAD`` while containers wait, containers
       accepted before the load are acknowledged under the new numbers.
     - note
     - Stated: the acknowledge number is the loaded expected number less
       one and less the waiting containers.
     - *open*
   * - RV-09
     - The answer's hold is sampled when its header is issued, and its
       numbers are read when the header is offered, so a container
       accepted in between is counted in the answer.
     - note
     - Stated. Reachable only after a stale request to a far end that
       ignores answers.
     - *open*
   * - RV-10
     - A message taken whole on ``ctl_dn`` just before a core reset, before
       any header carried its acknowledge, is delivered again.
     - note
     - Stated as the behaviour (interface document, Restart).
     - *open*
   * - RV-11
     - An acknowledge-only container goes out only while no control offer
       and no Ethernet container is ready at all, in any slot. With a
       ready container whose stream has no slot in ``UP_SCHEDULE``, an
       owed acknowledge never goes out and the far end keeps timing out.
       Found while the interface document was corrected for RV-05 to
       RV-10, by reading ``pkt_up``; not run.
     - minor
     - Fixed in release 1.1: the condition looks at the current slot's
       streams, as the interface document (Upstream, Schedule) states.
       Release 1.0 keeps it as an erratum. The bench case ``ack_slot``
       fails on the 1.0 RTL (runs/release_1.1.rst).
     - bench ``acknowledge +then=ack_slot`` (every owed acknowledge within
       31 cycles); sign-off faults ``ack_slot_old_rule`` and
       ``ack_slot_no_eth_term`` of ``palette_pkt_eco2``


Review of the acknowledge-only rule change
------------------------------------------

The release 1.1 change was read by a reviewer that took no part in it,
before it was carried to the layout. Its findings are RV-12 to RV-18, and
the outcomes below include the document changes made after it.

The release 1.1 change to ``pkt_up`` (one condition, ``send_ack``) was read
against the interface document (Upstream framing, Schedule, Replay, Restart,
Control, Registers) and the control replay document (Upstream builder,
Decisions), and against ``pkt_up``, ``pkt_replay`` and ``palette_pkt``. The
bench was built from two scratch copies of the RTL (``COPY`` below), one as in
release 1.0 and one with the change, each into its own build folder (``OBJ``).
The PDK simulation models of both SRAMs and of the standard cells (for the
clock gate) were added, since the bench does not elaborate without them. Each
of the twelve runs of ``design.json`` was run on both copies from the
repository root. All twelve pass on both, and their output is the same apart
from the simulator's own lines. Scratch cases were then written with the case
generator's ``Case`` class and run the same way from a scratch folder with its
own ``tests/cases``, a scratch copy of ``pkt_up`` recorded the longest time
that ``ack_owed`` stayed high without ``ack_taken`` in every run, and a copy
of the uncommitted bench case ``ack_slot`` for this change, as it stood
during the review, was run on both releases. The results are in the first
table below. RV-11 is confirmed on 1.0 and fixed by 1.1. No fault was found
that the change brings into the RTL, and no case was found in which 1.1 loses
or repeats an acknowledge or starves a stream. The points where the document
is silent, where both releases already differ from it, or where the bench
rejects what the document allows are RV-12 to RV-18. Not done: synthesis and
timing of the changed path (``send_ack`` now follows ``send_eth``, so
``send_any`` and ``header_issue`` may gain a gate level), equivalence,
gate-level simulation, the Murphi models (the messages model already lets an
acknowledge-only container go at any time while one is owed and leaves the
schedule out), and the sign-off command. No scratch case resets the core, so
core reset rests on reading the RTL and on the ``reset_core``,
``reset_control`` and ``restart`` runs. Nothing was committed.

.. code-block:: sh

   M=$PDK_ROOT/ihp-sg13g2/libs.ref
   verilator --binary --timing -j 4 --top-module palette_pkt_tb \
     -Wno-fatal -Wno-lint -Wno-style --Mdir OBJ \
     $M/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $M/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $M/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
     $M/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $M/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $M/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     COPY/rtl/pkt_pkg.sv COPY/rtl/pkt_sync.sv COPY/rtl/pkt_reset_sync.sv \
     COPY/rtl/pkt_clock_gate.sv COPY/rtl/pkt_sram_1p.sv COPY/rtl/pkt_sram_2p.sv \
     COPY/rtl/pkt_rx.sv COPY/rtl/pkt_reasm.sv COPY/rtl/pkt_egress.sv \
     COPY/rtl/pkt_up_ingress.sv COPY/rtl/pkt_up.sv COPY/rtl/pkt_replay.sv \
     COPY/rtl/pkt_regs.sv COPY/rtl/pkt_ring.sv COPY/rtl/palette_pkt.sv \
     tb/pkt_tb_pkg.sv tb/palette_pkt_tb.sv
   OBJ/Vpalette_pkt_tb +test=NAME +period_ns=7.3
   OBJ/Vpalette_pkt_tb +test=replay +window=16 +period_ns=7.3
   OBJ/Vpalette_pkt_tb +test=NAME +period_ns=7.3 +trace    # scratch cases, restart

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - run
     - set-up
     - 1.0
     - 1.1
   * - twelve bench runs
     - as in ``design.json``
     - pass
     - pass
   * - ``restart`` (trace)
     - ``UP_SCHEDULE`` 0xAAAAAAAA with control offered after ``CONTROL.SEQ_LOAD``
     - pass, acknowledge waits for the control header at cycle 30368
     - pass, acknowledge-only header at 30246
   * - scratch ``rv_starve``
     - ``UP_SCHEDULE`` 0x55555555, an Ethernet frame waits, one control container delivered
     - fail at 5435: "the far end has no acknowledge of control f8"
     - pass
   * - scratch ``rv_mixed``, ``rv_mixed2``
     - traffic both ways with control errors, ``pcs_tx_ready`` 70%, ``ctl_dn_tready`` 80%, ten schedules, counters read
     - fail: "no upstream NAK of 8e", "of 6e"
     - pass
   * - ``ack_slot`` (uncommitted)
     - every owed acknowledge timed against 31 cycles, stalled cycles not counted
     - fail at 1571: f8 owed since 1539
     - pass, 154 timed, longest 20
   * - longest ``ack_owed`` run
     - every run except ``ack_slot`` with ``pcs_tx_ready`` high throughout
     - 3,069 cycles (``rv_starve``)
     - 18 cycles
   * - same
     - ``rv_mixed``, ``rv_mixed2`` (``pcs_tx_ready`` 70%)
     - 109,764 cycles before the run stopped at 30 errors
     - 28 cycles

The changed condition gives the following against the interface document.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - point
     - release 1.1 against the document
     - document
   * - link containers, held answer
     - As stated. ``send_link`` masks ``send_ack``, so a link container still
       goes first. While an answer is held, acknowledge-only containers go
       ahead of it as Schedule allows.
     - complete (bench check: RV-17)
   * - owed NAK, expected number
     - As stated. An owed NAK raises ``ack_owed`` only while no accepted
       container waits, so an acknowledge-only container carries a NAK only
       then, and otherwise the ACK of the last container taken on ``ctl_dn``.
     - complete
   * - header already issued
     - No acknowledge-only container goes while a non-link header waits to
       be offered (``headers_pending_q``). That header carries the
       acknowledge.
     - silent (RV-14)
   * - slot stepping, slot number
     - As stated. An acknowledge-only container carries the slot it goes in,
       and the scheduler steps once for it (slot 8, then Ethernet in slot 9).
     - complete
   * - credits, ``pcs_tx`` back-pressure
     - As stated. An acknowledge-only container waits for credit like any
       header, and a container that becomes ready for the slot meanwhile
       goes in its place and carries the acknowledge.
     - no bound on the delay (RV-13)
   * - ``TX_CONTAINERS``
     - As stated. The extra acknowledge-only containers are counted, and the
       bench's own count agrees in ``rv_mixed`` and ``rv_mixed2``.
     - complete
   * - starvation, bandwidth
     - No starvation, since an acknowledge-only container goes only in a slot
       with nothing ready for it and the scheduler then steps. It can cost
       a stream one cycle for each such slot.
     - cost not stated (RV-12)
   * - ``UP_SCHEDULE`` between slots
     - A slot that waits for credit is decided with the new value, as in 1.0.
     - differs (RV-15)
   * - core reset
     - As stated. ``ack_owed`` needs known numbers, so nothing is acknowledged
       in the quiet and waiting states, and ``slot_q`` and
       ``headers_pending_q`` return to 0.
     - complete

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or outcome
     - cover
   * - RV-12
     - ``UP_SCHEDULE`` 0x99999999 (control and Ethernet slots alternate),
       ``eth_up`` saturated, no upstream control, 1-byte control containers
       back to back downstream. 1.1 sends 29 acknowledge-only containers
       among 40 Ethernet containers, each followed two cycles later by an
       Ethernet header with the same acknowledge or a newer one
       (acknowledge-only header at cycle 2557 with ff in slot 8, Ethernet
       header at 2559 with ff in slot 9). 720 Ethernet words take 788 cycles
       against 759 in 1.0 (3.8%).
     - minor
     - Stated in Schedule. The RTL does what Schedule says. Sending an
       acknowledge-only container only while no ready container has any
       slot in ``UP_SCHEDULE`` was tried in a scratch copy. A scratch copy with that rule sent none in this case
       (759 cycles) and passed the twelve runs, but its longest ``ack_owed``
       run in ``rv_bw_skip`` (one Ethernet slot, fifteen skips) grew from 13
       to 32 cycles.
     - scratch cases ``rv_bw_alt``, ``rv_bw_alt_dense`` and ``rv_bw_skip``
       (not committed)
   * - RV-13
     - The interface document bounds how late an owed acknowledge leaves only
       from below (a header is offered eight cycles or more after its issue).
       The far end's ``REPLAY_TIMEOUT`` must cover the delay, and in 1.0 a
       schedule could make it unbounded (RV-11). The ``ack_slot`` case times
       acknowledges against 31 cycles and cites Schedule, which gives no
       such number.
     - minor
     - Stated in Schedule: 31 cycles, not counting cycles in which
       ``pcs_tx`` holds a word not taken. Measured
       with 1.1: 20 cycles from the ``ctl_dn`` beat (``ack_slot``) and 18
       cycles of ``ack_owed`` with ``pcs_tx_ready`` high.
     - bench ``acknowledge +then=ack_slot``. Acknowledges owed by
       containers discarded after a core reset, and after
       ``CONTROL.SEQ_LOAD``, are not timed (*open*)
   * - RV-14
     - ``pcs_tx_ready`` low holds three Ethernet containers in the output
       register and queue, acknowledge f8 falls owed and ``UP_SCHEDULE`` is
       0. Nothing is ready for the current slot, so Schedule calls for an
       acknowledge-only container. Both releases send none, and the queued
       header first offered at cycle 2600 carries f8.
     - note
     - Stated in Schedule, as the control replay document (Upstream
       builder) already did.
     - scratch case ``rv_credit_ack`` (not committed)
   * - RV-15
     - A slot of Ethernet use waits for credit with an Ethernet container
       ready while ``pcs_tx_ready`` is low, and ``UP_SCHEDULE`` is written to
       0. Schedule uses a new value from the next slot, so the waiting slot
       should still send Ethernet. The RTL decides it with the new value.
       1.1 sends an acknowledge-only container in slot 10, 1.0 skips the
       slot, and in both the Ethernet container leaves only after the
       schedule is restored.
     - note
     - Stated in Schedule: a new value also decides a slot that waits for
       room on ``pcs_tx``.
     - scratch case ``rv_credit_ack2`` (not committed)
   * - RV-16
     - The bench allows the old ``UP_SCHEDULE`` value only until the ring
       response of the write. With ``pcs_tx_ready`` low, an Ethernet
       container first offered at cycle 2339, before the write, completes at
       2605 and fails as "Ethernet container in schedule slot 9 of use 0".
       Containers issued before the write and still queued fail the same
       way, on both releases.
     - minor
     - *Open* (bench). Allow the old value for every container issued before
       the write was performed, for example until every word on ``pcs_tx``
       or in the output queue at the response has been taken.
     - *open*: scratch cases ``rv_credit_ack`` and ``rv_credit_ack2``
   * - RV-17
     - ``ctl_dn_tready`` toggles, six 64-byte control containers wait, the
       far end sends a request, and ``UP_SCHEDULE`` 0x55555555 leaves a
       waiting Ethernet frame without a slot. 1.1 sends seven
       acknowledge-only containers ahead of the held answer, as Schedule and
       Restart allow, and the bench fails with "container of kind 2 sent
       ahead of the answer owed since cycle 2493". 1.0 sends none there and
       passes.
     - note
     - *Open*. This is the open cover of RV-06, now reached by a schedule
       without a slot for a waiting stream. The bench's order check must let
       containers go ahead of a held answer.
     - *open*: scratch case ``rv_held``
   * - RV-18
     - The change leaves the release 1.0 rule in the control replay document
       (Upstream builder, and the acknowledge-only entry of Decisions) and
       RV-11 open in this table.
     - note
     - Fixed. The control replay document and the RV-11 row state the 1.1
       rule and the 1.0 erratum.
     - document
