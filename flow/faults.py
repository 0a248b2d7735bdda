#!/usr/bin/env python3
"""Planted faults: draw lines, plant a fault in a copy of the tree, and require
that the named check fails on it.

The table flow/faults.csv is committed before any run. Draws only append rows.
A row leaves the table only when its line is gone or its copy does not build,
and --run reports both. A row marked equivalent stays listed and does not
count towards the three that must be caught.
"""
import argparse
import collections
import concurrent.futures
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "faults.csv"
FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]

# Fixed list of operators: name, pattern, replacement
OPERATORS = [
    ("equality_swap", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("inequality_swap", re.compile(r"!=(?!=)"), "=="),
    ("bit_constant_flip", re.compile(r"1'b0"), "1'b1"),
    ("bit_constant_flip_high", re.compile(r"1'b1"), "1'b0"),
    ("plus_to_minus", re.compile(r"(?<=\w|\)) \+ (?=\w|\()"), " - "),
    ("logical_and_to_or", re.compile(r"&&"), "||"),
    ("io_type_swap", re.compile(r"LVCMOS25"), "LVCMOS33"),
    ("pll_divider_change", re.compile(r"\.CLKFB_DIV\((\d+)\)"), None),
]

# Where faults are drawn from, and the check that must catch them
AREAS = [
    ("rtl/host/", "make -s -C tb/unit/host test"),
    ("rtl/tx/", "make -s -C tb/unit/tx test"),
    ("rtl/rx/", "make -s -C tb/unit/rx test"),
    ("rtl/mac/", "make -s -C tb/unit/mac test"),
    ("rtl/mem/", "make -s -C tb/unit/mem test"),
    ("rtl/engine/", "make -s -C tb/unit/engine test"),
    ("constraints/pins.csv", "python3 flow/pinplan.py --check"),
    ("rtl/top/tgen_clocks.sv", "python3 -m pytest -q tests/test_flow_settings.py"),
]


def apply_operator(text, operator):
    name, pattern, replacement = operator
    if name == "pll_divider_change":
        return pattern.sub(lambda m: f".CLKFB_DIV({int(m.group(1)) + 1})", text, count=1)
    return pattern.sub(replacement, text, count=1)


def candidate_lines(path):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "*")):
            continue
        for operator in OPERATORS:
            if operator[1].search(text):
                rows.append((number, text, operator[0]))
    return rows


def tracked_files(prefix):
    out = subprocess.run(["git", "ls-files", prefix], cwd=ROOT, capture_output=True, text=True, check=True)
    return [line for line in out.stdout.splitlines() if line]


def load_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, areas):
    rows = load_table()
    chooser = random.Random(seed)
    next_id = max((int(r["id"]) for r in rows), default=0) + 1
    for area in areas:
        prefix, check = AREAS[area]
        candidates = []
        for name in tracked_files(prefix):
            if name.endswith((".sv", ".csv")):
                for number, text, operator in candidate_lines(ROOT / name):
                    candidates.append((name, number, text, operator))
        if not candidates:
            sys.exit(f"faults: no candidate line under {prefix}")
        for _ in range(count):
            name, number, text, operator = chooser.choice(candidates)
            rows.append({"id": str(next_id), "file": name, "line": str(number), "operator": operator,
                         "original": text, "check": check, "status": "drawn"})
            print(f"drew {next_id}: {name}:{number} {operator}")
            next_id += 1
    save_table(rows)


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    for name in tracked_files("."):
        source = ROOT / name
        if source.is_file():
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)


def run_row(row, build, operators):
    """Plant one row's fault in a copy of the tree and run its check."""
    path = ROOT / row["file"]
    lines = path.read_text().splitlines(keepends=True) if path.exists() else []
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].rstrip("\n") != row["original"]:
        return "gone", f"fault {row['id']}: line gone ({row['file']}:{number})"
    mutated = apply_operator(lines[number - 1], operators[row["operator"]])
    if mutated == lines[number - 1]:
        return "missed", f"fault {row['id']}: operator {row['operator']} does not apply"
    copy = build / f"fault{row['id']}"
    copy_tree(copy)
    lines[number - 1] = mutated
    (copy / row["file"]).write_text("".join(lines))
    # Checks run with the interpreter that runs this script
    check = re.sub(r"^python3 ", sys.executable + " ", row["check"])
    result = subprocess.run(check, shell=True, cwd=copy, capture_output=True, text=True)
    (copy / "check.log").write_text(result.stdout + result.stderr)
    where = f"({row['file']}:{number} {row['operator']})"
    if result.returncode != 0:
        return "caught", f"fault {row['id']}: caught by '{row['check']}' {where}"
    return "missed", f"fault {row['id']}: MISSED by '{row['check']}' {where}"


def run(build, only, jobs):
    rows = load_table()
    if not rows:
        print("faults: the table is empty")
        return 1
    operators = {op[0]: op for op in OPERATORS}
    counts = collections.Counter()
    selected = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] == "equivalent":
            counts["equivalent"] += 1
            print(f"fault {row['id']}: listed as equivalent, not run")
            continue
        selected.append(row)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for outcome, line in pool.map(lambda r: run_row(r, build, operators), selected):
            counts[outcome] += 1
            print(line, flush=True)
    print(f"faults: {counts['caught']} caught, {counts['missed']} missed, "
          f"{counts['gone']} lines gone, {counts['equivalent']} equivalent")
    if counts["missed"] or counts["caught"] < 3:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", type=int, help="rows to draw per area")
    parser.add_argument("--area", type=int, action="append", help="index into AREAS")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.draw:
        draw(args.draw, args.seed, args.area or range(len(AREAS)))
    if args.run:
        return run(pathlib.Path(args.build), args.only, args.jobs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
