Control replay
==============

Upstream control containers are protected by go-back-N with a cumulative
acknowledge. ``pkt_up`` takes control messages on ``ctl_up`` into its ingress
macro and cuts them into containers of up to 64 bytes. ``pkt_replay`` gives
each container its 8-bit sequence number ``n``, copies it into replay slot
``n mod 64`` (macro ``n mod 4``, rows ``(n mod 64) / 4``) and keeps it there
until the far end acknowledges it. Every transmission, first or repeated, is
read from the replay store. The same unit tracks the sequence numbers of
received control containers and supplies the acknowledge that every upstream
header carries.

The rules seen at the ports are those of the interface document (Replay,
Control and Reset), with the changes given under Core reset below. This
document gives the implementation, the two Murphi models that were run before
it was written, what they found and the decisions taken.

Window
------

``pkt_replay`` keeps four 8-bit numbers. ``base`` is the oldest container not
yet acknowledged, ``next`` the next container to be sent for the first time,
``send`` the next container to be sent (``send`` lies behind ``next`` while a
retransmission runs) and ``fill`` the next number to be copied. They stay in
the order ``base``, ``send``, ``next``, ``fill``, and ``fill - base`` never
exceeds ``REPLAY_WINDOW``. The status field of outstanding containers is
``next - base``.

The window has ``REPLAY_WINDOW`` entries (16 to 64, default 32). An entry holds
a valid flag, the container's sequence number, its byte count and its first
and last flags. Entries are allocated in circular order when a copy completes,
so any window size in the range can be built, not only powers of two. The
contents of an entry are loaded only at allocation, on a clock of their own
(``pkt_clock_gate``, test enable on ``scan_en``). The valid flags are not gated.

An acknowledge field with a good CRC is taken in one cycle:

* ACK ``a`` is in range when ``a + 1 - base <= next - base`` (8-bit
  arithmetic). Every valid entry whose number lies in the half-space at or
  before ``a`` (``a - seq`` below 128) is released, ``base`` becomes ``a + 1``,
  and ``send`` moves up to ``a + 1`` if it was behind.
* NAK ``n`` is in range when ``n - base <= next - base``. Every valid entry
  before ``n`` is released and ``base`` and ``send`` become ``n``.
* Anything else is ignored and counted in ``ACK_IGNORED``.

The compare runs against every entry at once. Release, ``base``, ``send``
and the timer are all written at the end of the same cycle.

The timer runs while ``next`` differs from ``base``. It is cleared when
``base`` moves, when a NAK starts a retransmission, when a timeout fires and
while nothing is outstanding. A timeout sets ``send`` to ``base`` and is
dropped in a cycle whose acknowledge moves ``base`` or starts a
retransmission.

Copy and transmission
---------------------

A copy starts when the control ingress buffer holds a complete container,
the next-send number is known, ``fill - base`` is below the window and the
previous copy has completed. It then reads one word a cycle from the ingress
macro and writes it into replay macro ``fill mod 4``. The copy completes in
the cycle in which its last word is written. The entry then becomes valid,
``fill`` advances and the ingress container is freed.

``pkt_replay`` offers the container at ``send`` to ``pkt_up`` from registers.
The offer carries the entry's count and flags, found by comparing ``send``
with every valid entry. It is withdrawn for one cycle after a start, an
acknowledge in range, a timeout, a completed copy or ``CONTROL.SEQ_LOAD``, so
that the container started is always the one at ``send``. A start advances
``send``, and also ``next`` when ``send`` equalled ``next``.

``pkt_up`` then issues one read request a word. Each request spends two
cycles in delay registers inside ``pkt_replay`` before it loads the macro's
inputs. A copy decided in the cycle of a request therefore reaches the macros
in the same cycle as that read, and the decision sees both:

.. list-table:: One copy word and one transmission read decided in cycle 0
   :header-rows: 1

   * - cycle
     - copy
     - transmission read
   * - 0
     - ``copy_rd_en`` decided against the read request of this cycle
     - request in ``pkt_up`` stage 1 (``tx_rd_en``)
   * - 1
     - ingress macro operation
     - first delay register
   * - 2
     - ingress access, captured at the end
     - second delay register, replay macro inputs loaded at the end
   * - 3
     - replay macro write, data from the ingress capture register
     - replay macro read
   * - 4
     - entry valid if it was the last word
     - replay access, captured at the end
   * - 5
     -
     - ``tx_rd_data`` from the capture register, word built in ``pkt_up``

