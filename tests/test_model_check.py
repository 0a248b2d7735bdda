import copy
import re
import json
import os
import shutil
import struct

import pytest

from tgen_model import check, formats
from tgen_model.frames import parse_frame, with_fcs, tcp_checksum
from tgen_model.predict import pins_lines, host_out_lines, PinFrame, translate
from tgen_model.selftest import model_run

BYTE = 8000


@pytest.fixture(scope="module")
def smoke(tmp_path_factory):
    root = tmp_path_factory.mktemp("smoke")
    case, result = model_run("smoke", str(root / "case"), str(root / "good"))
    with open(root / "case" / "expected.json") as handle:
        expected = json.load(handle)
    return root, result, expected


def write_run(directory, result):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in pins_lines(result)))
    with open(os.path.join(directory, "host_out.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in host_out_lines(result, records_per_block=4)))


def violations(root, result, name):
    run = str(root / name)
    write_run(run, result)
    return check.check(str(root / "case"), run)


def kinds(found):
    return {v.kind for v in found}


def tx_frame(result, entry_id):
    outcome = result.outcomes[entry_id]
    for frame in result.pins:
        if frame.direction == "tx" and frame.port == outcome.port and frame.first_ps == outcome.start_ps:
            return frame
    raise KeyError(entry_id)


def records_of(expected, cls=None, gated=None, kind=None):
    out = []
    for item in expected["records"]:
        if cls is not None and item["class"] != cls:
            continue
        if gated is not None and item["gated"] != gated:
            continue
        if kind is not None and item["type"] != kind:
            continue
        out.append(item)
    return out


def rx_of(result, frame):
    """The frame that the DUT delivered for a transmitted frame."""
    sent = parse_frame(frame.data)
    for other in result.pins:
        if other.direction == "rx" and other.port == frame.port ^ 1:
            parsed = parse_frame(other.data)
            if parsed.tcp and parsed.ip_id == sent.ip_id and parsed.source_port == sent.source_port \
                    and other.first_ps > frame.first_ps:
                return other
            if not parsed.tcp and other.data == frame.data:
                return other
    return None


def refresh(data, seq=None, ack=None, ip_checksum=None, tcp_fix=True):
    parsed = parse_frame(data)
    body = bytearray(data[:-4])
    start = parsed.l3 + 20
    if seq is not None:
        body[start + 4:start + 8] = struct.pack("!I", seq & 0xFFFFFFFF)
    if ack is not None:
        body[start + 8:start + 12] = struct.pack("!I", ack & 0xFFFFFFFF)
    if ip_checksum is not None:
        body[parsed.l3 + 10:parsed.l3 + 12] = struct.pack("!H", ip_checksum)
    if tcp_fix:
        ip = bytes(body[parsed.l3:parsed.l3 + 20])
        tcp = bytes(body[start:start + parsed.tcp_offset])
        body[start + 16:start + 18] = struct.pack("!H", tcp_checksum(ip, tcp, parsed.ip_total - 20))
    return with_fcs(body)


def shifted(frame, delta):
    return PinFrame(frame.port, frame.direction, frame.first_ps + delta, frame.last_ps + delta, frame.data)


def replace(result, old, new):
    mutated = copy.deepcopy(result)
    for n, frame in enumerate(mutated.pins):
        if frame.port == old.port and frame.direction == old.direction and frame.first_ps == old.first_ps:
            if new is None:
                del mutated.pins[n]
            else:
                mutated.pins[n] = new
            return mutated
    raise KeyError(old)


# Good run

def test_good_log_passes(smoke):
    root, result, _ = smoke
    assert violations(root, result, "good") == []


def test_cli_exit_codes(smoke, capsys):
    root, result, _ = smoke
    assert check.main([str(root / "case"), str(root / "good")]) == 0
    bad = str(root / "cli_bad")
    write_run(bad, result)
    with open(os.path.join(bad, "pins.log"), "a") as handle:
        handle.write("0 tx 5 not-a-number\n")
    assert check.main([str(root / "case"), bad]) == 2
    with open(os.path.join(bad, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in pins_lines(result)))
    with open(os.path.join(bad, "host_out.txt"), "a") as handle:
        handle.write("30000005 1 2\n")
    assert check.main([str(root / "case"), bad]) == 2
    os.remove(os.path.join(bad, "host_out.txt"))
    assert check.main([str(root / "case"), bad]) == 2


def test_cli_reports_violations(smoke, capsys):
    root, result, expected = smoke
    item = records_of(expected, kind=formats.TYPE_TCP)[0]
    frame = tx_frame(result, item["id"])
    data = bytearray(frame.data)
    data[-1] ^= 0xFF
    write_run(str(root / "cli_fcs"), replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps,
                                                                     frame.last_ps, bytes(data))))
    assert check.main([str(root / "case"), str(root / "cli_fcs")]) == 1
    assert "FCS" in capsys.readouterr().out


