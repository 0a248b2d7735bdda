from tgen_model import cases, check, formats
from tgen_model.case import Case, Phase, write_case
from tgen_model.flows import Session
from tgen_model.frames import ACK, PSH, SYN, parse_frame
from tgen_model.predict import FAULT_LEARN_WITHOUT_SYN, MASK32, Simulator, build_frame, translate
from test_model_check import fault_run, kinds, write_run

MS_PS = 1_000_000_000
US_PS = 1_000_000
BYTES_PER_US = 125
SERVER = (0, 1234, 8, 1)


def run(case, faults=(), arrivals=()):
    """The model on a case, with extra frames that the DUT sends to port 0 on its own (time in ps, frame)."""
    first = case.first
    simulator = Simulator(first.ports, first.client_port_base, first.timeout_ms, first.read_ahead, case.dut,
                          faults)
    for time, frame in arrivals:
        simulator.at(time, simulator.arrive, 0, frame)
    return simulator.run([(case.phases[0].record(), 0, None)])


def client_records(case):
    return [e for e in case.phases[0].record().ports[0] if e.record.type == formats.TYPE_TCP]


def checked(tmp_path, result, name):
    write_run(str(tmp_path / name), result)
    return check.check(str(tmp_path / "case"), str(tmp_path / name))


# Based path: the flow-start record of the direction was decided before anything of it came back

def test_lost_syn_ack_leaves_the_client_waiting_until_the_timeout():
    case = cases.build("lost_syn_ack")
    result = run(case)
    syn, *waiting = client_records(case)
    assert SERVER not in result.offsets and result.offsets[SERVER[:3] + (0,)] == 0
    assert result.outcomes[syn.id].start_ps is not None
    for entry in waiting:
        assert result.outcomes[entry.id].start_ps is None and result.outcomes[entry.id].discarded
    assert result.closed == {SERVER[:3]: (formats.REPORT_TIMED_OUT, 0, MS_PS)}

    # The server's FIN came back first, and under the old rule it teaches offset 1 and releases them all
    fin = [f for f in result.pins if f.direction == "rx" and f.port == 0][0]
    assert parse_frame(fin.data).seq == 0xF694FFAA
    wrong = run(case, (FAULT_LEARN_WITHOUT_SYN,))
    assert wrong.offsets[SERVER] == 1 and wrong.closed == {}
    assert all(wrong.outcomes[e.id].ack_add == 1 for e in waiting)


def test_checker_catches_the_old_rule_on_lost_syn_ack(tmp_path):
    case = cases.build("lost_syn_ack")
    good = write_case(case, str(tmp_path / "case"))
    assert checked(tmp_path, good, "good") == []

    fault_run(case, (FAULT_LEARN_WITHOUT_SYN,), str(tmp_path / "bad"))
    found = check.check(str(tmp_path / "case"), str(tmp_path / "bad"))
    assert kinds(found) == {"acknowledgment", "gating", "claim"}
    for kind, text in (("acknowledgment", "left before the opposite offset was learned"),
                       ("gating", "but its peer never came back")):
        messages = [v.message for v in found if v.kind == kind]
        assert len(messages) == 4 and all(text in m for m in messages)
        assert all(any(entry.id in m for m in messages) for entry in client_records(case)[1:])
    assert [v.message for v in found if v.kind == "claim"] == [
        "pair 0 flow 1234 generation 8 should be reported timed out once, but was reported never"]


def test_late_syn_teaches_after_a_segment_that_overtook_it(tmp_path):
    # The DUT holds the SYN-ACK for 20 us instead of dropping it, so the server's FIN overtakes it
    case = cases.build("lost_syn_ack")
    case.dut.drops.clear()
    case.dut.holds[(0, 1, 0)] = 20_000
    case.name = "late_syn_ack"
    case.claims = {"complete": True}
    good = write_case(case, str(tmp_path / "case"))
    arrivals = [f for f in good.pins if f.direction == "rx" and f.port == 0]
    assert [parse_frame(f.data).flags & SYN for f in arrivals] == [0, SYN]
    synack = arrivals[1]

    # The model learns offset 0 from the SYN-ACK and stamps the client's records with its arrival
    assert good.offsets[SERVER] == 0 and good.closed == {}
    for entry in client_records(case)[1:]:
        outcome = good.outcomes[entry.id]
        assert outcome.ack_add == 0 and outcome.start_ps > synack.last_ps
    assert good.outcomes["p0r1"].stamp_ps == synack.last_ps

    # The checker takes the same offset and progress. Under the old rule the FIN releases every record
    # with offset 1, ahead of the SYN-ACK.
    assert checked(tmp_path, good, "good") == []
    fault_run(case, (FAULT_LEARN_WITHOUT_SYN,), str(tmp_path / "bad"))
    found = check.check(str(tmp_path / "case"), str(tmp_path / "bad"))
    assert kinds(found) == {"acknowledgment", "gating"} and len(found) == 8
    assert all("left before the opposite offset was learned" in v.message for v in found
               if v.kind == "acknowledgment")
    assert all("before its peer's last byte at %d ps" % synack.last_ps in v.message for v in found
               if v.kind == "gating")


