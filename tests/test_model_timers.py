import copy

from tgen_model import check, formats
from tgen_model.case import run_model
from tgen_model.cases import eviction_slots, read_ahead_one
from tgen_model.flows import Session, default_ports
from tgen_model.frames import ACK, NOP, PSH, parse_frame
from tgen_model.predict import DutConfig, build_frame, sent_length, simulate, Simulator, SLOTS
from tgen_model.selftest import model_run

from test_model_check import kinds, write_run


def test_frame_is_never_shorter_than_its_headers():
    ports = default_ports()
    ports[1].vlan = True
    session = Session(seed=3, ports=ports)
    flow = session.flow(0, 7, timestamps=False)
    short = flow.send(0, ACK, at=100, options=NOP * 12, recorded_length=64)
    tagged = flow.send(1, ACK, at=100, options=NOP * 8, recorded_length=64)
    recording = session.record()
    for segment, port, expect in ((short, 0, 70), (tagged, 1, 70)):
        record = segment.entry.record
        assert record.length == 64
        assert sent_length(record, ports[port]) == expect
        frame = build_frame(record, None, ports[port])
        assert len(frame) == expect and parse_frame(frame).fcs_ok


def test_order_gap_counts_from_the_frame_sent():
    session = Session(seed=3)
    flow = session.flow(0, 7, timestamps=False)
    flow.send(0, ACK, at=100, options=NOP * 12, recorded_length=64)
    data = flow.send(0, ACK | PSH, payload=100, delay=18)
    recording = session.record()
    result = simulate([(recording, 0, None)], session.ports, session.client_port_base, 1, 96, DutConfig())
    ack_frame = [f for f in result.pins if f.direction == "tx" and f.port == 0][0]
    outcome = result.outcomes[data.entry.id]
    assert len(ack_frame.data) == 70 and outcome.path == "order"
    assert outcome.start_ps == ack_frame.last_ps + 19 * 8000


def test_read_ahead_limit_is_taken_between_its_floor_and_the_slots():
    for written, taken in ((0, 2), (1, 2), (2, 2), (96, 96), (300, SLOTS)):
        assert Simulator(default_ports(), (0x8000, 0x4000), 1, written, DutConfig()).read_ahead == taken


def test_extensions_leave_under_a_limit_written_as_1():
    result = run_model(read_ahead_one())
    assert all(o.start_ps is not None for o in result.outcomes.values() if o.path != "end")


def test_eviction_lists_flows_when_their_timers_start():
    # Evictions take the oldest flows from the time port 1 runs short, long before the first sweep pass
    case = eviction_slots()
    result = run_model(case)
    evicted = sorted((closed[2], key[1]) for key, closed in result.closed.items()
                     if closed[0] == formats.REPORT_EVICTED)
    assert len(evicted) >= 16
    assert [index for _, index in evicted] == list(range(1100, 1100 + len(evicted)))
    assert evicted[-1][0] < 300_000_000


def test_order_gap_rule_catches_a_short_gap(tmp_path):
    case, result = model_run("order_gap_sent", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # The data segment behind the ACK one byte time early
    bad = copy.deepcopy(result)
    entry_id = [e for e in case.phases[0].record().ports[0] if e.record.gap == 16][0].id
    start = result.outcomes[entry_id].start_ps
    frame = [f for f in bad.pins if f.direction == "tx" and f.port == 0 and f.first_ps == start][0]
    frame.first_ps -= 8000
    frame.last_ps -= 8000
    write_run(str(tmp_path / "bad"), bad)
    found = check.check(str(tmp_path / "case"), str(tmp_path / "bad"))
    assert "ungated gap" in kinds(found)


def test_eviction_time_claim_is_checked(tmp_path):
    case, result = model_run("eviction_slots", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good")) == []

    # Evictions reported at the first sweep pass instead
    late = copy.deepcopy(result)
    for number, (time, report) in enumerate(late.reports):
        if report.kind == formats.REPORT_EVICTED:
            report.timestamp = (1_050_000_000 + number * 200_000) // 8000
            late.reports[number] = (1_050_000_000 + number * 200_000, report)
    late.reports.sort(key=lambda item: item[0])
    write_run(str(tmp_path / "late"), late)
    found = check.check(str(tmp_path / "case"), str(tmp_path / "late"))
    assert any(v.kind == "claim" and "claimed by" in v.message for v in found)

    # No eviction at all falls short of the claimed number
    none = copy.deepcopy(result)
    none.reports = [item for item in none.reports if item[1].kind != formats.REPORT_EVICTED]
    write_run(str(tmp_path / "none"), none)
    found = check.check(str(tmp_path / "case"), str(tmp_path / "none"))
    assert any(v.kind == "claim" and "reported evicted" in v.message for v in found)
