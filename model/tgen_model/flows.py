"""Recorded TCP flows and raw frames, as captured at both ends of each pair."""

import heapq
import random
import struct
from dataclasses import dataclass
from typing import Optional

from . import formats
from .formats import Record, TYPE_TCP, TYPE_EXTENSION, TYPE_RAW, KIND_SEQUENCE, KIND_ACKNOWLEDGMENT
from .frames import (ACK, FIN, SYN, RST, PSH, NOP, build_ipv4, build_tcp, frame_span_bytes, mac_bytes,
                     option_mss, option_sack_permitted, option_timestamps, option_window_scale, tcp_checksum,
                     PROTOCOL_UDP, MIN_IDLE, FORWARD_MIN_BYTES)

BYTE_PS = 8000
MASK32 = 0xFFFFFFFF
DEFAULT_CLIENT_PORT_BASE = (0x8000, 0x4000)

# Idles too long for one gap are split by minimum frames of the local
# experimental EtherType, which the DUT is expected to pass or drop.
IDLE_FILLER_BYTES = 64

# One-way delay of the recorded path in byte times (2 us), first byte out to first byte in
DEFAULT_ONE_WAY = 250
IDLE_ETHERTYPE = 0x88B5


@dataclass
class PortConfig:
    port: int
    dst_mac: bytes
    src_mac: bytes
    vlan: bool = False
    tci: int = 0

    @property
    def l2_bytes(self):
        return 18 if self.vlan else 14


def default_ports():
    return [PortConfig(p, mac_bytes("02:de:00:00:0%d:01" % p), mac_bytes("02:7a:00:00:0%d:00" % p))
            for p in range(4)]


def serial_lt(a, b):
    return a != b and ((b - a) & MASK32) < 0x80000000


def serial_max(a, b):
    return b if serial_lt(a, b) else a


@dataclass(eq=False)
class Segment:
    flow: "Flow"
    end: int
    flags: int
    seq: int
    ack: int
    payload: int
    options: bytes
    window: int
    ip_id: int
    peer: Optional["Segment"] = None
    delay: int = MIN_IDLE
    at: Optional[int] = None
    start: bool = False
    last: bool = False
    time: Optional[int] = None
    arrival: Optional[int] = None
    length: int = 0
    previous: Optional["Segment"] = None
    ordinal: int = 0
    await_ack: bool = False

    @property
    def port(self):
        return 2 * self.flow.pair + self.end

    @property
    def seq_end(self):
        return (self.seq + self.payload + (1 if self.flags & SYN else 0) + (1 if self.flags & FIN else 0)) & MASK32

    @property
    def tcp_bytes(self):
        return 20 + len(self.options)

    @property
    def ip_total(self):
        return 20 + self.tcp_bytes + self.payload

    def awaited(self):
        """(kind, value) that this segment waits for, or None when ungated."""
        peer = self.peer
        if peer is None:
            return None
        if peer.seq_end != peer.seq and not self.await_ack:
            return KIND_SEQUENCE, peer.seq_end
        return KIND_ACKNOWLEDGMENT, peer.ack


@dataclass(eq=False)
class RawFrame:
    port: int
    at: int
    data: bytes
    length: int
    time: Optional[int] = None
    arrival: Optional[int] = None


@dataclass(eq=False)
class Marker:
    port: int
    flow: "Flow"
    at: Optional[int] = None
    time: Optional[int] = None


