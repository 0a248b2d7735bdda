"""Directed cases. Each function takes a seed and returns a Case."""

import random

from . import formats, regs
from .case import Case, Phase, MS, US, run_model
from .flows import Session, default_ports
from .frames import ACK, FIN, NOP, PSH, SYN, frame_span_bytes, option_mss
from .predict import DutConfig

BYTES_PER_US = 125


def _us(value):
    return int(value * BYTES_PER_US)


def _web(flow, at, request=120, response=(400, 300), think=30):
    """Handshake, one request, a short response, client teardown."""
    syn, synack, final = flow.handshake(at=_us(at))
    req = flow.request(request, delay=think)
    reply = flow.burst(flow.client_end ^ 1, list(response), peer=req, delay=_us(3))
    ack = flow.ack(flow.client_end, reply[-1], delay=40)
    flow.teardown(ack, delay=_us(1))
    return reply


def _tx_index(result, entry_id):
    """Index of a record's frame among the frames its port sent, by the model's order."""
    port = result.outcomes[entry_id].port
    sent = sorted((o.start_ps, o.entry_id) for o in result.outcomes.values()
                  if o.port == port and o.start_ps is not None and not o.discarded)
    return [e for _, e in sent].index(entry_id)


def _model(case):
    return run_model(case)


def smoke(seed=1):
    session = Session(seed=seed)

    # Pair A: a web flow with SYN options and a mid-connection flow
    web = session.flow(0, 1, server_port=80)
    _web(web, at=2, request=90, response=(300, 200))
    mid = session.flow(0, 2, server_port=5001)
    first = mid.send(0, ACK | PSH, payload=60, at=_us(4))
    second = mid.send(1, ACK | PSH, payload=40, peer=first, delay=_us(2))
    third = mid.send(0, ACK, payload=0, peer=second, delay=40)
    mid.send(1, ACK | PSH, payload=80, delay=_us(5))
    session.raw(0, _us(1), "udp", 64)
    session.raw(1, _us(6), "arp", 64)

    # Pair B: client on the odd port, plus a second short flow
    web_b = session.flow(1, 3, client_end=1, server_port=443)
    _web(web_b, at=3, request=150, response=(200,))
    short = session.flow(1, 4, server_port=8080, timestamps=False, offload=True)
    _web(short, at=10, request=64, response=(128, 128, 64))
    session.raw(2, _us(12), "other", 80)

    dut = DutConfig(latency={(0, 0): 1500, (0, 1): 1500, (1, 0): 2500, (1, 1): 2000},
                    seqdelta={(1, 1): 0x89ABCDEF, (1, 0): 0xFFFFFF00},
                    ppm={0: 50, 1: -50, 2: 100, 3: -100})
    case = Case("smoke", "short mixed case on both pairs with one drop, a translation and drifting clocks",
                seed, [Phase(session)], dut=dut, run_ns=400 * US, records_per_block=8)

    # Drop the last frame that port 0 sends, a final ACK that nothing waits for.
    result = _model(case)
    sent = sorted((o.start_ps, o.entry_id) for o in result.outcomes.values()
                  if o.port == 0 and o.start_ps is not None and not o.discarded)
    dut.drops.add((0, 0, len(sent) - 1))
    return case


def _drop(case, entry_id):
    """Adds a DUT drop of the frame that carries a record, by the model's transmit order."""
    result = _model(case)
    port = result.outcomes[entry_id].port
    case.dut.drops.add((port >> 1, port & 1, _tx_index(result, entry_id)))


def _abort_window(case, ports, start_ns, stop_ns, link=False):
    """Marks flows with frames near a window as allowed to abort, and the window itself."""
    result = _model(case)
    margin = 20 * US
    for port in ports:
        case.windows.append({"port": port, "from_ns": start_ns - margin, "to_ns": stop_ns + margin, "link": link})
    low, high = (start_ns - 2 * margin) * 1000, (stop_ns + 2 * margin) * 1000
    pairs = {p >> 1 for p in ports}
    for number, phase in enumerate(case.phases):
        for flow in phase.session.flows:
            if flow.pair not in pairs:
                continue
            times = [result.outcomes[s.entry.id].start_ps for s in flow.segments
                     if result.outcomes[s.entry.id].start_ps is not None]
            if not times or (min(times) <= high and max(times) >= low):
                case.may_abort.add(flow.key)


def _exchange(flow, at, rounds, request=200, response=(600,), think=_us(2), reply=_us(3)):
    """A no-SYN conversation: each side waits for the other's data."""
    client = flow.client_end
    last = flow.send(client, ACK | PSH, payload=request, at=_us(at))
    for n in range(rounds):
        answer = flow.send(client ^ 1, ACK | PSH, payload=response[0], peer=last, delay=reply)
        for size in response[1:]:
            answer = flow.send(client ^ 1, ACK | PSH, payload=size, delay=12)
        if n + 1 < rounds:
            last = flow.send(client, ACK | PSH, payload=request, peer=answer, delay=think)
    return flow.send(client, ACK, peer=answer, delay=40)


def loop_distance(seed=1):
    session = Session(seed=seed)
    for pair, index, sizes in ((0, 10, (100, 101, 102, 103)), (0, 11, (200, 204, 200, 202)),
                               (1, 12, (64, 65, 66, 67)), (1, 13, (300, 300, 301, 302))):
        flow = session.flow(pair, index, server_port=7000 + index)
        a = flow.send(0, ACK | PSH, payload=sizes[0], at=_us(5))
        b = flow.send(1, ACK | PSH, payload=sizes[0], at=_us(5))
        for n in range(24):
            size = sizes[n % len(sizes)]
            a, b = (flow.send(0, ACK | PSH, payload=size, peer=b, delay=12),
                    flow.send(1, ACK | PSH, payload=sizes[(n + 1) % len(sizes)], peer=a, delay=12))
    # Latencies a gate clock (11.1 ns) apart put the two ends' receive events of one flow 1 to 4 cycles apart.
    dut = DutConfig(latency={(0, 0): 2000, (0, 1): 2011, (1, 0): 2000, (1, 1): 2022})
    return Case("loop_distance", "same-flow engine operations 1, 2 and 3 cycles apart from crossing segments",
                seed, [Phase(session)], dut=dut, run_ns=300 * US)


def release_fg(seed=1):
    session = Session(seed=seed)
    big = session.flow(0, 20, server_port=80)
    big.handshake(at=_us(2))
    request = big.request(200, delay=_us(20))
    big.burst(1, [1448] * 10, peer=request, delay=_us(2))
    small = session.flow(0, 21, server_port=80)
    small.handshake(at=_us(3))
    other = small.request(120, delay=_us(20))
    small.send(1, ACK | PSH, payload=200, peer=other, delay=_us(3))
    for flow in (big, small):
        last = [s for s in flow.segments if s.end == 1][-1]
        flow.teardown(last, delay=_us(5))
    return Case("release_fg", "flow G released while ten back-to-back segments of flow F leave the same port",
                seed, [Phase(session)], run_ns=400 * US)


def _hog(session, port, count, start, spacing):
    for n in range(count):
        session.raw(port, _us(start + n * spacing), "other" if n % 3 else "udp", 64 + (n % 5) * 8)


def unequal_readahead(seed=1):
    session = Session(seed=seed)
    _hog(session, 0, 240, 1, 2.5)
    for n in range(4):
        flow = session.flow(0, 30 + n, server_port=80)
        _web(flow, at=20 + 30 * n)
    reuse = session.flow(0, 35, generation=0, server_port=80)
    _web(reuse, at=15, request=80, response=(200,))
    again = session.flow(0, 35, generation=1, server_port=80)
    _web(again, at=160, request=80, response=(200,))
    for n in range(3):
        _web(session.flow(1, 36 + n, server_port=443), at=30 + 40 * n)
    return Case("unequal_readahead", "port 0 reads far behind port 1, so SYN-ACKs are read long before their SYNs",
                seed, [Phase(session)], run_ns=900 * US)


def index_reuse(seed=1):
    session = Session(seed=seed)
    f0 = session.flow(0, 40, generation=0)
    _web(f0, at=5)
    f1 = session.flow(0, 40, generation=1)
    syn = f1.send(0, SYN, at=_us(60), options=f1.syn_options(0))
    f1.reset(1, peer=syn, delay=40)
    f2 = session.flow(0, 40, generation=2)
    f2.send(0, SYN, at=_us(80), options=f2.syn_options(0))
    f3 = session.flow(0, 40, generation=3)
    _web(f3, at=100)
    for generation, at in ((14, 5), (15, 50), (0, 95)):
        _web(session.flow(1, 41, generation=generation, client_end=1), at=at, response=(300,))
    return Case("index_reuse", "one index reused for several generations, with a reset, an unanswered SYN and "
                "a generation wrap", seed, [Phase(session)], run_ns=400 * US)


def midconnection(seed=1):
    session = Session(seed=seed)
    _exchange(session.flow(0, 45, server_port=22), at=5, rounds=6, request=80, response=(300, 300))
    _exchange(session.flow(0, 46, server_port=22, client_end=1), at=8, rounds=4)
    _web(session.flow(1, 48, server_port=80), at=4)
    _exchange(session.flow(1, 47, server_port=5201), at=6, rounds=5, request=1000, response=(120,))
    # Pair B translates, so its flow without a handshake can make no progress and must time out.
    dut = DutConfig(seqdelta={(1, 0): 0xDEADBEEF, (1, 1): 0xFFFFFFFF})
    return Case("midconnection", "flows recorded without their handshake, one of them through a translating DUT",
                seed, [Phase(session)], dut=dut, run_ns=300 * US)


