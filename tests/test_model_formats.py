import struct

import pytest

from tgen_model import formats
from tgen_model.formats import FormatError, Record
from tgen_model.frames import build_ipv4, build_tcp, ip_bytes, ACK, SYN


def tcp_header():
    ip = build_ipv4(52, 7, ip_bytes("10.1.0.5"), ip_bytes("10.2.0.6"))
    tcp = build_tcp(32773, 80, 0x01020304, 0xA0B0C0D0, ACK, 5000, b"\x01\x01" + bytes(10))
    return ip + tcp


def test_crc_matches_the_ethernet_check_value():
    assert formats.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("record", [
    Record(formats.TYPE_TCP, length=1518, flow=2047, generation=15, last=True, start=True, gated=True,
           awaited_kind=1, gap=0x7FFFFFFF, awaited=0x89ABCDEF, header=formats.with_ordinal(tcp_header(), 15)),
    Record(formats.TYPE_TCP, length=64, flow=0, generation=0, header=tcp_header()),
    Record(formats.TYPE_EXTENSION, length=90, flow=17, generation=3, header=bytes(range(52))),
    Record(formats.TYPE_RAW, length=1522, gap=12, header=bytes(range(100, 152))),
    formats.end_of_stream(),
    formats.empty_end_marker(1234, 9),
])
def test_record_round_trip(record):
    data = formats.encode_record(record)
    assert len(data) == 64
    assert formats.decode_record(data) == record


def test_record_word_zero_layout():
    header = formats.with_ordinal(tcp_header(), 2)
    record = Record(formats.TYPE_TCP, length=0x5EE, flow=0x2AA, generation=0xA, last=True, start=True, gated=True,
                    awaited_kind=1, header=header)
    word0 = struct.unpack_from("<I", formats.encode_record(record))[0]
    assert word0 == 0 | 1 << 2 | 0x5EE << 3 | 0x2AA << 14 | 0xA << 25 | 1 << 29 | 1 << 30 | 1 << 31
    assert formats.encode_record(record)[12:] == header
    assert formats.encode_record(record)[22:24] == b"\x00\x02"


def test_gap_limit():
    record = Record(formats.TYPE_RAW, length=64, gap=formats.MAX_GAP, header=bytes(52))
    data = formats.encode_record(record)
    assert formats.decode_record(data).gap == (1 << 31) - 1
    with pytest.raises(FormatError):
        formats.encode_record(Record(formats.TYPE_RAW, length=64, gap=1 << 31, header=bytes(52)))
    with pytest.raises(FormatError):
        formats.decode_record(data[:4] + struct.pack("<I", 1 << 31) + data[8:])


@pytest.mark.parametrize("ordinal", [0, 16, 0xFFFF])
def test_ordinal_range(ordinal):
    record = Record(formats.TYPE_TCP, length=100, gated=True, awaited_kind=1,
                    header=formats.with_ordinal(tcp_header(), ordinal))
    with pytest.raises(FormatError):
        formats.encode_record(record)
    good = formats.encode_record(Record(formats.TYPE_TCP, length=100, gated=True, awaited_kind=1,
                                        header=formats.with_ordinal(tcp_header(), 1)))
    with pytest.raises(FormatError):
        formats.decode_record(good[:22] + struct.pack("!H", ordinal) + good[24:])


def test_ordinal_only_in_ack_kind_gated_records():
    for gated, kind in ((False, 1), (True, 0)):
        record = Record(formats.TYPE_TCP, length=100, gated=gated, awaited_kind=kind, header=tcp_header())
        assert formats.decode_record(formats.encode_record(record)) == record


def test_syn_with_long_options_needs_an_extension():
    ip = build_ipv4(60, 1, ip_bytes("10.1.0.5"), ip_bytes("10.2.0.6"))
    tcp = build_tcp(32773, 80, 1, 0, SYN, 5000, bytes(20))
    record = Record(formats.TYPE_TCP, length=74, header=(ip + tcp)[:52])
    assert formats.tcp_data_offset(record) == 40
    assert formats.needs_extension(record)


def corrupt(data, offset, value):
    data = bytearray(data)
    data[offset] = value
    return bytes(data)


@pytest.mark.parametrize("change", [
    lambda d: d[:63],
    lambda d: corrupt(d, 12, 0x46),
    lambda d: corrupt(d, 21, 17),
    lambda d: corrupt(d, 44, 0x40),
    lambda d: struct.pack("<I", struct.unpack_from("<I", d)[0] & ~(0x7FF << 3) | 63 << 3) + d[4:],
    lambda d: struct.pack("<I", struct.unpack_from("<I", d)[0] & ~(0x7FF << 3) | 1523 << 3) + d[4:],
])
def test_record_decoder_rejects(change):
    data = formats.encode_record(Record(formats.TYPE_TCP, length=100, header=tcp_header()))
    formats.decode_record(data)
    with pytest.raises(FormatError):
        formats.decode_record(change(data))


