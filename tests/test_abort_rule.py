"""Session abort rule of the checker, on made-up runs."""
from tgen_model import check

US = 1_000_000


def abort_violations(frames, run_ps=150 * US):
    """Phase 0 is aborted 60 us into the run and phase 1 runs from 200 us. frames maps a record id to
    its phase and start time in us, or None for a record that never left."""
    checker = check.Checker.__new__(check.Checker)
    checker.violations = []
    checker.run_ps = run_ps
    checker.expected = {"phases": [{"run_offset_ns": 0, "abort_ns": 60_000, "reset": "gate"},
                                   {"run_offset_ns": 200_000, "abort_ns": None, "reset": None}]}
    checker.records = {}
    for line, (name, (phase, first_us)) in enumerate(frames.items()):
        frame = None
        if first_us is not None:
            first = int(first_us * US)
            frame = check.Frame(1, "tx", first, first + 576_000, b"", line + 1)
        checker.records[name] = {"id": name, "port": 1, "phase": phase, "frame": frame}
    checker.check_abort()
    return checker.violations


def test_records_before_the_abort_pass():
    assert abort_violations({"p1r0": (0, 152.6), "p1r1": (0, 209.5), "p1r2": (0, None)}) == []


def test_frame_within_the_margin_passes():
    assert abort_violations({"p1r3": (0, 210 + check.ABORT_MARGIN_PS / US - 0.01)}) == []


def test_record_after_the_abort_fails():
    found = abort_violations({"p1r4": (0, 214.5), "p1r5": (0, 296.9)})
    assert [v.kind for v in found] == ["sent after the abort"] * 2
    assert found[0].message.startswith("record p1r4 (port 1) left at 214500000 ps")


def test_next_phase_is_not_held_to_the_abort():
    assert abort_violations({"p1r0_phase1": (1, 358.6)}) == []
