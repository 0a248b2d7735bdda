"""Case directories for the top-level testbench: host script, fill files, DUT channel and expectations."""

import argparse
import json
import os
import sys
from dataclasses import dataclass, field
from typing import Optional

from . import formats, regs
from .flows import BYTE_PS, Session
from .predict import DutConfig, simulate, RELEASE_LIMIT_PS, PREFETCH_PS

US = 1000
MS = 1_000_000

# SDRAM ring layout in bytes
REPLAY_RING_BASE = 0x0000000
CAPTURE_RING_BASE = 0x2000000
RING_SIZE = 0x0800000

# A record's timing class is trusted only if the model's decision time can
# be twice as late, plus this slack, without changing it.
DECISION_SLACK_PS = 5_000_000

# A record on a quiet port reaches the host within this time: the capture
# ring writer flushes a partial line after 100 us, and the drain engine sends
# a partial block once its records have waited 1 ms.
CAPTURE_FLUSH_NS = 1_100_000

# Run time kept after the last predicted event beyond the flush, because the
# testbench's frames can trail the model's by some microseconds
SETTLE_MARGIN_NS = 50_000

# Time allowed for configuration and fill ahead of a second run
REARM_NS = 25000

# The host sets run only once the fill has reached the rings, because the model's
# readers take every record from the arm on. The bridge model moved one channel's
# fill at about 230 MB/s (eviction_rate), and the wait allows 200 MB/s.
FILL_NS_PER_BYTE = 5
FILL_SETTLE_NS = 20000

# Version of expected.json. Version 2 records carry acknowledgment ordinals, and version 3 phases carry
# their fill words and the case its timed resets.
FORMAT = 3


def phase_suffix(number):
    """Ending of the record names and fill files of a phase. The first phase keeps the plain names."""
    return "" if number == 0 else "_phase%d" % number


@dataclass
class Phase:
    session: Session
    run_offset_ns: int = 0
    abort_ns: Optional[int] = None
    reset: Optional[str] = None
    recording: object = None
    number: int = 0

    def record(self):
        if self.recording is None:
            self.recording = self.session.record(phase_suffix(self.number))
        return self.recording


@dataclass
class Case:
    name: str
    description: str
    seed: int
    phases: list
    dut: DutConfig = field(default_factory=DutConfig)
    run_ns: int = 2 * MS
    records_per_block: int = 48
    relax: dict = field(default_factory=dict)
    may_abort: set = field(default_factory=set)
    windows: list = field(default_factory=list)
    during_run: list = field(default_factory=list)
    late_fill: tuple = ()
    resets: list = field(default_factory=list)
    script: list = field(default_factory=list)
    setup: list = field(default_factory=list)
    capture_sizes: dict = field(default_factory=dict)
    drift_allowance_ps: int = 1000
    drift_ppm: int = 200
    timestamp_tolerance_ps: int = 24000
    claims: dict = field(default_factory=dict)

    def __post_init__(self):
        # Each phase numbers its records from p<port>r0 again, so a later phase's names take its number
        for number, phase in enumerate(self.phases):
            if phase.recording is not None and phase.number != number:
                raise ValueError("phase %d of case %s was recorded before it was placed" % (number, self.name))
            phase.number = number

    @property
    def first(self):
        return self.phases[0].session


# Host script

