import filecmp
import os

import pytest

from tgen_model import cases, check, formats, regs
from tgen_model.case import main as case_main
from tgen_model.selftest import model_run

REQUIRED = ["loop_distance", "release_fg", "unequal_readahead", "index_reuse", "midconnection", "late_old_syn",
            "reset_tx", "reset_mem", "reset_gate", "reset_host", "reset_rx0", "fill_fullrate", "syn_options",
            "capture_vlan_ts", "readahead_future_gated", "slow_responses_17", "dropped_peer",
            "generation_unread_end", "midconnection_delayed_ack", "parked_stamps", "link_pull", "ack_clocked_bulk",
            "window_update", "syn_proxy", "reset_rx1", "reset_rx2", "reset_rx3", "dut_reorder", "eviction_rate",
            "cursor_stamped_head", "ack_ordinal", "duplicate_ack", "supersede_healthy", "smoke", "burst_one_flow",
            "stream_queue_depth", "long_header", "order_gap_sent", "read_ahead_one", "eviction_slots", "generation_overlap", "link_rx_clock", "capture_ring_full", "reset_mem_drain",
            "abort_tx_slots", "reset_tx_slots", "reset_host_credits", "one_sided_flow",
            "lost_syn_ack", "register_read_queue", "ack_ordinal_timer", "ack_ordinal_eviction",
            "ack_ordinal_retransmit"]

COMMITTED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def test_every_directed_case_is_defined():
    assert sorted(cases.NAMES) == sorted(REQUIRED)


def test_list_option(capsys):
    # flow/tb_cases.sh takes every word of --list as a case name
    assert case_main(["--list"]) == 0
    assert sorted(capsys.readouterr().out.split()) == sorted(REQUIRED)
    assert case_main(["--describe"]) == 0
    out = capsys.readouterr().out
    assert all(name in out for name in REQUIRED)


LONG = ["rate_line", "rate_line_fast_dut", "dut_latency_sweep"]


def test_long_cases_are_listed_apart(capsys):
    # make rate takes its cases from --list-long, and CI's list leaves them out
    assert case_main(["--list-long"]) == 0
    assert sorted(capsys.readouterr().out.split()) == sorted(LONG)
    assert not set(LONG) & set(cases.NAMES)
    for name in LONG:
        assert cases.build(name).claims


def test_duplicate_line_of_the_dut_description():
    from tgen_model.predict import DutConfig
    dut = DutConfig(duplicates={(0, 1, 7)})
    assert "duplicate 0 1 7" in dut.lines()
    assert DutConfig.parse("\n".join(dut.lines())).duplicates == {(0, 1, 7)}
    with pytest.raises(formats.FormatError):
        DutConfig.parse("duplicate 0 1")


@pytest.mark.parametrize("name", REQUIRED)
def test_case_passes_its_own_model_run(name, tmp_path):
    case, result = model_run(name, str(tmp_path / "case"), str(tmp_path / "run"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "run"), skip_claims=check.BRIDGE_CLAIMS) == []
    # At most 2 ms of replay, then the 1.1 ms capture flush of the last records. Eviction needs one sweep
    # to list the blocked flows, and a 2 ms timeout for the ones left to close at the second, and its healthy
    # flows wait for the eviction at the first pass. A receive reset's timeout reports come at the first pass
    # and may wait 1.1 ms to be drained, and so do those that wait behind a full capture ring.
    # The window update of ack_ordinal_timer leaves 1.5 ms after the start, and the healthy flow of
    # ack_ordinal_eviction finishes only after the evictions at the first pass. Pair B's pure ACK in
    # ack_ordinal_retransmit leaves 1.5 ms after the retransmission, about 1.7 ms after the start.
    limit = {"eviction_rate": 3_400_000, "capture_ring_full": 2_400_000, "ack_ordinal_timer": 2_750_000,
             "ack_ordinal_eviction": 2_300_000, "ack_ordinal_retransmit": 2_950_000}.get(
                 name, 2_300_000 if name.startswith("reset_rx") else 2_200_000)
    assert case.run_ns <= limit

    # Fill files decode, with every port stream closed by an end-of-stream record
    for number in range(len(case.phases)):
        for channel in (0, 1):
            name_hex = "fill_ch%d.hex" % channel if number == 0 else "fill_ch%d_phase%d.hex" % (channel, number)
            words = [int(line, 16) for line in open(tmp_path / "case" / name_hex)]
            blocks = formats.decode_blocks(formats.bytes_from_words(words))
            sequence = {}
            last = {}
            for header, records in blocks:
                assert header.port >> 1 == channel and header.kind == formats.BLOCK_REPLAY
                assert header.sequence == sequence.get(header.port, 0)
                sequence[header.port] = header.sequence + 1
                last[header.port] = formats.decode_record(records[-1])
            assert all(r.type == formats.TYPE_END and not r.last for r in last.values())