def test_end_and_extension_records_reject_stray_fields():
    end = bytearray(formats.encode_record(formats.end_of_stream()))
    end[4] = 1
    with pytest.raises(FormatError):
        formats.decode_record(bytes(end))
    ext = bytearray(formats.encode_record(Record(formats.TYPE_EXTENSION, length=80)))
    ext[3] |= 0x40
    with pytest.raises(FormatError):
        formats.decode_record(bytes(ext))


def records(count):
    return [formats.encode_record(Record(formats.TYPE_RAW, length=64 + n, gap=n, header=bytes([n & 0xFF]) * 52))
            for n in range(count)]


def test_block_round_trip_and_header():
    block = formats.encode_block(3, formats.BLOCK_REPLAY, 41, records(5))
    words = formats.words_from_bytes(block[:64])
    assert words[0] == 0x4B424754 and block[:4] == b"TGBK"
    assert words[1] == 1 | 3 << 8 | 5 << 16
    assert words[2] == 41
    assert words[3] == formats.crc32(block[64:])
    header, body, end = formats.decode_block(block)
    assert (header.port, header.kind, header.sequence, header.count) == (3, 0, 41, 5)
    assert body == records(5) and end == len(block)
    assert len(formats.decode_blocks(block + formats.encode_block(2, 1, 0, []))) == 2


def test_block_of_1023_records_and_no_more():
    header, body, _ = formats.decode_block(formats.encode_block(0, 0, 0, records(1023)))
    assert header.count == 1023
    with pytest.raises(FormatError):
        formats.encode_block(0, 0, 0, records(1024))


@pytest.mark.parametrize("offset,value", [
    (0, 0x55),          # magic
    (4, 2),             # version
    (7, 0x04),          # count beyond 1023 runs into reserved bits
    (5, 0x08),          # reserved bits 15:11
    (12, 0x00),         # CRC
    (20, 0x01),         # words 4..15
    (64, 0xEE),         # record byte under the CRC
])
def test_block_decoder_rejects(offset, value):
    block = bytearray(formats.encode_block(1, 0, 7, records(3)))
    if block[offset] == value:
        value ^= 0xFF
    block[offset] = value
    with pytest.raises(FormatError):
        formats.decode_block(bytes(block))


def test_block_cut_short():
    with pytest.raises(FormatError):
        formats.decode_block(formats.encode_block(1, 0, 7, records(3))[:-1])


def test_capture_record_round_trip():
    record = formats.CaptureRecord(timestamp=0xABCDEF012345, length=1522, port=2, fcs_error=True, vlan=True,
                                   ipv4=True, tci=0x2064, flow=2047, generation=15, classified=True,
                                   data=bytes(range(52)))
    data = formats.encode_capture(record)
    words = formats.words_from_bytes(data[:12])
    assert words == [0xEF012345, 0xABCD | 1522 << 16 | 2 << 27 | 7 << 29, 0x2064 | 2047 << 16 | 15 << 27 | 1 << 31]
    assert formats.decode_capture(data) == record


def test_capture_length_saturates():
    record = formats.CaptureRecord(timestamp=5, length=9000, port=1)
    assert formats.decode_capture(formats.encode_capture(record)).length == 2047


def test_report_record_round_trip_and_rejects():
    report = formats.ReportRecord(timestamp=123456, port=3, kind=formats.REPORT_CAPTURE_OVERFLOW, flow=9,
                                  generation=2, count=77)
    data = formats.encode_capture(report)
    assert formats.decode_capture(data) == report
    for offset, value in ((12, 0), (12, 8), (13, 1), (20, 1), (11, 0)):
        bad = bytearray(data)
        bad[offset] = value
        with pytest.raises(FormatError):
            formats.decode_capture(bytes(bad))