def _configure(session, lines, capture_sizes=None):
    lines.append("# port and pair configuration")
    for cfg in session.ports:
        high, low = regs.mac_words(cfg.dst_mac)
        lines.append("W %06x %08x" % (regs.address("tx.dst_mac_low", cfg.port), low))
        lines.append("W %06x %08x" % (regs.address("tx.dst_mac_high", cfg.port), high))
        high, low = regs.mac_words(cfg.src_mac)
        lines.append("W %06x %08x" % (regs.address("tx.src_mac_low", cfg.port), low))
        lines.append("W %06x %08x" % (regs.address("tx.src_mac_high", cfg.port), high))
        lines.append("W %06x %08x" % (regs.address("tx.vlan_tci", cfg.port), cfg.tci if cfg.vlan else 0))
    for pair in (0, 1):
        for port in (2 * pair, 2 * pair + 1):
            lines.append("W %06x %08x" % (regs.address("rx.client_port_base", port), session.client_port_base[pair]))
        lines.append("W %06x %08x" % (regs.address("gate.timeout", pair), session.timeout_ms))
        lines.append("W %06x %08x" % (regs.address("gate.read_ahead", pair), session.read_ahead))
    lines.append("# rings")
    for port in range(4):
        lines.append("W %06x %08x" % (regs.address("mem.replay_base", port), REPLAY_RING_BASE + port * RING_SIZE))
        lines.append("W %06x %08x" % (regs.address("mem.replay_size", port), RING_SIZE))
        lines.append("W %06x %08x" % (regs.address("mem.capture_base", port), CAPTURE_RING_BASE + port * RING_SIZE))
        size = (capture_sizes or {}).get(port, RING_SIZE)
        lines.append("W %06x %08x" % (regs.address("mem.capture_size", port), size))


def _tx_control(cfg):
    return regs.TX_ENABLE | (regs.TX_VLAN if cfg.vlan else 0)


def fill_name(channel, phase):
    return "fill_ch%d%s.hex" % (channel, phase_suffix(phase))


def fill_wait_ns(case, number):
    """Wait from the fill commands to run, long enough for the whole fill to reach the rings."""
    late = set(case.late_fill) if number == 0 else set()
    recording = case.phases[number].record()
    words = [len(fill_words(recording, channel, case.records_per_block)) for channel in (0, 1)
             if channel not in late]
    return FILL_SETTLE_NS + 4 * max(words, default=0) * FILL_NS_PER_BYTE


def host_script(case):
    control = regs.address("txc.control")
    lines = ["# case %s" % case.name, "WAITLINK",
             "R %06x %08x ffffffff" % (regs.address("global.id"), regs.GLOBAL_ID)]
    lines.extend(case.setup)
    now = 0
    for number, phase in enumerate(case.phases):
        if number:
            lines.append("WAIT %d" % max(0, phase.run_offset_ns - now - REARM_NS
                                         - (fill_wait_ns(case, number) - FILL_SETTLE_NS)))
            now = phase.run_offset_ns
        _configure(phase.session, lines, case.capture_sizes)
        lines.append("# arm, fill and run")
        lines.append("W %06x %08x" % (control, regs.CONTROL_STOP))
        lines.append("W %06x %08x" % (regs.address("txc.start_low"), 0))
        lines.append("W %06x %08x" % (regs.address("txc.start_high"), regs.START_HELD))
        lines.append("W %06x %08x" % (control, regs.CONTROL_ARM))
        lines.append("ARMED %06x %08x %06x" % (regs.address("mem.status"), regs.MEM_SESSION_RUNNING,
                                              regs.address("mem.credits")))
        late = set(case.late_fill) if number == 0 else set()
        for channel in (0, 1):
            if channel not in late:
                lines.append("F %d %s" % (channel, fill_name(channel, number)))
        lines.append("WAIT %d" % fill_wait_ns(case, number))
        for cfg in phase.session.ports:
            lines.append("W %06x %08x" % (regs.address("tx.control", cfg.port), _tx_control(cfg)))
        lines.append("W %06x %08x run" % (regs.address(regs.RUN_REGISTER), 0))
        for channel in sorted(late):
            lines.append("F %d %s" % (channel, fill_name(channel, number)))
        if number == 0:
            lines.extend(case.during_run)
        # Resets and timed script items of the phase. A script item (time, lines, duration) goes ahead of a
        # reset at the same time, and its lines are taken to last the duration given.
        def in_phase(ns):
            return ns >= phase.run_offset_ns and (number + 1 == len(case.phases)
                                                  or ns < case.phases[number + 1].run_offset_ns)
        timed = [(reset[0], 1, " ".join(str(word) for word in reset[1:]), 0) for reset in case.resets
                 if in_phase(reset[0])]
        timed += [(ns, 0, items, duration) for ns, items, duration in case.script if in_phase(ns)]
        if phase.abort_ns is not None:
            timed.append((phase.run_offset_ns + phase.abort_ns, 1, phase.reset, 0))
        for ns, is_reset, what, duration in sorted(timed, key=lambda item: item[:2]):
            lines.append("WAIT %d" % max(0, ns - now))
            now = max(now, ns)
            if is_reset:
                lines.append("RESET %s" % what)
                lines.append("# first access after the reset")
                lines.append(_first_access(what.split()[0]))
            else:
                lines.extend(what)
                now += duration
    lines.append("WAIT %d" % max(0, case.run_ns - now))
    lines.append("# counters")
    for pair in (0, 1):
        lines.append("R %06x - 00000000" % regs.address("gate.timed_out", pair))
    lines.append("R %06x - 00000000" % regs.address("mem.fill_errors", 0))
    lines.append("# device-to-host packets counted against those taken")
    lines.append("RPACKETS")
    lines.append("END")
    return _paced(lines)