A transmission read on the copy's macro wins and the copy waits a cycle. A
copy also waits while its slot is the slot of the container being
transmitted and that transmission still has reads to request. This can only
happen for windows above 32, where an acknowledge can release the container
being sent and let the copy of the container 64 numbers later into its slot
(counterexample P1 below).

Receive side
------------

``ctl_rx_accept`` is formed in the cycle of ``ctl_rx_done`` from the
registered expected number. A good container with the expected number is
accepted and the expected number advances. A good container within 128
behind is a duplicate and is acknowledged again. A good container ahead, a
container with a bad CRC and one dropped for a full buffer make a NAK owed.
``CTL_NAK`` counts each time a NAK becomes owed, which equals the NAKs sent
except across a reset. A NAK stays owed until a header has carried it, even
if the expected container arrives meanwhile, and the header then carries the
current expected number.

The header fields are combinational from the registers: ``nak`` with the
expected number while a NAK is owed, else ``ack`` with the expected number
minus one, and neither while the expected number is unknown. ``pkt_up``
pulses ``ack_taken`` with every header, which clears what was owed unless a
new event of the same cycle owes it again.

Core reset
----------

After ``rst_core_n`` both numbers are unknown and the block waits for a
quiet time of ``REPLAY_TIMEOUT`` cycles (the reset value of the register
gives 2,048 cycles) before it learns either of them. During the quiet time
acknowledge fields are ignored without being counted, ``ctl_rx_accept`` stays
low and nothing is owed to the far end. After it, the first acknowledge field
with a good CRC sets ``base``, ``next``, ``send`` and ``fill`` (ACK ``a``
gives ``a + 1``, NAK ``n`` gives ``n``), and the first good control container
sets the expected number to its own number plus one and is delivered.
``CONTROL.SEQ_LOAD`` ends the quiet time at once.

The quiet time answers counterexamples M1 and M2. Containers and acknowledge
fields that were on the link when the block was reset still arrive after the
reset, and learning from one of them gives numbers that the far end has
already moved past. ``REPLAY_TIMEOUT`` must therefore be longer than the time
a container can spend on the link in both directions together, which the
replay timeout needs anyway.

Across a core reset the following holds, and the messages model checks it:

* Upstream, a message still in the block at the reset is lost, and one the
  far end delivered before stays delivered. Messages taken on ``ctl_up``
  after the reset are delivered in order, each exactly once, and after every
  message from before the reset that the far end delivers.
* Downstream, the far end's messages that were in its window when the block
  learned its expected number can be lost or delivered a second time on
  ``ctl_dn``. From the first container delivered after the reset on, the
  stream is in order without gaps or duplicates.
* No container is released by either end before it was delivered, except
  the downstream ones just named.

``CONTROL.SEQ_LOAD`` discards the window. Entries are cleared, a copy in
progress is abandoned and its container stays in the ingress buffer, and an
acknowledge-only container is owed so that the far end sees the new
expected number. A control container checked in the cycle of the load is
judged against the numbers from before it.

Connections between ``pkt_up`` and ``pkt_replay``
--------------------------------------------------