def late_old_syn(seed=1):
    session = Session(seed=seed)
    old = session.flow(0, 50, generation=0)
    _web(old, at=10)
    new = session.flow(0, 50, generation=1)
    _web(new, at=120)
    _web(session.flow(0, 51), at=30)
    _web(session.flow(1, 52), at=30)
    dut = DutConfig()
    case = Case("late_old_syn", "the DUT holds an old SYN past the timeout, until the index is reused",
                seed, [Phase(session)], dut=dut, run_ns=2 * MS)
    result = _model(case)
    syn_id = old.segments[0].entry.id
    index = _tx_index(result, syn_id)
    dut.holds[(0, 0, index)] = 10 * MS
    result = _model(case)
    reused = result.outcomes[new.segments[0].entry.id].start_ps
    sent = result.outcomes[syn_id].start_ps
    dut.holds[(0, 0, index)] = (reused - sent) // 1000 + 3000
    return case


def _mixed(session, first_index, at, count=4):
    for n in range(count):
        pair = n % 2
        flow = session.flow(pair, first_index + n, client_end=n // 2 % 2, server_port=80)
        _web(flow, at=at + 15 * n, response=(600, 600, 300))


def _reset_case(name, domain, description, seed, relax):
    first = Session(seed=seed)
    _mixed(first, 100, at=5, count=6)
    _hog(first, 1, 40, 2, 5)
    second = Session(seed=seed + 1000)
    _mixed(second, 200, at=5, count=4)
    phases = [Phase(first, abort_ns=60 * US, reset=domain), Phase(second, run_offset_ns=200 * US)]
    relax = dict(relax, reports_any=True, capture_restart=True)
    return Case(name, description, seed, phases, run_ns=450 * US, relax=relax)


def reset_tx(seed=1):
    return _reset_case("reset_tx", "tx", "tx domain reset in mid-traffic, then a new session", seed,
                       {"ts_restarts": 1, "truncated_tx": 1, "capture_complete": False})


def reset_mem(seed=1):
    return _reset_case("reset_mem", "mem", "mem domain reset in mid-traffic, then a new session", seed,
                       {"capture_complete": False})


def reset_gate(seed=1):
    return _reset_case("reset_gate", "gate", "gate domain reset in mid-traffic, then a new session", seed, {})


def reset_host(seed=1):
    session = Session(seed=seed)
    _mixed(session, 110, at=5, count=6)
    _hog(session, 2, 60, 3, 4)
    return Case("reset_host", "bridge and DMA reset in mid-traffic while the replay runs on", seed,
                [Phase(session)], run_ns=450 * US, resets=[(80 * US, "host")])


# The model does not know which segments a receive reset loses, so it cannot extend the run for their
# flows' timeout reports. Those come at the first sweep pass, 1 ms after the start, and the drain engine may
# hold a report up to 1.1 ms more.
RX_RESET_RUN_NS = 2300 * US


def reset_rx0(seed=1):
    session = Session(seed=seed)
    _mixed(session, 120, at=5, count=6)
    case = Case("reset_rx0", "port 0 receive reset in mid-traffic", seed, [Phase(session)],
                run_ns=RX_RESET_RUN_NS, resets=[(80 * US, "rx0")])
    _abort_window(case, [0], 75 * US, 90 * US)
    return case


def fill_fullrate(seed=1):
    session = Session(seed=seed)
    start = 600
    for burst in range(8):
        for port in (0, 1):
            for n in range(64):
                session.raw(port, _us(start + 40 * burst) + n * 84, "other" if n % 2 else "udp", 64)
    for n in range(3):
        _exchange(session.flow(0, 130 + n, server_port=9000), at=start + 5 + 100 * n, rounds=4,
                  request=64, response=(64, 64))
    for n in range(4):
        _web(session.flow(1, 140 + n, server_port=80), at=10 + 200 * n)
    during = []
    for n in range(6):
        during.append("W 000008 %08x" % (0xA5A50000 + n))
        during.append("R 000008 %08x ffffffff" % (0xA5A50000 + n))
    return Case("fill_fullrate", "full-rate fill on pair A with register traffic while pair B replays", seed,
                [Phase(session)], run_ns=1800 * US, late_fill=(0,), during_run=during, records_per_block=256)


def syn_options(seed=1):
    session = Session(seed=seed)
    long_options = session.flow(0, 150, server_port=443)
    syn, synack, final = long_options.handshake(at=_us(5), long_options=True)
    request = long_options.request(300, delay=40)
    reply = long_options.burst(1, [1448, 1448, 500], peer=request, delay=_us(2))
    long_options.teardown(long_options.ack(0, reply[-1]), delay=_us(1))
    _web(session.flow(0, 151, server_port=80), at=8)
    plain = session.flow(1, 152, server_port=80, timestamps=False)
    syn = plain.send(0, SYN, at=_us(6), options=b"")
    synack = plain.send(1, SYN | ACK, peer=syn, delay=40, options=b"")
    final = plain.send(0, ACK, peer=synack, delay=12)
    reply = plain.burst(1, [700], peer=plain.request(100, delay=20), delay=_us(2))
    plain.teardown(plain.ack(0, reply[-1]), delay=_us(1))
    _web(session.flow(1, 153, server_port=80, client_end=1), at=9)
    return Case("syn_options", "byte-exact SYNs with MSS, window scale, SACK-permitted and timestamps",
                seed, [Phase(session)], run_ns=200 * US)


def _sack_options(length, edge):
    """NOPs and a SACK option with as many blocks as fit in length bytes."""
    blocks = min(4, (length - 2) // 8)
    sack = bytes([5, 2 + 8 * blocks]) + b"".join(
        ((edge + 3000 * b) & 0xFFFFFFFF).to_bytes(4, "big") + ((edge + 3000 * b + 1448) & 0xFFFFFFFF).to_bytes(4, "big")
        for b in range(blocks))
    return NOP * (length - len(sack)) + sack


def long_header(seed=1):
    session = Session(seed=seed)

    # SYNs whose extensions leave option bytes behind in both builders
    opening = session.flow(0, 160, server_port=443)
    opening.handshake(at=_us(2), long_options=True)
    request = opening.request(200, delay=40)
    reply = opening.burst(1, [600], peer=request, delay=_us(2))
    opening.teardown(opening.ack(0, reply[-1]), delay=_us(1))

    # Segments with data offsets 9 to 15 and no extension, each port starting in turn
    for step, offset in enumerate(range(9, 16)):
        flow = session.flow(0, 161 + step, server_port=5001, timestamps=False)
        end = step & 1
        options = _sack_options(4 * offset - 20, 0x10000 * offset)
        first = flow.send(end, ACK | PSH, payload=100 + 40 * step, at=_us(10 + 2 * step), options=options)
        flow.send(end ^ 1, ACK, peer=first, delay=_us(1), options=_sack_options(4 * (24 - offset) - 20, offset))
    return Case("long_header", "ACKs with SACK blocks, TCP headers of 36 to 60 bytes without an extension, "
                "sent with zeros from TCP byte 32", seed, [Phase(session)], run_ns=100 * US)


def capture_vlan_ts(seed=1):
    ports = default_ports()
    ports[0].vlan, ports[0].tci = True, 0x0064
    ports[1].vlan, ports[1].tci = True, 0x2065
    ports[2].vlan, ports[2].tci = True, 0xE0C8
    session = Session(seed=seed, ports=ports)
    for n, pair in enumerate((0, 0, 1, 1)):
        flow = session.flow(pair, 160 + n, server_port=80, client_end=n % 2)
        _web(flow, at=5 + 10 * n, response=(1448, 1448, 100))
    session.raw(0, _us(2), "udp", 1518)
    session.raw(3, _us(3), "arp", 64)
    return Case("capture_vlan_ts", "tagged frames with the timestamp option, captured from the IPv4 header",
                seed, [Phase(session)], run_ns=300 * US)


def readahead_future_gated(seed=1):
    session = Session(seed=seed, read_ahead=16)
    for n in range(40):
        flow = session.flow(0, 170 + n, server_port=6000)
        _exchange(flow, at=5 + 20 * n, rounds=3, request=100, response=(150,), reply=_us(30))
    _hog(session, 1, 80, 1, 9)
    return Case("readahead_future_gated", "gated records read far ahead of their peers, with a short read-ahead "
                "limit", seed, [Phase(session)], run_ns=1200 * US)


def slow_responses_17(seed=1):
    session = Session(seed=seed)
    for n in range(17):
        flow = session.flow(1, 220 + n, server_port=8080)
        request = flow.send(0, ACK | PSH, payload=20, at=_us(20) + n * 84)
        gap = _us(150) - (n % 2) * 84
        flow.send(1, ACK | PSH, payload=100, peer=request, delay=gap)
    _web(session.flow(0, 240), at=10)
    return Case("slow_responses_17", "seventeen satisfied records waiting at once for slow recorded responses",
                seed, [Phase(session)], run_ns=400 * US)


def dropped_peer(seed=1):
    session = Session(seed=seed)
    data = session.flow(0, 60, server_port=80)
    data.handshake(at=_us(5))
    request = data.request(100, delay=40)
    reply = data.burst(1, [1000, 1000, 1000], peer=request, delay=_us(2))
    data.ack(0, reply[1])
    data.ack(0, reply[2])
    bulk = session.flow(0, 61, server_port=5001)
    bulk.handshake(at=_us(8))
    start = bulk.request(50, delay=40)
    sent, gate = bulk.bulk(1, start, 12, size=1000, window=4)
    bulk.teardown(gate, delay=_us(3))
    healthy = [session.flow(0, 62), session.flow(1, 63), session.flow(1, 64, client_end=1)]
    for n, flow in enumerate(healthy):
        _web(flow, at=6 + 20 * n)
    case = Case("dropped_peer", "the DUT drops a data segment and a pure ACK that gated segments wait for",
                seed, [Phase(session)], run_ns=2 * MS)
    case.phases[0].record()
    _drop(case, reply[0].entry.id)
    first_window_ack = [s for s in bulk.segments if s.end == 0 and s.peer is sent[3]][0]
    _drop(case, first_window_ack.entry.id)
    return case


def generation_unread_end(seed=1):
    session = Session(seed=seed)
    _hog(session, 1, 240, 1, 2)
    old = session.flow(0, 70, generation=0, empty_end=_us(450))
    old.send(0, SYN, at=_us(10), options=old.syn_options(0))
    new = session.flow(0, 70, generation=1)
    _web(new, at=500)
    _web(session.flow(0, 71), at=20)
    _web(session.flow(1, 72), at=20)
    return Case("generation_unread_end", "a new generation waits for the unread empty-end marker of the old one",
                seed, [Phase(session)], run_ns=900 * US)


def midconnection_delayed_ack(seed=1):
    session = Session(seed=seed)
    for pair, index in ((0, 80), (1, 81)):
        flow = session.flow(pair, index, server_port=3306)
        first = flow.send(0, ACK | PSH, payload=500, at=_us(5))
        second = flow.send(0, ACK | PSH, payload=500, delay=12)
        delayed = flow.send(1, ACK, peer=second, delay=_us(10))
        answer = flow.send(1, ACK | PSH, payload=300, delay=_us(1))
        flow.send(0, ACK, peer=answer, delay=40)
    return Case("midconnection_delayed_ack", "no-SYN flows whose first reply is a delayed ACK of the second segment",
                seed, [Phase(session)], run_ns=150 * US)


def parked_stamps(seed=1):
    session = Session(seed=seed)
    for n, pair in enumerate((0, 0, 1)):
        flow = session.flow(pair, 90 + n, server_port=80)
        flow.handshake(at=_us(5 + 10 * n))
        request = flow.request(100, delay=40)
        first, second = flow.burst(1, [400, 400], peer=request, delay=_us(2))
        flow.ack(0, first, delay=_us(20))
        follow = flow.send(0, ACK | PSH, payload=100, peer=second, delay=12)
        reply = flow.send(1, ACK | PSH, payload=200, peer=follow, delay=_us(1))
        flow.teardown(flow.ack(0, reply), delay=_us(1))
    return Case("parked_stamps", "a parked record behind an unsent head keeps the stamp of its own peer",
                seed, [Phase(session)], run_ns=300 * US)


def link_pull(seed=1):
    session = Session(seed=seed)
    for n in range(12):
        _web(session.flow(n % 2, 250 + n, client_end=n // 2 % 2), at=10 + 110 * n, response=(800, 800))
    dut = DutConfig(cables=[(1, 300 * US, 500 * US)], rxstops=[(2, 800 * US, 950 * US)])
    case = Case("link_pull", "a pulled cable on port 1 and a lost receive clock on port 2", seed,
                [Phase(session)], dut=dut, run_ns=2 * MS)
    _abort_window(case, [1], 300 * US, 500 * US, link=True)
    _abort_window(case, [2], 800 * US, 950 * US, link=True)
    return case


def ack_clocked_bulk(seed=1):
    session = Session(seed=seed)
    for pair, index, client in ((0, 260, 0), (1, 261, 1)):
        flow = session.flow(pair, index, server_port=5001, client_end=client)
        flow.handshake(at=_us(5 + 3 * pair))
        request = flow.request(60, delay=40)
        server = client ^ 1

        # Each pure ACK clocks out the segment four behind it, after a response time that spans three ACKs.
        data = flow.burst(server, [1448] * 4, peer=request, delay=_us(2))
        total = 16
        for n in range(total):
            ack = flow.ack(client, data[n], delay=12)
            if n + 4 < total:
                data.append(flow.send(server, ACK, payload=1448, peer=ack, delay=_us(40)))
        flow.teardown(None, delay=_us(5))
    return Case("ack_clocked_bulk", "an ACK-clocked bulk transfer whose response time is longer than the ACK "
                "spacing, so several released segments wait at once", seed, [Phase(session)], run_ns=400 * US)


def window_update(seed=1):
    session = Session(seed=seed)

    # Pair A: a zero-window ACK, then a window update with the same acknowledgment
    flow = session.flow(0, 270, server_port=8000)
    flow.handshake(at=_us(5))
    request = flow.request(1000, delay=40)
    flow.send(1, ACK, peer=request, delay=40, window=0)
    update = flow.send(1, ACK, delay=_us(20))
    more = flow.send(0, ACK | PSH, payload=1000, peer=update, delay=40)
    reply = flow.send(1, ACK | PSH, payload=300, peer=more, delay=_us(2))
    flow.teardown(flow.ack(0, reply), delay=_us(1))

    # Pair B: three ACKs of one value, the last one awaited
    dup = session.flow(1, 271, server_port=8001)
    dup.handshake(at=_us(6))
    sent = [dup.request(500, delay=40), dup.request(500, delay=12), dup.request(500, delay=12)]
    acks = [dup.send(1, ACK, peer=segment, delay=20, ack=sent[0].seq_end) for segment in sent]
    retry = dup.send(0, ACK | PSH, payload=200, peer=acks[2], delay=_us(4))
    answer = dup.send(1, ACK | PSH, payload=100, peer=retry, delay=_us(1))
    dup.teardown(dup.ack(0, answer), delay=_us(1))
    return Case("window_update", "records gated on the second and third occurrence of one acknowledgment value",
                seed, [Phase(session)], run_ns=300 * US)


def syn_proxy(seed=1):
    session = Session(seed=seed)
    _web(session.flow(0, 280, server_port=443), at=5)
    _web(session.flow(0, 281, server_port=443), at=40, response=(1448, 600))
    _web(session.flow(1, 282, server_port=80), at=6)
    dut = DutConfig(synproxy={(0, 0): 0x5EED0000})
    return Case("syn_proxy", "a SYN proxy on pair A answers the client before the server end has sent anything",
                seed, [Phase(session)], dut=dut, run_ns=300 * US)


# Eviction, reordering and receive resets

def eviction_rate(seed=1):
    session = Session(seed=seed, timeout_ms=2)

    # The DUT drops the SYN of each blocked flow, the first frames of their client ports. Their indices
    # are below the healthy ones, so a sweep lists them first.
    blocked = []
    for n in range(24):
        flow = session.flow(0, 400 + n, server_port=80, client_end=n % 2)
        _web(flow, at=2 + 2.5 * n, response=(200,) * 6)
        blocked.append(flow)
    healthy = []
    for n in range(150):
        flow = session.flow(0, 600 + n, server_port=80, client_end=n % 2)
        _web(flow, at=70 + 10 * n, response=(400, 300))
        healthy.append(flow)
    dut = DutConfig()
    first = [0, 0]
    for flow in blocked:
        dut.drops.add((0, flow.client_end, first[flow.client_end]))
        first[flow.client_end] += 1

    # Parked blocked flows keep both readers short of slots, and the first sweep lists them for eviction
    claims = {"complete": True, "evicted": {"flows": [list(f.key) for f in blocked], "min": 8},
              "on_time": {"flows": [list(f.key) for f in healthy], "late_ps": 20 * US * 1000}}
    return Case("eviction_rate", "blocked flows fill the slots and are evicted while healthy flows keep "
                "their times", seed, [Phase(session)], dut=dut, run_ns=1600 * US, claims=claims)


def eviction_slots(seed=1):
    session = Session(seed=seed, timeout_ms=2)

    # 150 SYNs leave port 0 back to back and the DUT keeps each 0.3 ms. Every SYN-ACK on port 1 carries a
    # header extension, so it takes two slots, and waits for its SYN. Port 1 parks them all and runs out of
    # slots at about 0.1 ms, long before the first sweep pass. Each flow's timer starts when its SYN has left,
    # so the port evicts the oldest flows from then on, one for each further SYN-ACK that it reads.
    count = 150
    flows = []
    for n in range(count):
        flow = session.flow(0, 1100 + n, server_port=80, timestamps=False)
        syn = flow.send(0, SYN, at=_us(2) + 84 * n, options=b"")
        flow.send(1, SYN | ACK, peer=syn, delay=40, options=flow.syn_options(1, long=True))
        flows.append(flow)
    dut = DutConfig(latency={(0, 0): 300_000})
    case = Case("eviction_slots", "a port short of slots evicts the flows whose timers started first, "
                "without waiting for a sweep pass", seed, [Phase(session)], dut=dut, run_ns=800 * US)

    # The claim allows the 40 oldest flows and gives 0.3 ms, well before the first sweep pass at 1 ms.
    result = _model(case)
    evicted = sum(1 for closed in result.closed.values() if closed[0] == 2)
    case.claims = {"evicted": {"flows": [list(f.key) for f in flows[:40]], "min": max(1, evicted - 6),
                               "before_ns": 300 * US}}
    return case


def dut_reorder(seed=1):
    session = Session(seed=seed)

    # Pair A: D1 overtakes D0 in the DUT, and A1 awaits the end of D1
    swapped = session.flow(0, 320, server_port=80)
    syn, synack, final = swapped.handshake(at=_us(5))
    d0 = swapped.send(0, ACK | PSH, payload=100, delay=12)
    d1 = swapped.send(0, ACK | PSH, payload=100, delay=12)
    swapped.send(1, ACK, peer=d1, delay=40)
    _web(session.flow(0, 321, server_port=80), at=8)

    # Pair B: the pure ACK P2 of the second request overtakes P1, the data segment that acknowledges the
    # first. R awaits the end of P1 and N the acknowledgment in P2.
    acks = session.flow(1, 322, server_port=80)
    syn, synack, final = acks.handshake(at=_us(6))
    first = acks.request(100, delay=12)
    second = acks.request(100, delay=12)
    p1 = acks.send(1, ACK | PSH, payload=300, peer=first, delay=40, ack=first.seq_end)
    p2 = acks.send(1, ACK, delay=12, ack=second.seq_end)
    acks.send(0, ACK | PSH, payload=50, peer=p1, delay=40)
    acks.send(0, ACK, peer=p2, delay=12)
    _web(session.flow(1, 323, server_port=80, client_end=1), at=9)

    case = Case("dut_reorder", "the DUT swaps two segments within one direction of a flow on each pair",
                seed, [Phase(session)], run_ns=400 * US, claims={"complete": True},
                relax={"reordered": [list(swapped.key), list(acks.key)]})
    result = _model(case)
    case.dut.holds[(0, 0, _tx_index(result, d0.entry.id))] = 10 * US
    case.dut.holds[(1, 1, _tx_index(result, p1.entry.id))] = 10 * US
    return case


def _reset_rx(port, seed):
    session = Session(seed=seed)
    _mixed(session, 120, at=5, count=6)
    case = Case("reset_rx%d" % port, "port %d receive reset in mid-traffic" % port, seed, [Phase(session)],
                run_ns=RX_RESET_RUN_NS, resets=[(80 * US, "rx%d" % port)])
    _abort_window(case, [port], 75 * US, 90 * US)
    return case


def reset_rx1(seed=1):
    return _reset_rx(1, seed)


def reset_rx2(seed=1):
    return _reset_rx(2, seed)


def reset_rx3(seed=1):
    return _reset_rx(3, seed)


# Link state, a full capture ring and a clk_mem reset in mid-drain

def _stream(session, port, start, stop, rng, sizes=(64, 128), gaps=(12, 40)):
    """Ungated raw frames back to back on one port, each with its own length and recorded gap."""
    at = start
    while at < stop:
        length = rng.randint(*sizes)
        session.raw(port, at, "other" if length % 2 else "udp", length)
        at += frame_span_bytes(length) + 1 + rng.randint(*gaps)


def link_rx_clock(seed=1):
    session = Session(seed=seed)
    rng = random.Random(seed)

    # Pair A: port 0 loses its receive clock for 220 us. Raw frames keep falling due on port 0 every 4 us,
    # none in the few microseconds that the link takes to come back, and flows run only before and after
    # the loss.
    down, up = 300 * US, 520 * US
    for n in range(148):
        at = 13 + 4 * n
        if not up - 4 * US <= at * US <= up + 6 * US:
            session.raw(0, _us(at), "udp", 64 + 8 * (n % 4))
    for n, at in enumerate((10, 60, 150, 540, 600)):
        _web(session.flow(0, 350 + n, client_end=n % 2), at=at)

    # Pair B: a receive reset of port 3 in the middle of port 3's stream. Port 3 receives nothing then,
    # and a flow starts once the tuple table has been cleared.
    _stream(session, 3, _us(5), _us(120), rng)
    _web(session.flow(1, 360, client_end=1), at=150)

    dut = DutConfig(rxstops=[(0, down, up)])
    status = regs.address("tx.status", 0)
    case = Case("link_rx_clock", "a stopped receive clock on port 0 takes its link down, a receive reset of "
                "port 3 leaves its link up", seed, [Phase(session)], dut=dut, run_ns=800 * US,
                resets=[(45 * US, "rx3")],
                script=[(410 * US, ["# link of port 0 while its receive clock is stopped",
                                    "R %06x 00000000 01000000" % status], 0),
                        (700 * US, ["R %06x 00000000" % regs.address("tx.discarded", 3)], 0)])
    case.windows.append({"port": 0, "from_ns": down, "to_ns": up, "link": True})
    case.claims = {
        "complete": True,
        "all_sent": {"ports": [0, 1, 2, 3]},
        "silent": [{"port": 0, "from_ns": down + 1 * US, "to_ns": up - 1 * US}],
        "link_reports": {"ports": [0, 1, 2, 3],
                         "expect": [{"port": 0, "kind": formats.REPORT_LINK_DOWN, "from_ns": down - 2 * US,
                                     "to_ns": down + 20 * US},
                                    {"port": 0, "kind": formats.REPORT_LINK_UP, "from_ns": up - 2 * US,
                                     "to_ns": up + 20 * US}]},
        "status_link": [{"port": 0, "address": status, "up": False}],
    }
    return case


# Capture ring of 2 KB, 31 records
SMALL_CAPTURE_RING = 0x800


def capture_ring_full(seed=1):
    session = Session(seed=seed)

    # The DUT drops the SYN of flow 372, so its SYN-ACK waits on port 1 and the flow times out at the first
    # sweep pass, 1 ms after the start.
    stalled = session.flow(0, 372, server_port=80)
    syn, synack, final = stalled.handshake(at=_us(20))
    _web(session.flow(1, 370), at=40)

    # While the host holds TXE_N high, port 0 sends 230 frames at line rate, more than port 1's ring, the
    # drain path and the capture FIFO can hold, and 20 more once the drain has caught up. The timeout report
    # of flow 372 and the link down report of port 1, whose cable is pulled after the burst and plugged in
    # again after TXE_N has fallen, both meet the full ring.
    hold, burst = 850 * US, 860
    for n in range(230):
        session.raw(0, _us(burst) + 84 * n, "udp" if n % 2 else "other", 64)
    for n in range(20):
        session.raw(0, _us(1150) + 84 * n, "udp", 64)
    _web(session.flow(0, 371), at=1170)
    down, up = 1030 * US, 1120 * US
    dut = DutConfig(cables=[(1, down, up)])
    case = Case("capture_ring_full", "a capture ring of 31 records stays full while the host holds TXE_N high, "
                "so the capture FIFO overflows and the reports wait", seed, [Phase(session)], dut=dut,
                run_ns=1300 * US, capture_sizes={1: SMALL_CAPTURE_RING},
                script=[(hold, ["# host stops taking device packets", "HOLDTXE %d" % (240 * US)], 240 * US)])
    case.phases[0].record()
    _drop(case, syn.entry.id)
    case.windows.append({"port": 1, "from_ns": down, "to_ns": up, "link": True})
    case.claims = {
        "overflow": {"ports": [1], "min": 1},
        "link_reports": {"ports": [0, 1, 2, 3],
                         "expect": [{"port": 1, "kind": formats.REPORT_LINK_DOWN, "from_ns": down - 2 * US,
                                     "to_ns": up},
                                    {"port": 1, "kind": formats.REPORT_LINK_UP, "from_ns": up - 2 * US,
                                     "to_ns": up + 40 * US}]},
    }
    return case


def reset_mem_drain(seed=1):
    first = Session(seed=seed)

    # Raw frames on both ports of pair A make capture blocks of 16 records, and flows on both pairs wait
    # for a response recorded 400 us after the request, so they are open at the reset.
    for port in (0, 1):
        for n in range(70):
            first.raw(port, _us(5 + n) + 40 * port, "udp" if n % 2 else "other", 64)
    waiting = []
    for n, pair in enumerate((0, 0, 0, 1, 1)):
        flow = first.flow(pair, 380 + n, client_end=n % 2)
        flow.handshake(at=_us(6 + 4 * n))
        request = flow.request(100, delay=40)
        flow.send(flow.client_end ^ 1, ACK | PSH, payload=300, peer=request, delay=_us(400))
        waiting.append(flow)
    second = Session(seed=seed + 1000)
    second.raw_count = 1000
    _mixed(second, 390, at=5, count=4)
    for port in (0, 1):
        for n in range(20):
            second.raw(port, _us(10 + 2 * n) + 40 * port, "udp", 64)

    # The host holds TXE_N high so that blocks queue up, and resets clk_mem as soon as the first packet of a
    # block has reached it once TXE_N is low again, with the rest of the drain still on its way.
    abort = 60 * US
    phases = [Phase(first, abort_ns=abort, reset="mem"), Phase(second, run_offset_ns=250 * US)]
    case = Case("reset_mem_drain", "a clk_mem reset between the packets of a capture block, with flows open",
                seed, phases, run_ns=500 * US,
                relax={"reports_any": True, "capture_restart": True, "capture_complete": False},
                script=[(abort - 22 * US, ["# reset clk_mem between two packets of one block",
                                           "HOLDTXE %d" % (16 * US), "WAITDRAIN 0"], 22 * US)])
    result = _model(case)
    open_flows = sorted(key for key, (kind, port, time) in result.closed.items()
                        if kind == formats.REPORT_TIMED_OUT and key in {f.key for f in waiting})
    case.claims = {"complete": True,
                   "reported_ahead": {"flows": [list(k) for k in open_flows], "kind": formats.REPORT_TIMED_OUT,
                                "before_ns": 250 * US}}
    return case


# Pending-queue slots across a clk_tx reset

# An idle port holds 19 slots granted toward its reader and 237 in the free list with the default read-ahead
# limit, from power-up and at the end of every session (gating engine registers, FREE_SLOTS and READ_AHEAD).
# A session abort rebuilds every free list with all 256 slots (clock and reset plan, Session abort), so the
# idle values return once the engine grants again.
IDLE_FREE_SLOTS = 0x00ED00ED
IDLE_READ_AHEAD = 0x00130013

# The soft reset pulse lasts 1.28 us and the engine clears its flow table in 2,048 clk_gate cycles (22.8 us)
# after the abort ends
RESET_SETTLE_NS = 60 * US


def _idle_slots(comment):
    lines = ["# " + comment]
    for pair in (0, 1):
        lines.append("R %06x %08x" % (regs.address("gate.free_slots", pair), IDLE_FREE_SLOTS))
        lines.append("R %06x %08x" % (regs.address("gate.read_ahead_count", pair), IDLE_READ_AHEAD))
    return lines


def _raw_stream(session, port, start, count, rng, gaps):
    """Ungated raw frames of 64 to 200 bytes, each with its own recorded gap."""
    at = start
    for n in range(count):
        length = rng.randint(64, 200)
        session.raw(port, at, "other" if length % 2 else "udp", length)
        at += frame_span_bytes(length) + 1 + rng.randint(*gaps)


def _raw_session(seed, first_raw=0, count=60, gaps=(250, 400)):
    session = Session(seed=seed)
    session.raw_count = first_raw
    rng = random.Random(seed)
    for port in range(4):
        _raw_stream(session, port, _us(5) + 40 * port, count, rng, gaps)
    return session


def _idle_at_end(case):
    """Reads the idle slot counts 20 us after the model's last frame of the case."""
    result = _model(case)
    last_ns = max(frame.last_ps for frame in result.pins) // 1000
    case.script.append((last_ns + 20 * US, _idle_slots("idle slots at the end of the session"), 0))


def abort_tx_slots(seed=1):
    # A clk_tx reset alone, with replay idle, aborts the session while the readers still hold the slots
    # granted at power-up. Those must not stay in the readers next to a rebuilt free list, or two records
    # of the next session share a slot.
    setup = _idle_slots("idle slots from power-up")
    setup += ["# clk_tx reset alone with replay idle", "RESET tx", "WAIT %d" % RESET_SETTLE_NS,
              "R %06x 00000000 0000007f" % regs.address("global.domain_status")]
    setup += ["R %06x 00000000 00000001" % regs.address("gate.status", pair) for pair in (0, 1)]
    setup += _idle_slots("idle slots after the abort")
    case = Case("abort_tx_slots", "idle slot counts (gating engine registers, FREE_SLOTS) after power-up and "
                "after a clk_tx reset with replay idle (clock and reset plan, Session abort), then 60 raw records "
                "per port, each sent from its own slot, and the idle counts again at the end",
                seed, [Phase(_raw_session(seed))], run_ns=300 * US, setup=setup,
                claims={"all_sent": {"ports": [0, 1, 2, 3]}})
    _idle_at_end(case)
    return case


def reset_tx_slots(seed=1):
    # The clk_tx reset hits in mid-replay, and the next session must still send every record from its own
    # slot and end with the idle slot counts. The first session has 12 records a port, 20 to 32 us apart,
    # fewer than the stream queue holds, so every record has been read long before the reset and the
    # engine has granted the reader its idle 19 slots again.
    phases = [Phase(_raw_session(seed, count=12, gaps=(2500, 4000)), abort_ns=60 * US, reset="tx"),
              Phase(_raw_session(seed + 1000, first_raw=1000), run_offset_ns=200 * US)]
    relax = {"ts_restarts": 1, "truncated_tx": 1, "capture_complete": False, "reports_any": True,
             "capture_restart": True}
    case = Case("reset_tx_slots", "clk_tx reset in mid-replay of raw records, then a new session that sends "
                "every record from its own slot and ends with the idle slot counts (gating engine registers, "
                "FREE_SLOTS)", seed, phases,
                run_ns=500 * US, relax=relax, claims={"all_sent": {"ports": [0, 1, 2, 3], "phases": [1]}})
    _idle_at_end(case)
    return case


# Credit counts across a clk_host reset

def reset_host_credits(seed=1):
    # Both channels have been granted credits for their fill when usb_clk stops for 25 us. The fill engines
    # and their counts are in clk_mem, so every status packet after the reset carries the counts as they
    # stood, and so does a read of CREDITS.
    session = _raw_session(seed)
    _web(session.flow(0, 180, server_port=80), at=20)
    _web(session.flow(1, 181, server_port=80, client_end=1), at=30)
    reset_ns = 80 * US
    stop_ns = 25 * US
    return Case("reset_host_credits", "usb_clk stopped for 25 us in mid-replay after the fill, and the cumulative "
                "credit counts (specification, Bridge packets) carried on in every status packet, since a "
                "clk_host reset leaves clk_mem running (clock and reset plan, Resets)", seed, [Phase(session)],
                run_ns=400 * US, resets=[(reset_ns, "host", stop_ns)],
                script=[(reset_ns + stop_ns + 10 * US, ["# credit counts through the register path",
                                                        "R %06x -" % regs.address("mem.credits")], 0)])


def _queued_reads(comment, reads, hold_ns=20 * US):
    """Reads sent one behind the other while the host holds TXE_N high, so that the device's four-entry
    response queue fills and the rest wait in the request queue, then every response in read order."""
    # The read ahead of them leaves the bridge's request queue empty, so that no paced read splits them
    lines = ["# " + comment, "R %06x %08x ffffffff" % (regs.address("global.id"), regs.GLOBAL_ID),
             "HOLDTXE %d nowait" % hold_ns]
    lines += ["RQ %06x %s" % (address, expect) for address, expect in reads]
    return lines + ["RWAIT", "RPACKETS"]


def register_read_queue(seed=1):
    session = Session(seed=seed)
    for n in range(6):
        _web(session.flow(n % 2, 190 + n, client_end=n // 2 % 2), at=10 + 15 * n, response=(600, 400))
    scratch = 0xA5C3E10F
    setup = ["W %06x %08x" % (regs.address("global.scratch"), scratch)]
    setup += _queued_reads("global registers read while the device can send nothing", [
        (regs.address("global.id"), "%08x" % regs.GLOBAL_ID),
        (regs.address("global.version"), "00000001"),
        (regs.address("global.scratch"), "%08x" % scratch),
        (regs.address("global.soft_reset"), "00000000"),
        (regs.address("global.domain_status"), "-"),
        (regs.address("global.bridge_errors"), "-"),
        (regs.address("global.packets_in"), "-"),
        (regs.address("global.packets_out"), "-")])
    remote = [(regs.address("tx.frames", port), "-") for port in range(4)]
    remote += [(regs.address("rx.frames", port), "-") for port in range(4)]
    remote += [(regs.address("gate.opened", pair), "-") for pair in (0, 1)]
    remote += [(regs.address("mem.status"), "-"), (regs.address("global.scratch"), "%08x" % scratch)]
    script = [(60 * US, _queued_reads("reads of the other clock domains while the flows run", remote), 25 * US)]
    return Case("register_read_queue", "register reads sent one behind the other while the host holds TXE_N "
                "high, more than the bridge's four queued responses, before the arm and in mid-replay: each "
                "response comes in the order of the reads with its own address and data (interface, Bridge "
                "protocol), and PACKETS_OUT counts the packets that the host took", seed, [Phase(session)],
                run_ns=400 * US, setup=setup, script=script)


# Model-check counterexamples run through the whole design

def _two_segments_one_ack(session, pair, index, x_at, d1_delay=12):
    """D0 and D1 both carry ACK 2000. On the odd end, X leaves at x_at, A0 waits for the end of D0 and A1
    for the second segment with ACK 2000 (ordinal 2), which is D1."""
    flow = session.flow(pair, index, server_port=9100 + index, isn=(1000, 2000))
    x = flow.send(1, ACK, at=_us(x_at), ack=1000)
    d0 = flow.send(0, ACK | PSH, payload=100, at=_us(5))
    d1 = flow.send(0, ACK | PSH, payload=100, delay=d1_delay)
    a0 = flow.send(1, ACK, peer=d0, delay=40)
    a1 = flow.send(1, ACK, peer=d1, delay=40, await_ack=True)
    return flow, (x, d0, d1, a0, a1)


def cursor_stamped_head(seed=1):
    session = Session(seed=seed)
    # X leaves long after D0 and D1 are back, so A0 is stamped while it waits behind X
    _two_segments_one_ack(session, 0, 0, x_at=40)
    return Case("cursor_stamped_head", "a stamped head held behind an unsent record, with the record behind it "
                "stamped by the next segment", seed, [Phase(session)], run_ns=150 * US, claims={"complete": True})


def ack_ordinal(seed=1):
    session = Session(seed=seed)
    # X leaves at once and D1 follows D0 by 20 us, so only the ordinal keeps A1 from leaving on D0
    _two_segments_one_ack(session, 0, 0, x_at=2, d1_delay=_us(20))
    _two_segments_one_ack(session, 1, 0, x_at=40)
    return Case("ack_ordinal", "two segments with one acknowledgment value, the second one awaited",
                seed, [Phase(session)], run_ns=150 * US, claims={"complete": True})


def duplicate_ack(seed=1):
    session = Session(seed=seed)
    flow, (x, d0, d1, a0, a1) = _two_segments_one_ack(session, 0, 0, x_at=2)
    case = Case("duplicate_ack", "the DUT delivers a data segment twice and holds the next one for 50 us",
                seed, [Phase(session)], run_ns=200 * US, claims={"complete": True})
    result = _model(case)
    case.dut.duplicates.add((0, 0, _tx_index(result, d0.entry.id)))
    case.dut.holds[(0, 0, _tx_index(result, d1.entry.id))] = 50 * US
    return case


def supersede_healthy(seed=1):
    session = Session(seed=seed)
    # Raw frames pace port 1's reader, and the recorded response times spread over its lead, so that for
    # some index generation 1's SYN-ACK is read while generation 0's SYN is still in the DUT.
    _hog(session, 1, 300, 1, 1)
    for n in range(10):
        index = 300 + n
        at = 10 + 25 * n
        old = session.flow(0, index, generation=0, one_way=_us(10 + 10 * n), server_port=80)
        syn = old.send(0, SYN, at=_us(at), options=old.syn_options(0))
        synack = old.send(1, SYN | ACK, peer=syn, delay=40, options=old.syn_options(1))
        old.send(0, ACK, peer=synack, delay=12)
        new = session.flow(0, index, generation=1, one_way=_us(10 + 10 * n), server_port=80)
        syn = new.send(0, SYN, at=_us(at + 2 * (10 + 10 * n) + 5), options=new.syn_options(0))
        new.send(1, SYN | ACK, peer=syn, delay=40, options=new.syn_options(1))
    dut = DutConfig(latency={(0, 0): 20000, (0, 1): 20000})
    return Case("supersede_healthy", "the next generation is read ahead while the current one's SYN is in the "
                "DUT, and must wait for it", seed, [Phase(session)], dut=dut, run_ns=400 * US,
                claims={"complete": True})


# Two generations of one index in one parking list

def _stray_old_record(session, x_delay):
    """Index 91: generation 0 has sent its client end when the client port reads generation 1's SYN and four
    records gated on its SYN-ACK, with a stray generation 0 record X between the second and third. Generation
    0's server end finishes after X is read and before generation 1's SYN-ACK. Returns generation 1's records
    gated on the SYN-ACK, the client's last record before X, and X (None without x_delay)."""
    old = session.flow(0, 91, generation=0, server_port=8080)
    old.handshake(at=_us(2))
    request = old.request(80, delay=40)
    reply = old.send(1, ACK | PSH, payload=200, peer=request, delay=_us(2))
    final = old.ack(0, reply, delay=40)
    old.send(1, ACK | PSH, payload=100, peer=final, delay=_us(48))
    new = session.flow(0, 91, generation=1, server_port=8080)
    syn = new.send(0, SYN, at=_us(75), options=new.syn_options(0))
    synack = new.send(1, SYN | ACK, peer=syn, delay=40, options=new.syn_options(1, echo=syn.ts_sent))
    gated = [new.send(0, ACK, peer=synack, delay=40)]
    for delay, size in ((_us(2), 100), (_us(6), 100), (_us(8), 60)):
        gated.append(new.send(0, ACK | PSH, payload=size, peer=synack, delay=delay))
    answer = new.send(1, ACK | PSH, payload=300, peer=gated[-1], delay=_us(3))
    new.teardown(answer, delay=_us(1))
    stray = None
    if x_delay is not None:
        stray = old.send(0, ACK, delay=x_delay)
    return gated, final, stray


def generation_overlap(seed=1):
    # Index 90 has generation 1's flow start read in the middle of generation 0 on both ports, 91 a stray
    # generation 0 record behind generation 1's records, and 92 starts free, with generation 0's empty-end
    # marker and all of generation 1 on port 2 read before generation 0's SYN on port 3.

    def build(x_delay):
        session = Session(seed=seed)

        # Raw frames pace the readers of ports 0, 1 and 3, which run 16 to 30 of them ahead, so the records
        # of each index are read, and each generation meets the other, at known points of the conversation.
        for port, count, spacing in ((0, 80, 1.5), (1, 80, 1.5), (3, 60, 1)):
            _hog(session, port, count, 1, spacing)

        old = session.flow(0, 90, generation=0, server_port=80)
        old.handshake(at=_us(5))
        request = old.request(100, delay=40)
        reply = old.send(1, ACK | PSH, payload=300, peer=request, delay=_us(2))
        new = session.flow(0, 90, generation=1, server_port=80)
        _web(new, at=60, response=(300,))
        late = old.send(0, ACK | PSH, payload=200, delay=_us(70))
        answer = old.send(1, ACK | PSH, payload=400, peer=late, delay=_us(3))
        old.ack(0, answer, delay=40)

        gated, final, stray = _stray_old_record(session, x_delay)

        marked = session.flow(1, 92, generation=0, server_port=443, empty_end=_us(30))
        marked.send(1, SYN, at=_us(40), options=marked.syn_options(1))
        fin = marked.send(1, FIN, delay=_us(2))
        _web(session.flow(1, 92, generation=1, server_port=443), at=60, response=(300,))
        return session, gated, final, stray, fin

    # X aims at halfway between the second and third of generation 1's gated records. Raw frames that queue
    # on the busy port can push it back, so the aim moves back by what it missed.
    session, gated, final, stray, fin = build(None)
    session.record()
    middle = (gated[1].time + gated[2].time) // 2
    delay = middle - final.time - frame_span_bytes(final.length) - 1
    for attempt in range(8):
        session, gated, final, stray, fin = build(delay)
        recording = session.record()
        if gated[1].time < stray.time < gated[2].time:
            break
        delay -= stray.time - middle
    else:
        raise ValueError("stray record of index 91 at %d is not between generation 1's records at %d and %d"
                         % (stray.time, gated[1].time, gated[2].time))

    # The client end of index 91's generation 0 ends with its last ACK, before X. Generation 0 of index 92
    # has no client end, so its FIN carries no ACK that would wait for a learned offset.
    stray.entry.record.last = False
    final.entry.record.last = True
    header = bytearray(fin.entry.record.header)
    header[20 + 13] &= ~ACK & 0xFF
    header[28:32] = bytes(4)
    fin.entry.record.header = bytes(header)

    phase = Phase(session)
    phase.recording = recording
    return Case("generation_overlap", "two generations of one index in one parking list: a flow start read in "
                "the middle of the older generation, a stray older record behind the newer one, and newer "
                "records behind a marker on a free index", seed, [phase], run_ns=300 * US,
                claims={"complete": True,
                        "reported": [[0, 90, 0, "superseded"], [0, 91, 0, "superseded"]]})


# One flow's burst on both ports of a pair

BURST_SEGMENTS = 64


def burst_one_flow(seed=1):
    session = Session(seed=seed)

    # After the handshake each end sends 64 segments of 64 bytes back to back. Every server segment waits
    # for the client segment of the same number, and every client segment from the 12th on for the server
    # segment 11 before it, the nearest that the 3 us of recorded one-way delay allows.
    flow = session.flow(0, 340, server_port=5201, timestamps=False, one_way=_us(3))
    flow.handshake(at=_us(30))
    lag = 11
    client, server = [], []
    for n in range(BURST_SEGMENTS):
        peer = server[n - lag] if n >= lag else None
        client.append(flow.send(0, ACK | PSH, payload=6, peer=peer, delay=12))
        server.append(flow.send(1, ACK | PSH, payload=6, peer=client[n], delay=12))
    flow.teardown(server[-1], delay=_us(2))

    # Other flows on pair B during the burst and on pair A after it
    _web(session.flow(0, 341, server_port=80), at=130)
    for n in range(3):
        _web(session.flow(1, 342 + n, server_port=443, client_end=n % 2), at=30 + 20 * n, response=(1448, 600))

    # The DUT returns pair A's segments 2 us sooner than the recording, more than the release path takes,
    # so every released segment is due before the wire is free and the burst stays back to back.
    dut = DutConfig(latency={(0, 0): 1000, (0, 1): 1000})
    case = Case("burst_one_flow", "one flow's 64 back-to-back 64-byte segments on both ports of a pair at once, "
                "each released by the other end's", seed, [Phase(session)], dut=dut, run_ns=300 * US)

    # Both ports must send 40 segments from the 13th on at line rate, 1,488,095 a second. The claim's
    # 1,450,000 leaves room for one frame to fall outside the window.
    result = _model(case)
    starts = [result.outcomes[segments[12].entry.id].start_ps for segments in (client, server)]
    window_ns = max(starts) // 1000
    case.claims = {"complete": True,
                   "rate": {"ports": [0, 1], "from_ns": window_ns, "to_ns": window_ns + 40 * 84 * 8,
                            "min_frames_per_s": 1_450_000}}
    return case


# Stream queue depth

def stream_queue_depth(seed=1):
    session = Session(seed=seed)

    # Each flow sends a 64-byte segment early and another one 240 records later, after the other flows'
    # first segments, both ungated. A reader that runs about 240 records ahead finds each flow's first
    # segment still in a deep stream queue when it reads the second, which is then parked for order and
    # leaves right behind the first, far ahead of its place. A short queue holds the decision back instead.
    count = 240
    spacing = _us(0.7)
    for n in range(count):
        flow = session.flow(0, 700 + n, server_port=6100, timestamps=False)
        first = flow.send(0, ACK | PSH, payload=6, at=_us(2) + n * spacing)
        flow.send(0, ACK | PSH, payload=6, delay=count * spacing - frame_span_bytes(first.length) - 1)

    # Light traffic on pair B
    for n in range(3):
        _web(session.flow(1, 960 + n, server_port=80, client_end=n % 2), at=20 + 120 * n)
    return Case("stream_queue_depth", "240 flows on one port, each with a second segment 240 records after its "
                "first, so that a deep stream queue lets the second overtake the stream", seed, [Phase(session)],
                run_ns=500 * US)


# Frames sent longer than recorded

def order_gap_sent(seed=1):
    ports = default_ports()
    ports[3].vlan, ports[3].tci = True, 0x0123
    session = Session(seed=seed, ports=ports)

    # Each flow opens without SYN with a pure ACK of 28 or 32 TCP header bytes that the capture recorded with
    # length 64, so it leaves as 66 or 70 bytes (74 on the tagged port). The data segment behind it is read
    # while the ACK is unsent, so it waits for order, and its gap counts from the end of the ACK as sent.
    for n, (pair, end, options, gap) in enumerate(((0, 0, 8, 16), (0, 1, 12, 20), (1, 0, 12, 18), (1, 1, 8, 20),
                                                   (1, 1, 12, 24))):
        flow = session.flow(pair, 390 + n, server_port=5100 + n, timestamps=False)
        flow.send(end, ACK, at=_us(5 + 12 * n), options=NOP * options, recorded_length=64)
        flow.send(end, ACK | PSH, payload=100 + 50 * n, delay=gap)
    _web(session.flow(0, 396, server_port=80), at=30)
    return Case("order_gap_sent", "records parked for order behind pure ACKs recorded shorter than their headers",
                seed, [Phase(session)], run_ns=150 * US, claims={"complete": True})


# Read-ahead limit written below its floor

def read_ahead_one(seed=1):
    # READ_AHEAD_LIMIT is written as 1, which the engine takes as 2, so a SYN and its header extension still
    # get their two slots
    session = Session(seed=seed, read_ahead=1)
    for n, pair in enumerate((0, 0, 1, 1)):
        flow = session.flow(pair, 398 + n, server_port=443, client_end=n % 2)
        flow.handshake(at=_us(5 + 20 * n), long_options=True)
        reply = flow.burst(flow.client_end ^ 1, [600], peer=flow.request(200, delay=40), delay=_us(2))
        flow.teardown(flow.ack(flow.client_end, reply[-1]), delay=_us(1))
    _web(session.flow(0, 402, server_port=80), at=50)
    _web(session.flow(1, 403, server_port=80, client_end=1), at=60)
    # Both engines read back the limit taken
    during = ["R %06x %08x ffffffff" % (regs.address("gate.read_ahead", pair), 2) for pair in (0, 1)]
    return Case("read_ahead_one", "SYNs with header extensions under a read-ahead limit written as 1",
                seed, [Phase(session)], run_ns=200 * US, claims={"complete": True}, during_run=during)


# A flow recorded from one end only

def one_sided_flow(seed=1):
    # Flows 410 and 411 were captured on their even end only, so the odd port has nothing of them but the
    # empty-end marker. Their ACK records wait for an offset that can never be learned, and with the other end
    # done the timer runs from the start. The first sweep pass, 1 ms after the start, counts it to the timeout
    # of 1 ms and closes the flow, and the second pass begins at 2 ms, so the report must come in between.
    session = Session(seed=seed, timeout_ms=1)
    one_sided = []
    for pair, index, generation, sizes in ((0, 410, 2, (300, 120)), (1, 411, 5, (200, 80, 400, 64))):
        flow = session.flow(pair, index, generation=generation, server_port=80)
        flow.send(0, SYN, at=_us(5 + 3 * pair), options=flow.syn_options(0))
        for size in sizes:
            flow.send(0, ACK | PSH, payload=size, delay=_us(2))
        flow.send(0, FIN | ACK, delay=_us(2))
        one_sided.append([pair, index, generation, "timed out", [1 * MS, 2 * MS]])
    _web(session.flow(0, 412, server_port=80), at=10)
    _web(session.flow(1, 413, server_port=443, client_end=1), at=12)
    return Case("one_sided_flow", "a flow recorded from one end times out, with only the empty-end marker on "
                "the other port", seed, [Phase(session)], run_ns=200 * US,
                claims={"complete": True, "reported": one_sided})


# A SYN-ACK lost in the DUT

def lost_syn_ack(seed=1):
    # Client on port 0, server on port 1. The server's FIN is ungated and leaves 260 byte times after its
    # SYN-ACK, which the DUT drops, so the FIN is the first segment of the server direction to come back.
    # It carries no SYN and teaches nothing, so the client's ACK and its data and FIN, which await the end
    # of the SYN-ACK (f694ffaa), never leave. Their head's peer has left port 1, so the timer runs from the
    # start, and the first sweep pass, 1 ms after the start, closes the flow. No later generation of index
    # 1234 is in the recording, so nothing is parked to supersede it, and the report is timed out.
    session = Session(seed=seed, timeout_ms=1)
    flow = session.flow(0, 1234, generation=8, server_port=80, timestamps=False, isn=(0x28FF5D7B, 0xF694FFA9))
    syn = flow.send(0, SYN, at=_us(5), options=option_mss(1460))
    synack = flow.send(1, SYN | ACK, peer=syn, delay=40, options=option_mss(1460))
    flow.send(0, ACK, peer=synack, delay=40)
    for size, flags, delay in ((400, ACK, _us(2)), (400, ACK, _us(7)), (109, FIN | ACK, _us(12))):
        flow.send(0, flags, payload=size, peer=synack, delay=delay)
    flow.send(1, FIN | ACK, delay=260, ack=0x28FF610A)
    case = Case("lost_syn_ack", "the DUT drops the SYN-ACK and returns the server's later FIN, so the client's "
                "records that await the SYN-ACK never leave, and the flow is reported timed out at the first "
                "sweep pass (no later generation is parked to supersede it)", seed, [Phase(session)],
                dut=DutConfig(latency={(0, 0): 1000, (0, 1): 5000}), run_ns=100 * US,
                claims={"reported": [[0, 1234, 8, "timed out", [1 * MS, 2 * MS]]]})
    case.phases[0].record()
    _drop(case, synack.entry.id)
    return case


# Acknowledgment ordinals at the timer and at eviction

def ack_ordinal_timer(seed=1):
    # The zero-window ACK Z and the window update W carry one acknowledgment, and S awaits its second
    # occurrence. W leaves 1.5 ms after Z, past the first sweep pass at 1 ms, so S's head must not age
    # on Z, or the pass counts it to the timeout of 1 ms and closes the flow before W has left.
    session = Session(seed=seed, timeout_ms=1)
    flow = session.flow(0, 430, server_port=5060, timestamps=False)
    syn = flow.send(0, SYN, at=100, options=option_mss(1460))
    synack = flow.send(1, SYN | ACK, peer=syn, delay=20, options=option_mss(1460))
    zero = flow.send(0, ACK, peer=synack, delay=20, window=0)
    update = flow.send(0, ACK, delay=_us(1500))
    data = flow.send(1, ACK | PSH, payload=200, peer=update, delay=_us(30))
    fin = flow.send(0, FIN | ACK, peer=data, delay=20)
    flow.send(1, FIN | ACK, peer=fin, delay=20)
    if zero.ack != update.ack or data.ordinal != 2:
        raise ValueError("ack_ordinal_timer: S must await the second occurrence of Z's acknowledgment")
    dut = DutConfig(latency={(0, 0): 1000, (0, 1): 2000})
    case = Case("ack_ordinal_timer", "a record that awaits the second occurrence of an acknowledgment (ordinal 2) "
                "whose first occurrence leaves 1.5 ms before the second, under a timeout of 1 ms: the parked "
                "head does not age until the second one has left, every record leaves and TIMED_OUT stays 0",
                seed, [Phase(session)], dut=dut, run_ns=100 * US, claims={"complete": True})

    # TIMED_OUT of pair A once the model's last frame has come back
    result = _model(case)
    last_ns = max(frame.last_ps for frame in result.pins) // 1000
    case.script.append((last_ns + 20 * US, ["# no flow timed out",
                                            "R %06x 00000000" % regs.address("gate.timed_out", 0)], 0))
    return case


def ack_ordinal_eviction(seed=1):
    session = Session(seed=seed, timeout_ms=2, read_ahead=8)

    # The healthy flow's client sends the pure ACK of the reply twice, and the server's data awaits the second
    # one. Its index is below the blocked ones, so a sweep step reaches its odd end first.
    healthy = session.flow(0, 440, server_port=8080, timestamps=False)
    healthy.handshake(at=_us(2))
    request = healthy.request(100, delay=40)
    reply = healthy.send(1, ACK | PSH, payload=300, peer=request, delay=_us(2))
    first = healthy.ack(0, reply, delay=40)
    second = healthy.send(0, ACK, delay=_us(200))
    data = healthy.send(1, ACK | PSH, payload=200, peer=second, delay=_us(5))
    healthy.teardown(data, delay=_us(1))
    if first.ack != second.ack or data.ordinal != 2:
        raise ValueError("ack_ordinal_eviction: the data must await the second occurrence of one acknowledgment")

    # The DUT drops each blocked flow's SYN. Their client records behind it hold port 0's reader at its limit
    # of 8 from about 30 us on, so the second ACK is read only once they have been evicted.
    blocked = []
    for n in range(2):
        flow = session.flow(0, 450 + n, server_port=80)
        _web(flow, at=20 + 5 * n, response=(200,))
        blocked.append(flow)
    claims = {"complete": True, "evicted": {"flows": [list(f.key) for f in blocked], "min": len(blocked)},
              "reported": [list(f.key) + ["evicted", [1 * MS, 1100 * US]] for f in blocked]}
    case = Case("ack_ordinal_eviction", "blocked flows hold port 0's reader at a read-ahead limit of 8 past the "
                "parking limit, while a healthy flow's data awaits the second of two equal pure ACKs (ordinal 2) "
                "that is read behind them: the sweep pass that begins with the read-ahead full evicts only the "
                "blocked flows, and the data leaves after the second ACK has come back", seed, [Phase(session)],
                run_ns=100 * US, claims=claims)
    case.phases[0].record()
    for flow in blocked:
        _drop(case, flow.segments[0].entry.id)
    case.script.append((1200 * US, ["# evicted flows",
                                     "R %06x %08x" % (regs.address("gate.evicted", 0), len(blocked))], 0))
    return case


def ack_ordinal_retransmit(seed=1):
    # The client sends data D, retransmits it as D' and then sends a pure ACK W, all three acknowledging the
    # server's SYN. D' carries no new sequence space, so it is no occurrence, and S awaits W as the second
    # one. On pair B, W leaves 1.5 ms after D', past the first sweep pass at 1 ms, so S's head must
    # not age on D', or the pass counts it to the timeout of 1 ms and closes the flow before W has left.
    # Pair A's W follows D' by 200 us, well inside the timeout, so pair A completes under either count.
    session = Session(seed=seed, timeout_ms=1)
    for pair, index, idle in ((0, 460, _us(200)), (1, 461, _us(1500))):
        flow = session.flow(pair, index, server_port=5060, timestamps=False)
        syn = flow.send(0, SYN, at=100, options=option_mss(1460))
        synack = flow.send(1, SYN | ACK, peer=syn, delay=20, options=option_mss(1460))
        data = flow.send(0, ACK | PSH, payload=100, peer=synack, delay=20)
        again = flow.send(0, ACK | PSH, payload=100, delay=_us(200), seq=data.seq)
        update = flow.send(0, ACK, delay=idle)
        reply = flow.send(1, ACK | PSH, payload=200, peer=update, delay=_us(30))
        fin = flow.send(0, FIN | ACK, peer=reply, delay=20)
        flow.send(1, FIN | ACK, peer=fin, delay=20)
        if (again.seq, again.ack) != (data.seq, data.ack):
            raise ValueError("ack_ordinal_retransmit: D' must repeat D's sequence number and acknowledgment")
        if update.ack != data.ack or update.seq != update.seq_end or reply.ordinal != 2:
            raise ValueError("ack_ordinal_retransmit: S must await the pure ACK W as the second occurrence of "
                             "D's acknowledgment")
    dut = DutConfig(latency={(0, 0): 1000, (0, 1): 2000, (1, 0): 1000, (1, 1): 2000})
    case = Case("ack_ordinal_retransmit", "a record that awaits a pure ACK sent after a retransmitted data "
                "segment with the same acknowledgment (ordinal 2), 200 us after the retransmission on pair A and "
                "1.5 ms after it on pair B, under a timeout of 1 ms: the retransmission is no occurrence, every "
                "record leaves and TIMED_OUT of both pairs stays 0", seed, [Phase(session)], dut=dut,
                run_ns=100 * US, claims={"complete": True})

    # TIMED_OUT of both pairs once the model's last frame has come back
    result = _model(case)
    last_ns = max(frame.last_ps for frame in result.pins) // 1000
    case.script.append((last_ns + 20 * US, ["# no flow timed out"]
                        + ["R %06x 00000000" % regs.address("gate.timed_out", pair) for pair in (0, 1)], 0))
    return case


# Long cases, run by make rate outside CI

# Frame sizes whose average is 512 bytes
LINE_SIZES = (64, 128, 512, 896, 960)


def _line_flows(session, pair, first_index, count, duration_us, one_way):
    """Ping-pong flows that keep both ports of a pair at line rate. Every segment after the first on each
    end waits for the other end's previous one, and the recording packs the frames back to back."""
    overhead = 14 + 20 + 20 + 4
    flows = []
    for n in range(count):
        flow = session.flow(pair, first_index + n, server_port=7000 + n, one_way=one_way, timestamps=False)
        size = LINE_SIZES[n % len(LINE_SIZES)]
        last = flow.send(0, ACK | PSH, payload=size - overhead, at=_us(1 + 0.5 * n))
        other = flow.send(1, ACK | PSH, payload=LINE_SIZES[(n + 1) % len(LINE_SIZES)] - overhead,
                          at=_us(1 + 0.5 * n))
        rounds = int(duration_us * 125 / 532 / count)
        for k in range(rounds):
            size = LINE_SIZES[(n + k) % len(LINE_SIZES)] - overhead
            last, other = (flow.send(0, ACK | PSH, payload=size, peer=other, delay=12),
                           flow.send(1, ACK | PSH, payload=size, peer=last, delay=12))
        flows.append(flow)
    return flows


def rate_line(seed=1):
    session = Session(seed=seed, timeout_ms=10)
    for pair in (0, 1):
        _line_flows(session, pair, 500, 12, 5000, one_way=250)
    claims = {"complete": True,
              "rate": {"ports": [0, 1, 2, 3], "from_ns": 500 * US, "to_ns": 4500 * US,
                       "min_frames_per_s": 230_000}}
    return Case("rate_line", "all four ports at line rate at a 512-byte average with every record gated",
                seed, [Phase(session)], run_ns=6 * MS, records_per_block=1023, claims=claims)


def _answered_flows(session, pair, first_index, count, rounds):
    """Flows whose even end sends data and whose odd end answers every segment 12 byte times after it
    arrives. The flows take turns on the even port, which runs at line rate whatever the DUT does, and each
    flow sends again only after count frame times, so each has at most one answer waiting for the DUT."""
    overhead = 14 + 20 + 20 + 4
    flows = []
    for n in range(count):
        flow = session.flow(pair, first_index + n, server_port=7000 + n, timestamps=False)
        acknowledged = flow.snd_next[1]
        data = None
        for k in range(rounds):
            size = LINE_SIZES[(n + k) % len(LINE_SIZES)]
            if data is None:
                data = flow.send(0, ACK | PSH, payload=size - overhead, at=_us(1) + 532 * n, ack=acknowledged)
            else:
                data = flow.send(0, ACK | PSH, payload=size - overhead, ack=acknowledged,
                                 delay=532 * count - frame_span_bytes(data.length) - 1)
            flow.send(1, ACK | PSH, payload=size - overhead, peer=data, delay=12)
        flows.append(flow)
    return flows


def rate_line_fast_dut(seed=1):
    # The recording of rate_line, with a DUT 32 ns faster than the recorded path. A release is due at the
    # first tick at or after its peer's last byte plus its gap, and the receive clocks are not in phase with
    # clk_tx, so with the DUT exactly as fast as the recording every release falls due a tick or two after
    # its recorded place, and a recording packed at line rate cannot take that up. Four ticks of lead put
    # every release due before the wire is free.
    case = rate_line(seed)
    case.name = "rate_line_fast_dut"
    case.description = "rate_line with the DUT 32 ns faster than the recording, every record gated"
    for pair in (0, 1):
        for direction in (0, 1):
            case.dut.latency[(pair, direction)] = 250 * 8 - 32
    return case


def dut_latency_sweep(seed=1):
    # Pair A adds 0.5 ms to the recording's latency and pair B 0.9 ms, below and above the parking limit
    # of 0.68 ms. Pair A must keep line rate without an eviction, and pair B must evict.
    session = Session(seed=seed, timeout_ms=10)
    _answered_flows(session, 0, 500, 400, 3)
    above = _answered_flows(session, 1, 500, 400, 3)
    dut = DutConfig(latency={(0, 0): 502_000, (0, 1): 502_000, (1, 0): 902_000, (1, 1): 902_000})
    claims = {"evicted": {"flows": [list(f.key) for f in above], "min": 1},
              "rate": {"ports": [0, 1], "from_ns": 1 * MS, "to_ns": 4500 * US, "min_frames_per_s": 230_000}}
    return Case("dut_latency_sweep", "DUT latency below and above the parking limit with every answer gated",
                seed, [Phase(session)], dut=dut, run_ns=8 * MS, records_per_block=1023, claims=claims)


LONG_CASES = {
    "rate_line": rate_line,
    "rate_line_fast_dut": rate_line_fast_dut,
    "dut_latency_sweep": dut_latency_sweep,
}
LONG_NAMES = list(LONG_CASES)


CASES = {
    "loop_distance": loop_distance,
    "release_fg": release_fg,
    "unequal_readahead": unequal_readahead,
    "index_reuse": index_reuse,
    "midconnection": midconnection,
    "late_old_syn": late_old_syn,
    "reset_tx": reset_tx,
    "reset_mem": reset_mem,
    "reset_gate": reset_gate,
    "reset_host": reset_host,
    "reset_rx0": reset_rx0,
    "fill_fullrate": fill_fullrate,
    "syn_options": syn_options,
    "capture_vlan_ts": capture_vlan_ts,
    "readahead_future_gated": readahead_future_gated,
    "slow_responses_17": slow_responses_17,
    "dropped_peer": dropped_peer,
    "generation_unread_end": generation_unread_end,
    "midconnection_delayed_ack": midconnection_delayed_ack,
    "parked_stamps": parked_stamps,
    "link_pull": link_pull,
    "ack_clocked_bulk": ack_clocked_bulk,
    "window_update": window_update,
    "syn_proxy": syn_proxy,
    "reset_rx1": reset_rx1,
    "reset_rx2": reset_rx2,
    "reset_rx3": reset_rx3,
    "dut_reorder": dut_reorder,
    "eviction_rate": eviction_rate,
    "cursor_stamped_head": cursor_stamped_head,
    "ack_ordinal": ack_ordinal,
    "duplicate_ack": duplicate_ack,
    "supersede_healthy": supersede_healthy,
    "smoke": smoke,
    "burst_one_flow": burst_one_flow,
    "stream_queue_depth": stream_queue_depth,
    "long_header": long_header,
    "order_gap_sent": order_gap_sent,
    "read_ahead_one": read_ahead_one,
    "eviction_slots": eviction_slots,
    "generation_overlap": generation_overlap,
    "link_rx_clock": link_rx_clock,
    "capture_ring_full": capture_ring_full,
    "reset_mem_drain": reset_mem_drain,
    "abort_tx_slots": abort_tx_slots,
    "reset_tx_slots": reset_tx_slots,
    "reset_host_credits": reset_host_credits,
    "one_sided_flow": one_sided_flow,
    "lost_syn_ack": lost_syn_ack,
    "register_read_queue": register_read_queue,
    "ack_ordinal_timer": ack_ordinal_timer,
    "ack_ordinal_eviction": ack_ordinal_eviction,
    "ack_ordinal_retransmit": ack_ordinal_retransmit,
}
NAMES = list(CASES)
DESCRIPTIONS = {}


def build(name, seed=1):
    return CASES[name](seed) if name in CASES else LONG_CASES[name](seed)


def describe(name):
    if name not in DESCRIPTIONS:
        DESCRIPTIONS[name] = build(name).description
    return DESCRIPTIONS[name]
