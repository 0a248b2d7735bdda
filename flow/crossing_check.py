#!/usr/bin/env python3
"""Clock crossings of a routed run against the clock and reset plan."""
import argparse
import json
import pathlib
import re
import sys

import docutils.core
import docutils.nodes
import docutils.utils

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORTS = range(4)

PRIMITIVES = [
    ("async FIFO", "fifo"),
    ("level synchronizer", "sync"),
    ("Gray counter bus", "gray"),
    ("reset synchronizer", "reset"),
    ("dual-clock RAM", "ram"),
]

DOMAIN_WORDS = {
    "clk_tx": "clk_tx", "tx": "clk_tx", "rst_tx": "clk_tx",
    "clk_mem": "clk_mem", "mem": "clk_mem", "rst_mem": "clk_mem",
    "clk_gate": "clk_gate", "gate": "clk_gate", "rst_gate": "clk_gate",
    "clk_host": "clk_host", "host": "clk_host",
    "pin": "pin",
}


def fail(message):
    sys.exit(f"crossings: {message}")


# Plan tables

def tables(path):
    """Every table of the plan as a list of rows of cell texts, header first."""
    source = path.read_text()
    settings = {"report_level": docutils.utils.Reporter.SEVERE_LEVEL + 1, "halt_level": 5}
    tree = docutils.core.publish_doctree(source, settings_overrides=settings)
    found = []
    for table in tree.findall(docutils.nodes.table):
        rows = []
        for row in table.findall(docutils.nodes.row):
            rows.append([" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)])
        found.append(rows)
    return found


def periods(plan_tables):
    for rows in plan_tables:
        if rows and rows[0][:3] == ["Clock", "Frequency", "Period"]:
            result = {}
            for row in rows[1:]:
                match = re.fullmatch(r"([0-9.]+) ns", row[2])
                if not match:
                    fail(f"unparsed period in the clock table: {row}")
                if row[0] == "rx_clk[0..3]":
                    for port in PORTS:
                        result[f"rx_clk[{port}]"] = float(match.group(1))
                else:
                    result[row[0]] = float(match.group(1))
            return result
    fail("the plan has no clock table with a Period column")


def side(text, row):
    names = []
    for word in re.split(r",\s*|\s+and\s+", text.strip()):
        word = word.strip()
        if word == "rx_clk[p]":
            names.append("rx_clk[p]")
        elif word in DOMAIN_WORDS:
            names.append(DOMAIN_WORDS[word])
        else:
            fail(f"unparsed domain '{word}' in the plan's crossing row {row[0]}")
    return names


def pairs_of(row):
    text = row[1]
    if " to " in text:
        sources, destinations = text.split(" to ", 1)
        sources, destinations = side(sources, row), side(destinations, row)
    else:
        match = re.fullmatch(r"(\S+) write, (\S+) read", text)
        if not match:
            fail(f"unparsed direction '{text}' in the plan's crossing row {row[0]}")
        sources, destinations = side(match.group(1), row), side(match.group(2), row)
    pairs = set()
    for source in sources:
        for destination in destinations:
            for port in PORTS:
                a = source.replace("[p]", f"[{port}]")
                b = destination.replace("[p]", f"[{port}]")
                if a != b:
                    pairs.add((a, b))
    return pairs


def crossing_rows(plan_tables):
    for rows in plan_tables:
        if rows and rows[0] == ["Crossing", "From, to", "Count", "Primitive", "Routed-delay bound"]:
            result = []
            for row in rows[1:]:
                kind = next((k for prefix, k in PRIMITIVES if row[3].startswith(prefix)), None)
                if kind is None:
                    fail(f"unknown primitive '{row[3]}' in the plan's crossing row {row[0]}")
                if not row[2].isdigit():
                    fail(f"unparsed count '{row[2]}' in the plan's crossing row {row[0]}")
                bounds = {float(number) for number in re.findall(r"\d+\.\d+", row[4])}
                result.append({"name": row[0], "kind": kind, "count": int(row[2]), "pairs": pairs_of(row),
                               "bounds": bounds, "bound_text": row[4]})
            return result
    fail("the plan has no crossing table")


# Routed run

def domain(event):
    """Clock domain of a nextpnr clock event or clock net name."""
    if event == "<async>":
        return "pin"
    name = event.split()[-1]
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    match = re.fullmatch(r"rgmii_rxc\[(\d)\]", name)
    if match:
        return f"rx_clk[{match.group(1)}]"
    return name


def classify(cell, source):
    """Primitive, instance path and role of a crossing's end point."""
    rules = [
        (r"^(.*)\.wptr_gray_meta", "fifo", "write pointer"),
        (r"^(.*)\.rptr_gray_meta", "fifo", "read pointer"),
        # One-entry FIFO: the held entry is taken straight into rd_data
        (r"^(.*)\.rd_data", "fifo", "data"),
        (r"^(.*)\.(?:rd_reset_in_wr|wr_reset_in_rd)\.", "fifo", "reset"),
        (r"^(.*)\.gray_sync\.stage\[0\]", "gray", "bit"),
        (r"^(.*)\.stage\[0\]_", "sync", "bit"),
    ]
    for pattern, kind, role in rules:
        match = re.match(pattern, cell)
        if match:
            return kind, match.group(1), role
    if "tgen_reset_sync.sv" in source:
        return "reset", cell.rsplit(".", 1)[0], "release"
    return None, None, None


def constant(bits):
    return all(bit in ("0", "1", "x", "z") for bit in bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a run of flow/pnr.sh")
    parser.add_argument("--plan", default=str(ROOT / "doc/clock_reset.rst"))
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    for name in ("nextpnr.log", "report.json", "routed.json"):
        if not (run / name).is_file():
            fail(f"{run / name} is missing")
    log = (run / "nextpnr.log").read_text(errors="replace")
    if "Info: Routing complete." not in log:
        fail(f"{run} was not routed to the end")
    report = json.loads((run / "report.json").read_text())
    if not report.get("detailed_net_timings"):
        fail(f"{run / 'report.json'} has no detailed net timings (--detailed-timing-report)")
    netlist = json.loads((run / "routed.json").read_text())
    modules = list(netlist["modules"].values())
    if len(modules) != 1:
        fail(f"{run / 'routed.json'} holds {len(modules)} modules, expected one")
    cells = modules[0]["cells"]
    nets = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            nets.setdefault(bit, name)

    plan_tables = tables(pathlib.Path(args.plan))
    period = periods(plan_tables)
    rows = crossing_rows(plan_tables)

    # Arcs between two clocks, and from pins into synchronizers
    instances = {}
    unknown = []
    for net in report["detailed_net_timings"]:
        launch = domain(net["event"])
        for end in net["endpoints"]:
            capture = domain(end["event"])
            if capture == "pin" or capture == launch:
                continue
            source = cells.get(end["cell"], {}).get("attributes", {}).get("src", "")
            kind, instance, role = classify(end["cell"], source)
            if kind is None:
                # Synthesis names a one-entry FIFO's output flop after the
                # port it drives, or merges it into the flop behind, so the
                # arc is known by its source, the held entry
                match = re.match(r"^(.*)\.entry_TRELLIS_FF", net["driver"])
                if match:
                    kind, instance, role = "fifo", match.group(1), "data"
            if launch == "pin" and kind not in ("sync",):
                continue
            if kind is None:
                unknown.append(f"{net['driver']} ({launch}) -> {end['cell']}.{end['port']} ({capture})")
                continue
            entry = instances.setdefault(instance, {"kind": kind, "arcs": []})
            entry["arcs"].append((role, launch, capture, max(end["delay"]), end["cell"]))

    # RAMs with their two ports in two clocks carry no timed arc
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        ports = cell["connections"]
        clocks = {}
        for port in "AB":
            clock = ports.get(f"CLK{port}")
            writes = ports.get(f"WE{port}", ["0"])
            if clock and not constant(clock):
                clocks[port] = (domain(nets.get(clock[0], "?")), not constant(writes))
        if len(clocks) == 2 and clocks["A"][0] != clocks["B"][0]:
            # In the 36-bit mode the write enables become byte enables and
            # port A writes
            if clocks["A"][1] == clocks["B"][1]:
                if clocks["A"][1]:
                    unknown.append(f"{name}: dual-clock RAM written from both clocks")
                    continue
                clocks["A"] = (clocks["A"][0], True)
            write = [d for d, w in clocks.values() if w]
            read = [d for d, w in clocks.values() if not w]
            instance = name.rsplit(".", 2)[0]
            owner = next((i for i, e in instances.items() if e["kind"] == "fifo" and instance.startswith(i + ".")), None)
            if owner:
                instances[owner]["arcs"].append(("data", write[0], read[0], None, name))
            else:
                entry = instances.setdefault(instance, {"kind": "ram", "arcs": []})
                entry["arcs"].append(("data", write[0], read[0], None, name))

    # Direction of each instance
    problems = []
    found_pairs = {}
    for instance, entry in instances.items():
        pairs = set()
        for role, launch, capture, delay, cell in entry["arcs"]:
            if entry["kind"] == "fifo" and role == "read pointer":
                pairs.add((capture, launch))
            elif entry["kind"] == "fifo" and role == "reset":
                continue
            else:
                pairs.add((launch, capture))
        if entry["kind"] == "reset":
            pairs = {pair for pair in pairs if pair[0] != "pin"}
        entry["pairs"] = pairs
        for pair in pairs:
            found_pairs.setdefault((entry["kind"], pair), []).append(instance)

    # Every instance must fall under a row of its own primitive
    matched = {id(row): [] for row in rows}
    for instance, entry in sorted(instances.items()):
        if not entry["pairs"]:
            continue
        owners = [row for row in rows if row["kind"] == entry["kind"] and entry["pairs"] <= row["pairs"]]
        if not owners:
            text = ", ".join(f"{a} to {b}" for a, b in sorted(entry["pairs"]))
            problems.append(f"not in the plan: {entry['kind']} {instance} ({text})")
            continue
        for row in owners:
            matched[id(row)].append(instance)
        entry["rows"] = owners

    # Every listed crossing must be found
    for row in rows:
        missing = sorted(pair for pair in row["pairs"] if (row["kind"], pair) not in found_pairs)
        if missing:
            text = ", ".join(f"{a} to {b}" for a, b in missing)
            problems.append(f"listed but not found: {row['name']} ({row['kind']}: {text})")
        if row["count"] > len(row["pairs"]):
            same = [other for other in rows if other["kind"] == row["kind"] and other["pairs"] == row["pairs"]]
            expected = sum(other["count"] for other in same)
            got = len(set(matched[id(row)]))
            if got != expected:
                names = ", ".join(other["name"] for other in same)
                problems.append(f"{names}: {got} instances found, {expected} listed")

    # Routed delays against the bounds
    worst = {}
    untimed = 0
    for instance, entry in instances.items():
        for role, launch, capture, delay, cell in entry["arcs"]:
            if delay is None:
                untimed += 1
                continue
            if launch == "pin":
                bound = period[capture]
            elif role in ("write pointer", "read pointer", "data") or entry["kind"] == "gray":
                bound = period[launch]
            else:
                bound = period[capture]
            for row in entry.get("rows", []):
                stated = row["bounds"]
                if stated and round(bound, 1) not in {round(value, 1) for value in stated} \
                        and "period" not in row["bound_text"]:
                    problems.append(f"{row['name']}: the plan's bound '{row['bound_text']}' does not give "
                                    f"{bound:.1f} ns for {role} {launch} to {capture}")
                key = row["name"]
                slack = bound - delay
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, delay, bound, cell)
            if delay > bound:
                problems.append(f"{cell}: {delay:.2f} ns from {launch} to {capture} exceeds {bound:.2f} ns")

    print(f"crossings: {run}")
    print(f"  {'crossing':32s} {'instances':>9s} {'worst delay':>12s} {'bound':>8s}")
    for row in rows:
        count = len(set(matched[id(row)]))
        if row["name"] in worst:
            slack, delay, bound, cell = worst[row["name"]]
            print(f"  {row['name']:32s} {count:9d} {delay:9.2f} ns {bound:5.1f} ns")
        else:
            print(f"  {row['name']:32s} {count:9d} {'no timed arc':>12s}")
    # nextpnr times no path from a RAM write to a read in another clock, in
    # block RAM or in distributed RAM, so the data bounds stay unchecked
    print(f"  data bounds (storage to output) not checked: nextpnr times no RAM write to a read in another "
          f"clock ({untimed} block RAMs with two clocks found)")
    for arc in unknown:
        problems.append(f"crossing in no known primitive: {arc}")
    for problem in dict.fromkeys(problems):
        print(f"crossings: FAIL {problem}")
    if problems:
        return 1
    print("crossings: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
