#!/usr/bin/env python3
"""Writes the testbench's case files (tests/cases/*.memh) from the reference model.

Each line of a case file is 160 bits: op[159:152], attr[151:128], data[127:64],
aux[63:32] and info[31:0]. The testbench reads them with $readmemh.
"""

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pkt_ref as ref  # noqa: E402

# downstream commands
OP_IDLE = 0x01
OP_CONTAINER = 0x02
OP_SOF = 0x03
OP_READY = 0x04
OP_WAIT_DRAIN = 0x05
OP_WAIT_NAK = 0x06
OP_RING = 0x07
OP_RING_WAIT = 0x08
OP_COUNTERS = 0x09
OP_COUNTER_VALUE = 0x0A
OP_CORE_RESET = 0x0B
OP_RING_RESET = 0x0C
OP_FAREND = 0x0D
OP_INGRESS = 0x0E
OP_WAIT_UP_QUIET = 0x0F
OP_LATENCY = 0x10
OP_MARK = 0x11
OP_FIGURE_START = 0x12
OP_FIGURE_STOP = 0x13
OP_SCHEDULE_STRICT = 0x14
OP_REPLAY = 0x15
OP_WATCHDOG = 0x16
OP_NEXT = 0x17
OP_SCAN_RESETS = 0x18
OP_LINK = 0x19
OP_ACK_DELIVERED = 0x1A
OP_WAIT_RELEASE = 0x1B
OP_ACK_BOUND = 0x1C
OP_END = 0x1F
# ingress messages
OP_ETH_MESSAGE = 0x40
OP_CTL_MESSAGE = 0x41
OP_ETH_MARKER = 0x48
OP_CTL_MARKER = 0x49
# expected deliveries, one op per stream, and reset markers
OP_DELIVERY = 0x50
OP_DELIVERY_MARKER = 0x58
# expected upstream containers
OP_UP_ETH = 0x60
OP_UP_CTL = 0x61
OP_UP_ETH_MARKER = 0x68
OP_UP_CTL_MARKER = 0x69
# shared-function checks
OP_CHECK_MIX = 0x70
OP_CHECK_CRC = 0x71

# ring command flags (attr)
RING_CHECK_DATA = 1 << 8
RING_STATUS_RACE = 1 << 9
RING_ALTERNATIVE = 1 << 10
RING_ABANDON = 1 << 11
RING_RAW = 1 << 12
RING_EXTRA_BYTES = 1 << 13
RING_GAPS = 1 << 14
RING_PROBE = 1 << 15
RING_BENCH_VALUE = 1 << 16
RING_ANY_TIME = 1 << 17
RING_BACK_TO_BACK = 1 << 18
RING_MAY_ABANDON = 1 << 19
RING_AFTER_RACE = 1 << 20
RING_CORE_PHASE = 1 << 21

# a ready percentage that alternates the input every cycle
READY_TOGGLE = 200

# far-end modes (data of OP_FAREND)
FAR_MUTE = 1 << 0
FAR_CARRIERS = 1 << 1
FAR_FREEZE = 1 << 2
FAR_DEAF = 1 << 3
FAR_LOAD_EXPECTED = 1 << 24
FAR_LAG = 1 << 25

# replay scenarios run inside the testbench
REPLAY_LEARN_CHECK = 1
REPLAY_WINDOW_FULL = 2
REPLAY_TIMEOUT = 3
REPLAY_ROUND_TRIP = 4
REPLAY_BOUNDARY = 5
REPLAY_NAK_SERIES = 6
REPLAY_RATE = 7
REPLAY_INGRESS_FULL = 8
REPLAY_WAIT_NEW = 9
REPLAY_STATUS = 10
REPLAY_WAIT_KNOWN = 11
REPLAY_QUIET_END = 13

# container options (data of OP_NEXT)
NEXT_RESEND = 1 << 13
NEXT_DISCARD = 1 << 14

# far-end link actions (data of OP_LINK)
LINK_ANSWER = 1
LINK_REQUEST = 2
LINK_UNASKED = 3
LINK_HELD_REQUESTS = 4
LINK_HOLD_ANSWER = 5
LINK_BAD = 1 << 4
LINK_LOST = 1 << 5
LINK_WAIT = 1 << 5
LINK_BOTH = 1 << 6
LINK_ADOPT = 1 << 6
LINK_TRACKED = 1 << 7

BENCH_COUNTERS = (0x2B, 0x2C, 0x2D, 0x2E)

# slot map used by most runs
SLOT_VID0 = 1
SLOT_VID1 = 2
SLOT_ETH = 3
SLOT_CTL = 4
SLOT_DROP = 5
SLOT_UNMAPPED = 6
SLOT_VID0_B = 7
ENTRY = {"vid0": 0x1, "vid1": 0x3, "eth": 0x5, "ctl": 0x7, "drop": 0x9, "none": 0x0}
STANDARD_MAP = {SLOT_VID0: "vid0", SLOT_VID1: "vid1", SLOT_ETH: "eth", SLOT_CTL: "ctl",
                SLOT_DROP: "drop", SLOT_VID0_B: "vid0"}

FAR_END_FIRST_SEQ = 0xF0
DOWNSTREAM_FIRST_SEQ = 0xF8

# cycles within which an owed acknowledge is in a header on pcs_tx, stalls not counted
# (interface document, Schedule)
ACK_BOUND = 31

# UP_SCHEDULE values, two bits a slot: every slot control only, every slot Ethernet only
SCHEDULE_CONTROL = 0x55555555
SCHEDULE_ETHERNET = 0xAAAAAAAA