# The bridge queues 32 register requests and drops the rest, and only a read
# response tells the host that the queue has drained. A read queued with RQ
# counts as a request, as a write does.
WRITES_PER_READ = 31


def _paced(lines):
    out = []
    writes = 0
    for line in lines:
        if line.startswith(("R ", "RWAIT", "RPACKETS")):
            writes = 0
        elif line.startswith(("W ", "RQ ")) or (line.startswith("RESET ") and line.split()[1] != "host"):
            if writes == WRITES_PER_READ:
                out.append("R %06x %08x ffffffff" % (regs.address("global.id"), regs.GLOBAL_ID))
                writes = 0
            writes += 1
        out.append(line)
    return out


def _first_access(domain):
    if domain == "tx":
        return "R %06x - 00000000" % regs.address("tx.frames", 0)
    if domain == "mem":
        return "R %06x - 00000000" % regs.address("mem.status")
    if domain == "gate":
        return "R %06x - 00000000" % regs.address("gate.opened", 0)
    if domain == "host":
        return "R %06x %08x ffffffff" % (regs.address("global.id"), regs.GLOBAL_ID)
    if domain.startswith("rx"):
        return "R %06x - 00000000" % regs.address("rx.frames", int(domain[2:]))
    raise ValueError("reset domain %r" % domain)


# Fill blocks

def port_records(recording, port):
    out = []
    for entry in recording.ports[port]:
        out.append(formats.encode_record(entry.record))
        if entry.extension is not None:
            out.append(formats.encode_record(entry.extension))
    out.append(formats.encode_record(formats.end_of_stream()))
    return out


def fill_words(recording, channel, per_block):
    blocks = {}
    for port in (2 * channel, 2 * channel + 1):
        records = port_records(recording, port)
        blocks[port] = []
        for start in range(0, len(records), per_block):
            chunk = records[start:start + per_block]
            # Keep a SYN and its header extension in one block.
            blocks[port].append(chunk)
        fixed = []
        for chunk in blocks[port]:
            if fixed and formats.decode_record(chunk[0]).type == formats.TYPE_EXTENSION:
                fixed[-1].append(chunk.pop(0))
            if chunk:
                fixed.append(chunk)
        blocks[port] = fixed
    words = []
    longest = max(len(b) for b in blocks.values())
    for index in range(longest):
        for port in (2 * channel, 2 * channel + 1):
            if index < len(blocks[port]):
                data = formats.encode_block(port, formats.BLOCK_REPLAY, index, blocks[port][index])
                words.extend(formats.words_from_bytes(data))
    return words


# Expectations

