import struct

from tgen_model import formats, regs
from tgen_model.flows import Session, default_ports, PortConfig
from tgen_model.frames import (ACK, SYN, parse_frame, fcs_ok, ipv4_checksum, tcp_checksum, mac_bytes,
                               frame_span_bytes)
from tgen_model.predict import (DutConfig, build_frame, record_fields, translate, simulate, serial_le,
                                generation_newer)


def one_flow(vlan=False, long_options=False):
    ports = default_ports()
    ports[0].vlan, ports[0].tci = vlan, 0x0123
    session = Session(seed=7, ports=ports)
    flow = session.flow(0, 9, generation=3)
    flow.handshake(at=100, long_options=long_options)
    request = flow.request(700, delay=20)
    reply = flow.burst(1, [1448, 300], peer=request, delay=200)
    flow.ack(0, reply[-1])
    return session, flow, session.record()


def test_client_port_and_addresses():
    session, flow, recording = one_flow()
    assert flow.client_port == 0x8000 + 3 * 2048 + 9
    syn = recording.ports[0][0]
    assert syn.record.start and syn.record.flow == 9 and syn.record.generation == 3
    assert struct.unpack_from("!H", syn.record.header, 20)[0] == flow.client_port


def test_syn_record_carries_its_options_in_an_extension():
    _, flow, recording = one_flow(long_options=True)
    syn = recording.ports[0][0]
    assert formats.tcp_data_offset(syn.record) == 60
    assert syn.extension is not None and syn.extension.length == syn.record.length
    frame = build_frame(syn.record, syn.extension, default_ports()[0])
    parsed = parse_frame(frame)
    assert parsed.tcp_offset == 60 and parsed.flags == SYN
    options = frame[14 + 40:14 + 60]
    assert options[:4] == b"\x02\x04\x05\xb4" and b"\x08\x0a" in options and b"\x03\x03\x07" in options


def test_frame_rebuilt_with_offset_and_checksums():
    _, flow, recording = one_flow()
    entry = [e for e in recording.ports[0] if e.record.type == formats.TYPE_TCP and e.record.length > 700][0]
    seq, seq_end, ack, flags = record_fields(entry.record)
    port = default_ports()[0]
    frame = build_frame(entry.record, None, port, ack_add=0xFFFFFFF0)
    parsed = parse_frame(frame)
    assert fcs_ok(frame) and len(frame) == entry.record.length
    assert frame[:6] == port.dst_mac and frame[6:12] == port.src_mac and parsed.ethertype == 0x0800
    assert parsed.seq == seq and parsed.ack == (ack + 0xFFFFFFF0) & 0xFFFFFFFF
    ip = parsed.ip_header()
    assert struct.unpack_from("!H", ip, 10)[0] == ipv4_checksum(ip)
    tcp = parsed.tcp_header()
    assert struct.unpack_from("!H", tcp, 16)[0] == tcp_checksum(ip, tcp, parsed.ip_total - 20)
    assert not any(frame[14 + 20 + parsed.tcp_offset:-4])


def test_recorded_checksums_are_replaced():
    _, flow, recording = one_flow()
    entry = [e for e in recording.ports[1] if e.record.type == formats.TYPE_TCP and e.record.length > 1000][0]
    recorded = struct.unpack_from("!H", entry.record.header, 36)[0]
    frame = build_frame(entry.record, None, default_ports()[1])
    assert struct.unpack_from("!H", frame, 14 + 36)[0] != recorded


def test_vlan_insert_and_tagged_length():
    _, flow, recording = one_flow(vlan=True)
    entry = [e for e in recording.ports[0] if e.record.type == formats.TYPE_TCP][2]
    ports = default_ports()
    ports[0].vlan, ports[0].tci = True, 0x0123
    frame = build_frame(entry.record, entry.extension, ports[0])
    parsed = parse_frame(frame)
    assert parsed.vlan and parsed.tci == 0x0123 and len(frame) == entry.record.length
    assert entry.record.length == max(64, 18 + parsed.ip_total + 4)