class Case:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.block = ref.Block()
        self.commands = []
        self.ingress = []
        self.expected = []
        self.container_id = 1
        self.deliveries = [0, 0, 0, 0]
        self.messages = [0, 0]
        self.released = [0, 0]
        self.ctl_seq = DOWNSTREAM_FIRST_SEQ
        # after a core reset ctl_dn starts at a message boundary, so the rest of a cut
        # message is discarded
        self.ctl_cut = False
        self.last_events = set()
        self.line(OP_WATCHDOG, data=watchdog)
        self.acknowledge_after_delivery()
        for a, b in ((1, 2), (0x10003, 7), (0xFFFFFFFF, 0)):
            self.add_check_mix(a, b)
        for word in (0x3938373635343332, 0x0123456789ABCDEF):
            self.line(OP_CHECK_CRC, data=word, aux=ref.crc32_words([word], 8))

    # file lines

    @staticmethod
    def pack(op, attr=0, data=0, aux=0, info=0):
        return "%02X%06X%016X%08X%08X" % (op, attr & 0xFFFFFF, data & ref.MASK64,
                                         aux & ref.MASK32, info & ref.MASK32)

    def line(self, op, **fields):
        self.commands.append(self.pack(op, **fields))

    def add_check_mix(self, a, b):
        value = ref.mix64(a, b)
        self.line(OP_CHECK_MIX, data=(a << 32) | b, aux=value >> 32, info=value & ref.MASK32)

    # downstream

    def idle(self, cycles):
        if cycles > 0:
            self.line(OP_IDLE, data=cycles)

    def sof(self):
        self.block.sof()
        self.line(OP_SOF, data=self.rng.getrandbits(64))

    def container(self, slot, nbytes, first=False, last=False, seq=0, crc_bad=False,
                  idles=(), fixed_ack=None, truncate=None, flip=0, skip=0, cid=None,
                  resend=False):
        """truncate: payload words sent before a superframe start cuts the container.
        flip: header bits inverted on the line after the CRC was computed.
        skip: leading words not sent, for a container already under way.
        cid: the payload of an earlier container, for a retransmission.
        resend: the far end leaves the container out if it already holds its acknowledge."""
        reserved = self.rng.getrandbits(64)
        ack_fields = fixed_ack or {}
        header = ref.dn_header(slot, nbytes, first, last, seq, reserved=reserved, **ack_fields)
        if cid is None:
            cid = self.container_id
            self.container_id += 1
        _, crc = ref.dn_container_words(header, cid)
        fields = {"slot": slot, "nbytes": nbytes, "first": first, "last": last, "seq": seq,
                  "cid": cid}
        if flip:
            # a corrupted count moves the container's end, see misread_burst
            assert 0 < flip < 1 << 40 and not flip & (0x3F << 6) and fixed_ack is not None
            fields.update(ref.dn_header_fields(header ^ flip))
            fields["cid"] = cid
            crc_bad = True
        if skip:
            assert not self.block.synced and truncate is None and not flip
        if truncate is not None:
            assert 0 <= truncate <= ref.words_for(nbytes, 8)
        # the model rejects failed containers before the exchange; its control stream has no
        # expected number then and ignores them anyway
        held = self.block.quiet and (crc_bad or truncate is not None)
        if held:
            self.block.quiet = False
        stream, out, events = self.block.container(fields, not crc_bad, truncate)
        if held:
            self.block.quiet = True
        self.last_events = events
        before = self.deliveries[stream] if stream is not None else 0
        null_ahead = (stream in (ref.VIDEO0, ref.VIDEO1) and len(out) > 1 and out[0].null
                      and not out[0].own_entry)
        quiet = stream == ref.CONTROL and self.block.quiet
        discard = False
        if stream == ref.CONTROL and out:
            discard = self.ctl_cut and not first
            self.ctl_cut = discard
            if discard:
                out = []
        if truncate is not None or null_ahead or quiet or flip or skip or resend or discard:
            data = int(truncate is not None) | (truncate or 0) << 4 | int(null_ahead) << 8
            data |= int(quiet) << 12 | skip << 16 | flip << 24
            data |= int(resend) * NEXT_RESEND | int(discard) * NEXT_DISCARD
            self.line(OP_NEXT, data=data)
        for delivery in out:
            self.expect_delivery(delivery)
        attr = int(crc_bad) | int(fixed_ack is not None) << 10 | min(before, 0x1FFF) << 11
        for position in idles:
            assert 1 <= position <= ref.words_for(nbytes, 8) + 1
            attr |= 1 << position
        info = cid & 0xFFFF
        if stream == ref.CONTROL:
            control = self.block.control
            info |= 1 << 16
            info |= int("nak" in events) << 17 | int("dup" in events) << 18
            info |= int("new" in events) << 19
            if control.expected is not None:
                info |= (control.expected & 0xFF) << 20 | 1 << 28
        if stream is not None:
            info |= 1 << 29 | stream << 30
        self.line(OP_CONTAINER, attr=attr, data=header, aux=crc, info=info)
        if truncate is not None:
            self.sof()
        return cid

    def expect_delivery(self, delivery, unchecked=False):
        attr = delivery.nbytes | int(delivery.tlast) << 8 | int(delivery.tuser) << 9
        attr |= int(delivery.null) << 10 | int(unchecked) << 11
        self.expected.append(self.pack(OP_DELIVERY + delivery.stream, attr=attr,
                                       info=delivery.container_id or 0))
        self.deliveries[delivery.stream] += 1

    def control(self, nbytes=None, seq=None, first=True, last=True, crc_bad=False, idles=(),
                slot=SLOT_CTL, truncate=None, cid=None, resend=False):
        if nbytes is None:
            nbytes = self.rng.randint(1, 64)
        if seq is None:
            seq = self.ctl_seq
            self.ctl_seq = ref.seq_add(self.ctl_seq, 1)
        return self.container(slot, nbytes, first, last, seq, crc_bad, idles, truncate=truncate,
                              cid=cid, resend=resend)

    def control_at(self, offset, **fields):
        """A control container whose seq is the next one plus offset."""
        return self.control(seq=ref.seq_add(self.ctl_seq, offset), **fields)

    def video_frame(self, slot, sizes, crc_bad_at=(), idles_at=None):
        for i, nbytes in enumerate(sizes):
            idles = (idles_at or {}).get(i, ())
            self.container(slot, nbytes, i == 0, i == len(sizes) - 1, crc_bad=i in crc_bad_at,
                           idles=idles)

    def eth_frame(self, sizes, crc_bad_at=(), slot=SLOT_ETH, first=True, last=True):
        for i, nbytes in enumerate(sizes):
            self.container(slot, nbytes, first and i == 0, last and i == len(sizes) - 1,
                           crc_bad=i in crc_bad_at)

    def ready(self, vid0=100, vid1=100, eth=100, ctl=100, pcs_tx=100, eth_up=100, ctl_up=100):
        for stream, value in enumerate((vid0, vid1, eth, ctl)):
            self.block.set_stalled(stream, value == 0)
        data = vid0 | vid1 << 8 | eth << 16 | ctl << 24 | pcs_tx << 32 | eth_up << 40
        data |= ctl_up << 48
        self.line(OP_READY, data=data)

    def wait_drain(self, *streams, timeout=20000):
        for stream in streams or range(4):
            self.line(OP_WAIT_DRAIN, data=stream | self.deliveries[stream] << 16 | timeout << 32)
            self.block.drained(stream)

    def wait_nak(self, seq, timeout=6000):
        self.line(OP_WAIT_NAK, data=seq | timeout << 32)

    def wait_release(self, seq, timeout=3000):
        """Waits until the far end holds the block's acknowledge of control container seq."""
        self.line(OP_WAIT_RELEASE, data=seq | timeout << 32)

    def acknowledge_after_delivery(self, on=True):
        """The testbench holds every acknowledge to the containers taken whole on ctl_dn."""
        self.line(OP_ACK_DELIVERED, data=int(on))

    def mark(self, label):
        self.line(OP_MARK, data=label)

    def ack_bound(self, cycles):
        """From here on every owed acknowledge must be in a header on pcs_tx within cycles."""
        self.line(OP_ACK_BOUND, data=cycles)

    def far_end(self, mute=False, carriers=True, freeze=False, load_expected=None, lag=None,
                deaf=False):
        """deaf: the block's acknowledges are lost on the way to the far end."""
        data = int(mute) * FAR_MUTE | int(carriers) * FAR_CARRIERS | int(freeze) * FAR_FREEZE
        data |= int(deaf) * FAR_DEAF
        if load_expected is not None:
            data |= FAR_LOAD_EXPECTED | (load_expected & 0xFF) << 16
        if lag is not None:
            data |= FAR_LAG | (lag & 0xFF) << 8
        self.line(OP_FAREND, data=data)

    def replay(self, scenario, argument=0, low=0, high=0):
        self.line(OP_REPLAY, data=scenario | argument << 8 | low << 16 | high << 32)

    def quiet_end(self):
        """Brings the block up after a core reset: its request at the end of the quiet time
        is answered with the far end's numbers."""
        self.link_answer()

    def wait_quiet(self):
        """Waits out the quiet time; the block then waits for an answer."""
        self.replay(REPLAY_QUIET_END)
        self.block.quiet_end()

    # restart exchange; the testbench tallies link containers in RX_GOOD and RX_CRC_ERROR

    def _link_failed(self):
        for video in self.block.video:
            video.mark()
        self.block.ethernet.fail()

    def _link(self, request=False, answer=False, seq=0):
        self.block._link({"request": request, "answer": answer, "seq": seq, "ackseq": 0})
        self.block.take_link_out()

    def link_answer(self, base=None, bad=False, lost=False, request=False, tracked=False):
        """Answers the block's next request with the far end's base and the expected number
        that the testbench keeps. The far end then sends again from its base. tracked: the
        testbench answers with the base that the block's acknowledges gave the far end, and
        base is the one that a block following the interface gives."""
        base = self.ctl_seq if base is None else base
        data = LINK_ANSWER | int(bad) * LINK_BAD | int(lost) * LINK_LOST
        data |= int(request) * LINK_BOTH | (base & 0xFF) << 8 | int(tracked) * LINK_TRACKED
        self.line(OP_LINK, data=data)
        if self.block.restart.state == ref.QUIET:
            self.block.quiet_end()
        if bad:
            self._link_failed()
        elif not lost:
            self._link(request=request, answer=True, seq=base)
            if self.block.restart.state == ref.KNOWN:
                self.ctl_seq = base

    def link_request(self, bad=False, wait=False, adopt=False):
        """A request of the far end after its own reset. adopt: the far end takes the block's
        base from the answer as its expected number."""
        data = LINK_REQUEST | int(bad) * LINK_BAD | int(wait or adopt) * LINK_WAIT
        data |= int(adopt) * LINK_ADOPT
        self.line(OP_LINK, data=data)
        if bad:
            self._link_failed()
        else:
            self._link(request=True)

    def link_unasked(self, base, expected, bad=False):
        """An answer that no request asked for, while the block is quiet or known."""
        assert self.block.restart.state != ref.WAITING
        self.line(OP_LINK, data=LINK_UNASKED | int(bad) * LINK_BAD | base << 8 | expected << 16)
        if bad:
            self._link_failed()

    def held_requests(self, count):
        """Requests that arrive while pcs_tx holds a container, which owe one answer."""
        self.line(OP_LINK, data=LINK_HELD_REQUESTS | count << 16)

    def hold_answer(self):
        """An answer held on pcs_tx while an ACK moves the base keeps the base of its first
        offer."""
        self.line(OP_LINK, data=LINK_HOLD_ANSWER)

    def seq_load(self, next_send, expected, mute_after=False):
        """Link bring-up: both ends start from SEQ_INIT."""
        self.ring_write(ref.REG_SEQ_INIT, next_send | expected << 8)
        self.far_end(mute=True, load_expected=next_send)
        self.ring_write(ref.REG_CONTROL, 2)
        self.ctl_seq = expected
        if not mute_after:
            self.far_end()

    # register ring

    def ring_write(self, addr, value, status=None, blocking=True, race=False, abandon=False,
                   extra=False, gaps=False, back=False, may_abandon=False, core_phase=False):
        """may_abandon: a ring reset may cut the write, whose effect the model then leaves
        to the read that follows (ring_read after_race). core_phase: a core reset meets the
        write, and the status follows from the clk_ring edge on which it leaves."""
        if status is None:
            status = ref.STATUS_OK
            if not abandon and not may_abandon:
                status = self.block.write_register(addr, value)
        attr = status | int(race) * RING_STATUS_RACE | int(abandon) * RING_ABANDON
        attr |= int(extra) * RING_EXTRA_BYTES | int(gaps) * RING_GAPS
        attr |= int(back) * RING_BACK_TO_BACK | int(may_abandon) * RING_MAY_ABANDON
        attr |= int(core_phase) * RING_CORE_PHASE
        data = addr | 1 << 8 | int(not blocking) << 9 | (value & ref.MASK32) << 32
        self.line(OP_RING, attr=attr, data=data)

    def ring_read(self, addr, blocking=True, status=None, value=None, mask=None, race=False,
                  abandon=False, alternative=None, extra=False, gaps=False, back=False,
                  after_race=False):
        if status is None and value is None and not abandon:
            status, value, known = self.block.read_register(addr)
            mask = known if mask is None else mask & known
        status = ref.STATUS_OK if status is None else status
        value = 0 if value is None else value
        mask = ref.MASK32 if mask is None else mask
        attr = status | RING_CHECK_DATA * int(not abandon)
        attr |= int(race) * RING_STATUS_RACE | int(abandon) * RING_ABANDON
        attr |= int(extra) * RING_EXTRA_BYTES | int(gaps) * RING_GAPS
        attr |= int(back) * RING_BACK_TO_BACK | int(after_race) * RING_AFTER_RACE
        if addr in BENCH_COUNTERS:
            attr |= RING_BENCH_VALUE
        info = mask
        if alternative is not None:
            attr |= RING_ALTERNATIVE
            info = alternative
        data = addr | int(not blocking) << 9
        self.line(OP_RING, attr=attr, data=data, aux=value, info=info)

    def ring_raw(self, byte):
        self.line(OP_RING, attr=RING_RAW, data=byte & 0xFF)

    def ring_wait(self):
        self.line(OP_RING_WAIT)

    def map_slots(self, mapping, swap=True):
        for slot, name in sorted(mapping.items()):
            self.ring_write(ref.REG_SHADOW_SLOT + slot, ENTRY[name])
        if swap:
            self.ring_write(ref.REG_CONTROL, 1)
            self.sof()

    def counters(self):
        self.line(OP_COUNTERS)
        for index in range(len(ref.COUNTER_NAMES)):
            alternative = self.block.counter_alternative(index)
            value = self.block.read_counter(index)
            bench = int(ref.COUNTER_BASE + index in BENCH_COUNTERS)
            attr = bench | int(alternative is not None) << 1
            self.line(OP_COUNTER_VALUE, attr=attr, data=value, aux=alternative or 0)

    # upstream ingress

    def up_message(self, kind, length):
        stream = 0 if kind == ref.KIND_ETHERNET else 1
        self.messages[stream] += 1
        message_id = self.messages[stream] | (stream << 12)
        self.ingress.append(self.pack(OP_ETH_MESSAGE + stream, data=message_id | length << 16))
        for offset, nbytes, first, last in ref.cut_message(length):
            data = message_id | offset << 16 | (nbytes - 1) << 32 | int(first) << 40
            data |= int(last) << 41
            self.expected.append(self.pack(OP_UP_ETH + stream, data=data))
        return message_id

    def release(self):
        self.released = list(self.messages)
        self.line(OP_INGRESS, data=self.released[0] | self.released[1] << 16)

    def up_marker(self):
        self.ingress.append(self.pack(OP_ETH_MARKER))
        self.ingress.append(self.pack(OP_CTL_MARKER))
        self.expected.append(self.pack(OP_UP_ETH_MARKER))
        self.expected.append(self.pack(OP_UP_CTL_MARKER))

    def wait_up_quiet(self, timeout=30000):
        self.line(OP_WAIT_UP_QUIET, data=timeout << 32)

    # resets

    def core_reset(self, hold=120, variant=0, ring_sync=0, stale=False, probe=None,
                   probe_value=0, phase=None, inside=False):
        """probe: 2 or 3, the clk_ring edge after the release on which a SEQ_INIT write's
        command byte lands. phase: (bytes, cycles), the reset falls that many core cycles
        after that many bytes of a ring request were driven. inside: the release falls
        inside a container instead of at a superframe start."""
        variant |= int(stale) << 2 | int(probe == 2) << 3 | int(probe == 3) << 4
        variant |= int(inside) << 5
        if phase is not None:
            ring_sync = 2
            probe_value = phase[0] | phase[1] << 8
        self.line(OP_CORE_RESET, data=hold | variant << 16 | ring_sync << 24
                  | (probe_value & ref.MASK32) << 32)
        self.block.reset()
        self.ctl_cut = True
        if probe == 3:
            self.block.write_register(ref.REG_SEQ_INIT, probe_value)
        for stream in range(4):
            self.expected.append(self.pack(OP_DELIVERY_MARKER + stream))
        self.up_marker()

    def ring_reset(self, hold=6, variant=0, sync=0, sync_bytes=0, delay=0):
        """sync 4: the reset falls delay core cycles after the last byte of a request."""
        self.line(OP_RING_RESET, data=hold | variant << 16 | sync << 24 | sync_bytes << 32
                  | delay << 40)

    def scan_resets(self):
        """Both resets pulsed with test_mode high; the core reset falls twice."""
        self.line(OP_SCAN_RESETS)
        for _ in range(2):
            self.block.reset()
            self.ctl_cut = True
            for stream in range(4):
                self.expected.append(self.pack(OP_DELIVERY_MARKER + stream))
            self.up_marker()

    # output

    def write(self, directory):
        self.line(OP_END)
        path = os.path.join(directory, self.name + ".memh")
        with open(path, "w") as handle:
            handle.write("// generated by tests/cases/gen_cases.py with model/pkt_ref.py;"
                         " do not edit\n")
            for text in self.commands + self.ingress + self.expected:
                handle.write(text + "\n")
        return path


# common pieces

