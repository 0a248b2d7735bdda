import struct

import pytest

from tgen_model import cases, formats, regs
from tgen_model.case import run_model
from tgen_model.flows import Session, default_ports, PortConfig
from tgen_model.frames import (ACK, PSH, SYN, parse_frame, fcs_ok, ipv4_checksum, tcp_checksum, mac_bytes,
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


def test_long_header_without_extension_is_sent_with_zeros():
    ports = default_ports()
    session = Session(seed=11, ports=ports)
    flow = session.flow(0, 12)
    flow.handshake(at=100)
    request = flow.request(300, delay=20)
    sack = b"\x01\x01\x05\x12" + bytes(range(1, 17)) + b"\x01\x01\x08\x0a" + bytes(range(40, 48))
    segment = flow.send(1, ACK | PSH, payload=100, peer=request, delay=40, options=sack)
    recording = session.record()
    entry = [e for e in recording.ports[1] if e.segment is segment][0]
    assert formats.tcp_data_offset(entry.record) == 52 and entry.extension is None
    frame = build_frame(entry.record, None, ports[1], ack_add=0x100)
    parsed = parse_frame(frame)
    tcp = parsed.tcp_header()
    assert parsed.tcp_offset == 52 and tcp[20:32] == sack[:12] and tcp[32:] == bytes(20)
    assert struct.unpack_from("!H", tcp, 16)[0] == tcp_checksum(parsed.ip_header(), tcp, parsed.ip_total - 20)
    assert fcs_ok(frame) and len(frame) == entry.record.length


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


def test_dut_latency_has_a_store_and_forward_floor():
    # A 1448-byte segment lasts about 12 us, far longer than 1 us of latency
    session, flow, recording = one_flow()
    dut = DutConfig(latency={(0, 0): 1000, (0, 1): 1000})
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, dut)
    sent = {(f.port, f.data): f for f in result.pins if f.direction == "tx"}
    arrived = [f for f in result.pins if f.direction == "rx"]
    assert arrived
    for frame in arrived:
        origin = sent[(frame.port ^ 1, frame.data)]
        assert frame.first_ps >= max(origin.first_ps + 1_000_000, origin.last_ps + 16_000)
    longest = max(arrived, key=lambda f: len(f.data))
    assert len(longest.data) > 1000


def test_model_drop_times_the_flow_out():
    session, flow, recording = one_flow()
    dut = DutConfig(drops={(0, 1, 1)})
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, dut)
    assert result.closed[(0, 9, 3)][0] == formats.REPORT_TIMED_OUT


def test_dut_file_round_trip():
    dut = DutConfig(latency={(0, 1): 1500}, seqdelta={(1, 0): 0xDEADBEEF}, drops={(0, 0, 4)},
                    holds={(1, 1, 2): 900}, cables=[(1, 10, 20)], rxstops=[(2, 30, 40)], ppm={3: -100},
                    synproxy={(0, 0): 0x5EED0000})
    again = DutConfig.parse("\n".join(dut.lines()))
    assert again == dut


def test_register_table():
    assert regs.address("global.soft_reset") == 0x00000C
    assert regs.address("tx.vlan_tci", 3) == 0x070004
    assert regs.address("tx.dst_mac_high", 1) == 0x05000C
    assert regs.address("gate.timeout", 1) == 0x030000
    assert regs.address("gate.timed_out", 0) == 0x02000C
    assert regs.address("rx.client_port_base", 2) == 0x0A0000
    assert regs.address("rx.frames", 3) == 0x0B0040
    assert regs.address("mem.replay_size", 3) == 0x010034
    assert regs.address("mem.capture_base", 2) == 0x010060
    assert regs.address("mem.fill_errors", 1) == 0x01008C
    assert regs.address("mem.status") == 0x010090
    assert regs.address(regs.RUN_REGISTER) == 0x0C0008
    assert regs.mac_words(mac_bytes("00:11:22:33:44:55")) == (0x0011, 0x22334455)


# Acknowledgment ordinals