# Frame content

def test_bad_fcs(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[0]["id"])
    data = bytearray(frame.data)
    data[-2] ^= 0x10
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps, bytes(data)))
    assert "FCS" in kinds(violations(root, bad, "fcs"))


def test_bad_ipv4_checksum(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[2]["id"])
    parsed = parse_frame(frame.data)
    checksum = struct.unpack_from("!H", frame.data, parsed.l3 + 10)[0] ^ 0x0101
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps,
                                          refresh(frame.data, ip_checksum=checksum)))
    assert "IPv4 checksum" in kinds(violations(root, bad, "ipsum"))


def test_bad_tcp_checksum(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[3]["id"])
    data = bytearray(frame.data[:-4])
    parsed = parse_frame(frame.data)
    data[parsed.l3 + 37] ^= 0x40
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps, with_fcs(data)))
    assert "TCP checksum" in kinds(violations(root, bad, "tcpsum"))


def test_bad_sequence(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[4]["id"])
    parsed = parse_frame(frame.data)
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps,
                                          refresh(frame.data, seq=parsed.seq + 1)))
    found = kinds(violations(root, bad, "seq"))
    assert "sequence" in found and "TCP checksum" not in found


def translated_ack_frame(result, expected):
    """A frame whose acknowledgment carries a non-zero learned offset."""
    for item in records_of(expected, kind=formats.TYPE_TCP):
        outcome = result.outcomes[item["id"]]
        if outcome.ack_add and outcome.start_ps is not None:
            return tx_frame(result, item["id"])
    raise AssertionError("smoke has no translated acknowledgment")


def test_bad_acknowledgment(smoke):
    root, result, expected = smoke
    frame = translated_ack_frame(result, expected)
    parsed = parse_frame(frame.data)
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps,
                                          refresh(frame.data, ack=parsed.ack - 0x10000)))
    assert "acknowledgment" in kinds(violations(root, bad, "ack"))


def test_acknowledgment_without_offset(smoke):
    root, result, expected = smoke
    frame = translated_ack_frame(result, expected)
    parsed = parse_frame(frame.data)
    outcome = [o for o in result.outcomes.values() if o.start_ps == frame.first_ps and o.port == frame.port][0]
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps,
                                          refresh(frame.data, ack=parsed.ack - outcome.ack_add)))
    assert "acknowledgment" in kinds(violations(root, bad, "ack0"))


def test_bad_filler(smoke):
    root, result, expected = smoke
    item = max(records_of(expected, kind=formats.TYPE_TCP), key=lambda i: i["length"])
    frame = tx_frame(result, item["id"])
    data = bytearray(frame.data[:-4])
    data[-3] = 0x5A
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps, with_fcs(data)))
    assert "content" in kinds(violations(root, bad, "filler"))


def test_bad_mac_header(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[1]["id"])
    data = bytearray(frame.data[:-4])
    data[6] ^= 0x01
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.last_ps, with_fcs(data)))
    assert "content" in kinds(violations(root, bad, "mac"))


def test_unexpected_and_duplicate_frames(smoke):
    root, result, expected = smoke
    frame = tx_frame(result, records_of(expected, kind=formats.TYPE_TCP)[0]["id"])
    last = max(f.last_ps for f in result.pins)
    bad = copy.deepcopy(result)
    bad.pins.append(shifted(frame, last + 10_000_000 - frame.first_ps))
    assert "sent twice" in kinds(violations(root, bad, "twice"))
    stray = bytearray(frame.data[:-4])
    stray[18] ^= 0x77
    bad = copy.deepcopy(result)
    bad.pins.append(PinFrame(frame.port, "tx", last + 10_000_000, last + 10_000_000 + 600_000, with_fcs(stray)))
    assert "unexpected frame" in kinds(violations(root, bad, "stray"))


# Gating

def gated_with_peer(result, expected):
    out = []
    for item in records_of(expected, cls="gated"):
        frame = tx_frame(result, item["id"])
        out.append((item, frame))
    return out


def peer_arrival(root, result, item):
    run = str(root / "probe")
    write_run(run, result)
    expected, dut = check.load_case(str(root / "case"))
    checker = check.Checker(expected, dut, check.read_pins(os.path.join(run, "pins.log")),
                            check.read_host_out(os.path.join(run, "host_out.txt")))
    checker.run()
    record = checker.records[item["id"]]
    key = record["fg"] + ((item["port"] & 1) ^ 1,)
    exact, _ = checker.progress(key, record["record"], record["ordinal"])
    return exact, checker


def test_gated_frame_before_its_peer(smoke):
    root, result, expected = smoke
    item, frame = gated_with_peer(result, expected)[2]
    exact, _ = peer_arrival(root, result, item)
    bad = replace(result, frame, shifted(frame, exact - frame.first_ps - 50 * BYTE))
    assert "gating" in kinds(violations(root, bad, "early"))