def setup(case, mapping=None, far_end=True, bring_up="learn"):
    """bring_up: "learn" answers the block's request at the end of the quiet time with the
    far end's numbers; "load" loads them through CONTROL.SEQ_LOAD, which ends the quiet
    time."""
    case.far_end(mute=not far_end)
    case.ready()
    case.map_slots(mapping or STANDARD_MAP)
    case.sof()
    if bring_up == "load":
        case.seq_load(FAR_END_FIRST_SEQ, DOWNSTREAM_FIRST_SEQ, mute_after=not far_end)
    elif bring_up == "learn":
        case.quiet_end()


def random_sizes(rng, count, full=True):
    sizes = [64] * (count - 1) if full else [rng.randint(1, 64) for _ in range(count - 1)]
    return sizes + [rng.randint(1, 64)]


class Mixer:
    """Interleaves frames of several streams into one container sequence."""

    def __init__(self, case, weights, bad_rate=0.0, idle_rate=0.0, inner_idle_rate=0.0,
                 control_errors=False, truncate_rate=0.0):
        self.case = case
        self.rng = case.rng
        self.weights = weights
        self.pending = {name: [] for name in weights}
        self.bad_rate = bad_rate
        self.idle_rate = idle_rate
        self.inner_idle_rate = inner_idle_rate
        self.control_errors = control_errors
        self.truncate_rate = truncate_rate
        self.words = 0

    def refill(self, name):
        rng = self.rng
        if name in ("vid0", "vid1"):
            slot = {"vid0": rng.choice((SLOT_VID0, SLOT_VID0_B)), "vid1": SLOT_VID1}[name]
            sizes = random_sizes(rng, rng.randint(1, 6), full=rng.random() < 0.7)
            for i, nbytes in enumerate(sizes):
                self.pending[name].append(("video", slot, nbytes, i == 0, i == len(sizes) - 1))
        elif name == "eth":
            sizes = random_sizes(rng, rng.randint(1, 8), full=rng.random() < 0.8)
            for i, nbytes in enumerate(sizes):
                self.pending[name].append(("eth", SLOT_ETH, nbytes, i == 0, i == len(sizes) - 1))
        elif name == "ctl":
            count = rng.randint(1, 3)
            for i in range(count):
                self.pending[name].append(("ctl", SLOT_CTL, rng.randint(1, 64), i == 0,
                                           i == count - 1))
        else:
            slot = SLOT_DROP if rng.random() < 0.5 else SLOT_UNMAPPED
            self.pending[name].append(("junk", slot, rng.randint(1, 64), True, True))

    def step(self):
        case = self.case
        rng = self.rng
        names = list(self.weights)
        name = rng.choices(names, [self.weights[n] for n in names])[0]
        if not self.pending[name]:
            self.refill(name)
        kind, slot, nbytes, first, last = self.pending[name].pop(0)
        nwords = ref.words_for(nbytes, 8)
        idles = ()
        if rng.random() < self.inner_idle_rate:
            positions = list(range(1, nwords + 2))
            idles = tuple(sorted(rng.sample(positions, min(len(positions), rng.randint(1, 2)))))
        bad = kind != "ctl" and rng.random() < self.bad_rate
        truncate = None
        if kind != "ctl" and rng.random() < self.truncate_rate:
            truncate = rng.randint(1, nwords)
        if kind == "ctl":
            self.control_container(nbytes, first, last, idles)
        else:
            case.container(slot, nbytes, first, last, crc_bad=bad, idles=idles, truncate=truncate)
            if kind == "eth" and (bad or truncate is not None):
                case.idle(40)
        self.words += nwords + 2
        if rng.random() < self.idle_rate:
            case.idle(rng.randint(1, 4))

    def control_container(self, nbytes, first, last, idles):
        case = self.case
        rng = self.rng
        known = case.block.control.expected is not None
        if not self.control_errors or not known or rng.random() > 0.15:
            case.control(nbytes, first=first, last=last, idles=idles)
            return
        error = rng.choice(("crc", "gap", "duplicate", "truncate"))
        seq = case.ctl_seq
        if error in ("crc", "truncate"):
            truncate = rng.randint(0, ref.words_for(nbytes, 8)) if error == "truncate" else None
            case.control(nbytes, seq=seq, first=first, last=last, crc_bad=error == "crc",
                         truncate=truncate)
            if "nak" in case.last_events:
                case.wait_nak(seq)
            case.control(nbytes, seq=seq, first=first, last=last)
            case.ctl_seq = ref.seq_add(seq, 1)
        elif error == "gap":
            case.control(rng.randint(1, 64), seq=ref.seq_add(seq, rng.randint(1, 127)))
            if "nak" in case.last_events:
                case.wait_nak(seq)
            case.control(nbytes, seq=seq, first=first, last=last)
            case.ctl_seq = ref.seq_add(seq, 1)
        else:
            case.control(rng.randint(1, 64), seq=ref.seq_add(seq, -rng.randint(1, 128)))
            case.control(nbytes, first=first, last=last)


def receiver_view(words):
    """Splits a word sequence into containers as the receiver reads it, up to the superframe
    start that follows the last word. Each word is (value, known bits, sender's container,
    role). Returns (start, payload positions, trailer position or None) for each."""
    parsed = []
    position = 0
    while position < len(words):
        nwords = ref.words_for(ref.dn_header_fields(words[position][0])["nbytes"], 8)
        end = position + 1 + nwords
        if end >= len(words):
            parsed.append((position, list(range(position + 1, min(end, len(words)))), None))
            break
        parsed.append((position, list(range(position + 1, end)), end))
        position = end + 1
    return parsed


def misread_burst(case, specs, corrupt, flip, accept):
    """Sends specs (container fields) back to back with header bits flip of container
    corrupt inverted on the line, then a superframe start. The receiver's reading is worked
    out word by word and fed to the model. Trailer bits 63:32 are drawn by the testbench, so
    a container read across them is taken to fail its CRC. accept(model, reading) picks the
    container numbers, so that the words misread as headers have the wanted fields."""
    base = case.container_id
    while True:
        trial = copy.deepcopy(case.block)
        words = []
        senders = []
        for index, spec in enumerate(specs):
            cid = base + index
            header = ref.dn_header(spec["slot"], spec["nbytes"], spec.get("first", False),
                                   spec.get("last", False), spec.get("seq", 0))
            payload, crc = ref.dn_container_words(header, cid)
            sent = header ^ (flip if index == corrupt else 0)
            senders.append({"cid": cid, "header": header, "crc": crc})
            words.append((sent, ref.MASK64, index, "header"))
            for offset, word in enumerate(payload[1:]):
                words.append((word, ref.MASK64, index, offset))
            words.append((crc, ref.MASK32, index, "trailer"))
        reading = []
        phantom = base + len(specs)
        for start, payload, trailer in receiver_view(words):
            value, _, sender, role = words[start]
            fields = ref.dn_header_fields(value)
            real = senders[sender]
            aligned = (role == "header" and sender != corrupt and trailer is not None
                       and words[trailer][3] == "trailer")
            prefix = role == "header" and all(words[p][2] == sender and words[p][3] == k
                                              for k, p in enumerate(payload))
            if aligned:
                crc_ok = True
            elif trailer is None or any(words[p][1] != ref.MASK64 for p in [start] + payload):
                crc_ok = False
            else:
                covered = [words[p][0] for p in [start] + payload]
                crc_ok = ref.crc32_words(covered, 8) == words[trailer][0] & ref.MASK32
            if prefix:
                fields["cid"] = real["cid"]
            else:
                fields["cid"] = phantom
                phantom += 1
            truncate = None if trailer is not None else len(payload)
            stream, out, events = trial.container(fields, crc_ok, truncate)
            last_word = trailer if trailer is not None else start + len(payload)
            reading.append({"start": start, "fields": fields, "crc_ok": crc_ok, "stream": stream,
                            "out": out, "events": events, "prefix": prefix, "aligned": aligned,
                            "role": role, "sender": sender, "nwords": len(payload),
                            "ends_in": words[min(last_word, len(words) - 1)][2],
                            "truncate": truncate, "expected": trial.control.expected})
        if accept(trial, reading):
            break
        base += len(specs) + 8
    case.block = trial
    case.container_id = phantom

    # one line per container sent; a control outcome rides on the container that ends it
    for index, spec in enumerate(specs):
        sender = senders[index]
        info = sender["cid"]
        for item in reading:
            if item["ends_in"] == index and item["stream"] == ref.CONTROL:
                assert item["prefix"], "a control outcome of a misread header"
                info |= 1 << 16 | int("nak" in item["events"]) << 17
                info |= int("dup" in item["events"]) << 18 | int("new" in item["events"]) << 19
                if item["expected"] is not None:
                    info |= (item["expected"] & 0xFF) << 20 | 1 << 28
        if index == corrupt:
            case.line(OP_NEXT, data=flip << 24)
        case.line(OP_CONTAINER, attr=1 << 10, data=sender["header"], aux=sender["crc"],
                  info=info)
    for item in reading:
        for delivery in item["out"]:
            case.expect_delivery(delivery, unchecked=not delivery.null and not item["prefix"])
    case.last_events = set()
    case.sof()
    return reading


def release_traffic(case, eth_frames, ctl_messages, lengths=None):
    rng = case.rng
    for _ in range(eth_frames):
        case.up_message(ref.KIND_ETHERNET, rng.choice(lengths or (1, 3, 4, 60, 64, 65, 130, 200, 256,
                                                                  333, 500)))
    for _ in range(ctl_messages):
        case.up_message(ref.KIND_CONTROL, rng.choice(lengths or (1, 2, 4, 5, 32, 63, 64, 65, 128,
                                                                 190)))
    case.release()


# runs

def run_workload():
    case = Case("workload", 11, 20000)
    setup(case, bring_up="load")
    release_traffic(case, 14, 30)
    case.ring_read(ref.REG_ID, blocking=False)
    mixer = Mixer(case, {"vid0": 30, "vid1": 30, "eth": 22, "ctl": 12, "junk": 6})
    case.line(OP_FIGURE_START)
    since_sof = 0
    while mixer.words < 2400:
        before = mixer.words
        mixer.step()
        since_sof += mixer.words - before
        if since_sof > 600:
            case.sof()
            since_sof = 0
        if mixer.words > 1200 and case.released[1] < 40:
            release_traffic(case, 6, 10)
    # finish open frames so that every container is accounted for
    for name in ("vid0", "vid1", "eth", "ctl"):
        while mixer.pending[name]:
            kind, slot, nbytes, first, last = mixer.pending[name].pop(0)
            if kind == "ctl":
                case.control(nbytes, first=first, last=last)
            else:
                case.container(slot, nbytes, first, last)
    case.line(OP_FIGURE_STOP)
    case.ring_wait()
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