def test_cases_are_deterministic(tmp_path):
    case_main(["--name", "smoke", "--out", str(tmp_path / "a")])
    case_main(["--name", "smoke", "--out", str(tmp_path / "b")])
    comparison = filecmp.dircmp(tmp_path / "a", tmp_path / "b")
    assert not comparison.diff_files and not comparison.left_only


def test_committed_smoke_case_is_current(tmp_path):
    case_main(["--name", "smoke", "--out", str(tmp_path / "smoke")])
    comparison = filecmp.dircmp(os.path.join(COMMITTED, "smoke"), tmp_path / "smoke")
    assert not comparison.diff_files and not comparison.left_only and not comparison.right_only


def test_host_script_items_are_well_formed(tmp_path):
    case_main(["--name", "reset_gate", "--out", str(tmp_path / "c")])
    lines = [l for l in open(tmp_path / "c" / "host_script.txt").read().splitlines() if l and not l.startswith("#")]
    assert lines[-1] == "END"
    for line in lines:
        words = line.split()
        assert words[0] in ("W", "R", "F", "WAIT", "WAITLINK", "ARMED", "RESET", "RPACKETS", "END")
        if words[0] in ("W", "ARMED"):
            int(words[1], 16), int(words[2], 16)
        if words[0] == "ARMED":
            assert len(words) == 4 and int(words[3], 16) == 0x010094
        if words[0] == "W":
            assert len(words) == 3 or words[3] == "run"
        if words[0] == "F":
            assert os.path.exists(tmp_path / "c" / words[2])
    assert "RESET gate" in lines
    assert sum(1 for line in lines if line.startswith("ARMED ")) == 2
    assert sum(1 for line in lines if line.startswith("W ") and line.endswith(" run")) == 2


@pytest.mark.parametrize("name", cases.NAMES)
def test_every_case_checks_packets_out_last(name, tmp_path):
    # The host reads PACKETS_OUT once the run is over and checks it against the packets it took
    case_main(["--name", name, "--out", str(tmp_path / "c")])
    lines = [l for l in open(tmp_path / "c" / "host_script.txt").read().splitlines() if l and not l.startswith("#")]
    assert lines[-2:] == ["RPACKETS", "END"]


def test_read_queue_case_overfills_the_response_queue(tmp_path):
    # Each burst sends more reads than the bridge's four queued responses while TXE_N is held high, with no
    # blocking read and no write among them, and waits for them only after that
    case_main(["--name", "register_read_queue", "--out", str(tmp_path / "c")])
    lines = [l for l in open(tmp_path / "c" / "host_script.txt").read().splitlines() if l and not l.startswith("#")]
    holds = [n for n, line in enumerate(lines) if line.startswith("HOLDTXE")]
    assert len(holds) == 2
    for start in holds:
        words = lines[start].split()
        assert words[2] == "nowait" and int(words[1]) >= 10000
        assert lines[start - 1].startswith("R 000000 ")
        end = lines.index("RWAIT", start)
        reads = lines[start + 1:end]
        assert len(reads) > 4 and all(line.startswith("RQ ") for line in reads)
        addresses = [line.split()[1] for line in reads]
        assert len(set(addresses[:5])) == 5
        assert lines[end + 1] == "RPACKETS"


def test_paced_counts_queued_reads_as_requests():
    from tgen_model.case import _paced
    lines = ["W 000008 %08x" % n for n in range(20)] + ["RQ 000000 -"] * 20
    out = _paced(lines)
    assert sum(1 for line in out if line.startswith("R 000000 ")) == 1
    assert out.index("R 000000 5447454e ffffffff") == 31


