"""Checks what the testbench logged at the pins against a case."""

import argparse
import json
import os
import statistics
import struct
import sys
from collections import defaultdict
from dataclasses import dataclass
from typing import Optional

from . import formats, regs
from .flows import PortConfig
from .formats import Record, FormatError, KIND_SEQUENCE
from .frames import ACK, SYN, MIN_IDLE, parse_frame, ipv4_checksum, tcp_checksum, frame_span_bytes
from .predict import DutConfig, build_frame, record_fields, serial_le, serial_lt, MASK32

MS_PS = 1_000_000_000
FORMAT = 3

# A gated record whose peer came back must leave long before its flow is
# closed. This margin covers frames already leaving its port.
STALL_MARGIN_PS = 100_000_000

# Claims that a case may make beyond the general rules
CLAIMS = ("complete", "evicted", "on_time", "rate", "all_sent", "silent", "link_reports", "status_link", "overflow",
          "reported", "reported_ahead")

# Claims that rest on the bridge and the capture FIFO, which the behavioural model leaves out, so a run that
# the model writes cannot show them
BRIDGE_CLAIMS = ("status_link", "overflow")

# The drain engine puts at most this many records in a capture block
CAPTURE_BLOCK_RECORDS = 16

# Records that a port's stream queue can hold. The engine stops granting slots while the queue holds 16,
# and up to 32 records granted before that can still be decided into it.
STREAM_QUEUE_BOUND = 48


# A rising arm, and the end of an abort while the transmit side is still armed, load each channel's cumulative
# credit count with 32, and a clk_mem reset clears it. Each credit stands for 256 bytes of fill.
ARM_CREDITS = 32
CREDIT_BYTES = 256

# A session abort reaches the transmit side within this time of the reset that the host script places at the
# phase's abort time. It covers the bridge and the soft reset register, the synchronizers and a frame
# already committed when the abort arrived.
ABORT_MARGIN_PS = 2_000_000


class Unparsable(Exception):
    pass


@dataclass
class Frame:
    port: int
    direction: str
    first: int
    last: int
    data: bytes
    line: int
    parsed: object = None
    record: Optional[dict] = None


@dataclass
class BridgeReset:
    """Marker that the host model writes into host_out.txt when it resets the bridge."""
    time: int
    dropped: tuple
    cut: list


@dataclass
class MemReset:
    """Marker that the host model writes into host_out.txt when it sends a clk_mem soft reset."""
    time: int


@dataclass
class LostRecords:
    """Place in a port's capture stream where blocks lost at a bridge reset belonged. Only frames that
    arrived before the reset can be missing there, at most the given number (None for no limit)."""
    most: Optional[int]
    before: int


@dataclass
class Violation:
    kind: str
    message: str

    def __str__(self):
        return "%s: %s" % (self.kind, self.message)


# Inputs

def read_pins(path):
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            try:
                if len(words) < 5 or words[1] not in ("tx", "rx"):
                    raise ValueError
                port, first, last = int(words[0]), int(words[2]), int(words[3])
                data = bytes.fromhex("".join(words[4:]))
                if not 0 <= port <= 3 or last < first or not data:
                    raise ValueError
            except ValueError:
                raise Unparsable("pins.log line %d: %r" % (number, text[:80])) from None
            frames.append(Frame(port, words[1], first, last, data, number))
    return frames


def read_host_out(path):
    packets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("mem_reset"):
                fields = text.split()
                if len(fields) != 2 or not fields[1].isdigit():
                    raise Unparsable("host_out.txt line %d: %r" % (number, text[:80]))
                packets.append((number, MemReset(int(fields[1]))))
                continue
            if text.startswith("reset"):
                fields = text.split()
                try:
                    cut = [int(w, 16) for w in fields[4:]]
                    if len(fields) < 4 or len(fields) == 5 or any(w >> 32 for w in cut):
                        raise ValueError
                    packets.append((number, BridgeReset(int(fields[1]), (int(fields[2]), int(fields[3])), cut)))
                except ValueError:
                    raise Unparsable("host_out.txt line %d: %r" % (number, text[:80])) from None
                continue
            try:
                words = [int(w, 16) for w in text.split()]
                if any(w >> 32 for w in words):
                    raise ValueError
                packet, used = formats.decode_packet(words)
                if used != len(words):
                    raise FormatError("%d words beyond the packet" % (len(words) - used))
            except (ValueError, FormatError) as error:
                raise Unparsable("host_out.txt line %d: %s" % (number, error)) from None
            packets.append((number, packet))
    return packets


def load_case(case_dir):
    with open(os.path.join(case_dir, "expected.json")) as handle:
        expected = json.load(handle)
    if expected.get("format") != FORMAT:
        raise Unparsable("expected.json format %r, this checker reads %d" % (expected.get("format"), FORMAT))
    with open(os.path.join(case_dir, "dut.txt")) as handle:
        dut = DutConfig.parse(handle.read())
    return expected, dut


# Checker