def run_stress():
    case = Case("stress", 22, 30000)
    setup(case)
    case.ready(vid0=60, vid1=70, eth=50, ctl=45, pcs_tx=55, eth_up=70, ctl_up=65)
    release_traffic(case, 16, 24)
    mixer = Mixer(case, {"vid0": 24, "vid1": 24, "eth": 18, "ctl": 10, "junk": 8},
                  bad_rate=0.05, idle_rate=0.3, inner_idle_rate=0.15, control_errors=True,
                  truncate_rate=0.02)
    while mixer.words < 1800:
        mixer.step()
        if case.rng.random() < 0.01:
            case.sof()
        if case.rng.random() < 0.01:
            case.ring_read(case.rng.choice((ref.REG_ID, ref.REG_SEQ_INIT, ref.REG_UP_SCHEDULE)),
                           blocking=False)
    for name in ("vid0", "vid1", "eth", "ctl"):
        while mixer.pending[name]:
            kind, slot, nbytes, first, last = mixer.pending[name].pop(0)
            if kind == "ctl":
                case.control(nbytes, first=first, last=last)
            else:
                case.container(slot, nbytes, first, last)
    case.wait_drain()
    case.idle(100)

    # control: a CRC error, a gap and a duplicate, each once
    case.mark(3)
    seq = case.ctl_seq
    case.control(40, seq=seq, crc_bad=True)
    case.wait_nak(seq)
    case.control(40, seq=seq)
    case.control(12, seq=ref.seq_add(seq, 2))
    case.wait_nak(ref.seq_add(seq, 1))
    case.control(64, seq=ref.seq_add(seq, 1))
    case.control(12, seq=ref.seq_add(seq, 2))
    case.control(7, seq=seq)
    case.control(3, seq=ref.seq_add(seq, 3), idles=(1, 2))
    case.ctl_seq = ref.seq_add(seq, 4)
    case.wait_drain(ref.CONTROL)

    # ethernet frame rules
    case.mark(1)
    case.eth_frame([64, 64, 20])
    case.eth_frame([64, 64], last=False)
    case.eth_frame([30, 64, 9])                                # first inside a frame
    case.eth_frame([64, 12], first=False)                      # no first outside a frame
    case.idle(40)
    case.eth_frame([64, 64, 64, 5], crc_bad_at=(1,))
    case.idle(40)
    case.wait_drain(ref.ETHERNET)
    case.ready(vid0=60, vid1=70, eth=100, ctl=45, pcs_tx=55, eth_up=70, ctl_up=65)
    case.eth_frame([64] * 30)                                  # 1,920 bytes
    case.wait_drain(ref.ETHERNET)
    case.eth_frame([64] * 31)                                  # too long
    case.idle(300)
    case.eth_frame([64] * 29 + [1])
    case.eth_frame([64] * 30 + [1])                            # 1,921 bytes
    case.idle(300)
    case.eth_frame([7])
    case.wait_drain(ref.ETHERNET)

    # video frames split by a new first, and errors on the first and last fragment
    case.mark(2)
    case.video_frame(SLOT_VID0, [64, 64])
    case.container(SLOT_VID0, 64, first=True)
    case.container(SLOT_VID0, 64)
    case.video_frame(SLOT_VID0, [10, 64, 3], crc_bad_at=(0,))
    case.video_frame(SLOT_VID1, [64, 64, 1], crc_bad_at=(2,))
    case.video_frame(SLOT_VID1, [8], crc_bad_at=(0,))
    case.video_frame(SLOT_VID1, [64, 17], idles_at={0: (1, 9), 1: (1, 2, 3)})

    # unmapped and drop slots between fragments
    case.container(SLOT_VID0, 64, first=True)
    case.container(SLOT_UNMAPPED, 33, first=True, last=True)
    case.container(SLOT_DROP, 64, first=True, last=True)
    case.container(SLOT_VID0, 40, last=True)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    handshake_stalls(case)
    return case


def handshake_stalls(case):
    """Every tready and pcs_tx_ready at random half the time, then alternating every cycle."""
    case.mark(4)
    for value in (50, READY_TOGGLE):
        case.ready(vid0=value, vid1=value, eth=value, ctl=value, pcs_tx=value, eth_up=50, ctl_up=50)
        release_traffic(case, 5, 8)
        mixer = Mixer(case, {"vid0": 24, "vid1": 24, "eth": 18, "ctl": 14, "junk": 4})
        while mixer.words < 700:
            mixer.step()
        finish_frames(case, mixer)
        case.wait_drain()
        case.wait_up_quiet()
    case.ready()
    case.counters()


def run_latency():
    case = Case("latency", 33, 25000)
    setup(case, bring_up=None)
    case.line(OP_LATENCY, data=1)
    rng = case.rng

    # last fragments of 1 to 64 bytes
    case.mark(1)
    for nbytes in range(1, 65):
        slot = SLOT_VID0 if nbytes % 2 else SLOT_VID1
        case.container(slot, 64, first=True)
        case.idle(6)
        case.container(slot, nbytes, last=True)
        case.idle(7)

    # frames of one one-word container
    case.mark(2)
    for nbytes in range(1, 9):
        case.container(SLOT_VID0 if nbytes % 2 else SLOT_VID1, nbytes, first=True, last=True)
        case.idle(6)

    # idle cycles inside containers and between them
    case.mark(3)
    for idles in ((1,), (2,), (9,), (1, 2), (1, 5, 9), (3, 4, 5, 6)):
        case.container(SLOT_VID0, 64, first=True, last=True, idles=idles)
        case.idle(8)
    for gap in range(0, 6):
        case.container(SLOT_VID1, rng.randint(1, 64), first=True, last=True)
        case.idle(gap)

    # back-to-back containers on one stream, and both streams
    case.mark(4)
    case.video_frame(SLOT_VID0, [64] * 12 + [5])
    for _ in range(10):
        case.container(SLOT_VID0, rng.randint(1, 64), first=True, last=True)
        case.container(SLOT_VID1, rng.randint(1, 64), first=True, last=True)
    case.idle(20)

    # back-to-back maximum Ethernet frames with the sink ready
    case.mark(5)
    for _ in range(3):
        case.eth_frame([64] * 30)
    case.eth_frame([64] * 29 + [63])
    case.wait_drain()

    # the last beat waits for the CRC: idles before the trailer delay it, and a failed
    # last container still flags its tlast
    case.mark(6)
    for nbytes, idles, bad in ((64, (9,), False), (64, (9,), True), (8, (2,), False),
                               (8, (2,), True), (20, (1, 4), True), (33, (2, 3, 6), False),
                               (1, (1, 2), True), (57, (8,), True)):
        slot = SLOT_VID0 if nbytes % 2 else SLOT_VID1
        case.container(slot, nbytes, first=True, last=True, idles=idles, crc_bad=bad)
        case.idle(12)
    case.container(SLOT_VID1, 64, first=True)
    case.idle(10)
    case.container(SLOT_VID1, 16, last=True, idles=(3,), crc_bad=True)
    case.idle(12)

    # a frame that lost its end is closed by a null beat ahead of the next first
    case.mark(7)
    for nbytes in (64, 9, 1):
        case.container(SLOT_VID0, 64, first=True)
        case.idle(12)
        case.container(SLOT_VID0, nbytes, first=True, last=True)
        case.idle(12)
    case.container(SLOT_VID1, 20)
    case.idle(12)
    case.container(SLOT_VID1, 20, first=True, last=True, idles=(3,))
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


def run_overflow():
    case = Case("overflow", 44, 25000)
    setup(case)
    case.wait_drain()

    # video 0: the middle and last fragments of a frame are dropped; the closing null beat
    # takes the 32nd descriptor entry
    case.mark(1)
    case.ready(vid0=0)
    case.video_frame(SLOT_VID0, [64] * 20)
    case.video_frame(SLOT_VID0, [64] * 16)
    case.ready()
    case.wait_drain(ref.VIDEO0)
    case.ready(vid0=0)
    for i in range(34):
        case.container(SLOT_VID0, 64, first=i == 0)
    case.container(SLOT_VID0, 64, last=True, crc_bad=True)
    case.ready()
    case.wait_drain(ref.VIDEO0)
    case.container(SLOT_VID0, 64, last=True)
    case.wait_drain(ref.VIDEO0)

    # video 1: a first on a full buffer closes the open frame in an entry of its own, and a
    # frame dropped whole leaves no trace
    case.mark(2)
    case.ready(vid1=0)
    for i in range(31):
        case.container(SLOT_VID1, 64, first=i == 0)
    case.container(SLOT_VID1, 64, first=True)
    case.container(SLOT_VID1, 64, last=True)
    case.ready()
    case.wait_drain(ref.VIDEO1)
    case.ready(vid1=0)
    case.video_frame(SLOT_VID1, [64] * 31)
    case.container(SLOT_VID1, 64, first=True)
    case.ready()
    case.wait_drain(ref.VIDEO1)
    case.container(SLOT_VID1, 64)
    case.container(SLOT_VID1, 64)
    case.container(SLOT_VID1, 20, last=True)
    case.wait_drain(ref.VIDEO1)

    # the reserve entry: 30 containers of one frame, then a frame that ends on the 31st entry
    case.ready(vid1=0)
    case.container(SLOT_VID1, 64, first=True)
    for _ in range(28):
        case.container(SLOT_VID1, 64)
    case.container(SLOT_VID1, 8, first=True)
    case.container(SLOT_VID1, 64, last=True)
    case.container(SLOT_VID1, 30, first=True, last=True)
    case.ready()
    case.wait_drain(ref.VIDEO1)

    # Ethernet: only containers that could be delivered are tested against a full buffer
    case.mark(3)
    case.ready(eth=0)
    case.eth_frame([64] * 30)
    case.eth_frame([64, 64])
    case.eth_frame([64, 64, 64])
    case.eth_frame([40], first=False)
    case.eth_frame([64, 5], first=False)
    case.eth_frame([9], crc_bad_at=(0,))
    case.ready()
    case.wait_drain(ref.ETHERNET)
    case.idle(100)
    case.ready(eth=0)
    case.eth_frame([64] * 29)
    case.eth_frame([64, 64, 64, 31])
    case.ready()
    case.wait_drain(ref.ETHERNET)
    case.idle(100)
    case.eth_frame([64, 31])
    case.wait_drain(ref.ETHERNET)

    # control: ctl_dn_tready low until the buffer fills; a dropped container is not received
    # whatever its seq or CRC, and the NAK is owed once. The NAK also acknowledges the 32
    # containers ahead of it, so it is awaited only once they have been taken
    case.mark(4)
    case.wait_up_quiet()
    case.ready(ctl=0)
    first = case.ctl_seq
    for _ in range(33):
        case.control(64)
    dropped = ref.seq_add(first, 32)
    case.idle(200)
    case.control(20, seq=ref.seq_add(first, 5))
    case.control(20, seq=dropped, crc_bad=True)
    case.control(20, seq=ref.seq_add(dropped, 3))
    case.idle(200)
    case.ready()
    case.wait_drain(ref.CONTROL)
    case.wait_up_quiet()
    case.ctl_seq = dropped
    for _ in range(4):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


def run_replay():
    case = Case("replay", 55, 90000)
    case.far_end(mute=True)
    case.ready()
    case.map_slots(STANDARD_MAP)
    case.sof()
    for _ in range(4):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.idle(500)
    case.replay(REPLAY_LEARN_CHECK)
    case.ring_read(ref.REG_STATUS, mask=0x4, value=0)
    case.quiet_end()
    case.far_end()
    case.wait_up_quiet()

    # NAK while a container is on pcs_tx
    case.mark(1)
    for _ in range(80):
        case.up_message(ref.KIND_CONTROL, 64)
    for _ in range(6):
        case.up_message(ref.KIND_ETHERNET, 100)
    case.release()
    case.replay(REPLAY_NAK_SERIES)
    case.wait_up_quiet()

    # acknowledges at and beyond the ends of the outstanding range
    case.mark(2)
    case.replay(REPLAY_BOUNDARY)
    case.wait_up_quiet()

    # window full, then release
    case.mark(3)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0xFFFF)
    case.far_end(freeze=True)
    for _ in range(72):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.replay(REPLAY_WINDOW_FULL)
    case.far_end()
    case.wait_up_quiet()

    # timeout
    case.mark(4)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 400)
    case.far_end(freeze=True)
    for _ in range(5):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.replay(REPLAY_TIMEOUT, 2)
    case.far_end()
    case.wait_up_quiet()
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x0800)

    # full control rate with acknowledges at once, then with a round trip equal to the window
    case.mark(5)
    for _ in range(100):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.replay(REPLAY_RATE)
    case.wait_up_quiet()
    for _ in range(100):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.replay(REPLAY_ROUND_TRIP)
    case.far_end()
    case.wait_up_quiet()

    # downstream control alongside
    case.mark(6)
    for _ in range(12):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


