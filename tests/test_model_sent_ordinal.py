from tgen_model.flows import Session
from tgen_model.frames import ACK, FIN, PSH, SYN
from tgen_model.predict import FAULT_SENT_ACK_ANY, DutConfig, Simulator

MS_PS = 1_000_000_000
US = 125


def zero_window_flow(window_update_ms, timeout_ms):
    """Awaited kinds: Z and W carry one acknowledgment, W follows Z by window_update_ms, and S awaits W."""
    session = Session(seed=3, timeout_ms=timeout_ms)
    flow = session.flow(0, 77, server_port=80, timestamps=False)
    syn = flow.send(0, SYN, at=100)
    synack = flow.send(1, SYN | ACK, peer=syn, delay=20)
    zero = flow.send(0, ACK, peer=synack, delay=20, window=0)
    update = flow.send(0, ACK, delay=window_update_ms * 1000 * US)
    data = flow.send(1, ACK | PSH, payload=200, peer=update, delay=30 * US)
    fin = flow.send(0, FIN | ACK, peer=data, delay=20)
    flow.send(1, FIN | ACK, peer=fin, delay=20)
    assert zero.ack == update.ack and data.ordinal == 2
    return session, [syn, synack, zero, update, data, fin], update, data


def run(session, faults=()):
    simulator = Simulator(session.ports, session.client_port_base, session.timeout_ms, session.read_ahead,
                          DutConfig(), faults)
    return simulator.run([(session.record(), 0, None)], 400 * MS_PS)


def test_window_update_200_ms_after_the_zero_window_under_a_shorter_timeout():
    # 199 ms is the longest timeout below the gap, and the model's run ends only after a quiet time of the
    # timeout and 3 ms, which a shorter timeout would end before W
    session, segments, update, data = zero_window_flow(200, 199)
    result = run(session)
    assert result.closed == {}
    for segment in segments:
        assert result.outcomes[segment.entry.id].start_ps is not None
    assert result.outcomes[data.entry.id].start_ps > result.outcomes[update.entry.id].start_ps + 30 * MS_PS // 1000


def test_first_occurrence_standing_for_the_second_closes_the_flow():
    session, segments, update, data = zero_window_flow(200, 199)
    result = run(session, (FAULT_SENT_ACK_ANY,))
    assert list(result.closed) == [(0, 77, 0)]
    assert result.outcomes[data.entry.id].start_ps is None