class Checker:
    def __init__(self, expected, dut, pins, packets):
        self.expected = expected
        self.dut = dut
        self.pins = pins
        self.packets = packets
        self.violations = []
        limits = expected["limits"]
        self.byte = expected["byte_ps"]
        self.release = limits["release_ps"]
        self.tolerance = limits["ungated_tolerance_ps"]
        self.drift = limits["drift_allowance_ps"]
        self.ppm = limits["drift_ppm"]
        self.ts_tolerance = limits["timestamp_tolerance_ps"]
        self.timeout_ms = limits["timeout_ms"]
        self.relax = expected.get("relax", {})
        self.ports = [PortConfig(p["port"], bytes.fromhex(p["dst_mac"]), bytes.fromhex(p["src_mac"]), p["vlan"],
                                 p["tci"]) for p in expected["ports"]]
        self.base = expected["client_port_base"]
        self.flow_info = {(f["pair"], f["flow"], f["generation"]): f for f in expected["flows"]}
        self.no_syn_added = {}
        self.notes = []

    def fail(self, kind, message):
        self.violations.append(Violation(kind, message))

    def note(self, message):
        self.notes.append(message)

    def slack(self, span_ps):
        return self.drift + span_ps * self.ppm // 1_000_000

    # Records

    def load_records(self):
        self.records = {}
        self.by_key = {}
        self.port_streams = defaultdict(list)
        for item in self.expected["records"]:
            record = Record(item["type"], length=item["length"], flow=item["flow"], generation=item["generation"],
                            last=item["last"], start=item["start"], gated=item["gated"], awaited_kind=item["kind"],
                            gap=item["gap"], awaited=item["awaited"], header=bytes.fromhex(item["header"]))
            item["record"] = record
            item["ext"] = None
            if "extension" in item:
                item["ext"] = Record(formats.TYPE_EXTENSION, length=record.length, flow=record.flow,
                                     generation=record.generation, header=bytes.fromhex(item["extension"]))
            item["frame"] = None
            if item["id"] in self.records:
                raise Unparsable("record %s is named twice, in phases %d and %d"
                                 % (item["id"], self.records[item["id"]]["phase"], item["phase"]))
            self.records[item["id"]] = item
            if record.type == formats.TYPE_END:
                continue
            self.port_streams[item["port"]].append(item)
            key = self.record_key(item["port"], record)
            if key in self.by_key:
                raise Unparsable("records %s and %s cannot be told apart" % (self.by_key[key]["id"], item["id"]))
            self.by_key[key] = item
            if record.type == formats.TYPE_TCP:
                item["fields"] = record_fields(record)
                item["fg"] = (item["port"] >> 1, record.flow, record.generation)
                item["ordinal"] = formats.record_ordinal(record) if formats.names_ordinal(record) else 0

    def record_key(self, port, record):
        if record.type == formats.TYPE_RAW:
            return (port, "raw", bytes(record.header))
        ip = record.header
        tcp = record.header[20:]
        return (port, "tcp", ip[4:6], ip[12:20], tcp[0:4])

    def frame_key(self, frame):
        parsed = frame.parsed
        if parsed.tcp:
            ip = parsed.ip_header()
            tcp = parsed.tcp_header()
            return (frame.port, "tcp", ip[4:6], ip[12:20], tcp[0:4])
        return (frame.port, "raw", frame.data[:formats.HEADER_BYTES])

    def classify(self, parsed, pair):
        if not parsed.tcp:
            return None
        base = self.base[pair]
        for client in (parsed.source_port, parsed.destination_port):
            if base <= client < base + 0x8000:
                return client - base & 0x7FF, (client - base) >> 11 & 15
        return None

    # Run

    def run(self):
        self.load_records()
        for frame in self.pins:
            frame.parsed = parse_frame(frame.data)
        self.tx = defaultdict(list)
        self.rx = defaultdict(list)
        for frame in sorted(self.pins, key=lambda f: f.first):
            (self.tx if frame.direction == "tx" else self.rx)[frame.port].append(frame)
        self.match_tx()
        self.align_run()
        self.learn_offsets()
        self.check_content()
        self.check_abort()
        self.check_order()
        self.check_stream_order()
        self.check_gating()
        self.check_timing()
        self.read_capture()
        self.check_credits()
        self.check_reports()
        self.check_capture()
        self.check_stalls()
        self.check_claims()
        return self.violations

    def match_tx(self):
        truncated = defaultdict(int)
        for port, frames in self.tx.items():
            for frame in frames:
                item = self.by_key.get(self.frame_key(frame))
                # A frame cut by a reset may still carry its record's header
                cut = item is None or len(frame.data) < item["record"].length
                if self.relax.get("truncated_tx") and not frame.parsed.fcs_ok and cut \
                        and truncated[port] < self.relax["truncated_tx"]:
                    truncated[port] += 1
                    frame.truncated = True
                    continue
                if item is None:
                    self.fail("unexpected frame", "port %d tx at %d ps (pins.log line %d) matches no record"
                              % (port, frame.first, frame.line))
                    continue
                if item["frame"] is not None:
                    self.fail("sent twice", "record %s left at %d and again at %d ps"
                              % (item["id"], item["frame"].first, frame.first))
                    continue
                item["frame"] = frame
                frame.record = item
            self.tx[port] = [f for f in frames if not getattr(f, "truncated", False)]

    def align_run(self):
        """Places the model's run time on the testbench's time line."""
        predicted = {p["id"]: p["start_ps"] for p in self.expected["predicted"]["tx"]}
        shifts = [item["frame"].first - predicted[item["id"]] for item in self.records.values()
                  if item["frame"] is not None and item["id"] in predicted and item["phase"] == 0]
        self.run_ps = int(statistics.median(shifts)) if shifts else 0
        self.windows = []
        for window in self.expected.get("windows", []):
            self.windows.append((window["port"], self.run_ps + window["from_ns"] * 1000,
                                 self.run_ps + window["to_ns"] * 1000))

    def in_window(self, port, time):
        return any(p == port and start <= time <= stop for p, start, stop in self.windows)

    def window_between(self, port, start, stop):
        return any(p == port and low <= stop and high >= start for p, low, high in self.windows)

    def port_has_window(self, port):
        return any(p == port for p, _, _ in self.windows)

    def may_abort(self, fg):
        info = self.flow_info.get(fg)
        return info is not None and info["expect"] == "may_abort"

    # Offsets learned by the engine, read from the pins

    def learn_offsets(self):
        # The first sequence number of each end is its flow-start record's, sent or not.
        self.first_sent = {}
        no_syn = set()
        for item in sorted(self.expected["records"], key=lambda i: (i["phase"], i["port"], i["index"])):
            if item["record"].type == formats.TYPE_TCP and item["record"].start:
                key = item["fg"] + (item["port"] & 1,)
                if key not in self.first_sent:
                    self.first_sent[key] = item["fields"][0]
                    if not item["fields"][3] & SYN:
                        no_syn.add(key)
        self.first_frame = {}
        for port, frames in self.tx.items():
            for frame in frames:
                item = frame.record
                if item is None or item["record"].type != formats.TYPE_TCP:
                    continue
                self.first_frame.setdefault(item["fg"] + (port & 1,), frame)
        self.arrivals = defaultdict(list)
        for port, frames in self.rx.items():
            for frame in sorted(frames, key=lambda f: f.last):
                parsed = frame.parsed
                if not parsed.fcs_ok:
                    continue
                decoded = self.classify(parsed, port >> 1)
                if decoded is None:
                    continue
                key = (port >> 1,) + decoded + ((port & 1) ^ 1,)
                self.arrivals[key].append(frame)
        self.offsets = {}
        self.learned_at = {}
        # A direction that starts without SYN takes offset 0 once its first segment is sent.
        self.at_send = set()
        for key in no_syn:
            if key in self.first_frame:
                self.at_send.add(key)
                self.offsets[key] = 0
                self.learned_at[key] = self.first_frame[key].first
        # A direction that starts with SYN learns from the first segment with SYN to arrive, whatever came
        # before it, both when its flow-start record was decided first and when the DUT answered ahead of it.
        self.teacher = {}
        for key, frames in self.arrivals.items():
            if key not in self.first_sent or key in no_syn:
                continue
            syn = [frame for frame in frames if frame.parsed.flags & SYN]
            if syn:
                self.teacher[key] = syn[0]
                self.offsets[key] = (syn[0].parsed.seq - self.first_sent[key]) & MASK32
                self.learned_at[key] = syn[0].last

    def uncertain(self, key):
        """A received segment of this flow direction fell in a window where the engine may have missed it."""
        return any(self.in_window(frame.port, frame.first) for frame in self.arrivals.get(key, []))

    def progress(self, key, record, ordinal=0):
        """Last byte of the received segment that satisfies a gated record exactly, and of the one after
        which a record read late would count as satisfied, or None for either."""
        frames = self.arrivals.get(key, [])
        if key in self.at_send:
            frames = [f for f in frames if f.first >= self.learned_at[key]]
        if not frames or key not in self.first_sent:
            return None, None
        offset = self.offsets.get(key, 0)
        first = self.first_sent[key]
        seq_prog = first if key in self.at_send else None
        teacher = self.teacher.get(key)
        ack_prog = None
        count = 0
        late = None
        for frame in frames:
            parsed = frame.parsed
            moved = False
            ahead = False
            if seq_prog is None:
                # Ahead of the SYN only the acknowledgment moves, and nothing is satisfied
                ahead = frame is not teacher
                if not ahead:
                    seq_prog = (first + ((parsed.seq_end - parsed.seq) & MASK32)) & MASK32
                    moved = True
            else:
                start = (parsed.seq - offset) & MASK32
                end = (parsed.seq_end - offset) & MASK32
                if serial_le(start, seq_prog) and serial_lt(seq_prog, end):
                    seq_prog = end
                    moved = True
            # A repeat counts only for a pure ACK or a segment that moved progress
            if parsed.flags & ACK:
                if ack_prog is None or serial_lt(ack_prog, parsed.ack):
                    ack_prog, count = parsed.ack, 1
                elif parsed.ack == ack_prog and (parsed.seq_end == parsed.seq or moved):
                    count = min(count + 1, formats.MAX_ORDINAL)
            if ahead:
                continue
            if record.awaited_kind == KIND_SEQUENCE:
                if serial_le(record.awaited, seq_prog):
                    return frame.last, frame.last
            else:
                if parsed.flags & ACK and parsed.ack == record.awaited and count == ordinal:
                    return frame.last, frame.last
                if late is None and ack_prog is not None and \
                        ((ack_prog == record.awaited and count >= ordinal) or serial_lt(record.awaited, ack_prog)):
                    late = frame.last
        return None, late

    # Content

    def check_content(self):
        for port, frames in self.tx.items():
            cfg = self.ports[port]
            for frame in frames:
                parsed = frame.parsed
                where = "port %d tx at %d ps" % (port, frame.first)
                if not parsed.fcs_ok:
                    self.fail("FCS", "%s has a bad FCS" % where)
                span = frame_span_bytes(len(frame.data)) * self.byte
                if abs(frame.last - frame.first - span) > self.slack(span):
                    self.fail("frame timing", "%s lasts %d ps for %d bytes" % (where, frame.last - frame.first,
                                                                               len(frame.data)))
                item = frame.record
                if item is None:
                    continue
                record = item["record"]
                where += " (%s)" % item["id"]
                if record.type == formats.TYPE_RAW:
                    if frame.data != build_frame(record, None, cfg):
                        self.fail("content", "%s differs from its raw record" % where)
                    continue
                ip = parsed.ip_header()
                if struct.unpack_from("!H", ip, 10)[0] != ipv4_checksum(ip):
                    self.fail("IPv4 checksum", "%s has IPv4 checksum %04x, expected %04x"
                              % (where, struct.unpack_from("!H", ip, 10)[0], ipv4_checksum(ip)))
                tcp = parsed.tcp_header()
                if struct.unpack_from("!H", tcp, 16)[0] != tcp_checksum(ip, tcp, parsed.ip_total - 20):
                    self.fail("TCP checksum", "%s has TCP checksum %04x, expected %04x"
                              % (where, struct.unpack_from("!H", tcp, 16)[0], tcp_checksum(ip, tcp, parsed.ip_total - 20)))
                seq, _, ack, flags = item["fields"]
                if parsed.seq != seq:
                    self.fail("sequence", "%s carries sequence %08x, recorded %08x" % (where, parsed.seq, seq))
                ack_add = (parsed.ack - ack) & MASK32 if flags & ACK else 0
                if flags & ACK:
                    self.check_ack(frame, item, ack_add, where)
                fixed = build_frame(record, item["ext"], cfg, ack_add)
                if fixed[:-4] != frame.data[:-4]:
                    self.fail("content", "%s differs from the record beyond its acknowledgment (%s)"
                              % (where, first_difference(fixed, frame.data)))

    def check_ack(self, frame, item, ack_add, where):
        fg = item["fg"]
        end = item["port"] & 1
        key = fg + (end ^ 1,)
        info = self.flow_info.get(fg, {})
        if self.may_abort(fg) and self.uncertain(key):
            return
        offset = self.offsets.get(key)
        learned = self.learned_at.get(key)
        if offset is None or frame.first < learned:
            if info.get("no_syn"):
                if ack_add != 0:
                    self.fail("acknowledgment", "%s adds %08x before the opposite offset was learned"
                              % (where, ack_add))
            else:
                self.fail("acknowledgment", "%s has ACK set but left before the opposite offset was learned"
                          % where)
            return
        if info.get("no_syn"):
            state = self.no_syn_added
            if ack_add == offset and offset != 0:
                state[(fg, end)] = True
            elif ack_add == 0 and not state.get((fg, end)):
                return
            elif ack_add == 0 and state.get((fg, end)):
                self.fail("acknowledgment", "%s falls back to no offset after using the learned one" % where)
                return
        if ack_add != offset:
            self.fail("acknowledgment", "%s adds %08x to the recorded acknowledgment, learned offset is %08x"
                      % (where, ack_add, offset))

    # Session abort

    def check_abort(self):
        """No record of an aborted phase starts after the abort. A frame that had started may finish."""
        for number, phase in enumerate(self.expected["phases"]):
            if phase.get("abort_ns") is None:
                continue
            abort_ps = self.run_ps + (phase["run_offset_ns"] + phase["abort_ns"]) * 1000
            for item in self.records.values():
                frame = item["frame"]
                if item["phase"] == number and frame is not None and frame.first > abort_ps + ABORT_MARGIN_PS:
                    self.fail("sent after the abort", "record %s (port %d) left at %d ps, %d ps after the "
                              "session abort of phase %d" % (item["id"], item["port"], frame.first,
                                                             frame.first - abort_ps, number))

    # Order and completeness

    def check_order(self):
        self.stuck = {}
        for port, items in self.port_streams.items():
            by_flow = defaultdict(list)
            for item in items:
                if item["record"].type == formats.TYPE_TCP:
                    by_flow[item["fg"]].append(item)
            for fg, flow_items in by_flow.items():
                last_start = None
                missing = None
                for item in flow_items:
                    frame = item["frame"]
                    if frame is None:
                        if missing is None:
                            missing = item
                        continue
                    if missing is not None and not self.port_has_window(port):
                        self.fail("order", "%s left although the earlier record %s of flow %d on port %d never did"
                                  % (item["id"], missing["id"], fg[1], port))
                    if last_start is not None and frame.first <= last_start:
                        self.fail("order", "%s left before an earlier record of flow %d on port %d"
                                  % (item["id"], fg[1], port))
                    last_start = frame.first
                if missing is not None:
                    self.stuck[(fg, port)] = missing

    def check_stream_order(self):
        """No record starts before a stream-queue record that has at least STREAM_QUEUE_BOUND other
        stream-queue records between itself and that record in the port's recording.

        Decisions follow the recording on each port and the queue is a FIFO, so when a record is decided, at
        most STREAM_QUEUE_BOUND of the queue records before it can still wait, and the rest have started. No
        record starts before its own decision, whichever path it then takes. We count only records that the
        decision rules put in the queue under every timing, and only those that left the port, so a record
        that the design discarded, or lost at a link loss or reset, never makes the rule stricter."""
        shared = defaultdict(set)
        for info in self.expected["flows"]:
            shared[(info["pair"], info["flow"])].add((info["phase"], info["generation"]))
        for port, items in self.port_streams.items():
            for phase in sorted({item["phase"] for item in items}):
                queued = []
                counted = 0
                latest = None
                seen = set()
                for item in items:
                    if item["phase"] != phase:
                        continue
                    frame = item["frame"]

                    # Queue records with the bound or more between them and this one
                    while counted < len(queued) - STREAM_QUEUE_BOUND:
                        ahead = queued[counted]
                        if latest is None or ahead["frame"].first > latest["frame"].first:
                            latest = ahead
                        counted += 1

                    if frame is not None and latest is not None and frame.first < latest["frame"].first:
                        self.fail("stream order", "%s (port %d) left at %d ps, before %s at %d ps, although %d "
                                  "stream-queue records lie between them and the queue holds at most %d"
                                  % (item["id"], port, frame.first, latest["id"], latest["frame"].first,
                                     self.queued_between(queued, latest, item), STREAM_QUEUE_BOUND))
                    if self.always_queued(item, seen, shared) and frame is not None:
                        queued.append(item)

    def queued_between(self, queued, first, last):
        return sum(1 for item in queued if first["index"] < item["index"] < last["index"])

    def always_queued(self, item, seen, shared):
        """The record goes to the stream queue at its decision under every timing: a raw record, or a
        flow's first record on the port that needs neither a peer nor the opposite offset. Indices with
        more than one generation or phase are left out, because an opening can hold their first records."""
        record = item["record"]
        if record.type == formats.TYPE_RAW:
            return True
        if record.type != formats.TYPE_TCP:
            return False
        fg = item["fg"]
        first = fg not in seen
        seen.add(fg)
        flags = item["fields"][3]
        offset_free = not flags & ACK or (record.start and not flags & SYN)
        return first and not record.gated and offset_free and len(shared[fg[:2]]) == 1

    # Gating

    def check_gating(self):
        self.required_reports = {}
        self.unsent = []
        for (fg, port), item in sorted(self.stuck.items(), key=lambda kv: kv[1]["id"]):
            record = item["record"]
            if self.may_abort(fg) and self.uncertain(fg + ((port & 1) ^ 1,)):
                continue
            if record.gated:
                exact, _ = self.progress(fg + ((port & 1) ^ 1,), record, item["ordinal"])
                if exact is None:
                    # Only a head whose peer has left the other port runs its timer.
                    ports = self.required_reports.setdefault(fg, set())
                    if self.peer_left(fg, port, record) is not None and not self.may_abort(fg):
                        ports.add(port)
                    else:
                        ports.add("any")
                    continue
            elif self.awaits_offset(fg, port, item) and self.offset_sender_left(fg, port, item) \
                    and not self.may_abort(fg):
                self.required_reports.setdefault(fg, set()).add(port)
                continue
            self.required_reports.setdefault(fg, set())
            self.unsent.append((fg, port, item))

        for item in self.records.values():
            record = item["record"]
            frame = item["frame"]
            if frame is None or record.type != formats.TYPE_TCP or not record.gated:
                continue
            key = item["fg"] + ((item["port"] & 1) ^ 1,)
            if self.may_abort(item["fg"]) and self.uncertain(key):
                continue
            exact, late = self.progress(key, record, item["ordinal"])
            where = "%s (port %d, flow %d)" % (item["id"], item["port"], record.flow)
            if exact is None:
                if item["class"] == "loose" and late is not None and frame.first > late:
                    continue
                self.fail("gating", "%s left at %d ps but its peer never came back" % (where, frame.first))
                continue
            if frame.first < exact:
                self.fail("gating", "%s left at %d ps, before its peer's last byte at %d ps"
                          % (where, frame.first, exact))
                continue
            gap = frame.first - exact
            need = (record.gap + 1) * self.byte
            if gap < need - self.slack(need):
                self.fail("gated gap", "%s left %d ps after its peer, recorded gap needs %d ps"
                          % (where, gap, need))
            item["ready"] = exact + need

    def awaits_offset(self, fg, port, item):
        """An ungated record with ACK set whose opposite offset was never learned, outside a no-SYN flow."""
        return bool(item["fields"][3] & ACK) and not self.flow_info.get(fg, {}).get("no_syn") \
            and fg + ((port & 1) ^ 1,) not in self.offsets

    def offset_sender_left(self, fg, port, item):
        """The opposite direction sent its first segment, or the other end is done, so the head's timer runs."""
        other = port ^ 1
        if fg + (other & 1,) in self.first_frame:
            return True
        ends = [i for i in self.records.values() if i["port"] == other and i["phase"] == item["phase"]
                and i["record"].type in (formats.TYPE_TCP, formats.TYPE_END)
                and (i["record"].flow, i["record"].generation) == fg[1:]]
        segments = [i for i in ends if i["record"].type == formats.TYPE_TCP]
        if segments:
            return any(i["record"].last and i["frame"] is not None for i in segments)
        return any(i["record"].last for i in ends)

    # Timing

    def flow_previous(self, item):
        """The frame of the flow's previous record on the port."""
        previous = None
        for other in self.port_streams[item["port"]]:
            if other is item:
                return previous
            if other.get("fg") == item.get("fg") and other["record"].type == formats.TYPE_TCP:
                previous = other
        return None

    def check_timing(self):
        minimum = (MIN_IDLE + 1) * self.byte
        for port, frames in self.tx.items():
            previous = None
            phases_seen = set()
            for frame in frames:
                item = frame.record
                if previous is not None and frame.first - previous.last < minimum - self.slack(minimum):
                    self.fail("minimum gap", "port %d tx at %d ps starts %d ps after the previous frame"
                              % (port, frame.first, frame.first - previous.last))
                if item is None:
                    previous = frame
                    continue
                record = item["record"]
                first_of_phase = item["phase"] not in phases_seen
                phases_seen.add(item["phase"])
                cls = item["class"]
                need = (record.gap + 1) * self.byte
                where = "%s (port %d)" % (item["id"], port)
                flow_prev = self.flow_previous(item) if record.type == formats.TYPE_TCP else None
                prev_frame = flow_prev["frame"] if flow_prev is not None else None

                if cls == "stream" and previous is not None and not first_of_phase \
                        and not self.window_between(port, previous.first, frame.first):
                    idle = frame.first - previous.last
                    if idle < need - self.slack(need):
                        self.fail("ungated gap", "%s starts %d ps after the previous frame, recorded gap needs %d ps"
                                  % (where, idle, need))
                    elif idle > need + self.tolerance + self.slack(need):
                        self.fail("ungated gap", "%s starts %d ps after the previous frame, more than one byte "
                                  "time beyond the recorded %d ps" % (where, idle, need))
                elif not record.gated and prev_frame is not None:
                    idle = frame.first - prev_frame.last
                    if idle < need - self.slack(need):
                        self.fail("ungated gap", "%s starts %d ps after its flow's previous frame, recorded gap "
                                  "needs %d ps" % (where, idle, need))
                    if cls == "order":
                        item["ready"] = prev_frame.last + need
                previous = frame

        # Release latency of released records
        for port, frames in self.tx.items():
            for frame in frames:
                item = frame.record
                if item is None or "ready" not in item or item["class"] not in ("gated", "order"):
                    continue
                ready = item["ready"]
                flow_prev = self.flow_previous(item)
                if flow_prev is not None and flow_prev["frame"] is not None:
                    ready = max(ready, flow_prev["frame"].last + (MIN_IDLE + 1) * self.byte)
                if self.window_between(port, ready, frame.first):
                    continue
                deadline = ready + self.release + self.excused(port, frame, ready) + self.slack(self.release)
                if frame.first > deadline:
                    self.fail("release latency", "%s (port %d) left %d ps after it was due, limit %d ps beyond "
                              "frames already leaving" % (item["id"], port, frame.first - ready,
                                                           deadline - ready))

    def excused(self, port, frame, ready):
        total = 0
        for other in self.tx[port]:
            if other is frame or other.first >= frame.first:
                continue
            end = other.last + (MIN_IDLE + 1) * self.byte
            if end <= ready:
                continue
            item = other.record
            leaving = other.first <= ready + self.release
            earlier_due = item is not None and (item["class"] == "loose"
                                                or ("ready" in item and item["class"] in ("gated", "order")
                                                    and item["ready"] <= ready))
            if leaving or earlier_due:
                total += end - max(other.first, ready)
        return total

    # Capture stream

    def read_capture(self):
        self.capture = defaultdict(list)
        self.host_packets = []
        self.sequence = {}
        self.gap_allowed = set()
        self.lost = defaultdict(int)
        self.reset_time = None
        pending = {0: [], 1: []}

        # After a clk_mem reset the host drops a block that the reset cut, until a block that began
        # after the reset has ended whole
        mem_cut = {0: False, 1: False}
        began_after = {0: False, 1: False}
        for line, packet in self.packets:
            if isinstance(packet, MemReset):
                for channel in (0, 1):
                    mem_cut[channel], began_after[channel] = True, False
                continue
            if isinstance(packet, BridgeReset):
                self.reset_time = packet.time
                self.drop_partial(line, packet, pending)
                self.gap_allowed = set(range(4))
                continue
            if packet.type == formats.PACKET_READ_RESPONSE:
                if len(packet.payload) != 3 or packet.payload[2] > 3:
                    raise Unparsable("host_out.txt line %d: read response %s" % (line, packet.payload))
                self.host_packets.append(packet)
                continue
            if packet.type == formats.PACKET_STATUS:
                if len(packet.payload) != 2:
                    raise Unparsable("host_out.txt line %d: status with %d words" % (line, len(packet.payload)))
                self.host_packets.append(packet)
                continue
            if packet.type != formats.PACKET_DRAIN:
                raise Unparsable("host_out.txt line %d: packet type %d" % (line, packet.type))

            # Blocks come cut into packets of at most 256 words, the last one marked
            if packet.channel not in pending:
                self.fail("drain packet", "host_out.txt line %d: drain channel %d" % (line, packet.channel))
                continue
            if not 1 <= len(packet.payload) <= formats.MAX_DRAIN_WORDS or \
                    (not packet.block_ends and len(packet.payload) != formats.MAX_DRAIN_WORDS):
                self.fail("drain packet", "host_out.txt line %d: %d words%s" % (
                    line, len(packet.payload), "" if packet.block_ends else " inside a block"))

            # Only a bridge reset or a clk_mem reset may cut a block short. The host then takes the new block.
            if pending[packet.channel] and starts_block(packet):
                if mem_cut[packet.channel]:
                    self.note("host_out.txt line %d: a block on drain channel %d cut after %d words by the clk_mem "
                              "reset was dropped" % (line, packet.channel, len(pending[packet.channel])))
                else:
                    self.fail("capture block", "host_out.txt line %d: a block starts on drain channel %d after %d "
                              "words of an unfinished block, with no bridge reset between them"
                              % (line, packet.channel, len(pending[packet.channel])))
                pending[packet.channel] = []
            if not pending[packet.channel] and mem_cut[packet.channel]:
                began_after[packet.channel] = True
            pending[packet.channel].extend(packet.payload)
            if not packet.block_ends:
                continue
            if began_after[packet.channel]:
                mem_cut[packet.channel], began_after[packet.channel] = False, False
            data = formats.bytes_from_words(pending[packet.channel])
            pending[packet.channel] = []
            offset = 0
            blocks = 0
            while offset < len(data):
                blocks += 1
                if blocks == 2:
                    self.fail("capture block", "host_out.txt line %d: drain channel %d has more than one block "
                              "before its block-ends bit" % (line, packet.channel))
                try:
                    header = formats.decode_block_header(data[offset:offset + 64])
                except FormatError as error:
                    self.fail("capture block", "host_out.txt line %d: %s" % (line, error))
                    break
                body = data[offset + 64:offset + 64 + 64 * header.count]
                offset += 64 + 64 * header.count
                if len(body) < 64 * header.count:
                    self.fail("capture block", "host_out.txt line %d: port %d block %d cut short at %d of %d "
                              "records" % (line, header.port, header.sequence, len(body) // 64, header.count))
                    break
                if header.kind != formats.BLOCK_CAPTURE or header.port >> 1 != packet.channel:
                    self.fail("capture block", "host_out.txt line %d: block of kind %d, port %d on channel %d"
                              % (line, header.kind, header.port, packet.channel))
                if formats.crc32(body) != header.crc:
                    self.fail("capture block", "host_out.txt line %d: port %d block %d has a bad CRC"
                              % (line, header.port, header.sequence))
                    continue
                self.take_sequence(header)
                if self.lost.get(header.port):
                    self.capture[header.port].append(LostRecords(self.lost.pop(header.port), self.reset_time))
                for start in range(0, len(body), 64):
                    try:
                        record = formats.decode_capture(body[start:start + 64])
                    except FormatError as error:
                        self.fail("capture record", "port %d block %d: %s" % (header.port, header.sequence, error))
                        continue
                    if record.port != header.port:
                        self.fail("capture record", "record of port %d in a block of port %d"
                                  % (record.port, header.port))
                    self.capture[header.port].append(record)
        for channel, words in sorted(pending.items()):
            if words:
                self.fail("capture block", "drain channel %d ends in a block cut short after %d words"
                          % (channel, len(words)))
        # A port with no block after the reset may have lost its last blocks without a trace, since the
        # drain FIFO can hold whole blocks
        for port in sorted(self.gap_allowed):
            self.capture[port].append(LostRecords(None, self.reset_time))
            self.note("port %d sent no capture block after the bridge reset, so records of frames that arrived "
                      "before it may be missing at its end" % port)

    def take_sequence(self, header):
        """Checks a block's sequence number. The first block of a port after a bridge reset may skip the
        numbers of blocks that the reset lost, and their records may then be missing."""
        port = header.port
        expect = self.sequence.get(port, 0)
        restart = self.relax.get("capture_restart") and header.sequence == 0
        if header.sequence != expect and not restart:
            if port in self.gap_allowed and header.sequence > expect:
                self.lost[port] += (header.sequence - expect) * CAPTURE_BLOCK_RECORDS
                self.note("port %d capture blocks %d to %d were lost at the bridge reset"
                          % (port, expect, header.sequence - 1))
            else:
                self.fail("capture block", "port %d capture block %d where %d was due"
                          % (port, header.sequence, expect))
        self.gap_allowed.discard(port)
        self.sequence[port] = header.sequence + 1

    def drop_partial(self, line, marker, pending):
        """Sets aside the blocks that the host had partly gathered when the bridge reset."""
        for channel in (0, 1):
            words = pending[channel]
            pending[channel] = []
            if len(words) != marker.dropped[channel]:
                self.fail("drain packet", "host_out.txt line %d: the host dropped %d words on drain channel %d "
                          "at the bridge reset, but %d are open in the log"
                          % (line, marker.dropped[channel], channel, len(words)))
            if not words:
                continue
            try:
                header = formats.decode_block_header(formats.bytes_from_words(words[:16]))
            except FormatError as error:
                self.fail("capture block", "host_out.txt line %d: block cut by the bridge reset: %s" % (line, error))
                continue
            if header.kind != formats.BLOCK_CAPTURE or header.port >> 1 != channel:
                self.fail("capture block", "host_out.txt line %d: block of kind %d, port %d on channel %d"
                          % (line, header.kind, header.port, channel))
                continue
            self.take_sequence(header)
            self.lost[header.port] += header.count
            self.note("bridge reset at %d ps: port %d capture block %d (%d records) discarded after %d of its %d "
                      "words" % (marker.time, header.port, header.sequence, header.count, len(words),
                                 16 * (header.count + 1)))

        # A drain packet cut short, which may have been a block's first
        if len(marker.cut) < 2 or marker.cut[0] >> 28 != formats.PACKET_DRAIN:
            return
        channel = marker.cut[0] >> 26 & 3
        words = marker.cut[1:]
        if marker.dropped[channel] or channel not in pending:
            return
        if len(words) < 3 or words[0] != formats.BLOCK_MAGIC:
            self.note("bridge reset at %d ps: a drain packet on channel %d cut after %d words"
                      % (marker.time, channel, len(words)))
            return
        header = formats.BlockHeader(port=words[1] >> 8 & 3, kind=words[1] >> 10 & 1, sequence=words[2],
                                     count=words[1] >> 16 & 0x3FF, crc=0)
        if header.kind != formats.BLOCK_CAPTURE or header.port >> 1 != channel:
            self.fail("capture block", "host_out.txt line %d: cut block of kind %d, port %d on channel %d"
                      % (line, header.kind, header.port, channel))
            return
        self.take_sequence(header)
        self.lost[header.port] += header.count
        self.note("bridge reset at %d ps: port %d capture block %d (%d records) discarded after %d of its %d "
                  "words, in its first packet" % (marker.time, header.port, header.sequence, header.count,
                                                   len(words), 16 * (header.count + 1)))

    # Fill credits

    def check_credits(self):
        """Each channel's cumulative credit count, in status packets and reads of CREDITS, never steps back
        and never exceeds 32 plus a credit for every 256 bytes of fill that the host can have sent.

        The host restarts its count from CREDITS once the memory session runs after an arm (the read of
        CREDITS that follows a read of the memory STATUS with the session bit set). Between two such
        restarts the count may go back to 32 only at the next arm or at the end of an abort by clk_mem or
        clk_gate, which restarts a session that is still armed, and to 0 only after a clk_mem reset."""
        phases = self.expected["phases"]
        status_address = regs.address("mem.status")
        credits_address = regs.address("mem.credits")
        aborts = [0] * len(phases)
        for number, phase in enumerate(phases):
            if phase["abort_ns"] is not None and phase["reset"] in ("mem", "gate"):
                aborts[number] += 1
        for reset in self.expected["resets"]:
            if reset["domain"] in ("mem", "gate"):
                number = max(n for n, p in enumerate(phases) if n == 0 or p["run_offset_ns"] <= reset["ns"])
                aborts[number] += 1

        # Loads of 32 that may show as a step back ahead of a restart: the arm of the session that the restart
        # begins, and the aborts of the session before it
        def loads_before_restart(restarts):
            arm = 1 if restarts < len(phases) else 0
            return arm + (aborts[restarts - 1] if 0 < restarts <= len(phases) else 0)

        restarts = 0
        fill_bytes = [0, 0]
        current = [None, None]
        loads = [loads_before_restart(0)] * 2
        cleared = False
        previous_read = None

        def take(line, what, word):
            for channel in (0, 1):
                count = word >> 16 * channel & 0xFFFF
                last = current[channel]
                if last is not None and count != last and (last - count) & 0xFFFF < 0x8000:
                    if count == ARM_CREDITS and loads[channel]:
                        loads[channel] -= 1
                    elif not (count == 0 and cleared):
                        self.fail("credit count", "host_out.txt line %d: %s shows %d credits on channel %d, "
                                  "back from %d" % (line, what, count, channel, last))
                most = ARM_CREDITS + fill_bytes[channel] // CREDIT_BYTES
                if count > most:
                    self.fail("credit count", "host_out.txt line %d: %s shows %d credits on channel %d, more "
                              "than 32 and the %d bytes of fill sent can give"
                              % (line, what, count, channel, fill_bytes[channel]))
                current[channel] = count

        for line, packet in self.packets:
            if isinstance(packet, MemReset):
                cleared = True
                continue
            if isinstance(packet, BridgeReset):
                continue
            if packet.type == formats.PACKET_STATUS:
                take(line, "status packet", packet.payload[0])
                continue
            if packet.type != formats.PACKET_READ_RESPONSE:
                continue
            address, value, status = packet.payload
            after_running = previous_read is not None and previous_read[0] == status_address \
                and previous_read[2] == formats.READ_OK and previous_read[1] & regs.MEM_SESSION_RUNNING
            previous_read = (address, value, status)
            if address != credits_address or status != formats.READ_OK:
                continue
            if not after_running:
                take(line, "read of CREDITS", value)
                continue

            # The host restarts its count here
            if restarts == len(phases):
                self.fail("credit count", "host_out.txt line %d: the host restarts its credit count for a "
                          "session beyond the case's %d" % (line, len(phases)))
            else:
                for channel in (0, 1):
                    fill_bytes[channel] += 4 * phases[restarts]["fill_words"][channel]
            restarts += 1
            loads = [loads_before_restart(restarts)] * 2
            cleared = False
            current = [None, None]
            take(line, "read of CREDITS after the arm", value)
        if restarts < len(phases):
            self.fail("credit count", "the host restarted its credit count at %d arms, but the case has %d "
                      "sessions" % (restarts, len(phases)))

    def check_reports(self):
        reports = defaultdict(list)
        self.link_reports = defaultdict(set)
        for port, records in self.capture.items():
            for record in records:
                if isinstance(record, formats.ReportRecord):
                    if record.kind in formats.FLOW_REPORTS:
                        reports[(port >> 1, record.flow, record.generation)].append(record)
                    elif record.kind in (formats.REPORT_LINK_DOWN, formats.REPORT_LINK_UP):
                        self.link_reports[port].add(record.kind)
        self.flow_reports = reports

        for fg, ports in sorted(self.required_reports.items()):
            found = reports.get(fg, [])
            if not ports:
                continue
            exact_ports = ports - {"any"}
            kinds = (formats.REPORT_TIMED_OUT, formats.REPORT_EVICTED)
            if self.may_abort(fg) or self.newer_generation(fg):
                kinds = formats.FLOW_REPORTS
            good = [r for r in found if r.kind in kinds and (r.port in exact_ports or not exact_ports)]
            if not good and self.lost_on(exact_ports or {2 * fg[0], 2 * fg[0] + 1}):
                self.note("pair %d flow %d generation %d has no timeout report, which may have been in a block "
                          "lost at the bridge reset" % fg)
            elif not good:
                self.fail("timeout report", "pair %d flow %d generation %d waits for a peer or offset that never "
                          "came back on port(s) %s and was not reported timed out there"
                          % (fg[0], fg[1], fg[2], sorted(ports, key=str)))

        self.reported_unsent = []
        for fg, port, item in self.unsent:
            if fg in reports and not self.port_has_window(port) and not self.may_abort(fg):
                self.reported_unsent.append((fg, port, item))
            if fg in reports or self.port_has_window(port) or self.may_abort(fg):
                continue
            self.fail("never sent", "%s (port %d, flow %d) never left although nothing held it back"
                      % (item["id"], port, fg[1]))

        if not self.relax.get("reports_any"):
            for fg, found in sorted(reports.items()):
                if fg in self.required_reports or self.may_abort(fg):
                    continue
                complete = all(item["frame"] is not None for item in self.records.values()
                               if item.get("fg") == fg)
                if complete:
                    self.fail("false report", "pair %d flow %d generation %d was reported %s although every "
                              "record left" % (fg[0], fg[1], fg[2], found[0].name))

        for port in sorted({w["port"] for w in self.expected.get("windows", []) if w.get("link")}):
            for kind in (formats.REPORT_LINK_DOWN, formats.REPORT_LINK_UP):
                if kind not in self.link_reports[port]:
                    self.fail("link report", "no %s report on port %d" % (formats.REPORT_NAMES[kind], port))

    def lost_on(self, ports):
        return any(isinstance(r, LostRecords) for port in ports for r in self.capture.get(port, []))

    def check_claims(self):
        claims = self.expected.get("claims", {})
        unknown = sorted(set(claims) - set(CLAIMS))
        if unknown:
            raise Unparsable("expected.json makes claims %s that this checker does not know" % unknown)

        # Every flow that the model completes must complete, with no report
        if claims.get("complete"):
            for fg, info in sorted(self.flow_info.items()):
                if info["expect"] != "complete":
                    continue
                missing = sorted(item["id"] for item in self.records.values()
                                 if item.get("fg") == fg and item["frame"] is None)
                if missing:
                    self.fail("claim", "pair %d flow %d generation %d should complete, but %s never left"
                              % (fg + (", ".join(missing[:4]),)))
                for report in self.flow_reports.get(fg, []):
                    self.fail("claim", "pair %d flow %d generation %d should complete, but was reported %s"
                              % (fg + (report.name,)))

        # At least the claimed number of evictions, only of the flows named, and each by the claimed time
        evicted = claims.get("evicted")
        if evicted is not None:
            allowed = {tuple(key) for key in evicted["flows"]}
            before = evicted.get("before_ns")
            count = 0
            for fg, found in sorted(self.flow_reports.items()):
                for report in found:
                    if report.kind != formats.REPORT_EVICTED:
                        continue
                    if fg in allowed:
                        count += 1
                    else:
                        self.fail("claim", "pair %d flow %d generation %d was evicted but never stalled" % fg)
                    if before is None:
                        continue
                    if self.centre is None:
                        self.fail("claim", "no capture record places the eviction reports on the pins' time line")
                        before = None
                        continue
                    at_ns = (report.timestamp * self.byte + self.centre - self.run_ps) // 1000
                    if at_ns > before:
                        self.fail("claim", "pair %d flow %d generation %d was evicted at %d ns, claimed by %d ns"
                                  % (fg + (at_ns, before)))
            if count < evicted["min"]:
                self.fail("claim", "%d stalled flows reported evicted, at least %d claimed" % (count, evicted["min"]))

        # Records of the named flows leave no later than claimed after the model's start times
        on_time = claims.get("on_time")
        if on_time is not None:
            predicted = {p["id"]: p["start_ps"] for p in self.expected["predicted"]["tx"]}
            flows = {tuple(key) for key in on_time["flows"]}
            for item in sorted(self.records.values(), key=lambda i: i["id"]):
                if item.get("fg") not in flows or item["id"] not in predicted or item["phase"] != 0:
                    continue
                due = self.run_ps + predicted[item["id"]] + on_time["late_ps"]
                frame = item["frame"]
                if frame is None or frame.first > due:
                    self.fail("claim", "%s (flow %d) left more than %d ps after the model's time"
                              % (item["id"], item["fg"][1], on_time["late_ps"]))

        # Flows reported exactly once, with the named kind, on either port of the pair
        # A fifth item bounds the report's time after the start, in ns
        for row in claims.get("reported", []):
            pair, index, generation, name = row[:4]
            found = [report.name for report in self.flow_reports.get((pair, index, generation), [])]
            if found != [name]:
                self.fail("claim", "pair %d flow %d generation %d should be reported %s once, but was reported %s"
                          % (pair, index, generation, name, ", ".join(found) or "never"))
            elif len(row) > 4:
                low, high = row[4]
                at_ns = self.pin_time(self.flow_reports[(pair, index, generation)][0])
                if at_ns is None:
                    self.fail("claim", "no capture record places the report of pair %d flow %d generation %d on "
                              "the pins' time line" % (pair, index, generation))
                elif not low <= at_ns < high:
                    self.fail("claim", "pair %d flow %d generation %d was reported %s at %d ns, claimed from %d "
                              "to %d ns" % (pair, index, generation, name, at_ns, low, high))

        self.check_link_claims(claims)
        self.check_capture_claims(claims)

        # Frames started on each port within the window, against the claimed rate
        rate = claims.get("rate")
        if rate is not None:
            start = self.run_ps + rate["from_ns"] * 1000
            stop = self.run_ps + rate["to_ns"] * 1000
            for port in rate["ports"]:
                frames = [f for f in self.tx[port] if start <= f.first < stop]
                per_second = len(frames) * 1_000_000_000_000 / (stop - start)
                if per_second < rate["min_frames_per_s"]:
                    self.fail("claim", "port %d sent %.0f frames a second between %d and %d ns, claimed at least "
                              "%d" % (port, per_second, rate["from_ns"], rate["to_ns"], rate["min_frames_per_s"]))

    def pin_time(self, report):
        """Pin time of a report record, on the run's time line in ns, or None without timestamped records."""
        if self.centre is None:
            return None
        return (report.timestamp * self.byte + self.centre - self.run_ps) / 1000

    def check_link_claims(self, claims):
        # Every record of the ports (and phases, if named) that the model sends leaves
        all_sent = claims.get("all_sent")
        if all_sent is not None:
            predicted = {p["id"] for p in self.expected["predicted"]["tx"]}
            phases = all_sent.get("phases", range(len(self.expected["phases"])))
            for item in sorted(self.records.values(), key=lambda i: (i["port"], i["index"])):
                if item["port"] in all_sent["ports"] and item["phase"] in phases and item["id"] in predicted \
                        and item["frame"] is None:
                    self.fail("claim", "%s (port %d) never left, although every frame of the port is sent"
                              % (item["id"], item["port"]))

        # No frame starts on a port whose link is down
        for silent in claims.get("silent", []):
            start = self.run_ps + silent["from_ns"] * 1000
            stop = self.run_ps + silent["to_ns"] * 1000
            for frame in self.tx[silent["port"]]:
                if start <= frame.first <= stop:
                    self.fail("claim", "port %d tx at %d ps (%s) left while the link was down, between %d and %d ns"
                              % (silent["port"], frame.first, frame.record["id"] if frame.record else "no record",
                                 silent["from_ns"], silent["to_ns"]))

        # Exactly the listed link reports on the ports named, each within its interval
        link = claims.get("link_reports")
        if link is not None:
            wanted = list(link["expect"])
            for port in link["ports"]:
                for record in self.capture.get(port, []):
                    if not isinstance(record, formats.ReportRecord) or \
                            record.kind not in (formats.REPORT_LINK_DOWN, formats.REPORT_LINK_UP):
                        continue
                    time = self.pin_time(record)
                    match = [w for w in wanted if w["port"] == port and w["kind"] == record.kind
                             and time is not None and w["from_ns"] <= time <= w["to_ns"]]
                    if match:
                        wanted.remove(match[0])
                    else:
                        self.fail("claim", "port %d has a %s report at %s ns that the link does not explain"
                                  % (port, record.name, "%.0f" % time if time is not None else "an unknown time"))
            for want in wanted:
                self.fail("claim", "port %d has no %s report between %d and %d ns"
                          % (want["port"], formats.REPORT_NAMES[want["kind"]], want["from_ns"], want["to_ns"]))

        # The status packet after a read response shows the port's link
        for status in claims.get("status_link", []):
            after = None
            for index, packet in enumerate(self.host_packets):
                if packet.type == formats.PACKET_READ_RESPONSE and packet.payload[0] == status["address"]:
                    after = index
                    break
            if after is None:
                self.fail("claim", "no read response for %06x, which the link claim needs" % status["address"])
                continue
            following = [p for p in self.host_packets[after + 1:] if p.type == formats.PACKET_STATUS]
            if not following:
                self.fail("claim", "no status packet after the read response for %06x" % status["address"])
                continue
            up = bool(following[0].payload[1] >> (2 + status["port"]) & 1)
            if up != status["up"]:
                self.fail("claim", "the status packet after the read of %06x shows port %d's link %s, expected %s"
                          % (status["address"], status["port"], "up" if up else "down",
                             "up" if status["up"] else "down"))

    def check_capture_claims(self, claims):
        # Overflow reports that count exactly the frames missing where they stand
        overflow = claims.get("overflow")
        if overflow is not None:
            for port in overflow["ports"]:
                total = 0
                for report, count, missing in self.overflows.get(port, []):
                    total += count
                    if missing is None:
                        self.fail("claim", "port %d capture overflow report of %d frames has no record after it"
                                  % (port, count))
                    elif missing != count:
                        self.fail("claim", "port %d capture overflow report counts %d frames, but %d are missing "
                                  "ahead of the next record" % (port, count, missing))
                if total < overflow["min"]:
                    self.fail("claim", "port %d has %d frames reported dropped for a full capture FIFO, at least "
                              "%d claimed" % (port, total, overflow["min"]))

        # Flow reports that must arrive, ahead of every capture record of a frame that arrived after a time
        reported = claims.get("reported_ahead")
        if reported is not None:
            before_ps = self.run_ps + reported["before_ns"] * 1000
            for key in reported["flows"]:
                fg = tuple(key)
                found = [r for r in self.flow_reports.get(fg, []) if r.kind == reported["kind"]]
                if not found:
                    self.fail("claim", "pair %d flow %d generation %d has no %s report"
                              % (fg + (formats.REPORT_NAMES[reported["kind"]],)))
                    continue
                for record in self.capture[found[0].port]:
                    if record is found[0]:
                        break
                    frame = self.matched.get(id(record))
                    if frame is not None and frame.first > before_ps:
                        self.fail("claim", "pair %d flow %d generation %d is reported behind the capture record of "
                                  "the port %d rx frame at %d ps" % (fg + (frame.port, frame.first)))
                        break

    def newer_generation(self, fg):
        """Another generation of the same index is in the case, so this one may be superseded."""
        return any(key[:2] == fg[:2] and key != fg for key in self.flow_info)

    def check_stalls(self):
        """A flow that was reported must not have held back a gated record whose peer came back long before."""
        # The stamp cursor does not keep a peer that overtook an earlier one, so a flow that the DUT
        # reorders may be reported with such a record unsent
        reordered = {tuple(key) for key in self.relax.get("reordered", [])}
        for fg, port, item in self.reported_unsent:
            record = item["record"]
            if not record.gated or fg in reordered:
                continue
            exact, _ = self.progress(fg + ((port & 1) ^ 1,), record, item["ordinal"])
            if exact is None:
                continue
            due = exact + (record.gap + 1) * self.byte + self.release + STALL_MARGIN_PS
            times = [r.timestamp * self.byte + self.centre for r in self.flow_reports.get(fg, [])] \
                if self.centre is not None else []
            if not times or min(times) > due:
                self.fail("never sent", "%s (port %d, flow %d) never left although its peer came back at %d ps, "
                          "long before the flow was reported" % (item["id"], port, fg[1], exact))

    def check_capture(self):
        complete = self.relax.get("capture_complete", True)
        offsets = []
        self.matched = {}
        self.overflows = defaultdict(list)
        for port in range(4):
            frames = sorted(self.rx[port], key=lambda f: f.first)
            position = 0
            skip = 0
            lost = None
            overflow = None
            for record in self.capture[port]:
                if isinstance(record, LostRecords):
                    lost = record
                    continue
                if isinstance(record, formats.ReportRecord):
                    if record.kind == formats.REPORT_CAPTURE_OVERFLOW:
                        skip += record.count
                        if overflow is None:
                            overflow = [record, position, 0]
                        overflow[2] += record.count
                    if record.kind in formats.FLOW_REPORTS:
                        offsets.append((None, record))
                    continue
                reach = len(frames) if lost is not None else position + 1 + skip + 64
                match = None
                for ahead in range(position, min(len(frames), reach)):
                    if self.capture_matches(record, frames[ahead]):
                        match = ahead
                        break
                if match is None:
                    self.fail("capture record", "port %d capture record at tick %d (length %d) matches no "
                              "received frame" % (port, record.timestamp, record.length))
                    continue
                for missed in frames[position:match]:
                    skip, lost = self.excuse_missing(port, missed, skip, lost, complete)
                if overflow is not None:
                    # Frames missing between the record before the report and the one after it
                    self.overflows[port].append((overflow[0], overflow[2], match - overflow[1]))
                    overflow = None
                self.matched[id(record)] = frames[match]
                self.check_capture_fields(record, frames[match])
                offsets.append((frames[match].first - record.timestamp * self.byte, record))
                position = match + 1
                lost = None
            for missed in frames[position:]:
                skip, lost = self.excuse_missing(port, missed, skip, lost, complete)
            if overflow is not None:
                self.overflows[port].append((overflow[0], overflow[2], None))
        self.check_timestamps(offsets)

    def excuse_missing(self, port, missed, skip, lost, complete):
        """A frame without a capture record is excused by an overflow report or a block lost at a bridge
        reset, or else fails."""
        if skip:
            return skip - 1, lost
        if lost is not None and missed.last <= lost.before and lost.most != 0:
            if lost.most is not None:
                lost = LostRecords(lost.most - 1, lost.before)
            return skip, lost
        if complete and not self.in_window(port, missed.first):
            self.fail("capture missing", "port %d rx frame at %d ps (pins.log line %d) has no capture record"
                      % (port, missed.first, missed.line))
        return skip, lost

    def capture_matches(self, record, frame):
        parsed = frame.parsed
        data = frame.data[parsed.l3:-4] if parsed.ipv4 else frame.data[:-4]
        return record.length == min(len(frame.data), 2047) and \
            record.data == (bytes(data) + bytes(52))[:52]

    def check_capture_fields(self, record, frame):
        parsed = frame.parsed
        where = "port %d capture of the rx frame at %d ps" % (frame.port, frame.first)
        expect = {"fcs_error": not parsed.fcs_ok, "vlan": parsed.vlan, "tci": parsed.tci if parsed.vlan else 0,
                  "ipv4": parsed.ipv4, "port": frame.port}
        decoded = self.classify(parsed, frame.port >> 1)
        # The classifier clears its tuple table after a receive reset, and a segment that ends during the
        # clear is captured unclassified
        if decoded is not None and not record.classified and self.in_window(frame.port, frame.first):
            decoded = None
            expect["flow"], expect["generation"] = 0, 0
        expect["classified"] = decoded is not None
        if decoded is not None:
            expect["flow"], expect["generation"] = decoded
        for name, value in expect.items():
            if getattr(record, name) != value:
                self.fail("capture record", "%s has %s %r, expected %r" % (where, name, getattr(record, name), value))

    def check_timestamps(self, offsets):
        """Every capture record keeps one offset from the pins, except across allowed restarts."""
        restarts_allowed = self.relax.get("ts_restarts", 0)
        known = [(o, r) for o, r in offsets if o is not None]
        self.centre = None
        if not known:
            return
        known.sort(key=lambda pair: pair[0] + pair[1].timestamp * self.byte)
        groups = [[known[0]]]
        for offset, record in known[1:]:
            if abs(offset - groups[-1][-1][0]) > 2 * self.ts_tolerance and len(groups) <= restarts_allowed:
                groups.append([])
            groups[-1].append((offset, record))
        for group in groups:
            centre = statistics.median(o for o, _ in group)
            for offset, record in group:
                if abs(offset - centre) > self.ts_tolerance:
                    self.fail("capture timestamp", "port %d capture record at tick %d is %d ps off the pin time"
                              % (record.port, record.timestamp, offset - centre))
        centre = statistics.median(o for o, _ in groups[0])
        self.centre = centre
        for offset, record in offsets:
            if offset is not None or record.kind != formats.REPORT_TIMED_OUT:
                continue
            flow_key = (record.port >> 1, record.flow, record.generation)
            time = record.timestamp * self.byte + centre
            waited = self.wait_start(flow_key)
            if waited is not None and time < waited + (self.timeout_ms - 1) * MS_PS - self.ts_tolerance \
                    and not self.relax.get("reports_any"):
                self.fail("timeout report", "pair %d flow %d generation %d reported at %d ps, less than the "
                          "timeout after its peer left at %d ps" % (flow_key + (time, waited)))

    def peer_left(self, fg, port, record):
        """Start of the frame on the other port that carried the awaited peer, or None. An acknowledgment-kind
        peer is the n-th occurrence of the awaited acknowledgment (a pure ACK, or a frame with sequence space
        beyond every earlier one of its end), or a frame with an acknowledgment beyond it."""
        ordinal = formats.record_ordinal(record) if formats.names_ordinal(record) else 1
        count = 0
        sent_end = None
        for frame in self.tx[port ^ 1]:
            other = frame.record
            if other is None or other.get("fg") != fg:
                continue
            seq, seq_end, ack, flags = other["fields"]
            if record.awaited_kind == KIND_SEQUENCE:
                if serial_le(record.awaited, seq_end):
                    return frame.first
                continue
            new_space = sent_end is None or serial_lt(sent_end, seq_end)
            sent_end = seq_end if new_space else sent_end
            if not flags & ACK:
                continue
            if ack == record.awaited:
                if count == 0 or seq_end == seq or new_space:
                    count += 1
                if count >= ordinal:
                    return frame.first
            elif serial_le(record.awaited, ack):
                return frame.first
        return None

    def wait_start(self, fg):
        """When the awaited peer of the flow's stuck head left the other port, or for a head that waits for the
        opposite offset, the opposite direction's first segment."""
        times = []
        for (key, port), item in self.stuck.items():
            left = None
            if key == fg and item["record"].gated:
                left = self.peer_left(fg, port, item["record"])
            elif key == fg and self.awaits_offset(fg, port, item):
                first = self.first_frame.get(fg + ((port & 1) ^ 1,))
                left = first.first if first is not None else None
            if left is not None:
                times.append(left)
        return min(times) if times else None


def starts_block(packet):
    """A drain packet whose payload opens with a capture block header of its own channel."""
    words = packet.payload
    return len(words) >= 2 and words[0] == formats.BLOCK_MAGIC and words[1] & 0xFF == formats.BLOCK_VERSION \
        and words[1] >> 10 & 1 == formats.BLOCK_CAPTURE and words[1] >> 9 & 1 == packet.channel


def first_difference(expected, actual):
    for index, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return "byte %d is %02x, expected %02x" % (index, b, a)
    return "length %d, expected %d" % (len(actual), len(expected))


def check(case_dir, run_dir, notes=None, skip_claims=()):
    expected, dut = load_case(case_dir)
    for name in skip_claims:
        expected.get("claims", {}).pop(name, None)
    pins = read_pins(os.path.join(run_dir, "pins.log"))
    packets = read_host_out(os.path.join(run_dir, "host_out.txt"))
    checker = Checker(expected, dut, pins, packets)
    violations = checker.run()
    if notes is not None:
        notes.extend(checker.notes)
    return violations


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tgen_model.check",
                                     description="Check a testbench run against its case.")
    parser.add_argument("case_dir")
    parser.add_argument("run_dir")
    args = parser.parse_args(argv)
    notes = []
    try:
        violations = check(args.case_dir, args.run_dir, notes)
    except (Unparsable, FormatError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print("unparsable input: %s" % error)
        return 2
    except Exception as error:
        # A checker fault must never read as a pass or as a list of violations.
        print("checker error: %s: %s" % (type(error).__name__, error))
        return 2
    for note in notes:
        print("skipped: %s" % note)
    for violation in violations:
        print(violation)
    print("%d violation(s)" % len(violations))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
