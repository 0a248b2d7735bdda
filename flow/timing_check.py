#!/usr/bin/env python3
"""Hold and setup of a routed nextpnr-ecp5 run, read from its log."""
import argparse
import pathlib
import re
import sys

# The version whose reporting this check was written against. Its final
# analysis after routing always includes the hold check, but it prints the
# hold section only when it finds a violation, so a clean run has none.
VERSION = "nextpnr-0.11.1"

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;')
CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz$")
PLL_INPUT = re.compile(r"^Info:\s+Input frequency of PLL '([^']+)' is constrained to ([0-9.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock '([^']+)' has no interior paths$")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")

# Clocks that only forward a phase to an output cell, so they have no
# register-to-register path to report
FORWARDING = {"clk_tx90", "clk_mem_out"}


def clock_name(reported):
    name = reported
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_lpf(path):
    clocks = {}
    for line in path.read_text().splitlines():
        if line.strip().upper().startswith("FREQUENCY"):
            match = FREQUENCY.match(line)
            if not match:
                sys.exit(f"timing: cannot parse {path} line: {line.strip()}")
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        sys.exit(f"timing: {path} constrains no clock")
    return clocks


def final_section(lines):
    """The lines after the last "Routing complete.", where the final analysis is."""
    done = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not done:
        return None
    return lines[done[-1] + 1:]


def check_hold(section, problems):
    violations = 0
    for line in section:
        match = HOLD_COUNT.search(line)
        if match:
            violations = max(violations, int(match.group(1)))
        elif "Hold/min time violation" in line:
            violations = max(violations, 1)
    if violations:
        problems.append(f"{violations} hold violations after routing")
    return violations


def check_setup(section, lines, lpf_clocks, problems):
    reported = {}
    for line in section:
        # A failing clock is a warning under --timing-allow-fail and an error without it
        if re.match(r"^(?:Info|Warning|ERROR): Max frequency for clock", line):
            match = FMAX.match(line.rstrip())
            if not match:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            name = clock_name(match.group(1))
            reported[name] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif "has no interior paths" in line:
            match = NO_PATHS.match(line.rstrip())
            if not match:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            reported[clock_name(match.group(1))] = None

    # Constrained nets and the PLL outputs that nextpnr derived from them
    constrained = {}
    derived = {}
    pll_input = None
    for line in lines:
        line = line.rstrip()
        match = CONSTRAINED.match(line)
        if match:
            constrained[match.group(1)] = float(match.group(2))
            continue
        match = PLL_INPUT.match(line)
        if match:
            pll_input = float(match.group(2))
            continue
        match = DERIVED.match(line)
        if match:
            if pll_input is None:
                problems.append(f"derived clock without its PLL input: {line}")
                continue
            derived.setdefault(pll_input, []).append(match.group(2))

    rows = []
    for name, mhz in lpf_clocks.items():
        if constrained.get(name) != mhz:
            problems.append(f"{name}: the log does not constrain it to {mhz} MHz")
        if name in reported:
            rows.append((name, mhz, reported[name]))
            continue
        # A clock that only feeds PLLs is judged by what the PLLs make of it
        sources = [other for other, value in lpf_clocks.items() if value == mhz]
        outputs = derived.get(mhz, [])
        if len(sources) != 1 or not outputs:
            problems.append(f"{name}: not reported after routing")
            rows.append((name, mhz, "missing"))
            continue
        rows.append((name, mhz, "PLL input"))
        for output in outputs:
            if output in reported:
                rows.append((output, None, reported[output]))
            elif output.startswith("clocks."):
                # Unused PLL outputs keep their instance path and load nothing
                rows.append((output, None, "unused"))
            else:
                problems.append(f"{output} (from {name}): not reported after routing")
                rows.append((output, None, "missing"))

    for name in reported:
        if not any(row[0] == name for row in rows):
            problems.append(f"{name}: reported but not derived from a clock of the LPF")
            rows.append((name, None, reported[name]))

    for name, mhz, result in rows:
        if isinstance(result, tuple):
            achieved, verdict, target = result
            text = f"{achieved:.2f} MHz against {target:.2f} MHz, {verdict}"
            if verdict != "PASS":
                problems.append(f"{name}: {achieved:.2f} MHz misses {target:.2f} MHz")
        elif result is None:
            text = "no register-to-register path"
            if name not in FORWARDING:
                problems.append(f"{name}: no register-to-register path, and it is not a forwarding clock")
        else:
            text = result
        print(f"  {name:24s} {text}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a run of flow/pnr.sh")
    parser.add_argument("--lpf", default="constraints/tgen.lpf")
    parser.add_argument("--hold-only", action="store_true")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    log = run / "nextpnr.log"
    version = run / "version.txt"
    for path in (log, version):
        if not path.is_file():
            sys.exit(f"timing: {path} is missing")
    if VERSION not in version.read_text():
        sys.exit(f"timing: the run was made by {version.read_text().strip()}, and this check reads {VERSION}")

    lines = log.read_text(errors="replace").splitlines()
    section = final_section(lines)
    if section is None:
        sys.exit(f"timing: {log} has no finished routing, so no final analysis")
    if not any(line.startswith("Info: Slack histogram:") for line in section):
        sys.exit(f"timing: {log} has no final timing analysis after routing")

    problems = []
    violations = check_hold(section, problems)
    print(f"timing: {run}")
    print(f"  hold                     {violations} violations")
    if not args.hold_only:
        check_setup(section, lines, read_lpf(pathlib.Path(args.lpf)), problems)

    for problem in problems:
        print(f"timing: FAIL {problem}")
    if problems:
        return 1
    print("timing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
