"""Record names, model outcomes and checker records of cases that run more than one phase."""
import json
import os

import pytest

from tgen_model import cases, check
from tgen_model.selftest import model_run

BYTE = 8000
MULTI_PHASE = ["reset_tx", "reset_mem", "reset_gate", "reset_mem_drain", "reset_tx_slots"]
# reset_tx_slots replays raw records only, so it has no gated record to release early
GATED_MULTI_PHASE = [name for name in MULTI_PHASE if name != "reset_tx_slots"]


def load(directory):
    with open(os.path.join(directory, "expected.json")) as handle:
        return json.load(handle)


def checked_run(case_dir, run_dir):
    expected, dut = check.load_case(case_dir)
    checker = check.Checker(expected, dut, check.read_pins(os.path.join(run_dir, "pins.log")),
                            check.read_host_out(os.path.join(run_dir, "host_out.txt")))
    return checker, checker.run()


def test_multi_phase_cases_are_listed():
    assert sorted(name for name in cases.NAMES if len(cases.build(name).phases) > 1) == sorted(MULTI_PHASE)


@pytest.mark.parametrize("name", MULTI_PHASE)
def test_model_keeps_each_phase_apart(name, tmp_path):
    case, result = model_run(name, str(tmp_path / "case"), str(tmp_path / "run"))
    expected = load(tmp_path / "case")
    names = [item["id"] for item in expected["records"]]
    assert len(set(names)) == len(names)
    assert len(result.outcomes) == len(names)
    for item in expected["records"]:
        assert result.outcomes[item["id"]].phase == item["phase"], item["id"]

    # The reset ends phase 0 long before phase 1 starts, so each predicted start falls in its own phase
    phase = {item["id"]: item["phase"] for item in expected["records"]}
    second = expected["phases"][1]["run_offset_ns"] * 1000
    predicted = expected["predicted"]["tx"]
    assert len({p["id"] for p in predicted}) == len(predicted)
    assert {phase[p["id"]] for p in predicted} == {0, 1}
    for p in predicted:
        assert (p["start_ps"] < second) == (phase[p["id"]] == 0), p["id"]


@pytest.mark.parametrize("name", GATED_MULTI_PHASE)
def test_early_release_in_the_first_phase_is_caught(name, tmp_path):
    # Gated records of phase 0 whose port and place in the recording recur in phase 1 are the ones that
    # a name shared between the phases would hide from the gating checks
    case_dir, run_dir, bad_dir = str(tmp_path / "case"), str(tmp_path / "run"), str(tmp_path / "bad")
    model_run(name, case_dir, run_dir)
    checker, found = checked_run(case_dir, run_dir)
    assert found == []
    later = {(item["port"], item["index"]) for item in checker.expected["records"] if item["phase"] > 0}
    chosen = [item for item in checker.by_key.values() if item["phase"] == 0 and item["gated"]
              and item["frame"] is not None and (item["port"], item["index"]) in later]
    assert len(chosen) >= 10

    # Each chosen frame leaves its recorded gap and 2 us earlier than the model sent it
    with open(os.path.join(run_dir, "pins.log")) as handle:
        lines = handle.read().splitlines()
    for item in chosen:
        frame = item["frame"]
        shift = (item["gap"] + 1) * BYTE + 2_000_000
        words = lines[frame.line - 1].split()
        words[2], words[3] = str(frame.first - shift), str(frame.last - shift)
        lines[frame.line - 1] = " ".join(words)
    os.makedirs(bad_dir)
    with open(os.path.join(bad_dir, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    os.symlink(os.path.join(run_dir, "host_out.txt"), os.path.join(bad_dir, "host_out.txt"))

    found = check.check(case_dir, bad_dir)
    caught = {v.message.split()[0] for v in found if v.kind in ("gating", "gated gap")}
    assert sorted({item["id"] for item in chosen} - caught) == []


def test_repeated_record_name_is_refused(tmp_path):
    case_dir, run_dir = str(tmp_path / "case"), str(tmp_path / "run")
    model_run("reset_gate", case_dir, run_dir)
    expected = load(case_dir)
    first = {(item["port"], item["index"]): item["id"] for item in expected["records"] if item["phase"] == 0}
    for item in expected["records"]:
        if item["phase"] == 1 and (item["port"], item["index"]) in first:
            item["id"] = first[(item["port"], item["index"])]
    with open(os.path.join(case_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle)
    with pytest.raises(check.Unparsable, match="named twice"):
        checked_run(case_dir, run_dir)
    assert check.main([case_dir, run_dir]) == 2