def test_gated_frame_whose_peer_was_lost(smoke):
    root, result, expected = smoke
    item, frame = gated_with_peer(result, expected)[2]
    exact, checker = peer_arrival(root, result, item)
    peer = [f for f in result.pins if f.direction == "rx" and f.port == item["port"] and f.last_ps == exact][0]
    bad = replace(result, peer, None)
    assert "gating" in kinds(violations(root, bad, "lost_peer"))


def test_gated_gap_shorter_than_recorded(smoke):
    root, result, expected = smoke
    for item, frame in gated_with_peer(result, expected):
        if item["gap"] > 30:
            break
    exact, _ = peer_arrival(root, result, item)
    target = exact + (item["gap"] - 5) * BYTE
    bad = replace(result, frame, shifted(frame, target - frame.first_ps))
    assert "gated gap" in kinds(violations(root, bad, "gated_gap"))


def test_release_later_than_two_microseconds(smoke):
    root, result, expected = smoke
    item, frame = gated_with_peer(result, expected)[-1]
    bad = replace(result, frame, shifted(frame, 3_000_000))
    assert "release latency" in kinds(violations(root, bad, "late"))


# Gaps

def test_minimum_gap(smoke):
    root, result, expected = smoke
    frames = sorted((f for f in result.pins if f.direction == "tx" and f.port == 3), key=lambda f: f.first_ps)
    victim = frames[-1]
    target = frames[-2].last_ps + 6 * BYTE
    bad = replace(result, victim, shifted(victim, target - victim.first_ps))
    assert "minimum gap" in kinds(violations(root, bad, "min_gap"))


def stream_frame(result, expected, minimum_gap=20):
    for item in records_of(expected, cls="stream"):
        if item["gap"] >= minimum_gap and item["index"] > 0:
            frame = tx_frame(result, item["id"])
            previous = max((f for f in result.pins if f.direction == "tx" and f.port == frame.port
                            and f.first_ps < frame.first_ps), key=lambda f: f.first_ps, default=None)
            if previous is not None:
                return item, frame
    raise AssertionError("no stream record to shift")


def test_ungated_gap_too_short(smoke):
    root, result, expected = smoke
    item, frame = stream_frame(result, expected)
    bad = replace(result, frame, shifted(frame, -3 * BYTE))
    assert "ungated gap" in kinds(violations(root, bad, "short_gap"))


def test_ungated_gap_too_long(smoke):
    root, result, expected = smoke
    item, frame = stream_frame(result, expected)
    bad = replace(result, frame, shifted(frame, 3 * BYTE))
    assert "ungated gap" in kinds(violations(root, bad, "long_gap"))


def test_parked_ungated_record_too_early(smoke):
    root, result, expected = smoke
    item = [i for i in records_of(expected, cls="order") if i["gap"] > 30][0]
    frame = tx_frame(result, item["id"])
    bad = replace(result, frame, shifted(frame, -10 * BYTE))
    assert "ungated gap" in kinds(violations(root, bad, "order_gap"))


# Order and completeness

def test_flow_order_on_a_port(smoke):
    root, result, expected = smoke
    by_flow = {}
    for item in records_of(expected, kind=formats.TYPE_TCP):
        by_flow.setdefault((item["port"], item["flow"]), []).append(item)
    first, second = [items for items in by_flow.values() if len(items) >= 3][0][1:3]
    a, b = tx_frame(result, first["id"]), tx_frame(result, second["id"])
    bad = replace(result, a, PinFrame(a.port, "tx", b.first_ps, b.first_ps + a.last_ps - a.first_ps, a.data))
    bad = replace(bad, b, PinFrame(b.port, "tx", a.first_ps, a.first_ps + b.last_ps - b.first_ps, b.data))
    assert "order" in kinds(violations(root, bad, "order"))


def test_record_never_sent(smoke):
    root, result, expected = smoke
    item = [i for i in records_of(expected, kind=formats.TYPE_TCP) if i["last"] and not i["gated"]]
    item = item[0] if item else records_of(expected, kind=formats.TYPE_TCP)[-1]
    frame = tx_frame(result, item["id"])
    bad = replace(result, frame, None)
    delivered = rx_of(result, frame)
    if delivered is not None:
        bad = replace(bad, delivered, None)
    assert "never sent" in kinds(violations(root, bad, "never"))