def _entry_json(entry, phase, index):
    record = entry.record
    item = {"id": entry.id, "phase": phase, "port": entry.port, "index": index, "type": record.type,
            "length": record.length, "flow": record.flow, "generation": record.generation,
            "last": record.last, "start": record.start, "gated": record.gated, "kind": record.awaited_kind,
            "awaited": record.awaited, "gap": record.gap, "header": record.header.hex()}
    if entry.extension is not None:
        item["extension"] = entry.extension.header.hex()
    return item


def classify(case, result, recording, phase_number):
    """Timing class of every record, trusted only where the decision time cannot change it."""
    read_start = case.phases[phase_number].run_offset_ns * 1000 - PREFETCH_PS
    classes = {}
    for port, entries in recording.ports.items():
        previous = {}
        for entry in entries:
            outcome = result.outcomes[entry.id]
            record = entry.record
            key = entry.flow_key
            if record.type == formats.TYPE_END:
                classes[entry.id] = "end"
                continue
            # A record that waited for its generation to open leaves on its own due time, which the
            # specification does not tie to the port's stream, so only the minimum gap is checked.
            if outcome.start_ps is None or outcome.decided_ps is None or outcome.waited_open:
                classes[entry.id] = "loose"
                continue
            latest = outcome.decided_ps + max(DECISION_SLACK_PS, outcome.decided_ps - read_start)
            prior = previous.get(key)
            if record.type == formats.TYPE_RAW:
                cls = "stream" if outcome.start_ps > latest else "loose"
            elif outcome.path == "stream":
                segment = entry.segment
                ack_free = not segment.flags & 0x10 or _no_syn(segment.flow)
                cls = "stream" if prior is None and ack_free and outcome.start_ps > latest else "loose"
            elif outcome.path == "order" and not record.gated:
                prior_outcome = result.outcomes[prior.id] if prior is not None else None
                cls = "order" if prior_outcome is not None and prior_outcome.start_ps is not None \
                    and prior_outcome.start_ps > latest else "loose"
            elif outcome.path == "gated" or (record.gated and outcome.path == "order"):
                cls = "gated" if outcome.stamp_ps is not None and outcome.stamp_ps > latest else "loose"
            else:
                cls = "loose"
            classes[entry.id] = cls
            if key is not None:
                previous[key] = entry
    return classes


def _no_syn(flow):
    starts = [s for s in flow.segments if s.start]
    return any(not s.flags & 0x02 for s in starts)


def run_model(case):
    phases = []
    for phase in case.phases:
        abort = None if phase.abort_ns is None else (phase.run_offset_ns + phase.abort_ns) * 1000
        phases.append((phase.record(), phase.run_offset_ns * 1000, abort))
    first = case.first
    return simulate(phases, first.ports, first.client_port_base, first.timeout_ms, first.read_ahead, case.dut)