def run_registers():
    case = Case("registers", 66, 150000)
    case.far_end(mute=True)
    case.ready()

    # words before the first superframe start are ignored
    case.container(63, 8, True, True, fixed_ack={"ack": True, "ackseq": 0x33})
    case.container(SLOT_CTL, 8, True, True, seq=0x10, fixed_ack={"nak": True, "ackseq": 0x44})
    case.block.synced = False
    case.ring_read(ref.REG_STATUS, value=0)
    case.ring_read(ref.REG_ID)
    case.ring_read(ref.REG_CONTROL)
    case.ring_read(ref.REG_SEQ_INIT)
    case.ring_read(ref.REG_REPLAY_TIMEOUT)
    case.ring_read(ref.REG_UP_SCHEDULE)

    # ingress buffers fill: control waits for its sequence number, Ethernet for pcs_tx_ready
    for _ in range(20):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    # 16 containers of 64 bytes and two beats at the port; Ethernet 2,048 bytes and two beats
    case.replay(REPLAY_INGRESS_FULL, 1, 258, 258)
    case.ready(pcs_tx=0)
    for _ in range(10):
        case.up_message(ref.KIND_ETHERNET, 256)
    case.release()
    case.replay(REPLAY_INGRESS_FULL, 0, 514, 514)
    case.ready()
    case.idle(2500)

    # 64 containers fill the Ethernet ingress before 2,048 bytes do, from an even and an odd
    # container count. The transmitter can already hold the first two containers read out.
    for turn in range(2):
        case.ready(pcs_tx=0)
        beats = []
        for index in range(70):
            length = 8 if index >= 64 else 1 + (index * 5 + turn) % 8
            case.up_message(ref.KIND_ETHERNET, length)
            beats.append((length + 3) // 4)
        case.release()
        held = sum(beats[:64]) + 2
        case.replay(REPLAY_INGRESS_FULL, 0, held, held + beats[64] + beats[65])
        case.ready()
        case.idle(1000)
        case.up_message(ref.KIND_ETHERNET, 4)
        case.release()
        case.idle(300)

    # read-write registers and their unused bits
    case.mark(1)
    case.ring_write(ref.REG_SEQ_INIT, 0xFFFFFFFF)
    case.ring_read(ref.REG_SEQ_INIT)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 5)
    case.ring_read(ref.REG_REPLAY_TIMEOUT)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0)
    case.ring_read(ref.REG_REPLAY_TIMEOUT)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x12345, gaps=True)
    case.ring_read(ref.REG_REPLAY_TIMEOUT, gaps=True)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 17)
    case.ring_read(ref.REG_REPLAY_TIMEOUT)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x0800)
    case.ring_write(ref.REG_UP_SCHEDULE, 0x1234ABCD)
    case.ring_read(ref.REG_UP_SCHEDULE)
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)
    case.ring_write(ref.REG_CONTROL, 0)
    case.ring_read(ref.REG_CONTROL)
    for index, value in ((0, 0xFFFFFFF5), (17, 0x12345678), (62, 0x0000000F), (63, 0x80000000)):
        case.ring_write(ref.REG_SHADOW_SLOT + index, value)
        case.ring_read(ref.REG_SHADOW_SLOT + index)
    for index in (0, 17, 62, 63):
        case.ring_write(ref.REG_SHADOW_SLOT + index, 0)

    # unknown addresses and read-only registers
    case.mark(2)
    for addr in (0x06, 0x1F, 0x2F, 0x3F, 0xC0, 0xFF):
        case.ring_read(addr)
        case.ring_write(addr, 0xFFFFFFFF)
    for addr in (ref.REG_ID, ref.REG_STATUS, 0x20, 0x2E, ref.REG_ACTIVE_SLOT + 5):
        case.ring_write(addr, 0xA5A5A5A5)
    case.ring_read(ref.REG_ID)
    case.ring_read(ref.REG_ACTIVE_SLOT + 5)

    # ring framing: stray bytes while idle, extra bytes before the response
    case.mark(3)
    for byte in (0x00, 0x51, 0xFF, 0x53, 0x56):
        case.ring_raw(byte)
    case.ring_read(ref.REG_ID, extra=True)
    case.ring_write(ref.REG_SEQ_INIT, 0x00001234, extra=True)
    case.ring_read(ref.REG_SEQ_INIT, gaps=True, extra=True)

    # a command byte in the cycle after the last response byte is taken
    case.ring_read(ref.REG_ID, blocking=False, extra=True)
    case.ring_read(ref.REG_SEQ_INIT, blocking=False, back=True, extra=True)
    case.ring_write(ref.REG_SEQ_INIT, 0x00005678, blocking=False, back=True, extra=True)
    case.ring_read(ref.REG_SEQ_INIT, blocking=False, back=True)
    case.ring_write(0x07, 0x1, blocking=False, back=True)
    case.ring_read(ref.REG_UP_SCHEDULE, blocking=False, back=True)
    case.ring_wait()

    # first table and superframe
    case.mark(4)
    case.map_slots(STANDARD_MAP)
    case.ring_read(ref.REG_STATUS)
    case.ring_read(ref.REG_ACTIVE_SLOT + SLOT_CTL)
    case.ring_read(ref.REG_SHADOW_SLOT + SLOT_CTL)
    case.sof()
    case.video_frame(SLOT_VID0, [64, 20])
    case.video_frame(SLOT_VID1, [12])
    case.eth_frame([64, 3])
    case.wait_drain()

    # swap with a shadow write while it is pending
    case.mark(5)
    swapped = {SLOT_VID0: "vid1", SLOT_VID1: "vid0", SLOT_ETH: "none", 8: "eth", 9: "drop"}
    for slot, name in sorted(swapped.items()):
        case.ring_write(ref.REG_SHADOW_SLOT + slot, ENTRY[name])
    case.ring_write(ref.REG_CONTROL, 1)
    case.ring_read(ref.REG_CONTROL)
    case.ring_read(ref.REG_STATUS)
    case.ring_write(ref.REG_SHADOW_SLOT + 10, ENTRY["vid1"])
    case.ring_write(ref.REG_CONTROL, 1)
    case.container(SLOT_VID0, 64, True, True)
    case.container(10, 64, True, True)
    case.sof()
    case.container(SLOT_VID0, 64, True, True)
    case.container(SLOT_VID1, 11, True, True)
    case.container(SLOT_ETH, 64, True, True)
    case.container(8, 64, True, True)
    case.container(9, 64, True, True)
    case.container(10, 9, True, True)
    case.sof()
    case.container(SLOT_VID0, 64, True, True)
    case.ring_read(ref.REG_STATUS)
    for slot in (SLOT_VID0, SLOT_VID1, SLOT_ETH, 8, 9, 10):
        case.ring_read(ref.REG_ACTIVE_SLOT + slot)
        case.ring_read(ref.REG_SHADOW_SLOT + slot)
    case.wait_drain()

    # swap back
    case.ring_write(ref.REG_SHADOW_SLOT + 10, ENTRY["ctl"])
    case.ring_write(ref.REG_CONTROL, 1)
    case.sof()
    case.ring_read(ref.REG_STATUS)
    case.ring_read(ref.REG_ACTIVE_SLOT + 10)
    case.container(SLOT_VID0, 64, True, True)
    case.container(SLOT_ETH, 5, True, True)

    # sequence numbers loaded by the ring
    case.mark(6)
    case.ring_read(ref.REG_STATUS, mask=0xC, value=0)
    case.ring_write(ref.REG_SEQ_INIT, 0x4080)
    case.far_end(mute=True, load_expected=0x80)
    case.ring_write(ref.REG_CONTROL, 2)
    case.ring_read(ref.REG_CONTROL)
    case.ring_read(ref.REG_STATUS, mask=0xFF00000F, value=0x40000008 | 0x4 | case.block.active << 1)
    case.far_end()
    case.ctl_seq = 0x40
    for _ in range(6):
        case.control()
    case.control(seq=0x3F)
    for _ in range(3):
        case.control()
    release_traffic(case, 3, 6)
    case.wait_drain()
    case.wait_up_quiet()

    # upstream schedule
    case.mark(7)
    schedule = [1, 2, 0, 3, 2, 2, 1, 0, 3, 3, 0, 1, 2, 1, 3, 0]
    value = sum(use << (2 * slot) for slot, use in enumerate(schedule))
    case.ring_write(ref.REG_UP_SCHEDULE, value)
    case.line(OP_SCHEDULE_STRICT, data=1)
    release_traffic(case, 10, 20, lengths=(64, 128, 256))
    case.wait_up_quiet()
    case.line(OP_SCHEDULE_STRICT, data=0)
    case.ring_write(ref.REG_UP_SCHEDULE, 0x0000AAAA)
    release_traffic(case, 4, 0, lengths=(64, 100))
    case.wait_up_quiet()
    case.ring_write(ref.REG_UP_SCHEDULE, 0x55550000)
    release_traffic(case, 0, 4, lengths=(64, 100))
    case.wait_up_quiet()
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)

    # counters, then clear on read
    case.mark(8)
    case.wait_drain()
    case.counters()
    case.container(SLOT_UNMAPPED, 5, True, True)
    case.container(SLOT_DROP, 5, True, True)
    case.idle(20)
    case.counters()
    case.counters()

    # every entry of both slot-table banks, in both bank orders
    case.mark(9)
    for bank in range(2):
        for index in range(64):
            value = (index + (index >> 4) * 5 + bank * 9) & 0xF
            case.ring_write(ref.REG_SHADOW_SLOT + index, value)
        case.ring_write(ref.REG_CONTROL, 1)
        case.sof()
        case.ring_wait()
    for turn in range(2):
        for addr in range(ref.REG_SHADOW_SLOT, ref.REG_SHADOW_SLOT + 128):
            case.ring_read(addr)
        case.ring_write(ref.REG_CONTROL, 1)
        case.sof()
        case.ring_wait()
    return case


def finish_frames(case, mixer):
    for name in ("vid0", "vid1", "eth", "ctl"):
        while mixer.pending[name]:
            kind, slot, nbytes, first, last = mixer.pending[name].pop(0)
            if kind == "ctl":
                case.control(nbytes, first=first, last=last)
            else:
                case.container(slot, nbytes, first, last)


