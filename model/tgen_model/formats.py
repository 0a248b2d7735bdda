"""Replay records, blocks, capture and report records, bridge packets."""

import struct
import zlib
from dataclasses import dataclass, field

RECORD_BYTES = 64
HEADER_BYTES = 52
BLOCK_HEADER_BYTES = 64
MAX_RECORDS = 1023
MAX_FLOW = 2047
MAX_GENERATION = 15

TYPE_TCP = 0
TYPE_EXTENSION = 1
TYPE_RAW = 2
TYPE_END = 3

KIND_SEQUENCE = 0
KIND_ACKNOWLEDGMENT = 1

BLOCK_MAGIC = 0x4B424754
BLOCK_VERSION = 1
BLOCK_REPLAY = 0
BLOCK_CAPTURE = 1

REPORT_TIMED_OUT = 1
REPORT_EVICTED = 2
REPORT_SUPERSEDED = 3
REPORT_CAPTURE_OVERFLOW = 4
REPORT_DISCARDED = 5
REPORT_LINK_DOWN = 6
REPORT_LINK_UP = 7
REPORT_NAMES = {
    REPORT_TIMED_OUT: "timed out",
    REPORT_EVICTED: "evicted",
    REPORT_SUPERSEDED: "superseded",
    REPORT_CAPTURE_OVERFLOW: "capture overflow",
    REPORT_DISCARDED: "discarded records",
    REPORT_LINK_DOWN: "link down",
    REPORT_LINK_UP: "link up",
}
FLOW_REPORTS = (REPORT_TIMED_OUT, REPORT_EVICTED, REPORT_SUPERSEDED)

MIN_FRAME = 64
MAX_FRAME = 1518
MAX_FRAME_TAGGED = 1522

# Gaps of 2^31 byte times (17.18 s) and more are split by the host.
MAX_GAP = (1 << 31) - 1

# An ack-kind gated record names the occurrence of its acknowledgment in the
# IPv4 checksum field, which the builder overwrites. The engine counts to 15.
ORDINAL_OFFSET = 10
MAX_ORDINAL = 15