def expected(case, result):
    first = case.first
    records = []
    flows = []
    for number, phase in enumerate(case.phases):
        recording = phase.record()
        classes = classify(case, result, recording, number)
        for port in range(4):
            for index, entry in enumerate(recording.ports[port]):
                item = _entry_json(entry, number, index)
                item["class"] = classes[entry.id]
                records.append(item)
        for flow in phase.session.flows:
            key = (flow.pair, flow.index, flow.generation & 15)
            closed = result.closed.get(key)
            expect = "complete"
            if key in case.may_abort or phase.abort_ns is not None:
                expect = "may_abort"
            elif closed is not None:
                expect = "timeout"
            flows.append({"phase": number, "pair": flow.pair, "flow": flow.index, "generation": flow.generation & 15,
                          "no_syn": _no_syn(flow) if flow.segments else False, "expect": expect})
    predicted_tx = [{"id": o.entry_id, "start_ps": o.start_ps, "ack_add": o.ack_add}
                    for o in result.outcomes.values() if o.start_ps is not None and not o.discarded]
    out = {
        "format": FORMAT,
        "name": case.name,
        "description": case.description,
        "seed": case.seed,
        "byte_ps": BYTE_PS,
        "limits": {"release_ps": RELEASE_LIMIT_PS, "ungated_tolerance_ps": BYTE_PS,
                   "drift_allowance_ps": case.drift_allowance_ps, "drift_ppm": case.drift_ppm,
                   "timestamp_tolerance_ps": case.timestamp_tolerance_ps, "min_idle_bytes": 12,
                   "timeout_ms": first.timeout_ms, "sweep_ms": 1},
        "ports": [{"port": c.port, "dst_mac": c.dst_mac.hex(), "src_mac": c.src_mac.hex(), "vlan": c.vlan,
                   "tci": c.tci} for c in first.ports],
        "client_port_base": list(first.client_port_base),
        "phases": [{"run_offset_ns": p.run_offset_ns, "abort_ns": p.abort_ns, "reset": p.reset,
                    "fill_words": [len(fill_words(p.record(), channel, case.records_per_block)) for channel in (0, 1)]}
                   for p in case.phases],
        "resets": [{"ns": reset[0], "domain": reset[1]} for reset in case.resets],
        "relax": case.relax,
        "windows": case.windows,
        "run_ns": case.run_ns,
        "records": records,
        "flows": flows,
        "predicted": {
            "tx": predicted_tx,
            "offsets": [{"pair": k[0], "flow": k[1], "generation": k[2], "direction": k[3], "offset": v}
                        for k, v in sorted(result.offsets.items())],
            "closed": [{"pair": k[0], "flow": k[1], "generation": k[2], "kind": v[0], "port": v[1],
                        "time_ps": v[2]} for k, v in sorted(result.closed.items())],
        },
    }
    # Claims are written only where a case makes them, so older cases read as before
    if case.claims:
        out["claims"] = case.claims
    return out


def settle_run(case, result):
    """Extends the run past the last predicted event by the capture flush time."""
    times = [f.last_ps for f in result.pins] + [t for t, _ in result.reports]
    if times:
        end_ns = (max(times) - case.phases[0].run_offset_ns * 1000) // 1000
        case.run_ns = max(case.run_ns, end_ns + CAPTURE_FLUSH_NS + SETTLE_MARGIN_NS)


def write_case(case, out):
    os.makedirs(out, exist_ok=True)
    result = run_model(case)
    settle_run(case, result)
    for number, phase in enumerate(case.phases):
        for channel in (0, 1):
            words = fill_words(phase.record(), channel, case.records_per_block)
            with open(os.path.join(out, fill_name(channel, number)), "w") as handle:
                handle.write("".join("%08x\n" % w for w in words))
    with open(os.path.join(out, "host_script.txt"), "w") as handle:
        handle.write("\n".join(host_script(case)) + "\n")
    with open(os.path.join(out, "dut.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in case.dut.lines()))
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump(expected(case, result), handle, indent=1, sort_keys=True)
        handle.write("\n")
    return result


def main(argv=None):
    from . import cases
    parser = argparse.ArgumentParser(prog="python3 -m tgen_model.case", description="Write a case directory.")
    parser.add_argument("--name", help="case name (see --list)")
    parser.add_argument("--out", help="case directory to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records-per-block", type=int, default=None)
    parser.add_argument("--list", action="store_true", help="print the case names, one a line, and stop")
    parser.add_argument("--list-long", action="store_true",
                        help="print the names of the long cases (many minutes each), one a line, and stop")
    parser.add_argument("--describe", action="store_true", help="print each case with its description and stop")
    args = parser.parse_args(argv)
    if args.list:
        print("\n".join(cases.NAMES))
        return 0
    if args.list_long:
        print("\n".join(cases.LONG_NAMES))
        return 0
    if args.describe:
        for name in cases.NAMES:
            print("%-28s %s" % (name, cases.describe(name)))
        return 0
    if not args.name or not args.out:
        parser.error("--name and --out are required")
    if args.name not in cases.NAMES and args.name not in cases.LONG_NAMES:
        parser.error("unknown case %r (try --list or --list-long)" % args.name)
    case = cases.build(args.name, args.seed)
    if args.records_per_block:
        case.records_per_block = args.records_per_block
    write_case(case, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