def test_gating_fields_follow_the_recorded_dependencies():
    _, flow, recording = one_flow()
    port0 = [e for e in recording.ports[0] if e.segment is not None]
    port1 = [e for e in recording.ports[1] if e.segment is not None]
    synack = port1[0]
    assert synack.record.gated and synack.record.awaited_kind == formats.KIND_SEQUENCE
    assert synack.record.awaited == port0[0].segment.seq_end
    final_ack = port0[1]
    assert final_ack.record.gated and final_ack.record.awaited == synack.segment.seq_end
    request = port0[2]
    assert not request.record.gated
    assert port1[-1].record.last and port0[-1].record.last


def test_pure_ack_gate_waits_for_the_acknowledgment():
    session = Session(seed=3)
    flow = session.flow(1, 5)
    flow.handshake(at=10)
    start = flow.request(100, delay=20)
    sent, gate = flow.bulk(1, start, 6, size=1000, window=2)
    recording = session.record()
    waiting = [e for e in recording.ports[3] if e.segment is sent[2]][0]
    assert waiting.record.awaited_kind == formats.KIND_ACKNOWLEDGMENT
    assert waiting.record.awaited == sent[1].seq_end


def test_translate_adds_and_subtracts():
    _, flow, recording = one_flow()
    entry = [e for e in recording.ports[0] if e.record.type == formats.TYPE_TCP][3]
    frame = build_frame(entry.record, None, default_ports()[0], ack_add=5)
    moved = parse_frame(translate(frame, 0x10, 5))
    original = parse_frame(frame)
    assert moved.seq == original.seq + 0x10 and moved.ack == original.ack - 5 and moved.fcs_ok


def test_serial_arithmetic():
    assert serial_le(0xFFFFFFF0, 0x10)
    assert not serial_le(0x10, 0xFFFFFFF0)
    assert generation_newer(0, 15) and not generation_newer(15, 0)


def test_model_learns_offsets_and_keeps_flow_order():
    session, flow, recording = one_flow()
    dut = DutConfig(seqdelta={(0, 1): 0xFFFFFF00})
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, dut)
    assert result.offsets[(0, 9, 3, 1)] == 0xFFFFFF00 and result.offsets[(0, 9, 3, 0)] == 0
    for port in (0, 1):
        starts = [result.outcomes[e.id].start_ps for e in recording.ports[port]]
        assert all(s is not None for s in starts)
        assert starts == sorted(starts)
    for frame in result.pins:
        parsed = parse_frame(frame.data)
        if frame.direction == "tx" and frame.port == 0 and parsed.flags & ACK:
            entry = [e for e in recording.ports[0] if result.outcomes[e.id].start_ps == frame.first_ps][0]
            assert parsed.ack == (record_fields(entry.record)[2] + 0xFFFFFF00) & 0xFFFFFFFF


def test_model_drop_times_the_flow_out():
    session, flow, recording = one_flow()
    dut = DutConfig(drops={(0, 1, 1)})
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, dut)
    assert result.closed[(0, 9, 3)][0] == formats.REPORT_TIMED_OUT


def test_dut_file_round_trip():
    dut = DutConfig(latency={(0, 1): 1500}, seqdelta={(1, 0): 0xDEADBEEF}, drops={(0, 0, 4)},
                    holds={(1, 1, 2): 900}, cables=[(1, 10, 20)], rxstops=[(2, 30, 40)], ppm={3: -100})
    again = DutConfig.parse("\n".join(dut.lines()))
    assert again == dut


def test_register_table():
    assert regs.address("global.soft_reset") == 0x00000C
    assert regs.address("tx.vlan", 3) == 0x070014
    assert regs.address("gate.timeout", 1) == 0x030000
    assert regs.address("rx.client_port_base", 2) == 0x0A0000
    assert regs.address("mem.capture_base", 2) == 0x010050
    assert regs.mac_words(mac_bytes("00:11:22:33:44:55")) == (0x0011, 0x22334455)