def strip_flow(result, expected, root):
    """Loses the peer of a flow's final gated record, which then never leaves."""
    item = max((i for i in records_of(expected, cls="gated") if i["last"]),
               key=lambda i: result.outcomes[i["id"]].start_ps)
    exact, _ = peer_arrival(root, result, item)
    bad = copy.deepcopy(result)
    frame = tx_frame(result, item["id"])
    delivered = rx_of(result, frame)
    gone = [f for f in bad.pins if f.direction == "rx" and f.port == item["port"] and f.last_ps == exact]
    gone.append(frame)
    if delivered is not None:
        gone.append(delivered)
    keys = {(f.port, f.direction, f.first_ps) for f in gone}
    bad.pins = [f for f in bad.pins if (f.port, f.direction, f.first_ps) not in keys]
    for port in range(4):
        bad.captures[port] = [(t, r) for t, r in bad.captures[port] if (port, "rx", t) not in keys]
    return item, exact, bad


def test_timed_out_flow_must_be_reported(smoke):
    root, result, expected = smoke
    item, exact, bad = strip_flow(result, expected, root)
    assert kinds(violations(root, bad, "no_report")) == {"timeout report"}

    later = exact + 2_000_000_000
    good = copy.deepcopy(bad)
    good.reports.append((later, formats.ReportRecord(timestamp=later // BYTE, port=item["port"],
                                                     kind=formats.REPORT_TIMED_OUT, flow=item["flow"],
                                                     generation=item["generation"])))
    assert violations(root, good, "with_report") == []

    wrong_port = copy.deepcopy(bad)
    wrong_port.reports.append((later, formats.ReportRecord(timestamp=later // BYTE, port=item["port"] ^ 1,
                                                           kind=formats.REPORT_TIMED_OUT, flow=item["flow"],
                                                           generation=item["generation"])))
    assert "timeout report" in kinds(violations(root, wrong_port, "wrong_port"))

    early = copy.deepcopy(bad)
    sooner = exact - 20_000_000
    early.reports.append((sooner, formats.ReportRecord(timestamp=sooner // BYTE, port=item["port"],
                                                       kind=formats.REPORT_TIMED_OUT, flow=item["flow"],
                                                       generation=item["generation"])))
    assert "timeout report" in kinds(violations(root, early, "early_report"))


def test_false_timeout_report(smoke):
    root, result, expected = smoke
    bad = copy.deepcopy(result)
    item = records_of(expected, kind=formats.TYPE_TCP)[0]
    bad.reports.append((50_000_000, formats.ReportRecord(timestamp=50_000_000 // BYTE, port=item["port"],
                                                         kind=formats.REPORT_TIMED_OUT, flow=item["flow"],
                                                         generation=item["generation"])))
    assert "false report" in kinds(violations(root, bad, "false_report"))


# Capture stream

def first_capture(result, port=1):
    return result.captures[port][0]


def test_capture_record_missing(smoke):
    root, result, _ = smoke
    bad = copy.deepcopy(result)
    del bad.captures[1][2]
    assert "capture missing" in kinds(violations(root, bad, "cap_missing"))


def test_capture_timestamp_off(smoke):
    root, result, _ = smoke
    bad = copy.deepcopy(result)
    time, record = bad.captures[0][3]
    record.timestamp += 10
    assert "capture timestamp" in kinds(violations(root, bad, "cap_ts"))


@pytest.mark.parametrize("field,value", [
    ("fcs_error", True), ("vlan", True), ("ipv4", False), ("classified", False), ("flow", 77), ("generation", 3),
])
def test_capture_flags(smoke, field, value):
    root, result, _ = smoke
    bad = copy.deepcopy(result)
    for time, record in bad.captures[2]:
        if record.classified and record.ipv4:
            setattr(record, field, value)
            break
    assert "capture record" in kinds(violations(root, bad, "cap_" + field))


def test_capture_length_and_bytes(smoke):
    root, result, _ = smoke
    bad = copy.deepcopy(result)
    bad.captures[3][1][1].length += 1
    assert "capture record" in kinds(violations(root, bad, "cap_length"))
    bad = copy.deepcopy(result)
    record = bad.captures[3][2][1]
    record.data = record.data[:30] + bytes([record.data[30] ^ 1]) + record.data[31:]
    assert "capture record" in kinds(violations(root, bad, "cap_data"))


def test_capture_block_crc_and_sequence(smoke):
    root, result, _ = smoke
    run = str(root / "cap_crc")
    write_run(run, result)
    path = os.path.join(run, "host_out.txt")
    lines = open(path).read().splitlines()
    index = next(n for n, line in enumerate(lines) if line.startswith("2"))
    words = lines[index].split()
    words[-1] = "%08x" % (int(words[-1], 16) ^ 1)
    lines[index] = " ".join(words)
    open(path, "w").write("\n".join(lines) + "\n")
    assert "capture block" in kinds(check.check(str(root / "case"), run))

    run = str(root / "cap_seq")
    write_run(run, result)
    path = os.path.join(run, "host_out.txt")
    lines = open(path).read().splitlines()
    drains = [n for n, line in enumerate(lines) if line.startswith("2")]
    del lines[drains[1]]
    open(path, "w").write("\n".join(lines) + "\n")
    assert "capture block" in kinds(check.check(str(root / "case"), run))


