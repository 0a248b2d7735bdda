from tgen_model import cases, predict
from tgen_model.case import run_model
from tgen_model.flows import Session
from tgen_model.frames import ACK, PSH
from tgen_model.predict import BYTE_PS, SWEEP_PS, DutConfig, Simulator, receive_boundary, tick_at_or_after

MS_PS = 1_000_000_000


def pass_times(phases, monkeypatch):
    times = []
    original = Simulator.sweep

    def sweep(self, now, epoch):
        if epoch == self.sweep_epoch:
            times.append(now)
        original(self, now, epoch)

    monkeypatch.setattr(Simulator, "sweep", sweep)
    session = Session(seed=3, timeout_ms=2)
    simulator = Simulator(session.ports, session.client_port_base, session.timeout_ms, session.read_ahead,
                          DutConfig())
    simulator.run(phases)
    return times


def test_sweep_passes_count_from_the_start_of_replay(monkeypatch):
    recording = Session(seed=3).record()
    times = pass_times([(recording, 50_000_000, None)], monkeypatch)
    assert times[:3] == [50_000_000 + n * SWEEP_PS for n in (1, 2, 3)]


def test_a_new_session_restarts_the_passes(monkeypatch):
    first = Session(seed=3).record()
    start = 1_300_000_000
    times = pass_times([(first, 50_000_000, 700_000_000), (first, start, None)], monkeypatch)
    assert times[0] == 50_000_000 + SWEEP_PS
    after = [t for t in times if t > 50_000_000 + SWEEP_PS]
    assert after[:2] == [start + SWEEP_PS, start + 2 * SWEEP_PS]


def test_receive_boundaries_and_stamps():
    assert tick_at_or_after(8000) == 8000 and tick_at_or_after(8001) == 16000
    assert receive_boundary(8000) == 12000 and receive_boundary(12000) == 12000
    assert receive_boundary(12001) == 20000


def test_release_leaves_at_the_tick_after_its_stamp_and_gap():
    session = Session(seed=5)
    flow = session.flow(0, 12, timestamps=False)
    data = flow.send(0, ACK | PSH, payload=100, at=200)
    answer = flow.send(1, ACK | PSH, payload=100, peer=data, delay=40)
    recording = session.record()
    result = predict.simulate([(recording, 20_000_000, None)], session.ports, session.client_port_base, 1, 96,
                              DutConfig(latency={(0, 0): 2000}))
    arrival = [f for f in result.pins if f.direction == "rx" and f.port == 1][0]
    assert arrival.first_ps % BYTE_PS == BYTE_PS // 2
    start = result.outcomes[answer.entry.id].start_ps
    assert start == tick_at_or_after(arrival.last_ps) + (answer.entry.record.gap + 1) * BYTE_PS
    assert start % BYTE_PS == 0


def test_latency_sweep_recording_answers_every_segment_once():
    case = cases.dut_latency_sweep()
    recording = case.phases[0].record()
    for pair in (0, 1):
        even, odd = recording.ports[2 * pair], recording.ports[2 * pair + 1]
        assert len(even) == len(odd)
        assert not any(entry.record.gated for entry in even if entry.segment is not None)
        assert all(entry.record.gated for entry in odd if entry.segment is not None)
    assert case.dut.latency_ns(0, 0) < 680_000 + 2000 < case.dut.latency_ns(1, 0)


def test_eviction_rate_evicts_at_the_first_pass_in_the_model():
    case = cases.eviction_rate()
    result = run_model(case)
    times = [time for kind, port, time in result.closed.values()]
    assert len(times) == 24
    assert all(MS_PS < time < MS_PS + 2 * 2048 * predict.SWEEP_STEP_PS for time in times)