All signals are on ``clk_core``. "Registered" means the signal leaves a
register of the sending unit.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``copy_avail``, ``copy_count[5:0]``, ``copy_first``, ``copy_last``
     - ``pkt_up``
     - registered: a complete control container heads the ingress buffer,
       with its byte count minus one and flags
   * - ``copy_rd_en``, ``copy_rd_word[3:0]``
     - ``pkt_replay``
     - combinational: read this word of the head container; the ingress
       write waits
   * - ``copy_rd_data[31:0]``
     - ``pkt_up``
     - ingress capture register, three cycles after ``copy_rd_en``; drives
       the data inputs of all four replay macros
   * - ``copy_done``
     - ``pkt_replay``
     - pulse: the head container is copied; pop and free it
   * - ``offer_valid``, ``offer_seq[7:0]``, ``offer_count[5:0]``,
       ``offer_first``, ``offer_last``
     - ``pkt_replay``
     - registered: the control container that may be started
   * - ``tx_start``
     - ``pkt_up``
     - pulse, combinational: the offered container's header is issued
   * - ``tx_rd_en``, ``tx_rd_word[3:0]``, ``tx_rd_last``
     - ``pkt_up``
     - registered (stage 1): read this word of the started container
   * - ``tx_rd_data[31:0]``
     - ``pkt_replay``
     - replay capture register selected by a registered macro number, five
       cycles after ``tx_rd_en``
   * - ``hdr_ack``, ``hdr_nak``, ``hdr_ack_seq[7:0]``
     - ``pkt_replay``
     - the acknowledge for the next header
   * - ``ack_owed``
     - ``pkt_replay``
     - an acknowledge or NAK is owed
   * - ``ack_taken``
     - ``pkt_up``
     - pulse, combinational: a header was issued and carries the fields above

Upstream builder
----------------

``pkt_up`` has one ingress unit (``pkt_up_ingress``) for each slave. It takes
beats into a two-beat buffer behind a registered ``tready``, cuts them into
containers of 16 words or at ``tlast``, and keeps a descriptor (count, first,
last) for each container on a gated clock. ``tready`` is low during reset and
while the buffer is full. The Ethernet ingress writes container ``k`` into
macro ``k mod 2``. A read of the upstream pipeline wins over an ingress write
on the same macro, and so does a copy read on the control macro.

The sequencer issues at most one word a cycle into a six-stage pipeline. It
counts the words issued and not yet taken by the PCS and stops at nine, the
eight places of the output queue and the output register, so the queue never
overflows and a PCS that is always ready takes a word every cycle. Stage 1 carries the replay read
request, stage 4 is the macro operation, and in stage 6 the word is selected
(header, Ethernet capture register, ``tx_rd_data`` or the inverted CRC),
folded into the CRC-32 and written into the queue. An Ethernet container's
storage is freed when its CRC word passes stage 4, after its last read.
``pcs_tx_ready`` enables the output register directly, since a valid and
ready handshake cannot wait a cycle for it.

The schedule is stepped once for every container sent and once for every
slot skipped. A slot allowed control sends the offered control container, a
slot allowed Ethernet sends a complete Ethernet container, and a slot that is
not a skip slot and has nothing else sends an acknowledge-only container while
one is owed. A skip slot never sends.

Murphi models
-------------

Both models are run by ``make model`` (rumur, 2 threads, C compiled with
``-O2 -mcx16``). Each verifier must report no error within 300 s, or the
target fails. Fields that a state does not use (empty channel places, free
store words, idle pipeline registers, numbers while unknown) are undefined
so that they do not multiply the states.

Messages model
~~~~~~~~~~~~~~

``model/replay_messages.m`` holds the block (near end) and a correct far end,
each with a go-back-N sender and an in-order receiver, joined by one channel
each way. Every container carries its sender's acknowledge. A container is
lost, arrives with a bad CRC (the receiver may then owe a NAK) or arrives
intact, and channels keep their order. Timeouts can fire at any time while
containers are outstanding. The near end can be reset alone, which clears its
numbers, window and owed acknowledge, and its receiver can drop a good
container for a full buffer. The far end can send an acknowledge at any time,
standing for the video and Ethernet containers that carry it. Each message
carries a tag from a counter, and the checker follows the tags that each end
should deliver next.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - sequence numbers
     - modulo 4 (half-space 2)
   * - window and store
     - 2 containers each
   * - channel
     - 2 containers each way
   * - message tags
     - modulo 8
   * - core resets
     - 1

With a window of half the sequence space, duplicates reach 2 behind the
expected number and gaps 1 ahead, so every number is met in both roles. This
is the smallest size at which numbers are reused while containers with the
same number are still on the link.

Properties:

* A message that a state does not expect is an error: an acknowledge outside
  the outstanding range reaches a sender only through a fault, since channels
  keep their order and acknowledges only move forward.
* Ownership: a container is released only after the far end delivered its
  message.
* Data and order: each end delivers the tag it expects next, with the
  exceptions across a reset given under Core reset.