def test_drain_blocks_across_packets(smoke):
    root, result, _ = smoke
    run = str(root / "drain_split")
    write_run(run, result)
    path = os.path.join(run, "host_out.txt")
    lines = open(path).read().splitlines()
    index = next(n for n, line in enumerate(lines) if line.startswith("2") and len(line.split()) > 40)
    header, payload = int(lines[index].split()[0], 16), lines[index].split()[1:]

    # Split into two packets: the records still rebuild, but a packet inside a block must carry 256 words
    head = "%08x" % (header & ~(formats.BLOCK_ENDS | 0xFFFF) | 20)
    tail = "%08x" % (header & ~0xFFFF | (len(payload) - 20))
    bad = lines[:index] + [" ".join([head] + payload[:20]), " ".join([tail] + payload[20:])] + lines[index + 1:]
    open(path, "w").write("\n".join(bad) + "\n")
    found = kinds(check.check(str(root / "case"), run))
    assert "drain packet" in found
    assert not {"capture block", "capture record", "capture missing"} & found

    # Without the block-ends bit the block swallows the next packets of its channel
    bad = list(lines)
    bad[index] = " ".join(["%08x" % (header & ~formats.BLOCK_ENDS)] + payload)
    open(path, "w").write("\n".join(bad) + "\n")
    assert "capture block" in kinds(check.check(str(root / "case"), run))


def test_frame_cut_by_a_reset(smoke, tmp_path):
    root, result, expected = smoke
    item = [i for i in records_of(expected, cls="stream") if i["length"] > 100][0]
    frame = tx_frame(result, item["id"])
    bad = replace(result, frame, PinFrame(frame.port, "tx", frame.first_ps, frame.first_ps + 70 * BYTE,
                                          frame.data[:60]))
    assert {"FCS", "content"} <= kinds(violations(root, bad, "cut"))

    # With the reset case's allowance the cut frame is set aside
    case = tmp_path / "case"
    shutil.copytree(root / "case", case)
    relaxed = dict(expected, relax={"truncated_tx": 1})
    (case / "expected.json").write_text(json.dumps(relaxed))
    run = str(tmp_path / "run")
    write_run(run, bad)
    assert not {"FCS", "content", "frame timing"} & kinds(check.check(str(case), run))


def test_acknowledgment_before_learning(smoke):
    root, result, expected = smoke
    item = [i for i in records_of(expected, cls="gated") if i["port"] == 0 and i["flow"] == 1][0]
    frame = tx_frame(result, item["id"])
    exact, _ = peer_arrival(root, result, item)
    bad = replace(result, frame, shifted(frame, exact - frame.first_ps - 300 * BYTE))
    assert "acknowledgment" in kinds(violations(root, bad, "ack_early"))


def test_capture_overflow_report_accounts_for_dropped_records(smoke):
    root, result, _ = smoke
    bad = copy.deepcopy(result)
    first, _ = bad.captures[1][1]
    del bad.captures[1][1:3]
    assert "capture missing" in kinds(violations(root, bad, "overflow_missing"))
    bad.captures[1].insert(1, (first, formats.ReportRecord(timestamp=first // BYTE, port=1,
                                                           kind=formats.REPORT_CAPTURE_OVERFLOW, count=2)))
    assert violations(root, bad, "overflow_reported") == []


@pytest.mark.parametrize("name,kind,check_kind", [
    ("dropped_peer", formats.REPORT_TIMED_OUT, "timeout report"),
    ("link_pull", formats.REPORT_LINK_DOWN, "link report"),
])
def test_missing_reports_in_directed_cases(tmp_path, name, kind, check_kind):
    case, result = model_run(name, str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []
    bad = copy.deepcopy(result)
    bad.reports = [(t, r) for t, r in bad.reports if r.kind != kind]
    write_run(str(tmp_path / "bad"), bad)
    assert check_kind in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "bad")))


def test_no_syn_offset_from_a_later_segment_is_caught(tmp_path):
    from tgen_model.case import Case, Phase, write_case
    from tgen_model.flows import Session
    from tgen_model.frames import ACK, PSH
    from tgen_model.predict import DutConfig, simulate, FAULT_NO_SYN_FIRST_ARRIVAL

    session = Session(seed=5)
    flow = session.flow(0, 0, server_port=5001)
    d0 = flow.send(0, ACK | PSH, payload=100, at=125)
    d1 = flow.send(0, ACK | PSH, payload=100, delay=12)
    flow.send(1, ACK, peer=d0, delay=40)
    flow.send(1, ACK, peer=d1, delay=40)
    case = Case("nosyn_drop", "first no-SYN segment lost", 5, [Phase(session)],
                dut=DutConfig(drops={(0, 0, 0)}))
    good = write_case(case, str(tmp_path / "case"))
    write_run(str(tmp_path / "good"), good)
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # An engine that learns from the first segment to arrive releases the ACK of the lost segment.
    recording = case.phases[0].record()
    wrong = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, case.dut,
                     faults=(FAULT_NO_SYN_FIRST_ARRIVAL,))
    write_run(str(tmp_path / "bad"), wrong)
    assert "gating" in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "bad")))


