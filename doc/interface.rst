Palette-PKT interface
=====================

``palette_pkt`` is the packet layer of an ASA Motion Link display deserializer.
It takes downstream superframes from the PCS, checks each container and
delivers its payload on two video masters, one Ethernet master and one control
master. Upstream it takes Ethernet and control traffic, builds containers and
hands them to the PCS. Upstream control containers are kept in a replay store
until the far end acknowledges them. A register ring on its own clock
configures the block and reads its counters.

This document gives what is seen at the ports and registers. Every number
that a testbench needs is stated here once.

Ports
-----

All ports except the ring, ``clk_ring`` and ``rst_ring_n`` belong to
``clk_core``. Every output leaves a register. Every input is registered at
its edge, except the tready of each master and ``pcs_tx_ready``, which act on
the output register in the cycle in which they are sampled, as AXI4-Stream
requires.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 137 MHz (7.30 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``pcs_rx_valid``
     - in
     - 1
     - core
     - a downstream word is on ``pcs_rx_data``
   * - ``pcs_rx_sof``
     - in
     - 1
     - core
     - the word is the first word of a superframe
   * - ``pcs_rx_data``
     - in
     - 64
     - core
     - downstream word
   * - ``pcs_tx_valid``
     - out
     - 1
     - core
     - an upstream word is on ``pcs_tx_data``
   * - ``pcs_tx_data``
     - out
     - 32
     - core
     - upstream word
   * - ``pcs_tx_ready``
     - in
     - 1
     - core
     - the PCS takes the word in this cycle
   * - ``vid0_tdata``, ``vid1_tdata``
     - out
     - 64
     - core
     - video AXI4-Stream masters
   * - ``vid0_tkeep``, ``vid1_tkeep``
     - out
     - 8
     - core
     -
   * - ``vid0_tvalid``, ``vid0_tlast``, ``vid0_tuser``, and ``vid1_*`` alike
     - out
     - 1
     - core
     - tuser is valid with tlast and flags a damaged frame
   * - ``vid0_tready``, ``vid1_tready``
     - in
     - 1
     - core
     -
   * - ``eth_dn_tdata``
     - out
     - 64
     - core
     - downstream Ethernet master
   * - ``eth_dn_tkeep``
     - out
     - 8
     - core
     -
   * - ``eth_dn_tvalid``, ``eth_dn_tlast``
     - out
     - 1
     - core
     -
   * - ``eth_dn_tready``
     - in
     - 1
     - core
     -
   * - ``ctl_dn_tdata``
     - out
     - 32
     - core
     - downstream control master, to the I2C and GPIO tunnel
   * - ``ctl_dn_tkeep``
     - out
     - 4
     - core
     -
   * - ``ctl_dn_tvalid``, ``ctl_dn_tlast``
     - out
     - 1
     - core
     -
   * - ``ctl_dn_tready``
     - in
     - 1
     - core
     -
   * - ``eth_up_tdata``, ``ctl_up_tdata``
     - in
     - 32
     - core
     - upstream Ethernet and control slaves
   * - ``eth_up_tkeep``, ``ctl_up_tkeep``
     - in
     - 4
     - core
     -
   * - ``eth_up_tvalid``, ``eth_up_tlast``, ``ctl_up_tvalid``, ``ctl_up_tlast``
     - in
     - 1
     - core
     -
   * - ``eth_up_tready``, ``ctl_up_tready``
     - out
     - 1
     - core
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring byte is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - ring
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a response byte is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - ring
     -
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs, chain 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs, tied low in the RTL and driven after stitching

``clk_ring`` may stop after the last byte of a response and restart before
the next request, while neither reset is asserted.

The sizing parameter ``REPLAY_WINDOW`` (16 to 64) sets the number of
outstanding upstream control containers.

The AXI4-Stream rules hold on every master and slave. A master keeps tvalid and
its data stable until tready. tkeep marks the valid bytes of a beat, and a beat
whose tkeep is zero is a null beat.

Byte order
----------

A word carries its bytes in little-endian order. Byte ``i`` of a container's
payload is in payload word ``i / W`` at bits ``8*(i mod W) + 7`` down to
``8*(i mod W)``, where ``W`` is 8 for 64-bit words and 4 for 32-bit words. The
same order holds on every AXI4-Stream port, and tkeep bit ``j`` marks byte
``j`` of the beat.

CRC-32
------

Every container ends in a CRC-32 of the IEEE 802.3 kind: reflected polynomial
``0xEDB88320``, initial value ``0xFFFFFFFF`` and a final inversion. It covers
the header word and every payload word, all bytes of each word, byte 0 of each
word first. Bytes beyond the byte count in the last payload word are included
as they appear on the bus. For example, the CRC of the ASCII bytes
``123456789`` is ``0xCBF43926``.

Downstream framing
------------------

The PCS presents one 64-bit word per cycle with ``pcs_rx_valid`` high. There
is no back-pressure.

A superframe begins with a word that has ``pcs_rx_sof`` high. That word
carries no container, its content is ignored, and a slot-table swap that was
requested takes effect at it. Containers follow. A container is a header word,
1 to 8 payload words and a trailer word. Its words are normally on
consecutive cycles, and ``pcs_rx_valid`` is low only between containers. An
idle cycle inside a container is accepted and delays delivery by one cycle.
A word with ``pcs_rx_sof`` always starts a superframe, and the next valid
word is taken as a header. A container still open at that word is truncated:
it counts as a CRC failure, its missing words are not delivered, and its
video frame, if it has delivered any beat, is closed by a null beat with tlast
and tuser. If all of its payload words arrived and only the trailer is
missing, a container with ``last`` closes the frame on its own last beat with
tlast and tuser. This realigns the
receiver after a corrupted ``count`` field.

After ``rst_core_n`` is released the receiver ignores every word until the
first word with ``pcs_rx_sof``.

Downstream header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - slot
     - index into the active slot table
   * - 11:6
     - count
     - payload byte count minus 1 (1 to 64 bytes)
   * - 12
     - first
     - first fragment of a frame
   * - 13
     - last
     - last fragment of a frame
   * - 14
     - request
     - link container: request for the block's numbers
   * - 15
     - answer
     - link container: answer with the far end's numbers
   * - 23:16
     - seq
     - sequence number of a control container, the far end's ``base`` in
       an answer
   * - 24
     - ack
     - acknowledge valid
   * - 25
     - nak
     - negative acknowledge valid
   * - 31:26
     -
     - reserved, ignored
   * - 39:32
     - ackseq
     - sequence number of the acknowledge, the far end's expected number
       in an answer
   * - 63:40
     -
     - reserved, ignored

A container has ``ceil((count + 1) / 8)`` payload words. The trailer word
follows the last payload word and carries the CRC-32 in bits 31:0. Its bits
63:32 are ignored.

A container with ``request`` or ``answer`` set is a link container (see
Restart). It is framed like any other container, and its payload words are
consumed and ignored. Its slot, ``first``, ``last``, ``ack`` and ``nak``
fields are ignored. A container with ``request`` or ``answer`` set reaches no
stream and counts in neither ``RX_UNMAPPED`` nor ``RX_SLOT_DROP``, whatever
its CRC. With a good CRC it counts only in ``RX_GOOD``. With a failed CRC it
counts in ``RX_CRC_ERROR`` and marks the open frames like any other CRC
failure.

Slot table
----------

The slot table has two banks of 64 entries. One bank is active and is used
for every header's lookup. The other is the shadow bank, which the register
ring writes and reads. A swap, requested by writing 1 to ``CONTROL.SWAP``,
exchanges the banks at the first word with ``pcs_rx_sof`` after the cycle in
which the write is performed, so the first container of that superframe
already uses the new bank. A second request before that word has no further
effect. A shadow write in the
cycle of the swap is written into the bank that becomes active. After a swap
the shadow bank holds the table that was active before. The far end does not
let a frame span a superframe at which a swap takes effect.

Both banks reset to all entries zero (not valid).

Slot entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - the slot is mapped
   * - 2:1
     - stream
     - 0 video 0, 1 video 1, 2 Ethernet, 3 control
   * - 3
     - drop
     - discard the slot's containers

A container on an unmapped slot is discarded and counted in
``RX_UNMAPPED``. A container on a mapped slot with the drop flag is discarded
and counted in ``RX_SLOT_DROP``. Both counters follow the slot as decoded,
whatever the CRC. Neither affects any stream except through a CRC failure
(see Downstream streams). Their payload
words are still consumed, so the next header is found.

Acknowledge field
-----------------

The acknowledge field of every container whose CRC passes is used, whatever
its slot, stream or buffer state, except in a link container. ``nak`` takes
precedence over ``ack``. The field of a container whose CRC fails is
ignored.

Downstream streams
------------------

Each stream has a buffer of 32 container slots of 64 bytes. A container on a
full buffer is dropped whole and counted in the stream's ``*_OVERFLOW``
counter, whatever its CRC or sequence number. An Ethernet container that is
discarded anyway (an orphan, or one of a frame already discarded) is not
tested against the buffer and is not counted as an overflow.

Each master holds up to four words read from its buffer, the beat on its port
included (``ctl_dn``: four 64-bit words behind its output register). A
container's entry is freed after its last read, so a stalled stream takes
more containers than its threshold while short containers wait at its head.

A container whose CRC fails cannot be trusted to have reached the right
stream, since its slot field may be corrupt. Every CRC failure therefore
marks the open frame of both video streams (tuser on its tlast) and fails the
open Ethernet frame, whatever the slot of the failed container. The buffer of a video stream keeps one descriptor entry in reserve
for a closing null beat (see Video).

On every downstream master a container's payload is delivered as
``ceil((count + 1) / W)`` beats, with tkeep covering its bytes. Only the last
beat of a container can have fewer than ``W`` bytes. tlast is set on the last
beat of a container whose ``last`` flag is set.

Video
~~~~~

Video cuts through. A payload word is delivered once it is written, without
waiting for the CRC. A frame is the run of containers from one with ``first``
to one with ``last``. tuser is set on a frame's tlast beat if any of the
frame's containers failed its CRC or was dropped, and is zero otherwise. If a
dropped container held the frame's end (its ``last`` flag), the frame is
closed by a null beat with tkeep zero, tlast and tuser. A container with
``first`` while a frame is open means that the open frame lost its end: the
open frame is closed by a null beat with tkeep zero, tlast and tuser before
the new frame's first beat. A container without ``first`` while no frame is
open starts a frame that is flagged, so its tlast carries tuser. A frame of
which nothing was delivered needs no null beat and leaves no trace on the
port.

The video buffer takes a container while fewer than 31 of its 32 descriptor
entries are in use. A null beat that closes a frame ahead of a new frame's
first container travels in that container's descriptor entry. A null beat
that closes the frame of a container truncated by ``pcs_rx_sof`` travels in
the truncated container's own entry. A null beat
for a dropped end, or for a dropped ``first`` that closes an open frame,
takes an entry of its own and can use the 32nd, so a frame that has
delivered any beat can always be closed.

Latency: with the stream's buffer empty and its sink ready, the first payload
word of a video container is on the video port with tvalid high 8 cycles
after its header was on ``pcs_rx_data`` (header in cycle 0, payload word in
cycle 8). An idle cycle inside the container adds one cycle, and a closing
null beat ahead of it adds one cycle. A container's last beat waits for its
CRC result, which arrives in time unless there are idle cycles between its
last payload word and its trailer; each such idle delays the last beat by one
cycle.

Ethernet
~~~~~~~~

Ethernet is store-and-forward per frame. A frame is delivered only when all
of its containers, from ``first`` to ``last``, passed their CRC, were not
dropped, and it has at most 30 containers (1,920 bytes at 64 bytes each). Otherwise the
whole frame is discarded and counted once in ``ETH_FRAME_DROP``. A container
without ``first`` outside a frame is discarded and counted the same way, one
count for each such container. A
container with ``first`` inside a frame discards the open frame, whose slots
are then free for it, and starts a new one. The remaining containers of a
failed frame, up to its ``last``, are discarded with it and are not counted
again. The ``first`` and ``last`` flags of a failed container still start and
end frames. Two frames of 1,920 bytes back to back are both delivered when the
sink is ready.

Control
~~~~~~~

A control container is accepted only if its CRC passes, its buffer had room,
and its ``seq`` is the next expected number. The expected number then
advances by one (modulo 256), and delivery on ``ctl_dn`` starts after the
trailer has been checked.

The cases are taken in this order:

* A control container whose CRC fails, or that was dropped for a full
  buffer, is not received, whatever its ``seq``. The expected number stays
  and a NAK for it is owed.
* A container whose ``seq - expected`` (modulo 256) is 128 to 255 is a
  duplicate. It is dropped, counted in ``CTL_DUPLICATE``, and an acknowledge
  is owed again.
* A container whose ``seq - expected`` is 1 to 127 is a gap. It is dropped
  and a NAK for the expected number is owed.

A NAK is owed at most once for each value of the expected number: further
failures and gaps at the same expected number owe nothing more, and the
owed NAK is cleared when the expected number advances. ``CTL_NAK`` counts
each NAK that becomes owed.

A control container is acknowledged only once the beat that ends it has been
taken on ``ctl_dn``, because a core reset clears the control buffer. An ACK
therefore names the last control container taken whole on ``ctl_dn``, which
is ``expected - 1 - w``, where ``w`` is the number of accepted containers
whose last beat has not yet been taken. An owed NAK is carried only while
``w`` is zero, since a NAK of the expected number would report the waiting
containers as received. Until then headers carry the ACK, and the NAK stays
owed unless the expected number advances.

A control message is the run of containers from one with ``first`` to one
with ``last``, and ``ctl_dn`` marks its end with tlast. After ``rst_core_n``
the expected number is unknown until the restart exchange has set it (see
Restart). Until then control containers are not delivered and not counted, no
NAK becomes owed and the block sends no acknowledge. The peers of the
AXI4-Stream ports share ``rst_core_n``, so the tunnel has lost any message
that the reset cut. After the reset, containers that would be accepted are
therefore discarded up to the first one with ``first``. A discarded container
advances the expected number and is acknowledged at once, as if it had been
delivered, and it counts in no control counter.

This discard follows only a reset of the block itself. The block keeps no
message state for the containers that it accepts, so a message that the far
end cut by its own restart is not closed on ``ctl_dn``. The first container
of the far end's next message follows on ``ctl_dn`` as if it continued the
cut message, with no tlast in between, and the tunnel receives the two as one
message.

Upstream framing
----------------

The block sends upstream containers as 32-bit words with ``pcs_tx_valid``.
A word is taken in a cycle in which ``pcs_tx_valid`` and ``pcs_tx_ready`` are
both high. Once ``pcs_tx_valid`` is high, it and the word stay until the word
is taken. ``pcs_tx_valid`` can be low between any two words. A container is
a header word, 0 to 16 payload words and a CRC word. A container, once its
header has been offered, is always completed.

Upstream header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 Ethernet, 1 control, 2 acknowledge only, 3 link
   * - 7:2
     - count
     - payload byte count minus 1, zero for acknowledge only and link
   * - 8
     - first
     - first fragment of a frame or message, zero in an acknowledge-only
       container. In a link container: request
   * - 9
     - last
     - last fragment, zero in an acknowledge-only container. In a link
       container: answer
   * - 10
     - ack
     - acknowledge valid, zero in a link container
   * - 11
     - nak
     - negative acknowledge valid (``ack`` is then zero), zero in a link
       container
   * - 19:12
     - seq
     - sequence number of a control container, the block's ``base`` in an
       answer, zero otherwise
   * - 27:20
     - ackseq
     - sequence number of the acknowledge, the block's expected number in
       an answer. Zero in a request and in any other header whose ``ack``
       and ``nak`` are zero
   * - 31:28
     - slot
     - schedule slot that sent the container

An Ethernet or control container has ``ceil((count + 1) / 4)`` payload
words. An acknowledge-only or link container has none. Bytes beyond the
byte count in the last payload word are zero. The CRC word is the CRC-32 of
the header and payload words.

Upstream ingress
~~~~~~~~~~~~~~~~

``eth_up`` and ``ctl_up`` take frames (Ethernet) and messages (control) of
any length. tkeep must be all ones except on the tlast beat, whose valid bytes
start at byte 0. Each is cut into containers of 64 bytes, the last one
shorter, with ``first`` on the first and ``last`` on the last. A tlast beat
with tkeep zero counts as one byte, taken from tdata bits 7:0. A container is
sent only when it is complete in the ingress buffer, and a control container
only once it has been copied into the replay store, which runs ahead of the
schedule while the window allows.

tready is low while the ingress buffer is full, with two more beats held at
the port. The Ethernet buffer holds 512 words of 32 bits (2,048 bytes, the
last word of each container counted whole) or 64 containers, whichever
comes first, and the control buffer 16 containers. An Ethernet container's
place is freed once its last word has been issued into the nine-word
transmit queue, and a control container's once it has been copied into the
replay store. While ``pcs_tx`` is stalled, up to three further Ethernet
containers, and up to ``REPLAY_WINDOW`` + 1 further control containers (64
at a window of 64), can therefore be taken.

tready can also be low while a read of the same single-port macro takes
precedence over the write. On ``eth_up`` these are single cycles. On
``ctl_up`` the copy into the replay store reads in every cycle while
containers that were complete before it reached them remain, which can hold
tready low for up to 256 cycles.

Schedule
~~~~~~~~

The scheduler steps through 16 slots, one for each container that it sends.
``UP_SCHEDULE`` gives each slot's use: 0 skip, 1 control only, 2 Ethernet
only, 3 control first, else Ethernet. A slot whose streams have no ready
container is skipped without sending. A new value of ``UP_SCHEDULE`` is used
from the next slot, and also decides a slot that is still waiting for room on
``pcs_tx``. When the block owes the far end an acknowledge and no container is
ready for the current slot, it sends an acknowledge-only container, whatever
the schedule, with the current slot number in its header. None is sent while
an Ethernet, control or acknowledge-only header issued earlier still waits to
be offered, since that header carries the acknowledge. An acknowledge-only
container takes a slot like any other container, so with control and Ethernet
slots alternating it can delay the other stream by one cycle where the next
header would have carried the same acknowledge. Release 1.0 sends an
acknowledge-only container only while no control or Ethernet container is
ready at all, in any slot (design review finding RV-11), and so can hold an
acknowledge back for as long as a stream without a slot waits. An acknowledge
is owed when a control container has been taken whole on ``ctl_dn`` or
discarded after a core reset, when a duplicate is received, and when an owed
NAK can be carried (see Control), until a header has carried it. An owed
request, or an owed answer that is not held back (see Restart), is sent as a
link container before any container that has not yet been started, whatever
the schedule, with the current slot number in its header. While an owed answer
is held back, acknowledge-only, Ethernet and control containers are sent ahead
of it as usual.

A header is issued when the scheduler picks its container, and it is first
offered on ``pcs_tx`` eight cycles or more later. From release 1.1, an owed
acknowledge is carried by a header first offered at most 31 cycles after the beat on
``ctl_dn`` or the trailer on ``pcs_rx_data`` that made it owed, not counting
cycles in which ``pcs_tx_valid`` is high and ``pcs_tx_ready`` low. The 31
cycles are three until a header can carry a new acknowledge (see Where
requests meet), 17 for the rest of a 64-byte container whose header was
offered just before, two for a link container that goes first, one to pick
the next container and eight from its issue to its first offer.

Every Ethernet, control and acknowledge-only header carries the block's
current acknowledge: ``nak`` with ``expected`` while a NAK is owed and can be
carried, otherwise ``ack`` with the last control container taken whole on
``ctl_dn`` (see Control) once the expected number is known, otherwise
neither. The acknowledge is taken when the header is first offered. A link
header carries no acknowledge.

Replay
------

The replay protocol is go-back-N with cumulative acknowledge. Upstream control
container ``n`` (8-bit sequence number) is copied into replay slot
``n mod 64`` before its first transmission, and every transmission, first or
repeated, is read from there. A container is copied only while ``n - base`` is
at most ``REPLAY_WINDOW`` and below 64, so a copy never overwrites an
outstanding container, and the container after a full window is already copied
when the window opens. With a window below 64, control therefore runs at full
rate for round trips up to the window, and with a window of 64 each release at
a full window costs one copy time. A round trip of ``r`` containers means that
the trailer of the container that acknowledges ``n`` is on ``pcs_rx_data`` by
the fourth cycle after the header of ``n + r - 1`` was first offered on
``pcs_tx``. At most ``REPLAY_WINDOW`` containers are outstanding (sent and not
acknowledged). The outstanding range is ``base`` to ``next - 1``, where
``next`` counts containers sent at least once.

* An ACK of ``a`` with ``a`` in ``base - 1`` to ``next - 1`` releases every
  outstanding container up to and including ``a`` in one cycle. Any other ACK
  is ignored and counted in ``ACK_IGNORED``.
* A NAK of ``n`` with ``n`` in ``base`` to ``next`` releases every container
  before ``n`` and, if ``n`` is not ``next``, retransmits ``n`` and every
  container sent after it, in order. Any other NAK is ignored and counted in
  ``ACK_IGNORED``.
* A timer runs while containers are outstanding. It restarts when ``base``
  moves and when a retransmission starts. When it reaches
  ``REPLAY_TIMEOUT`` cycles, retransmission starts again from ``base`` and
  ``REPLAY_TIMEOUT_COUNT`` counts one. A new ``REPLAY_TIMEOUT`` value is used
  at once, so a value at or below the running count expires in the next
  cycle.
* A retransmission waits for the container on ``pcs_tx`` to complete. An
  ACK during a retransmission releases containers that have not been sent
  again yet, and they are skipped.

Every container sent again is counted in ``REPLAY_RETRANSMIT`` when its
transmission starts, a few cycles before its header is offered. ``ACK_IGNORED`` counts only fields taken while the
next-send number is known, and not those of a ``CONTROL.SEQ_LOAD`` cycle.
Link containers never count in it.

With acknowledges returned at once and a free window, control containers
leave at the pace of ``pcs_tx`` (a 64-byte container is 18 words), since
the copy of one container overlaps the transmission of the one before. A
retransmitted container is bit-equal to its first transmission except for
the acknowledge field, the slot number and so its CRC.

The far end keeps its downstream control containers by the same rules. Its
timer restarts only when its ``base`` moves or a retransmission starts, and
its ``base`` moves only on an acknowledge from the block, which covers only
containers taken whole on ``ctl_dn`` (see Control). A gap between two
containers taken whole on ``ctl_dn`` that is longer than the far end's
``REPLAY_TIMEOUT``, while the far end has containers outstanding, therefore
makes it send its outstanding range again, and again after each further
``REPLAY_TIMEOUT`` while the gap lasts. The default of 0x0800 cycles is
about 15 us at 7.30 ns a cycle, and the largest value, 0xFFFF, is about
478 us. The resent containers that still wait for ``ctl_dn`` arrive as
duplicates and count in ``CTL_DUPLICATE``. If the control buffer is full,
each resent container is dropped as an overflow instead, counts in
``CTL_OVERFLOW`` and owes a NAK (see Control). No container is lost or
delivered twice by this.

Restart
-------

After ``rst_core_n`` the block knows neither its next-send number nor its
expected number. It obtains both from the far end by an exchange of link
containers, which it repeats until it is answered. The far end follows the
same rules after its own reset, so the rules below are written for an "end",
which is either the block or the far end.

A request asks the other end for its numbers. An answer carries the sender's
``base`` (its oldest unacknowledged control container, or ``next`` when none
is outstanding) in ``seq``, which is the number that the receiver must
expect next, and the sender's expected number in ``ackseq``, which is the
number that the receiver must send next. Request and answer are never set
together in a container that the block sends. A received link container with
both set is taken as an answer followed by a request. Link containers carry
no acknowledge and are used only with a good CRC.

An end passes through three states after its reset:

.. list-table::
   :header-rows: 1

   * - state
     - duration
     - behaviour
   * - quiet
     - ``REPLAY_TIMEOUT`` cycles from the end of the reset
     - Every acknowledge field, control container, request and answer is
       ignored and counted in no control counter. Only containers without
       an acknowledge are sent (Ethernet upstream, video and Ethernet
       downstream). The time lets every container sent before the reset,
       and every reply to one, leave the link.
   * - waiting
     - until the first good answer or request
     - A request is owed at once and again each time ``REPLAY_TIMEOUT``
       cycles pass in this state. Acknowledge fields and control containers
       are ignored as in the quiet state. No control container or
       acknowledge is sent.
   * - known
     - until the next reset
     - Normal operation (see Replay and Control). Answers are ignored.

In the waiting state, a good answer sets ``base`` and ``next`` to the
answer's ``ackseq`` and the expected number to its ``seq``, and the end is
known from the next container on. A good request received in the waiting
state is answered, and the end becomes known with its reset numbers: ``base``
and ``next`` 0 and expected number 0. An answer that arrives later is
ignored. In the waiting and known states every good request is answered with
the end's current numbers. Several requests received before the answer is
sent owe one answer. An owed request is sent before any container that has
not yet been started.

The block holds back an owed answer while an accepted control container
waits for ``ctl_dn``, because the expected number in the answer would report
that container as received. The hold is sampled when the link header is
issued (see Schedule). The answer goes at the first header issue at which
no accepted container waits, before any container that has not yet been
started, and until then acknowledge-only, Ethernet and control containers
can be sent ahead of it. The numbers of an answer are taken when its header
is first offered on ``pcs_tx``, as the acknowledge of other headers is. A
control container accepted between the issue and that offer is therefore
counted in the answer's expected number, although it still waits for
``ctl_dn``.

Because the answer waits for ``ctl_dn``, the control tunnel must take beats
on ``ctl_dn`` without waiting for its own traffic on ``ctl_up``. Otherwise
the tunnel, the upstream window and the far end can wait on each other. A
far end that waits for the answer sends no acknowledge, so a full window
stays full and the control ingress buffer fills and holds ``ctl_up_tready``
low. A tunnel that waits on ``ctl_up`` then keeps ``ctl_dn_tready`` low,
which holds the answer back.

An answer changes nothing at the end that sends it, so repeated requests are
harmless. While one end is quiet or waiting it sends no acknowledge and no
control container, and the numbers of the other end cannot move. Both ends
therefore agree on the numbers once the answer has arrived: the far end
retransmits from its ``base`` on its replay timeout or on the block's NAK, and
the block sends its next control container with the far end's expected
number. When both ends restart together (cold start), the first request to
reach a waiting end makes it known with 0 and 0, and the other end, whether
it takes that end's answer or its request, also uses 0 and 0.

The exchange gives the following behaviour across a reset of the block:

* Downstream, the far end releases only control containers that were taken
  whole on ``ctl_dn`` before the reset. Every container that the block had
  not acknowledged, whether delivered or still waiting for ``ctl_dn``, is
  sent again in order from the far end's ``base``. Containers that continue
  a message whose first container was acknowledged before the reset are
  discarded (see Control), so ``ctl_dn`` carries no message without its
  first container. A message whose first container had not been
  acknowledged is sent again from that container and delivered whole. A
  message already taken whole on ``ctl_dn`` is therefore delivered again
  when the reset comes before a header carrying the acknowledge of its first
  container has been sent. That acknowledge is on ``pcs_tx`` three cycles
  after the beat that ends the container at the earliest (see Where requests
  meet).
* Upstream, control messages still in the block at the reset (ingress buffer
  and replay store) are lost, and those that the far end delivered stay
  delivered. A message of which the far end had delivered only part stays
  open on the far end's side. The far end follows the same rules, so it
  delivers the block's next message as if it continued the cut one. Messages
  taken on ``ctl_up`` after the reset are delivered in order, each exactly
  once. Control messages wait in the ingress buffer until the block is
  known.

A restart of the far end alone leaves the block known, and the block answers
the far end's request with its current numbers. A control message of which
the block had accepted only part when the far end restarted stays open on
``ctl_dn`` and is continued by the far end's next message (see Control).

A new ``REPLAY_TIMEOUT`` value applies at once to the quiet time and to the
interval between requests, so a value at or below the time already passed
ends the quiet time, or makes a request owed, in the next cycle.

``REPLAY_TIMEOUT`` must be longer than the time a container and its reply
spend on the link in both directions together, which the replay timeout
needs anyway. A shorter value can let a container from before the reset be
taken as current. At the far end, a value shorter than the longest gap
between containers taken whole on ``ctl_dn`` makes it resend containers
that the block already holds (see Replay).

Writing ``CONTROL.SEQ_LOAD`` loads both numbers from ``SEQ_INIT``, marks them
known, ends the quiet and waiting states (no further request is owed, and a
later answer is ignored), empties the window, clears an owed NAK and makes
an acknowledge owed.
An answer that is owed stays owed and carries the loaded numbers. A message
being copied stays in the ingress buffer. Containers already copied into the
replay store but not yet sent are sent after the load, in order, numbered on
from ``SEQ_INIT``. A container whose header was issued before the load, one
sent again included, counts as sent: it keeps its old number and leaves the
window with the others. Accepted control containers that wait for ``ctl_dn``
stay in the control buffer, including one accepted in the cycle of the
load, and are delivered. The ACK after the load names the loaded expected
number minus 1 minus ``w`` (see Control) and steps up by one as each of them
is taken on ``ctl_dn``, so containers accepted before the load are
acknowledged under the loaded numbers. The load is not needed for bring-up.
Used while the far end is known it gives numbers that the far end does not
share, and the block must then be reset.

Register ring
-------------

The ring carries byte frames on ``clk_ring``. A byte is taken in each cycle
with ``ring_in_valid`` high. Requests:

.. list-table::
   :header-rows: 1

   * - frame
     - bytes
   * - read
     - ``0x52``, address
   * - write
     - ``0x57``, address, data bits 7:0, 15:8, 23:16, 31:24

The response leaves on ``ring_out_data`` with ``ring_out_valid`` high for one
cycle a byte, on consecutive cycles: a status byte, then for a read the four
data bytes, low byte first. Status ``0x00`` is success, ``0x01`` an unknown
address or a write to a read-only register, ``0x02`` a request that met a
core reset. A failed read returns data zero.

While the slave is idle, a byte that is not a command is ignored. A frame's
bytes can be separated by idle cycles, and the slave waits for the rest of a
frame without a time limit. Bytes that arrive after a frame is complete and
up to and including the cycle of the last byte of its response are ignored.
A command byte is taken from the cycle after the last response byte. The ring
master shares ``rst_ring_n``, so no frame is cut by a ring reset on one side
only.

Every access to a register is performed at most once, and never without a
request. An access is performed whole or not at all, so a write changes
every bit of its register or none of them. An access that completes with
status ``0x00`` or ``0x01`` was performed. One that completes with ``0x02``
was either not performed or performed just before the core reset, which then
clears what it changed.

Reset
-----

Each reset is asserted asynchronously and released through two flip-flop
stages of its own clock. The logic behind it leaves reset after the second
rising edge of its clock following the release, and the first transfer taken
is on the third rising edge (on ``eth_up`` and ``ctl_up``, whose tready
leaves a register, on the fourth).

Either reset can be asserted alone. Each end of the register handshake, in
the ring slave and in the core, is then cleared as well. It takes the other
domain's reset port through a two-stage synchronizer on its own clock and is
cleared synchronously while the synchronized level is low. It therefore
follows the other reset two or three of its own rising edges late, at
assertion and at release. In functional operation no flip-flop is cleared
asynchronously by the other domain's reset.

In functional operation ``rst_core_n`` and ``rst_ring_n`` must each be held
low for at least 200 ns, four ``clk_ring`` periods. The bound is set by
``rst_core_n``, because the ring slave must see it and clear its request
toggle before the core leaves reset:

.. list-table::
   :header-rows: 1

   * - step
     - time, at most
   * - ``rst_core_n`` reaches the synchronizer on ``clk_ring``
     - 7.3 ns
   * - its first stage samples the low level
     - 50 ns
   * - its second stage
     - 50 ns
   * - the request toggle is cleared
     - 50 ns
   * - the cleared toggle reaches the synchronizer on ``clk_core``
     - 7.3 ns
   * - total
     - 164.6 ns

The 7.3 ns steps are the crossing limit of the timing constraints, and a
first stage that goes metastable is covered by its full period. Rounding up
to four periods leaves 35 ns of margin. For ``rst_ring_n`` the core end needs
7.3 ns and three ``clk_core`` periods, about 30 ns, and the same 200 ns
applies to keep one rule. The other domain's clock must run during the
pulse, since the other end sees the reset only through its synchronizer. A
shorter pulse, or one during which the other clock is stopped, is
outside this specification. The other end can then miss the reset or see it
only after the release, so the core can perform the last access again or an
access that was never requested, and a pending request can complete without
``0x02``. Both resets held low together for 200 ns bring the handshake back
to idle.

In ``test_mode`` the raw reset ports drive the flip-flops directly, without
the synchronizers, so the logic enters and leaves reset with the port.
Either port then clears both ends of the register handshake directly, and
the 200 ns minimum does not apply.

``rst_core_n`` asserted:

* ``pcs_rx_*`` is ignored, ``pcs_tx_valid`` is low.
* Every master holds tvalid low and every slave holds tready low. Buffered
  data is lost.
* Every register and counter of the core returns to its reset value, and
  both slot-table banks are cleared.
* A ring request completes with status ``0x02``, from the edge given
  below.
* After release, the sequence numbers are unknown until the restart
  exchange (see Restart).

``rst_ring_n`` asserted:

* ``ring_out_valid`` is low and ``ring_in`` is ignored.
* A pending request is abandoned without a response. The core performs it
  at most once, and not at all if it sees the reset first.
* Core traffic runs on.

The ring slave sees ``rst_core_n`` through its synchronizer on ``clk_ring``.
For a request whose command byte arrives before the third rising edge of
``clk_ring`` after ``rst_core_n`` is released, the status depends on the
rising edge of ``clk_ring`` on which the status byte leaves, counted from the
fall of ``rst_core_n``:

.. list-table::
   :header-rows: 1

   * - status byte on edge
     - status
   * - 1 to 3
     - as without the reset
   * - 4
     - ``0x02`` if ``rst_core_n`` fell at least 8 ns before edge 1, else
       either
   * - 5 or later
     - ``0x02``

A request whose command byte arrives after the fall and before that third
edge after the release therefore completes with ``0x02``. From that edge on,
requests are performed.

The core sees ``rst_ring_n`` through its synchronizer on ``clk_core``, two or
three core cycles after the port changes. It drops every access that it has
not performed by then, and it takes requests again long before the ring
slave leaves reset.

Registers
---------

Registers are 32 bits wide, at word addresses 0x00 to 0xFF. Bits not
listed read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x504B5401
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``SWAP``: write 1 requests a swap, reads 1 while it is pending.
       bit 1 ``SEQ_LOAD``: write 1 loads ``SEQ_INIT``, reads 0
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 swap pending, bit 1 active bank, bit 2 next-send number known,
       bit 3 expected number known (bits 2 and 3 are set together),
       bits 14:8 outstanding containers,
       bits 23:16 ``next``, bits 31:24 expected number (both zero while
       bits 2 and 3 are zero)
   * - 0x03
     - ``SEQ_INIT``
     - RW
     - 0
     - bits 7:0 next-send number, bits 15:8 expected number
   * - 0x04
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x0800
     - bits 15:0 replay timeout in core cycles, at least 16
   * - 0x05
     - ``UP_SCHEDULE``
     - RW
     - 0xFFFFFFFF
     - two bits a slot, slot 0 in bits 1:0
   * - 0x20 to 0x2E
     - counters
     - R, clear on read
     - 0
     - bits 15:0, saturating at 0xFFFF
   * - 0x40 to 0x7F
     - ``SHADOW_SLOT[i]``
     - RW
     - 0
     - bits 3:0 shadow entry of slot ``i``
   * - 0x80 to 0xBF
     - ``ACTIVE_SLOT[i]``
     - R
     - 0
     - bits 3:0 active entry of slot ``i``

A write to ``REPLAY_TIMEOUT`` below 16 stores 16.

A container meets the counters as follows. Every container counts once in
``RX_GOOD`` or ``RX_CRC_ERROR``. A container that is not a link container
counts in ``RX_UNMAPPED`` or ``RX_SLOT_DROP`` by its slot as decoded, and in
its stream's ``*_OVERFLOW`` if it found its buffer full, whatever its CRC.
The control and Ethernet counters follow from the rules of their streams.

Counters:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x20
     - ``RX_GOOD``
     - containers with a good CRC
   * - 0x21
     - ``RX_CRC_ERROR``
     - containers with a failed CRC
   * - 0x22
     - ``RX_UNMAPPED``
     - containers on an unmapped slot
   * - 0x23
     - ``RX_SLOT_DROP``
     - containers on a slot with the drop flag
   * - 0x24
     - ``VID0_OVERFLOW``
     - video 0 containers dropped for a full buffer
   * - 0x25
     - ``VID1_OVERFLOW``
     - video 1 containers dropped for a full buffer
   * - 0x26
     - ``ETH_OVERFLOW``
     - Ethernet containers dropped for a full buffer
   * - 0x27
     - ``CTL_OVERFLOW``
     - control containers dropped for a full buffer
   * - 0x28
     - ``ETH_FRAME_DROP``
     - Ethernet frames discarded
   * - 0x29
     - ``CTL_DUPLICATE``
     - duplicate control containers
   * - 0x2A
     - ``CTL_NAK``
     - NAKs that became owed
   * - 0x2B
     - ``ACK_IGNORED``
     - acknowledge fields out of range
   * - 0x2C
     - ``REPLAY_RETRANSMIT``
     - control containers sent again
   * - 0x2D
     - ``REPLAY_TIMEOUT_COUNT``
     - replay timeouts
   * - 0x2E
     - ``TX_CONTAINERS``
     - upstream containers sent, acknowledge-only and link included

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - slot-table swap and a shadow write in the same cycle
     - the write lands in the bank that becomes active
   * - ACK, NAK and timeout in one cycle
     - a container carries ACK or NAK, never both (NAK wins). An
       acknowledge that moves ``base`` or starts a retransmission restarts
       the timer, so the timeout of that cycle is dropped. An ignored
       acknowledge leaves the timeout to act
   * - a copy and a transmission read on one replay macro
     - the transmission read wins and the copy waits a cycle
   * - a write and a read of one address in a two-port buffer
     - cannot happen: a read follows the write pointer, which moves after the
       write, and a slot is released to the writer after its last read
   * - a ring access during each reset and in the first cycle after it
     - see Reset: during ``rst_core_n`` status ``0x02``; during
       ``rst_ring_n`` ignored; on the first transfer cycle after either
       release (the third ``clk_ring`` edge) the access is performed
       normally
   * - a counter increment and a read of that counter in the same cycle
     - the read returns the old value and the counter becomes 1
   * - ``CONTROL.SEQ_LOAD`` and an acknowledge in the same cycle
     - the load wins and the acknowledge is ignored
   * - ``CONTROL.SEQ_LOAD`` and a control container's check in the same cycle
     - the container is judged by the numbers before the load, and the
       numbers after the cycle are those of ``SEQ_INIT``
   * - ``CONTROL.SEQ_LOAD`` and a good answer in the same cycle
     - the load wins and the answer is ignored
   * - a good answer and a control container's check or an acknowledge in
       the same cycle
     - the container and the acknowledge are ignored, since they are judged
       in the waiting state
   * - a good request and the issue of a link header in the same cycle
     - the answer stays owed and goes in a later link container
   * - ``CONTROL.SWAP`` written in the cycle of a word with ``pcs_rx_sof``
     - the swap takes effect at the next superframe start
   * - a write and a read of one upstream ingress macro in the same cycle
     - the read wins, the write waits and ``*_up_tready`` can fall (see
       Upstream ingress)
   * - a NAK or timeout while a container is on ``pcs_tx``
     - the container completes, and the retransmission follows it
   * - NAK of ``base`` and a timeout in the same cycle
     - one retransmission from ``base``, counted once in
       ``REPLAY_RETRANSMIT`` for each container and not in
       ``REPLAY_TIMEOUT_COUNT``
   * - a control container's check and an upstream header in the same cycle
     - the header carries the acknowledge from before the check
   * - the beat that ends a control container taken on ``ctl_dn``, and an
       upstream header first offered on ``pcs_tx`` in the same cycle or in
       the two cycles after it
     - the header carries the acknowledge from before that container. A
       header first offered from the third cycle on carries the new one