* Progress (liveness): from every state a delivery can still be reached.
  With the reset used up, no reset can restore progress.
* No deadlock (rumur's stuttering check).

Left out: both directions of control data in one run (each run carries data
one way and acknowledges both ways, and the two runs are made; both together
exceeded 100 million states in 31 minutes), a reset of the far end, the time
of the quiet period (the near end leaves it once no container sent before the
reset is left in either channel), ``CONTROL.SEQ_LOAD``, buffer occupancy (a
full-buffer drop is a free choice) and the schedule.

Pipeline model
~~~~~~~~~~~~~~

``model/replay_pipeline.m`` fires one rule a clock cycle and holds the window
numbers, the entries with their numbers and valid flags, the offer register,
the copy engine and its three stages, the transmission read request and its
two delay registers, the macro operation registers and the store contents.
The ingress buffer always has a container. The upstream builder may stall in
any cycle, also in the middle of a container, and spends one cycle on the
CRC word. In each cycle the far end may send an ACK of any number it has
received, a NAK of its expected number, or one of each kind out of range, and
a timeout may fire while containers are outstanding.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - sequence numbers
     - modulo 16
   * - window
     - 8 entries
   * - store
     - 4 macros of 2 slots (8 slots), 2 words a container
   * - pipeline
     - as in the table under Copy and transmission

A window equal to the store size stands for ``REPLAY_WINDOW`` = 64, and 8 of
16 numbers for the design's 64 of 256. A container and the one 4 later share
a macro, the one 8 later a slot, and the one 16 later a number. Every rule is
unchanged when one constant is added to all numbers with macros, slots and
entries renumbered alike, so the model keeps every state with ``base`` at 0.

Properties:

* Every word read for a transmission holds the container it was requested
  for, so a copy completes before the first transmission of its container.
* The builder starts only the container at ``send``, and only once its entry
  is valid.
* A transmission read and a copy write never meet on one macro.
* After every cycle, the valid entries are exactly ``base`` to ``fill - 1``,
  which checks the compare against the arithmetic of ``base``.
* The numbers stay in order within the window.
* Progress (liveness): containers keep reaching the far end.

Left out: reset, learning and ``CONTROL.SEQ_LOAD``, the receive side, byte
counts and flags, Ethernet and acknowledge-only containers (builder stalls
stand for them), the timer value, and the capture and output stages. A word is
checked at its macro read, so the far end can acknowledge a container two
cycles earlier than the hardware allows, which only adds behaviour.

Results
~~~~~~~

.. list-table:: ``make model``, 2 threads
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - messages, data upstream
     - 873,456
     - 7,560,928
     - 23 s
     - no error
   * - messages, data downstream
     - 525,136
     - 5,176,344
     - 17 s
     - no error
   * - pipeline
     - 192,168
     - 4,540,686
     - 87 s
     - no error

The messages model was also run once with two resets and tags modulo 16
(``make -C model RESETS=2 TAGS=16``): 6,929,104 states in 191 s upstream and
1,664,432 states in 55 s downstream, with no error. Both runs come close to
the time limit and are not part of the default target.

Counterexamples
~~~~~~~~~~~~~~~

Each was found by the model with the named change and is answered by the
design as stated. Each is a test for the testbench.

.. list-table::
   :header-rows: 1

   * - id
     - model and change
     - failing case
     - answer
   * - M1
     - messages, no quiet time
     - The near end sends container 0 and the far end's ACK 3 (expected 0)
       is on the link. The near end is reset and learns ``next`` = 0 from
       that ACK. Container 0 from before the reset is delivered and the far
       end acknowledges 0, which is outside the range (the model's error).
       With the interface document's rule of ignoring it, the stale ACK 0
       instead releases the new container 0, which the far end drops as a
       duplicate: a message is lost.
     - quiet time after reset
   * - M2
     - messages, no quiet time
     - The far end sends 0 and 1 and retransmits 0 on a timeout. The near
       end delivers 0 and 1, acknowledges 1 and is reset. The stale 0
       arrives, the near end learns from it and delivers it again, and then
       expects 1. The ACK of 1 from before the reset releases 1 at the far
       end, which the check rejects, since after the reset the near end has
       not delivered 1. The far end's window now starts at 2, so the near
       end's NAK of 1 stays outside its range for good.
     - quiet time after reset
   * - M3
     - messages, a full-buffer drop advances the expected number
     - The dropped container is acknowledged and never delivered.
     - the full-buffer drop rule (design review finding DR-06)
   * - P1
     - pipeline, copy not held off the slot being read
     - A timeout moves ``send`` back to container 0, which the far end
       already has. In the cycle in which the builder starts 0 again, an ACK
       of 0 releases it. With the window equal to the store, the copy of
       container 8 into slot 0 begins in the next cycle. Its first word is
       written one cycle before the first read of container 0 reaches the
       macro, so the retransmitted container 0 carries a word of 8.
     - a copy waits while its slot is being read
   * - P2
     - pipeline, copy not held off the read's macro
     - A copy write and a transmission read are scheduled on one macro.
     - the transmission read wins and the copy waits (design review finding
       DR-08); also an assertion in ``pkt_replay``
   * - P3
     - pipeline, offer not withdrawn after an acknowledge
     - A timeout moves ``send`` from 1 back to 0, and in the next cycle the
       builder starts container 1 from the offer made before the timeout.
     - offer withdrawn for a cycle

Decisions
---------

The following were decided where the interface document is silent or had to
be changed:

* Quiet time of ``REPLAY_TIMEOUT`` cycles after a core reset before either
  number is learned (M1, M2). The interface document's Replay and Control
  sections say that the first good field or container after the reset is
  used, and need this change.
* A copy waits while its slot is being read (P1). It costs nothing for
  windows up to 32.
* Replay read requests are delayed two cycles so that the copy decision
  sees the read in the cycle of its macro operation.
* The offer is withdrawn for a cycle after any change of ``send``.
* Entries are allocated in circular order and found by number, so
  ``REPLAY_WINDOW`` need not be a power of two.
* ``CTL_NAK`` counts the events that make a NAK owed while none is owed.
  ``ACK_IGNORED`` counts only fields out of range while the next-send number
  is known, not those of the quiet time or of a ``CONTROL.SEQ_LOAD`` cycle.
  ``REPLAY_RETRANSMIT`` counts at the start of each container sent again.
* ``CONTROL.SEQ_LOAD`` discards the window and owes an acknowledge. A control
  container checked in the same cycle is judged against the old numbers.
* An acknowledge-only container is sent in a slot that is not a skip slot and
  has nothing else to send.
* On ``ctl_up`` and ``eth_up``, a ``tlast`` beat counts its bytes from byte 0
  to its highest kept byte, and at least one byte when ``tkeep`` is zero.

What was run
------------

``make model`` as in the table above, and each changed model of the
counterexample table, which failed as described. A scratch unit testbench of
``pkt_up`` and ``pkt_replay`` together (Verilator, the kit's behavioural macro
model, a behavioural clock gate) was run for windows of 16, 32 and 64. It checks
the CRC-32, fields and payload of every container leaving on ``pcs_tx``
against what was offered, ACK release, NAK and timeout retransmission, the
window limit, the receive rules, learning after reset, and 300 messages
against a far end that loses containers and acknowledges. It is not the
project's testbench, which is written separately. The synthesis figures
below are from Yosys with ABC on the slow Liberty, and the timing from
OpenSTA on that netlist with ideal clocks, no wires and 5% derates, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (macros included)
     - flip-flops
     - clock gates
     - worst register path slack at 7.30 ns
   * - ``pkt_replay``, window 16
     - 3,289
     - 588
     - 16
     - 3.20 ns
   * - ``pkt_replay``, window 32
     - 4,527
     - 861
     - 32
     - 3.19 ns
   * - ``pkt_replay``, window 64
     - 6,677
     - 1,406
     - 64
     - 3.37 ns
   * - ``pkt_up``
     - 6,029
     - 1,382
     - 48
     - 3.26 ns

The slack excludes the macro read paths, which start 5.38 ns after the clock
and leave 1.50 ns. Synthesized together at window 32, the two units' worst
register path runs from the schedule slot through ``tx_start`` into ``send``
with 2.93 ns of slack.
