from tgen_model import formats
from tgen_model.flows import Session
from tgen_model.frames import ACK, FIN, PSH, SYN
from tgen_model.predict import FAULT_WAIT_SENT_ONLY, MASK32, DutConfig, Simulator
from conftest import lost_synack_session

MS_PS = 1_000_000_000
BYTES_PER_US = 125


def simulate(session, recording, dut=None, faults=(), limit_ps=50_000_000_000):
    simulator = Simulator(session.ports, session.client_port_base, session.timeout_ms, session.read_ahead,
                          dut or DutConfig(), faults)
    return simulator, simulator.run([(recording, 0, None)], limit_ps)


def one_sided(session, index, generation=4, data=3, empty_end=None, at=100):
    """A flow captured on its even end only, so the odd port reads just its empty-end marker."""
    flow = session.flow(0, index, generation=generation, empty_end=empty_end)
    syn = flow.send(0, SYN, at=at, options=flow.syn_options(0))
    rest = [flow.send(0, ACK | PSH, payload=100, delay=250) for _ in range(data)]
    rest.append(flow.send(0, FIN | ACK, delay=250))
    return syn, rest


def test_one_sided_flow_times_out_at_the_first_pass():
    session = Session(seed=11)
    syn, rest = one_sided(session, 20)
    recording = session.record()
    marker = recording.ports[1][0]
    assert marker.record.type == formats.TYPE_END and marker.record.last
    _, result = simulate(session, recording)
    assert result.closed[(0, 20, 4)] == (formats.REPORT_TIMED_OUT, 0, MS_PS)
    assert result.outcomes[syn.entry.id].start_ps is not None
    for segment in rest:
        outcome = result.outcomes[segment.entry.id]
        assert outcome.start_ps is None and outcome.discarded


def test_ack_heads_keep_counting_as_read_ahead_while_they_wait():
    session = Session(seed=11)
    one_sided(session, 20)
    recording = session.record()
    simulator, _ = simulate(session, recording, limit_ps=MS_PS // 2)
    flow = simulator.flows[0][20]
    assert simulator.head_waits(flow, 0) and flow.dirs[1].done
    assert simulator.port_state[0]["ahead"] == 4


def test_the_rule_before_the_other_end_counted_never_closes_it():
    session = Session(seed=11)
    one_sided(session, 20)
    recording = session.record()
    _, result = simulate(session, recording, faults=(FAULT_WAIT_SENT_ONLY,))
    assert result.closed == {}


def test_timer_starts_when_the_marker_is_taken():
    session = Session(seed=11)

    # Raw frames ahead of the marker hold port 1's reader back, so the marker is read after the first pass
    for n in range(800):
        session.raw(1, BYTES_PER_US * (1 + 2 * n), "udp", 64)
    one_sided(session, 20, empty_end=BYTES_PER_US * 1500)
    recording = session.record()
    marker = [e for e in recording.ports[1] if e.record.type == formats.TYPE_END][0]
    _, result = simulate(session, recording)
    assert MS_PS < result.outcomes[marker.id].decided_ps < 2 * MS_PS
    assert result.closed[(0, 20, 4)] == (formats.REPORT_TIMED_OUT, 0, 2 * MS_PS)


def test_ack_head_decided_after_the_marker_joins_the_eviction_list():
    session = Session(seed=11, read_ahead=2)

    # The SYN has been reported long before the data segment is decided behind the raw frames
    flow = session.flow(0, 20, generation=4)
    flow.send(0, SYN, at=100, options=flow.syn_options(0))
    for n in range(30):
        session.raw(0, 300 + 100 * n, "udp", 64)
    data = flow.send(0, ACK | PSH, payload=100, delay=3600)
    recording = session.record()
    simulator, result = simulate(session, recording, limit_ps=MS_PS // 2)
    assert result.outcomes[data.entry.id].path == "learn"
    assert simulator.flows[0][20].running[0]
    assert list(simulator.port_state[0]["evict_list"]) == [(20, 4)]


def test_gated_head_times_out_once_the_other_end_is_done():
    session = Session(seed=11)
    flow = session.flow(0, 30)
    syn, synack, final = flow.handshake(at=100)
    data = flow.send(0, ACK | PSH, payload=100, peer=synack, delay=250)
    recording = session.record()

    # The data record waits for sequence progress that the odd end never sends, and the SYN-ACK is its last
    data.entry.record.awaited = (synack.seq_end + 1000) & MASK32
    simulator, result = simulate(session, recording, limit_ps=MS_PS // 2)
    assert simulator.flows[0][30].dirs[1].done and simulator.head_waits(simulator.flows[0][30], 0)
    assert simulator.port_state[0]["ahead"] == 0

    _, result = simulate(session, recording)
    assert result.closed[(0, 30, 0)] == (formats.REPORT_TIMED_OUT, 0, MS_PS)
    assert result.outcomes[final.entry.id].start_ps is not None
    assert result.outcomes[data.entry.id].start_ps is None

    _, result = simulate(session, recording, faults=(FAULT_WAIT_SENT_ONLY,))
    assert result.closed == {}


def test_ack_head_times_out_once_the_opposite_direction_has_sent():
    session, data = lost_synack_session()
    recording = session.record()

    # The DUT loses the SYN-ACK, so the even end never learns the odd end's offset, and the odd end is not done
    for faults in ((), (FAULT_WAIT_SENT_ONLY,)):
        simulator, result = simulate(session, recording, DutConfig(drops={(0, 1, 0)}), faults)
        assert result.closed[(0, 40, 0)] == (formats.REPORT_TIMED_OUT, 0, MS_PS)
        assert result.outcomes[data.entry.id].start_ps is None and result.outcomes[data.entry.id].discarded