class Flow:
    def __init__(self, session, pair, index, generation=0, client_end=0, one_way=DEFAULT_ONE_WAY, server_port=80,
                 timestamps=True, window=64240, isn=None, offload=False, empty_end=None):
        if not 0 <= index <= formats.MAX_FLOW:
            raise ValueError("flow index %d" % index)
        self.session = session
        self.pair = pair
        self.index = index
        self.generation = generation
        self.client_end = client_end
        self.one_way = one_way
        self.timestamps = timestamps
        self.window = window
        self.offload = offload
        self.empty_end = empty_end
        rng = session.rng
        self.client_port = session.client_port_base[pair] + (generation & 15) * 2048 + index
        if self.client_port > 0xFFFF:
            raise ValueError("client port %d out of range" % self.client_port)
        self.server_port = server_port
        self.ip = [None, None]
        self.ip[client_end] = bytes([10, 16 * pair + 1, index >> 8, index & 0xFF])
        self.ip[client_end ^ 1] = bytes([10, 16 * pair + 2, generation & 15, 1 + index % 200])
        if isn is None:
            isn = (rng.getrandbits(32), rng.getrandbits(32))
        self.snd_next = [isn[0] & MASK32, isn[1] & MASK32]
        self.rcv_next = [None, None]
        self.ts_value = [rng.getrandbits(31), rng.getrandbits(31)]
        self.ts_echo = [0, 0]
        self.ip_id = [rng.getrandbits(16), rng.getrandbits(16)]
        self.segments = []
        self.marker = None

    @property
    def key(self):
        return (self.pair, self.index, self.generation & 15)

    def ports_of(self, end):
        return self.session.ports[2 * self.pair + end]

    def own_previous(self, end):
        for seg in reversed(self.segments):
            if seg.end == end:
                return seg
        return None

    def send(self, end, flags, payload=0, peer=None, delay=MIN_IDLE, at=None, options=None, ack=None,
             window=None, await_ack=False, recorded_length=None, seq=None):
        """One segment. recorded_length stands for a capture that gave a frame a length shorter than its
        headers, which the record then carries and the recording's time line follows. seq below the end's
        next sequence number makes a retransmission."""
        if peer is not None and peer.end == end:
            raise ValueError("a segment cannot wait for its own end")
        if peer is not None:
            if self.rcv_next[end] is None:
                self.rcv_next[end] = peer.seq_end
            else:
                self.rcv_next[end] = serial_max(self.rcv_next[end], peer.seq_end)
            self.ts_echo[end] = self.ts_value_of(peer)
        if options is None:
            options = b""
            if self.timestamps:
                options = NOP + NOP + option_timestamps(self.ts_value[end], self.ts_echo[end])
        self.ts_value[end] += 1
        if not flags & SYN or flags & ACK:
            flags |= ACK
        if flags == SYN:
            ack_value = 0
        else:
            ack_value = ack
            if ack_value is None:
                ack_value = self.rcv_next[end] if self.rcv_next[end] is not None else self.snd_next[end ^ 1]
        seg = Segment(flow=self, end=end, flags=flags, seq=self.snd_next[end] if seq is None else seq & MASK32,
                      ack=ack_value, payload=payload,
                      options=bytes(options), window=self.window if window is None else window,
                      ip_id=self.ip_id[end], peer=peer, delay=delay, at=at,
                      previous=self.own_previous(end), await_ack=await_ack)
        seg.ts_sent = self.ts_value[end] - 1
        self.ip_id[end] = (self.ip_id[end] + 1) & 0xFFFF
        self.snd_next[end] = serial_max(self.snd_next[end], seg.seq_end)
        if seg.previous is None:
            seg.start = True
            if peer is None and at is None:
                raise ValueError("first segment of an end needs a time or a peer")
        length = max(formats.MIN_FRAME, self.ports_of(end).l2_bytes + seg.ip_total + 4)
        limit = formats.MAX_FRAME_TAGGED if self.ports_of(end).vlan else formats.MAX_FRAME
        if length > limit:
            raise ValueError("segment of %d bytes on port %d" % (length, seg.port))
        if recorded_length is not None:
            if not formats.MIN_FRAME <= recorded_length <= length:
                raise ValueError("recorded length %d for a frame of %d bytes" % (recorded_length, length))
            length = recorded_length
        seg.length = length
        if peer is not None and seg.awaited()[0] == KIND_ACKNOWLEDGMENT:
            seg.ordinal = self.ordinal_of(peer)
        self.segments.append(seg)
        return seg

    def ordinal_of(self, peer):
        """Occurrence of the peer's acknowledgment among the acknowledgments its end sent up to it. A repeat
        is an occurrence only as a pure ACK or with sequence space beyond every earlier segment of the end."""
        highest = None
        count = 0
        sent_end = None
        for other in self.segments:
            if other.end != peer.end:
                continue
            new_space = sent_end is None or serial_lt(sent_end, other.seq_end)
            sent_end = other.seq_end if new_space else sent_end
            if not other.flags & ACK:
                continue
            if highest is None or serial_lt(highest, other.ack):
                highest, count = other.ack, 1
            elif other.ack == highest and (other.seq_end == other.seq or new_space):
                count += 1
            if other is peer:
                break
        if peer.ack != highest:
            raise ValueError("flow %d: awaited acknowledgment %08x is below one sent before it"
                             % (self.index, peer.ack))
        if count > formats.MAX_ORDINAL:
            raise ValueError("flow %d: acknowledgment %08x repeats %d times, more than the engine counts"
                             % (self.index, peer.ack, count))
        return count

    def ts_value_of(self, seg):
        return getattr(seg, "ts_sent", 0)

    # Common exchanges

    def syn_options(self, end, long=False, echo=0):
        options = option_mss(1460) + option_sack_permitted() + option_timestamps(self.ts_value[end], echo)
        options += NOP + option_window_scale(7)
        if long:
            options += NOP * 20
        return options

    def handshake(self, at, response=40, long_options=False):
        client = self.client_end
        syn = self.send(client, SYN, at=at, options=self.syn_options(client, long_options))
        synack = self.send(client ^ 1, SYN | ACK, peer=syn, delay=response,
                           options=self.syn_options(client ^ 1, long_options, syn.ts_sent))
        final = self.send(client, ACK, peer=synack, delay=response // 2 + MIN_IDLE)
        return syn, synack, final

    def request(self, size, peer=None, delay=MIN_IDLE, at=None):
        return self.send(self.client_end, ACK | PSH, payload=size, peer=peer, delay=delay, at=at)

    def burst(self, end, sizes, peer=None, delay=MIN_IDLE, spacing=MIN_IDLE):
        """First segment waits for peer; the others follow it back to back."""
        segments = []
        for n, size in enumerate(sizes):
            segments.append(self.send(end, ACK | (PSH if n == len(sizes) - 1 else 0), payload=size,
                                      peer=peer if n == 0 else None, delay=delay if n == 0 else spacing))
        return segments

    def ack(self, end, peer, delay=MIN_IDLE):
        return self.send(end, ACK, peer=peer, delay=delay)

    def teardown(self, peer, delay=40, closer=None):
        closer = self.client_end if closer is None else closer
        if peer is not None and peer.end == closer:
            peer = None
        fin = self.send(closer, FIN | ACK, peer=peer, delay=delay)
        finack = self.send(closer ^ 1, FIN | ACK, peer=fin, delay=delay)
        final = self.send(closer, ACK, peer=finack, delay=MIN_IDLE)
        return fin, finack, final

    def bulk(self, end, peer, segments, size=1448, window=4, ack_delay=MIN_IDLE, response=MIN_IDLE):
        """A transfer of segments from end, released window by window by pure ACKs of the other end."""
        sent = []
        gate = peer
        remaining = segments
        while remaining:
            count = min(window, remaining)
            chunk = self.burst(end, [size] * count, peer=gate, delay=response)
            sent += chunk
            remaining -= count
            acks = []
            for n in range(1, count, 2):
                acks.append(self.ack(end ^ 1, chunk[n], delay=ack_delay))
            if count % 2:
                acks.append(self.ack(end ^ 1, chunk[-1], delay=ack_delay))
            gate = acks[-1]
        return sent, gate

    def reset(self, end, peer=None, delay=MIN_IDLE, at=None):
        return self.send(end, RST | ACK, peer=peer, delay=delay, at=at, options=b"")


class Session:
    """One replay session: the flows and raw frames that are armed and run together."""

    def __init__(self, seed=1, ports=None, client_port_base=DEFAULT_CLIENT_PORT_BASE, timeout_ms=1,
                 read_ahead=96):
        self.rng = random.Random(seed)
        self.ports = ports if ports is not None else default_ports()
        self.client_port_base = tuple(client_port_base)
        self.timeout_ms = timeout_ms
        self.read_ahead = read_ahead
        self.flows = []
        self.raws = []
        self.raw_count = 0

    def flow(self, pair, index, **options):
        flow = Flow(self, pair, index, **options)
        self.flows.append(flow)
        return flow

    def raw(self, port, at, kind="udp", length=64):
        cfg = self.ports[port]
        count = self.raw_count
        self.raw_count += 1
        if kind == "udp":
            total = length - 18
            ip = build_ipv4(total, count & 0xFFFF, bytes([10, 200, port, 1]), bytes([10, 201, port, 1]),
                            protocol=PROTOCOL_UDP)
            udp = struct.pack("!HHHH", 5000, 5001, total - 20, 0)
            body = cfg.dst_mac + cfg.src_mac + b"\x08\x00" + ip + udp + struct.pack("!I", count)
        elif kind == "arp":
            arp = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, cfg.src_mac,
                              bytes([10, 202, count >> 8 & 0xFF, count & 0xFF]), bytes(6), bytes([10, 202, 0, 1]))
            body = b"\xff" * 6 + cfg.src_mac + b"\x08\x06" + arp
        else:
            body = cfg.dst_mac + cfg.src_mac + b"\x88\xb5" + struct.pack("!II", 0x7467656E, count)
        data = (body + bytes(formats.HEADER_BYTES))[:formats.HEADER_BYTES]
        raw = RawFrame(port=port, at=at, data=data, length=length)
        self.raws.append(raw)
        return raw

    def record(self, suffix=""):
        return Recording(self, suffix)


