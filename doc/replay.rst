Control replay
==============

Upstream control containers are protected by go-back-N with a cumulative
acknowledge. ``pkt_up`` takes control messages on ``ctl_up`` into its ingress
macro and cuts them into containers of up to 64 bytes. ``pkt_replay`` gives
each container its 8-bit sequence number, copies it into a slot of the replay
store and keeps it there until the far end acknowledges it. Every
transmission, first or repeated, is read from the replay store. The same unit
tracks the sequence numbers of received control containers and supplies the
acknowledge that every upstream header carries.

The rules seen at the ports are those of the interface document (Replay,
Restart, Control, Upstream framing and Reset). One detail, the cycle in which
``REPLAY_RETRANSMIT`` counts, departs from it and is listed under Decisions. This document gives the implementation, the two
Murphi models, what they found and the decisions taken.

Window
------

``pkt_replay`` keeps its window in internal numbers, which are the numbers on
the link plus an offset. The offset is zero after a core reset and changes
only with ``CONTROL.SEQ_LOAD`` (see Core reset). Container ``n`` in internal
numbers is held in slot ``n mod 64``, that is in macro ``n mod 4`` at rows
``(n mod 64) / 4``.

Five numbers describe the window. ``base`` is the oldest container not yet
acknowledged, ``next`` the next container to be sent for the first time and
``send`` the next container to be sent (``send`` lies behind ``next`` while a
retransmission runs). ``fill`` is the next container whose copy completes and
``copy`` the container being read from the ingress buffer. They stay in the
order ``base``, ``send``, ``next``, ``fill``, ``copy``. The status field of
outstanding containers is ``next - base``.

A container is sent for the first time only while ``send - base`` is below
``REPLAY_WINDOW``, so at most ``REPLAY_WINDOW`` containers are outstanding. The
copy limit is one container more, ``REPLAY_WINDOW + 1``, for windows below
64, and 64 for a window of 64: a container is copied only while ``copy -
base`` is below the limit, as the interface document has it. The slot of the
container one beyond the window is never outstanding for windows below 64, so
a copy never overwrites an outstanding container. The extra container lets the copy that an acknowledge
makes possible finish before that acknowledge opens the window for it (see
Pace).

The window has one entry for each container up to the copy limit. An entry
holds a valid flag, the container's internal number, its byte count and its
first and last flags. Entries are allocated in circular order when a copy
completes, so any window size from 16 to 64 can be built, not only powers of
two. The contents of an entry are loaded only at allocation, on a clock of
their own (``pkt_clock_gate``, test enable on ``scan_en``). That clock is held
open while the reset is asserted, so that the contents clear also in a
simulation that starts in reset. The valid flags are not gated.

An acknowledge field with a good CRC is taken in one cycle. Its number is
first converted to an internal number by adding the offset.

* ACK ``a`` is in range when ``a + 1 - base <= next - base`` (8-bit
  arithmetic). Every valid entry whose number lies in the half-space at or
  before ``a`` (``a - n`` below 128) is released, ``base`` becomes ``a + 1``,
  and ``send`` moves up to ``a + 1`` if it was behind.
* NAK ``n`` is in range when ``n - base <= next - base``. Every valid entry
  before ``n`` is released and ``base`` and ``send`` become ``n``.
* Anything else is ignored and counted in ``ACK_IGNORED``.

The compare runs against every entry at once. Release, ``base``, ``send``
and the timer are all written at the end of the same cycle.

The timer runs while ``next`` differs from ``base``. It is cleared when
``base`` moves, when a NAK starts a retransmission, when a timeout fires and
while nothing is outstanding. It expires when it reaches ``REPLAY_TIMEOUT - 1``
or more, compared with the register value of the same cycle, so a value
written at or below the running count expires at once. A timeout sets
``send`` to ``base`` and is dropped in a cycle whose acknowledge moves
``base`` or starts a retransmission.

Copy and transmission
---------------------

The copy reads the head container of the control ingress buffer one word a
cycle, also while that container is still arriving. ``pkt_up`` reports with
``copy_avail`` whether the next word of the head container can be requested,
and gives the container's byte count once it is complete (63 before). A word
is requested when it is available, the next-send number is known, ``copy -
base`` is below the copy limit and the copy is not held off (see below). The
request of a container's last word pops and frees the container in the
ingress buffer (``copy_done``) and advances ``copy``. The copy of the
following container can begin in the next cycle, while the last words of the
one before are still on their way to the macro.

In ``pkt_up`` a request for a word already in the ingress macro is a macro
read, and the ingress write waits that cycle. A request for the word written
in the cycle before takes it from the write register instead and passes it
through three registers, so that a copy can trail the ingress one word behind
without stopping it. Either way the word is on ``copy_rd_data`` three cycles
after the request.