def test_bridge_packets():
    words = formats.encode_packet(formats.register_write(0x0C0000, 3))
    assert words == [1 << 28 | 2, 0x0C0000, 3]
    packet, used = formats.decode_packet(words + [99])
    assert used == 3 and packet.payload == [0x0C0000, 3]
    fill = formats.fill_packets(1, list(range(9000)))
    assert [len(p.payload) for p in fill] == [4096, 4096, 808] and fill[0].channel == 1
    assert formats.encode_packet(fill[0])[0] == 3 << 28 | 1 << 26 | 4096

    response = formats.parse_device_packet(formats.Packet(formats.PACKET_READ_RESPONSE, 0, [8, 0x55, 1]))
    assert response == formats.ReadResponse(8, 0x55, formats.READ_IN_RESET)
    status = formats.parse_device_packet(formats.status_packet(5, 0x1234, 0b1_0010_1001))
    assert status.credits == (5, 0x1234) and status.fill_error == (True, False)
    assert status.link_up == (False, True, False, True) and status.in_reset["gate"]
    block = formats.encode_block(3, formats.BLOCK_CAPTURE, 0, [formats.encode_capture(
        formats.CaptureRecord(timestamp=1, length=64, port=3))])
    drained = formats.parse_device_packet(formats.Packet(formats.PACKET_DRAIN, 1, formats.words_from_bytes(block),
                                                         block_ends=True))
    assert drained[0][0].port == 3


def test_drain_packets_rebuild_blocks():
    # 40 records are 656 words, sent as 256, 256 and 144
    records = [formats.encode_capture(formats.CaptureRecord(timestamp=i, length=64, port=1)) for i in range(40)]
    words = formats.words_from_bytes(formats.encode_block(1, formats.BLOCK_CAPTURE, 7, records))
    packets = formats.drain_packets(0, words)
    assert [len(p.payload) for p in packets] == [256, 256, 144]
    assert [p.block_ends for p in packets] == [False, False, True]
    header = formats.encode_packet(packets[-1])[0]
    assert header == 2 << 28 | 1 << 25 | 144
    decoded, _ = formats.decode_packet(formats.encode_packet(packets[-1]))
    assert decoded.block_ends and decoded.payload == packets[-1].payload

    drain = formats.DrainAssembler()
    other = formats.drain_packets(1, formats.words_from_bytes(formats.encode_block(
        2, formats.BLOCK_CAPTURE, 0, records[:3])))
    assert formats.parse_device_packet(packets[0], drain) == []
    assert formats.parse_device_packet(other[0], drain)[0][0].port == 2
    assert formats.parse_device_packet(packets[1], drain) == []
    blocks = formats.parse_device_packet(packets[2], drain)
    assert len(blocks) == 1 and blocks[0][0].sequence == 7 and len(blocks[0][1]) == 40
    assert drain.partial() == {}


def test_drain_packets_reject():
    records = [formats.encode_capture(formats.CaptureRecord(timestamp=i, length=64, port=0)) for i in range(40)]
    words = formats.words_from_bytes(formats.encode_block(0, formats.BLOCK_CAPTURE, 0, records))
    drain = formats.DrainAssembler()
    with pytest.raises(FormatError):
        formats.parse_device_packet(formats.Packet(formats.PACKET_DRAIN, 0, words[:100]), drain)
    with pytest.raises(FormatError):
        formats.parse_device_packet(formats.Packet(formats.PACKET_DRAIN, 0, words[:300], block_ends=True), drain)
    # The block ends one packet early
    drain = formats.DrainAssembler()
    formats.parse_device_packet(formats.Packet(formats.PACKET_DRAIN, 0, words[:256]), drain)
    with pytest.raises(FormatError):
        formats.parse_device_packet(formats.Packet(formats.PACKET_DRAIN, 0, words[256:512], block_ends=True), drain)
    with pytest.raises(FormatError):
        formats.decode_packet([2 << 28 | 1 << 24 | 1, 0])
    with pytest.raises(FormatError):
        formats.encode_packet(formats.Packet(formats.PACKET_STATUS, 0, [0, 0], block_ends=True))


@pytest.mark.parametrize("packet", [
    formats.Packet(formats.PACKET_READ_RESPONSE, 0, [1, 2]),
    formats.Packet(formats.PACKET_READ_RESPONSE, 0, [1, 2, 4]),
    formats.Packet(formats.PACKET_STATUS, 0, [1, 1 << 10]),
    formats.Packet(7, 0, []),
    formats.Packet(formats.PACKET_DRAIN, 0, formats.words_from_bytes(
        formats.encode_block(2, formats.BLOCK_CAPTURE, 0, [])), block_ends=True),
    formats.Packet(formats.PACKET_DRAIN, 0, formats.words_from_bytes(
        formats.encode_block(0, formats.BLOCK_REPLAY, 0, [])), block_ends=True),
])
def test_device_packet_rejects(packet):
    with pytest.raises(FormatError):
        formats.parse_device_packet(packet)


def test_packet_header_rejects():
    with pytest.raises(FormatError):
        formats.decode_packet([1 << 28 | 1 << 20 | 2, 0, 0])
    with pytest.raises(FormatError):
        formats.decode_packet([1 << 28 | 3, 0, 0])
