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
``clk_core``. Every input is registered at its edge and every output leaves a
register.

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
``pcs_rx_sof`` is asserted only between containers; a superframe start inside
a container is outside this specification.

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
   * - 15:14
     -
     - reserved, ignored
   * - 23:16
     - seq
     - sequence number of a control container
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
     - sequence number of the acknowledge
   * - 63:40
     -
     - reserved, ignored

A container has ``ceil((count + 1) / 8)`` payload words. The trailer word
follows the last payload word and carries the CRC-32 in bits 31:0. Its bits
63:32 are ignored.

Slot table
----------

The slot table has two banks of 64 entries. One bank is active and is used
for every header's lookup. The other is the shadow bank, which the register
ring writes and reads. A swap, requested by writing 1 to ``CONTROL.SWAP``,
exchanges the banks at the next word with ``pcs_rx_sof``, so the first
container of that superframe already uses the new bank. A shadow write in the
cycle of the swap is written into the bank that becomes active. After a swap
the shadow bank holds the table that was active before.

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
and counted in ``RX_SLOT_DROP``. Neither affects any stream. Their payload
words are still consumed, so the next header is found.

Acknowledge field
-----------------

The acknowledge field of every container whose CRC passes is used, whatever
its slot, stream or buffer state. ``nak`` takes precedence over ``ack``. The
field of a container whose CRC fails is ignored.

Downstream streams
------------------

Each stream has a buffer of 32 container slots of 64 bytes. A container on a
full buffer is dropped whole and counted in the stream's ``*_OVERFLOW``
counter. The buffer of a video stream accepts at most 31 containers, since
one descriptor entry is kept in reserve for a closing null beat.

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
``first`` while a frame is open starts a new frame; the open frame ends with
the last beat already delivered and without tlast.

Latency: with the stream's buffer empty and its sink ready, the first payload
word of a video container is on the video port with tvalid high 8 cycles
after its header was on ``pcs_rx_data`` (header in cycle 0, payload word in
cycle 8). An idle cycle inside the container adds one cycle.

Ethernet
~~~~~~~~

Ethernet is store-and-forward per frame. A frame is delivered only when all
of its containers, from ``first`` to ``last``, passed their CRC, were not
dropped, and its length is at most 1,920 bytes (30 containers). Otherwise the
whole frame is discarded and counted once in ``ETH_FRAME_DROP``. A container
without ``first`` outside a frame is discarded and counted the same way. A
container with ``first`` inside a frame discards the open frame and starts a
new one. Two frames of 1,920 bytes back to back are both delivered when the
sink is ready.

Control
~~~~~~~

A control container is delivered on ``ctl_dn`` only if its CRC passes, its
buffer had room, and its ``seq`` is the next expected number. Delivery starts
after the trailer has been checked. The expected number then advances by one
(modulo 256).

* A container whose ``seq`` lies behind the expected number (serial-number
  arithmetic, within 128 before it) is a duplicate. It is dropped, counted in
  ``CTL_DUPLICATE``, and the block acknowledges ``expected - 1`` again.
* A container whose ``seq`` lies ahead of the expected number is a gap. It is
  dropped and the block sends a NAK for the expected number.
* A control container whose CRC fails, or that is dropped for a full buffer,
  is not received. The expected number stays and the block sends a NAK for it.

Each NAK sent is counted in ``CTL_NAK``.

After ``rst_core_n`` the expected number is unknown. The first control
container with a good CRC sets it to its own ``seq`` and is delivered. Until
then the block sends no acknowledge.

Upstream framing
----------------

The block sends upstream containers as 32-bit words with ``pcs_tx_valid``.
A word is taken in a cycle in which ``pcs_tx_valid`` and ``pcs_tx_ready`` are
both high. ``pcs_tx_valid`` can be low between any two words. A container is
a header word, 0 to 16 payload words and a CRC word.

Upstream header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 Ethernet, 1 control, 2 acknowledge only
   * - 7:2
     - count
     - payload byte count minus 1, zero for acknowledge only
   * - 8
     - first
     - first fragment of a frame or message
   * - 9
     - last
     - last fragment
   * - 10
     - ack
     - acknowledge valid
   * - 11
     - nak
     - negative acknowledge valid (``ack`` is then zero)
   * - 19:12
     - seq
     - sequence number of a control container, zero otherwise
   * - 27:20
     - ackseq
     - sequence number of the acknowledge
   * - 31:28
     - slot
     - schedule slot that sent the container

An Ethernet or control container has ``ceil((count + 1) / 4)`` payload
words. An acknowledge-only container has none. The CRC word is the CRC-32 of
the header and payload words.

Upstream ingress
~~~~~~~~~~~~~~~~