``pkt_replay`` offers the container at ``send`` to ``pkt_up``. The offer is
formed from the registers of the cycle: it is valid when the next-send number
is known, ``send`` differs from ``fill`` (the container is copied), ``send -
base`` is below ``REPLAY_WINDOW`` and no load is written in the cycle. Its
count and flags are found by comparing ``send`` with every valid entry. Since
nothing in it is held from an earlier cycle, an offer is never stale. A start
(``tx_start``) advances ``send``, and also ``next`` when ``send`` equalled
``next``.

``pkt_up`` then issues one read request a word. Each request spends two
cycles in delay registers inside ``pkt_replay`` before it loads the macro's
inputs. A copy requested in the cycle of a read request therefore reaches the
macros in the same cycle as that read, and the request sees both:

.. list-table:: One copy word and one transmission read requested in cycle 0
   :header-rows: 1

   * - cycle
     - copy
     - transmission read
   * - 0
     - ``copy_rd_en`` decided against the read request of this cycle
     - request in ``pkt_up`` stage 1 (``tx_rd_en``)
   * - 1
     - ingress macro operation, or the word in the write register
     - first delay register
   * - 2
     - ingress access, captured at the end (or second bypass register)
     - second delay register, replay macro inputs loaded at the end
   * - 3
     - replay macro write, data from ``copy_rd_data``
     - replay macro read
   * - 4
     - entry valid if it was the last word
     - replay access, captured at the end
   * - 5
     -
     - ``tx_rd_data`` from the capture register, word selected in ``pkt_up``

A transmission read on the copy's macro wins and the copy waits a cycle. A
copy also waits while its slot is the slot of the container being
transmitted and that transmission still has reads to request. This can only
happen for windows of 32 and above, where an acknowledge can release the
container being sent and let the copy of the container 64 numbers later into
its slot (counterexample P1 below).

Pace
~~~~

Container ``n + 1`` lies in another macro than container ``n``, so its copy
runs during the transmission of ``n``. With acknowledges returned at once and
``pcs_tx`` always ready, a 64-byte control container leaves every 18 cycles,
also while ``ctl_up`` delivers the messages at full rate, since a copy that
trails the ingress one word behind, without a backlog, costs no macro cycle.

With a round trip of ``r`` containers, as the interface document defines it
(Replay), the copy of a container may start once the acknowledge that brings
it below the copy limit arrives. For windows below 64 that acknowledge comes
one container before the one that opens the window, so round trips up to
``REPLAY_WINDOW`` containers run at full pace. For a window of 64 the store
holds no spare slot and full pace needs round trips of at most 63 containers.

Receive side
------------

``ctl_rx_accept`` is formed in the cycle of ``ctl_rx_done`` from the
registered expected number. A good container with the expected number is in
sequence, and the expected number advances. It is accepted into the control
buffer, unless the block still waits for the start of a message after a core
reset (see Core reset). A good container whose ``seq - expected`` is 128 to
255 is a duplicate: it is counted in ``CTL_DUPLICATE`` and an acknowledge is
owed. A good container whose ``seq - expected`` is 1 to 127, a container with
a bad CRC and one dropped for a full buffer make a NAK owed, unless a NAK
already became owed at the same expected number. ``CTL_NAK`` counts each NAK
that becomes owed. An owed NAK, and the record that one was owed, are dropped
when the expected number advances. The expected number follows acceptance,
not delivery, and ``STATUS`` bits 31:24 show it.

A control container is acknowledged only once it has left on ``ctl_dn``,
because a core reset clears the control buffer. ``held_q`` counts the
accepted containers whose last beat has not yet been taken on ``ctl_dn``,
written ``w`` below. It rises with ``ctl_rx_accept`` and falls with
``ctl_delivered``, which ``pkt_egress`` pulses in the cycle after the beat
that ends a control container was taken. Each ``ctl_delivered`` pulse makes an
acknowledge owed, and nothing is owed at acceptance. The ACK number,
``expected - 1 - w``, is kept in ``delivered_q`` so that the header path
holds no subtractor. An answer and ``CONTROL.SEQ_LOAD`` load it, and it
steps by one with each ``ctl_delivered`` pulse and each discarded container.
An assertion compares it with the expected number and ``held_q`` in every
cycle while the numbers are known.

An owed NAK is carried only while ``w`` is zero, since a NAK of the expected
number would report the waiting containers as received. Until then headers
carry the ACK, ``ack_owed`` does not rise for the NAK, so no
acknowledge-only container is sent for it, and ``ack_taken`` leaves it owed.
If the expected number advances first, the NAK is dropped as above.

.. list-table:: Acknowledge fields of a header
   :header-rows: 1

   * - state
     - field
     - number
   * - expected number unknown
     - neither
     -
   * - NAK owed and ``w`` zero
     - ``nak``
     - expected number
   * - otherwise
     - ``ack``
     - ``expected - 1 - w`` (``delivered_q``)

