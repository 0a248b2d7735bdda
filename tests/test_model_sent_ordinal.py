from tgen_model.flows import Session
from tgen_model.frames import ACK, FIN, PSH, SYN
from tgen_model.predict import FAULT_SENT_ACK_ANY, FAULT_SENT_EVERY_REPEAT, DutConfig, Simulator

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


def retransmission_flow(retransmit_ms, ack_ms, timeout_ms):
    """Awaited kinds: D, its retransmission D' and the pure ACK W carry one acknowledgment, and S awaits W."""
    session = Session(seed=5, timeout_ms=timeout_ms)
    flow = session.flow(0, 78, server_port=80, timestamps=False)
    syn = flow.send(0, SYN, at=100)
    synack = flow.send(1, SYN | ACK, peer=syn, delay=20)
    data = flow.send(0, ACK | PSH, payload=100, peer=synack, delay=20)
    again = flow.send(0, ACK | PSH, payload=100, delay=retransmit_ms * 1000 * US, seq=data.seq)
    update = flow.send(0, ACK, delay=ack_ms * 1000 * US)
    reply = flow.send(1, ACK | PSH, payload=200, peer=update, delay=30 * US)
    fin = flow.send(0, FIN | ACK, peer=reply, delay=20)
    flow.send(1, FIN | ACK, peer=fin, delay=20)
    assert (again.seq, again.ack) == (data.seq, data.ack) and update.ack == data.ack and reply.ordinal == 2
    return session, [syn, synack, data, again, update, reply, fin], again, update, reply


def run(session, faults=(), limit_ms=400):
    simulator = Simulator(session.ports, session.client_port_base, session.timeout_ms, session.read_ahead,
                          DutConfig(), faults)
    return simulator.run([(session.record(), 0, None)], limit_ms * MS_PS)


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


# Occurrences of an acknowledgment

def opened_flow(seed, index):
    """A flow after its handshake, and the client's first data segment."""
    session = Session(seed=seed)
    flow = session.flow(0, index, server_port=80, timestamps=False)
    syn = flow.send(0, SYN, at=100)
    synack = flow.send(1, SYN | ACK, peer=syn, delay=20)
    return flow, flow.send(0, ACK | PSH, payload=100, peer=synack, delay=20)


def test_pure_ack_after_a_retransmission_is_the_second_occurrence():
    flow, data = opened_flow(5, 78)
    again = flow.send(0, ACK | PSH, payload=100, delay=25 * US, seq=data.seq)
    update = flow.send(0, ACK, delay=25 * US)
    assert (again.seq, again.ack, again.seq_end) == (data.seq, data.ack, data.seq_end)
    assert update.ack == data.ack and update.seq == data.seq_end
    assert [flow.ordinal_of(segment) for segment in (data, again, update)] == [1, 1, 2]
    reply = flow.send(1, ACK | PSH, payload=200, peer=update, delay=30 * US)
    assert reply.ordinal == 2


def test_pure_ack_repeat_and_new_data_count_but_a_retransmitted_fin_does_not():
    flow, data = opened_flow(6, 79)
    repeat = flow.send(0, ACK, delay=20)
    more = flow.send(0, ACK | PSH, payload=300, delay=20)
    fin = flow.send(0, FIN | ACK, delay=20)
    again = flow.send(0, FIN | ACK, delay=25 * US, seq=fin.seq)
    final = flow.send(0, ACK, delay=20)
    segments = [data, repeat, more, fin, again, final]
    assert len({segment.ack for segment in segments}) == 1
    assert repeat.seq == repeat.seq_end and more.seq == data.seq_end
    assert (again.seq, again.seq_end) == (fin.seq, fin.seq_end)
    assert [flow.ordinal_of(segment) for segment in segments] == [1, 2, 3, 4, 4, 5]

    # A record of the other end that waits for the segment after the retransmitted FIN awaits the fifth
    answer = flow.send(1, ACK, peer=final, delay=20)
    assert answer.ordinal == 5


def test_pure_ack_200_ms_after_a_retransmission_under_a_shorter_timeout():
    # The retransmission follows D by 200 ms and W follows it by another 200 ms, so the run ends only after
    # about 400 ms
    session, segments, again, update, reply = retransmission_flow(200, 200, 199)
    result = run(session, limit_ms=500)
    assert result.closed == {}
    for segment in segments:
        assert result.outcomes[segment.entry.id].start_ps is not None
    assert result.outcomes[update.entry.id].start_ps > result.outcomes[again.entry.id].start_ps + 200 * MS_PS
    assert result.outcomes[reply.entry.id].start_ps > result.outcomes[update.entry.id].start_ps + 30 * MS_PS // 1000


def test_retransmission_counted_on_the_sent_side_closes_the_flow():
    session, segments, again, update, reply = retransmission_flow(200, 200, 199)
    result = run(session, (FAULT_SENT_EVERY_REPEAT,), limit_ms=500)
    assert list(result.closed) == [(0, 78, 0)]
    closed_ps = result.closed[(0, 78, 0)][2]
    assert closed_ps < result.outcomes[update.entry.id].start_ps
    assert result.outcomes[reply.entry.id].start_ps is None
