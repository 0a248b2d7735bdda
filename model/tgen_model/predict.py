"""Predicted frames and a behavioural model of the appliance and the DUT channel."""

import heapq
import struct
from collections import deque
from dataclasses import dataclass, field
from typing import Optional

from . import formats, regs
from .formats import TYPE_TCP, TYPE_RAW, TYPE_END, KIND_SEQUENCE
from .frames import (ACK, SYN, FIN, ETHERTYPE_VLAN, MIN_IDLE, FORWARD_MIN_BYTES, ipv4_checksum, tcp_checksum,
                     with_fcs, parse_frame, frame_span_bytes)

BYTE_PS = 8000
MASK32 = 0xFFFFFFFF
RELEASE_LIMIT_PS = 2_000_000

# Latencies of the behavioural model, chosen well inside the release limit
RX_TO_ENGINE_PS = 200_000
ENGINE_TO_SCHEDULER_PS = 100_000
REPORT_TO_ENGINE_PS = 100_000
READ_INTERVAL_PS = 500_000
STREAM_QUEUE_DEPTH = 16
SLOTS = 256

# READ_AHEAD_LIMIT takes a write below the floor as the floor, and one above the slot count as the slot count
READ_AHEAD_FLOOR = 2

SWEEP_PS = 1_000_000_000

# The receive clocks are not in phase with clk_tx. The model puts every receive byte boundary half a byte
# time off the transmit ticks and takes a stamp as the first tick at or after the last FCS byte, because
# received frames on the transmit ticks let a release tie with a stream head that the design sends first.
RX_PHASE_PS = BYTE_PS // 2

# Eviction runs while a port has fewer free slots than this and its reader
# would take one, one step every 16 clk_gate cycles
EVICT_WATERMARK = 16
EVICT_STEP_PS = 177_778

# A sweep step every two clk_gate cycles
SWEEP_STEP_PS = 22_222

# A head that has waited this long for a sent peer, the parking limit of 0.68 ms,
# is evicted at its sweep step while a reader of its pair is held at the read-ahead limit
STALL_PS = 680_000_000

# DUT latency runs from the first preamble byte leaving one port to the first
# preamble byte of the forwarded frame at the other, but the DUT stores and
# forwards, so a frame never starts back before this long after its own last
# FCS byte.
FORWARD_MIN_PS = FORWARD_MIN_BYTES * BYTE_PS

# Engine faults that the checker must catch. Each puts back a rule that the
# gating rules replaced, and is used only to make bad logs.
FAULT_NO_SYN_FIRST_ARRIVAL = "no_syn_first_arrival"
FAULT_STAMP_HEAD_ONLY = "stamp_head_only"
FAULT_ACK_ANY_OCCURRENCE = "ack_any_occurrence"
FAULT_IGNORE_EARLY_ARRIVAL = "ignore_early_arrival"
FAULT_COUNT_EVERY_REPEAT = "count_every_repeat"
FAULT_SUPERSEDE_AT_ONCE = "supersede_at_once"
FAULT_WAIT_SENT_ONLY = "wait_sent_only"
FAULT_LEARN_WITHOUT_SYN = "learn_without_syn"
FAULT_SENT_ACK_ANY = "sent_ack_any"
FAULT_SENT_EVERY_REPEAT = "sent_every_repeat"
FAULTS = (FAULT_NO_SYN_FIRST_ARRIVAL, FAULT_STAMP_HEAD_ONLY, FAULT_ACK_ANY_OCCURRENCE, FAULT_IGNORE_EARLY_ARRIVAL,
          FAULT_COUNT_EVERY_REPEAT, FAULT_SUPERSEDE_AT_ONCE, FAULT_WAIT_SENT_ONLY, FAULT_LEARN_WITHOUT_SYN,
          FAULT_SENT_ACK_ANY, FAULT_SENT_EVERY_REPEAT)

# The readers start this long before run. The host sets run only once the fill
# has reached the rings, so every record can be read from then on.
PREFETCH_PS = 20_000_000


def serial_lt(a, b):
    return a != b and ((b - a) & MASK32) < 0x80000000


def serial_le(a, b):
    return a == b or serial_lt(a, b)


def serial_max(a, b):
    return b if serial_lt(a, b) else a


