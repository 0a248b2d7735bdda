import copy

from tgen_model import check, formats
from tgen_model.case import run_model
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