def run_reset_core():
    case = Case("reset_core", 77, 70000)
    setup(case)
    case.ready(vid0=80, vid1=80, eth=70, ctl=60, pcs_tx=80)
    release_traffic(case, 8, 16)
    mixer = Mixer(case, {"vid0": 25, "vid1": 25, "eth": 20, "ctl": 20, "junk": 5})
    while mixer.words < 500:
        mixer.step()

    # the last accesses before the reset are a shadow write and a swap request
    case.mark(1)
    case.ring_write(ref.REG_SHADOW_SLOT + 22, 0x7)
    case.ring_write(ref.REG_CONTROL, 1)
    while mixer.words < 800:
        mixer.step()
    case.far_end(mute=True)
    case.core_reset(hold=60)
    mixer.pending = {name: [] for name in mixer.weights}
    case.sof()
    case.container(SLOT_UNMAPPED, 8, True, True)
    case.ring_read(ref.REG_STATUS, value=0)
    case.ring_read(ref.REG_SHADOW_SLOT + 22, value=0)
    case.ring_read(ref.REG_CONTROL, value=0)

    # control containers before the exchange are ignored and nothing is sent; the far end's
    # answer gives its base, from which it sends again
    case.mark(2)
    release_traffic(case, 2, 4)
    case.idle(300)
    case.replay(REPLAY_LEARN_CHECK)
    case.ring_read(ref.REG_STATUS, mask=0xC, value=0)
    case.map_slots(STANDARD_MAP)
    stale = case.ctl_seq
    for offset in (-1, 0, 1, -1):
        case.control(seq=ref.seq_add(stale, offset))
    case.replay(REPLAY_LEARN_CHECK)
    case.link_answer(base=stale)
    case.far_end()
    while mixer.words < 1300:
        mixer.step()
    finish_frames(case, mixer)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # ring accesses meeting the reset: pending at its start, and during it
    case.mark(3)
    release_traffic(case, 4, 6)
    while mixer.words < 1600:
        mixer.step()
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x3000)
    case.ring_write(ref.REG_SHADOW_SLOT + 20, 0x9, blocking=False, race=True)
    case.core_reset(hold=150, variant=3, ring_sync=1)
    mixer.pending = {name: [] for name in mixer.weights}
    case.sof()
    case.container(SLOT_UNMAPPED, 16, True, True)
    case.ring_read(ref.REG_SHADOW_SLOT + 20, value=0)
    case.ring_read(ref.REG_REPLAY_TIMEOUT)
    case.ring_write(ref.REG_SHADOW_SLOT + 21, 0x3)
    case.ring_read(ref.REG_SHADOW_SLOT + 21)
    case.ring_read(0x20)
    case.ring_read(0x22)

    # traffic again after the tables are rebuilt and the exchange
    case.mark(4)
    case.map_slots(STANDARD_MAP)
    case.quiet_end()
    release_traffic(case, 3, 6)
    while mixer.words < 2100:
        mixer.step()
    finish_frames(case, mixer)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # downstream loss across a reset: 0x14 fails its CRC and 0x15 passes before the exchange,
    # and both are delivered once after it, the first on the block's NAK
    case.mark(5)
    case.core_reset(hold=60)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.link_answer(base=0x12)
    case.far_end()
    for _ in range(2):
        case.control()
    case.wait_up_quiet()
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.control(40, seq=0x14, crc_bad=True)
    case.control(24, seq=0x15)
    case.replay(REPLAY_LEARN_CHECK)
    case.link_answer(base=0x14)
    case.control(8, seq=0x16)
    case.wait_nak(0x14)
    for seq in (0x14, 0x15, 0x16):
        case.control(seq=seq)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # containers delivered before a reset whose acknowledge the far end had not seen are
    # delivered again; the far end's expected number 0x0A sets the block's next-send number
    case.mark(6)
    case.far_end(mute=True)
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.far_end(load_expected=0x0A)
    case.link_answer(base=0x15)
    for _ in range(3):
        case.control()
    case.wait_drain()

    # upstream across a reset of the shortest allowed length (200 ns): 0x0A to 0x0E are sent
    # and the ACK of 0x0A is still arriving; after the exchange the next container is 0x0F
    case.far_end(lag=4)
    release_traffic(case, 0, 5, lengths=(64,))
    case.replay(REPLAY_WAIT_NEW, 5)
    case.idle(30)
    case.core_reset(hold=28, stale=True)
    case.sof()
    case.map_slots(STANDARD_MAP)
    release_traffic(case, 1, 6, lengths=(64, 100))
    case.replay(REPLAY_STATUS)
    case.link_answer()
    case.far_end(lag=0)
    for _ in range(3):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)
    case.counters()

    # ring writes whose command byte lands on the second and on the third clk_ring edge
    # after the core reset is released
    case.mark(7)
    case.far_end(mute=True)
    case.core_reset(hold=40, probe=2, probe_value=0x0000A5C3)
    case.ring_read(ref.REG_SEQ_INIT)
    case.core_reset(hold=40, probe=3, probe_value=0x00003C5A)
    case.ring_read(ref.REG_SEQ_INIT)
    case.sof()
    case.idle(50)
    case.counters()

    # the reset ends inside a container: its rest, and a whole container after it, come
    # before the first superframe start and are ignored
    case.mark(6)
    case.core_reset(hold=40, inside=True)
    case.container(SLOT_VID0, 64, first=True, last=True, skip=4,
                   fixed_ack={"ack": True, "ackseq": 0x21})
    case.container(SLOT_UNMAPPED, 24, first=True, last=True,
                   fixed_ack={"nak": True, "ackseq": 0x22})
    case.container(SLOT_CTL, 16, first=True, last=True, seq=0x30, fixed_ack={})
    case.sof()
    case.container(SLOT_UNMAPPED, 8, first=True, last=True)
    case.idle(50)
    case.counters()

    # a core reset of at least 230 ns at many phases of a ring write: the status by the clk_ring
    # edge on which it leaves, and the register at its reset value afterwards, so never written
    # twice
    case.mark(7)
    phases = [(count, 0) for count in range(1, 7)] + [(6, delay) for delay in range(1, 150, 4)]
    for register, value in ((ref.REG_SHADOW_SLOT + 30, 0xB), (ref.REG_SEQ_INIT, 0x5A5A),
                            (ref.REG_REPLAY_TIMEOUT, 0x0123)):
        for phase in phases:
            case.ring_write(register, value, blocking=False, race=True, core_phase=True)
            case.core_reset(hold=32, phase=phase)
            case.ring_read(register)
    case.ring_write(ref.REG_SHADOW_SLOT + 30, 0x5)
    case.ring_read(ref.REG_SHADOW_SLOT + 30)
    case.ring_read(ref.REG_ID)
    return case


def run_reset_ring():
    case = Case("reset_ring", 88, 60000)
    setup(case)
    case.map_slots(STANDARD_MAP, swap=False)
    case.ready(vid0=80, vid1=80, eth=70, ctl=60, pcs_tx=80)
    release_traffic(case, 6, 10)
    mixer = Mixer(case, {"vid0": 25, "vid1": 25, "eth": 20, "ctl": 20, "junk": 5})

    def burst(words):
        target = mixer.words + words
        while mixer.words < target:
            mixer.step()

    def quiet_read_rx_good():
        case.idle(30)
        case.ring_read(0x20)

    quiet_read_rx_good()

    # ring reset while idle after an odd and an even number of accesses
    case.mark(1)
    burst(150)
    quiet_read_rx_good()
    burst(100)
    case.ring_reset(hold=4)
    burst(150)
    quiet_read_rx_good()
    case.ring_read(ref.REG_ID)
    burst(100)
    case.ring_reset(hold=9)
    burst(150)
    quiet_read_rx_good()

    # the last access before the reset was a swap request, already taken
    case.mark(2)
    case.ring_write(ref.REG_CONTROL, 1)
    case.sof()
    burst(100)
    case.ring_reset(hold=5)
    burst(150)
    case.ring_read(ref.REG_STATUS, mask=0x3)
    case.sof()
    burst(150)
    case.ring_read(ref.REG_STATUS, mask=0x3)

    # reset in the middle of a request: never performed
    case.mark(3)
    case.ring_write(ref.REG_SEQ_INIT, 0x1111)
    case.ring_write(ref.REG_SEQ_INIT, 0x2222, blocking=False, abandon=True)
    case.ring_reset(hold=5, sync=1, sync_bytes=3)
    burst(100)
    case.ring_read(ref.REG_SEQ_INIT, value=0x1111)

    # reset after a whole request: performed at most once
    case.mark(4)
    burst(120)
    case.idle(30)
    previous = case.block.counters[0]
    case.ring_read(0x20, blocking=False, abandon=True)
    case.ring_reset(hold=5, sync=2)
    burst(200)
    case.idle(30)
    after = case.block.counters[0] - previous
    case.ring_read(0x20, value=previous + after, alternative=after)
    case.block.counters[0] = 0

    # reset during a response
    case.mark(5)
    case.ring_read(ref.REG_ID, blocking=False, abandon=True)
    case.ring_reset(hold=5, sync=3)
    burst(100)

    # a byte on the second edge after release is ignored; one on the third is taken
    case.mark(6)
    case.ring_reset(hold=5, variant=1)
    case.ring_read(ref.REG_SEQ_INIT)
    burst(100)
    case.ring_reset(hold=7, variant=2)
    burst(100)
    finish_frames(case, mixer)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    ring_reset_phases(case, mixer)
    finish_frames(case, mixer)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # scan test mode: no synchronizer stages behind either reset
    case.mark(8)
    case.scan_resets()
    return case


def ring_reset_phases(case, mixer):
    """A ring reset at many phases of a ring write. The register holds the old or the new
    value, the new one if the write completed and the old one if its last byte was not
    taken, and the RX_GOOD read before the write is not repeated."""
    case.mark(7)
    phases = [(1, count, 0) for count in range(1, 7)]
    phases += [(4, 0, delay) for delay in range(0, 150, 4)]
    for index, (sync, count, delay) in enumerate(phases):
        if index % 2:
            register, old, new = ref.REG_SHADOW_SLOT + 40, 0x3, 0xC
        else:
            register, old, new = ref.REG_SEQ_INIT, 0x1000 + index, 0x2000 + index
        case.ring_write(register, old)
        case.idle(30)
        case.ring_read(0x20)
        target = mixer.words + 60
        while mixer.words < target:
            mixer.step()
        case.ring_write(register, new, blocking=False, may_abandon=True)
        case.ring_reset(hold=4, sync=sync, sync_bytes=count, delay=delay)
        case.ring_read(register, value=new, alternative=old, after_race=True)
        case.idle(30)
        case.ring_read(0x20)
    case.ring_write(ref.REG_SEQ_INIT, 0)
    case.ring_write(ref.REG_SHADOW_SLOT + 40, 0)


def run_frames():
    case = Case("frames", 99, 60000)
    setup(case)
    vid0, vid1, eth = SLOT_VID0, SLOT_VID1, SLOT_ETH
    for _ in range(2):
        case.control()

    # a first inside an open frame closes it with a null beat
    case.mark(1)
    case.container(vid0, 64, first=True)
    case.container(vid0, 64)
    case.container(vid0, 30, first=True, last=True)
    case.container(vid1, 64, first=True)
    case.container(vid1, 17, first=True)
    case.container(vid1, 9, last=True)
    case.container(vid0, 64, first=True, crc_bad=True)
    case.container(vid0, 8, first=True, last=True)
    case.container(vid0, 64, first=True, idles=(2,))
    case.container(SLOT_VID0_B, 40, first=True, last=True)
    case.wait_drain()

    # a container without first outside a frame starts a flagged frame
    case.mark(2)
    case.container(vid0, 20, last=True)
    case.container(vid1, 64)
    case.container(vid1, 64)
    case.container(vid1, 5, last=True)
    case.container(vid0, 64)
    case.container(vid0, 3, first=True, last=True)
    case.container(vid0, 64, first=True, last=True)
    case.wait_drain()

    # a CRC failure on any slot marks the open frames of both video streams and fails the
    # open Ethernet frame
    case.mark(3)
    for bad in ("vid0", "vid1", "eth", "ctl", "unmapped", "drop"):
        case.container(vid0, 64, first=True)
        case.container(vid1, 64, first=True)
        case.container(eth, 64, first=True)
        if bad == "ctl":
            seq = case.ctl_seq
            case.control(33, seq=seq, crc_bad=True)
            case.wait_nak(seq)
            case.control(12, seq=seq)
            case.ctl_seq = ref.seq_add(seq, 1)
        else:
            slot = {"vid0": vid0, "vid1": vid1, "eth": eth, "unmapped": SLOT_UNMAPPED,
                    "drop": SLOT_DROP}[bad]
            case.container(slot, 24, crc_bad=True, first=bad in ("unmapped", "drop"))
        case.container(vid0, 16, last=True)
        case.container(vid1, 64, last=True)
        case.container(eth, 20, last=True)
        case.idle(40)
    case.wait_drain()

    # frames that closed before the failure keep a clear tuser
    case.container(vid0, 64, first=True, last=True)
    case.container(SLOT_UNMAPPED, 64, first=True, last=True, crc_bad=True)
    case.container(vid0, 64, first=True, last=True)
    case.container(vid1, 64, first=True, last=True)
    case.eth_frame([64, 7])
    case.container(SLOT_DROP, 5, first=True, last=True, crc_bad=True)
    case.eth_frame([3])
    case.wait_drain()
    case.counters()

    # a superframe start truncates an open container
    case.mark(4)
    case.container(vid0, 64, first=True)
    case.container(vid0, 64, truncate=3)
    case.container(vid0, 64, last=True)
    case.container(vid1, 64, first=True)
    case.container(vid1, 40, last=True, truncate=5)
    case.container(vid1, 64, first=True)
    case.container(vid1, 40, truncate=5)
    case.container(vid1, 64, last=True)
    case.container(vid0, 64, first=True)
    case.container(vid0, 64)
    case.container(vid0, 64, truncate=0)
    case.container(vid0, 12, first=True, truncate=1)
    case.container(vid0, 12, first=True, last=True)
    case.container(vid0, 64, first=True, idles=(1, 3), truncate=4)
    case.container(vid1, 57, first=True, last=True, truncate=8)
    case.wait_drain()
    case.eth_frame([64, 64], last=False)
    case.container(eth, 64, last=True, truncate=8)
    case.idle(40)
    case.container(eth, 64, first=True)
    case.container(eth, 64, truncate=4)
    case.idle(40)
    case.eth_frame([30])
    case.container(vid0, 64, first=True)
    case.container(eth, 64, first=True)
    case.container(vid1, 64, first=True, truncate=2)
    case.container(vid0, 10, last=True)
    case.container(eth, 10, last=True)
    seq = case.ctl_seq
    case.control(50, seq=seq, truncate=3)
    case.wait_nak(seq)
    case.control(50, seq=seq)
    case.ctl_seq = ref.seq_add(seq, 1)
    case.container(SLOT_UNMAPPED, 64, first=True, last=True, truncate=2)
    case.container(SLOT_DROP, 64, first=True, last=True, truncate=8)
    case.container(vid0, 64, first=True, last=True)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # Ethernet frames of at most 30 containers, and orphans counted one by one
    case.mark(5)
    case.eth_frame([10] * 30)
    case.eth_frame([10] * 31)
    case.idle(60)

    # the rest of a failed frame up to its last is discarded with it and counted once
    case.eth_frame([10] * 34)
    case.idle(60)
    case.container(eth, 64, first=True)
    case.container(vid0, 64, first=True, last=True, crc_bad=True)
    case.container(eth, 64)
    case.container(eth, 64)
    case.container(eth, 8, last=True)
    case.idle(60)
    case.eth_frame([64] * 29 + [1])
    case.eth_frame([20], first=False)
    case.eth_frame([64, 64, 8], first=False)
    case.eth_frame([64, 64, 64, 64, 5], crc_bad_at=(1,))
    case.idle(60)
    case.eth_frame([64, 64], last=False)
    case.eth_frame([64, 2])
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()

    # a cut before any word closes the open frame, and an unmapped cut leaves it open
    case.mark(6)
    case.map_slots(STANDARD_MAP, swap=False)
    case.ring_write(ref.REG_SHADOW_SLOT + 11, 0x2)
    case.ring_write(ref.REG_CONTROL, 1)
    case.sof()
    for slot in (vid0, vid1):
        case.container(slot, 64, first=True)
        case.container(slot, 64, truncate=0)
        case.container(slot, 20, last=True)
        case.container(slot, 64, first=True)
        case.container(SLOT_UNMAPPED, 64, first=True, truncate=0)
        case.container(11, 64, first=True, truncate=0)
        case.container(slot, 64)
        case.container(SLOT_UNMAPPED, 64, truncate=3)
        case.container(11, 64, last=True, truncate=8)
        case.container(slot, 20, last=True)
    case.wait_drain()

    # cuts in every descriptor entry of both video streams, with entries waiting behind a slow sink
    case.mark(7)
    case.ready(vid0=30, vid1=30)
    rng = case.rng
    for index in range(96):
        for slot in (vid0, vid1):
            nbytes = rng.choice((64, 40, 17, 8))
            nwords = ref.words_for(nbytes, 8)
            first = rng.random() < 0.3
            last = rng.random() < 0.3
            kind = index % 3
            if kind == 0 and nwords > 1:
                case.container(slot, nbytes, first, last, truncate=rng.randint(1, nwords - 1))
            elif kind == 1:
                case.container(slot, nbytes, first, last, truncate=nwords)
            else:
                case.container(slot, nbytes, first, last)
        case.idle(6)
    case.ready()
    case.wait_drain()
    case.counters()

    slot_corruption(case)
    count_corruption(case)
    cuts_behind_stalled_sink(case)
    return case