class FormatError(ValueError):
    pass


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def words_from_bytes(data):
    if len(data) % 4:
        raise FormatError("byte count %d is not a whole number of words" % len(data))
    return list(struct.unpack("<%dI" % (len(data) // 4), bytes(data)))


def bytes_from_words(words):
    for word in words:
        if not 0 <= word <= 0xFFFFFFFF:
            raise FormatError("word %r out of range" % (word,))
    return struct.pack("<%dI" % len(words), *words)


def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise FormatError("%s %d does not fit in %d bits" % (name, value, width))
    return value


# Replay record

@dataclass
class Record:
    type: int
    length: int = 0
    flow: int = 0
    generation: int = 0
    last: bool = False
    start: bool = False
    gated: bool = False
    awaited_kind: int = KIND_SEQUENCE
    gap: int = 0
    awaited: int = 0
    header: bytes = bytes(HEADER_BYTES)

    @property
    def is_marker(self):
        return self.type == TYPE_END and self.last


def record_ordinal(record):
    return struct.unpack_from("!H", record.header, ORDINAL_OFFSET)[0]


def with_ordinal(header, ordinal):
    header = bytearray(header)
    header[ORDINAL_OFFSET:ORDINAL_OFFSET + 2] = struct.pack("!H", _field(ordinal, 16, "ordinal"))
    return bytes(header)


def names_ordinal(record):
    return record.type == TYPE_TCP and record.gated and record.awaited_kind == KIND_ACKNOWLEDGMENT


def _check_ordinal(record):
    if names_ordinal(record) and not 1 <= record_ordinal(record) <= MAX_ORDINAL:
        raise FormatError("ack-kind gated record with ordinal %d, not 1..%d" % (record_ordinal(record), MAX_ORDINAL))


def end_of_stream():
    return Record(TYPE_END)


def empty_end_marker(flow, generation):
    return Record(TYPE_END, flow=flow, generation=generation, last=True)


def encode_record(record, max_length=MAX_FRAME_TAGGED):
    if record.type not in (TYPE_TCP, TYPE_EXTENSION, TYPE_RAW, TYPE_END):
        raise FormatError("record type %r" % (record.type,))
    if len(record.header) != HEADER_BYTES:
        raise FormatError("record header is %d bytes, not 52" % len(record.header))
    if record.type != TYPE_END and not MIN_FRAME <= record.length <= max_length:
        raise FormatError("frame length %d outside 64..%d" % (record.length, max_length))
    if not 0 <= record.gap <= MAX_GAP:
        raise FormatError("gap %d outside 0..%d" % (record.gap, MAX_GAP))
    _check_ordinal(record)
    word0 = (record.type
             | int(bool(record.last)) << 2
             | _field(record.length, 11, "length") << 3
             | _field(record.flow, 11, "flow index") << 14
             | _field(record.generation, 4, "generation") << 25
             | int(bool(record.start)) << 29
             | int(bool(record.gated)) << 30
             | _field(record.awaited_kind, 1, "awaited kind") << 31)
    head = struct.pack("<III", word0, _field(record.gap, 32, "gap"),
                       _field(record.awaited, 32, "awaited value"))
    return head + bytes(record.header)


def decode_record(data, max_length=MAX_FRAME_TAGGED):
    data = bytes(data)
    if len(data) != RECORD_BYTES:
        raise FormatError("record is %d bytes, not 64" % len(data))
    word0, gap, awaited = struct.unpack_from("<III", data, 0)
    record = Record(
        type=word0 & 3,
        last=bool(word0 >> 2 & 1),
        length=word0 >> 3 & 0x7FF,
        flow=word0 >> 14 & 0x7FF,
        generation=word0 >> 25 & 0xF,
        start=bool(word0 >> 29 & 1),
        gated=bool(word0 >> 30 & 1),
        awaited_kind=word0 >> 31 & 1,
        gap=gap,
        awaited=awaited,
        header=data[12:],
    )

    # Per-type rules
    if record.type == TYPE_END:
        if record.length or record.start or record.gated or record.awaited_kind or gap or awaited:
            raise FormatError("end-of-stream record with descriptor fields set")
        if not record.last and (record.flow or record.generation):
            raise FormatError("end of port stream names a flow")
        if any(record.header):
            raise FormatError("end-of-stream record carries header bytes")
        return record
    if not MIN_FRAME <= record.length <= max_length:
        raise FormatError("frame length %d outside 64..%d" % (record.length, max_length))
    if gap > MAX_GAP:
        raise FormatError("gap %d beyond %d" % (gap, MAX_GAP))
    if record.type == TYPE_EXTENSION:
        if record.last or record.start or record.gated or record.awaited_kind or gap or awaited:
            raise FormatError("header extension with descriptor fields other than length, flow, generation")
        return record
    if record.type == TYPE_RAW:
        return record
    if record.header[0] != 0x45:
        raise FormatError("TCP record without a 20-byte IPv4 header (first byte %02x)" % record.header[0])
    if record.header[9] != 6:
        raise FormatError("TCP record with IP protocol %d" % record.header[9])
    if record.header[32] >> 4 < 5:
        raise FormatError("TCP data offset %d below 5" % (record.header[32] >> 4))
    _check_ordinal(record)
    return record


def tcp_data_offset(record):
    return (record.header[32] >> 4) * 4


def needs_extension(record):
    return record.type == TYPE_TCP and tcp_data_offset(record) > 32


# Block

@dataclass
class BlockHeader:
    port: int
    kind: int
    sequence: int
    count: int
    crc: int
    version: int = BLOCK_VERSION


def encode_block(port, kind, sequence, records):
    records = [bytes(r) for r in records]
    if len(records) > MAX_RECORDS:
        raise FormatError("%d records in one block, at most 1023" % len(records))
    for r in records:
        if len(r) != RECORD_BYTES:
            raise FormatError("block entry of %d bytes" % len(r))
    body = b"".join(records)
    word1 = (BLOCK_VERSION | _field(port, 2, "port") << 8 | _field(kind, 1, "block kind") << 10
             | len(records) << 16)
    head = struct.pack("<4I", BLOCK_MAGIC, word1, _field(sequence, 32, "sequence"), crc32(body))
    return head + bytes(48) + body


def decode_block_header(data):
    if len(data) < BLOCK_HEADER_BYTES:
        raise FormatError("block header cut short at %d bytes" % len(data))
    words = struct.unpack_from("<16I", data, 0)
    if words[0] != BLOCK_MAGIC:
        raise FormatError("bad block magic %08x" % words[0])
    word1 = words[1]
    if word1 & 0xFF != BLOCK_VERSION:
        raise FormatError("block version %d" % (word1 & 0xFF))
    if word1 & 0xF800 or word1 >> 26:
        raise FormatError("reserved block header bits set in %08x" % word1)
    if any(words[4:]):
        raise FormatError("block header words 4..15 not zero")
    return BlockHeader(port=word1 >> 8 & 3, kind=word1 >> 10 & 1, sequence=words[2],
                       count=word1 >> 16 & 0x3FF, crc=words[3])


def decode_block(data, offset=0):
    """Returns (header, list of 64-byte records, offset after the block)."""
    data = bytes(data)
    header = decode_block_header(data[offset:offset + BLOCK_HEADER_BYTES])
    start = offset + BLOCK_HEADER_BYTES
    end = start + header.count * RECORD_BYTES
    if end > len(data):
        raise FormatError("block of %d records cut short" % header.count)
    body = data[start:end]
    if crc32(body) != header.crc:
        raise FormatError("block CRC %08x, records give %08x" % (header.crc, crc32(body)))
    records = [body[i:i + RECORD_BYTES] for i in range(0, len(body), RECORD_BYTES)]
    return header, records, end


def decode_blocks(data):
    blocks = []
    offset = 0
    while offset < len(data):
        header, records, offset = decode_block(data, offset)
        blocks.append((header, records))
    return blocks


# Capture and report records

@dataclass
class CaptureRecord:
    timestamp: int
    length: int
    port: int
    fcs_error: bool = False
    vlan: bool = False
    ipv4: bool = False
    tci: int = 0
    flow: int = 0
    generation: int = 0
    classified: bool = False
    data: bytes = bytes(HEADER_BYTES)


@dataclass
class ReportRecord:
    timestamp: int
    port: int
    kind: int
    flow: int = 0
    generation: int = 0
    count: int = 0

    @property
    def name(self):
        return REPORT_NAMES.get(self.kind, "kind %d" % self.kind)


def encode_capture(record):
    if isinstance(record, ReportRecord):
        if record.kind not in REPORT_NAMES:
            raise FormatError("report kind %d" % record.kind)
        words = [record.timestamp & 0xFFFFFFFF,
                 _field(record.timestamp, 48, "timestamp") >> 32 | _field(record.port, 2, "port") << 27,
                 _field(record.flow, 11, "flow index") << 16
                 | _field(record.generation, 4, "generation") << 27 | 1 << 31,
                 record.kind | _field(record.count, 16, "count") << 16] + [0] * 12
        return bytes_from_words(words)
    if len(record.data) != HEADER_BYTES:
        raise FormatError("capture data is %d bytes, not 52" % len(record.data))
    if record.length < 1:
        raise FormatError("capture length %d" % record.length)
    words = [record.timestamp & 0xFFFFFFFF,
             _field(record.timestamp, 48, "timestamp") >> 32
             | min(record.length, 2047) << 16
             | _field(record.port, 2, "port") << 27
             | int(bool(record.fcs_error)) << 29
             | int(bool(record.vlan)) << 30
             | int(bool(record.ipv4)) << 31,
             _field(record.tci, 16, "TCI")
             | _field(record.flow, 11, "flow index") << 16
             | _field(record.generation, 4, "generation") << 27
             | int(bool(record.classified)) << 31]
    return struct.pack("<3I", *words) + bytes(record.data)


def decode_capture(data):
    data = bytes(data)
    if len(data) != RECORD_BYTES:
        raise FormatError("capture record is %d bytes, not 64" % len(data))
    w0, w1, w2, w3 = struct.unpack_from("<4I", data, 0)
    timestamp = w0 | (w1 & 0xFFFF) << 32
    length = w1 >> 16 & 0x7FF
    port = w1 >> 27 & 3
    if length == 0:
        if w1 >> 29:
            raise FormatError("report record with status bits %x" % (w1 >> 29))
        if not w2 >> 31 or w2 & 0xFFFF:
            raise FormatError("report record word 2 %08x" % w2)
        kind = w3 & 0xFF
        if kind not in REPORT_NAMES or w3 & 0xFF00:
            raise FormatError("report record word 3 %08x" % w3)
        if any(data[16:]):
            raise FormatError("report record words 4..15 not zero")
        return ReportRecord(timestamp=timestamp, port=port, kind=kind,
                            flow=w2 >> 16 & 0x7FF, generation=w2 >> 27 & 0xF, count=w3 >> 16)
    return CaptureRecord(timestamp=timestamp, length=length, port=port,
                         fcs_error=bool(w1 >> 29 & 1), vlan=bool(w1 >> 30 & 1), ipv4=bool(w1 >> 31),
                         tci=w2 & 0xFFFF, flow=w2 >> 16 & 0x7FF, generation=w2 >> 27 & 0xF,
                         classified=bool(w2 >> 31), data=data[12:])


# Bridge packets

PACKET_REGISTER_WRITE = 1
PACKET_REGISTER_READ = 2
PACKET_FILL = 3
PACKET_READ_RESPONSE = 1
PACKET_DRAIN = 2
PACKET_STATUS = 3
MAX_PACKET_WORDS = 4096
MAX_DRAIN_WORDS = 256
BLOCK_ENDS = 1 << 25

READ_OK = 0
READ_IN_RESET = 1
READ_NO_UNIT = 2
READ_TIMEOUT = 3


@dataclass
class Packet:
    type: int
    channel: int
    payload: list = field(default_factory=list)
    block_ends: bool = False


@dataclass
class ReadResponse:
    address: int
    data: int
    status: int


@dataclass
class Status:
    credits: tuple
    fill_error: tuple
    link_up: tuple
    in_reset: dict


def encode_packet(packet):
    if not 1 <= packet.type <= 15:
        raise FormatError("packet type %d" % packet.type)
    if len(packet.payload) > 0xFFFF:
        raise FormatError("packet payload of %d words" % len(packet.payload))
    header = packet.type << 28 | _field(packet.channel, 2, "channel") << 26 | len(packet.payload)
    if packet.block_ends:
        if packet.type != PACKET_DRAIN:
            raise FormatError("block-ends bit on a packet of type %d" % packet.type)
        header |= BLOCK_ENDS
    return [header] + [_field(w, 32, "payload word") for w in packet.payload]


def decode_packet(words):
    """Decodes one packet from the start of words; returns (packet, words used)."""
    if not words:
        raise FormatError("empty packet")
    header = words[0]
    kind = header >> 28
    reserved = header >> 16 & (0x1FF if kind == PACKET_DRAIN else 0x3FF)
    if reserved:
        raise FormatError("packet header %08x has reserved bits set" % header)
    length = header & 0xFFFF
    if len(words) < 1 + length:
        raise FormatError("packet of %d payload words cut short at %d" % (length, len(words) - 1))
    packet = Packet(type=kind, channel=header >> 26 & 3, payload=list(words[1:1 + length]),
                    block_ends=kind == PACKET_DRAIN and bool(header & BLOCK_ENDS))
    return packet, 1 + length


def register_write(address, data):
    return Packet(PACKET_REGISTER_WRITE, 0, [address, data])


def register_read(address):
    return Packet(PACKET_REGISTER_READ, 0, [address])


def fill_packets(channel, words, max_words=MAX_PACKET_WORDS):
    return [Packet(PACKET_FILL, channel, list(words[i:i + max_words]))
            for i in range(0, len(words), max_words)]


def drain_packets(channel, block_words, max_words=MAX_DRAIN_WORDS):
    """Cuts one capture block into drain packets, the last one marked."""
    packets = [Packet(PACKET_DRAIN, channel, list(block_words[i:i + max_words]))
               for i in range(0, len(block_words), max_words)]
    packets[-1].block_ends = True
    return packets


class DrainAssembler:
    """Joins the drain packets of each channel back into capture blocks."""

    def __init__(self):
        self.pending = {0: [], 1: []}

    def add(self, packet):
        """Takes one drain packet and returns the blocks that it completes, as decode_block gives them."""
        if packet.channel not in self.pending:
            raise FormatError("drain packet on channel %d" % packet.channel)
        if not 1 <= len(packet.payload) <= MAX_DRAIN_WORDS:
            raise FormatError("drain packet of %d words" % len(packet.payload))
        words = self.pending[packet.channel]
        if not packet.block_ends and len(packet.payload) != MAX_DRAIN_WORDS:
            raise FormatError("drain packet of %d words inside a block" % len(packet.payload))
        words.extend(packet.payload)
        if not packet.block_ends:
            if len(words) >= 2 and len(words) >= 16 * ((words[1] >> 16 & 0x3FF) + 1):
                raise FormatError("capture block on channel %d runs past its record count" % packet.channel)
            return []
        self.pending[packet.channel] = []
        blocks = decode_blocks(bytes_from_words(words))
        if len(blocks) != 1:
            raise FormatError("%d capture blocks between two block ends" % len(blocks))
        for header, _ in blocks:
            if header.kind != BLOCK_CAPTURE:
                raise FormatError("drain packet carries a replay block")
            if header.port >> 1 != packet.channel:
                raise FormatError("capture block of port %d on drain channel %d" % (header.port, packet.channel))
        return blocks

    def partial(self):
        return {channel: len(words) for channel, words in self.pending.items() if words}


def parse_device_packet(packet, drain=None):
    """Turns a device-to-host packet into a ReadResponse, Status or the list of capture blocks that it
    completes. Drain packets are joined in drain, a DrainAssembler kept across the packets of a run."""
    if packet.type == PACKET_READ_RESPONSE:
        if len(packet.payload) != 3:
            raise FormatError("read response with %d payload words" % len(packet.payload))
        address, data, status = packet.payload
        if status > 3:
            raise FormatError("read response status %08x" % status)
        return ReadResponse(address, data, status)
    if packet.type == PACKET_STATUS:
        if len(packet.payload) != 2:
            raise FormatError("status packet with %d payload words" % len(packet.payload))
        w0, w1 = packet.payload
        if w1 >> 10:
            raise FormatError("status bits %08x" % w1)
        return Status(credits=(w0 & 0xFFFF, w0 >> 16),
                      fill_error=(bool(w1 & 1), bool(w1 >> 1 & 1)),
                      link_up=tuple(bool(w1 >> (2 + p) & 1) for p in range(4)),
                      in_reset={"tx": bool(w1 >> 6 & 1), "mem": bool(w1 >> 7 & 1), "gate": bool(w1 >> 8 & 1)})
    if packet.type == PACKET_DRAIN:
        return (drain if drain is not None else DrainAssembler()).add(packet)
    raise FormatError("device packet type %d" % packet.type)


def status_packet(credits0, credits1, bits=0):
    return Packet(PACKET_STATUS, 0, [(credits0 & 0xFFFF) | (credits1 & 0xFFFF) << 16, bits])