def test_ordinals_name_the_occurrence():
    case = cases.build("window_update")
    recording = case.phases[0].record()
    ordinals = {}
    for port in (0, 2):
        for entry in recording.ports[port]:
            if formats.names_ordinal(entry.record):
                ordinals[entry.id] = formats.record_ordinal(entry.record)
                assert formats.encode_record(entry.record)[22:24] == struct.pack("!H", ordinals[entry.id])
    assert sorted(ordinals.values()) == [2, 3]


def test_ordinal_that_cannot_be_named():
    session = Session(seed=4)
    flow = session.flow(0, 3)
    flow.handshake(at=10)
    first = flow.request(100, delay=20)
    second = flow.request(100, delay=12)
    flow.send(1, ACK, peer=second, delay=20)
    old = flow.send(1, ACK, peer=first, delay=20, ack=first.seq_end)
    with pytest.raises(ValueError):
        flow.send(0, ACK | PSH, payload=10, peer=old)
    again = None
    for _ in range(15):
        again = flow.send(1, ACK, delay=12)
    with pytest.raises(ValueError):
        flow.send(0, ACK | PSH, payload=10, peer=again)


def test_model_waits_for_the_named_occurrence():
    case = cases.build("window_update")
    recording = case.phases[0].record()
    result = run_model(case)
    for entry in recording.ports[0] + recording.ports[2]:
        if formats.names_ordinal(entry.record):
            peer = entry.segment.peer
            arrival = result.outcomes[peer.entry.id].start_ps
            assert result.outcomes[entry.id].start_ps > arrival + 2_000_000


# Long idles

def test_long_idle_is_split_by_filler_frames():
    session = Session(seed=2)
    session.raw(1, 100, "udp", 64)
    session.raw(1, 100 + 5 * formats.MAX_GAP, "udp", 64)
    recording = session.record()
    entries = recording.ports[1]
    assert len(entries) == 2 + 4 and len(recording.fillers) == 4
    for entry in entries:
        record = formats.decode_record(formats.encode_record(entry.record))
        assert record.gap <= formats.MAX_GAP
    for before, after in zip(entries, entries[1:]):
        assert after.time == before.time + frame_span_bytes(before.record.length) + 1 + after.record.gap
    assert entries[-1].time == 100 + 5 * formats.MAX_GAP and entries[-1].record.gap >= 12


def test_gated_gap_beyond_the_field_is_refused():
    session = Session(seed=2)
    flow = session.flow(0, 5, timestamps=False)
    syn = flow.send(0, SYN, at=10, options=b"")
    flow.send(1, SYN | ACK, peer=syn, delay=formats.MAX_GAP + 1, options=b"")
    with pytest.raises(ValueError):
        session.record()


# Stamp cursor, generations, learning before sending

def test_stamped_records_queue_behind_a_waiting_one():
    case = cases.build("ack_clocked_bulk")
    recording = case.phases[0].record()
    result = run_model(case)
    waiting_behind = 0
    for port in (1, 2):
        previous = None
        for entry in recording.ports[port]:
            outcome = result.outcomes[entry.id]
            if entry.record.gated and entry.segment.payload:
                due = outcome.stamp_ps + (entry.record.gap + 1) * 8000
                assert due <= outcome.start_ps <= due + 2_000_000
                if previous is not None and outcome.stamp_ps < previous.start_ps:
                    waiting_behind += 1
            previous = outcome
    assert waiting_behind >= 20


def test_new_generation_opens_when_the_old_one_closes():
    case = cases.build("late_old_syn")
    recording = case.phases[0].record()
    result = run_model(case)
    kind, port, closed_ps = result.closed[(0, 50, 0)]
    # The next generation's flow start is parked when the old one times out
    assert kind == formats.REPORT_SUPERSEDED
    new = [e for p in (0, 1) for e in recording.ports[p] if e.record.flow == 50 and e.record.generation == 1]
    decided = min(result.outcomes[e.id].decided_ps for e in new if e.record.start)
    assert closed_ps <= decided < closed_ps + 1_000_000
    assert all(result.outcomes[e.id].start_ps is not None for e in new)