def cuts_behind_stalled_sink(case):
    """A video 1 container cut short while the sink holds tready low, with the next frame's
    header written before the cut container is read. Three entries a round, so 32 rounds put
    the cut container in every descriptor entry."""
    case.mark(10)
    vid1 = SLOT_VID1
    for index in range(32):
        case.ready(vid1=0)
        case.container(vid1, 64, first=True)
        case.container(vid1, 64, truncate=1 + index % 7)
        case.container(vid1, 64, first=True, last=True)
        case.idle(4)
        case.ready()
        case.wait_drain(ref.VIDEO1)


def resend_control(case, newest):
    """The far end sends again every control container that was not received, up to newest."""
    for _ in range(8):
        if case.block.control.expected == ref.seq_add(newest, 1):
            break
        case.ctl_seq = case.block.control.expected
        case.control(16)
    assert case.block.control.expected == ref.seq_add(newest, 1)
    case.ctl_seq = case.block.control.expected


def slot_corruption(case):
    """A slot number corrupted on the line: the container fails its CRC on another stream."""
    case.mark(8)
    vid0, vid1, eth = SLOT_VID0, SLOT_VID1, SLOT_ETH
    case.map_slots({**STANDARD_MAP, 33: "vid1"})
    no_ack = {}
    case.container(vid0, 64, first=True)
    case.container(vid1, 64, first=True)
    case.container(eth, 64, first=True)
    case.container(vid0, 64, fixed_ack=no_ack, flip=1 << 5)          # slot 1 read as 33
    case.container(vid0, 16, last=True)
    case.container(vid1, 64, last=True)
    case.container(eth, 20, last=True)
    case.idle(40)
    case.container(vid0, 64, first=True)
    case.container(vid1, 64, first=True)
    case.container(eth, 64, first=True)
    case.container(eth, 64, fixed_ack=no_ack, flip=1 << 0)           # slot 3 read as 2
    case.container(eth, 64)
    case.container(eth, 20, last=True)
    case.container(vid0, 8, last=True)
    case.container(vid1, 8, last=True)
    case.idle(40)
    case.container(vid1, 64, first=True)
    case.container(eth, 64, first=True)
    case.container(eth, 64)
    case.container(eth, 30, last=True, fixed_ack=no_ack, flip=1 << 5)  # slot 3 read as 35
    case.eth_frame([64, 10])
    case.container(vid1, 64, last=True)
    case.idle(40)
    case.container(vid0, 64, first=True)
    case.container(vid0, 20, last=True, fixed_ack=no_ack, flip=1 << 5)  # the end of a frame
    case.container(vid0, 64, first=True, last=True)
    case.idle(40)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()


def count_corruption(case):
    """A byte count corrupted on the line: the words after it are misread until the next
    superframe start."""
    case.mark(9)
    vid0, vid1, eth = SLOT_VID0, SLOT_VID1, SLOT_ETH
    count_flip = 1 << 11                                            # 40 bytes read as 8

    def unmapped(model, item):
        return not model.banks[model.active][item["fields"]["slot"]] & 1

    def plain(reading):
        return all(item["prefix"] or item["stream"] != ref.CONTROL for item in reading)

    def swallowed(reading, sender):
        return not any(item["sender"] == sender and item["role"] == "header" for item in reading)

    # the misread header on an unmapped slot takes the real trailer and the next containers
    case.container(vid0, 64, first=True)
    case.container(vid1, 64, first=True)
    case.container(eth, 64, first=True)
    seq = case.ctl_seq
    specs = [{"slot": vid0, "nbytes": 40},
             {"slot": SLOT_CTL, "nbytes": 16, "seq": seq, "first": True, "last": True},
             {"slot": vid1, "nbytes": 64}, {"slot": eth, "nbytes": 64}]
    misread_burst(case, specs, 0, count_flip,
                  lambda model, reading: (plain(reading) and reading[1]["role"] != "header"
                                          and unmapped(model, reading[1])
                                          and swallowed(reading, 1)))
    case.container(vid0, 16, last=True)
    case.container(vid1, 64, last=True)
    case.container(eth, 20, last=True)
    case.idle(40)
    resend_control(case, seq)
    case.wait_drain()

    # the misread header is a video 1 header, whose beats are whatever words follow it
    case.container(vid0, 64, first=True)
    case.container(vid1, 64, first=True)
    case.container(eth, 64, first=True)
    seq = case.ctl_seq
    misread_burst(case, [{"slot": eth, "nbytes": 40}, {"slot": vid0, "nbytes": 64},
                         {"slot": SLOT_CTL, "nbytes": 8, "seq": seq, "first": True, "last": True},
                         {"slot": eth, "nbytes": 64}], 0, count_flip,
                  lambda model, reading: (plain(reading) and reading[1]["role"] != "header"
                                          and reading[1]["stream"] == ref.VIDEO1
                                          and len(reading[1]["out"]) > 0))
    case.container(eth, 20, last=True)
    case.container(vid0, 8, last=True)
    case.container(vid1, 8, last=True)
    case.idle(40)
    resend_control(case, seq)
    case.wait_drain()

    # a control container misread, and the next one swallowed
    seq = case.ctl_seq
    misread_burst(case, [{"slot": SLOT_CTL, "nbytes": 40, "seq": seq, "first": True, "last": True},
                         {"slot": SLOT_CTL, "nbytes": 24, "seq": ref.seq_add(seq, 1), "first": True,
                          "last": True},
                         {"slot": vid0, "nbytes": 64, "first": True, "last": True}], 0, count_flip,
                  lambda model, reading: (plain(reading) and reading[1]["role"] != "header"
                                          and swallowed(reading, 1)))
    case.idle(40)
    resend_control(case, ref.seq_add(seq, 1))
    case.container(vid0, 64, first=True, last=True)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()


def run_acknowledge():
    case = Case("acknowledge", 111, 40000)
    setup(case, bring_up="load")
    for _ in range(4):
        case.control()
    case.wait_up_quiet()

    # a duplicate owes an acknowledge, which goes alone when upstream is idle
    case.mark(1)
    case.control_at(-1)
    case.wait_up_quiet()
    case.control_at(-5)
    case.wait_up_quiet()
    case.control_at(128)
    case.wait_up_quiet()
    case.control_at(127)
    case.wait_nak(case.ctl_seq)
    case.control()
    case.wait_up_quiet()

    # a NAK is owed once for each expected number
    case.mark(2)
    expected = case.ctl_seq
    case.control_at(2)
    case.wait_nak(expected)
    case.control_at(3)
    case.control(seq=expected, crc_bad=True)
    case.control(seq=expected, truncate=0)
    case.control_at(1)
    case.idle(300)
    case.control()
    case.control_at(4)
    case.wait_nak(ref.seq_add(expected, 1))
    case.control()
    case.control()
    case.wait_up_quiet()
    case.counters()

    # an owed NAK is dropped when the expected number advances before a header carries it
    case.mark(3)
    case.ready(pcs_tx=0)
    case.control_at(-2)
    case.idle(40)
    case.control_at(6)
    case.control()
    case.idle(200)
    case.ready()
    case.wait_up_quiet()

    # the acknowledge is taken when a header is first offered
    case.mark(4)
    case.ready(pcs_tx=0)
    case.up_message(ref.KIND_ETHERNET, 100)
    case.release()
    case.idle(80)
    for _ in range(3):
        case.control()
    case.idle(150)
    case.ready()
    case.wait_up_quiet()
    case.ready(pcs_tx=30)
    release_traffic(case, 3, 0)
    for _ in range(5):
        case.control()
        case.idle(20)
    case.ready()
    case.wait_up_quiet()

    # acknowledge-only containers go whatever the schedule
    case.mark(5)
    case.ring_write(ref.REG_UP_SCHEDULE, 0)
    for _ in range(3):
        case.control()
        case.idle(30)
    case.wait_up_quiet()
    case.control_at(-3)
    case.wait_up_quiet()
    case.control_at(9)
    case.wait_nak(case.ctl_seq)
    case.control()
    case.wait_up_quiet()
    case.ring_write(ref.REG_UP_SCHEDULE, 0xCCCC3333)
    release_traffic(case, 3, 3)
    case.wait_up_quiet()
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)

    # errors mixed with traffic in both directions
    case.mark(6)
    case.ready(pcs_tx=70, ctl=80)
    release_traffic(case, 6, 12)
    mixer = Mixer(case, {"vid0": 10, "vid1": 10, "eth": 10, "ctl": 40, "junk": 5},
                  control_errors=True, idle_rate=0.4)
    while mixer.words < 1200:
        mixer.step()
    finish_frames(case, mixer)
    case.ready()
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