# Faults of the revised gating rules, each shown in a bad log

def fault_run(case, faults, directory):
    from tgen_model.predict import Simulator
    first = case.first
    phases = [(phase.record(), phase.run_offset_ns * 1000, None) for phase in case.phases]
    result = Simulator(first.ports, first.client_port_base, first.timeout_ms, first.read_ahead, case.dut,
                       faults).run(phases)
    write_run(directory, result)
    return result


@pytest.mark.parametrize("name,fault,check_kind", [
    ("ack_clocked_bulk", "stamp_head_only", "never sent"),
    ("window_update", "ack_any_occurrence", "gating"),
    ("syn_proxy", "ignore_early_arrival", "never sent"),
    ("cursor_stamped_head", "stamp_head_only", "never sent"),
    ("ack_ordinal", "ack_any_occurrence", "gating"),
    ("duplicate_ack", "count_every_repeat", "gating"),
    ("supersede_healthy", "supersede_at_once", "claim"),
    ("one_sided_flow", "wait_sent_only", "timeout report"),
    ("lost_syn_ack", "learn_without_syn", "gating"),
    ("ack_ordinal_retransmit", "sent_every_repeat", "timeout report"),
])
def test_revised_rule_fault_is_caught(tmp_path, name, fault, check_kind):
    from tgen_model import cases
    from tgen_model.case import write_case
    case = cases.build(name)
    good = write_case(case, str(tmp_path / "case"))
    write_run(str(tmp_path / "good"), good)
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []
    fault_run(case, (fault,), str(tmp_path / "bad"))
    assert check_kind in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "bad")))


def test_retransmission_is_no_occurrence_when_the_peer_left(tmp_path):
    # S awaits the pure ACK W as the second occurrence of D's acknowledgment, and the retransmission D' between
    # them carries no new sequence space, so S's peer leaves with W
    from tgen_model import cases
    case, good = model_run("ack_ordinal_retransmit", str(tmp_path / "case"), str(tmp_path / "good"))
    expected, dut = check.load_case(str(tmp_path / "case"))
    checker = check.Checker(expected, dut, check.read_pins(str(tmp_path / "good" / "pins.log")),
                            check.read_host_out(str(tmp_path / "good" / "host_out.txt")))
    assert checker.run() == []
    for fg, port, update, reply in (((0, 460, 0), 1, "p0r3", "p1r1"), ((1, 461, 0), 3, "p2r3", "p3r1")):
        record = checker.records[reply]["record"]
        assert checker.peer_left(fg, port, record) == good.outcomes[update].start_ps

    # Without W, and the FIN that acknowledges beyond it, nothing on the wire stands in for W
    bad = good
    for entry in ("p2r3", "p2r4"):
        bad = replace(bad, tx_frame(good, entry), None)
    write_run(str(tmp_path / "bad"), bad)
    checker = check.Checker(expected, dut, check.read_pins(str(tmp_path / "bad" / "pins.log")),
                            check.read_host_out(str(tmp_path / "bad" / "host_out.txt")))
    checker.run()
    assert checker.records["p2r2"]["frame"] is not None
    assert checker.peer_left((1, 461, 0), 3, checker.records["p3r1"]["record"]) is None

    # A timeout counted from the retransmission is too early for a peer that left with W
    fault_run(cases.build("ack_ordinal_retransmit"), ("sent_every_repeat",), str(tmp_path / "early"))
    found = check.check(str(tmp_path / "case"), str(tmp_path / "early"))
    assert any(v.kind == "timeout report" and "pair 1 flow 461 generation 0" in v.message
               and "its peer left at %d ps" % good.outcomes["p2r3"].start_ps in v.message for v in found)


def test_superseded_only_with_a_newer_generation(tmp_path):
    case, result = model_run("dropped_peer", str(tmp_path / "case"), str(tmp_path / "good"))
    bad = copy.deepcopy(result)
    for time, report in bad.reports:
        if report.kind == formats.REPORT_TIMED_OUT:
            report.kind = formats.REPORT_SUPERSEDED
    write_run(str(tmp_path / "bad"), bad)
    assert "timeout report" in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "bad")))

    case, result = model_run("late_old_syn", str(tmp_path / "reuse"), str(tmp_path / "reuse_good"))
    for time, report in result.reports:
        if report.kind == formats.REPORT_TIMED_OUT and report.flow == 50:
            report.kind = formats.REPORT_SUPERSEDED
    write_run(str(tmp_path / "reuse_superseded"), result)
    assert check.check(str(tmp_path / "reuse"), str(tmp_path / "reuse_superseded")) == []