The fields are combinational from registers. ``pkt_up`` takes them in the
cycle at whose end a header is loaded into its output register and pulses
``ack_taken`` in that cycle. The header is offered on ``pcs_tx`` from the
next cycle. The pulse clears what was owed unless a new event of the same
cycle owes it again. Because ``ctl_delivered`` follows the beat on ``ctl_dn``
by one cycle and ``delivered_q`` takes it at the end of that cycle, the new
ACK is carried by headers first offered from the third cycle after the beat.

Core reset
----------

After ``rst_core_n`` both numbers are unknown (``tx_known`` and
``rx_known`` low, always set together) and the block is quiet for
``REPLAY_TIMEOUT`` cycles, counted on the replay timer (2,048 cycles with the
register's reset value). While quiet, acknowledge fields, control containers,
requests and answers are ignored without being counted, and nothing is owed
to the far end. At the end of the quiet time a request becomes owed and the
block waits. The timer runs on, since nothing is outstanding, and each expiry
makes a request owed again.

While waiting, acknowledge fields and control containers are still ignored
(``ctl_rx_accept`` stays low). A good answer from ``pkt_rx`` sets ``base``,
``send``, ``next``, ``fill`` and ``copy`` to the answer's ``ackseq``, the
expected number to its ``seq``, and both known flags. A good request sets the
known flags and leaves the numbers at their reset values, which nothing can
change while they are unknown. Either ends the owed request. A good request
makes an answer owed in every state except quiet. An acknowledge or control
container judged in the cycle of the answer is ignored, since the flags are
still low in that cycle. The control buffer is cleared by the same reset, so
``w`` is zero when the numbers become known.

The receive side also waits for the start of a message after ``rst_core_n``
(``await_first_q``). The sink on ``ctl_dn`` shares the reset and has dropped
the part it held of any message that the reset cut, so the containers that
continue such a message must not reach it. Until a container with ``first``
(``ctl_rx_first`` from ``pkt_reasm``) arrives in sequence, a good in-sequence
container without ``first`` is discarded. ``ctl_rx_accept`` stays low and
nothing reaches ``ctl_dn``, while the expected number and ``delivered_q``
advance and an acknowledge is owed, as for a container delivered at once. Only
``RX_GOOD`` counts it. The first in-sequence container with ``first`` is
accepted and ends the wait. Only the reset starts the wait, and
``CONTROL.SEQ_LOAD`` does not end it, also when it is written while the block
is still quiet or waiting.

``pkt_up`` sends an owed request or answer as a link container at its next
header issue, ahead of control, Ethernet and acknowledge-only containers, and
pulses ``link_taken``, which clears what was owed. An owed answer is offered
to ``pkt_up`` (``link_answer``) only while ``w`` is zero when its header is
issued. Until then the answer stays owed and other containers go out as
usual, so a sink that holds ``ctl_dn_tready`` low delays the answer. The
answer's numbers, ``base`` minus the number offset and the expected number,
are filled in when the header enters the output register, where the
acknowledge of other headers is filled in, so they do not travel through the
pipeline. A control container accepted between the issue and that cycle is
therefore counted in the answer's expected number before it is delivered
(RV-09). A link header does not take the acknowledge fields and does not
clear an owed acknowledge.

The quiet time answers counterexample M4 (and M1, M2 of the earlier learning
rule). Containers, acknowledge fields and answers that were on the link when
the block was reset still arrive after the reset, and taking one of them gives
numbers that the far end has already moved past. ``REPLAY_TIMEOUT`` must
therefore be longer than the time a container and its reply can spend on the
link in both directions together, which the replay timeout needs anyway. The
same bound lets the model treat repeated requests as spaced by more than a
round trip.

Across a core reset of either end the following holds, and the messages
model checks it:

* A message still held by the end that was reset (ingress buffer and replay
  store) is lost, and one that the other end delivered before stays
  delivered. Messages taken after the reset are delivered in order, each
  exactly once, and after every message from before the reset that the other
  end delivers.
* Every message that the end which was reset had not acknowledged, whether
  it was delivered or still waited in the control buffer, is sent again in
  order from the sender's ``base``. Those that had been delivered are
  delivered again. Nothing is skipped, apart from the discard of a cut
  message described above, which the model leaves out.
* No container is released by either end before it was delivered, which at
  the block means that its last beat was taken on ``ctl_dn``.

``CONTROL.SEQ_LOAD`` ends the quiet and waiting states, drops an owed request,
keeps an owed answer and marks both numbers known. It sets the offset so that
``next`` takes the number of ``SEQ_INIT`` and moves ``base`` and ``send`` to
``next``. The outstanding containers are released through the acknowledge
compare, which empties the window. Containers copied and not yet sent, and a
copy under way, keep their slots and entries and go out with the numbers that
follow the loaded one, so no message in the block is lost. A container whose
header was issued before the load completes with its old number. The expected
number is loaded, an owed NAK is dropped and an acknowledge is owed so that
the far end sees the new expected number. Containers waiting for ``ctl_dn``
stay in the buffer and still count in ``w``, so the ACK becomes the loaded
expected number minus one minus ``w`` and steps up as they leave. A control
container checked in the cycle of the load is judged against the numbers from
before it, and its duplicate or NAK is counted. If it is accepted, it enters
the buffer and counts in ``w``.

Connections between ``pkt_up`` and ``pkt_replay``
--------------------------------------------------

All signals are on ``clk_core``. "From registers" means the signal is formed
from registers of the sending unit, without an input of the same cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``copy_avail``
     - ``pkt_up``
     - from registers: the next word of the head control container can be
       requested (the container is complete and the word lies within it, or
       the word was written in an earlier cycle). ``pkt_up`` follows the
       word requested next from ``copy_rd_en`` and ``copy_rd_word``
   * - ``copy_count[5:0]``, ``copy_first``, ``copy_last``
     - ``pkt_up``
     - from registers: byte count minus one of the head container, 63 while
       it is still arriving, and its flags, valid once it is complete
   * - ``copy_rd_en``, ``copy_rd_word[3:0]``
     - ``pkt_replay``
     - combinational: request this word of the head container; a macro read
       makes the ingress write wait
   * - ``copy_rd_data[31:0]``
     - ``pkt_up``
     - ingress capture register or bypass register, three cycles after the
       request; drives the data inputs of all four replay macros
   * - ``copy_done``
     - ``pkt_replay``
     - combinational: the head container's last word is requested; pop and
       free it
   * - ``offer_valid``, ``offer_seq[7:0]``, ``offer_count[5:0]``,
       ``offer_first``, ``offer_last``
     - ``pkt_replay``
     - from registers and ``seq_load``: the control container that may be
       started, its number on the link, count and flags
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
     - from registers: the acknowledge for a header that enters the output
       register in this cycle
   * - ``ack_owed``
     - ``pkt_replay``
     - from registers: an acknowledge is owed, or a NAK is owed and ``w`` is
       zero
   * - ``ack_taken``
     - ``pkt_up``
     - pulse, combinational: a header that is not a link header enters the
       output register and carries the fields above
   * - ``link_request``, ``link_answer``, ``link_base[7:0]``,
       ``link_expect[7:0]``
     - ``pkt_replay``
     - from registers: a request is owed, or an answer is owed and ``w`` is
       zero, and the numbers for an answer (``base`` on the link and the
       expected number), used when the answer's header enters the output
       register
   * - ``link_taken``
     - ``pkt_up``
     - pulse, combinational: a link header is issued into the pipeline and
       carries the fields above

Upstream builder
----------------

``pkt_up`` has one ingress unit (``pkt_up_ingress``) for each slave. It takes
beats into a two-beat buffer behind a registered ``tready`` and writes them
into a ring of words. It cuts the stream into containers of 16 words or at
``tlast`` and keeps a descriptor (count, first, last) for each container, on
gated clocks that are held open in reset. A container's words follow the
words of the container before it, so a descriptor needs no address.

.. list-table::
   :header-rows: 1

   * - ingress
     - ring
     - macros
     - descriptors
   * - Ethernet
     - 512 words (2,048 bytes)
     - 2, word address bit 0 selects the macro
     - 64
   * - control
     - 256 words
     - 1
     - 16

A beat is written while the ring has a free word and a descriptor is free for
its container. ``tready`` is low during reset and while the two-beat buffer is
full, so the port takes two beats beyond a full ring. A short container takes
only the words it needs, so the Ethernet ring fills all 512 words whatever
the frame lengths, as long as its containers average 8 words (32 bytes) or
more. Smaller containers fill the 64 descriptors first. A ``tlast`` beat counts its bytes from byte
0 up to its highest kept byte, and at least one byte when ``tkeep`` is zero.
Bytes above that count are written as zero.

A read wins over an ingress write on the same macro: an Ethernet read of the
upstream pipeline on its macro, and a copy read on the control macro. The
write waits that cycle and ``tready`` can fall (see the interface document,
Upstream ingress). An Ethernet container's words are freed when its CRC token
passes stage 4, after its last read. A control container is freed when the
copy requests its last word.

The sequencer issues at most one word a cycle into a six-stage pipeline. It
counts the words issued and not yet taken by the PCS and stops at nine, the
eight places of the output queue and the output register, so the queue never
overflows and a PCS that is always ready takes a word every cycle. Stage 1
carries the replay read request, stage 3 the Ethernet read request (macro
operation in stage 4), and in stage 6 the word is selected (header,
Ethernet capture register or ``tx_rd_data``) and written into the queue with
its kind. The CRC is formed where a word enters the output register. A header
takes the acknowledge fields of that cycle and starts the CRC, payload words
are folded in, and the CRC token is replaced by the inverted CRC. The header
is then first offered, and ``ack_taken`` and the ``TX_CONTAINERS`` event are
pulsed. ``pcs_tx_ready`` enables the output register directly, since a valid
and ready handshake cannot wait a cycle for it. Once ``pcs_tx_valid`` is high,
the register holds it and the word until ``pcs_tx_ready``.

The schedule is stepped once for every container sent and once for every slot
skipped, a skipped slot taking one cycle. An owed request or answer goes first
in any slot, as a link container of header and CRC word. A slot allowed
control (use 1 or 3) sends the offered control container. A slot allowed
Ethernet (use 2 or 3) sends a complete Ethernet container when no control
container goes. A slot with neither is skipped. An acknowledge-only container
is sent in the current slot, whatever its use, when an acknowledge is owed, no
container is ready for that slot and no header issued earlier is still
waiting to be offered, since that header will carry the acknowledge. Release
1.0 sends one only while no control or Ethernet container is ready at all, in
any slot (design review finding RV-11). A link
header waiting to be offered does not count, since it carries none.
``UP_SCHEDULE`` is read in every cycle, so a new value is used from the next
slot.

Murphi models
-------------

Both models are run by ``make model`` (rumur, 2 threads, C compiled with
``-O2 -mcx16``). Each verifier must report no error within 300 s, or the
target fails. Fields that a state does not use (empty channel places, free
store words, idle pipeline registers, numbers while unknown) are undefined
so that they do not multiply the states.

Messages model
~~~~~~~~~~~~~~

``model/replay_messages.m`` holds the block (near end) and the far end, which
follow the same rules. Each has a go-back-N sender, an in-order receiver and
the restart states quiet, waiting and known, and they are joined by one
channel each way. Every data and acknowledge-only container carries its
sender's acknowledge, and requests and answers carry none. A container is
lost, arrives with a bad CRC (the receiver may then owe a NAK) or arrives
intact, and channels keep their order. A receiver owes a NAK at most once for
each expected number and drops it when the number advances. Timeouts can fire
at any time while containers are outstanding. Either end can be reset, which
clears its numbers, window and anything owed, and the near end's receiver can
drop a good container for a full buffer. Either end can send an
acknowledge-only container at any time while one is owed, and the far end,
once known, also at any other time, standing for the video and Ethernet
containers that carry its acknowledge. A waiting end sends a request, and an
end that owes an answer sends it with its numbers of that moment. Each
message carries a tag from a counter, and the checker follows the tags that
each end should deliver next.

The near end puts each accepted container into a control buffer of two
places, and a rule of its own delivers the oldest one on ``ctl_dn`` and makes
an acknowledge owed. Its ACK is the expected number minus one minus the
containers held, and an owed NAK or answer waits while any is held. An
in-sequence container that finds both places taken is dropped as for a full
buffer, and a reset of the near end clears the buffer. The far end delivers
at acceptance. ``ACK_DELIVERED`` false gives the rule from before design
review finding RV-01, under which the near end acknowledges at acceptance
and holds neither a NAK nor an answer.

The model starts in two states: both ends known with numbers 0 (link up), and
both ends waiting with nothing on the link (cold start). After a reset an end
is quiet until no container sent before the reset, and no container sent in
reply to one, is left in either channel. A waiting end repeats its request
only once its last request and the answer to it have left the link, since the
request timer of ``REPLAY_TIMEOUT`` cycles outlasts a round trip.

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
     - modulo 16
   * - control buffer of the near end
     - 2 containers
   * - core resets
     - 2, of either end, at any time

With a window of half the sequence space, duplicates reach 2 behind the
expected number and gaps 1 ahead, so every number is met in both roles. This
is the smallest size at which numbers are reused while containers with the
same number are still on the link. Two resets give a reset of each end, also
while the other is quiet or waiting, and two resets of one end. Requests
collide at this size: in the cold start both ends can have a request on the
link at once. Only differences of tags matter, so after every delivery the
tags of the sending end are renumbered with the next one to be delivered at
0, which keeps the state count within the time limit.

Properties:

* A message that a state does not expect is an error: an acknowledge outside
  the outstanding range reaches a sender only through a fault, since channels
  keep their order and acknowledges only move forward.
* Ownership: a container is released only after the other end delivered its
  message (the near end on ``ctl_dn``), so no control container that its
  sender released is left undelivered.
* Data and order: each end delivers the tag it expects next, with the
  exceptions across a reset given under Core reset. A delivery that skips a
  message which was not lost to a reset of its sender is an error.
* Agreement: once both ends are known, nothing is on the link and no answer
  is owed, each end's expected number lies between the other end's ``base``
  and ``next``.
* A NAK is owed only while one has not yet been owed at the expected number.
* Progress (liveness): from every state a delivery can still be reached, also
  from the cold start. With the resets used up, no reset can restore
  progress.
* No deadlock (rumur's stuttering check).

Left out: both directions of control data in one run (each run carries data
one way and acknowledges both ways, and the two runs are made; both together
exceeded 100 million states in 31 minutes with the earlier learning rule),
the times of the quiet period and of the request timer (replaced by the
conditions above), ``CONTROL.SEQ_LOAD``, buffer occupancy beyond the two
places of the control buffer (a full-buffer drop is also a free choice), the
cycles between a beat on ``ctl_dn`` and the header that carries its ACK, and
the schedule, in place of which an acknowledge-only or link container may go
out even when a container is ready. Messages are whole, one to a container,
so the discard of a cut message after a core reset (design review finding
RV-02) is not in the model. The testbench covers it in its ``reset_control``
run, and every run checks that no message on ``ctl_dn`` continues without
its first container.

Pipeline model
~~~~~~~~~~~~~~

``model/replay_pipeline.m`` fires one rule a clock cycle and holds the window
numbers, the entries with their numbers and valid flags, the copy engine and
its three stages, the transmission read request and its two delay registers,
the macro operation registers and the store contents. The ingress buffer
always holds the copy's next word, so the copy runs whenever the copy limit
and the transmission reads let it. The upstream builder may stall in any
cycle, also in the middle of a container, and spends one cycle on the CRC
word. It starts the container at ``send`` as the offer of that cycle gives
it. In each cycle the far end may send an ACK of any number it has received,
a NAK of its expected number, or one of each kind out of range, and a
timeout may fire while containers are outstanding.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - sequence numbers
     - modulo 16
   * - store
     - 4 macros of 2 slots (8 slots), 2 words a container
   * - window and copy limit
     - 8 and 8 (run ``pipeline``), 7 and 8 (run ``pipeline_below``)
   * - pipeline
     - as in the table under Copy and transmission

A window equal to the store size stands for ``REPLAY_WINDOW`` = 64, and 8 of
16 numbers for the design's 64 of 256. The second run stands for a window
below 64, whose copy limit of one more fills the store. A container and the
one 4 later share a macro, the one 8 later a slot, and the one 16 later a
number. Every rule is unchanged when one constant is added to all numbers with
macros, slots and entries renumbered alike, so the model keeps every state
with ``base`` at 0.

Properties:

* Every word read for a transmission holds the container it was requested
  for, so a copy completes before the first transmission of its container.
* The builder starts only a container whose entry is valid.
* A transmission read and a copy write never meet on one macro.
* Copies complete in number order.
* After every cycle, the valid entries are exactly ``base`` to ``fill - 1``,
  which checks the compare against the arithmetic of ``base``.
* The numbers stay in order, ``copy`` within the copy limit and ``next``
  within the window.
* Progress (liveness): containers keep reaching the far end.

Left out: reset, the restart exchange and ``CONTROL.SEQ_LOAD``, the receive
side, byte counts and flags, the ingress running behind the copy, the bypass
of the word written in the cycle before, Ethernet and acknowledge-only
containers (builder stalls stand for them), the timer value, and the capture
and output stages. A word is checked at its macro read, so the far end can
acknowledge a container two cycles earlier than the hardware allows, which
only adds behaviour.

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
     - 1,917,935
     - 19,047,601
     - 67 s
     - no error
   * - messages, data downstream
     - 5,465,036
     - 59,430,469
     - 197 s
     - no error
   * - pipeline, window 8
     - 67,820
     - 1,816,793
     - 40 s
     - no error
   * - pipeline, window 7
     - 48,353
     - 1,234,680
     - 25 s
     - no error

Delivery on ``ctl_dn`` as a step of its own takes the downstream run from
2,857,186 to 5,465,036 states, and it now uses about two thirds of its 300 s.
The upstream run keeps its state count, because the near end receives no
control container in it.

Counterexamples
~~~~~~~~~~~~~~~

Each was found by the model with the named change and is answered by the
design as stated. Each is a test for the testbench. M1 and M2 were found
with the learning rule that the restart exchange replaced, in which the
first acknowledge field and the first control container after a reset set
the numbers. They still show why the quiet time is kept.

.. list-table::
   :header-rows: 1

   * - id
     - model and change
     - failing case
     - answer
   * - M1
     - messages with the learning rule, no quiet time
     - The near end sends container 0 and the far end's ACK 3 (expected 0)
       is on the link. The near end is reset and learns ``next`` = 0 from
       that ACK. Container 0 from before the reset is delivered and the far
       end acknowledges 0, which is outside the range (the model's error).
       With the interface document's rule of ignoring it, the stale ACK 0
       instead releases the new container 0, which the far end drops as a
       duplicate: a message is lost.
     - quiet time after reset
   * - M2
     - messages with the learning rule, no quiet time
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
   * - M4
     - messages, no quiet time (``QUIET_WAIT`` false)
     - Cold start. Both ends send a request. The far end takes the near
       end's request, becomes known with 0 and 0 and sends its answer (0,
       0). The near end takes the far end's request, becomes known with 0
       and 0, and sends control container 0, which the far end delivers, so
       it expects 1. The near end is reset, and the far end's answer from
       before the reset arrives while the near end waits. The near end takes
       ``next`` = 0 from it, so its next container 0 is a duplicate at the
       far end and its message is lost (the model's agreement check).
     - quiet time after reset, which lets the old answer pass
   * - M5
     - messages, data downstream, acknowledge at acceptance
       (``ACK_DELIVERED`` false)
     - The far end sends container 0. The near end accepts it into its
       control buffer and acknowledges it before it has left on ``ctl_dn``,
       and the far end releases it (the model's ownership check). With that
       check removed, the near end is reset while 0 is still in its buffer.
       The far end's answer after the reset sets the expected number to 1,
       so the message of 0 is never delivered (the model's data check).
     - acknowledge once delivered on ``ctl_dn``, an owed NAK and answer
       held while containers wait (design review finding RV-01)
   * - P1
     - pipeline (both runs), copy not held off the slot being read
     - A timeout moves ``send`` back to a container that the far end already
       has. In the cycle in which the builder starts it again, an ACK
       releases it, and the copy of the container 8 numbers later (64 in
       the design) begins in its slot. Its first word is written before the
       first read of the retransmission reaches the macro, so the
       retransmitted container carries a word of the later one.
     - a copy waits while its slot is being read
   * - P2
     - pipeline, copy not held off the read's macro
     - A copy write and a transmission read are scheduled on one macro.
     - the transmission read wins and the copy waits (design review finding
       DR-08); also an assertion in ``pkt_replay``

Decisions
---------

The first point departs from the interface document. The others fill in what
it leaves open or follow from the models.

* ``REPLAY_RETRANSMIT`` counts when the header of a container sent again is
  issued into the upstream pipeline, seven cycles or more before the header
  is offered on ``pcs_tx``, where the interface document counts it. Counting
  at the offer would need a further signal from ``pkt_up``.
* Copy limit of ``REPLAY_WINDOW + 1`` for windows below 64. With a limit of
  ``REPLAY_WINDOW`` a copy can only begin when the acknowledge that opens the
  window for its container arrives, and a round trip of ``REPLAY_WINDOW``
  containers ran at 35 cycles for each 64-byte container against 18 (scratch
  testbench, windows 16 and 32).
* The numbers are set after a core reset by an exchange of a request and an
  answer instead of being learned from the first acknowledge field and the
  first control container. Under the learning rule a control container lost
  to a CRC error just after the reset was skipped when the next one was
  learned, and a far end that had received nothing sent no acknowledge, so
  upstream control never started without ``CONTROL.SEQ_LOAD``. These faults
  were found by reading the rules, not by the model.
* Quiet time of ``REPLAY_TIMEOUT`` cycles after a core reset before any
  request, answer, acknowledge or control container is taken (M1, M2, M4).
* A waiting end that receives a request becomes known with its reset
  numbers. The model also passes without this rule, since both ends then
  take each other's answer of 0 and 0, and it is kept because it saves a
  round trip at a cold start.
* ``CONTROL.SEQ_LOAD`` is kept. It ends the quiet and waiting states and is
  not needed for bring-up.
* A control container is acknowledged once its last beat has been taken on
  ``ctl_dn``, not at acceptance, and an owed NAK and answer wait while
  accepted containers wait (M5). The ACK number is kept in a register that
  steps with each delivery, so the header path holds no subtractor.
* After a core reset, in-sequence control containers are discarded up to one
  with ``first``. Only the reset starts this, since ``CONTROL.SEQ_LOAD``
  leaves the sink on ``ctl_dn`` as it was.
* A copy waits while its slot is being read (P1).
* Replay read requests are delayed two cycles so that the copy request sees
  the read in the cycle of its macro operation.
* The copy trails the ingress and takes the word written in the cycle before
  from the write register, so that a stream on ``ctl_up`` costs one macro
  cycle a word.
* Entries are allocated in circular order and found by number, so
  ``REPLAY_WINDOW`` need not be a power of two.
* ``CTL_NAK`` counts each NAK that becomes owed. ``ACK_IGNORED`` counts only
  fields out of range while the next-send number is known, not those of the
  quiet or waiting state, of a link container or of a ``CONTROL.SEQ_LOAD``
  cycle.
* ``CONTROL.SEQ_LOAD`` renumbers instead of discarding: containers copied and
  not yet sent go out with the loaded numbers. After a load, a container's
  slot follows its internal number, not its number on the link.
* An acknowledge-only container goes out when nothing is ready for the
  current slot. Release 1.0 sent one only when no control or Ethernet
  container was ready in any slot, so that a schedule without a slot for a
  waiting stream held acknowledges back until a container went (design
  review finding RV-11). Release 1.1 can instead send an acknowledge-only
  container a few cycles ahead of a header that would have carried the same
  acknowledge, which costs the other stream one slot each time.
* The Ethernet ingress ring holds 64 containers, which limits it below its
  512 words only for containers that average less than 8 words.
* On ``ctl_up`` and ``eth_up``, a ``tlast`` beat counts its bytes from byte 0
  to its highest kept byte, and at least one byte when ``tkeep`` is zero.

What was run
------------

``make model`` as in the table above, and each changed model of the
counterexample table (M4 and M5 with the present messages model, P1 in both
runs and P2 with the pipeline model), which failed as described. M5 was run
twice, once as it stands, where the ownership check fails, and once with
that check removed, where the data check fails. M1 and M2 were found with
the earlier model of the learning rule and cannot be run with the present
one.

The messages model was also run with changed rules, and none found an
error. The first two changes were run with one reset of either end and tags
modulo 8:

.. list-table::
   :header-rows: 1

   * - change
     - states, data upstream
     - states, data downstream
     - result
   * - requests repeated at any time, overlapping on the link
       (``REQUEST_SPACED`` false)
     - 1,510,214
     - 2,250,783
     - no error
   * - a waiting end that takes a request stays waiting
       (``REQUEST_COMMITS`` false)
     - 170,968
     - 267,891
     - no error
   * - no quiet time, link-up start only (two resets, tags modulo 16)
     - 769,134
     - not run
     - no error

These runs were made before delivery on ``ctl_dn`` became a step of the
model and were not repeated.

The last run shows that M4 needs the cold start: without a request on the
link before the reset, an answer that survives the reset still carries
numbers that have not moved.

A scratch unit testbench of ``pkt_up`` and ``pkt_replay`` together
(Verilator, the kit's behavioural macro model, a behavioural clock gate) was
run for windows of 16, 32 and 64. It checks the CRC-32, fields and payload of
every container leaving on ``pcs_tx`` against what was offered, the order of
Ethernet and control containers, that a word on ``pcs_tx`` stays until taken,
and that every header carries the acknowledge of the cycle before it is first
offered. Its runs cover ACK release, NAK and timeout retransmission, the
window limit, a lowered timeout, the receive rules, learning after reset,
``CONTROL.SEQ_LOAD`` during traffic, the ingress capacities, the schedule with
both streams saturated, acknowledge-only containers under an all-skip
schedule, and 300 messages against a far end that loses containers and
acknowledges. It is not the project's testbench, which is written separately.
These runs were made with the learning rule and were not repeated for the
restart exchange.

A scratch testbench of the whole block (Verilator, the kit's behavioural
macro models, ``REPLAY_TIMEOUT`` of 64) was run once for the exchange. It
checked that requests repeat every 64 cycles while waiting and nothing else
is sent, that an answer with a bad CRC is ignored, that a good answer sets
the next control container's number and its acknowledge, that a request is
answered with ``base`` and the expected number before and after an ACK, that
a later answer is ignored, that a request received while waiting is answered
with 0 and 0 and makes the block known, that a link container on a control
slot is not delivered, and that ``CONTROL.SEQ_LOAD`` while waiting stops the
requests and sets the numbers of later answers. Whole-block synthesis (Yosys,
window 16) gave 35,525 cells and 6,914 flip-flops against 35,622 and 6,901
before the exchange. The unit figures below are from before the exchange.

.. list-table:: Control pace in the scratch testbench, 64-byte containers, 64 measured
   :header-rows: 1

   * - window
     - acknowledged at once
     - round trip of ``REPLAY_WINDOW`` containers
     - round trip of ``REPLAY_WINDOW - 1``
   * - 16
     - 18.0 cycles each
     - 18.0
     - 18.0
   * - 32
     - 18.0
     - 18.0
     - 18.0
   * - 64
     - 18.0
     - 35.0
     - 18.0

The synthesis figures below are from Yosys with ABC on the slow Liberty, and
the timing from OpenSTA on that netlist with ideal clocks, no wires and 5%
derates, so they are estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (macros included)
     - flip-flops
     - clock gates
     - worst register path slack at 7.30 ns
   * - ``pkt_replay``, window 16
     - 3,650
     - 633
     - 17
     - 2.44 ns
   * - ``pkt_replay``, window 32
     - 4,781
     - 906
     - 33
     - 2.77 ns
   * - ``pkt_replay``, window 64
     - 6,954
     - 1,433
     - 64
     - 2.77 ns
   * - ``pkt_up``
     - 7,959
     - 1,788
     - 80
     - 1.56 ns

The slack excludes the macro read paths, which start 5.38 ns after the clock
and leave 1.50 ns. The worst path of ``pkt_replay`` runs from the number
offset through the acknowledge compare into ``base`` or ``send``. That of
``pkt_up`` runs from the Ethernet ingress buffer through the byte count into
the descriptors. Synthesized together at window 32, the two units have 12,302
cells and a worst register path slack of 1.55 ns, and ``pcs_tx_ready`` with
its 2.6 ns input delay reaches the output register and the CRC with 2.49 ns
to spare.
