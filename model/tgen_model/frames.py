"""Ethernet, IPv4 and TCP header helpers."""

import struct
from dataclasses import dataclass

from .formats import crc32

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10
URG = 0x20

PREAMBLE_BYTES = 8
FCS_BYTES = 4
MIN_IDLE = 12

# A store-and-forward hop starts a frame no sooner than this after its last byte came in
FORWARD_MIN_BYTES = 2


def ones_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), bytes(data)))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_sum(data) & 0xFFFF


def ipv4_checksum(ip_header):
    header = bytearray(ip_header[:20])
    header[10:12] = b"\0\0"
    return internet_checksum(header)


def tcp_checksum(ip_header, tcp_bytes, tcp_length):
    """Checksum over the pseudo header and tcp_bytes, zero-padded to tcp_length."""
    segment = bytearray(tcp_bytes)
    segment[16:18] = b"\0\0"
    pseudo = bytes(ip_header[12:20]) + struct.pack("!BBH", 0, PROTOCOL_TCP, tcp_length)
    # Zero filler adds nothing to a ones-complement sum, so only the header bytes are summed.
    return internet_checksum(pseudo + bytes(segment))


def with_fcs(body):
    return bytes(body) + struct.pack("<I", crc32(body))


def fcs_ok(frame):
    return len(frame) >= 5 and struct.unpack("<I", frame[-4:])[0] == crc32(frame[:-4])


def mac_bytes(text):
    parts = text.split(":")
    if len(parts) != 6:
        raise ValueError("MAC address %r" % text)
    return bytes(int(p, 16) for p in parts)


def mac_text(data):
    return ":".join("%02x" % b for b in data)


def ip_bytes(text):
    return bytes(int(p) for p in text.split("."))


def build_ipv4(total_length, ident, source, destination, protocol=PROTOCOL_TCP, ttl=64, checksum=None):
    header = bytearray(struct.pack("!BBHHHBBH4s4s", 0x45, 0, total_length, ident, 0x4000, ttl, protocol, 0,
                                   bytes(source), bytes(destination)))
    header[10:12] = struct.pack("!H", ipv4_checksum(header) if checksum is None else checksum)
    return bytes(header)


def build_tcp(source_port, destination_port, seq, ack, flags, window, options=b"", checksum=0):
    if len(options) % 4:
        options = bytes(options) + b"\0" * (4 - len(options) % 4)
    offset = 5 + len(options) // 4
    if offset > 15:
        raise ValueError("TCP options of %d bytes" % len(options))
    return struct.pack("!HHIIHHHH", source_port, destination_port, seq & 0xFFFFFFFF, ack & 0xFFFFFFFF,
                       offset << 12 | flags, window, checksum, 0) + bytes(options)


def option_mss(mss):
    return struct.pack("!BBH", 2, 4, mss)


def option_window_scale(shift):
    return struct.pack("!BBB", 3, 3, shift)


def option_sack_permitted():
    return b"\x04\x02"


def option_timestamps(value, echo):
    return struct.pack("!BBII", 8, 10, value & 0xFFFFFFFF, echo & 0xFFFFFFFF)


NOP = b"\x01"


@dataclass
class ParsedFrame:
    data: bytes
    vlan: bool = False
    tci: int = 0
    ethertype: int = 0
    l3: int = 14
    ipv4: bool = False
    tcp: bool = False
    ip_total: int = 0
    ip_id: int = 0
    ip_source: bytes = b""
    ip_destination: bytes = b""
    source_port: int = 0
    destination_port: int = 0
    seq: int = 0
    ack: int = 0
    flags: int = 0
    tcp_offset: int = 0
    fcs_ok: bool = False

    @property
    def payload(self):
        return max(0, self.ip_total - 20 - self.tcp_offset)

    @property
    def seq_end(self):
        return (self.seq + self.payload + (1 if self.flags & SYN else 0) + (1 if self.flags & FIN else 0)) & 0xFFFFFFFF

    def ip_header(self):
        return self.data[self.l3:self.l3 + 20]

    def tcp_header(self):
        start = self.l3 + 20
        return self.data[start:start + self.tcp_offset]


def parse_frame(frame):
    """Parses a frame from the destination MAC, FCS included."""
    frame = bytes(frame)
    parsed = ParsedFrame(data=frame, fcs_ok=fcs_ok(frame))
    if len(frame) < 18:
        return parsed
    ethertype = struct.unpack_from("!H", frame, 12)[0]
    l3 = 14
    if ethertype == ETHERTYPE_VLAN and len(frame) >= 22:
        parsed.vlan = True
        parsed.tci = struct.unpack_from("!H", frame, 14)[0]
        ethertype = struct.unpack_from("!H", frame, 16)[0]
        l3 = 18
    parsed.ethertype = ethertype
    parsed.l3 = l3
    if ethertype != ETHERTYPE_IPV4 or len(frame) < l3 + 20:
        return parsed
    parsed.ipv4 = True
    version_ihl, _, total, ident, _, _, protocol = struct.unpack_from("!BBHHHBB", frame, l3)
    parsed.ip_total = total
    parsed.ip_id = ident
    parsed.ip_source = frame[l3 + 12:l3 + 16]
    parsed.ip_destination = frame[l3 + 16:l3 + 20]
    if version_ihl != 0x45 or protocol != PROTOCOL_TCP or len(frame) < l3 + 40:
        return parsed
    parsed.tcp = True
    (parsed.source_port, parsed.destination_port, parsed.seq, parsed.ack,
     offset_flags) = struct.unpack_from("!HHIIH", frame, l3 + 20)
    parsed.tcp_offset = (offset_flags >> 12) * 4
    parsed.flags = offset_flags & 0x3F
    return parsed


def frame_span_bytes(length):
    """Byte times from the first preamble byte to the last FCS byte."""
    return PREAMBLE_BYTES + length - 1