def test_report_claims_are_checked(tmp_path):
    case, result = model_run("generation_overlap", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # A superseded generation reported timed out instead, and one not reported at all
    for flow, change in ((91, formats.REPORT_TIMED_OUT), (90, None)):
        bad = copy.deepcopy(result)
        bad.reports = [(t, r) for t, r in bad.reports if change is not None or r.flow != flow]
        for time, report in bad.reports:
            if report.flow == flow and report.kind == formats.REPORT_SUPERSEDED:
                report.kind = change
        name = "bad_%d" % flow
        write_run(str(tmp_path / name), bad)
        found = check.check(str(tmp_path / "case"), str(tmp_path / name))
        assert any(v.kind == "claim" and "flow %d generation 0" % flow in v.message for v in found)

    # Two records of the next generation that never leave, as behind a walk that stops at an older record
    stuck = copy.deepcopy(result)
    newer = [e for e in case.phases[0].record().ports[0] if e.record.flow == 91 and e.record.generation == 1]
    for entry in newer[-3:-1]:
        stuck = replace(stuck, tx_frame(result, entry.id), None)
    write_run(str(tmp_path / "stuck"), stuck)
    found = check.check(str(tmp_path / "case"), str(tmp_path / "stuck"))
    assert any(v.kind == "claim" and "flow 91 generation 1" in v.message for v in found)


def test_report_time_claim_is_checked(tmp_path):
    case, result = model_run("one_sided_flow", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # Flow 410 reported by the second pass, and before the first one
    for shift, name in ((1_000_000_000, "late"), (-100_000_000, "early")):
        bad = copy.deepcopy(result)
        moved = []
        for time, report in bad.reports:
            if report.kind == formats.REPORT_TIMED_OUT and report.flow == 410:
                time += shift
                report.timestamp = time // BYTE
            moved.append((time, report))
        bad.reports = sorted(moved, key=lambda item: item[0])
        write_run(str(tmp_path / name), bad)
        found = check.check(str(tmp_path / "case"), str(tmp_path / name))
        assert [v.kind for v in found] == ["claim"]
        assert "pair 0 flow 410 generation 2 was reported timed out at" in found[0].message


def test_ack_head_whose_opposite_direction_sent_needs_a_report(tmp_path):
    from tgen_model.case import Case, Phase, write_case
    from tgen_model.predict import DutConfig
    from conftest import lost_synack_session

    # The DUT loses the SYN-ACK, so the data segment waits for an offset that the odd end's first segment
    # would have taught, and the odd end is not done
    session, data = lost_synack_session()
    case = Case("lost_synack", "SYN-ACK lost in the DUT", 11, [Phase(session)], dut=DutConfig(drops={(0, 1, 0)}))
    good = write_case(case, str(tmp_path / "case"))
    write_run(str(tmp_path / "good"), good)
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    bad = copy.deepcopy(good)
    bad.reports = [(t, r) for t, r in bad.reports if r.kind != formats.REPORT_TIMED_OUT]
    write_run(str(tmp_path / "bad"), bad)
    found = check.check(str(tmp_path / "case"), str(tmp_path / "bad"))
    assert [v.kind for v in found] == ["timeout report"]
    assert "pair 0 flow 40 generation 0" in found[0].message and "port(s) [0, 'any']" in found[0].message


def test_old_expected_format_is_refused(smoke, tmp_path):
    root, result, expected = smoke
    old = dict(expected, format=1)
    os.makedirs(tmp_path / "old")
    for name in os.listdir(root / "case"):
        if name != "expected.json":
            os.symlink(root / "case" / name, tmp_path / "old" / name)
    with open(tmp_path / "old" / "expected.json", "w") as handle:
        json.dump(old, handle)
    assert check.main([str(tmp_path / "old"), str(root / "good")]) == 2


def test_eviction_claims_are_checked(tmp_path):
    case, result = model_run("eviction_rate", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # Blocked flows reported timed out instead of evicted fall short of the claim
    bad = copy.deepcopy(result)
    for time, report in bad.reports:
        if report.kind == formats.REPORT_EVICTED:
            report.kind = formats.REPORT_TIMED_OUT
    write_run(str(tmp_path / "bad"), bad)
    assert "claim" in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "bad")))

    # A healthy flow late by more than the claim
    late = copy.deepcopy(result)
    frame = [f for f in late.pins if f.direction == "tx" and f.port == 0][-1]
    frame.first_ps += 30_000_000
    frame.last_ps += 30_000_000
    write_run(str(tmp_path / "late"), late)
    assert "claim" in kinds(check.check(str(tmp_path / "case"), str(tmp_path / "late")))


# Bridge reset between the packets of a capture block

@pytest.fixture(scope="module")
def bridge_reset(tmp_path_factory):
    root = tmp_path_factory.mktemp("bridge_reset")
    case, result = model_run("reset_host", str(root / "case"), str(root / "good"))
    return root, result


