"""Checker rules for a block cut by a clk_mem reset, capture overflow counts and link claims."""
import os

from tgen_model import check, formats
from tgen_model.predict import pins_lines, host_out_lines
from tgen_model.selftest import model_run


def write_run(directory, result, extra=None):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in pins_lines(result)))
    lines = host_out_lines(result)
    if extra is not None:
        lines = extra(lines)
    with open(os.path.join(directory, "host_out.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def kinds(found):
    return sorted({v.kind for v in found})


def first_packet_of_a_two_packet_block(lines):
    for index, line in enumerate(lines):
        header = int(line.split()[0], 16)
        if header >> 28 == formats.PACKET_DRAIN and not header >> 25 & 1:
            return index
    raise AssertionError("no block of two packets in the log")


def test_block_cut_by_a_memory_reset(tmp_path):
    case_dir, run_dir = str(tmp_path / "case"), str(tmp_path / "run")
    case, result = model_run("reset_mem_drain", case_dir, run_dir)
    assert check.check(case_dir, run_dir, skip_claims=check.BRIDGE_CLAIMS) == []

    # The first packet of a block, sent again and cut short by the block itself
    def cut(lines, marker):
        index = first_packet_of_a_two_packet_block(lines)
        return lines[:index] + [lines[index]] + marker + lines[index:]

    write_run(str(tmp_path / "bare"), result, lambda lines: cut(lines, []))
    found = check.check(case_dir, str(tmp_path / "bare"), skip_claims=check.BRIDGE_CLAIMS)
    assert kinds(found) == ["capture block"]

    write_run(str(tmp_path / "reset"), result, lambda lines: cut(lines, ["mem_reset 1000"]))
    assert check.check(case_dir, str(tmp_path / "reset"), skip_claims=check.BRIDGE_CLAIMS) == []

    # The excuse ends once a block that began after the reset has ended whole
    def late(lines):
        ends = [n for n, line in enumerate(lines) if int(line.split()[0], 16) >> 28 == formats.PACKET_DRAIN
                and int(line.split()[0], 16) >> 25 & 1]
        index = ends[0] + 1 + first_packet_of_a_two_packet_block(lines[ends[0] + 1:])
        return ["mem_reset 1000"] + lines[:index] + [lines[index]] + lines[index:]

    write_run(str(tmp_path / "late"), result, late)
    assert kinds(check.check(case_dir, str(tmp_path / "late"), skip_claims=check.BRIDGE_CLAIMS)) == ["capture block"]


def overflow_run(tmp_path, name, result, count):
    """Leaves out ten capture records of port 1 and puts an overflow report of count frames in their place."""
    records = result.captures[1]
    time, _ = records[100]
    kept = records[:100] + [(time, formats.ReportRecord(timestamp=time // 8000, port=1,
                                                          kind=formats.REPORT_CAPTURE_OVERFLOW, count=count))] \
        + records[110:]
    saved = result.captures[1]
    result.captures[1] = kept
    write_run(str(tmp_path / name), result)
    result.captures[1] = saved
    return str(tmp_path / name)


def test_overflow_count(tmp_path):
    case_dir, run_dir = str(tmp_path / "case"), str(tmp_path / "run")
    case, result = model_run("capture_ring_full", case_dir, run_dir)

    # The model has no bridge, so its own run makes no overflow report, which the claim refuses
    found = check.check(case_dir, run_dir)
    assert [v.message for v in found] == ["port 1 has 0 frames reported dropped for a full capture FIFO, at least "
                                          "1 claimed"]

    assert check.check(case_dir, overflow_run(tmp_path, "exact", result, 10)) == []
    found = check.check(case_dir, overflow_run(tmp_path, "short", result, 9))
    assert any("counts 9 frames, but 10 are missing" in v.message for v in found)
    found = check.check(case_dir, overflow_run(tmp_path, "long", result, 12))
    assert any("counts 12 frames, but 10 are missing" in v.message for v in found)


def test_link_claims(tmp_path):
    case_dir, run_dir = str(tmp_path / "case"), str(tmp_path / "run")
    case, result = model_run("link_rx_clock", case_dir, run_dir)
    assert check.check(case_dir, run_dir, skip_claims=("status_link",)) == []

    # A frame sent while port 0's receive clock was stopped, and a link report of port 3
    sent = [f for f in result.pins if f.port == 0 and f.direction == "tx"]
    moved = sent[-1]
    original = moved.first_ps, moved.last_ps
    moved.first_ps, moved.last_ps = 400_000_000, 400_000_000 + (original[1] - original[0])
    result.reports.append((45_000_000, formats.ReportRecord(timestamp=45_000_000 // 8000, port=3,
                                                          kind=formats.REPORT_LINK_DOWN)))
    result.reports.sort(key=lambda item: item[0])
    write_run(str(tmp_path / "bad"), result)
    messages = [v.message for v in check.check(case_dir, str(tmp_path / "bad"), skip_claims=("status_link",))]
    assert any("left while the link was down" in m for m in messages)
    assert any("port 3 has a link down report" in m for m in messages)

    # Status packets of the model show every link up, and the claim needs its read response
    messages = [v.message for v in check.check(case_dir, run_dir)]
    assert messages == ["no read response for 040018, which the link claim needs"]