@dataclass(eq=False)
class Entry:
    id: str
    port: int
    record: Record
    extension: Optional[Record] = None
    time: Optional[int] = None
    segment: Optional[Segment] = None
    raw: Optional[RawFrame] = None
    marker: Optional[Marker] = None

    @property
    def flow_key(self):
        if self.segment is not None:
            return self.segment.flow.key
        if self.marker is not None:
            return self.marker.flow.key
        return None


def _tcp_record(seg, rng):
    flow = seg.flow
    ip = build_ipv4(seg.ip_total, seg.ip_id, flow.ip[seg.end], flow.ip[seg.end ^ 1],
                    checksum=rng.getrandbits(16) if flow.offload else None)
    source, destination = ((flow.client_port, flow.server_port) if seg.end == flow.client_end
                           else (flow.server_port, flow.client_port))
    tcp = build_tcp(source, destination, seg.seq, seg.ack, seg.flags, seg.window, seg.options)
    checksum = tcp_checksum(ip, tcp, seg.ip_total - 20)
    if seg.payload or flow.offload:
        # The recorded checksum covers payload bytes that the record does not carry.
        checksum ^= 1 + rng.getrandbits(15)
    tcp = tcp[:16] + struct.pack("!H", checksum) + tcp[18:]
    header = ip + (tcp + bytes(32))[:32]
    awaited = seg.awaited()
    record = Record(TYPE_TCP, length=seg.length, flow=flow.index, generation=flow.generation & 15,
                    last=seg.last, start=seg.start, gated=awaited is not None,
                    awaited_kind=awaited[0] if awaited else 0, awaited=awaited[1] if awaited else 0,
                    header=header)
    if formats.names_ordinal(record):
        record.header = formats.with_ordinal(record.header, seg.ordinal)
    # Only a SYN gets an extension record. Any other longer header is sent
    # with zeros from TCP byte 32.
    extension = None
    if len(tcp) > 32 and seg.flags & SYN:
        extension = Record(TYPE_EXTENSION, length=seg.length, flow=flow.index, generation=flow.generation & 15,
                           header=(tcp[32:] + bytes(52))[:52])
    return record, extension