def _old_peer_rule_run(case, run_dir, fault=None):
    """A run of the model with an old sent-side peer rule put back, by default the one in which any sent segment
    with the awaited acknowledgment counts as the peer."""
    from tgen_model.predict import FAULT_SENT_ACK_ANY, host_out_lines, pins_lines, simulate
    first = case.first
    phases = [(phase.record(), phase.run_offset_ns * 1000, None) for phase in case.phases]
    result = simulate(phases, first.ports, first.client_port_base, first.timeout_ms, first.read_ahead, case.dut,
                      (fault or FAULT_SENT_ACK_ANY,))
    os.makedirs(run_dir, exist_ok=True)
    for name, lines in (("pins.log", pins_lines(result)), ("host_out.txt", host_out_lines(result)),
                        ("tb_result.txt", ["PASS"])):
        with open(os.path.join(run_dir, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    return result


@pytest.mark.parametrize("name,flow,kind,unsent", [
    ("ack_ordinal_timer", (0, 430, 0), formats.REPORT_TIMED_OUT, ["p0r3", "p1r1", "p1r2"]),
    ("ack_ordinal_eviction", (0, 440, 0), formats.REPORT_EVICTED, ["p0r16", "p1r8"]),
])
def test_ack_ordinal_cases_need_the_ordinal_in_the_sent_compare(name, flow, kind, unsent, tmp_path):
    # With the ordinal left out of the compare the healthy flow closes at the first sweep pass, and its
    # awaited record and the ones behind it never leave
    case, good = model_run(name, str(tmp_path / "case"), str(tmp_path / "good"))
    assert flow not in good.closed
    old = _old_peer_rule_run(cases.build(name), str(tmp_path / "old"))
    assert old.closed[flow][0] == kind and 1_000_000_000 <= old.closed[flow][2] < 1_100_000_000
    assert all(old.outcomes[entry].start_ps is None for entry in unsent)
    assert all(good.outcomes[entry].start_ps is not None for entry in unsent)
    violations = check.check(str(tmp_path / "case"), str(tmp_path / "old"), skip_claims=check.BRIDGE_CLAIMS)
    assert any("pair 0 flow %d generation 0 should complete" % flow[1] in str(v) for v in violations)


def test_ack_ordinal_timer_reads_timed_out_at_the_end(tmp_path):
    # The register read checks TIMED_OUT of pair A once every frame has come back, and the awaited ACK leaves
    # after the first sweep pass has visited every flow
    case, result = model_run("ack_ordinal_timer", str(tmp_path / "case"), str(tmp_path / "run"))
    lines = open(tmp_path / "case" / "host_script.txt").read().splitlines()
    read = "R %06x 00000000" % regs.address("gate.timed_out", 0)
    assert read in lines
    waited = sum(int(line.split()[1]) for line in lines[lines.index("W %06x 00000000 run"
                                                                     % regs.address(regs.RUN_REGISTER)):
                                                        lines.index(read)] if line.startswith("WAIT "))
    assert waited * 1000 > max(frame.last_ps for frame in result.pins)
    update = result.outcomes["p0r2"].start_ps
    assert update > 1_100_000_000 and result.outcomes["p1r1"].stamp_ps > update


def test_ack_ordinal_retransmit_needs_the_occurrence_rule_in_the_sent_count(tmp_path):
    # S awaits W as the second occurrence of D's acknowledgment. An engine that counts the retransmission D'
    # as an occurrence on the sent side takes D' for S's peer, so on pair B the first sweep pass counts the
    # flow to its timeout while W is still 0.7 ms away. Pair A's W has come back by then.
    from tgen_model.predict import FAULT_SENT_EVERY_REPEAT
    case, good = model_run("ack_ordinal_retransmit", str(tmp_path / "case"), str(tmp_path / "good"))
    assert check.check(str(tmp_path / "case"), str(tmp_path / "good"), skip_claims=check.BRIDGE_CLAIMS) == []
    assert good.closed == {}
    assert all(outcome.start_ps is not None for outcome in good.outcomes.values())
    for retransmission, update, reply in (("p0r2", "p0r3", "p1r1"), ("p2r2", "p2r3", "p3r1")):
        # S is stamped by W's return and leaves its recorded 30 us after it
        assert good.outcomes[update].start_ps < good.outcomes[reply].stamp_ps
        assert 30_000_000 <= good.outcomes[reply].start_ps - good.outcomes[reply].stamp_ps < 32_000_000
        assert good.outcomes[update].start_ps - good.outcomes[retransmission].start_ps >= 200_000_000
    assert good.outcomes["p2r3"].start_ps > 1_100_000_000

    old = _old_peer_rule_run(cases.build("ack_ordinal_retransmit"), str(tmp_path / "old"), FAULT_SENT_EVERY_REPEAT)
    assert list(old.closed) == [(1, 461, 0)]
    kind, port, time = old.closed[(1, 461, 0)]
    assert kind == formats.REPORT_TIMED_OUT and 1_000_000_000 <= time < 1_100_000_000
    unsent = sorted(entry for entry, outcome in old.outcomes.items() if outcome.start_ps is None)
    assert unsent == ["p2r4", "p3r1", "p3r2"]
    violations = [str(v) for v in check.check(str(tmp_path / "case"), str(tmp_path / "old"),
                                              skip_claims=check.BRIDGE_CLAIMS)]
    assert "claim: pair 1 flow 461 generation 0 should complete, but p2r4, p3r1, p3r2 never left" in violations
    assert "claim: pair 1 flow 461 generation 0 should complete, but was reported timed out" in violations
    assert not any("flow 460 " in v for v in violations)


def test_ack_ordinal_retransmit_reads_timed_out_of_both_pairs_at_the_end(tmp_path):
    case, result = model_run("ack_ordinal_retransmit", str(tmp_path / "case"), str(tmp_path / "run"))
    lines = open(tmp_path / "case" / "host_script.txt").read().splitlines()
    start = lines.index("W %06x 00000000 run" % regs.address(regs.RUN_REGISTER))
    for pair in (0, 1):
        read = "R %06x 00000000" % regs.address("gate.timed_out", pair)
        assert read in lines
        waited = sum(int(line.split()[1]) for line in lines[start:lines.index(read)] if line.startswith("WAIT "))
        assert waited * 1000 > max(frame.last_ps for frame in result.pins)
