"""Fill credit rule of the checker, on made-up host logs."""
import pytest

from tgen_model import check, formats, regs

STATUS = regs.address("mem.status")
CREDITS = regs.address("mem.credits")

# 1,024 fill words on each channel, 16 credits
PHASE = {"run_offset_ns": 0, "abort_ns": None, "reset": None, "fill_words": [1024, 1024]}


def status(channel0, channel1):
    return " ".join("%08x" % w for w in formats.encode_packet(formats.status_packet(channel0, channel1, 0x3C)))


def read(address, value):
    packet = formats.Packet(formats.PACKET_READ_RESPONSE, 0, [address, value, formats.READ_OK])
    return " ".join("%08x" % w for w in formats.encode_packet(packet))


def armed(channel0=32, channel1=32):
    """The host's restart: the memory STATUS with the session running, then CREDITS."""
    return [read(STATUS, regs.MEM_SESSION_RUNNING), read(CREDITS, channel1 << 16 | channel0)]


def credit_violations(tmp_path, lines, phases=(PHASE,), resets=()):
    path = tmp_path / "host_out.txt"
    path.write_text("".join(line + "\n" for line in lines))
    checker = check.Checker.__new__(check.Checker)
    checker.violations = []
    checker.expected = {"phases": [dict(phase) for phase in phases], "resets": list(resets)}
    checker.packets = check.read_host_out(str(path))
    checker.check_credits()
    return checker.violations


GOOD = [status(0, 0), read(regs.address("global.id"), regs.GLOBAL_ID), status(0, 0), status(32, 32)] + armed() + \
    [status(32, 32), status(40, 33), status(48, 48), "reset 90000000 0 0", status(48, 48), read(CREDITS, 48 << 16 | 48)]


def test_good_log_passes(tmp_path):
    assert credit_violations(tmp_path, GOOD) == []


def test_count_back_to_zero_after_a_bridge_reset_fails(tmp_path):
    lines = list(GOOD)
    lines.insert(lines.index("reset 90000000 0 0") + 1, status(0, 0))
    found = credit_violations(tmp_path, lines)
    assert [v.kind for v in found] == ["credit count", "credit count"]
    assert "status packet shows 0 credits on channel 0, back from 48" in found[0].message


def test_count_one_step_back_fails(tmp_path):
    lines = GOOD[:-3] + [status(47, 48)] + GOOD[-3:]
    found = credit_violations(tmp_path, lines)
    assert len(found) == 1 and "shows 47 credits on channel 0, back from 48" in found[0].message


def test_read_of_credits_back_fails(tmp_path):
    lines = GOOD[:-1] + [read(CREDITS, 48 << 16 | 40)]
    found = credit_violations(tmp_path, lines)
    assert len(found) == 1 and "read of CREDITS shows 40 credits on channel 0, back from 48" in found[0].message


def test_count_beyond_the_fill_fails(tmp_path):
    # 32 and the 16 credits of 4,096 bytes
    assert credit_violations(tmp_path, armed() + [status(48, 48)]) == []
    found = credit_violations(tmp_path, armed() + [status(48, 49)])
    assert len(found) == 1 and "shows 49 credits on channel 1, more than 32" in found[0].message


def test_count_beyond_the_arm_value_before_any_fill_fails(tmp_path):
    found = credit_violations(tmp_path, [status(0, 0), status(33, 32)] + armed())
    assert len(found) == 1 and "shows 33 credits on channel 0" in found[0].message


def test_restart_is_required_for_every_session(tmp_path):
    found = credit_violations(tmp_path, [status(0, 0), status(32, 32)])
    assert len(found) == 1 and "restarted its credit count at 0 arms" in found[0].message
    found = credit_violations(tmp_path, armed() + armed())
    assert len(found) == 1 and "beyond the case's 1" in found[0].message


def test_credits_read_without_a_running_session_is_no_restart(tmp_path):
    lines = armed() + [status(40, 40), read(STATUS, 0), read(CREDITS, 32 << 16 | 32)]
    found = credit_violations(tmp_path, lines)
    assert len(found) == 2 and all("read of CREDITS shows 32" in v.message for v in found)


def second_phase(abort=None):
    return [dict(PHASE, abort_ns=None if abort is None else 60_000, reset=abort),
            dict(PHASE, run_offset_ns=200_000)]


def test_next_arm_loads_32_once(tmp_path):
    lines = armed() + [status(44, 44), status(32, 32), status(32, 32)] + armed()
    assert credit_violations(tmp_path, lines, second_phase()) == []
    lines = armed() + [status(44, 44), status(32, 32), status(36, 36), status(32, 32)] + armed()
    found = credit_violations(tmp_path, lines, second_phase())
    assert [v.message.split(": ", 1)[1] for v in found] == [
        "status packet shows 32 credits on channel 0, back from 36",
        "status packet shows 32 credits on channel 1, back from 36"]


@pytest.mark.parametrize("domain, passes", [("gate", True), ("mem", True), ("tx", False)])
def test_abort_of_an_armed_session_loads_32(tmp_path, domain, passes):
    # A clk_tx reset disarms the transmit side, so only the next arm loads the count again
    lines = armed() + [status(44, 44), status(32, 32), status(36, 36), status(32, 32)] + armed()
    found = credit_violations(tmp_path, lines, second_phase(domain))
    assert (found == []) == passes


def test_timed_reset_of_clk_gate_loads_32(tmp_path):
    lines = armed() + [status(44, 44), status(32, 32)]
    assert len(credit_violations(tmp_path, lines)) == 2
    assert credit_violations(tmp_path, lines, resets=[{"ns": 50_000, "domain": "gate"}]) == []
    assert len(credit_violations(tmp_path, lines, resets=[{"ns": 50_000, "domain": "rx0"}])) == 2


def test_memory_reset_clears_the_count(tmp_path):
    lines = armed() + [status(44, 44), "mem_reset 70000000", status(0, 0), status(32, 32)] + armed()
    assert credit_violations(tmp_path, lines, second_phase("mem")) == []
    lines = armed() + [status(44, 44), status(0, 0), "mem_reset 70000000", status(32, 32)] + armed()
    assert len(credit_violations(tmp_path, lines, second_phase("mem"))) == 2


def test_count_wraps_modulo_2_16(tmp_path):
    # 4,200,000 fill words (16.8 MB) return 65,625 credits, so the count passes 2^16
    phases = [dict(PHASE, fill_words=[4_200_000, 0])]
    lines = armed() + [status(30000, 32), status(60000, 32), status(65535, 32), status(0, 32), status(5, 32)]
    assert credit_violations(tmp_path, lines, phases) == []