class Recording:
    """Places every frame of a session on its port's wire and derives the records."""

    def __init__(self, session, suffix=""):
        self.session = session
        self.suffix = suffix
        self.ports = {p: [] for p in range(4)}
        self.fillers = []
        self._schedule()
        self._build()

    def _schedule(self):
        """Places every frame on its port's wire. The recorded path behaves as the testbench's DUT does: a
        frame starts at the far end its one-way delay after it started here, but not before its own last byte
        has left (store and forward), and frames queue on the far end's receive wire."""
        session = self.session
        port_free = [0, 0, 0, 0]
        receive_free = [0, 0, 0, 0]
        after_send = {}
        after_arrival = {}
        heap = []
        order = 0

        def desired(seg):
            if seg.peer is not None:
                t = seg.peer.arrival + 1 + seg.delay
            elif seg.previous is not None:
                t = seg.previous.time + frame_span_bytes(seg.previous.length) + 1 + seg.delay
            else:
                t = seg.at
            if seg.previous is not None:
                t = max(t, seg.previous.time + frame_span_bytes(seg.previous.length) + 1 + MIN_IDLE)
            return t

        def push(t, arriving, item):
            nonlocal order
            heapq.heappush(heap, (t, order, arriving, item))
            order += 1

        def release(dependents, item):
            for dep in dependents.get(item, []):
                waiting[dep] -= 1
                if waiting[dep] == 0:
                    push(desired(dep), False, dep)

        waiting = {}
        for flow in session.flows:
            if not flow.segments:
                continue
            for end in (0, 1):
                own = [s for s in flow.segments if s.end == end]
                if own:
                    own[-1].last = True
            for seg in flow.segments:
                waiting[seg] = 0
                if seg.peer is not None:
                    after_arrival.setdefault(seg.peer, []).append(seg)
                    waiting[seg] += 1
                if seg.previous is not None:
                    after_send.setdefault(seg.previous, []).append(seg)
                    waiting[seg] += 1
                if not waiting[seg]:
                    push(desired(seg), False, seg)
        for raw in session.raws:
            push(raw.at, False, raw)

        while heap:
            t, _, arriving, item = heapq.heappop(heap)
            port = item.port
            span = frame_span_bytes(item.length)
            if arriving:
                first = max(t, receive_free[port ^ 1])
                item.arrival = first + span
                receive_free[port ^ 1] = item.arrival + 1 + MIN_IDLE
                release(after_arrival, item)
                continue
            item.time = max(t, port_free[port])
            port_free[port] = item.time + span + 1 + MIN_IDLE
            one_way = item.flow.one_way if isinstance(item, Segment) else DEFAULT_ONE_WAY
            push(item.time + max(one_way, span + FORWARD_MIN_BYTES), True, item)
            release(after_send, item)
        for seg, count in waiting.items():
            if count:
                raise ValueError("flow %d: segment left unscheduled" % seg.flow.index)

    def _build(self):
        session = self.session
        rng = random.Random(session.rng.getrandbits(32))
        items = {p: [] for p in range(4)}
        for flow in session.flows:
            for seg in flow.segments:
                items[seg.port].append((seg.time, 0, seg))
            ends = {s.end for s in flow.segments}
            for end in (0, 1):
                if end not in ends and flow.segments:
                    marker = Marker(port=2 * flow.pair + end, flow=flow)
                    marker.time = flow.segments[0].time if flow.empty_end is None else flow.empty_end
                    flow.marker = marker
                    items[marker.port].append((marker.time, 1, marker))
        for raw in session.raws:
            items[raw.port].append((raw.time, 0, raw))

        for port in range(4):
            previous_last = -1
            for n, (time, _, item) in enumerate(sorted(items[port], key=lambda x: (x[0], x[1]))):
                gated = isinstance(item, Segment) and item.peer is not None
                if not isinstance(item, Marker) and not gated:
                    previous_last = self._fill_idle(port, previous_last, time)
                entry_id = self.next_id(port)
                if isinstance(item, Marker):
                    flow = item.flow
                    record = formats.empty_end_marker(flow.index, flow.generation & 15)
                    self.ports[port].append(Entry(entry_id, port, record, time=time, marker=item))
                    continue
                if isinstance(item, RawFrame):
                    record = Record(TYPE_RAW, length=item.length, gap=time - previous_last - 1, header=item.data)
                    entry = Entry(entry_id, port, record, time=time, raw=item)
                else:
                    record, extension = _tcp_record(item, rng)
                    if item.peer is not None:
                        arrival = item.peer.arrival
                        record.gap = time - arrival - 1
                    else:
                        record.gap = time - previous_last - 1
                    entry = Entry(entry_id, port, record, extension=extension, time=time, segment=item)
                    item.entry = entry
                if record.gap < 0:
                    raise ValueError("negative gap on %s" % entry_id)
                if record.gap > formats.MAX_GAP:
                    raise ValueError("%s waits %d byte times after its peer, beyond the gap field"
                                     % (entry_id, record.gap))
                self.ports[port].append(entry)
                previous_last = time + frame_span_bytes(record.length)

    def _fill_idle(self, port, previous_last, time):
        """Splits an idle too long for one gap with short filler frames, and returns the new last byte."""
        span = frame_span_bytes(IDLE_FILLER_BYTES)
        cfg = self.session.ports[port]
        while time - previous_last - 1 > formats.MAX_GAP:
            gap = min(formats.MAX_GAP, time - previous_last - 1 - span - 1 - MIN_IDLE)
            start = previous_last + 1 + gap
            body = cfg.dst_mac + cfg.src_mac + struct.pack("!HI", IDLE_ETHERTYPE, len(self.fillers))
            header = (body + bytes(formats.HEADER_BYTES))[:formats.HEADER_BYTES]
            record = Record(TYPE_RAW, length=IDLE_FILLER_BYTES, gap=gap, header=header)
            raw = RawFrame(port=port, at=start, data=header, length=IDLE_FILLER_BYTES, time=start)
            self.fillers.append(raw)
            self.ports[port].append(Entry(self.next_id(port), port, record, time=start, raw=raw))
            previous_last = start + span
        return previous_last

    def next_id(self, port):
        return "p%dr%d%s" % (port, len(self.ports[port]), self.suffix)

    @property
    def flows(self):
        return self.session.flows

    def duration_bytes(self):
        last = 0
        for entries in self.ports.values():
            for entry in entries:
                if entry.time is not None and entry.record.type != formats.TYPE_END:
                    last = max(last, entry.time + frame_span_bytes(entry.record.length))
        return last