def drain_lines(result):
    return [line for line in host_out_lines(result, records_per_block=16)]


def cut_block(lines, marker=True, time=10 ** 12):
    """Drops the last packet of the first block that spans two packets, with the host's reset marker
    after its first packet when marker is set. Returns the lines and the channel."""
    first = next(n for n, line in enumerate(lines)
                 if line.startswith("2") and not int(line.split()[0], 16) & formats.BLOCK_ENDS)
    header = int(lines[first].split()[0], 16)
    channel = header >> 26 & 3
    tail = next(n for n in range(first + 1, len(lines))
                if lines[n].startswith("2") and int(lines[n].split()[0], 16) >> 26 & 3 == channel)
    out = list(lines)
    del out[tail]
    if marker:
        dropped = [0, 0]
        dropped[channel] = len(lines[first].split()) - 1
        out.insert(first + 1, "reset %d %d %d" % ((time,) + tuple(dropped)))
    return out, channel


def write_lines(result, directory, lines):
    write_run(directory, result)
    with open(os.path.join(directory, "host_out.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def test_bridge_reset_drops_the_partly_gathered_block(bridge_reset):
    root, result = bridge_reset
    lines, _ = cut_block(drain_lines(result))
    run = str(root / "reset_cut")
    write_lines(result, run, lines)
    notes = []
    assert check.check(str(root / "case"), run, notes) == []
    assert any("discarded after 256 of its 272 words" in note for note in notes)

    # Records of frames that arrived after the reset cannot have been lost with it
    lines, _ = cut_block(drain_lines(result), time=1)
    run = str(root / "reset_early")
    write_lines(result, run, lines)
    assert "capture missing" in kinds(check.check(str(root / "case"), run))

    # A block cut in its first packet is named from the words that arrived
    lines = drain_lines(result)
    first = next(n for n, line in enumerate(lines)
                 if line.startswith("2") and not int(line.split()[0], 16) & formats.BLOCK_ENDS)
    words = lines[first].split()
    channel = int(words[0], 16) >> 26 & 3
    tail = next(n for n in range(first + 1, len(lines))
                if lines[n].startswith("2") and int(lines[n].split()[0], 16) >> 26 & 3 == channel)
    lines = lines[:first] + ["reset %d 0 0 %s" % (10 ** 12, " ".join(words[:40]))] + lines[first + 1:tail] \
        + lines[tail + 1:]
    run = str(root / "reset_first_packet")
    write_lines(result, run, lines)
    notes = []
    assert check.check(str(root / "case"), run, notes) == []
    assert any("discarded after 39 of its 272 words, in its first packet" in note for note in notes)

    # Without the reset the cut block is a fault of the device
    lines, _ = cut_block(drain_lines(result), marker=False)
    run = str(root / "cut_no_reset")
    write_lines(result, run, lines)
    assert "capture block" in kinds(check.check(str(root / "case"), run))


def test_bridge_reset_still_catches_a_corrupted_record(bridge_reset):
    root, result = bridge_reset
    lines, channel = cut_block(drain_lines(result))
    marker = next(n for n, line in enumerate(lines) if line.startswith("reset"))
    index = next(n for n in range(marker + 1, len(lines))
                 if lines[n].startswith("2") and int(lines[n].split()[0], 16) >> 26 & 3 == channel
                 and len(lines[n].split()) > 40)
    words = lines[index].split()
    words[30] = "%08x" % (int(words[30], 16) ^ 0x100)
    lines[index] = " ".join(words)
    run = str(root / "reset_crc")
    write_lines(result, run, lines)
    assert "capture block" in kinds(check.check(str(root / "case"), run))


def test_bridge_reset_excuses_no_other_lost_record(bridge_reset):
    root, result = bridge_reset
    lines, channel = cut_block(drain_lines(result))
    port = max(range(4), key=lambda p: len(result.captures[p]) if p >> 1 == channel else -1)

    # A record lost from a later block of the same channel is still missed
    bad = copy.deepcopy(result)
    del bad.captures[port][-3]
    bad_lines, _ = cut_block(drain_lines(bad))
    run = str(root / "reset_missing")
    write_lines(bad, run, bad_lines)
    assert "capture missing" in kinds(check.check(str(root / "case"), run))

    # A marker whose count disagrees with the log is refused
    lines = [re.sub(r"^reset (\d+) (\d+) (\d+)$", lambda m: "reset %s %d %d" % (m[1], int(m[2]) + 1, int(m[3])),
                    line) for line in lines]
    run = str(root / "reset_count")
    write_lines(result, run, lines)
    assert "drain packet" in kinds(check.check(str(root / "case"), run))
    with open(os.path.join(run, "host_out.txt"), "a") as handle:
        handle.write("reset 5 0 0 2400\n")
    assert check.main([str(root / "case"), run]) == 2
