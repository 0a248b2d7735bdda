"""Writes a case and a run directory made by the behavioural model, for checker tests."""

import os

from . import cases
from .case import write_case
from .predict import pins_lines, host_out_lines


def model_run(name, case_dir, run_dir, seed=1):
    case = cases.build(name, seed)
    result = write_case(case, case_dir)
    os.makedirs(run_dir, exist_ok=True)
    with open(os.path.join(run_dir, "pins.log"), "w") as handle:
        handle.write("".join(line + "\n" for line in pins_lines(result)))
    with open(os.path.join(run_dir, "host_out.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in host_out_lines(result)))
    with open(os.path.join(run_dir, "tb_result.txt"), "w") as handle:
        handle.write("PASS\n")
    return case, result