``eth_up`` and ``ctl_up`` take frames (Ethernet) and messages (control) of
any length. tkeep must be all ones except on the tlast beat, whose valid bytes
start at byte 0. Each is cut into containers of 64 bytes, the last one
shorter, with ``first`` on the first and ``last`` on the last. A container is
sent only when it is complete in the ingress buffer. tready falls when the
ingress buffer is full (Ethernet 2,048 bytes, control 16 containers).

Schedule
~~~~~~~~

The scheduler steps through 16 slots, one for each container that it sends.
``UP_SCHEDULE`` gives each slot's use: 0 skip, 1 control only, 2 Ethernet
only, 3 control first, else Ethernet. A slot whose streams have no complete
container is skipped without sending. When the block owes the far end an
acknowledge (a new acknowledge number or a NAK) and no container is ready, it
sends an acknowledge-only container.

Every upstream header carries the block's current acknowledge: ``ack`` with
``expected - 1``, or ``nak`` with ``expected`` while a NAK is owed. A NAK is
owed from the event that causes it until a header has carried it.

Replay
------

The replay protocol is go-back-N with cumulative acknowledge. Upstream
control container ``n`` (8-bit sequence number) is copied into replay slot
``n mod 64`` before its first transmission, and every transmission, first or
repeated, is read from there. At most ``REPLAY_WINDOW`` containers are
outstanding (sent and not acknowledged). The outstanding range is ``base`` to
``next - 1``.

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
  ``REPLAY_TIMEOUT_COUNT`` counts one.

Every retransmitted container is counted in ``REPLAY_RETRANSMIT``. A
retransmitted container is bit-equal to its first transmission except for
the acknowledge field, the slot number and so its CRC.

After ``rst_core_n`` the next-send number is unknown, and the block sends no
control container until the first acknowledge field with a good CRC: an ACK
of ``a`` sets ``base`` and ``next`` to ``a + 1``, a NAK of ``n`` sets them to
``n``. Control messages wait in the ingress buffer meanwhile. Writing
``CONTROL.SEQ_LOAD`` loads both numbers from ``SEQ_INIT`` and marks them
known, which serves link bring-up when both ends were reset together.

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

While the slave is idle, a byte that is not a command is ignored. Bytes that
arrive after a command and before the last byte of its response are taken as
that request's bytes while it still needs them and are ignored after that.

Every access to a register is performed exactly once or not at all: an access
that completes with status ``0x02`` was not performed.

Reset
-----

Each reset is asserted asynchronously and released through two flip-flop
stages of its own clock. The logic behind it leaves reset after the second
rising edge of its clock following the release, and the first transfer taken
is on the third rising edge.

``rst_core_n`` asserted:

* ``pcs_rx_*`` is ignored, ``pcs_tx_valid`` is low.
* Every master holds tvalid low and every slave holds tready low. Buffered
  data is lost.
* Every register and counter of the core returns to its reset value, and
  both slot-table banks are cleared.
* A ring request completes with status ``0x02``. A request that was pending
  when the reset began completes with ``0x02``.
* After release, the sequence numbers are unknown (see Replay and Control).

``rst_ring_n`` asserted:

* ``ring_out_valid`` is low and ``ring_in`` is ignored.
* A pending request is abandoned without a response. The core performs it
  at most once.
* Core traffic runs on.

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
       bit 3 expected number known, bits 14:8 outstanding containers,
       bits 23:16 ``next``, bits 31:24 expected number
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
     - NAKs owed to the far end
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
     - upstream containers sent, acknowledge-only included

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - slot-table swap and a shadow write in the same cycle
     - the write lands in the bank that becomes active
   * - ACK, NAK and timeout in one cycle
     - a container carries ACK or NAK, never both (NAK wins). A NAK or ACK
       that moves ``base`` restarts the timer, so the timeout of that cycle
       is dropped. An ignored acknowledge leaves the timeout to act
   * - a copy and a transmission read on one replay macro
     - the transmission read wins and the copy waits a cycle
   * - a write and a read of one address in a two-port buffer
     - cannot happen: a read follows the write pointer, which moves after the
       write, and a slot is released to the writer after its last read
   * - a ring access during each reset and in the first cycle after it
     - see Reset: during ``rst_core_n`` status ``0x02``; during
       ``rst_ring_n`` ignored; on the first transfer cycle after either
       release the access is performed normally
   * - a counter increment and a read of that counter in the same cycle
     - the read returns the old value and the counter becomes 1
   * - ``CONTROL.SEQ_LOAD`` and an acknowledge in the same cycle
     - the load wins and the acknowledge is ignored
   * - a control container's commit and an upstream header in the same cycle
     - the header carries the acknowledge from before the commit