# Pending path: the DUT answers for the server before the server's flow-start record has been read

SHIFT = 0x01000000


def answered_ahead():
    """Raw frames ahead of the server's records hold port 1's reader back, so its SYN-ACK record is read
    well after the start. The DUT drops the SYN-ACK that the appliance sends."""
    session = Session(seed=3, read_ahead=4)
    for n in range(40):
        session.raw(1, BYTES_PER_US + 84 * n, "udp", 64)
    flow = session.flow(0, 77, server_port=80, timestamps=False)
    syn = flow.send(0, SYN, at=30 * BYTES_PER_US, options=b"")
    synack = flow.send(1, SYN | ACK, peer=syn, delay=40, options=b"")
    flow.send(0, ACK, peer=synack, delay=40)
    data = flow.send(1, ACK | PSH, payload=100, delay=12)
    case = Case("answered_ahead", "the DUT answers for the server ahead of its SYN-ACK record", 3, [Phase(session)])
    case.phases[0].record()
    cases._drop(case, synack.entry.id)
    frames = [translate(build_frame(s.entry.record, None, session.ports[1]), SHIFT, 0) for s in (data, synack)]
    return case, synack, frames


def test_pending_direction_keeps_only_a_syn(tmp_path):
    case, synack, (data, syn_ack) = answered_ahead()
    write_case(case, str(tmp_path / "case"))
    key = (0, 77, 0, 1)
    ack = client_records(case)[1]

    # A data segment at 1 us, then the SYN-ACK at 3 us, both ahead of the server's flow-start record
    arrivals = [(1 * US_PS, data), (3 * US_PS, syn_ack)]
    good = run(case, arrivals=arrivals)
    assert good.outcomes[synack.entry.id].read_ps > 5 * US_PS
    assert good.offsets[key] == SHIFT and good.outcomes[ack.id].ack_add == SHIFT
    assert good.closed == {}
    assert checked(tmp_path, good, "good") == []

    # Under the old rule the data segment is kept, so the client's ACK adds one more than the DUT's shift
    wrong = run(case, (FAULT_LEARN_WITHOUT_SYN,), arrivals)
    assert wrong.offsets[key] == (SHIFT + 1) & MASK32
    found = checked(tmp_path, wrong, "wrong")
    assert [v.kind for v in found] == ["acknowledgment"]
    assert "adds 01000001 to the recorded acknowledgment, learned offset is 01000000" in found[0].message


def test_pending_direction_without_a_syn_is_never_learned(tmp_path):
    case, synack, (data, _) = answered_ahead()
    write_case(case, str(tmp_path / "case"))
    key = (0, 77, 0, 1)
    ack = client_records(case)[1]

    # Only the data segment comes, so the client's ACK waits until the timeout
    good = run(case, arrivals=[(1 * US_PS, data)])
    assert key not in good.offsets
    assert good.outcomes[ack.id].start_ps is None
    assert good.closed == {(0, 77, 0): (formats.REPORT_TIMED_OUT, 0, MS_PS)}
    assert checked(tmp_path, good, "good") == []

    wrong = run(case, (FAULT_LEARN_WITHOUT_SYN,), [(1 * US_PS, data)])
    assert wrong.offsets[key] == (SHIFT + 1) & MASK32 and wrong.closed == {}
    found = checked(tmp_path, wrong, "wrong")
    assert kinds(found) == {"acknowledgment", "gating"}
    assert all(ack.id in v.message for v in found)