def run_restart():
    case = Case("restart", 122, 90000)

    # cold start: the far end, quiet itself, misses the block's first request, and its own
    # request then reaches the waiting block, which takes 0 and 0 and answers with them
    case.far_end(mute=True, load_expected=0)
    case.ready()
    case.map_slots(STANDARD_MAP)
    case.sof()
    case.ctl_seq = 0
    release_traffic(case, 1, 4)
    case.wait_quiet()
    case.replay(REPLAY_LEARN_CHECK)
    case.replay(REPLAY_STATUS)
    case.link_answer(lost=True)
    case.link_request(adopt=True)
    case.far_end()
    for _ in range(3):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)
    case.counters()

    # cold start the other way round: the far end, waiting, takes the block's request and
    # answers with 0 and 0
    case.mark(1)
    case.core_reset(hold=40)
    case.far_end(load_expected=0)
    case.sof()
    case.map_slots(STANDARD_MAP)
    release_traffic(case, 0, 3)
    case.link_answer(base=0)
    for _ in range(2):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)

    # crossing requests: the far end takes the block's request and becomes known, its own
    # request reaches the waiting block, and its answer then finds the block known
    case.core_reset(hold=40)
    case.far_end(load_expected=0)
    case.sof()
    case.map_slots(STANDARD_MAP)
    release_traffic(case, 0, 2)
    case.wait_quiet()
    case.link_answer(lost=True)
    case.link_request()
    case.ctl_seq = 0
    case.link_unasked(0, 0)
    for _ in range(2):
        case.control()
    case.wait_drain()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)

    # a request and an answer in the quiet time are ignored; the first request is lost, the
    # answer to the second fails its CRC, and so does a request of the far end; the third is
    # answered by a container that is also a request
    case.mark(2)
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.link_unasked(0x77, 0x66)
    case.link_request()
    release_traffic(case, 2, 4)
    case.link_answer(lost=True)
    case.link_answer(bad=True)
    case.link_request(bad=True)
    case.replay(REPLAY_STATUS)
    case.link_answer(base=ref.seq_add(case.ctl_seq, 3), request=True)
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)

    # an answer while known is ignored
    case.link_unasked(0x55, 0x44)
    case.link_unasked(0x56, 0x45, bad=True)
    for _ in range(3):
        case.control()
    release_traffic(case, 1, 3)
    case.wait_drain()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)
    case.counters()

    # far-end reset: the far end's request is answered with the block's base and expected
    # number, and the block keeps its window, which it sends again on its timeout
    case.mark(3)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 600)
    case.far_end(freeze=True)
    release_traffic(case, 0, 6, lengths=(64,))
    case.replay(REPLAY_WAIT_NEW, 6)
    case.far_end(mute=True)
    case.idle(200)
    case.replay(REPLAY_STATUS)
    case.link_request(adopt=True)
    case.replay(REPLAY_STATUS)
    case.far_end()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)
    for _ in range(2):
        case.control()
    case.wait_drain()

    # several requests while pcs_tx holds a container owe one answer
    case.up_message(ref.KIND_ETHERNET, 192)
    case.release()
    case.held_requests(3)
    case.wait_up_quiet()

    # the numbers of an answer are those of its first offer
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0xFFFF)
    case.far_end(freeze=True)
    release_traffic(case, 0, 4, lengths=(64,))
    case.replay(REPLAY_WAIT_NEW, 4)
    case.idle(100)
    case.hold_answer()
    case.far_end()
    case.wait_up_quiet()
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x0800)
    case.counters()

    # requests follow a new REPLAY_TIMEOUT, and CONTROL.SEQ_LOAD in the waiting state ends
    # them: a later answer is ignored, and an acknowledge is owed
    case.mark(4)
    case.far_end(mute=True)
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.wait_quiet()
    case.link_answer(lost=True)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 300)
    for _ in range(3):
        case.link_answer(lost=True)
    case.seq_load(0x3C, 0xA0, mute_after=True)
    case.wait_up_quiet(timeout=2000)
    case.link_unasked(0x11, 0x22)
    case.replay(REPLAY_STATUS)
    case.far_end()
    release_traffic(case, 1, 4)
    for _ in range(3):
        case.control()
    case.wait_up_quiet()
    case.replay(REPLAY_STATUS)

    # CONTROL.SEQ_LOAD empties the window: nothing outstanding is sent again
    case.mark(5)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0xFFFF)
    case.far_end(freeze=True)
    for _ in range(6):
        case.up_message(ref.KIND_CONTROL, 64)
    case.release()
    case.replay(REPLAY_WAIT_NEW, 6)
    case.idle(100)
    case.replay(REPLAY_STATUS)
    case.seq_load(0x70, ref.seq_add(case.ctl_seq, 40))
    case.replay(REPLAY_STATUS)
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 64)
    case.idle(400)
    release_traffic(case, 1, 4, lengths=(64,))
    for _ in range(3):
        case.control()
    case.wait_up_quiet()
    case.ring_write(ref.REG_REPLAY_TIMEOUT, 0x0800)
    case.counters()

    load_among_copies(case)
    return case


def load_among_copies(case):
    """CONTROL.SEQ_LOAD while control containers are being copied. The schedule holds control
    back, so the copies run ahead with nothing on pcs_tx, and each round moves the load two
    cycles later against them. The copied containers go out after the load with the loaded numbers."""
    case.mark(6)
    for index in range(14):
        next_send = (0x20 + 0x11 * index) & 0xFF
        expected = ref.seq_add(case.ctl_seq, 3)
        case.ring_write(ref.REG_UP_SCHEDULE, 0xAAAAAAAA)
        for _ in range(12):
            case.up_message(ref.KIND_CONTROL, 4)
        case.ring_write(ref.REG_SEQ_INIT, next_send | expected << 8)
        case.far_end(mute=True, load_expected=next_send)
        case.ring_write(ref.REG_CONTROL, 2, blocking=False)
        case.idle(42 + 2 * index)
        case.release()
        case.ring_wait()
        case.ctl_seq = expected
        case.far_end()
        case.ring_write(ref.REG_UP_SCHEDULE, 0xFFFFFFFF)
        case.control()
        case.wait_drain()
        case.wait_up_quiet()


def run_reset_control():
    case = Case("reset_control", 133, 30000)
    case.acknowledge_after_delivery()
    case.ctl_seq = 0x1C
    setup(case)
    for _ in range(4):
        case.control()
    case.wait_drain(ref.CONTROL)
    case.wait_up_quiet()

    # containers that wait behind a low ctl_dn_tready are not acknowledged, so after the core
    # reset the far end still holds them and sends them again from its base
    case.mark(1)
    case.ready(ctl=0)
    base = case.ctl_seq
    waiting = []
    for nbytes, first, last in ((64, True, True), (40, True, False), (12, False, True)):
        waiting.append((nbytes, first, last, case.control(nbytes, first=first, last=last)))
    case.idle(300)
    case.far_end(mute=True)
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.ready(ctl=0)
    case.link_answer(base=base, tracked=True)
    case.far_end()
    for nbytes, first, last, cid in waiting:
        case.control(nbytes, first=first, last=last, cid=cid, resend=True)

    # a gap while they wait owes a NAK, which acknowledges them too and so waits for ctl_dn
    ahead = case.control_at(1, nbytes=16)
    case.idle(300)
    case.ready()
    case.wait_drain(ref.CONTROL)
    case.wait_up_quiet()
    case.control(28)
    case.control(16, cid=ahead)
    case.wait_drain(ref.CONTROL)
    case.wait_release(ref.seq_add(case.ctl_seq, -1))
    case.wait_up_quiet()
    case.counters()

    # a message cut by a core reset after its second container was delivered; the far end
    # never saw that container's acknowledge and sends it again, and nothing of the message
    # may reach ctl_dn after the reset
    case.mark(2)
    case.control(24, last=False)
    case.wait_drain(ref.CONTROL)
    case.wait_release(ref.seq_add(case.ctl_seq, -1))
    case.far_end(deaf=True)
    cut = case.ctl_seq
    middle = case.control(36, first=False, last=False)
    case.wait_drain(ref.CONTROL)
    case.idle(100)
    case.far_end(mute=True, deaf=True)
    case.core_reset(hold=40)
    case.sof()
    case.map_slots(STANDARD_MAP)
    case.link_answer(base=cut, tracked=True)
    case.far_end()
    case.control(36, first=False, last=False, cid=middle, resend=True)
    case.control(20, first=False, last=True)
    case.control(8)
    case.control(64, last=False)
    case.control(30, first=False)
    case.wait_drain(ref.CONTROL)
    case.wait_release(ref.seq_add(case.ctl_seq, -1))
    case.wait_up_quiet()
    case.counters()
    return case


def owe_acknowledges(case, gap=True):
    """Control containers that the block must acknowledge: taken on ctl_dn, a duplicate,
    and a gap right behind a 64-byte container, whose NAK is owed once that container has
    left on ctl_dn."""
    for nbytes in (64, 1, 37):
        case.control(nbytes)
        case.idle(60)
    case.control_at(-1)
    case.idle(60)
    case.control(64)
    if gap:
        case.control_at(1, nbytes=8)
    case.idle(60)
    case.control()
    case.idle(40)
    case.control(64)
    case.idle(60)


def run_ack_slot():
    case = Case("ack_slot", 133, 60000)
    setup(case, bring_up="load")
    case.wait_up_quiet()
    case.ack_bound(ACK_BOUND)

    # no Ethernet slot while a frame waits on eth_up
    case.mark(1)
    case.ring_write(ref.REG_UP_SCHEDULE, SCHEDULE_CONTROL)
    case.up_message(ref.KIND_ETHERNET, 300)
    case.release()
    case.idle(150)
    owe_acknowledges(case)
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)
    case.wait_up_quiet()

    # no control slot while a message waits on ctl_up
    case.mark(2)
    case.ring_write(ref.REG_UP_SCHEDULE, SCHEDULE_ETHERNET)
    case.up_message(ref.KIND_CONTROL, 150)
    case.release()
    case.idle(150)
    owe_acknowledges(case)
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)
    case.wait_up_quiet()

    # every slot skipped while both streams wait, then skip slots between one Ethernet and
    # one control slot while both flow
    case.mark(3)
    case.ring_write(ref.REG_UP_SCHEDULE, 0)
    case.up_message(ref.KIND_ETHERNET, 200)
    case.up_message(ref.KIND_CONTROL, 100)
    case.release()
    case.idle(150)
    owe_acknowledges(case)
    case.ring_write(ref.REG_UP_SCHEDULE, 2 << 2 * 5 | 1 << 2 * 11)
    release_traffic(case, 8, 6)
    owe_acknowledges(case, gap=False)
    case.wait_up_quiet()
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)

    # the PCS takes words at random while Ethernet waits without a slot
    case.mark(4)
    case.ready(pcs_tx=50)
    case.ring_write(ref.REG_UP_SCHEDULE, SCHEDULE_CONTROL)
    release_traffic(case, 3, 4)
    case.idle(150)
    owe_acknowledges(case)
    case.ring_write(ref.REG_UP_SCHEDULE, ref.MASK32)
    case.wait_up_quiet()
    case.ready()

    # traffic both ways under the default schedule, acknowledges mostly in data headers
    case.mark(5)
    release_traffic(case, 10, 10)
    mixer = Mixer(case, {"vid0": 10, "vid1": 5, "eth": 15, "ctl": 40, "junk": 5}, idle_rate=0.3)
    while mixer.words < 1500:
        mixer.step()
    finish_frames(case, mixer)
    case.wait_drain()
    case.wait_up_quiet()
    case.counters()
    return case


RUNS = (run_workload, run_stress, run_latency, run_overflow, run_replay, run_registers,
        run_reset_core, run_reset_ring, run_frames, run_acknowledge, run_restart,
        run_reset_control, run_ack_slot)


def main():
    assert ref.self_test()
    total = 0
    for run in RUNS:
        case = run()
        path = case.write(HERE)
        size = os.path.getsize(path)
        total += size
        print("%-40s %6d lines %7d bytes" % (os.path.relpath(path), len(case.commands)
                                              + len(case.ingress) + len(case.expected) + 1, size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