def test_new_generation_supersedes_a_waiting_one_at_its_timeout():
    # Raw frames on port 0 pace its reader, so the second SYN is read while the first flow's timer runs.
    # It parks, and the first flow is superseded only when its timer reaches the timeout.
    session = Session(seed=6)
    for generation, at in ((0, 1250), (1, 27500)):
        flow = session.flow(0, 7, generation=generation, timestamps=False)
        syn = flow.send(0, SYN, at=at, options=b"")
        flow.send(1, SYN | ACK, peer=syn, delay=40, options=b"")
    for n in range(100):
        session.raw(0, 1500 + 250 * n, "udp", 64)
    recording = session.record()
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96,
                      DutConfig(drops={(0, 0, 0)}))
    kind, port, closed_ps = result.closed[(0, 7, 0)]
    assert kind == formats.REPORT_SUPERSEDED and port == 1
    first, second = [e for e in recording.ports[0] if e.record.flow == 7]
    assert result.outcomes[first.id].start_ps < 1_000_000_000 <= closed_ps
    assert result.outcomes[second.id].read_ps < closed_ps <= result.outcomes[second.id].decided_ps
    assert result.outcomes[second.id].decided_ps < closed_ps + 5_000_000
    assert all(result.outcomes[e.id].start_ps is not None for p in (0, 1) for e in recording.ports[p]
               if e.record.generation == 1)


def test_syn_proxy_offset_is_learned_before_the_server_end_sends():
    case = cases.build("syn_proxy")
    recording = case.phases[0].record()
    result = run_model(case)
    for index in (280, 281):
        server_start = [e for e in recording.ports[1] if e.record.flow == index][0]
        seq = record_fields(server_start.record)[0]
        assert result.offsets[(0, index, 0, 1)] == (0x5EED0000 - seq) & 0xFFFFFFFF
        client_ack = [e for e in recording.ports[0] if e.record.flow == index][1]
        assert result.outcomes[client_ack.id].start_ps < result.outcomes[server_start.id].start_ps
    proxied = [f for f in result.pins if f.direction == "rx" and f.port == 0
               and parse_frame(f.data).flags == SYN | ACK]
    assert len(proxied) == 2 and all(parse_frame(f.data).seq == 0x5EED0000 for f in proxied)


def test_unknown_fault_is_refused():
    session, flow, recording = one_flow()
    with pytest.raises(ValueError):
        simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, DutConfig(),
                 faults=("no_such_fault",))


def test_generation_behind_its_successor_is_superseded_at_the_decision():
    case = cases.build("generation_overlap")
    recording = case.phases[0].record()
    result = run_model(case)
    for index in (90, 91):
        kind, port, closed_ps = result.closed[(0, index, 0)]
        assert kind == formats.REPORT_SUPERSEDED

        # The first generation 0 record decided behind a generation 1 record of its port closes generation 0,
        # and it is discarded. Generation 0's records ahead of generation 1 have left by then.
        behind = []
        for p in (0, 1):
            entries = [e for e in recording.ports[p] if e.record.flow == index]
            first_new = min(n for n, e in enumerate(entries) if e.record.generation == 1)
            behind += [e for e in entries[first_new:] if e.record.generation == 0]
            assert all(result.outcomes[e.id].start_ps is not None for e in entries[:first_new])
        closing = min(behind, key=lambda e: result.outcomes[e.id].decided_ps)
        assert result.outcomes[closing.id].decided_ps == closed_ps
        assert all(result.outcomes[e.id].discarded for e in behind)

    # Index 92 starts free, and nothing of it is discarded
    assert (1, 92, 0) not in result.closed
    for index, pair, generations in ((90, 0, (1,)), (91, 0, (1,)), (92, 1, (0, 1))):
        for p in (2 * pair, 2 * pair + 1):
            for entry in recording.ports[p]:
                if entry.record.flow == index and entry.record.generation in generations \
                        and entry.record.type == formats.TYPE_TCP:
                    assert result.outcomes[entry.id].start_ps is not None, entry.id