def tick_at_or_after(ps):
    return -(-ps // BYTE_PS) * BYTE_PS


def receive_boundary(ps):
    return tick_at_or_after(ps - RX_PHASE_PS) + RX_PHASE_PS


def generation_newer(a, b):
    """True when generation a is newer than b (mod 16)."""
    return 0 < ((a - b) & 15) < 8


# Frame content

def tcp_header_bytes(record, extension):
    """The TCP header as sent. Without an extension, bytes 32 onward are zeros."""
    offset = formats.tcp_data_offset(record)
    tcp = bytes(record.header[20:52]) + (bytes(extension.header) if extension is not None else bytes(52))
    return tcp[:offset]


def sent_length(record, port):
    """Bytes of the frame that a record makes, with FCS. A TCP frame is never shorter than its headers."""
    if record.type != TYPE_TCP:
        return record.length
    return max(record.length, port.l2_bytes + 20 + formats.tcp_data_offset(record) + 4)


def build_frame(record, extension, port, ack_add=0):
    """The frame (FCS included) that a record should produce on a port."""
    if record.type == TYPE_RAW:
        body = bytes(record.header) + bytes(record.length - 4 - formats.HEADER_BYTES)
        return with_fcs(body)
    if record.type != TYPE_TCP:
        raise ValueError("no frame for record type %d" % record.type)
    ip = bytearray(record.header[:20])
    ip[10:12] = struct.pack("!H", ipv4_checksum(ip))
    tcp = bytearray(tcp_header_bytes(record, extension))
    flags = tcp[13]
    if flags & ACK:
        ack = (struct.unpack_from("!I", tcp, 8)[0] + ack_add) & MASK32
        tcp[8:12] = struct.pack("!I", ack)
    ip_total = struct.unpack_from("!H", ip, 2)[0]
    tcp[16:18] = struct.pack("!H", tcp_checksum(ip, tcp, ip_total - 20))
    mac = bytes(port.dst_mac) + bytes(port.src_mac)
    if port.vlan:
        mac += struct.pack("!HH", ETHERTYPE_VLAN, port.tci)
    body = mac + b"\x08\x00" + bytes(ip) + bytes(tcp)
    return with_fcs(body + bytes(max(0, record.length - 4 - len(body))))


def record_fields(record):
    """(seq, seq_end, ack, flags) of a TCP record as recorded."""
    tcp = record.header[20:]
    seq, ack = struct.unpack_from("!II", tcp, 4)
    flags = tcp[13]
    ip_total = struct.unpack_from("!H", record.header, 2)[0]
    payload = ip_total - 20 - formats.tcp_data_offset(record)
    seq_end = (seq + payload + (1 if flags & SYN else 0) + (1 if flags & FIN else 0)) & MASK32
    return seq, seq_end, ack, flags


def translate(frame, seq_add, ack_sub):
    """A TCP frame as a sequence-translating DUT passes it on."""
    parsed = parse_frame(frame)
    if not parsed.tcp or (seq_add == 0 and ack_sub == 0):
        return frame
    data = bytearray(frame[:-4])
    start = parsed.l3 + 20
    seq = (parsed.seq + seq_add) & MASK32
    data[start + 4:start + 8] = struct.pack("!I", seq)
    if parsed.flags & ACK:
        data[start + 8:start + 12] = struct.pack("!I", (parsed.ack - ack_sub) & MASK32)
    ip = bytes(data[parsed.l3:parsed.l3 + 20])
    tcp = bytearray(data[start:start + parsed.tcp_offset])
    tcp[16:18] = struct.pack("!H", tcp_checksum(ip, tcp, parsed.ip_total - 20))
    data[start:start + parsed.tcp_offset] = tcp
    return with_fcs(data)


def proxy_synack(syn_frame, isn):
    """The SYN-ACK with which a SYN proxy answers a client's SYN."""
    syn = parse_frame(syn_frame)
    link = syn_frame[6:12] + syn_frame[0:6] + syn_frame[12:syn.l3]
    ip = bytearray(syn.ip_header())
    ip[2:4] = struct.pack("!H", 44)
    ip[4:6] = b"\0\0"
    ip[12:20] = syn.ip_destination + syn.ip_source
    ip[10:12] = struct.pack("!H", ipv4_checksum(ip))
    tcp = bytearray(struct.pack("!HHIIHHHH", syn.destination_port, syn.source_port, isn & MASK32,
                                (syn.seq + 1) & MASK32, 6 << 12 | SYN | ACK, 64240, 0, 0) + b"\x02\x04\x05\xb4")
    tcp[16:18] = struct.pack("!H", tcp_checksum(ip, tcp, len(tcp)))
    body = bytes(link) + bytes(ip) + bytes(tcp)
    return with_fcs(body + bytes(max(0, 60 - len(body))))


# DUT channel description

@dataclass
class DutConfig:
    latency: dict = field(default_factory=dict)
    seqdelta: dict = field(default_factory=dict)
    drops: set = field(default_factory=set)
    holds: dict = field(default_factory=dict)
    cables: list = field(default_factory=list)
    rxstops: list = field(default_factory=list)
    ppm: dict = field(default_factory=dict)
    synproxy: dict = field(default_factory=dict)
    duplicates: set = field(default_factory=set)

    def latency_ns(self, pair, direction):
        return self.latency.get((pair, direction), 2000)

    def lines(self):
        out = []
        for (pair, direction), ns in sorted(self.latency.items()):
            out.append("latency %d %d %d" % (pair, direction, ns))
        for (pair, direction), delta in sorted(self.seqdelta.items()):
            out.append("seqdelta %d %d %08x" % (pair, direction, delta & MASK32))
        for pair, direction, index in sorted(self.drops):
            out.append("drop %d %d %d" % (pair, direction, index))
        for (pair, direction, index), ns in sorted(self.holds.items()):
            out.append("hold %d %d %d %d" % (pair, direction, index, ns))
        for port, down, up in self.cables:
            out.append("cable %d %d %d" % (port, down, up))
        for port, start, stop in self.rxstops:
            out.append("rxstop %d %d %d" % (port, start, stop))
        for port, ppm in sorted(self.ppm.items()):
            out.append("ppm %d %d" % (port, ppm))
        for (pair, direction), isn in sorted(self.synproxy.items()):
            out.append("synproxy %d %d %08x" % (pair, direction, isn & MASK32))
        for pair, direction, index in sorted(self.duplicates):
            out.append("duplicate %d %d %d" % (pair, direction, index))
        return out

    @classmethod
    def parse(cls, text):
        dut = cls()
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                key, args = words[0], words[1:]
                if key == "latency" and len(args) == 3:
                    dut.latency[(int(args[0]), int(args[1]))] = int(args[2])
                elif key == "seqdelta" and len(args) == 3:
                    dut.seqdelta[(int(args[0]), int(args[1]))] = int(args[2], 16)
                elif key == "drop" and len(args) == 3:
                    dut.drops.add(tuple(int(a) for a in args))
                elif key == "duplicate" and len(args) == 3:
                    dut.duplicates.add(tuple(int(a) for a in args))
                elif key == "hold" and len(args) == 4:
                    dut.holds[tuple(int(a) for a in args[:3])] = int(args[3])
                elif key == "cable" and len(args) == 3:
                    dut.cables.append(tuple(int(a) for a in args))
                elif key == "rxstop" and len(args) == 3:
                    dut.rxstops.append(tuple(int(a) for a in args))
                elif key == "ppm" and len(args) == 2:
                    dut.ppm[int(args[0])] = int(args[1])
                elif key == "synproxy" and len(args) == 3 and int(args[0]) in (0, 1) and int(args[1]) in (0, 1):
                    dut.synproxy[(int(args[0]), int(args[1]))] = int(args[2], 16)
                else:
                    raise ValueError
            except ValueError:
                raise formats.FormatError("dut.txt line %d: %r" % (number, line)) from None
        return dut

    def link_down(self, port, time_ps, run_ps=0):
        t = (time_ps - run_ps) / 1000
        return (any(p == port and down <= t < up for p, down, up in self.cables)
                or any(p == port and start <= t < stop for p, start, stop in self.rxstops))


# Behavioural model

@dataclass(eq=False)
class Pending:
    entry: object
    port: int
    phase: int
    read_ps: int = 0
    decided_ps: Optional[int] = None
    path: str = ""
    stamp: Optional[int] = None
    due: Optional[int] = None
    ready_ps: Optional[int] = None
    ack_add: int = 0
    slots: int = 1
    fields: tuple = ()
    ahead: bool = False
    wait_since: int = 0

    @property
    def record(self):
        return self.entry.record


@dataclass
class Outcome:
    entry_id: str
    port: int
    phase: int
    path: str = ""
    read_ps: Optional[int] = None
    decided_ps: Optional[int] = None
    start_ps: Optional[int] = None
    discarded: bool = False
    ack_add: int = 0
    stamp_ps: Optional[int] = None
    waited_open: bool = False


class Direction:
    def __init__(self):
        self.learned = False
        self.first_seq = None
        self.no_syn = False
        self.sent = False
        self.pending = None
        self.offset = 0
        self.seq_prog = 0
        self.ack_prog = None
        self.ack_count = 0
        self.sent_seq = None
        self.sent_ack = None
        self.sent_ack_count = 0
        self.done = False
        self.learned_ps = None


class FlowState:
    def __init__(self, generation):
        self.generation = generation
        self.state = "open"
        self.no_syn = False
        self.dirs = [Direction(), Direction()]
        self.parked = [[], []]
        self.unsent = [0, 0]
        self.previous_last = [None, None]
        self.timer = 0
        self.running = [False, False]
        self.waiting_open = [deque(), deque()]


@dataclass
class PinFrame:
    port: int
    direction: str
    first_ps: int
    last_ps: int
    data: bytes


@dataclass
class SimResult:
    pins: list
    captures: dict
    reports: list
    outcomes: dict
    offsets: dict
    closed: dict
    runs_ps: list = field(default_factory=lambda: [0])


class Simulator:
    """Event model of the appliance as the specification describes it, with an ideal DUT channel."""

    def __init__(self, ports, client_port_base, timeout_ms, read_ahead, dut, faults=()):
        unknown = set(faults) - set(FAULTS)
        if unknown:
            raise ValueError("unknown engine fault %s" % sorted(unknown))
        self.faults = set(faults)
        self.ports = ports
        self.client_port_base = client_port_base
        self.timeout_ms = timeout_ms
        self.read_ahead = min(max(read_ahead, READ_AHEAD_FLOOR), SLOTS)
        self.dut = dut
        self.events = []
        self.order = 0
        self.pins = []
        self.captures = {p: [] for p in range(4)}
        self.reports = []
        self.outcomes = {}
        self.offsets = {}
        self.closed = {}
        self.flows = [{}, {}]
        self.dut_count = {}
        self.rx_free = [0, 0, 0, 0]
        self.proxies = {}
        self.run_ps = 0
        self.abort_ps = None
        self.sweep_epoch = 0

    # Event queue

    def at(self, time, action, *args):
        heapq.heappush(self.events, (time, self.order, action, args))
        self.order += 1

    def run(self, phases, limit_ps=50_000_000_000):
        """phases: list of (recording, run_ps, abort_ps or None)."""
        self.phases = phases
        self.run_ps = phases[0][1]
        self.last_activity = 0
        for number, (recording, run_ps, abort_ps) in enumerate(phases):
            self.at(run_ps - PREFETCH_PS, self.start_phase, number, recording, abort_ps, run_ps)
        for port, down, up in self.dut.cables + self.dut.rxstops:
            for time, kind in ((down, formats.REPORT_LINK_DOWN), (up, formats.REPORT_LINK_UP)):
                ps = self.run_ps + time * 1000
                self.reports.append((ps, formats.ReportRecord(timestamp=ps // BYTE_PS, port=port, kind=kind)))
        quiet = (self.timeout_ms + 3) * SWEEP_PS
        while self.events:
            time, _, action, args = heapq.heappop(self.events)
            if time > limit_ps or (time > self.last_activity + quiet and time > phases[-1][1]):
                break
            action(time, *args)
        self.reports.sort(key=lambda item: item[0])
        return SimResult(self.pins, self.captures, self.reports, self.outcomes, self.offsets, self.closed,
                         [run_ps for _, run_ps, _ in phases])

    def start_phase(self, now, number, recording, abort_ps, run_ps):
        self.phase = number

        # Sweep passes count from each start of replay, so a new session drops the old pass times.
        self.sweep_epoch += 1
        self.at(run_ps + SWEEP_PS, self.sweep, self.sweep_epoch)

        self.flows = [{}, {}]
        self.port_state = []
        for p in range(4):
            entries = list(recording.ports[p]) + [None]
            self.port_state.append({
                "entries": entries, "read": 0, "slots": 0, "queue": deque(), "stream": deque(),
                "release": [], "previous_last": run_ps - BYTE_PS, "wire_free": run_ps,
                "stopped": False, "reading": True, "evict_list": deque(), "evict_queued": set(),
                "evicting": False, "ahead": 0,
            })
            for entry in recording.ports[p]:
                if entry.id in self.outcomes:
                    raise ValueError("record %s is in phase %d and phase %d"
                                     % (entry.id, self.outcomes[entry.id].phase, number))
                self.outcomes[entry.id] = Outcome(entry.id, p, number)
            self.at(now, self.read, p)
        if abort_ps is not None:
            self.at(abort_ps, self.abort)

    # Reader

    def read(self, now, port):
        state = self.port_state[port]
        state["reading"] = False
        if state["stopped"] or state["read"] >= len(state["entries"]) - 1:
            return
        entry = state["entries"][state["read"]]
        slots = 2 if entry.extension is not None else 1
        if state["ahead"] + slots > self.read_ahead:
            return
        if SLOTS - state["slots"] < EVICT_WATERMARK:
            self.want_eviction(now, port)
        if state["slots"] + slots > SLOTS:
            return
        state["read"] += 1
        state["slots"] += slots
        pending = Pending(entry, port, self.phase, read_ps=now, slots=slots, ahead=True)
        state["ahead"] += slots
        if entry.record.type == TYPE_TCP:
            pending.fields = record_fields(entry.record)
        self.outcomes[entry.id].read_ps = now
        state["queue"].append(pending)
        self.decide_queue(now, port)
        state["reading"] = True
        self.at(now + READ_INTERVAL_PS, self.read, port)

    # Eviction

    def want_eviction(self, now, port):
        state = self.port_state[port]
        if not state["evicting"] and state["evict_list"]:
            state["evicting"] = True
            self.at(now + EVICT_STEP_PS, self.evict_step, port)

    def short_of_slots(self, port):
        state = self.port_state[port]
        return not state["stopped"] and state["read"] < len(state["entries"]) - 1 \
            and state["ahead"] < self.read_ahead and SLOTS - state["slots"] < EVICT_WATERMARK

    def ahead_full(self, port):
        return any(not self.port_state[p]["stopped"] and self.port_state[p]["ahead"] >= self.read_ahead
                   for p in (port & 2, port | 1))

    def evict_step(self, now, port):
        """Takes the flow at the head of the port's list and evicts it if its timer still runs there."""
        state = self.port_state[port]
        state["evicting"] = False
        if not self.short_of_slots(port) or not state["evict_list"]:
            return
        self.evict_head(now, port)
        self.want_eviction(now, port)

    def evict_head(self, now, port):
        state = self.port_state[port]
        index, generation = state["evict_list"].popleft()
        state["evict_queued"].discard(index)
        flow = self.flows[port >> 1].get(index)
        if flow is not None and flow.state == "open" and flow.generation == generation and flow.running[port & 1]:
            self.close(now, port >> 1, index, flow, formats.REPORT_EVICTED, port)

    def list_for_eviction(self, pair, index, flow, port):
        state = self.port_state[port]
        if index not in state["evict_queued"]:
            state["evict_queued"].add(index)
            state["evict_list"].append((index, flow.generation))

    def kick(self, now, port):
        state = self.port_state[port]
        if not state["reading"]:
            state["reading"] = True
            self.at(now, self.read, port)

    # Read-ahead. A record counts from its read until it is handed over, discarded or stamped, or until
    # its peer has left the other port, because from then on it waits for the DUT and not for the reader.

    def settle(self, now, port, pending):
        if pending.ahead and pending.phase == self.phase:
            pending.ahead = False
            self.port_state[port]["ahead"] -= pending.slots
            self.kick(now, port)

    def peer_sent(self, opposite, record):
        """Once the other end is done, nothing more leaves there in this generation, so the record waits as if its
        peer had left."""
        if opposite.done and FAULT_WAIT_SENT_ONLY not in self.faults:
            return True
        if record.awaited_kind == KIND_SEQUENCE:
            return opposite.sent_seq is not None and serial_le(record.awaited, opposite.sent_seq)
        # An acknowledgment-kind peer is the n-th sent segment with that acknowledgment
        if opposite.sent_ack is None:
            return False
        if opposite.sent_ack == record.awaited and FAULT_SENT_ACK_ANY not in self.faults:
            return opposite.sent_ack_count >= formats.record_ordinal(record)
        return serial_le(record.awaited, opposite.sent_ack)

    def awaits_offset(self, flow, end, pending):
        return bool(pending.fields[3] & ACK) and not flow.dirs[end ^ 1].learned and not flow.no_syn

    def offset_sender_left(self, opposite):
        """An ungated head with ACK set waits for the opposite direction's first segment or for that end to be
        done."""
        return opposite.sent or (opposite.done and FAULT_WAIT_SENT_ONLY not in self.faults)

    def settle_parked(self, now, port, flow, pending):
        """A gated record parked by its decision counts only while it is unstamped and its peer unsent."""
        if pending.stamp is not None:
            self.settle(now, port, pending)
        else:
            self.settle_waiting(now, port, flow, pending)

    def settle_waiting(self, now, port, flow, pending):
        """A parked gated record whose peer has been sent stops counting, and it has waited since. If it is the
        head, the flow's timer starts on the port."""
        if pending.record.gated and pending.stamp is None and self.peer_sent(flow.dirs[(port & 1) ^ 1], pending.record):
            if pending.ahead:
                pending.wait_since = now
                self.settle(now, port, pending)
            self.start_timer(now, port, flow, pending)

    def start_timer(self, now, port, flow, pending):
        """A flow joins the port's eviction list when its timer starts there."""
        end = port & 1
        if flow.state != "open" or not flow.parked[end] or flow.parked[end][0] is not pending \
                or not self.head_waits(flow, end):
            return
        flow.running[end] = True
        self.list_for_eviction(port >> 1, pending.record.flow, flow, port)
        if self.short_of_slots(port):
            self.want_eviction(now, port)

    def cursor(self, flow, end):
        for pending in flow.parked[end]:
            if pending.record.gated and pending.stamp is None:
                return pending
        return None

    def free_slots(self, now, port, pending):
        if pending.phase != self.phase:
            return
        self.port_state[port]["slots"] -= pending.slots
        self.kick(now, port)

    # Stream decisions

    def decide_queue(self, now, port):
        state = self.port_state[port]
        while state["queue"]:
            pending = state["queue"][0]
            if not self.decide(now, port, pending):
                return
            # Deciding can put records that waited for their generation back at the front.
            state["queue"].remove(pending)
            self.kick(now, port)

    def flow_of(self, port, record):
        return self.flows[port >> 1].get(record.flow)

    def decide(self, now, port, pending):
        """Returns False when the decision must wait for stream-queue room."""
        record = pending.record
        end = port & 1
        pending.decided_ps = now
        outcome = self.outcomes[pending.entry.id]
        outcome.decided_ps = now
        if record.type == TYPE_RAW:
            return self.to_stream(now, port, pending, None)
        if record.type == TYPE_END:
            self.settle(now, port, pending)
            self.free_slots(now, port, pending)
            outcome.path = "end"
            if record.last:
                self.marker(now, port, record)
            return True
        flow = self.flow_of(port, record)
        if flow is None:
            flow = self.open(port, record)
        elif flow.state != "open":
            # The hold of a closed generation turns away only that generation and older ones.
            if not generation_newer(record.generation, flow.generation):
                self.discard(now, port, pending, "closed")
                return True
            flow = self.open(port, record)
        elif record.generation != flow.generation:
            if not generation_newer(record.generation, flow.generation):
                self.discard(now, port, pending, "older generation")
                return True
            if flow.dirs[0].done and flow.dirs[1].done and not flow.waiting_open[end]:
                flow = self.open(port, record)
            else:
                waiting = self.timer_port(flow, port >> 1)
                if FAULT_SUPERSEDE_AT_ONCE in self.faults and record.start and waiting is not None \
                        and not flow.waiting_open[end]:
                    self.close(now, port >> 1, record.flow, flow, formats.REPORT_SUPERSEDED, waiting)
                    return self.decide(now, port, pending)
                self.wait_open(now, port, flow, pending)
                return True
        elif flow.waiting_open[end]:
            # Behind a record of the next generation this one could never finish on the port, and the next one
            # waits for it to finish, so it is closed as superseded instead.
            self.discard(now, port, pending, "superseded")
            self.close(now, port >> 1, record.flow, flow, formats.REPORT_SUPERSEDED, self.report_port(flow, port))
            return True
        return self.decide_open(now, port, flow, pending)

    def decide_open(self, now, port, flow, pending):
        record = pending.record
        end = port & 1
        pending.wait_since = now
        if record.start:
            self.first_read(now, port, flow, pending)
        opposite = flow.dirs[end ^ 1]
        outcome = self.outcomes[pending.entry.id]
        if flow.parked[end] or flow.unsent[end]:
            pending.path = "order"
            outcome.path = "order"
            if record.gated:
                outcome.path = "gated"
                if self.satisfied_late(opposite, record):
                    pending.stamp = now
                    outcome.path = "late"
            flow.parked[end].append(pending)
            if record.gated:
                self.settle_parked(now, port, flow, pending)
            return True
        if record.gated:
            if self.satisfied_late(opposite, record):
                pending.stamp = now
                pending.path = "late"
            else:
                pending.path = "gated"
            outcome.path = pending.path
            flow.parked[end].append(pending)
            self.settle_parked(now, port, flow, pending)
            self.try_head(now, port, flow)
            return True
        if self.awaits_offset(flow, end, pending):
            pending.path = "learn"
            outcome.path = "learn"
            flow.parked[end].append(pending)
            self.start_timer(now, port, flow, pending)
            return True
        pending.ack_add = opposite.offset if opposite.learned else 0
        return self.to_stream(now, port, pending, flow)

    def first_read(self, now, port, flow, pending):
        """The flow-start record of an end gives its recorded first sequence number."""
        direction = flow.dirs[port & 1]
        direction.first_seq = pending.fields[0]
        if not pending.fields[3] & SYN:
            direction.no_syn = True
            flow.no_syn = True
            direction.pending = None
            return
        if direction.pending is not None and not direction.learned:
            seq, seq_end = direction.pending
            direction.pending = None
            key = (port >> 1, pending.record.flow, pending.record.generation, port & 1)
            self.learn(key, direction, seq, seq_end, now)
            self.stamp_late(now, port ^ 1, flow)

    def learn(self, key, direction, seq, seq_end, now):
        direction.offset = (seq - direction.first_seq) & MASK32
        direction.seq_prog = (direction.first_seq + ((seq_end - seq) & MASK32)) & MASK32
        direction.learned = True
        direction.learned_ps = now
        self.offsets[key] = direction.offset

    def stamp_late(self, now, port, flow):
        """Stamps the parked records on port that a direction learned after their peer came back satisfies."""
        opposite = flow.dirs[(port & 1) ^ 1]
        for pending in flow.parked[port & 1]:
            if not pending.record.gated or pending.stamp is not None:
                continue
            if not self.satisfied_late(opposite, pending.record):
                self.settle_waiting(now, port, flow, pending)
                break
            pending.stamp = now
            pending.path = "late"
            self.outcomes[pending.entry.id].path = "late"
            self.settle(now, port, pending)
        self.try_head(now, port, flow)

    def satisfied_late(self, opposite, record):
        if not opposite.learned:
            return False
        if record.awaited_kind == KIND_SEQUENCE:
            return serial_le(record.awaited, opposite.seq_prog)
        if opposite.ack_prog is None:
            return False
        if FAULT_ACK_ANY_OCCURRENCE in self.faults:
            return serial_le(record.awaited, opposite.ack_prog)
        if opposite.ack_prog == record.awaited:
            return opposite.ack_count >= formats.record_ordinal(record)
        return serial_lt(record.awaited, opposite.ack_prog)

    def satisfies(self, direction, record, parsed):
        """Whether a receive event satisfies a gated record."""
        if record.awaited_kind == KIND_SEQUENCE:
            return serial_le(record.awaited, direction.seq_prog)
        if not parsed.flags & ACK or parsed.ack != record.awaited:
            return False
        return FAULT_ACK_ANY_OCCURRENCE in self.faults or direction.ack_count == formats.record_ordinal(record)

    def to_stream(self, now, port, pending, flow):
        state = self.port_state[port]
        if len(state["stream"]) >= STREAM_QUEUE_DEPTH:
            return False
        self.settle(now, port, pending)
        pending.path = "stream"
        self.outcomes[pending.entry.id].path = "stream"
        self.outcomes[pending.entry.id].ack_add = pending.ack_add
        pending.ready_ps = now + ENGINE_TO_SCHEDULER_PS
        if flow is not None:
            flow.unsent[port & 1] += 1
            flow.running[port & 1] = False
        state["stream"].append(pending)
        self.at(pending.ready_ps, self.wire, port)
        return True

    def discard(self, now, port, pending, reason):
        outcome = self.outcomes[pending.entry.id]
        outcome.path = "discard"
        outcome.discarded = True
        self.settle(now, port, pending)
        self.free_slots(now, port, pending)

    # Generations

    def open(self, port, record):
        flow = FlowState(record.generation)
        old = self.flows[port >> 1].get(record.flow)
        if old is not None:
            flow.waiting_open = old.waiting_open
        self.flows[port >> 1][record.flow] = flow
        return flow

    def wait_open(self, now, port, flow, pending):
        pending.path = "opening"
        self.outcomes[pending.entry.id].path = "opening"
        self.outcomes[pending.entry.id].waited_open = True
        flow.waiting_open[port & 1].append(pending)

    def marker(self, now, port, record):
        flow = self.flow_of(port, record)
        end = port & 1
        if flow is None or (flow.state != "open" and generation_newer(record.generation, flow.generation)):
            flow = self.open(port, record)
        if flow.state == "open" and flow.generation == record.generation:
            flow.dirs[end].done = True
            self.check_opening(now, port >> 1, record.flow)
        elif generation_newer(record.generation, flow.generation):
            if flow.state == "open" and flow.dirs[0].done and flow.dirs[1].done and not flow.waiting_open[end]:
                flow = self.open(port, record)
                flow.dirs[end].done = True
                return
            marker = Pending(None, port, self.phase, read_ps=now, slots=0)
            marker.marker_record = record
            flow.waiting_open[end].append(marker)

    def check_opening(self, now, pair, index):
        flow = self.flows[pair].get(index)
        if flow is None or not (flow.waiting_open[0] or flow.waiting_open[1]):
            return
        ready = flow.state != "open" or (flow.dirs[0].done and flow.dirs[1].done)
        if not ready:
            return
        waiting = [flow.waiting_open[0], flow.waiting_open[1]]
        first = None
        for queue in waiting:
            if queue and (first is None or queue[0].read_ps < first.read_ps):
                first = queue[0]
        record = first.record if first.entry is not None else first.marker_record
        new = FlowState(record.generation)
        new.waiting_open = [deque(), deque()]
        self.flows[pair][index] = new
        for end in (0, 1):
            port = 2 * pair + end
            blocked = []
            for pending in waiting[end]:
                if pending.entry is None:
                    self.marker(now, port, pending.marker_record)
                    continue
                self.outcomes[pending.entry.id].path = ""
                if blocked or not self.decide(now, port, pending):
                    blocked.append(pending)
            # Records that found the stream queue full are decided again in order when it has room.
            self.port_state[port]["queue"].extendleft(reversed(blocked))

    # Parking and release

    def try_head(self, now, port, flow):
        end = port & 1
        if flow.unsent[end] or not flow.parked[end]:
            return
        head = flow.parked[end][0]
        record = head.record
        opposite = flow.dirs[end ^ 1]
        if record.gated:
            if head.stamp is None:
                return
            due = tick_at_or_after(head.stamp) + (record.gap + 1) * BYTE_PS
        else:
            if self.awaits_offset(flow, end, head):
                return
            previous = flow.previous_last[end]
            due = now if previous is None else previous + (record.gap + 1) * BYTE_PS
            if head.path == "learn" and opposite.learned_ps is not None:
                due = max(due, opposite.learned_ps)
        flow.parked[end].pop(0)
        self.settle(now, port, head)
        self.outcomes[head.entry.id].stamp_ps = head.stamp
        flow.unsent[end] += 1
        flow.timer = 0
        flow.running[end] = False
        head.due = due
        head.ack_add = opposite.offset if opposite.learned else 0
        head.ready_ps = now + ENGINE_TO_SCHEDULER_PS
        self.outcomes[head.entry.id].ack_add = head.ack_add
        state = self.port_state[port]
        state["release"].append(head)
        self.at(max(head.ready_ps, due), self.wire, port)

    # Scheduler

    def wire(self, now, port):
        state = self.port_state[port]
        if now < state["wire_free"]:
            self.at(state["wire_free"], self.wire, port)
            return
        due = [p for p in state["release"] if p.ready_ps <= now and p.due <= now]
        chosen = None
        if due:
            chosen = min(due, key=lambda p: (p.due, p.ready_ps))
            state["release"].remove(chosen)
        elif state["stream"]:
            head = state["stream"][0]
            start = state["previous_last"] + (head.record.gap + 1) * BYTE_PS
            if head.ready_ps <= now and start <= now:
                chosen = state["stream"].popleft()
                self.decide_queue(now, port)
            elif max(head.ready_ps, start) > now:
                self.at(max(head.ready_ps, start), self.wire, port)
        if chosen is not None:
            self.send(now, port, chosen)

    def send(self, now, port, pending):
        state = self.port_state[port]
        record = pending.record
        last = now + frame_span_bytes(sent_length(record, self.ports[port])) * BYTE_PS
        state["previous_last"] = last
        state["wire_free"] = last + (MIN_IDLE + 1) * BYTE_PS
        self.at(state["wire_free"], self.wire, port)
        outcome = self.outcomes[pending.entry.id]
        outcome.start_ps = now
        self.last_activity = last
        discarded = self.dut.link_down(port, now, self.run_ps)
        outcome.discarded = discarded
        if not discarded:
            frame = build_frame(record, pending.entry.extension, self.ports[port], pending.ack_add)
            self.pins.append(PinFrame(port, "tx", now, last, frame))
            self.through_dut(now, port, frame)
        self.at(now + REPORT_TO_ENGINE_PS, self.tx_report, port, pending, last)

    def through_dut(self, now, port, frame):
        pair, direction = port >> 1, port & 1
        index = self.dut_count.get((pair, direction), 0)
        self.dut_count[(pair, direction)] = index + 1
        if (pair, direction, index) in self.dut.drops:
            return
        delay = self.dut.latency_ns(pair, direction) * 1000 + self.dut.holds.get((pair, direction, index), 0) * 1000
        last = now + frame_span_bytes(len(frame)) * BYTE_PS
        at = max(now + delay, last + FORWARD_MIN_PS)
        if self.proxy(at, pair, direction, frame):
            return
        frame = translate(frame, self.dut.seqdelta.get((pair, direction), 0),
                          self.dut.seqdelta.get((pair, direction ^ 1), 0))
        self.at(at, self.arrive, port ^ 1, frame)
        # A copy follows the original as soon as the receiving wire is free
        if (pair, direction, index) in self.dut.duplicates:
            self.at(at, self.arrive, port ^ 1, frame)

    def proxy(self, at, pair, direction, frame):
        """A SYN proxy on the pair: answers the client's SYN itself, opens the server side once the
        client's ACK is in, then splices the two with a sequence shift. Returns True when it took the frame."""
        clients = [d for d in (0, 1) if (pair, d) in self.dut.synproxy]
        parsed = parse_frame(frame)
        if not clients or not parsed.tcp:
            return False
        client = clients[0]
        client_port, server_port = 2 * pair + client, 2 * pair + (client ^ 1)
        ends = (parsed.source_port, parsed.destination_port)
        connection = (pair,) + (ends if direction == client else ends[::-1])
        state = self.proxies.get(connection)
        if direction == client:
            if state is None:
                if parsed.flags & (SYN | ACK) != SYN:
                    return False
                isn = self.dut.synproxy[(pair, client)]
                self.proxies[connection] = {"stage": "answered", "syn": frame, "isn": isn, "held": [], "shift": 0}
                self.at(at, self.arrive, client_port, proxy_synack(frame, isn))
                return True
            if state["stage"] == "answered":
                state["stage"] = "connecting"
                self.at(at, self.arrive, server_port, state["syn"])
            if state["stage"] == "connecting":
                state["held"].append(frame)
                return True
            self.at(at, self.arrive, server_port, translate(frame, 0, state["shift"]))
            return True
        if state is None:
            return False
        if state["stage"] == "connecting" and parsed.flags & SYN:
            state["shift"] = (state["isn"] - parsed.seq) & MASK32
            state["stage"] = "open"
            for held in state["held"]:
                self.at(at, self.arrive, server_port, translate(held, 0, state["shift"]))
            state["held"] = []
        elif state["stage"] == "open":
            self.at(at, self.arrive, client_port, translate(frame, state["shift"], 0))
        return True

    def arrive(self, now, port, frame):
        if self.dut.link_down(port, now, self.run_ps):
            return
        first = receive_boundary(max(now, self.rx_free[port]))
        last = first + frame_span_bytes(len(frame)) * BYTE_PS
        self.rx_free[port] = last + (MIN_IDLE + 1) * BYTE_PS
        self.pins.append(PinFrame(port, "rx", first, last, frame))
        self.last_activity = last
        self.capture(first, port, frame)
        self.at(last + RX_TO_ENGINE_PS, self.receive, port, frame, last)

    def tx_report(self, now, port, pending, last):
        state = self.port_state[port]
        record = pending.record
        self.free_slots(now, port, pending)
        if record.type != TYPE_TCP:
            return
        flow = self.flow_of(port, record)
        if flow is None or flow.state != "open" or flow.generation != record.generation:
            return
        end = port & 1
        seq, seq_end, ack, flags = pending.fields
        direction = flow.dirs[end]
        if not direction.sent:
            direction.sent = True
            if direction.no_syn and FAULT_NO_SYN_FIRST_ARRIVAL not in self.faults:
                direction.learned = True
                direction.offset = 0
                direction.seq_prog = seq
                direction.learned_ps = now
                self.offsets[(port >> 1, record.flow, record.generation, end)] = 0
        new_space = direction.sent_seq is None or serial_lt(direction.sent_seq, seq_end)
        direction.sent_seq = seq_end if new_space else direction.sent_seq
        # A repeat counts only for a pure ACK or a segment that moves the sent sequence end, as on the
        # receive side, so a recorded retransmission is not an occurrence
        if flags & ACK:
            if direction.sent_ack is None or serial_lt(direction.sent_ack, ack):
                direction.sent_ack = ack
                direction.sent_ack_count = 1
            elif ack == direction.sent_ack and (seq_end == seq or new_space
                                                or FAULT_SENT_EVERY_REPEAT in self.faults):
                direction.sent_ack_count = min(direction.sent_ack_count + 1, formats.MAX_ORDINAL)
        if record.last:
            direction.done = True
        flow.unsent[end] -= 1
        flow.previous_last[end] = last
        self.try_head(now, port, flow)
        waiting = self.cursor(flow, end ^ 1)
        if waiting is not None:
            self.settle_waiting(now, port ^ 1, flow, waiting)
        self.check_opening(now, port >> 1, record.flow)

    # Receive path

    def classify(self, port, parsed):
        if not parsed.tcp:
            return None
        base = self.client_port_base[port >> 1]
        for client in (parsed.source_port, parsed.destination_port):
            if base <= client < base + 0x8000:
                offset = client - base
                return offset & 0x7FF, offset >> 11 & 15
        return None

    def capture(self, first, port, frame):
        parsed = parse_frame(frame)
        key = self.classify(port, parsed)
        data = frame[parsed.l3:-4] if parsed.ipv4 else frame[:-4]
        record = formats.CaptureRecord(
            timestamp=first // BYTE_PS, length=len(frame), port=port, fcs_error=not parsed.fcs_ok,
            vlan=parsed.vlan, ipv4=parsed.ipv4, tci=parsed.tci,
            flow=key[0] if key else 0, generation=key[1] if key else 0, classified=key is not None,
            data=(bytes(data) + bytes(52))[:52])
        self.captures[port].append((first, record))

    def receive(self, now, port, frame, last):
        parsed = parse_frame(frame)
        key = self.classify(port, parsed)
        if key is None or not parsed.fcs_ok:
            return
        pair = port >> 1
        flow = self.flows[pair].get(key[0])
        if flow is None or flow.state != "open" or flow.generation != key[1]:
            return
        sender = (port & 1) ^ 1
        direction = flow.dirs[sender]
        if not direction.sent and (direction.no_syn or FAULT_IGNORE_EARLY_ARRIVAL in self.faults):
            return
        # A direction that starts with SYN learns only from a received SYN. Any other segment of it that
        # comes first is a segment after a hole and moves neither the offset nor sequence progress.
        teaches = bool(parsed.flags & SYN) or FAULT_LEARN_WITHOUT_SYN in self.faults
        moved = False
        if not direction.learned and direction.first_seq is not None:
            # A direction without SYN gets here only with its first-arrival fault
            if teaches or direction.no_syn:
                self.learn((pair,) + key + (sender,), direction, parsed.seq, parsed.seq_end, last)
                moved = True
        elif direction.learned:
            start = (parsed.seq - direction.offset) & MASK32
            end = (parsed.seq_end - direction.offset) & MASK32
            if serial_le(start, direction.seq_prog) and serial_lt(direction.seq_prog, end):
                direction.seq_prog = end
                moved = True

        # A repeated acknowledgment counts only for a pure ACK or a segment that moved progress, so a
        # copy of a data segment cannot stand in for the next repeat.
        if parsed.flags & ACK:
            if direction.ack_prog is None or serial_lt(direction.ack_prog, parsed.ack):
                direction.ack_prog = parsed.ack
                direction.ack_count = 1
            elif parsed.ack == direction.ack_prog and (parsed.seq_end == parsed.seq or moved
                                                       or FAULT_COUNT_EVERY_REPEAT in self.faults):
                direction.ack_count = min(direction.ack_count + 1, formats.MAX_ORDINAL)
        if not direction.learned:
            # A SYN that the DUT sends before its end's flow-start record is read (a SYN proxy) waits for
            # that record, and no gate of this direction is evaluated until then.
            if direction.pending is None and teaches and direction.first_seq is None:
                direction.pending = (parsed.seq, parsed.seq_end)
            return

        # Stamp cursor: the first unstamped gated record parked on the other port, then every further one
        # that this segment satisfies.
        receiver = sender ^ 1
        parked = flow.parked[receiver]
        if FAULT_STAMP_HEAD_ONLY in self.faults and (not parked or parked[0].stamp is not None):
            parked = []
        for pending in parked:
            record = pending.record
            if not record.gated or pending.stamp is not None:
                continue
            if not self.satisfies(direction, record, parsed):
                self.settle_waiting(now, 2 * pair + receiver, flow, pending)
                break
            pending.stamp = last
            self.settle(now, 2 * pair + receiver, pending)
        self.try_head(now, 2 * pair + receiver, flow)

    # Sweep and timeouts

    def sweep(self, now, epoch):
        """Passes begin every millisecond from the start of replay, the first one a millisecond after it.
        Timers count at the start of a pass. The steps that settle waiting heads and evict stalled flows
        follow at the times the engine's pass reaches them, the even port of every flow and then the odd one,
        a step every two clk_gate cycles, with the read-ahead as it stood when the pass began."""
        if epoch != self.sweep_epoch:
            return
        for pair in (0, 1):
            held = self.ahead_full(2 * pair)
            for index, flow in list(self.flows[pair].items()):
                if flow.state != "open":
                    self.check_opening(now, pair, index)
                    continue
                flow.running = [self.head_waits(flow, end) for end in (0, 1)]
                waiting = self.timer_port(flow, pair)
                if waiting is None:
                    flow.timer = 0
                else:
                    for end in (0, 1):
                        if flow.running[end]:
                            self.list_for_eviction(pair, index, flow, 2 * pair + end)
                    flow.timer += 1
                    if flow.timer >= self.timeout_ms:
                        self.close(now, pair, index, flow, self.close_kind(flow), waiting)
                        continue
                for end in (0, 1):
                    self.at(now + (end * 2048 + index) * SWEEP_STEP_PS, self.sweep_step, pair, index, flow, end,
                            held)
        for port in range(len(self.port_state)):
            if self.short_of_slots(port):
                self.want_eviction(now, port)
        self.at(now + SWEEP_PS, self.sweep, epoch)

    def sweep_step(self, now, pair, index, flow, end, held):
        if self.flows[pair].get(index) is flow and flow.state == "open" and self.head_waits(flow, end) \
                and flow.parked[end][0].record.gated:
            self.stalled(now, pair, index, flow, end, held)

    def settle_head(self, now, flow, end, port):
        head = flow.parked[end][0]
        if head.ahead:
            head.wait_since = now
            self.settle(now, port, head)

    def stalled(self, now, pair, index, flow, end, held):
        """The sweep step of one end whose gated head waits for a sent peer: the head stops counting as read-ahead,
        or, if it has waited past the parking limit and a reader of the pair was held at its read-ahead limit
        as the pass began, the flow is evicted."""
        head = flow.parked[end][0]
        port = 2 * pair + end
        if head.ahead:
            self.settle_head(now, flow, end, port)
            return False
        if now - head.wait_since >= STALL_PS and held:
            self.close(now, pair, index, flow, formats.REPORT_EVICTED, port)
            return True
        return False

    def close_kind(self, flow):
        """A flow that times out with a flow start of its next generation parked is superseded."""
        for queue in flow.waiting_open:
            for pending in queue:
                if pending.entry is not None and pending.record.start:
                    return formats.REPORT_SUPERSEDED
        return formats.REPORT_TIMED_OUT

    def report_port(self, flow, port):
        """Port of a flow report made at a decision: the port whose parked head waits, else one with a parked
        record, else the even port."""
        pair = port >> 1
        waiting = self.timer_port(flow, pair)
        if waiting is not None:
            return waiting
        for end in (0, 1):
            if flow.parked[end]:
                return 2 * pair + end
        return 2 * pair

    def timer_port(self, flow, pair):
        """Port of the parked head that waits, which runs the timer."""
        for end in (0, 1):
            if self.head_waits(flow, end):
                return 2 * pair + end
        return None

    def head_waits(self, flow, end):
        """The parked head waits for something that has left the other port, or that never will because the other
        end is done."""
        if not flow.parked[end] or flow.unsent[end]:
            return False
        head = flow.parked[end][0]
        opposite = flow.dirs[end ^ 1]
        if head.record.gated:
            return head.stamp is None and self.peer_sent(opposite, head.record)
        return self.awaits_offset(flow, end, head) and self.offset_sender_left(opposite)

    def close(self, now, pair, index, flow, kind, port, reopen=True):
        flow.state = "closed"
        self.reports.append((now, formats.ReportRecord(timestamp=now // BYTE_PS, port=port, kind=kind,
                                                       flow=index, generation=flow.generation)))
        self.closed[(pair, index, flow.generation)] = (kind, port, now)
        for end in (0, 1):
            for pending in flow.parked[end]:
                self.discard(now, 2 * pair + end, pending, "flow closed")
            flow.parked[end] = []
        if reopen:
            self.check_opening(now, pair, index)

    def abort(self, now):
        for pair in (0, 1):
            for index, flow in list(self.flows[pair].items()):
                if flow.state == "open" and (flow.parked[0] or flow.parked[1] or flow.unsent[0] or flow.unsent[1]
                                             or not (flow.dirs[0].done and flow.dirs[1].done)):
                    self.close(now, pair, index, flow, formats.REPORT_TIMED_OUT, 2 * pair, reopen=False)
        for port in range(4):
            state = self.port_state[port]
            state["stopped"] = True
            for pending in list(state["queue"]) + list(state["stream"]) + list(state["release"]):
                self.outcomes[pending.entry.id].discarded = True
            state["queue"].clear()
            state["stream"].clear()
            state["release"].clear()
        keep = (self.arrive, self.receive, self.start_phase, self.sweep)
        self.events = [e for e in self.events if e[2] in keep]
        heapq.heapify(self.events)


def simulate(phases, ports, client_port_base, timeout_ms, read_ahead, dut, faults=()):
    return Simulator(ports, client_port_base, timeout_ms, read_ahead, dut, faults).run(phases)


# Synthetic testbench output, used to test the checker

def pins_lines(result):
    lines = []
    for frame in sorted(result.pins, key=lambda f: (f.first_ps, f.port, f.direction)):
        lines.append("%d %s %d %d %s" % (frame.port, frame.direction, frame.first_ps, frame.last_ps, frame.data.hex()))
    return lines


def host_out_lines(result, read_values=(), records_per_block=16, flush_ps=SWEEP_PS):
    """Drain, status and read-response packets in the order the bridge would send them. At each phase's run
    the host reads the memory STATUS with the session running and then CREDITS, which hold 32 from the arm on,
    since the model returns no credit."""
    packets = []
    for address, value in read_values:
        packets.append((0, formats.Packet(formats.PACKET_READ_RESPONSE, 0, [address, value, formats.READ_OK])))
    for time in result.runs_ps:
        for address, value in ((regs.address("mem.status"), regs.MEM_SESSION_RUNNING),
                               (regs.address("mem.credits"), 32 << 16 | 32)):
            packets.append((time, formats.Packet(formats.PACKET_READ_RESPONSE, 0, [address, value, formats.READ_OK])))
    streams = {p: [] for p in range(4)}
    for port, items in result.captures.items():
        streams[port].extend(items)
    for time, report in result.reports:
        streams[report.port].append((time, report))
    end = 0
    for port in range(4):
        items = sorted(streams[port], key=lambda item: item[0])
        sequence = 0
        block = []
        opened = None
        for time, record in items + [(None, None)]:
            if block and (time is None or len(block) == records_per_block or time - opened >= flush_ps):
                flushed = opened + flush_ps if time is None or time - opened >= flush_ps else time
                data = formats.encode_block(port, formats.BLOCK_CAPTURE, sequence, block)
                packets.extend((flushed, packet) for packet in
                               formats.drain_packets(port >> 1, formats.words_from_bytes(data)))
                sequence += 1
                block = []
            if time is None:
                break
            if not block:
                opened = time
            block.append(formats.encode_capture(record))
            end = max(end, time)
    for time in range(0, end + flush_ps, 100 * 1000 * 1000):
        packets.append((time, formats.status_packet(32, 32, 0x3C)))
    packets.sort(key=lambda item: item[0])
    return [" ".join("%08x" % w for w in formats.encode_packet(p)) for _, p in packets]
