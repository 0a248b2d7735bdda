"""Stream order rule of the checker, on made-up streams and on model runs with a deep stream queue."""
import os

import pytest

from tgen_model import cases, check, formats, predict
from tgen_model.case import run_model
from tgen_model.frames import ACK, PSH, SYN
from tgen_model.predict import pins_lines, host_out_lines
from tgen_model.selftest import model_run

US = 1_000_000
BOUND = check.STREAM_QUEUE_BOUND


def raw(index, sent_at):
    return {"index": index, "kind": "raw", "sent_at": sent_at}


def tcp(index, sent_at, flow, flags=ACK | PSH, gated=False, start=False):
    return {"index": index, "kind": "tcp", "sent_at": sent_at, "flow": flow, "flags": flags, "gated": gated,
            "start": start}


def stream_violations(stream, reused=()):
    """Runs the rule alone on port 0, with each record sent at its time in us or not at all (None). Flows
    named in reused have a second generation in the case."""
    checker = check.Checker.__new__(check.Checker)
    checker.violations = []
    items = []
    flows = []
    for spec in stream:
        if spec["kind"] == "raw":
            record = formats.Record(formats.TYPE_RAW, length=64, header=bytes(52))
        else:
            record = formats.Record(formats.TYPE_TCP, length=64, flow=spec["flow"], start=spec["start"],
                                    gated=spec["gated"], header=bytes(52))
        item = {"id": "p0r%d" % spec["index"], "port": 0, "index": spec["index"], "phase": 0, "record": record,
                "frame": None}
        if spec["kind"] == "tcp":
            item["fg"] = (0, spec["flow"], 0)
            item["fields"] = (0, 0, 0, spec["flags"])
            flows.append({"phase": 0, "pair": 0, "flow": spec["flow"], "generation": 0})
        if spec["sent_at"] is not None:
            first = int(spec["sent_at"] * US)
            item["frame"] = check.Frame(0, "tx", first, first + 576_000, b"", spec["index"] + 1)
        items.append(item)
    flows += [{"phase": 0, "pair": 0, "flow": flow, "generation": 1} for flow in reused]
    checker.expected = {"flows": flows}
    checker.port_streams = {0: items}
    checker.check_stream_order()
    return checker.violations


def queue_then(record, count=BOUND + 12):
    """count raw records sent 1 us apart from 1 us on, then the given record."""
    return [raw(n, n + 1) for n in range(count)] + [record]


# Made-up streams

def test_record_that_keeps_the_order_passes():
    assert stream_violations(queue_then(tcp(60, 60.5, flow=7, gated=True))) == []


def test_record_that_overtakes_beyond_the_bound_fails():
    # With 60 queue records ahead, r11 has exactly the bound of queue records between it and the record
    found = stream_violations(queue_then(tcp(60, 11.5, flow=7, gated=True)))
    assert [v.kind for v in found] == ["stream order"]
    assert found[0].message.startswith("p0r60 ") and "before p0r11 " in found[0].message
    assert "%d stream-queue records" % BOUND in found[0].message


def test_record_that_overtakes_within_the_bound_passes():
    # r12 has one record too few between it and the record, so the record may leave ahead of it
    assert stream_violations(queue_then(tcp(60, 12.5, flow=7, gated=True))) == []
    # and ahead of all of a queue that it could still find waiting
    assert stream_violations(queue_then(tcp(48, 0.5, flow=7, gated=True), count=BOUND)) == []


def test_each_late_record_fails_once():
    stream = queue_then(tcp(60, 0.5, flow=7, gated=True)) + [tcp(61, 0.7, flow=8, gated=True)]
    assert [v.message.split()[0] for v in stream_violations(stream)] == ["p0r60", "p0r61"]


# 47 raw records, one more record and one more raw record put r0 the bound ahead of r49 if the record counts
def around(other, reused=()):
    stream = [raw(n, n + 1) for n in range(BOUND - 1)] + [other, raw(48, 49), tcp(49, 0.5, flow=9, gated=True)]
    return stream_violations(stream, reused)


def test_first_segments_count_as_queue_records():
    assert [v.kind for v in around(tcp(47, 48, flow=3, start=True))] == ["stream order"]
    assert [v.kind for v in around(tcp(47, 48, flow=3, flags=SYN, start=True))] == ["stream order"]


@pytest.mark.parametrize("other", [
    tcp(47, 48, flow=4, gated=True, start=True),
    tcp(47, 48, flow=5, flags=SYN | ACK, start=True),
    tcp(47, None, flow=6, start=True),
], ids=["gated", "needs the offset", "never sent"])
def test_records_that_may_bypass_the_queue_are_not_counted(other):
    assert around(other) == []


def test_second_segments_and_reused_indices_are_not_counted():
    # Flow 3's first segment takes the place of r0, so its second one must not count
    stream = [tcp(0, 1, flow=3, start=True)] + [raw(n, n + 1) for n in range(1, BOUND - 1)] + \
        [tcp(47, 48, flow=3), raw(48, 49), tcp(49, 0.5, flow=9, gated=True)]
    assert stream_violations(stream) == []
    assert around(tcp(47, 48, flow=3, start=True), reused=[3]) == []


# Model runs

def write_run(directory, result):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in pins_lines(result)))
    with open(os.path.join(directory, "host_out.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in host_out_lines(result)))


@pytest.mark.parametrize("depth, fails", [(16, False), (check.STREAM_QUEUE_BOUND, False), (256, True)])
def test_stream_queue_depth_case_separates_deep_queues(tmp_path, monkeypatch, depth, fails):
    case, _ = model_run("stream_queue_depth", str(tmp_path / "case"), str(tmp_path / "own"))
    monkeypatch.setattr(predict, "STREAM_QUEUE_DEPTH", depth)
    write_run(str(tmp_path / "run"), run_model(case))
    found = check.check(str(tmp_path / "case"), str(tmp_path / "run"))
    if fails:
        # Each second segment that overtakes more first segments than the bound allows
        assert {v.kind for v in found} == {"stream order"}
        assert len(found) > 150
    else:
        assert found == []


@pytest.mark.parametrize("name", cases.NAMES)
def test_counted_records_take_the_models_stream_path(name, tmp_path):
    # The rule counts records by the decision rules alone. In the model each of them must have gone to the
    # stream queue.
    case, result = model_run(name, str(tmp_path / "case"), str(tmp_path / "run"))
    expected, dut = check.load_case(str(tmp_path / "case"))
    for claim in check.BRIDGE_CLAIMS:
        expected.get("claims", {}).pop(claim, None)
    checker = check.Checker(expected, dut, check.read_pins(str(tmp_path / "run" / "pins.log")),
                            check.read_host_out(str(tmp_path / "run" / "host_out.txt")))
    assert checker.run() == []
    shared = {}
    for info in expected["flows"]:
        shared.setdefault((info["pair"], info["flow"]), set()).add((info["phase"], info["generation"]))
    for port, items in checker.port_streams.items():
        for phase in {item["phase"] for item in items}:
            seen = set()
            for item in items:
                if item["phase"] != phase or not checker.always_queued(item, seen, shared) or not item["frame"]:
                    continue
                outcome = result.outcomes[item["id"]]
                assert outcome.phase == phase and outcome.path == "stream", item["id"]
