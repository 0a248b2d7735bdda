#!/usr/bin/env python3
"""Line coverage of the RTL over top-level testbench cases, per file and in total."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = 90.0
CASE_LINE = re.compile(r"^case (\S+): (.*)$")


def rtl_files():
    files = []
    for line in (ROOT / "rtl/files.f").read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            files.append(line)
    return files


def read_info(path):
    """Hit count per line of every source file in an lcov trace."""
    counts = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            current = counts.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            if current is None:
                sys.exit(f"coverage: {path} has a DA line before any SF line")
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = current.get(int(number), 0) + int(hits)
        elif line == "end_of_record":
            current = None
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", help="folder of the case runs (flow/tb_cases.sh output)")
    parser.add_argument("--log", required=True, help="output of flow/tb_cases.sh")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cases = {}
    for line in pathlib.Path(args.log).read_text().splitlines():
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(1)] = match.group(2)
    if not cases:
        sys.exit(f"coverage: {args.log} names no case")

    data = []
    for name in cases:
        dat = pathlib.Path(args.cases) / name / "run" / "coverage.dat"
        if not dat.is_file():
            sys.exit(f"coverage: case {name} left no {dat}")
        data.append(str(dat))
    info = pathlib.Path(args.report).with_suffix(".info")
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + data, check=True)

    # Source paths in the trace are as Verilator saw them
    per_file = {}
    for source, lines in read_info(info).items():
        path = pathlib.Path(source).resolve()
        try:
            relative = str(path.relative_to(ROOT))
        except ValueError:
            continue
        if relative.startswith("rtl/"):
            per_file[relative] = lines
    if not per_file:
        sys.exit(f"coverage: {info} holds no line of rtl/")

    rows = []
    covered_total = lines_total = 0
    for name in rtl_files():
        lines = per_file.get(name)
        if lines is None:
            rows.append((name, 0, 0, None))
            continue
        covered = sum(1 for hits in lines.values() if hits > 0)
        rows.append((name, covered, len(lines), 100.0 * covered / len(lines)))
        covered_total += covered
        lines_total += len(lines)
    total = 100.0 * covered_total / lines_total

    out = [f"Line coverage of rtl/ over {len(cases)} top-level cases (Verilator --coverage-line, which counts the "
           "lines that hold a coverage point)", ""]
    out.append("| Case | Result |")
    out.append("|---|---|")
    out += [f"| {name} | {result} |" for name, result in cases.items()]
    out += ["", "| File | Lines hit | Lines with a point | Coverage |", "|---|---|---|---|"]
    for name, covered, count, share in rows:
        text = "no point" if share is None else f"{share:.1f}%"
        out.append(f"| {name} | {covered} | {count} | {text} |")
    verdict = "met" if total >= TARGET else "not met"
    out += ["", f"Total: {covered_total} of {lines_total} lines, {total:.1f}% against {TARGET:.0f}% ({verdict})"]

    # A case that failed without being listed, or passed while listed, fails the run
    wrong = [name for name, result in cases.items() if result.startswith(("FAIL", "pass, but listed"))]
    if wrong:
        out.append(f"Cases with an unexpected result: {', '.join(wrong)}")
    pathlib.Path(args.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if total >= TARGET and not wrong else 1


if __name__ == "__main__":
    sys.exit(main())
